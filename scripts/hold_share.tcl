# HOLD BUFFER SHARE
# Hold buffers are the cells that repair_timing -hold inserts, which it
# names hold*, and the delay cells of the top's hold ECO, which
# flow/aps_top/eco_hold.tcl names eco_hold_*. Until release 1.3 the ECO's
# cells were left out (123 cells, 9.5 um2, on the top of run r6_release).
# Their area is taken over the area of all logic cells, without macros,
# taps or fillers (decap cells are fillers).
set limit 10.0
if {[catch {read_db $::env(HOLD_ODB)} message]} {
  puts "FAIL read: $message"
  exit 1
}
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($scale * $scale)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]] || [string match eco_hold_* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {$cell_area == 0} {
  puts "FAIL cells: the database has no logic cells"
  exit 1
}
set share [expr {100 * $hold_area / $cell_area}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "%s hold buffers: %d cells, %.1f of %.1f um2, %.2f%% of cell area (limit %.0f%%)" \
  $verdict $hold_count $hold_area $cell_area $share $limit]
exit [expr {$verdict eq "FAIL"}]
