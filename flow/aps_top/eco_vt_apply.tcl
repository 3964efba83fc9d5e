source $::env(PROJECT_DIR)/flow/aps_top/eco_session.tcl
set margin $::env(HOLD_SLACK_MARGIN)

# SETUP BY THRESHOLD VOLTAGE: SWAPS
# The candidates of the slow-corner session, each with the slack it gains
# there alone. Per endpoint the largest gains go first, until they cover the
# shortfall to the floor. A swap stands only while the worst hold through the
# cell's output stays 10 ps above the margin in this fast-corner session, as
# in the hold ECO's setup recovery. An endpoint below zero, whose need
# passes the floor (15 ps, as in eco_vt_pick.tcl), may take swaps down to
# the margin itself: in run r7_top_hold seven output-strip registers of
# slice 2 stood at -1.6 to -4.4 ps of setup at SS, behind partial hold
# cells that kept 6 ps of hold through them, and no swap was made.
# Footprints are equal, so no cell moves and no wire changes.
set setup_floor 15.0
set candidates {}
set file [open $::env(ECO_VT_LIST)]
foreach line [split [read $file] \n] {
  if {$line ne ""} {
    lassign [split $line \t] pin need name master swap gain
    dict lappend candidates $pin [list $gain $need $name $master $swap]
  }
}
close $file

proc through_hold {name} {
  set worst ""
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set value [get_property $pin slack_min]
    if {[string is double -strict $value] && abs($value) < 1e6 && ($worst eq "" || $value < $worst)} {
      set worst $value
    }
  }
  return $worst
}

set swapped {}
set short 0
dict for {pin list} $candidates {
  set gained 0.0
  set need [lindex [lindex $list 0] 1]
  foreach candidate $list {
    lassign $candidate gain need name master swap
    if {[dict exists $swapped $name]} {
      set gained [expr {$gained + $gain}]
    }
  }
  foreach candidate [lsort -real -decreasing -index 0 $list] {
    lassign $candidate gain need name master swap
    if {$gained >= $need} {
      break
    }
    if {[dict exists $swapped $name]} {
      continue
    }
    replace_cell [get_cells $name] [get_lib_cells $swap]
    set hold [through_hold $name]
    set guard [expr {$need > $setup_floor ? 0.0 : 10.0}]
    if {$hold ne "" && $hold < $margin + $guard} {
      replace_cell [get_cells $name] [get_lib_cells $master]
      puts [format "ECO vt: %s kept as %s, hold through it would be %.1f ps" $name $master $hold]
      continue
    }
    dict set swapped $name [list $master $swap]
    set gained [expr {$gained + $gain}]
    puts [format "ECO vt: %s from %s to %s for %s, %.1f ps at SS" $name $master $swap $pin $gain]
  }
  if {$gained < $need} {
    incr short
    puts [format "ECO vt: %s short of the floor by %.1f ps after the swaps" $pin [expr {$need - $gained}]]
  }
}
puts [format "ECO vt: %d cells swapped, %d endpoints still below the floor, fast hold WNS %.1f ps" \
  [dict size $swapped] $short [sta::time_sta_ui [sta::worst_slack_cmd min]]]
write_db $::env(RESULTS_DIR)/5_route.odb
