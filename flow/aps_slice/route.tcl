# LAYER ADJUSTMENT
set_global_routing_layer_adjustment M2-M6 0.25

# HOLD MARGIN
# Detailed routing and extraction took up to 8 ps of hold slack at the fast
# corner, mostly on the payload RAM inputs and short scan hops. The repair at
# global route therefore aims 18 ps, so that 10 ps remain after routing.
set ::env(HOLD_SLACK_MARGIN) 18

# SLEW MARGIN
# Extraction read the scan_en tree's slews about 17% over the global-route
# estimate (374 ps at SS against the 320 ps limit), so repair at global route
# aims 25% below the limit.
set ::env(SLEW_MARGIN) 25
