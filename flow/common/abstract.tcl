# BLOCK VIEWS
# One corner a session, because with several loaded every view gets the slow
# clock to output. The constraints are read without drivers, which
# write_timing_model would fold into every arc. ABSTRACT_STAGE names the
# database; the routed one is timed from its extracted SPEF.
source $::env(SCRIPTS_DIR)/util.tcl
set view_corner $::env(ABSTRACT_CORNER)
set view_stage $::env(ABSTRACT_STAGE)
set ::env(CORNERS) $view_corner
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$view_stage.odb
set ::sdc_without_drivers 1
set ::clock_tree_built [expr {$view_stage ne "3_place"}]
read_sdc $::env(BLOCK_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$view_stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}

# REGISTER INSERTION
# The top balances its own registers on the mean clock insertion of the
# slice's registers. The view gives only the earliest and latest clock path,
# whose mean lay 30 ps short of the registers' mean on the release layout.
if {$view_corner eq "slow" && $::clock_tree_built} {
  set port_arrival [get_property [sta::get_port_pin [get_ports core_clk]] arrival_max_rise]
  set insertion {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend insertion [expr {[get_property $pin arrival_max_rise] - $port_arrival}]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$insertion] / [llength $insertion]}]
  if {[llength $insertion] < 1000 || $mean < 50.0} {
    error "register insertion: mean [format %.1f $mean] ps over [llength $insertion] clock pins"
  }
  set insertion_file [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_insertion.txt w]
  puts $insertion_file [format "core_clk register insertion mean %.1f ps over %d registers at the slow corner" \
    $mean [llength $insertion]]
  close $insertion_file
}

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$view_corner \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
