set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match clk_tap_buf_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
set_propagated_clock [all_clocks]

# CLOCK BUFFERS OFF ROW ENDS
# A rail cut by a macro halo is fed from one side only, by the last M5 strap
# pair up to 2.7 um back from the cut. A tree buffer and an SRAM buffer at
# such ends beside a register file dropped 0.513% of VSS in the slice's
# sign-off run, against the slice's 0.5% share. Every clock buffer is
# therefore moved at least one strap pitch in from the end of its row, so
# that straps feed it from both sides.
proc keep_off_row_end {block inst} {
  set gap [expr {round(2.7 * [$block getDbUnitsPerMicron])}]
  set box [$inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$box yMin] < [$row_box yMin] || [$box yMin] >= [$row_box yMax]
        || $centre_x < [$row_box xMin] || $centre_x > [$row_box xMax]} {
      continue
    }
    set site [[$row getSite] getWidth]
    set row_x [$row_box xMin]
    if {[$box xMax] > [$row_box xMax] - $gap} {
      set x [expr {$row_x + ([$row_box xMax] - $gap - [$box getDX] - $row_x) / $site * $site}]
    } elseif {[$box xMin] < $row_x + $gap} {
      set x [expr {$row_x + ($gap + $site - 1) / $site * $site}]
    } else {
      return 0
    }
    if {$x < $row_x || $x + [$box getDX] > [$row_box xMax]} {
      return 0
    }
    $inst setLocation $x [$box yMin]
    return 1
  }
  return 0
}

set clock_buffers 0
set moved 0
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  incr clock_buffers
  incr moved [keep_off_row_end $block $inst]
}
puts "Moved $moved of $clock_buffers clock buffers off row ends"

# TAP SIZES
# The regions differ in their distance from the bank and in the depth of the
# tree built below them. Each tap, and the gate buffer with all the gated
# registers, takes the size from CLOCK_TAP_SIZES that brings the mean clock
# arrival of its registers nearest the latest group's at the fastest size.
# Every size is timed on all of them at once. A tap's input loads the
# centre, so a change in the mix of sizes moves every tap group by up to
# 15 ps. Later rounds correct each table by the offset seen in the current
# mix, and a driver changes size only for a gain of 2 ps. The rounds need not
# settle, so at most eight are run. The sizing runs again, to the same
# target, once the SRAM buffers hang on the tap trees, since they load them.
proc tree_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
      if {[string match BUF* [[$inst getMaster] getName]] || $output eq "GCLK"} {
        if {[[$inst findITerm $output] getNet] ne "NULL"} {
          lappend pending [[$inst findITerm $output] getNet]
        }
      } elseif {![[$inst getMaster] isBlock]} {
        lappend sinks [get_pins [$iterm getName]]
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc size_taps {block sizes target} {
  set drivers {}
  foreach inst [$block getInsts] {
    if {[string match clk_tap_buf_* [$inst getName]] || [$inst getName] eq "clk_gate_buf"} {
      dict set drivers $inst [tree_sinks [[$inst findITerm Y] getNet]]
    }
  }

  set means {}
  foreach size $sizes {
    dict for {inst pins} $drivers {
      $inst swapMaster [[ord::get_db] findMaster $size]
    }
    estimate_parasitics -placement
    dict for {inst pins} $drivers {
      dict set means $inst $size [mean_arrival $pins]
    }
  }
  set fixed [expr {$target ne ""}]
  if {!$fixed} {
    set target [tcl::mathfunc::max {*}[lmap {inst table} $means {dict get $table [lindex $sizes 0]}]]
  }

  set offsets {}
  foreach round {0 1 2 3 4 5 6 7} {
    set changed 0
    dict for {inst table} $means {
      set size [[$inst getMaster] getName]
      set offset [expr {[dict exists $offsets $inst] ? [dict get $offsets $inst] : 0.0}]
      set best $size
      dict for {candidate mean} $table {
        if {abs($mean + $offset - $target) < abs([dict get $table $best] + $offset - $target) - 2.0} {
          set best $candidate
        }
      }
      if {$best ne $size} {
        $inst swapMaster [[ord::get_db] findMaster $best]
        incr changed
      }
    }
    if {$round > 0 && !$changed} {
      break
    }
    estimate_parasitics -placement
    dict for {inst pins} $drivers {
      set size [[$inst getMaster] getName]
      dict set offsets $inst [expr {[mean_arrival $pins] - [dict get $means $inst $size]}]
    }
    if {!$fixed} {
      set target [tcl::mathfunc::max {*}[lmap {inst table} $means {
        expr {[dict get $table [lindex $sizes 0]] + [dict get $offsets $inst]}
      }]]
    }
  }

  set arrivals {}
  dict for {inst pins} $drivers {
    lappend arrivals [mean_arrival $pins]
    puts [format "%s: %s, registers at %.1f ps" [$inst getName] [[$inst getMaster] getName] [lindex $arrivals end]]
  }
  puts [format "Clock groups sized to %.1f ps in %d rounds: %.1f to %.1f ps" $target [expr {$round + 1}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  return $target
}

set group_target [size_taps $block $::env(CLOCK_TAP_SIZES) ""]

# SRAM CLOCK PINS
# clock_prepare.tcl took the SRAM clock pins off the clock net. Each SRAM gets
# an SRAM_CLOCK_BUFFER of its own beside its clock pin, because a smaller
# buffer gives its 25 fF pin too slow an edge at the slow corner. The buffer
# is fed from a pin of the ungated register tree within 100 um, chosen so
# that the SRAM is clocked SRAM_CLOCK_ADVANCE ps ahead of the registers' mean
# arrival at the slow corner. The buffer must be about as fast as a level of
# the tree, or no pin of the tree is early enough: a BUFx12 took 50 to 70 ps
# where a tree level takes 25 to 30. Up to six guesses are tried for each
# SRAM, until one lands within 5 ps, and the measured best is kept.
set scale [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm core_clk] getNet]

proc register_mean {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set register_mean [register_mean]
set target [expr {$register_mean - $::env(SRAM_CLOCK_ADVANCE)}]
puts [format "Register clock arrival %.1f ps, SRAM target %.1f ps" $register_mean $target]

# Feed points are the input pins on the nets that the tree builder made
# below the taps: buffers and registers. The tap nets and the nets above them
# are left alone. A tap net is a long wire from the bank, often driven by a
# small tap, and an SRAM buffer on it made its region up to 45 ps late.
set feed_points {}
set pending {}
foreach inst [$block getInsts] {
  if {[string match clk_tap_buf_* [$inst getName]]} {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] findITerm Y] ne "NULL"} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
}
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
  # The buffer is placed outside the 2 um macro halo and then a strap pitch
  # in from the cut rails' end. Placed inside the halo, the buffer dropped
  # 0.514% of VSS in the slice's sign-off run, against the slice's 0.5% share.
  set x [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? [$box xMin] - 4 * $scale : [$box xMax] + 3 * $scale}]
  set index [dict size $sram_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  keep_off_row_end $block $buffer
  lassign [$buffer getLocation] x y

  dict set sram_buffers [$macro getName] [dict create buffer $buffer x $x y $y delay 30.0 tried {} best {}]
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

# The SRAM buffers load the tap trees, so the taps are sized again.
size_taps $block $::env(CLOCK_TAP_SIZES) $group_target
set register_mean [register_mean]
dict for {macro item} $sram_buffers {
  puts [format "%s clocked %.1f ps ahead of the registers' %.1f ps" $macro \
    [expr {$register_mean - [sram_arrival [dict get $item buffer]]}] $register_mean]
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
