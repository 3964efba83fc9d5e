# CLOCK WIRES
set_wire_rc -clock -layer M5

# ORFS sources this file inside a procedure, so the trunk keeps its state in
# a namespace of its own, where its procedures can reach it.
namespace eval clock_trunk {
variable block
variable scale
variable buffer_master
variable stage_length
variable keepout_x0
variable keepout_x1
variable taps


set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set stage_length 140.0
set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]

# Microns of a point given in database units
proc microns {values} {
  variable scale
  return [lmap value $values {expr {$value / double($scale)}}]
}

# Buffer centred on (x, y) in microns, fed from net input and driving a new
# net of the given name
proc trunk_buffer {name input x y net_name} {
  variable block
  variable buffer_master
  variable scale
  set inst [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  set width [$buffer_master getWidth]
  set height [$buffer_master getHeight]
  $inst setLocation [expr {round($x * $scale - $width / 2)}] [expr {round($y * $scale - $height / 2)}]
  $inst setPlacementStatus PLACED
  return $net
}

# SLICES AND SPINE
# Slice i is the aps_slice instance of g_slice[i], in column i mod 4. The
# spine lies between the top edge of the R0 row and the bottom edge of the MX
# row.
set columns {}
set spine_low 0
set spine_high [expr {[[$block getCoreArea] yMax] / double($scale)}]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "[$inst getName]: no slice number in the instance name"
  }
  lassign [$iterm getAvgXY] found x y
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set spine_low [expr {max($spine_low, [$box yMax] / double($scale))}]
  } else {
    set spine_high [expr {min($spine_high, [$box yMin] / double($scale))}]
  }
  dict lappend columns [expr {$index % 4}] [dict create index $index iterm $iterm \
    x [expr {$x / double($scale)}] y [expr {$y / double($scale)}]]
}
if {[dict size $columns] == 0} {
  error "no aps_slice clock pin on [$clock_net getName]"
}
set spine_middle [expr {($spine_low + $spine_high) / 2}]

# The keep-out is the one routing obstruction of the top.
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M4"} {
    set keepout [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
}
if {$keepout eq {}} {
  error "no keep-out obstruction on M4"
}
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1

# SINKS
# Each column's tap takes that column's slice pins; its retiming registers
# hang on a delayed net of their own. Every other sink of core_clk (the west
# logic, the divider and the clock mux of axi_clk) goes to the west branch.
set sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {^g_slice\\?\[(\d+)\\?\]\.g_present\.u_retime} [$inst getName] -> index]} {
    dict lappend sinks [expr {$index % 4}] $iterm
  } else {
    dict lappend sinks west $iterm
  }
}

# TAP POINTS
# A tap with slices on both rows sits on the spine's middle, a tap with one
# slice just inside the spine beside its pin.
set taps {}
dict for {column slices} $columns {
  set x [dict get [lindex $slices 0] x]
  set rows [lsort -unique [lmap slice $slices {expr {[dict get $slice index] < 4}}]]
  if {[llength $rows] == 2} {
    set y $spine_middle
  } elseif {$rows == 1} {
    set y [expr {$spine_low + 3}]
  } else {
    set y [expr {$spine_high - 3}]
  }
  if {$x > $keepout_x0 - 2 && $x < $keepout_x1 + 2 && $y > $keepout_y0 - 2 && $y < $keepout_y1 + 2} {
    set x [expr {$keepout_x1 + 3}]
  }
  dict set taps $column [dict create x $x y $y]
}
set west_x 0.0
set west_y 0.0
foreach iterm [dict get $sinks west] {
  lassign [$iterm getAvgXY] found x y
  set west_x [expr {$west_x + $x / double($scale)}]
  set west_y [expr {$west_y + $y / double($scale)}]
}
set west_count [llength [dict get $sinks west]]
dict set taps west [dict create x [expr {$west_x / $west_count}] y [expr {$west_y / $west_count}]]

# TRUNK PATH
# From the west pin along the spine, below the keep-out where the pin's
# height meets it, as far east as the farthest tap.
set port_box [$clock_port getBBox]
lassign [microns [list [$port_box xMax] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]] port_x port_y
set far_x [tcl::mathfunc::max {*}[lmap tap [dict values $taps] {dict get $tap x}]]
set start_x [expr {$port_x + 2}]
set path [list [list $start_x $port_y]]
if {$port_y > $keepout_y0 - 4 && $port_y < $keepout_y1 + 4 && $far_x > $keepout_x0} {
  set lane_y [expr {($spine_low + $keepout_y0) / 2}]
  lappend path [list [expr {$keepout_x0 - 8}] $port_y] [list [expr {$keepout_x0 - 8}] $lane_y] [list $far_x $lane_y]
} else {
  lappend path [list $far_x $port_y]
}

# Point at arc length s along the path, and the arc length where the path
# first reaches x
proc path_point {path s} {
  set previous [lindex $path 0]
  foreach point [lrange $path 1 end] {
    lassign $previous x0 y0
    lassign $point x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$s <= $length} {
      set fraction [expr {$length > 0 ? $s / $length : 0}]
      return [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
    }
    set s [expr {$s - $length}]
    set previous $point
  }
  return $previous
}
proc path_arc {path x} {
  set s 0.0
  set previous [lindex $path 0]
  foreach point [lrange $path 1 end] {
    lassign $previous x0 y0
    lassign $point x1 y1
    if {$x1 != $x0 && ($x - $x0) * ($x1 - $x) >= 0} {
      return [list [expr {$s + abs($x - $x0)}] [expr {$y0}]]
    }
    set s [expr {$s + abs($x1 - $x0) + abs($y1 - $y0)}]
    set previous $point
  }
  return [list $s [lindex $previous 1]]
}

# Each tap branches off the trunk where the trunk passes its x, and the
# branch runs straight to the tap point.
dict for {name tap} $taps {
  lassign [path_arc $path [dict get $tap x]] arc lane
  dict set taps $name arc $arc
  dict set taps $name reach [expr {$arc + abs([dict get $tap y] - $lane)}]
}
set reach [tcl::mathfunc::max {*}[lmap tap [dict values $taps] {dict get $tap reach}]]
set trunk_arc [tcl::mathfunc::max {*}[lmap tap [dict values $taps] {dict get $tap arc}]]

# TRUNK
# A root buffer beside the pin, then one BUFx12 every stage_length um.
set trunk_nets {}
set net [trunk_buffer clk_trunk_buf_0 $clock_net {*}[lindex $path 0] clk_trunk_0]
lappend trunk_nets $net
set stages [expr {int($trunk_arc / $stage_length)}]
for {set stage 1} {$stage <= $stages} {incr stage} {
  set net [trunk_buffer clk_trunk_buf_$stage $net {*}[path_point $path [expr {$stage * $stage_length}]] clk_trunk_$stage]
  lappend trunk_nets $net
}
puts [format "Clock trunk %.1f um in %d stages, taps reach up to %.1f um" $trunk_arc [expr {$stages + 1}] $reach]

# PADDING
# A tap short of the farthest reach gets stages that run back and forth
# beside its branch point, each one trunk stage of wire and one BUFx12, so
# that it tracks the trunk across corners. The back-and-forth length is
# tuned below to equal arrivals.
proc bounce_direction {x length} {
  variable keepout_x0
  variable keepout_x1
  return [expr {$x + $length < $keepout_x0 - 2 || $x > $keepout_x1 ? 1 : -1}]
}

proc bounce_chain {prefix input count x y length} {
  set direction [bounce_direction $x $length]
  set buffers {}
  set net $input
  for {set index 0} {$index < $count} {incr index} {
    set bx [expr {$index % 2 ? $x : $x + $direction * $length}]
    set net [trunk_buffer ${prefix}_buf_$index $net $bx $y ${prefix}_$index]
    lappend buffers [[ord::get_db_block] findInst ${prefix}_buf_$index]
  }
  return [list $net $buffers]
}

dict for {name tap} $taps {
  set arc [dict get $tap arc]
  set stage [expr {min(int($arc / $stage_length), [llength $trunk_nets] - 1)}]
  set feed [lindex $trunk_nets $stage]
  set count [expr {round(($reach - [dict get $tap reach]) / $stage_length)}]
  lassign [path_arc $path [dict get $tap x]] arc lane
  set lane [expr {$lane + ($name eq "west" ? 4 : 2)}]
  lassign [bounce_chain clk_pad_$name $feed $count [dict get $tap x] $lane $stage_length] net buffers
  dict set taps $name pad_buffers $buffers
  dict set taps $name pad_length $stage_length
  set tap_net [trunk_buffer clk_tap_buf_$name $net [dict get $tap x] [dict get $tap y] clk_tap_$name]
  dict set taps $name net $tap_net
}

# SLICE PINS
dict for {column slices} $columns {
  foreach slice $slices {
    set iterm [dict get $slice iterm]
    $iterm disconnect
    $iterm connect [dict get $taps $column net]
  }
}

# LOCAL BALANCE
# The slice clocks its port registers one slice latency after its pin, the
# mean of the view's earliest and latest clock paths at the slow corner. The
# tree built below a column's registers (or the west logic) has a depth of
# its own, from the root buffer's input to the registers, given per tap in
# TRUNK_TREE_DELAYS (ps at the slow corner, as measured on the last tree) or
# else TRUNK_TREE_DELAY. Whichever side is
# earlier, the slice pins or the registers' root, is held back by stages like
# the padding, so that both reach their registers together. The last buffer
# of each side stands one back-and-forth length from the tap, so that a side
# without stages can still be tuned by its wire.
set view [open [lindex $::env(MACRO_SLOW_LIBS) 0]]
set text [read $view]
close $view
if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"} $text -> latency_min] ||
    ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"} $text -> latency_max]} {
  error "no clock tree path in [lindex $::env(MACRO_SLOW_LIBS) 0]"
}
set slice_latency [expr {($latency_min + $latency_max) / 2}]
puts [format "Slice latency %.1f ps (%.1f to %.1f) at the slow corner" $slice_latency $latency_min $latency_max]

set tree_delays {}
if {[info exists ::env(TRUNK_TREE_DELAYS)]} {
  set tree_delays $::env(TRUNK_TREE_DELAYS)
}
set stage_delay 40.0
dict for {name tap} $taps {
  if {$name eq "west"} {
    continue
  }
  set tree [expr {[dict exists $tree_delays $name] ? [dict get $tree_delays $name] : $::env(TRUNK_TREE_DELAY)}]
  set offset [expr {$slice_latency - $tree}]
  dict set taps $name offset $offset
  set register_count [expr {max(0, int($offset / $stage_delay))}]
  set slice_count [expr {max(0, int(-$offset / $stage_delay))}]
  set x [dict get $tap x]
  set y [expr {[dict get $tap y] + 1.5}]
  lassign [bounce_chain clk_delay_$name [dict get $tap net] $register_count $x $y $stage_length] net buffers
  set root_name [expr {$name eq "west" ? "clk_west" : "clk_retime_$name"}]
  set root_x [expr {$register_count % 2 ? $x : $x + [bounce_direction $x $stage_length] * $stage_length}]
  dict set taps $name root [trunk_buffer clk_root_buf_$name $net $root_x $y $root_name]
  lappend buffers [$block findInst clk_root_buf_$name]
  dict set taps $name register_buffers $buffers
  dict set taps $name register_length $stage_length
  foreach iterm [dict get $sinks $name] {
    $iterm disconnect
    $iterm connect [dict get $taps $name root]
  }
  set y [expr {[dict get $tap y] - 1.5}]
  lassign [bounce_chain clk_hold_$name [dict get $tap net] $slice_count $x $y $stage_length] net buffers
  set slice_x [expr {$slice_count % 2 ? $x : $x + [bounce_direction $x $stage_length] * $stage_length}]
  dict set taps $name slice_net [trunk_buffer clk_slice_buf_$name $net $slice_x $y clk_slice_$name]
  lappend buffers [$block findInst clk_slice_buf_$name]
  dict set taps $name slice_buffers $buffers
  dict set taps $name slice_length $stage_length
  foreach slice [dict get $columns $name] {
    set iterm [dict get $slice iterm]
    $iterm disconnect
    $iterm connect [dict get $taps $name slice_net]
  }
}

# TUNING
# Back-and-forth lengths are tuned at the slow corner: first the padding, so
# that every tap is reached when the farthest unpadded one is, then the local
# balance. The west logic is balanced against the mean of the slice pins.
set_propagated_clock [all_clocks]
proc arrival {net} {
  return [get_property [get_pins [[$net getFirstOutput] getName]] arrival_max_rise]
}

# Until the tree is built a registers' root drives thousands of pins, so its
# input stands for it; a slice net is read at a slice pin.
proc root_arrival {net} {
  set input [[[$net getFirstOutput] getInst] findITerm A]
  return [get_property [get_pins [$input getName]] arrival_max_rise]
}
proc pin_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return [get_property [get_pins [$iterm getName]] arrival_max_rise]
    }
  }
}

# Move the far buffers of a back-and-forth chain anchored at x0 to the given length, and
# return the length kept after clamping
proc stretch {buffers x0 length} {
  variable scale
  variable stage_length
  set length [expr {min(2.5 * $stage_length, max(4.0, $length))}]
  set width [[[lindex $buffers 0] getMaster] getWidth]
  set direction [bounce_direction $x0 $length]
  set index 0
  foreach buffer $buffers {
    if {$index % 2 == 0} {
      $buffer setLocation [expr {round(($x0 + $direction * $length) * $scale - $width / 2)}] [lindex [$buffer getLocation] 1]
    }
    incr index
  }
  return $length
}

# One round of tuning: each item is a tap, the kind of chain and the target
# arrival at the chain's end. Each um of back-and-forth adds wire to every
# stage of the chain, at about 0.35 ps a um and stage. A chain that
# cannot reach its target stops at the clamp and is reported.
proc tune_round {items} {
  variable taps
  set worst 0.0
  foreach {name kind net target} $items {
    set now [expr {$kind eq "register" ? [root_arrival $net] : $kind eq "slice" ? [pin_arrival $net] : [arrival $net]}]
    set error [expr {$target - $now}]
    set buffers [dict get $taps $name ${kind}_buffers]
    if {[llength $buffers] == 0} {
      continue
    }
    set worst [expr {max($worst, abs($error))}]
    set stages [expr {$kind eq "pad" ? [llength $buffers] + 1 : [llength $buffers]}]
    set length [expr {[dict get $taps $name ${kind}_length] + $error / (0.35 * $stages)}]
    dict set taps $name ${kind}_length [stretch $buffers [dict get $taps $name x] $length]
  }
  return $worst
}

estimate_parasitics -placement
for {set round 0} {$round < 8} {incr round} {
  set target 0.0
  dict for {name tap} $taps {
    if {[llength [dict get $tap pad_buffers]] == 0} {
      set target [expr {max($target, [arrival [dict get $tap net]])}]
    }
  }
  set items {}
  dict for {name tap} $taps {
    lappend items $name pad [dict get $tap net] $target
  }
  set worst [tune_round $items]
  estimate_parasitics -placement
  puts [format "Padding round %d: worst error %.1f ps" $round $worst]
  if {$worst < 1.0} {
    break
  }
}

# Rounds of local balance, the west logic against the mean of the slice pins
proc balance {} {
  variable taps
  variable columns
  for {set round 0} {$round < 8} {incr round} {
    set items {}
    set slice_sum 0.0
    dict for {name tap} $taps {
      if {$name eq "west"} {
        continue
      }
      set slice_arrival [pin_arrival [dict get $tap slice_net]]
      set slice_sum [expr {$slice_sum + $slice_arrival}]
      set root_arrival [root_arrival [dict get $tap root]]
      if {[dict get $tap offset] >= 0} {
        lappend items $name register [dict get $tap root] [expr {$slice_arrival + [dict get $tap offset]}]
      } else {
        lappend items $name slice [dict get $tap slice_net] [expr {$root_arrival - [dict get $tap offset]}]
      }
    }
    set slice_mean [expr {$slice_sum / [dict size $columns]}]
    if {[dict exists $taps west root]} {
      lappend items west register [dict get $taps west root] [expr {$slice_mean + [dict get $taps west offset]}]
    }
    set worst [tune_round $items]
    estimate_parasitics -placement
    puts [format "Balance round %d: worst error %.1f ps" $round $worst]
    if {$worst < 1.0} {
      break
    }
  }
  return $slice_mean
}
set slice_mean [balance]

# The west logic has no slice pin of its own, so its delay is sized from the
# balanced slice pins, in stages as long as the trunk's.
set stage_delay [expr {[arrival [$block findNet clk_trunk_2]] - [arrival [$block findNet clk_trunk_1]]}]
set tree [expr {[dict exists $tree_delays west] ? [dict get $tree_delays west] : $::env(TRUNK_TREE_DELAY)}]
set offset [expr {$slice_latency - $tree}]
set tap [dict get $taps west]
set needed [expr {$slice_mean + $offset - [arrival [dict get $tap net]]}]
set count [expr {max(0, int($needed / $stage_delay) - 1)}]
set x [dict get $tap x]
set y [expr {[dict get $tap y] + 1.5}]
lassign [bounce_chain clk_delay_west [dict get $tap net] $count $x $y $stage_length] net buffers
set root_x [expr {$count % 2 ? $x : $x + [bounce_direction $x $stage_length] * $stage_length}]
dict set taps west root [trunk_buffer clk_root_buf_west $net $root_x $y clk_west]
lappend buffers [$block findInst clk_root_buf_west]
dict set taps west register_buffers $buffers
dict set taps west register_length $stage_length
dict set taps west offset $offset
foreach iterm [dict get $sinks west] {
  $iterm disconnect
  $iterm connect [dict get $taps west root]
}
estimate_parasitics -placement
balance

dict for {name tap} $taps {
  set slice [expr {$name eq "west" ? "" : [format ", slice pins %.1f ps" [pin_arrival [dict get $tap slice_net]]]}]
  puts [format "Clock tap %-4s at %6.1f %6.1f: tap %.1f ps%s, registers' root input %.1f ps" \
    $name [dict get $tap x] [dict get $tap y] [arrival [dict get $tap net]] $slice [root_arrival [dict get $tap root]]]
}
unset_propagated_clock [all_clocks]

# The new buffers stand on their exact points; the tree builder and the
# legalizer after it move them by a site or so.
detailed_placement
global_connect
}
