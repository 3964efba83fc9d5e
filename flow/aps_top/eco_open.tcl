# ECO PLACEMENT, OPENING
# Shared by the hold ECO (eco_hold.tcl) and the port setup ECO
# (eco_port_apply.tcl), sourced at the top level of their sessions after
# $block is set. It records each cell's master, so that eco_close.tcl can
# lock the cells that kept theirs, takes out the fill and decap cells and
# opens incremental global routing.

# Delay of a cell's A to Y arc at this corner, the earlier edge, in ps.
proc cell_delay {name} {
  set delays {}
  foreach edge [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/Y]] {
    lappend delays [get_property $edge delay_min_rise] [get_property $edge delay_min_fall]
  }
  return [tcl::mathfunc::min {*}$delays]
}

# The cell that drives a pin's net, by name. The database escapes the
# brackets in names, so pins are looked up through STA.
proc pin_driver {block pin} {
  set driver [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [[$driver getInst] getName]
}

set placed_before {}
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [[$inst getMaster] getName]
}

# INCREMENTAL ROUTING
# The fill and decap cells take nearly every free site, so they come out
# for the repair and go back once the new cells are legal. The layer
# settings are the route stage's, without its slice crossing buffers.
remove_fillers
source $::env(FASTROUTE_TCL)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

