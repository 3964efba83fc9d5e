# SRAM CLOCK PINS
# clock_prepare.tcl took the SRAM clock pins off the clock net. Each SRAM gets
# a BUFx12 of its own beside its clock pin, because a smaller buffer gives
# its 25 fF pin too slow an edge at the slow corner. The buffer is fed from a
# pin of the ungated register tree within 100 um, chosen so that the SRAM is
# clocked SRAM_CLOCK_ADVANCE ps ahead of the registers' mean arrival at the
# slow corner. The buffer takes about 50 ps there, so the feed is usually one
# level above the leaf buffers, and for SRAMs in the corners those stand far
# off. Up to six guesses are tried for each SRAM, until one lands within 5 ps,
# and the measured best is kept.
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm core_clk] getNet]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set arrivals {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  lappend arrivals [get_property $pin arrival_max_rise]
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set target [expr {$register_mean - $::env(SRAM_CLOCK_ADVANCE)}]
puts [format "Register clock arrival %.1f ps over %d pins, SRAM target %.1f ps" \
  $register_mean [llength $arrivals] $target]

# Feed points are the input pins on the ungated tree's nets: buffers reached
# from the clock port without passing a clock gate, clock gates and registers.
set feed_points {}
set pending [list $clock_net]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend feed_points [list $net [$iterm getName] $x $y [get_property [get_pins [$iterm getName]] arrival_max_rise]]
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}

# Buffer just outside the macro edge that holds the clock pin
set sram_buffers {}
foreach name $::sram_clock_pins {
  set iterm [$block findITerm $name]
  set macro [$iterm getInst]
  if {[dict exists $sram_buffers [$macro getName]]} {
    $iterm connect [[[dict get $sram_buffers [$macro getName] buffer] findITerm Y] getNet]
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set box [$macro getBBox]
  # The buffer stands just outside the 2 um macro halo, where the cut rails
  # end. Placed inside it, the buffer dropped 0.514% of VSS in the slice's
  # sign-off run, against the slice's 0.5% share.
  set x [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? [$box xMin] - 4 * $scale : [$box xMax] + 3 * $scale}]
  set index [dict size $sram_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  dict set sram_buffers [$macro getName] [dict create buffer $buffer x $x y $y delay 50.0 tried {} best {}]
}

# Feed points for a buffer, best first, taking its delay as given
proc sram_feed_guesses {item feed_points target scale} {
  set guesses {}
  foreach point $feed_points {
    lassign $point feed_net pin feed_x feed_y arrival
    if {$pin in [dict get $item tried]} {
      continue
    }
    set distance [expr {(abs([dict get $item x] - $feed_x) + abs([dict get $item y] - $feed_y)) / double($scale)}]
    if {$distance <= 100} {
      set estimate [expr {$arrival + [dict get $item delay] + 0.1 * $distance}]
      lappend guesses [list [expr {abs($estimate - $target)}] $feed_net $pin $distance $arrival]
    }
  }
  return [lsort -real -index 0 $guesses]
}

proc feed_sram_buffer {buffer feed_net} {
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $feed_net
}

proc sram_arrival {buffer} {
  set pins [get_pins -of_objects [get_nets [[[$buffer findITerm Y] getNet] getName]] -filter "direction == input"]
  return [get_property [lindex $pins 0] arrival_max_rise]
}

# After each trial the buffer's delay is measured again, so that the next
# guess corrects the last.
foreach trial {1 2 3 4 5 6} {
  set trying {}
  dict for {macro item} $sram_buffers {
    if {[llength [dict get $item best]] && [lindex [dict get $item best] 0] <= 5.0} {
      continue
    }
    set guess [lindex [sram_feed_guesses $item $feed_points $target $scale] 0]
    if {![llength $guess]} {
      error "$macro: no pin of the register tree within 100 um of its clock pin"
    }
    lappend trying $macro
    feed_sram_buffer [dict get $item buffer] [lindex $guess 1]
    dict set sram_buffers $macro guess $guess
    dict lappend sram_buffers $macro tried [lindex $guess 2]
  }
  if {![llength $trying]} {
    break
  }
  estimate_parasitics -placement
  foreach macro $trying {
    set item [dict get $sram_buffers $macro]
    lassign [dict get $item guess] miss feed_net pin distance feed_arrival
    set arrival [sram_arrival [dict get $item buffer]]
    dict set sram_buffers $macro delay [expr {$arrival - $feed_arrival - 0.1 * $distance}]
    set miss [expr {abs($arrival - $target)}]
    if {![llength [dict get $item best]] || $miss < [lindex [dict get $item best] 0]} {
      dict set sram_buffers $macro best [list $miss $feed_net $pin $distance]
    }
  }
}

dict for {macro item} $sram_buffers {
  feed_sram_buffer [dict get $item buffer] [lindex [dict get $item best] 1]
}
estimate_parasitics -placement
dict for {macro item} $sram_buffers {
  lassign [dict get $item best] miss feed_net pin distance
  set arrival [sram_arrival [dict get $item buffer]]
  puts [format "%s fed from %s, %.1f um from %s, clocked %.1f ps ahead of the registers" \
    $macro [$feed_net getName] $distance $pin [expr {$register_mean - $arrival}]]
}

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival at the port registers, which
# exists only once the tree is built, so the constraints are read again ahead
# of timing repair.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement
