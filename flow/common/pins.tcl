# Port names that match any of the patterns, buses in bit order.
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Spreads pins evenly between two points of a die edge, on the layer's tracks.
# Tracks inside the keepaway intervals (supply straps of that layer) are
# skipped.
proc place_edge_pins {names edge from to layer {keepaway {}}} {
  if {![llength $names]} {
    error "place_edge_pins: no ports for the $edge edge between $from and $to"
  }
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set scale [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  if {$edge in {bottom top}} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set width [expr {[$tech_layer getWidth] / double($scale)}]
  set margin [expr {$width / 2 + [$tech_layer getSpacing] / double($scale)}]

  set tracks {}
  for {set index 0} {$index < $count} {incr index} {
    set position [expr {($origin + $index * $step) / double($scale)}]
    if {$position < $from || $position > $to} {
      continue
    }
    set free 1
    foreach interval $keepaway {
      lassign $interval low high
      if {$position > $low - $margin && $position < $high + $margin} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend tracks $position
    }
  }
  set pins [llength $names]
  if {$pins > [llength $tracks]} {
    error "place_edge_pins: $pins pins but [llength $tracks] free tracks on $layer between $from and $to"
  }

  set die_top [expr {[$die yMax] / double($scale)}]
  set die_right [expr {[$die xMax] / double($scale)}]
  set length [expr {8 * $width}]
  for {set index 0} {$index < $pins} {incr index} {
    set slot [expr {$pins == 1 ? [llength $tracks] / 2 : round($index * ([llength $tracks] - 1) / double($pins - 1))}]
    set position [lindex $tracks $slot]
    switch $edge {
      bottom {set location [list $position [expr {$length / 2}]]; set size [list $width $length]}
      top {set location [list $position [expr {$die_top - $length / 2}]]; set size [list $width $length]}
      left {set location [list [expr {$length / 2}] $position]; set size [list $length $width]}
      right {set location [list [expr {$die_right - $length / 2}] $position]; set size [list $length $width]}
    }
    place_pin -pin_name [lindex $names $index] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
  }
}

# Intervals along an edge that a pair of straps repeated at a pitch covers.
proc strap_intervals {offset pitch span from to} {
  set intervals {}
  for {set start $offset} {$start < $to} {set start [expr {$start + $pitch}]} {
    if {$start + $span > $from} {
      lappend intervals [list $start [expr {$start + $span}]]
    }
  }
  return $intervals
}
