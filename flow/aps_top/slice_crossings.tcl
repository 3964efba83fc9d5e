# SIGNAL NETS ACROSS A SLICE
# The placement's repair can leave a buffer in the spine that drives a strip
# cell straight across a slice. Global routing takes no wire over a slice,
# and such a net, routed last, found no way round and overflowed along its
# straight line (1,081 in all on two or three nets). Each load of such a net
# gets a buffer at the spine's edge of the nearest channel, so that the net
# is drawn down the channel as the clock feeders are.
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# Hooks are sourced inside a procedure, so the boxes are global for the proc.
set ::slice_crossing_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::slice_crossing_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $::slice_crossing_boxes]} {
  error "slice crossings: no slice instance"
}

set edges {}
foreach box $::slice_crossing_boxes {
  lappend edges [list [lindex $box 0] [lindex $box 2]]
}
set edges [lsort -unique -integer -index 0 $edges]
set channels {}
set previous_end [lindex $edges 0 0]
foreach edge $edges {
  lassign $edge low high
  if {$low > $previous_end} {
    lappend channels [expr {($previous_end + $low) / 2}]
  }
  set previous_end [expr {max($previous_end, $high)}]
}
set die [$block getDieArea]
if {[$die xMax] > $previous_end} {
  lappend channels [expr {($previous_end + [$die xMax]) / 2}]
}

proc crossed_slice {x y0 y1} {
  foreach box $::slice_crossing_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x > $bx0 && $x < $bx1 && min($y0, $y1) < $by0 && max($y0, $y1) > $by1} {
      return $box
    }
  }
  return {}
}

set buffer_master BUFx4_ASAP7_75t_L
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  if {!$found} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found load_x load_y
    set box [crossed_slice $load_x $driver_y $load_y]
    if {!$found || $box eq {} || [llength [crossed_slice $driver_x $driver_y $load_y]] == 0} {
      continue
    }
    set channel [lindex $channels 0]
    foreach candidate $channels {
      if {abs($candidate - $load_x) < abs($channel - $load_x)} {
        set channel $candidate
      }
    }
    lassign $box bx0 by0 bx1 by1
    set edge_y [expr {$driver_y < $by0 ? $by0 - round(1.0 * $scale) : $by1 + round(1.0 * $scale)}]
    set name slice_crossing_buffer_$count
    insert_buffer -net [$net getName] -load_pins [list [$iterm getName]] -buffer_cell $buffer_master \
      -location [list [expr {$channel / double($scale)}] [expr {$edge_y / double($scale)}]] \
      -buffer_name $name -net_name slice_crossing_$count
    puts [format "Slice crossing: %s to %s by way of the channel at x %.1f um" \
      [$net getName] [$iterm getName] [expr {$channel / double($scale)}]]
    incr count
  }
}
puts "Slice crossings: $count loads given a channel buffer"
if {$count} {
  detailed_placement
}
