# SESSION
# One corner and one mode a session, as sign-off times the top. With two
# corners loaded, axi_clk took the slow latency up to its gate at the fast
# corner too. The typical corner reads the slice's typical view.
source $::env(SCRIPTS_DIR)/util.tcl
set eco_corner $::env(ECO_CORNER)
set eco_mode $::env(ECO_MODE)
set ::env(CORNERS) $eco_corner
set ::env(TYPICAL_LIB_FILES) "$::env(TC_NLDM_LIB_FILES) [string map {_slow.lib _typical.lib} $::env(MACRO_SLOW_LIBS)]"
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_STAGE).odb
set_thread_count 4

# PARASITICS
# ECO_STAGE.spef, extracted from the same database by eco_extract.tcl with
# the platform's rules, as the flow's final report extracts 6_final.spef.
read_spef $::env(RESULTS_DIR)/$::env(ECO_STAGE).spef

# CONSTRAINTS
# test_mode holds the axi_clk gate's SE at 1 in shift, and OpenSTA then
# passes no edge through the gate, which leaves every axi_clk register
# untimed (scan_in[9] into u_axil among them). Sign-off times them as
# clocked by core_clk through the gate. SE is held at 0 here instead, so that
# the gate's arc propagates the clock as in sign-off. This is set ahead of
# the SDC, whose port budgets take the mean arrival over those registers too.
if {$eco_mode eq "shift"} {
  foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    set_case_analysis 0 [get_pins [get_full_name $gate]/SE]
  }
}
set ::env(SIGNOFF_MODE) $eco_mode
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1

# Slack in ps, or an empty field where a check is missing.
proc pin_slack {pin min_max} {
  set slack [get_property $pin slack_$min_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return ""
  }
  return [format %.2f $slack]
}
