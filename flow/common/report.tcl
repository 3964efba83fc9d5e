# STAGE REPORT
# REPORT_STAGE names the database (3_place by default). Placed and clocked
# databases are timed from placement estimates, 5_1_grt from its global
# routes and 6_final from its extracted SPEF, read for each corner.
source $::env(SCRIPTS_DIR)/load.tcl
set stage 3_place
if {[info exists ::env(REPORT_STAGE)]} {
  set stage $::env(REPORT_STAGE)
}
load_design $stage.odb $stage.sdc

switch $stage {
  5_1_grt {
    estimate_parasitics -global_routing
  }
  6_final {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
    }
  }
  default {
    if {$stage ne "3_place"} {
      set_wire_rc -clock -layer M5
    }
    estimate_parasitics -placement
  }
}

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/${stage}_summary.txt w]
proc note {report text} {
  puts $text
  puts $report $text
}

# CELLS AND AREA
# Hold buffers are the cells that repair_timing adds for hold, named hold*.
# Utilization counts cells, taps and macros over the core, without fillers.
set counts [dict create cells 0 flops 0 scan_flops 0 clock_gates 0 buffers 0 hold_buffers 0 physical 0 fillers 0 macros 0]
set areas [dict create cells 0.0 hold_buffers 0.0 physical 0.0 fillers 0.0 macros 0.0]
set threshold [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($scale * $scale)}]
  if {[$master isBlock]} {
    dict incr counts macros
    dict set areas macros [expr {[dict get $areas macros] + $area}]
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    dict incr counts fillers
    dict set areas fillers [expr {[dict get $areas fillers] + $area}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP" || [string match ENDCAP* [$master getType]]} {
    dict incr counts physical
    dict set areas physical [expr {[dict get $areas physical] + $area}]
    continue
  }
  dict incr counts cells
  dict set areas cells [expr {[dict get $areas cells] + $area}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavor]} {
    dict incr threshold $flavor
  }
  if {[string match hold* [$inst getName]]} {
    dict incr counts hold_buffers
    dict set areas hold_buffers [expr {[dict get $areas hold_buffers] + $area}]
  }
  switch -glob $name {
    SDFH* {dict incr counts scan_flops; dict incr counts flops}
    DFF* {dict incr counts flops}
    ICG* {dict incr counts clock_gates}
    BUF* - HB* {dict incr counts buffers}
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($scale * $scale)}]
set used [expr {[dict get $areas cells] + [dict get $areas physical] + [dict get $areas macros]}]
note $report "stage $stage"
note $report [format "cells %d (flops %d, scan flops %d, clock gates %d, buffers %d, hold buffers %d), taps %d, fillers %d, macros %d" \
  [dict get $counts cells] [dict get $counts flops] [dict get $counts scan_flops] [dict get $counts clock_gates] \
  [dict get $counts buffers] [dict get $counts hold_buffers] [dict get $counts physical] [dict get $counts fillers] \
  [dict get $counts macros]]
note $report [format "area: cells %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
  [dict get $areas cells] [dict get $areas physical] [dict get $areas macros] $core_area [expr {100 * $used / $core_area}]]
note $report [format "hold buffers: %.1f um2, %.2f%% of cell area" [dict get $areas hold_buffers] \
  [expr {100 * [dict get $areas hold_buffers] / max(1.0, [dict get $areas cells])}]]
note $report [format "threshold: LVT %d, RVT %d, SLVT %d (%.1f%% SLVT)" [dict get $threshold L] [dict get $threshold R] \
  [dict get $threshold SL] [expr {100.0 * [dict get $threshold SL] / max(1, [dict get $counts cells])}]]

# TIMING
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  note $report [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
close $report

report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -format summary \
  > $::env(REPORTS_DIR)/${stage}_endpoints.txt
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack -fields {slew cap fanout} \
  > $::env(REPORTS_DIR)/${stage}_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack -fields {slew cap fanout} \
  > $::env(REPORTS_DIR)/${stage}_hold_paths.txt
