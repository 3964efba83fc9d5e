# CLOCK LAYERS
# The platform sets the routing layers at the floorplan, so the clock nets'
# range from layout.mk is set again here, where global routing reads it.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# LAYER ADJUSTMENT
set_global_routing_layer_adjustment M2-M7 0.25

source [file join [file dirname [info script]] slice_crossings.tcl]

# DELAY CELLS
# Hold is repaired here, on the global routes (clock.tcl says why). The
# delay cells HB1xp67 to HB4xp67 give a hold delay in fewer cells than
# buffers, and the platform's pattern *xp*_ASAP7* in DONT_USE_CELLS keeps
# them out. This stage applies DONT_USE_CELLS after this hook, so the
# patterns are replaced by the cells that they name, less the delay cells.
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  foreach cell [get_lib_cells -quiet $pattern] {
    set name [get_name $cell]
    if {![regexp {^HB[1-4]xp67_ASAP7_75t_} $name]} {
      lappend dont_use $name
    }
  }
}
if {![llength $dont_use]} {
  error "DONT_USE_CELLS names no cell"
}
set ::env(DONT_USE_CELLS) [lsort -unique $dont_use]

# REPAIR MARGIN
# The repair on the global routes gets a slew margin. On the routed top the
# extracted slew of nets that detour round the slices came up to 1.35 times
# this stage's estimate, so that 70 pins missed the limit (run
# p8d_top_route). The placement's repair keeps none: there the estimate draws
# such nets straight across a slice, and with a margin its repeaters stood on
# either side of a slice with no route between them.
set ::env(SLEW_MARGIN) 30
