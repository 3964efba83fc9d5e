# CLOCK LAYERS
# The platform sets the routing layers at the floorplan, so the clock nets'
# range from layout.mk is set again here, where global routing reads it.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# LAYER ADJUSTMENT
set_global_routing_layer_adjustment M2-M7 0.25
