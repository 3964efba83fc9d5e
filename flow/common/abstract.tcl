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

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$view_corner \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
