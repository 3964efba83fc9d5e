# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree's trunks run on
# M5, which has 19.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, which clocks them well
# before the registers. Their pins leave the clock net here and clock.tcl
# hangs them on the register tree once it is built.
# The timer's own disconnect_pin is used, since the tree builder reads the
# timer's netlist and does not see a pin taken off in the database alone.
set clock_net [[[ord::get_db_block] findBTerm core_clk] getNet]
set ::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ::sram_clock_pins [$iterm getName]
  }
}
foreach pin $::sram_clock_pins {
  disconnect_pin [$clock_net getName] $pin
}
puts "Took [llength $::sram_clock_pins] SRAM clock pins off [$clock_net getName]"

# ROOT, CENTRE AND TAPS
# The tree builder alone gave seven buffer levels of 35 to 40 ps each at the
# slow corner. The upper levels are built here instead. A root buffer beside
# the clock pin drives the trunk down to the middle of the registers, where
# it ends in two buffers: the centre, which drives a bank of tap buffers
# beside it, and the gate buffer, which drives the clock gates. Each tap
# drives the net of one of CLOCK_TAPS regions of equal register count, and
# the tree builder places its own first buffer at the middle of the region,
# where the tap's wire ends.
# The M5 trunk is about 1.5 kohm, so it must end in few pins. With the bank
# on its end the taps came 124 ps after the root, and with the clock gates
# on the centre net they came 54 ps after the centre.
# The tree builder moves the driver of every net it is given to the middle of
# that net's sinks, as it does with the clock gates, so the taps are locked
# in the bank until the tree is built.
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

set registers {}
set gates {}
foreach iterm [$clock_net getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates $iterm
  } else {
    lappend registers $iterm
  }
}

proc pin_point {iterm scale} {
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / double($scale)}] [expr {$y / double($scale)}]]
}

proc centroid {iterms scale} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [pin_point $iterm $scale] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Halves of equal count across the longer side, count times over
proc split_regions {iterms count scale} {
  if {$count <= 1} {
    return [list $iterms]
  }
  set points [lmap iterm $iterms {concat [pin_point $iterm $scale] [list $iterm]}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $points] / 2}]
  set low [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 2}]
  set high [lmap point [lrange $points $half end] {lindex $point 2}]
  set count [expr {$count / 2}]
  return [concat [split_regions $low $count $scale] [split_regions $high $count $scale]]
}

proc clock_buffer {block master name x y input output_name} {
  set scale [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $output_name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $scale - [$master getWidth] / 2)}] [expr {round($y * $scale - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Root just inside the core below the pin. The register file below the pin
# and its 2 um halo push it aside to the nearer free edge.
set pin_box [[$block findBTerm core_clk] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $scale}]
set core [$block getCoreArea]
set root_y [expr {min([$pin_box yMin], [$core yMax]) / double($scale) - 2.0}]
set root_y [expr {max($root_y, [$core yMin] / double($scale) + 2.0)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($scale)}}] x0 y0 x1 y1
  if {$root_x > $x0 - 3 && $root_x < $x1 + 3 && $root_y > $y0 - 3 && $root_y < $y1 + 3} {
    set root_x [expr {$root_x - $x0 < $x1 - $root_x ? $x0 - 4 : $x1 + 4}]
  }
}
set root_net [clock_buffer $block $::env(CLOCK_ROOT_BUFFER) clk_root_buf $root_x $root_y $clock_net clk_root]

lassign [centroid $registers $scale] bank_x bank_y
set centre_net [clock_buffer $block $::env(CLOCK_ROOT_BUFFER) clk_centre_buf $bank_x $bank_y $root_net clk_centre]
set tap_nets {}
set index 0
foreach region [split_regions $registers $::env(CLOCK_TAPS) $scale] {
  set net [clock_buffer $block $::env(CLOCK_TAP_BUFFER) clk_tap_buf_$index $bank_x $bank_y $centre_net clk_tap_$index]
  foreach iterm $region {
    $iterm disconnect
    $iterm connect $net
  }
  lassign [centroid $region $scale] x y
  puts [format "Clock tap %d: %d registers around %.1f %.1f" $index [llength $region] $x $y]
  lappend tap_nets [$net getName]
  incr index
}

# The gates take the fast flavour of their cell, since a gate and the tree
# behind it must stand level with a tap and its tree.
set gate_net [clock_buffer $block $::env(CLOCK_TAP_BUFFER) clk_gate_buf $bank_x $bank_y $root_net clk_gates]
set gated_nets {}
foreach iterm $gates {
  $iterm disconnect
  $iterm connect $gate_net
  [$iterm getInst] swapMaster [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
  lappend gated_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
}
puts [format "Clock root at %.1f %.1f, centre, gate buffer and %d taps at %.1f %.1f, %d clock gates" \
  $root_x $root_y [llength $tap_nets] $bank_x $bank_y [llength $gates]]
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clk_tap_buf_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}

# The tree builder works below the taps and the gates only. A gated net gets
# a tree only if it is listed. The names go as one plain string, because the
# tree builder splits it on spaces and would keep the braces of a Tcl list.
set tree_buffer $::env(CLOCK_TREE_BUFFER)
set ::env(CTS_ARGS) [list -clk_nets [join [concat $tap_nets $gated_nets] " "] -sink_clustering_enable \
  -buf_list $::env(CTS_BUF_LIST) -root_buf $tree_buffer -tree_buf $tree_buffer -sink_clustering_buffer $tree_buffer]
