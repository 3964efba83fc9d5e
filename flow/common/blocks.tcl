proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc place_at {inst x y orient} {
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $scale)}] [expr {round($y * $scale)}]
  $inst setPlacementStatus FIRM
}

proc macro_size {inst} {
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($scale)}] [expr {[$master getHeight] / double($scale)}]]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Hard placement blockage over a box in um, with the rows under it cut so
# that no tap or endcap lands inside.
proc placement_blockage {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set box [[odb::dbBlockage_create $block {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $scale)}}]] getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= [$box yMax] || [$row_box yMax] <= [$box yMin] ||
        [$row_box xMin] >= [$box xMax] || [$row_box xMax] <= [$box xMin]} {
      continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] x y
    set row_end [$row_box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {([$box xMin] - $x) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $step
    }
    set east_x [expr {$x + (([$box xMax] - $x + $step - 1) / $step) * $step}]
    set east_sites [expr {($row_end - $east_x) / $step}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $step
    }
  }
}

# The facing sides of two macros, as {x1 y1 x2 y2} in um, when the gap
# between them is at most max_gap and they overlap across it.
proc channel_between {a b max_gap} {
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  set x_low [expr {max([$box_a xMin], [$box_b xMin])}]
  set x_high [expr {min([$box_a xMax], [$box_b xMax])}]
  set y_low [expr {max([$box_a yMin], [$box_b yMin])}]
  set y_high [expr {min([$box_a yMax], [$box_b yMax])}]
  if {$y_high > $y_low && $x_low > $x_high && $x_low - $x_high <= $max_gap * $scale} {
    return [lmap value [list $x_high $y_low $x_low $y_high] {expr {$value / double($scale)}}]
  }
  if {$x_high > $x_low && $y_low > $y_high && $y_low - $y_high <= $max_gap * $scale} {
    return [lmap value [list $x_low $y_high $x_high $y_low] {expr {$value / double($scale)}}]
  }
  return {}
}

proc block_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Every gap of at most max_gap between two macros is a plain routing channel:
# its rows would be too short for a tap cell.
proc block_channels {max_gap} {
  set macros [block_instances]
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set channel [channel_between [lindex $macros $i] [lindex $macros $j] $max_gap]
      if {[llength $channel]} {
        placement_blockage {*}$channel
      }
    }
  }
}
