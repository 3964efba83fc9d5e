# SCAN ENABLE TREE
# Timing-driven global placement repairs slew on scan_en as one net, and its
# buffers end up as a chain of about 46 stages along the retiming strips,
# which misses the shift cycle. The chain is taken out here and scan_en gets
# a tree built by location, so that the placement stage's repair_design only
# meets short legs. The port buffer stays.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# SCAN_EN NET
set port [$block findBTerm scan_en]
if {$port eq "NULL"} {
  error "scan_en tree: no scan_en port"
}
set root [$port getNet]
if {$root eq "NULL"} {
  error "scan_en tree: scan_en port has no net"
}
set port_buffer NULL
set port_loads {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend port_loads $iterm
  }
}
if {[llength $port_loads] == 1} {
  set inst [[lindex $port_loads 0] getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    set port_buffer $inst
    set root [[$inst findITerm Y] getNet]
    if {$root eq "NULL"} {
      error "scan_en tree: port buffer [$inst getName] drives no net"
    }
  }
}

# LOADS BEHIND THE PLACEMENT BUFFERS
set loads {}
set old_buffers {}
set pending [list $root]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      lappend loads $iterm
    }
  }
}
set enable_pins 0
foreach iterm $loads {
  if {[[$iterm getMTerm] getName] eq "SE"} {
    incr enable_pins
  }
}
if {!$enable_pins} {
  error "scan_en tree: [$root getName] reaches no SE pin"
}

foreach iterm $loads {
  $iterm disconnect
  $iterm connect $root
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# The buffers went through the database behind the resizer, which refuses to
# insert until parasitics are estimated again.
estimate_parasitics -placement
puts "scan_en tree: [llength $loads] loads ($enable_pins SE pins) on [$root getName], [llength $old_buffers] placement buffers removed"

# OBSTRUCTIONS
# A buffer that falls on a slice, a channel or the keep-out is moved north or
# south to the nearest free row, because the free regions of the top are
# horizontal bands (strips and spine).
set obstructions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc free_location {x y obstructions} {
  set margin [ord::microns_to_dbu 1]
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach box $obstructions {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set y [expr {$y - $y0 < $y1 - $y ? $y0 - $margin : $y1 + $margin}]
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
  return [list $x $y]
}

# CLUSTERS
# Items are {x y pin}. A group is split along the longer side of its bounding
# box, at a count that gives each half whole clusters of at most limit items,
# and further while its half perimeter exceeds span.
proc split_clusters {items limit span} {
  set count [llength $items]
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count == 1 || ($count <= $limit && $width + $height <= $span)} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set clusters [expr {max(2, ($count + $limit - 1) / $limit)}]
  set cut [expr {max(1, round(double($count) * ($clusters / 2) / $clusters))}]
  return [concat [split_clusters [lrange $sorted 0 [expr {$cut - 1}]] $limit $span] \
    [split_clusters [lrange $sorted $cut end] $limit $span]]
}

proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "scan_en tree: pin $name not found in the timing graph"
  }
  return $pin
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc centre {items obstructions} {
  set x 0
  set y 0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  return [free_location [expr {$x / [llength $items]}] [expr {$y / [llength $items]}] $obstructions]
}

# insert_buffer appends a counter to the names it is given, so the buffer and
# its net are renamed afterwards.
proc place_buffer {net pins cell x y name} {
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set net_option [expr {[llength $pins] > 1 ? [list -net $net] : {}}]
  set buffer [insert_buffer {*}$net_option -load_pins $pins -buffer_cell $cell -location $location \
    -buffer_name $name -net_name ${name}_net]
  set buffer [sta::sta_to_db_inst $buffer]
  $buffer rename $name
  [[$buffer findITerm Y] getNet] rename ${name}_net
  return $buffer
}

# LEVELS
# Leaves take at most 24 loads within 60 um of half perimeter, and every level
# above at most 8 buffers, until the port buffer drives 8 or fewer.
set items {}
foreach iterm $loads {
  lappend items [concat [pin_location $iterm] [list [sta_pin $iterm]]]
}

set tree {}
set level 1
set limit 24
set span [expr {60 * $units}]
while {$level == 1 || [llength $items] > 8} {
  set cell [lindex {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} [expr {min($level, 4) - 1}]]
  set next {}
  foreach cluster [split_clusters $items $limit $span] {
    lassign [centre $cluster $obstructions] x y
    set pins [lmap item $cluster {lindex $item 2}]
    set buffer [place_buffer [$root getName] $pins $cell $x $y scan_en_tree_${level}_[llength $next]]
    lappend next [list $x $y [sta_pin [$buffer findITerm A]]]
    lappend tree $buffer
  }
  puts "scan_en tree: level $level, [llength $next] $cell"
  set items $next
  set limit 8
  set span inf
  incr level
}

# LONG LEGS
# A leg longer than 150 um gets repeaters, spaced evenly along an L-shaped
# route that leaves the driver horizontally. Routes run mostly in the spine
# and strips, and a repeater that falls on a slice moves to its edge.
set max_leg [expr {150 * $units}]
set drivers $tree
if {$port_buffer ne "NULL"} {
  lappend drivers $port_buffer
}
set legs {}
foreach driver $drivers {
  set box [$driver getBBox]
  set xd [expr {([$box xMin] + [$box xMax]) / 2}]
  set yd [expr {([$box yMin] + [$box yMax]) / 2}]
  set net [[$driver findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [pin_location $iterm] xl yl
    set length [expr {abs($xl - $xd) + abs($yl - $yd)}]
    if {$length > $max_leg} {
      lappend legs [list [$net getName] $iterm $xd $yd $xl $yl $length]
    }
  }
}

set repeaters 0
foreach leg $legs {
  lassign $leg net iterm xd yd xl yl length
  set across [expr {abs($xl - $xd)}]
  set count [expr {int(ceil(double($length) / $max_leg))}]
  set load [sta_pin $iterm]
  for {set step [expr {$count - 1}]} {$step > 0} {incr step -1} {
    set along [expr {$length * $step / $count}]
    if {$along <= $across} {
      set x [expr {$xd + ($xl > $xd ? $along : -$along)}]
      set y $yd
    } else {
      set x $xl
      set y [expr {$yd + ($yl > $yd ? $along - $across : $across - $along)}]
    }
    lassign [free_location $x $y $obstructions] x y
    set buffer [place_buffer $net $load BUFx12f_ASAP7_75t_L $x $y scan_en_tree_repeater_$repeaters]
    set load [sta_pin [$buffer findITerm A]]
    incr repeaters
  }
}
puts "scan_en tree: [llength $tree] buffers in [expr {$level - 1}] levels, $repeaters repeaters on [llength $legs] legs"
