# CLOCK LAYERS
# The platform sets the routing layers at the floorplan, so the clock nets'
# range from layout.mk is set again here, where global routing reads it.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# LAYER ADJUSTMENT
set_global_routing_layer_adjustment M2-M7 0.25

source [file join [file dirname [info script]] slice_crossings.tcl]

# REPAIR MARGIN
# The repair on the global routes gets a slew margin. On the routed top the
# extracted slew of nets that detour round the slices came up to 1.35 times
# this stage's estimate, so that 70 pins missed the limit (run
# p8d_top_route). The placement's repair keeps none: there the estimate draws
# such nets straight across a slice, and with a margin its repeaters stood on
# either side of a slice with no route between them.
set ::env(SLEW_MARGIN) 30
