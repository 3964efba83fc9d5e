# CLOCK WIRES
set_wire_rc -clock -layer $::env(TRUNK_LAYER)

# ORFS sources this file inside a procedure, so the trunk keeps its state in
# a namespace of its own, where its procedures can reach it.
namespace eval clock_trunk {
variable block
variable scale
variable buffer_master
variable stage_length
variable keepout
variable die_width
variable chains {}

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]
set stage_length $::env(TRUNK_STAGE)
set die_width [expr {[[$block getDieArea] xMax] / double($scale)}]
set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]

# Microns of a point given in database units
proc microns {values} {
  variable scale
  return [lmap value $values {expr {$value / double($scale)}}]
}

# Buffer centred on (x, y) in microns, fed from net input and driving the
# net of the given name, which is created unless it exists
proc trunk_buffer {name input x y net_name} {
  variable block
  variable buffer_master
  variable scale
  set inst [odb::dbInst_create $block $buffer_master $name]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  set width [$buffer_master getWidth]
  set height [$buffer_master getHeight]
  $inst setLocation [expr {round($x * $scale - $width / 2)}] [expr {round($y * $scale - $height / 2)}]
  $inst setPlacementStatus PLACED
  return $net
}

# RETIMING REGISTERS
# Each slice's port registers are drawn into the strip between the slice and
# its die edge before the tree is built, where a few of them otherwise stray
# into the spine. A fence region does not serve here: the placer counts every
# row gap of the core against a fence (GPL-0304), and the legalizer keeps
# the placer's repair buffers out of it (DPL-0036). The configuration, alarm,
# reset and tick registers stay where the placer put them, because their
# nets are already buffered towards the bridge.
proc clamp {value low high} {
  return [expr {min(max($value, $low), $high)}]
}

set core_box [$block getCoreArea]
set slice_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {g_slice\\?\[(\d+)} [$inst getName] -> index]} {
    dict set slice_insts $index $inst
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^g_slice\\?\[(\d+)\\?\]\.g_present\.u_retime\.(\w+)} [$inst getName] -> index signal] ||
      [regexp {^(cfg_|alm_|slice_cfg_|slice_rst_|slice_tick_)} $signal]} {
    continue
  }
  set slice [dict get $slice_insts $index]
  set box [$slice getBBox]
  lassign [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] x0 y0 x1 y1
  if {[$slice getOrient] eq "R0"} {
    set low_y [expr {[$core_box yMin] / double($scale)}]
    set high_y $y0
  } else {
    set low_y $y1
    set high_y [expr {[$core_box yMax] / double($scale)}]
  }
  lassign [microns [$inst getLocation]] x y
  set master [$inst getMaster]
  set new_x [clamp $x $x0 [expr {$x1 - [$master getWidth] / double($scale)}]]
  set new_y [clamp $y $low_y [expr {$high_y - [$master getHeight] / double($scale)}]]
  if {abs($new_x - $x) > 0.01 || abs($new_y - $y) > 0.01} {
    $inst setLocation [expr {round($new_x * $scale)}] [expr {round($new_y * $scale)}]
    incr moved
  }
}
puts "Moved $moved port registers into their strips"
detailed_placement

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
# Each column's retiming registers hang on a net of their own below the
# column's tap. The divider of axi_clk gets an early branch, so that the
# axi_clk registers are clocked with the west logic and not one divider and
# tree later. Every other sink of core_clk (the west logic and the clock mux
# of axi_clk) goes to the west branch.
set sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {^g_slice\\?\[(\d+)\\?\]\.g_present\.u_retime} [$inst getName] -> index]} {
    dict lappend sinks [expr {$index % 4}] $iterm
  } elseif {[regexp {^u_clk_div\.divided} [$inst getName]]} {
    dict lappend sinks divider $iterm
  } else {
    dict lappend sinks west $iterm
  }
}
if {![dict exists $sinks divider]} {
  error "no axi_clk divider register on [$clock_net getName]"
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
  dict set taps $name lane $lane
  dict set taps $name reach [expr {$arc + abs([dict get $tap y] - $lane)}]
}
set reach [tcl::mathfunc::max {*}[lmap tap [dict values $taps] {dict get $tap reach}]]
set trunk_arc [tcl::mathfunc::max {*}[lmap tap [dict values $taps] {dict get $tap arc}]]

# TRUNK
# A root buffer beside the pin, then one buffer every stage length.
set trunk_nets {}
set net [trunk_buffer clk_trunk_buf_0 $clock_net {*}[lindex $path 0] clk_trunk_0]
lappend trunk_nets $net
set stages [expr {int($trunk_arc / $stage_length)}]
for {set stage 1} {$stage <= $stages} {incr stage} {
  set net [trunk_buffer clk_trunk_buf_$stage $net {*}[path_point $path [expr {$stage * $stage_length}]] clk_trunk_$stage]
  lappend trunk_nets $net
}
puts [format "Clock trunk %.1f um in %d stages of %s, taps reach up to %.1f um" \
  $trunk_arc [expr {$stages + 1}] $::env(TRUNK_BUFFER) $reach]

# CHAINS
# Every delay below the trunk is a chain of trunk buffers that runs back and
# forth beside an anchor point, each leg one length long, so that it tracks
# the trunk across corners. A chain of no stages is its end buffer alone, one
# leg from the anchor. The length is tuned to the arrival wanted at the end.
proc bounce_direction {x y length} {
  variable keepout
  variable die_width
  lassign $keepout x0 y0 x1 y1
  set east [expr {$x + $length < $die_width - 4 && !($y > $y0 - 4 && $y < $y1 + 4 && $x < $x1 + 2 && $x + $length > $x0 - 2)}]
  set west [expr {$x - $length > 4 && !($y > $y0 - 4 && $y < $y1 + 4 && $x > $x0 - 2 && $x - $length < $x1 + 2)}]
  return [expr {$east || !$west ? 1 : -1}]
}

# Chain of count stages from net input, anchored at (x, y), ending in a buffer
# that drives net end_name
proc build_chain {name input count x y length end_name} {
  variable chains
  variable block
  set buffers {}
  set net $input
  set direction [bounce_direction $x $y $length]
  for {set index 0} {$index <= $count} {incr index} {
    set bx [expr {$index % 2 ? $x : $x + $direction * $length}]
    set out [expr {$index == $count ? $end_name : "${name}_$index"}]
    set net [trunk_buffer ${name}_buf_$index $net $bx $y $out]
    lappend buffers [$block findInst ${name}_buf_$index]
  }
  dict set chains $name [dict create input $input count $count x $x y $y length $length \
    buffers $buffers net $net]
  return $net
}

# Same chain with another stage count; the end net and its sinks stay
proc rebuild_chain {name count} {
  variable chains
  variable stage_length
  set chain [dict get $chains $name]
  foreach buffer [dict get $chain buffers] {
    set out [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$out ne [dict get $chain net]} {
      odb::dbNet_destroy $out
    }
  }
  build_chain $name [dict get $chain input] $count [dict get $chain x] [dict get $chain y] \
    [expr {$count > 0 ? $stage_length : 10.0}] [[dict get $chain net] getName]
}

# Move the far buffers of a chain to the given length, within 2 um and one
# and a half stage lengths; on a clamp the chain gains or loses a stage
proc stretch {name length} {
  variable chains
  variable scale
  variable stage_length
  set chain [dict get $chains $name]
  set count [dict get $chain count]
  set longest [expr {1.5 * $stage_length}]
  if {$length > $longest} {
    rebuild_chain $name [expr {$count + 1}]
    return
  }
  if {$length < 2.0 && $count > 0} {
    rebuild_chain $name [expr {$count - 1}]
    dict set chains $name length $longest
    set chain [dict get $chains $name]
    set length $longest
  }
  set length [expr {max(2.0, $length)}]
  set x [dict get $chain x]
  set direction [bounce_direction $x [dict get $chain y] $length]
  set index 0
  foreach buffer [dict get $chain buffers] {
    if {$index % 2 == 0} {
      set width [[$buffer getMaster] getWidth]
      $buffer setLocation [expr {round(($x + $direction * $length) * $scale - $width / 2)}] [lindex [$buffer getLocation] 1]
    }
    incr index
  }
  dict set chains $name length $length
}

# PADDING
# A tap short of the farthest reach gets a chain from its branch point on the
# trunk, so that every tap is reached with the farthest one.
dict for {name tap} $taps {
  set stage [expr {min(int([dict get $tap arc] / $stage_length), [llength $trunk_nets] - 1)}]
  set feed [lindex $trunk_nets $stage]
  set count [expr {round(($reach - [dict get $tap reach]) / $stage_length)}]
  set lane [expr {[dict get $tap lane] + ($name eq "west" ? 4 : 2)}]
  if {$count > 0} {
    set feed [build_chain clk_pad_$name $feed [expr {$count - 1}] [dict get $tap x] $lane $stage_length clk_pad_$name]
  }
  dict set taps $name net [trunk_buffer clk_tap_buf_$name $feed [dict get $tap x] [dict get $tap y] clk_tap_$name]
}

# LOCAL BALANCE
# The slice clocks its port registers one slice latency after its pin, the
# mean of the view's earliest and latest clock paths at the slow corner. The
# tree built below a column's registers, the west logic or the divider has a
# depth of its own, given per branch in TRUNK_TREE_DELAYS (ps at the slow
# corner from the root buffer's input, as measured on the last tree). For the
# divider it runs to the axi_clk registers. Each column's slice pins and
# registers get a chain each from the tap, and the later side is trimmed or
# the earlier one stretched until both reach their registers together.
set view [open [lindex $::env(MACRO_SLOW_LIBS) 0]]
set text [read $view]
close $view
if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"} $text -> latency_min] ||
    ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"} $text -> latency_max]} {
  error "no clock tree path in [lindex $::env(MACRO_SLOW_LIBS) 0]"
}
set slice_latency [expr {($latency_min + $latency_max) / 2}]
puts [format "Slice latency %.1f ps (%.1f to %.1f) at the slow corner" $slice_latency $latency_min $latency_max]

variable tree_delays $::env(TRUNK_TREE_DELAYS)
proc tree_delay {name} {
  variable tree_delays
  return [expr {[dict exists $tree_delays $name] ? [dict get $tree_delays $name] : $::env(TRUNK_TREE_DELAY)}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}
proc end_arrival {name} {
  variable chains
  return [arrival [[[lindex [dict get $chains $name buffers] end] findITerm A] getName]]
}
set stage_delay [expr {[arrival clk_trunk_buf_2/A] - [arrival clk_trunk_buf_1/A]}]
puts [format "Trunk stage %.1f ps at the slow corner" $stage_delay]

dict for {name tap} $taps {
  if {$name eq "west"} {
    continue
  }
  set offset [expr {$slice_latency - [tree_delay $name]}]
  set x [dict get $tap x]
  set y [dict get $tap y]
  set register_count [expr {max(0, int($offset / $stage_delay))}]
  set slice_count [expr {max(0, int(-$offset / $stage_delay))}]
  set root [build_chain clk_delay_$name [dict get $tap net] $register_count $x [expr {$y + 1.5}] \
    [expr {$register_count > 0 ? $stage_length : 10.0}] clk_retime_$name]
  foreach iterm [dict get $sinks $name] {
    $iterm disconnect
    $iterm connect $root
  }
  set slice_net [build_chain clk_slice_$name [dict get $tap net] $slice_count $x [expr {$y - 1.5}] \
    [expr {$slice_count > 0 ? $stage_length : 2.0}] clk_slice_$name]
  foreach slice [dict get $columns $name] {
    set iterm [dict get $slice iterm]
    $iterm disconnect
    $iterm connect $slice_net
  }
}

# The west logic has no slice pin of its own: it is clocked with the mean of
# the slice port registers.
set tap [dict get $taps west]
set count [expr {max(0, int(($slice_latency - [tree_delay west]) / $stage_delay))}]
set root [build_chain clk_delay_west [dict get $tap net] $count [dict get $tap x] [expr {[dict get $tap y] + 1.5}] \
  [expr {$count > 0 ? $stage_length : 10.0}] clk_west]
foreach iterm [dict get $sinks west] {
  $iterm disconnect
  $iterm connect $root
}

# The divider branches off the trunk at the pin, ahead of the west logic by
# its tree to the axi_clk registers.
set needed [expr {[arrival clk_tap_buf_west/Y] + $slice_latency - [tree_delay axi] - [arrival clk_trunk_buf_1/A]}]
set count [expr {max(0, int($needed / $stage_delay) - 1)}]
set net [build_chain clk_divider [lindex $trunk_nets 0] $count [dict get $tap x] [expr {[dict get $tap y] - 1.5}] \
  [expr {$count > 0 ? $stage_length : 10.0}] clk_divider]
foreach iterm [dict get $sinks divider] {
  $iterm disconnect
  $iterm connect $net
}

# TUNING
# Rounds at the slow corner. Each round moves every chain by its error over
# its gain, in ps per um of leg, learnt from the chain's last move.
variable gains {}
variable last {}
proc tune {name error} {
  variable chains
  variable gains
  variable last
  set chain [dict get $chains $name]
  set legs [expr {[dict get $chain count] + 1}]
  set gain [expr {0.3 * $legs}]
  if {[dict exists $gains $name] && [lindex [dict get $gains $name] 1] == [dict get $chain count]} {
    set gain [lindex [dict get $gains $name] 0]
  }
  set length [dict get $chain length]
  if {[dict exists $last $name]} {
    lassign [dict get $last $name] last_length last_error last_count
    if {$last_count == [dict get $chain count] && abs($length - $last_length) > 0.5} {
      set gain [expr {max(0.05, min(3.0, ($last_error - $error) / ($length - $last_length)))}]
      dict set gains $name [list $gain [dict get $chain count]]
    }
  }
  dict set last $name [list $length $error [dict get $chain count]]
  stretch $name [expr {$length + $error / $gain}]
}

proc tap_arrival {name} {
  return [arrival clk_tap_buf_$name/Y]
}
proc slice_arrival {name} {
  variable columns
  return [arrival [[dict get [lindex [dict get $columns $name] 0] iterm] getName]]
}

for {set round 0} {$round < 16} {incr round} {
  set worst 0.0

  set target 0.0
  dict for {name tap} $taps {
    if {![dict exists $chains clk_pad_$name]} {
      set target [expr {max($target, [tap_arrival $name])}]
    }
  }
  dict for {name tap} $taps {
    if {[dict exists $chains clk_pad_$name]} {
      set error [expr {$target - [tap_arrival $name]}]
      set worst [expr {max($worst, abs($error))}]
      tune clk_pad_$name $error
    }
  }

  set slice_sum 0.0
  dict for {name slices} $columns {
    set slice [slice_arrival $name]
    set slice_sum [expr {$slice_sum + $slice}]
    set error [expr {[end_arrival clk_delay_$name] + [tree_delay $name] - $slice - $slice_latency}]
    set worst [expr {max($worst, abs($error))}]
    set register_chain [dict get $chains clk_delay_$name]
    set slice_chain [dict get $chains clk_slice_$name]
    if {$error > 0 && ([dict get $register_chain length] > 2.0 || [dict get $register_chain count] > 0)} {
      tune clk_delay_$name [expr {-$error}]
    } elseif {$error > 0} {
      tune clk_slice_$name $error
    } elseif {[dict get $slice_chain length] > 2.0 || [dict get $slice_chain count] > 0} {
      tune clk_slice_$name $error
    } else {
      tune clk_delay_$name [expr {-$error}]
    }
  }
  set slice_mean [expr {$slice_sum / [dict size $columns]}]

  set west_target [expr {$slice_mean + $slice_latency}]
  set error [expr {$west_target - [end_arrival clk_delay_west] - [tree_delay west]}]
  set worst [expr {max($worst, abs($error))}]
  tune clk_delay_west $error

  set error [expr {$west_target - [end_arrival clk_divider] - [tree_delay axi]}]
  set worst [expr {max($worst, abs($error))}]
  tune clk_divider $error

  estimate_parasitics -placement
  puts [format "Balance round %d: worst error %.1f ps" $round $worst]
  if {$worst < 1.0} {
    break
  }
}
if {$worst >= 1.0} {
  puts [format "Warning: clock trunk balance stopped %.1f ps off" $worst]
}

dict for {name tap} $taps {
  set line [format "Clock tap %-4s at %6.1f %6.1f: tap %.1f ps" $name [dict get $tap x] [dict get $tap y] [tap_arrival $name]]
  if {$name ne "west"} {
    append line [format ", slice pins %.1f ps" [slice_arrival $name]]
  }
  append line [format ", registers' root input %.1f ps" [end_arrival clk_delay_$name]]
  puts $line
}
puts [format "Divider branch: clock pin %.1f ps" [end_arrival clk_divider]]
dict for {name chain} $chains {
  puts [format "Clock chain %-16s %d stages, legs of %.1f um" $name [dict get $chain count] [dict get $chain length]]
}
unset_propagated_clock [all_clocks]

# The new buffers stand on their exact points; the tree builder and the
# legalizer after it move them by a site or so.
detailed_placement
global_connect
}
