# LAYER ADJUSTMENT
set_global_routing_layer_adjustment M2-M6 0.25

# HOLD MARGIN
# Detailed routing and extraction took up to 8 ps of hold slack at the fast
# corner, mostly on the payload RAM inputs and short scan hops. The repair at
# global route therefore aims 18 ps, so that 10 ps remain after routing.
set ::env(HOLD_SLACK_MARGIN) 18
