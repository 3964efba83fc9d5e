# SLVT SHARE
# The share of logic cells, by count, that are of the SLVT flavour. Macros,
# taps and fillers are left out.
set limit 32.0
if {[catch {read_db $::env(VT_ODB)} message]} {
  puts "FAIL read: $message"
  exit 1
}
set counts [dict create L 0 R 0 SL 0 other 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
  puts "FAIL cells: the database has no logic cells"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "%s SLVT: %d of %d cells (LVT %d, RVT %d), %.2f%% (limit %.0f%%)" $verdict [dict get $counts SL] \
  $cells [dict get $counts L] [dict get $counts R] $share $limit]
exit [expr {$verdict eq "FAIL"}]
