# PLACEMENT REPORT
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/3_placement_summary.txt w]
proc note {report text} {
  puts $text
  puts $report $text
}

# CELLS AND AREA
set counts [dict create cells 0 flops 0 scan_flops 0 clock_gates 0 buffers 0 physical 0 macros 0]
set areas [dict create cells 0.0 physical 0.0 macros 0.0]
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
  if {[$master getType] ne "CORE"} {
    dict incr counts physical
    dict set areas physical [expr {[dict get $areas physical] + $area}]
    continue
  }
  dict incr counts cells
  dict set areas cells [expr {[dict get $areas cells] + $area}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavor]} {
    dict incr threshold $flavor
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
note $report [format "cells %d (flops %d, scan flops %d, clock gates %d, buffers %d), taps and endcaps %d, macros %d" \
  [dict get $counts cells] [dict get $counts flops] [dict get $counts scan_flops] [dict get $counts clock_gates] \
  [dict get $counts buffers] [dict get $counts physical] [dict get $counts macros]]
note $report [format "area: cells %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
  [dict get $areas cells] [dict get $areas physical] [dict get $areas macros] $core_area [expr {100 * $used / $core_area}]]
note $report [format "threshold: LVT %d, RVT %d, SLVT %d (%.1f%% SLVT)" [dict get $threshold L] [dict get $threshold R] \
  [dict get $threshold SL] [expr {100.0 * [dict get $threshold SL] / max(1, [dict get $counts cells])}]]

# TIMING
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  note $report [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
close $report

report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -format summary \
  > $::env(REPORTS_DIR)/3_placement_endpoints.txt
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack -fields {slew cap fanout} \
  > $::env(REPORTS_DIR)/3_placement_paths.txt
