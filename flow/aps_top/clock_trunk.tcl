# CLOCK WIRES
# The trunk, its chains and feeders get a non-default rule of double spacing
# on M6 and M7, and the default width on every layer. The tree builder's own
# rule doubles the width as well, which the deck's width table refuses on M4
# (M4.W.3), so it adds none.
set_wire_rc -clock -layers $::env(CLOCK_WIRE_LAYERS)
create_ndr -name clock_trunk -spacing $::env(TRUNK_NDR_SPACING)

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
    $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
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
variable columns {}
variable spine_low
variable spine_high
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
# Each slice's port registers in the strip hang on two nets of their own
# below the column's tap, one for the registers behind the top's input ports
# and one for those ahead of its output ports. The clock gate of axi_clk gets
# an early branch, so that the axi_clk registers, one gate and tree later,
# are clocked with the west logic. Every other sink of core_clk goes to the
# west branch: the west logic and the slices' configuration, alarm, reset
# and tick registers.
proc sink_group {name} {
  if {[regexp {^g_slice\\?\[(\d+)\\?\]\.g_present\.u_retime\.(\w+)} $name -> index signal]} {
    if {[regexp {^slice_(wk|pt|aps_ready)} $signal]} {
      return input_$index
    }
    if {[regexp {^(sel|aps|skid)_} $signal]} {
      return output_$index
    }
  }
  if {[regexp {^u_clk_div\.u_axi_gate} $name]} {
    return axi_gate
  }
  return west
}

# CLOCK GATE
# Synthesis maps the axi_clk gate to an ICGx1 of RVT. It drives the root of
# the axi_clk tree and gets the SLVT cell of twice the drive, as the trunk's
# buffers are SLVT.
set axi_driver [[$block findNet axi_clk] getFirstOutput]
if {$axi_driver eq "NULL"} {
  error "axi_clk has no driver"
}
set gate_master [[$axi_driver getInst] getMaster]
if {![string match ICG* [$gate_master getName]]} {
  error "axi_clk is driven by [$gate_master getName], not by its clock gate"
}
regsub {x[0-9p]+_ASAP7_75t_[A-Z]+$} [$gate_master getName] {x2_ASAP7_75t_SL} stronger
set stronger_master [[ord::get_db] findMaster $stronger]
if {$stronger_master ne "NULL" && $stronger_master ne $gate_master} {
  [$axi_driver getInst] swapMaster $stronger_master
  puts "Clock gate [[$axi_driver getInst] getName]: [$gate_master getName] to $stronger"
}

variable sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    dict lappend sinks [sink_group [$inst getName]] $iterm
  }
}
if {![dict exists $sinks axi_gate]} {
  error "no axi_clk gate on [$clock_net getName]"
}

# The west logic ends where the first slice column's middle is. Registers of
# the west branch east of that, mostly the slices' configuration and alarm
# registers along the spine, are clocked from the nearest column's tap, so
# that no tree spans the spine's length.
set west_limit [tcl::mathfunc::min {*}[lmap {column slices} $columns {dict get [lindex $slices 0] x}]]
set west_sinks {}
foreach iterm [dict get $sinks west] {
  lassign [microns [lrange [$iterm getAvgXY] 1 2]] x y
  if {$x < $west_limit || [string match u_clk_div.* [[$iterm getInst] getName]]} {
    lappend west_sinks $iterm
    continue
  }
  set nearest ""
  set best inf
  dict for {column slices} $columns {
    set distance [expr {abs($x - [dict get [lindex $slices 0] x])}]
    if {$distance < $best} {
      set best $distance
      set nearest $column
    }
  }
  dict lappend sinks spine_$nearest $iterm
}
dict set sinks west $west_sinks

# Group of every register by name, for the balance after the tree
variable sink_groups {}
dict for {group iterms} $sinks {
  foreach iterm $iterms {
    dict set sink_groups [string map {\\ {}} [[$iterm getInst] getName]] $group
  }
}

# TAP POINTS
# A column of two slices has its tap on the spine's middle, between the two
# clock pins. A column of one slice has it beside that slice's pin. The
# chains balance the columns on the pins' arrivals.
variable taps {}
dict for {column slices} $columns {
  set x [dict get [lindex $slices 0] x]
  if {[llength $slices] > 1} {
    set y $spine_middle
  } else {
    set pin_y [dict get [lindex $slices 0] y]
    set y [expr {$pin_y + ($pin_y < $spine_middle ? 3.0 : -3.0)}]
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
# A root buffer beside the pin, then buffers evenly spaced at no more than a
# stage length, the farthest tap's buffer being the last stage.
set trunk_nets {}
set net [trunk_buffer clk_trunk_buf_0 $clock_net {*}[lindex $path 0] clk_trunk_0]
lappend trunk_nets $net
set stages [expr {int($trunk_arc / $stage_length)}]
variable trunk_spacing [expr {$trunk_arc / ($stages + 1)}]
for {set stage 1} {$stage <= $stages} {incr stage} {
  set net [trunk_buffer clk_trunk_buf_$stage $net {*}[path_point $path [expr {$stage * $trunk_spacing}]] clk_trunk_$stage]
  lappend trunk_nets $net
}
puts [format "Clock trunk %.1f um in %d stages of %s, taps reach up to %.1f um" \
  $trunk_arc [expr {$stages + 1}] $::env(TRUNK_BUFFER) $reach]

# CHAINS
# Every delay below the trunk is a chain of trunk buffers that runs back and
# forth beside an anchor point, each leg one length long, so that it tracks
# the trunk across corners. A padding chain, fed from the trunk, has its
# first buffer on the anchor, so that the trunk's net carries no leg. A
# group's chain, fed from its own feeder, starts one leg away, so that even
# a chain of no stages has a leg to tune. The length is tuned to the arrival
# wanted at the end. A chain keeps the direction that holds its longest leg.
# Where a leg turned round as it grew, the arrival of slice 3's spine group
# jumped by 58 ps between legs of 169 and 171 um, and the tuning never
# settled.
proc bounce_direction {x y length} {
  variable keepout
  variable die_width
  lassign $keepout x0 y0 x1 y1
  set east [expr {$x + $length < $die_width - 4 && !($y > $y0 - 4 && $y < $y1 + 4 && $x < $x1 + 2 && $x + $length > $x0 - 2)}]
  set west [expr {$x - $length > 4 && !($y > $y0 - 4 && $y < $y1 + 4 && $x > $x0 - 2 && $x - $length < $x1 + 2)}]
  return [expr {$east || !$west ? 1 : -1}]
}

# Chain of count stages from net input, anchored at (x, y), ending in a buffer
# that drives net end_name. With offset 1 the first buffer stands one leg
# away from the anchor, with offset 0 on it.
proc build_chain {name input count x y length end_name {offset 1}} {
  variable chains
  variable block
  variable stage_length
  set buffers {}
  set net $input
  set direction [bounce_direction $x $y [expr {1.5 * $stage_length}]]
  for {set index 0} {$index <= $count} {incr index} {
    set bx [expr {($index + $offset) % 2 ? $x + $direction * $length : $x}]
    set out [expr {$index == $count ? $end_name : "${name}_$index"}]
    set net [trunk_buffer ${name}_buf_$index $net $bx $y $out]
    lappend buffers [$block findInst ${name}_buf_$index]
  }
  dict set chains $name [dict create input $input count $count x $x y $y length $length \
    buffers $buffers net $net offset $offset direction $direction]
  return $net
}

# Same chain with another stage count; the end net and its sinks stay. The
# tree builder may have cloned the end buffer, and a clone is moved to the
# new end buffer's input. A chain of no stages shares its input net with the
# trunk and the other branches, whose buffers (all named clk_*) are no
# clones and stay.
proc rebuild_chain {name count} {
  variable chains
  variable stage_length
  puts "Clock chain $name rebuilt with $count stages"
  set chain [dict get $chains $name]
  set buffers [dict get $chain buffers]
  set end_input [[[lindex $buffers end] findITerm A] getNet]
  set clones {}
  foreach iterm [$end_input getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $buffers [$iterm getInst]] < 0 &&
        ![string match clk_* [[$iterm getInst] getName]]} {
      lappend clones $iterm
      $iterm disconnect
    }
  }
  foreach buffer $buffers {
    set out [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$out ne [dict get $chain net]} {
      odb::dbNet_destroy $out
    }
  }
  build_chain $name [dict get $chain input] $count [dict get $chain x] [dict get $chain y] \
    [expr {$count > 0 ? $stage_length : 10.0}] [[dict get $chain net] getName] [dict get $chain offset]
  set new_input [[[lindex [dict get $chains $name buffers] end] findITerm A] getNet]
  foreach iterm $clones {
    $iterm connect $new_input
  }
}

# Move the far buffers of a chain to the given length, within 2 um and one
# and a half stage lengths; on a clamp the chain gains or loses a stage. A
# chain that has gained a stage in a balance does not lose one in it, and
# the other way round, so that it cannot swing between two stage counts.
variable rebuilds {}
proc stretch {name length} {
  variable chains
  variable scale
  variable stage_length
  variable rebuilds
  set chain [dict get $chains $name]
  set count [dict get $chain count]
  set longest [expr {1.5 * $stage_length}]
  set last_rebuild [expr {[dict exists $rebuilds $name] ? [dict get $rebuilds $name] : 0}]
  if {$length > $longest && $last_rebuild >= 0} {
    rebuild_chain $name [expr {$count + 1}]
    dict set rebuilds $name 1
    return
  }
  if {$length < 2.0 && $count > 0 && $last_rebuild <= 0} {
    rebuild_chain $name [expr {$count - 1}]
    dict set rebuilds $name -1
    dict set chains $name length $longest
    set chain [dict get $chains $name]
    set length $longest
  }
  set length [expr {min($longest, max(2.0, $length))}]
  set x [dict get $chain x]
  set direction [dict get $chain direction]
  set index [dict get $chain offset]
  foreach buffer [dict get $chain buffers] {
    if {$index % 2} {
      set width [[$buffer getMaster] getWidth]
      $buffer setLocation [expr {round(($x + $direction * $length) * $scale - $width / 2)}] [lindex [$buffer getLocation] 1]
    }
    incr index
  }
  dict set chains $name length $length
}

# FEEDERS
# A feeder carries a tap to the anchor of a chain: a buffer at the tap, then
# one about every stage length along the spine. A feeder to a strip crosses
# its slice row down the nearest channel beside the slice, with a buffer at
# each end of the channel, and runs along the strip to the anchor. Global
# routing takes no wire over a slice (the feeders of the last run went down
# the channels on M4 and M5 anyway, 49 to 84 ps later than their estimate),
# so the feeder is drawn where it will route, and no net of it is longer
# than the channel. Each chain gets a feeder of its own, so that tuning one
# chain does not load the tap of the others. A buffer and its net never
# share a name: a SPEF reader takes NAME:N of such a net for pin N of the
# instance and loses the net's parasitics.
variable channels {}
set row_edges {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend row_edges [list [expr {[$box xMin] / double($scale)}] [expr {[$box xMax] / double($scale)}]]
  }
}
set row_edges [lsort -unique -real -index 0 $row_edges]
set previous_end [expr {[lindex $row_edges 0 0] - 6.0}]
foreach edge $row_edges {
  lassign $edge low high
  if {$low > $previous_end + 0.1} {
    lappend channels [expr {($previous_end + $low) / 2}]
  }
  set previous_end [expr {max($previous_end, $high)}]
}
lappend channels [expr {min($previous_end + 4.0, $die_width - 2.0)}]

proc nearest_channel {x} {
  variable channels
  set best [lindex $channels 0]
  foreach channel $channels {
    if {abs($channel - $x) < abs($best - $x)} {
      set best $channel
    }
  }
  return $best
}

# The channel is the one nearest the registers' middle, or nearest
# channel_by where that is given (a group tap that stands away from its
# column, see PADDING).
# The feeder returns its last net. A feeder to a strip ends at the strip end
# of its channel, which becomes its chain's anchor; any other feeder ends at
# its registers' middle.
variable feeder_end {}
proc feeder {name input x0 y0 x1 y1 {channel_by ""}} {
  variable stage_length
  variable spine_low
  variable spine_high
  variable feeder_end
  set cross [expr {$y1 < $spine_low || $y1 > $spine_high}]
  if {$cross} {
    set xs [nearest_channel [expr {$channel_by eq "" ? $x1 : $channel_by}]]
    set ys [expr {$y1 < $spine_low ? $spine_low + 2.0 : $spine_high - 2.0}]
  } else {
    set xs $x1
    set ys $y1
  }
  set path [list [list $x0 $y0] [list $xs $y0] [list $xs $ys]]
  set length [expr {abs($xs - $x0) + abs($ys - $y0)}]
  set segments [expr {int(ceil($length / $stage_length))}]
  set net $input
  set count 0
  for {set index 1} {$index < $segments} {incr index} {
    set point [path_point $path [expr {$index * $length / $segments}]]
    set net [trunk_buffer ${name}_feed_buf_$index $net {*}$point ${name}_feed_$index]
    incr count
  }
  if {$cross} {
    set net [trunk_buffer ${name}_edge_buf $net $xs $ys ${name}_edge]
    incr count
  }
  set feeder_end [list [expr {$cross ? $xs : $x1}] $y1 $count]
  return $net
}

# PADDING
# A tap short of the farthest reach gets a chain from its branch point on the
# trunk, so that every tap is reached with the farthest one. A column's tap
# is two buffers: one drives the slice pins, after the padding chain, and
# the other the groups' feeders, fed from the branch point ahead of that
# chain. Each group's own chain then carries the column's padding, so that a
# group can be clocked as early as its feeder and tree allow. In run
# r5_release the strip groups of columns 0 and 1 came 14 to 35 ps after
# their targets at the tree stage with their chains at no stage, since their
# feeders started after the padding, and their port registers then needed
# up to 77 ps of hold delay at the fast corner. The feeders do not load the
# slice pins. The farthest column has no padding, and with its feeders from
# its own branch point its strip groups came 22 to 46 ps after their
# targets at the tree stage (run p10_top_hold, first trial). Its group tap
# branches from the trunk one stage earlier and stands beside the trunk
# buffer that it bypasses, and its feeders take the channel nearest that
# buffer.
dict for {name tap} $taps {
  set stage [expr {min(int([dict get $tap arc] / $trunk_spacing), [llength $trunk_nets] - 1)}]
  set branch [lindex $trunk_nets $stage]
  set feed $branch
  set count [expr {round(($reach - [dict get $tap reach]) / $stage_length)}]
  set lane [expr {[dict get $tap lane] + ($name eq "west" ? 4 : 2)}]
  if {$count > 0} {
    set feed [build_chain clk_pad_$name $feed [expr {$count - 1}] [dict get $tap x] $lane $stage_length clk_pad_$name 0]
  }
  dict set taps $name net [trunk_buffer clk_tap_buf_$name $feed [dict get $tap x] [dict get $tap y] clk_tap_$name]
  dict set taps $name group_x [dict get $tap x]
  dict set taps $name group_y [dict get $tap y]
  dict set taps $name channel_by ""
  if {$name eq "west"} {
    dict set taps $name group_net [dict get $taps $name net]
    dict set taps $name group_padding 0
  } elseif {$count <= 0 && $stage > 0} {
    set ahead [$block findInst clk_trunk_buf_$stage]
    set ahead_box [$ahead getBBox]
    lassign [microns [list [expr {([$ahead_box xMin] + [$ahead_box xMax]) / 2}] [$ahead_box yMax]]] ahead_x ahead_y
    set ahead_y [expr {$ahead_y + 1.5}]
    dict set taps $name group_net [trunk_buffer clk_group_tap_buf_$name [lindex $trunk_nets [expr {$stage - 1}]] \
      $ahead_x $ahead_y clk_group_tap_$name]
    dict set taps $name group_padding 1
    dict set taps $name group_x $ahead_x
    dict set taps $name group_y $ahead_y
    dict set taps $name channel_by $ahead_x
  } else {
    dict set taps $name group_net [trunk_buffer clk_group_tap_buf_$name $branch [dict get $tap x] \
      [expr {[dict get $tap y] + 1.5}] clk_group_tap_$name]
    dict set taps $name group_padding [expr {max(0, $count)}]
  }
}

# LOCAL BALANCE
# The slice clocks its registers one slice latency after its pin, the mean
# insertion of its registers at the slow corner, which the slice's view
# session writes beside the views.
# Every group of top registers is clocked one slice latency after a slice
# pin: a slice's port registers and the spine registers nearest its column
# after that slice's pin, the west logic after the mean of the pins. The
# strip's output registers come TRUNK_OUTPUT_ADVANCE ps and its input
# registers TRUNK_INPUT_ADVANCE ps before that (layout.mk says why). Each
# group has a feeder from its tap to the middle of its registers and a chain
# there, so that the tree below it spans the group only. The slice pins hang
# on their column's tap net, and the columns' padding chains are tuned on
# the pins. The axi_clk gate is clocked one gate and tree ahead of the
# core_clk window's mean, so that the axi_clk registers come TRUNK_AXI_ADVANCE
# ps before the mean, with the west logic. The gate is no register, so its
# early clock counts in no skew window.
# Before the tree is built, the tree below a group's root is taken from
# TRUNK_TREE_DELAYS (ps at the slow corner, per kind of group); after it,
# balance_tree tunes the same chains on the registers' arrivals.
set insertion_file [open $::env(TRUNK_SLICE_INSERTION)]
set text [read $insertion_file]
close $insertion_file
if {![regexp {register insertion mean ([0-9.]+) ps} $text -> slice_latency_mean]} {
  error "no register insertion in $::env(TRUNK_SLICE_INSERTION)"
}
variable slice_latency $slice_latency_mean
puts [format "Slice latency %.1f ps at the slow corner" $slice_latency]

variable tree_delays $::env(TRUNK_TREE_DELAYS)
foreach kind {port west axi} {
  if {![dict exists $tree_delays $kind]} {
    error "TRUNK_TREE_DELAYS has no delay for $kind"
  }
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
variable stage_delay [expr {[arrival clk_trunk_buf_2/A] - [arrival clk_trunk_buf_1/A]}]
puts [format "Trunk stage %.1f ps at the slow corner" $stage_delay]

# Middle of a list of pins
proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [microns [lrange [$iterm getAvgXY] 1 2]] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

variable groups {}
proc group_chain {name kind tap sinks root_name} {
  variable groups
  variable slice_latency
  variable tree_delays
  variable stage_delay
  variable stage_length
  variable feeder_end
  lassign [centroid $sinks] x y
  set input [feeder clk_$name [dict get $tap group_net] [dict get $tap group_x] [dict get $tap group_y] $x $y \
    [dict get $tap channel_by]]
  lassign $feeder_end x y feeders
  set count [expr {max(0, int(($slice_latency - [dict get $tree_delays $kind]) / $stage_delay) - $feeders - 1 + \
    [dict get $tap group_padding])}]
  set root [build_chain clk_$name $input $count $x $y [expr {$count > 0 ? $stage_length : 10.0}] $root_name]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $root
  }
  dict set groups $name [dict create kind $kind chain clk_$name]
}

variable slice_pins {}
dict for {column slices} $columns {
  set tap [dict get $taps $column]
  foreach slice $slices {
    set iterm [dict get $slice iterm]
    $iterm disconnect
    $iterm connect [dict get $tap net]
    dict set slice_pins [dict get $slice index] $iterm
  }
  foreach slice $slices {
    set index [dict get $slice index]
    foreach side {input output} {
      if {[dict exists $sinks ${side}_$index]} {
        group_chain ${side}_$index port $tap [dict get $sinks ${side}_$index] clk_${side}_$index
        dict set groups ${side}_$index slice $index
      }
    }
  }
  if {[dict exists $sinks spine_$column]} {
    group_chain spine_$column west $tap [dict get $sinks spine_$column] clk_spine_$column
    dict set groups spine_$column slice [dict get [lindex $slices 0] index]
  }
}

# The gate's chain drives the axi_clk gate alone; the axi_clk tree below it
# is that group's tree.
set tap [dict get $taps west]
group_chain west west $tap [dict get $sinks west] clk_west
group_chain axi axi $tap [dict get $sinks axi_gate] clk_axi_gate

# The tree builder works below each group's root only; the trunk and the
# chains above are left as they stand. Its repair of long clock wires would
# buffer the chains' legs, which are long by design and tuned after the
# tree, so it is left out. It adds no non-default rule (see CLOCK WIRES).
set tree_nets [lmap name [dict keys $groups] {expr {$name eq "axi" ? "axi_clk" : "clk_$name"}}]
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -sink_clustering_enable -buf_list $::env(CTS_BUF_LIST) \
  -apply_ndr none]

# TUNING
# Rounds at the slow corner. Each round moves every chain by its error over
# its gain, in ps per um of leg, learnt from the chain's last move. A chain's
# moves are halved each time its error changes sign and doubled again, up to
# the full move, while it keeps its sign, because the short spine group of
# slice 3 swung by 70 ps a round for 16 rounds (run r1_release).
variable gains {}
variable last {}
variable damping {}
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
  variable damping
  if {![dict exists $damping $name]} {
    dict set damping $name 1.0
  }
  if {[dict exists $last $name]} {
    set factor [expr {$last_error * $error < 0 ? 0.5 : 2.0}]
    dict set damping $name [expr {min(1.0, [dict get $damping $name] * $factor)}]
  }
  set step [expr {[dict get $damping $name] * $error / $gain}]
  dict set last $name [list $length $error [dict get $chain count]]
  stretch $name [expr {$length + $step}]
}

proc tap_arrival {name} {
  return [arrival clk_tap_buf_$name/Y]
}
proc slice_arrival {index} {
  variable slice_pins
  return [arrival [[dict get $slice_pins $index] getName]]
}

# Before the tree a group arrives at its chain's end plus its kind's tree
# delay; after it, at the mean of its registers' clock pins.
variable group_pins {}
proc group_arrival {name} {
  variable groups
  variable group_pins
  variable tree_delays
  if {[dict size $group_pins] == 0} {
    set group [dict get $groups $name]
    return [expr {[end_arrival [dict get $group chain]] + [dict get $tree_delays [dict get $group kind]]}]
  }
  set sum 0.0
  foreach pin [dict get $group_pins $name] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      set net [get_nets -of_objects $pin]
      set driver [get_pins -of_objects $net -filter "direction == output"]
      error "clock group $name: no clock arrival at [get_full_name $pin] on net [get_full_name $net] from [get_full_name $driver]"
    }
    set sum [expr {$sum + $arrival}]
  }
  return [expr {$sum / [llength [dict get $group_pins $name]]}]
}

proc group_target {name} {
  variable groups
  variable slice_pins
  variable slice_latency
  if {[dict exists $groups $name slice]} {
    set advance 0.0
    if {[string match output_* $name]} {
      set advance $::env(TRUNK_OUTPUT_ADVANCE)
    } elseif {[string match input_* $name]} {
      set advance $::env(TRUNK_INPUT_ADVANCE)
    }
    return [expr {[slice_arrival [dict get $groups $name slice]] + $slice_latency - $advance}]
  }
  set sum 0.0
  foreach index [dict keys $slice_pins] {
    set sum [expr {$sum + [slice_arrival $index]}]
  }
  set pins [expr {$sum / [dict size $slice_pins]}]
  if {$name eq "axi"} {
    return [expr {$pins + $slice_latency - $::env(TRUNK_AXI_ADVANCE)}]
  }
  return [expr {$pins + $slice_latency}]
}

# Mean arrival at a column's slice pins
proc column_arrival {column} {
  variable columns
  set sum 0.0
  foreach slice [dict get $columns $column] {
    set sum [expr {$sum + [slice_arrival [dict get $slice index]]}]
  }
  return [expr {$sum / [llength [dict get $columns $column]]}]
}

proc balance {rounds tolerance} {
  variable taps
  variable chains
  variable groups
  variable columns
  variable rebuilds
  set rebuilds {}

  for {set round 0} {$round < $rounds} {incr round} {
    set worst 0.0
    set errors {}

    # Columns without padding set the pins' target, the west tap follows
    # their taps.
    set target 0.0
    set tap_target 0.0
    dict for {name tap} $taps {
      if {![dict exists $chains clk_pad_$name] && [dict exists $columns $name]} {
        set target [expr {max($target, [column_arrival $name])}]
        set tap_target [expr {max($tap_target, [tap_arrival $name])}]
      }
    }
    dict for {name tap} $taps {
      if {![dict exists $chains clk_pad_$name]} {
        continue
      }
      if {[dict exists $columns $name]} {
        set error [expr {$target - [column_arrival $name]}]
      } else {
        set error [expr {$tap_target - [tap_arrival $name]}]
      }
      set worst [expr {max($worst, abs($error))}]
      lappend errors [format "pad_%s %.1f" $name $error]
      tune clk_pad_$name $error
    }
    dict for {name group} $groups {
      set error [expr {[group_target $name] - [group_arrival $name]}]
      set worst [expr {max($worst, abs($error))}]
      lappend errors [format "%s %.1f" $name $error]
      tune [dict get $group chain] $error
    }
    puts "Balance errors: [join $errors {, }]"

    estimate_parasitics -placement
    puts [format "Balance round %d: worst error %.1f ps" $round $worst]
    if {$worst < $tolerance} {
      return
    }
  }
  puts [format "Warning: clock trunk balance stopped %.1f ps off" $worst]
}

proc report_balance {} {
  variable taps
  variable groups
  variable chains
  variable slice_pins
  dict for {name tap} $taps {
    puts [format "Clock tap %-4s at %6.1f %6.1f: %.1f ps" $name [dict get $tap x] [dict get $tap y] [tap_arrival $name]]
  }
  dict for {index iterm} $slice_pins {
    puts [format "Slice %d clock pin %.1f ps" $index [slice_arrival $index]]
  }
  dict for {name group} $groups {
    set chain [dict get $chains [dict get $group chain]]
    puts [format "Clock group %-10s target %.1f ps, registers %.1f ps, chain of %d stages, legs of %.1f um" \
      $name [group_target $name] [group_arrival $name] [dict get $chain count] [dict get $chain length]]
  }
}

balance 16 1.0
report_balance
unset_propagated_clock [all_clocks]

# AFTER THE TREE
# The tree's own depth differs from group to group, so the chains are tuned
# again on the mean arrival of each group's registers. The register lists
# are taken by name, as the groups were.
proc balance_tree {} {
  variable groups
  variable sink_groups
  variable group_pins
  variable gains
  variable last
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set group_pins {}
  # all_registers -clock core_clk returns the axi_clk registers as well
  set axi_cells {}
  foreach cell [all_registers -clock axi_clk -cells] {
    dict set axi_cells [get_full_name $cell] 1
  }
  foreach cell [all_registers -clock core_clk -cells] {
    set name [get_full_name $cell]
    if {[dict exists $axi_cells $name]} {
      continue
    }
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      continue
    }
    set key [string map {\\ {}} $name]
    set group [expr {[dict exists $sink_groups $key] ? [dict get $sink_groups $key] : [sink_group $name]}]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        dict lappend group_pins $group $pin
      }
    }
  }
  # The axi group is tuned on the axi_clk registers below its gate.
  foreach pin [all_registers -clock axi_clk -clock_pins] {
    dict lappend group_pins axi $pin
  }
  foreach name [dict keys $groups] {
    if {![dict exists $group_pins $name]} {
      error "clock group $name has no registers after the tree"
    }
  }
  # Each chain must still be its own buffers in a row, since the chains are
  # rebuilt by name.
  variable chains
  dict for {name chain} $chains {
    set buffers [dict get $chain buffers]
    foreach buffer [lrange $buffers 0 end-1] next [lrange $buffers 1 end] {
      if {[[$buffer findITerm Y] getNet] ne [[$next findITerm A] getNet]} {
        error "clock chain $name: [$buffer getName] no longer drives [$next getName]"
      }
    }
  }

  variable damping
  set gains {}
  set last {}
  set damping {}
  balance 16 2.0
  report_balance
  detailed_placement
  global_connect
}

# The new buffers stand on their exact points; the tree builder and the
# legalizer after it move them by a site or so.
detailed_placement
global_connect
}
