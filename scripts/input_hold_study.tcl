# COPY-INPUT HOLD STUDY
# A report, not a check. In one corner and the functional mode, as sign-off
# times the top (flow/aps_top/eco_session.tcl, on the routed database and its
# SPEF), it takes the worst hold path from each copy-input port (wk*_*,
# pt*_*) and reads its slack, the delay of the hold buffers on it and their
# count, and the worst setup slack from the same port. It prints the median
# and 90th percentile of the delay that each path needs for the flow's hold
# margin, and, for clock arrivals at the capturing registers moved earlier by
# 0 to 25 ps, how many hold buffers of the present delay per buffer the
# paths would need. The estimate keeps the reference arrival of the port
# budgets where it is. A session that finds no copy-input path fails.
source [file join [file dirname [info script]] .. flow aps_top eco_session.tcl]

set margin $::env(HOLD_SLACK_MARGIN)
set rows {}
foreach port [get_ports {wk*_* pt*_*}] {
  set hold_paths [find_timing_paths -from $port -path_delay min -group_path_count 1]
  if {![llength $hold_paths]} {
    continue
  }
  set path [lindex $hold_paths 0]
  set slack [get_property $path slack]
  set hold_delay 0.0
  set hold_count 0
  set previous ""
  foreach point [get_property $path points] {
    set arrival [get_property $point arrival]
    set name [get_full_name [get_property $point pin]]
    if {[string match hold*/Y $name] && $previous ne ""} {
      set hold_delay [expr {$hold_delay + $arrival - $previous}]
      incr hold_count
    }
    set previous $arrival
  }
  set setup ""
  foreach setup_path [find_timing_paths -from $port -path_delay max -group_path_count 1] {
    set setup [get_property $setup_path slack]
  }
  lappend rows [list [get_full_name $port] $slack $hold_delay $hold_count $setup]
}
if {![llength $rows]} {
  puts "FAIL input hold study: no timed path from a copy-input port"
  exit 1
}

proc quantile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

set needs {}
set setups {}
set cells 0
set delay_total 0.0
foreach row $rows {
  lassign $row port slack hold_delay hold_count setup
  lappend needs [expr {$hold_delay - ($slack - $margin)}]
  if {$setup ne ""} {
    lappend setups $setup
  }
  incr cells $hold_count
  set delay_total [expr {$delay_total + $hold_delay}]
}
set per_cell [expr {$cells ? $delay_total / $cells : 0.0}]
puts [format "input hold study %s: %d copy-input paths, %d hold buffers on them, %.1f ps a buffer" \
  $::env(ECO_CORNER) [llength $rows] $cells $per_cell]
puts [format "input hold study %s: delay needed for %.0f ps of hold, median %.1f ps, 90th percentile %.1f ps, largest %.1f ps" \
  $::env(ECO_CORNER) $margin [quantile $needs 0.5] [quantile $needs 0.9] [quantile $needs 1.0]]
if {[llength $setups]} {
  puts [format "input hold study %s: setup slack from the same ports, worst %.1f ps, median %.1f ps" \
    $::env(ECO_CORNER) [quantile $setups 0.0] [quantile $setups 0.5]]
}
if {$per_cell > 0} {
  foreach shift {0 5 10 15 20 25} {
    set wanted 0
    foreach row $rows {
      lassign $row port slack hold_delay hold_count setup
      if {$hold_count == 0} {
        continue
      }
      set need [expr {$hold_delay - ($slack - $margin) - $shift}]
      set count [expr {int(ceil($need / ($hold_delay / $hold_count) - 1e-9))}]
      incr wanted [expr {max(0, $count)}]
    }
    puts [format "input hold study %s: capture clock %2d ps earlier, %d hold buffers (now %d)" \
      $::env(ECO_CORNER) $shift $wanted $cells]
  }
}
