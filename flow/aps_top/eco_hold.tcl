source $::env(PROJECT_DIR)/flow/aps_top/eco_session.tcl
set block [ord::get_db_block]
set margin $::env(HOLD_SLACK_MARGIN)
set table_dir $::env(ECO_TABLE_DIR)
set modes {func shift}
set corners {slow typical fast}

# ENDPOINT TABLES
# One table a mode and corner, written by eco_table.tcl on the same database
# and parasitics. This session loads the fast corner in the functional mode,
# so its own slack replaces that table's, and the five others are brought
# forward by the fast-corner delay added on each pin. A delay cell is slower
# at the typical and slow corners, so that estimate errs on the safe side.
foreach mode $modes {
  foreach corner $corners {
    set file [open $table_dir/before_${mode}_$corner.tsv]
    set slack($mode,$corner) {}
    foreach line [split [read $file] \n] {
      if {$line ne ""} {
        lassign [split $line \t] pin hold setup
        dict set slack($mode,$corner) $pin [list $hold $setup]
      }
    }
    close $file
    if {![dict size $slack($mode,$corner)]} {
      error "eco hold: empty table for $mode at $corner"
    }
  }
}

proc table_value {key pin index} {
  upvar slack slack
  if {![dict exists $slack($key) $pin]} {
    return ""
  }
  return [lindex [dict get $slack($key) $pin] $index]
}

# HOLD PINS
set hold_pins {}
foreach key [array names slack] {
  dict for {pin values} $slack($key) {
    set hold [lindex $values 0]
    if {$hold ne "" && $hold < $margin} {
      dict set hold_pins $pin 1
    }
  }
}
set hold_pins [lsort [dict keys $hold_pins]]

set columns {}
foreach mode $modes {
  foreach corner $corners {
    lappend columns hold_${mode}_$corner setup_${mode}_$corner
  }
}
set table [open $table_dir/hold_pins.tsv w]
puts $table [join [concat pin $columns] \t]
foreach pin $hold_pins {
  set row [list $pin]
  foreach mode $modes {
    foreach corner $corners {
      lappend row [table_value $mode,$corner $pin 0] [table_value $mode,$corner $pin 1]
    }
  }
  puts $table [join $row \t]
}
close $table
puts "ECO hold: [llength $hold_pins] pins below $margin ps of hold in some mode or corner"

# Slow-corner setup slack over both modes, empty where neither mode checks it.
proc slow_setup {pin} {
  upvar slack slack
  set values {}
  foreach mode {func shift} {
    set setup [table_value $mode,slow $pin 1]
    if {$setup ne ""} {
      lappend values $setup
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [tcl::mathfunc::min {*}$values]
}

# Worst hold slack of a pin over every mode and corner, with the delay added.
proc worst_hold {pin added} {
  upvar slack slack
  set values {}
  set own [get_property [get_pins $pin] slack_min]
  if {[string is double -strict $own] && abs($own) < 1e6} {
    lappend values $own
  }
  foreach key [array names slack] {
    if {$key eq "func,fast"} {
      continue
    }
    set hold [table_value $key $pin 0]
    if {$hold ne ""} {
      lappend values [expr {$hold + $added}]
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [tcl::mathfunc::min {*}$values]
}

source $::env(PROJECT_DIR)/flow/aps_top/eco_open.tcl

# SLEW REPAIR
# The three repeaters behind the slice crossing buffers see too slow an edge
# at every corner. Sizing the crossing buffer up to BUFx24 took the worst
# from 355.6 to 334.7 ps at the fast corner, so the wire dominates. Each
# such net gets a buffer of the crossing buffer's size half-way up the wire.
# A crossing buffer's net runs along its channel, so the buffer goes at the
# driver's x. At the straight midpoint it stood over a slice and was
# legalized 70 um away, beside the load, and one pin stayed at 361.8 ps at
# SS. Its slew is judged on the extracted result, since the new nets have no
# parasitics in this session.
proc slew_violators {file} {
  report_check_types -max_slew -violators > $file
  set found {}
  set report [open $file]
  foreach line [split [read $report] \n] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)} $line -> pin limit slew]} {
      lappend found [list $pin $limit $slew]
    }
  }
  close $report
  return $found
}

# This session times the fast corner, so pins that miss only at the slow
# corner come from the slow table taken before the ECO: in run r18_release
# one repeater's input behind a 139.9 um wire stood at 338.0 ps at SS
# against 320 and met at FF.
proc slow_violators {file} {
  set found {}
  set report [open $file]
  foreach line [split [read $report] \n] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)} $line -> pin limit slew]} {
      lappend found [list $pin $limit $slew]
    }
  }
  close $report
  return $found
}

set scale [$block getDbUnitsPerMicron]
set new_cells {}
set resized {}
set repeaters 0
set violations [slew_violators $::env(REPORTS_DIR)/5_4_eco_slew_before.rpt]
set violating_pins [lmap violation $violations {lindex $violation 0}]
foreach violation [slow_violators $::env(ECO_TABLE_DIR)/before_func_slow.tsv.electrical] {
  if {[lindex $violation 0] ni $violating_pins && [llength [get_pins -quiet [lindex $violation 0]]]} {
    lappend violations $violation
    lappend violating_pins [lindex $violation 0]
  }
}
foreach violation $violations {
  lassign $violation pin_name limit slew
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    puts "ECO slew: $pin_name left at $slew ps, its net has no cell driver"
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [$iterm getAvgXY] found load_x load_y
  set location [list [expr {$driver_x / double($scale)}] [expr {($driver_y + $load_y) / 2.0 / $scale}]]
  set name eco_slew_$repeaters
  insert_buffer -net [$net getName] -load_pins [get_pins $pin_name] -buffer_cell [get_lib_cells BUFx4_ASAP7_75t_L] \
    -location $location -buffer_name $name -net_name ${name}_net
  set added_name [pin_driver $block $pin_name]
  lappend new_cells $added_name
  incr repeaters
  puts [format "ECO slew: %s at %.1f ps, %s placed at (%.1f, %.1f) um on net %s" \
    $pin_name $slew $added_name {*}$location [$net getName]]
}

# CLOCK SINKS
# The tree builder ends each strip group with one leaf that collects the
# registers left over from its clusters, scattered along the strip. In run
# r2_release two such leaves ran 155 to 158 um from their driver: the far
# registers saw a clock slew of 106.5 ps at the typical corner, against the
# specification's 60 ps, and came 25 to 35 ps after the rest of their group,
# which broke the port skew window at the slow corner. The tree builder
# names a leaf clknet_leaf_N_ROOT or clknet_L_N__leaf_ROOT; run r3_top_eco
# read only the first form and left a spine leaf with a sink 93 um from its
# driver (74.3 ps at TT). A sink 66 um from its leaf driver saw 49 ps there,
# so each sink further than 60 um from its leaf driver moves to the leaf of
# the same group whose driver is nearest to it, if that driver lies within
# 30 um and keeps at most 20 sinks. Those leaves
# came within 10 ps of each other at the typical corner. Both nets of a move
# lose their wires and are routed again; until then this session times them
# without wire parasitics, which makes the moved register launch a few ps
# early, and the hold rounds below see that.
# The tree builder also hangs registers on its inner nets, named
# clknet_L_N_M_ROOT: in run r15_release one sat 91.9 um from its driver on
# such a net and saw 65.1 ps at TT. Register sinks of inner nets are checked
# the same way, and only leaves take moved sinks. Registers that drive a
# port through at most three gates are left where they are, because a move
# or a repeater shifts them in the port skew window.
proc drives_port {inst {depth 3}} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      return 1
    }
    if {$depth == 0} {
      continue
    }
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {[$load isInputSignal] && ![regexp {^S?DFF|^SDF} [[$load_inst getMaster] getName]]
          && [drives_port $load_inst [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

set leaf_reach 60.0
set leaf_target_reach 30.0
set leaf_fanout 20
set leaf_drivers {}
set leaf_groups {}
set inner_groups {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[regexp {^clknet_(?:leaf_[0-9]+_|[0-9]+_[0-9]+__leaf_)(.+)$} $name -> group]} {
    set kind leaf
  } elseif {[regexp {^clknet_[0-9]+_[0-9]+_[0-9]+_(.+)$} $name -> group]} {
    set kind inner
  } else {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  dict set leaf_drivers $name [list [expr {$x / double($scale)}] [expr {$y / double($scale)}]]
  if {$kind eq "leaf"} {
    dict lappend leaf_groups $group $name
  } else {
    dict lappend inner_groups $group $name
  }
}
set moved_sinks 0
set clock_nets {}
set clock_repeat {}
foreach {kind groups} [list leaf $leaf_groups inner $inner_groups] {
  dict for {group names} $groups {
    set targets {}
    if {[dict exists $leaf_groups $group]} {
      set targets [dict get $leaf_groups $group]
    }
    foreach name $names {
      set net [$block findNet $name]
      lassign [dict get $leaf_drivers $name] driver_x driver_y
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        if {$kind eq "inner" && (![regexp {^S?DFF|^SDF} [[[$iterm getInst] getMaster] getName]]
                                 || [drives_port [$iterm getInst]])} {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        set x [expr {$x / double($scale)}]
        set y [expr {$y / double($scale)}]
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance <= $leaf_reach} {
          continue
        }
        set best ""
        set best_distance 0
        foreach other $targets {
          if {$other eq $name} {
            continue
          }
          lassign [dict get $leaf_drivers $other] other_x other_y
          set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
          set sinks [expr {[llength [[$block findNet $other] getITerms]] - 1}]
          if {$other_distance <= $leaf_target_reach && $sinks < $leaf_fanout
              && ($best eq "" || $other_distance < $best_distance)} {
            set best $other
            set best_distance $other_distance
          }
        }
        set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {$best eq ""} {
          lappend clock_repeat [list $iterm $name $driver_x $driver_y $x $y $distance]
          continue
        }
        $iterm disconnect
        $iterm connect [$block findNet $best]
        dict set clock_nets $name 1
        dict set clock_nets $best 1
        incr moved_sinks
        puts [format "ECO clock: %s moved from %s (%.1f um) to %s (%.1f um)" \
          $pin_name $name $distance $best $best_distance]
      }
    }
  }
}
# A far sink with no leaf of its group near it gets a clock repeater of the
# tree's smallest size half-way along the straight line from its leaf
# driver, so that neither wire is longer than half the distance.
set clock_repeaters 0
foreach far $clock_repeat {
  lassign $far iterm name driver_x driver_y x y distance
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set location [list [expr {($driver_x + $x) / 2.0}] [expr {($driver_y + $y) / 2.0}]]
  set repeater eco_clock_$clock_repeaters
  insert_buffer -net $name -load_pins [get_pins $pin_name] -buffer_cell [get_lib_cells BUFx4_ASAP7_75t_SL] \
    -location $location -buffer_name $repeater -net_name ${repeater}_net
  set added_name [pin_driver $block $pin_name]
  lappend new_cells $added_name
  dict set clock_nets $name 1
  dict set clock_nets [[[[$block findInst $added_name] findITerm Y] getNet] getName] 1
  incr clock_repeaters
  puts [format "ECO clock: %s %.1f um from its leaf driver on %s, no leaf of its group within %.0f um: repeater %s at (%.1f, %.1f) um" \
    $pin_name $distance $name $leaf_target_reach $added_name {*}$location]
}
puts "ECO clock: $moved_sinks clock sinks moved, $clock_repeaters repeaters, [dict size $clock_nets] leaf nets changed"

# SETUP RECOVERY
# The flow's hold repair sizes its delay cells on the placement's estimate.
# In run r2_release one HB4xp67 (129.8 ps at SS, 58.7 ps at FF) between the
# aps2_ready port and the enable buffer of slice 2's aps_data strip left six
# of those registers 1.6 ps short of setup at SS (6.1 ps short in flat
# timing), while the worst hold through it stood at +40.6 ps at FF. Every
# endpoint below the setup floor at the slow corner, in either mode, has its
# worst path traced in this session; a flow delay cell on it is swapped for
# the next smaller one while the worst hold through its output stays 10 ps
# above the margin in this session, and until the slow-corner gain, taken
# as twice the fast-corner gain (129.8 against 58.7 ps above), covers the
# shortfall with 10 ps to spare. Hold at the fast corner binds on these
# paths: at SS the worst hold through that cell was +111.8 ps.
set setup_floor 15.0
set delay_cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
set setup_short {}
foreach key {func,slow shift,slow} {
  dict for {pin values} $slack($key) {
    set setup [lindex $values 1]
    if {$setup ne "" && $setup < $setup_floor
        && (![dict exists $setup_short $pin] || $setup < [dict get $setup_short $pin])} {
      dict set setup_short $pin $setup
    }
  }
}
proc delay_cell_type {inst} {
  if {[regexp {^(HB[1-4]xp67)_ASAP7_75t_} [[$inst getMaster] getName] -> type]} {
    return $type
  }
  return ""
}
proc through_hold {name} {
  set value [get_property [get_pins $name/Y] slack_min]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}
set downsized 0
set cell_gain {}
dict for {pin setup} $setup_short {
  set need [expr {$setup_floor - $setup + 10.0}]
  set path [find_timing_paths -to [get_pins $pin] -path_delay max -group_path_count 1]
  if {![llength $path]} {
    puts "ECO setup: $pin has no path in this session"
    continue
  }
  set cells {}
  foreach point_pin [[[lindex $path 0] path] pins] {
    if {[$point_pin is_top_level_port] || ![$point_pin is_driver]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$point_pin instance]]
    if {[delay_cell_type $inst] ne ""} {
      lappend cells $inst
    }
  }
  # Gains of cells already downsized for an earlier endpoint count here too.
  set gained 0.0
  foreach inst $cells {
    set name [$inst getName]
    if {[dict exists $cell_gain $name]} {
      set gained [expr {$gained + [dict get $cell_gain $name]}]
    }
  }
  foreach inst $cells {
    if {$gained >= $need} {
      break
    }
    set name [$inst getName]
    set type [delay_cell_type $inst]
    set delay_before [cell_delay $name]
    set index [lsearch $delay_cells $type]
    while {$index > 0 && $gained < $need} {
      set master_before [[$inst getMaster] getName]
      set step_delay [cell_delay $name]
      replace_cell [get_cells $name] [get_lib_cells [lindex $delay_cells [expr {$index - 1}]]_ASAP7_75t_R]
      set hold [through_hold $name]
      if {$hold eq "" || $hold < $margin + 10.0} {
        replace_cell [get_cells $name] [get_lib_cells $master_before]
        break
      }
      incr index -1
      set step_gain [expr {2.0 * ($step_delay - [cell_delay $name])}]
      set gained [expr {$gained + $step_gain}]
      dict set cell_gain $name [expr {([dict exists $cell_gain $name] ? [dict get $cell_gain $name] : 0.0) + $step_gain}]
      dict set resized $name 1
    }
    if {[delay_cell_type $inst] ne $type} {
      incr downsized
      puts [format "ECO setup: %s on the path to %s (%.1f ps at SS) from %s to %s, fast delay %.1f to %.1f ps, hold through it %.1f ps" \
        $name $pin $setup $type [delay_cell_type $inst] $delay_before [cell_delay $name] [through_hold $name]]
    }
  }
  if {$gained < $need} {
    puts [format "ECO setup: %s at %.1f ps at SS, %.1f ps estimated gain of the %.1f ps sought" $pin $setup $gained $need]
  }
}
puts "ECO setup: [dict size $setup_short] endpoints below $setup_floor ps at SS, $downsized downsizing steps on [dict size $cell_gain] delay cells"

# HOLD PINS AFTER THE MOVES
# The moved clock sinks launch earlier and the downsized cells are faster, so
# endpoints that the tables put above the margin may now fall below it. Each
# endpoint below the margin in this session joins the hold pins.
set joined 0
foreach path_end [find_timing_paths -path_delay min -slack_max [expr {$margin - 0.01}] \
    -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_full_name [$path_end pin]]
  if {[lsearch -exact -sorted $hold_pins $pin] < 0} {
    set hold_pins [lsort [concat $hold_pins [list $pin]]]
    incr joined
  }
}
puts "ECO hold: $joined pins below $margin ps in this session after the clock moves and setup recovery join the [expr {[llength $hold_pins] - $joined}] from the tables"

# DELAY CELLS
# Each round gives every pin still short of the margin one more delay cell
# on its own pin, the smallest whose delay covers the shortfall, from the
# mean delay measured so far for each cell. A pin keeps the cell only while
# its slow-corner setup slack stays above twice the measured delay added plus
# 20 ps. Otherwise the cell is swapped for smaller ones, and removed if even
# the smallest breaks that rule. With the first guesses alone, one pin took
# 31 ps at FF for the 12.7 ps it needed, and slow setup went from +70.6 to
# -5.8 ps.
# A pin whose setup cannot take the delay for the margin gets the delay for
# a partial margin of 3 ps where its slow setup slack exceeds twice that
# delay: sign-off read the top's fast-corner hold 2.7 ps below this
# session's in run r5_release. Such a pin keeps no guard beyond the doubled
# delay; the SLVT stage after this one swaps cells on any path below its
# 15 ps setup floor where hold allows. In run p10_top_hold, 21 output-strip
# pins were left at -7.9 to +4.9 ps with 26 to 48 ps of slow setup slack,
# first with no partial margin and then with it under a 15 ps guard, since
# the smallest delay cell measured 12.4 ps at FF.
set partial_margin 3.0
set partial_guard 0.0
set estimate [dict create HB1xp67 8.0 HB2xp67 12.0 HB3xp67 16.0 HB4xp67 20.0]
set measured [dict create HB1xp67 {} HB2xp67 {} HB3xp67 {} HB4xp67 {}]
set added {}
set left {}
set inserted 0
foreach pin $hold_pins {
  dict set added $pin 0.0
}
for {set round 1} {$round <= 6} {incr round} {
  set count 0
  foreach pin $hold_pins {
    if {[dict exists $left $pin]} {
      continue
    }
    set worst [worst_hold $pin [dict get $added $pin]]
    if {$worst eq "" || $worst >= $margin} {
      continue
    }
    set setup [slow_setup $pin]
    set chosen ""
    foreach {goal guard} [list $margin 20.0 $partial_margin $partial_guard] {
      if {$worst >= $goal} {
        break
      }
      set cell HB4xp67
      foreach candidate $delay_cells {
        if {[dict get $estimate $candidate] >= $goal - $worst} {
          set cell $candidate
          break
        }
      }
      set total [expr {[dict get $added $pin] + [dict get $estimate $cell]}]
      if {$setup eq "" || $setup > 2 * $total + $guard} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq ""} {
      puts [format "ECO hold: %s left at %.1f ps, %.1f ps of slow setup slack cannot take %.1f ps more" \
        $pin $worst $setup [expr {$margin - $worst}]]
      dict set left $pin [list $worst $setup]
      continue
    }
    set cell $chosen
    set name eco_hold_$inserted
    insert_buffer -buffer_cell [get_lib_cells ${cell}_ASAP7_75t_R] -load_pins [get_pins $pin] \
      -buffer_name $name -net_name ${name}_net
    set added_name [pin_driver $block $pin]
    set delay [cell_delay $added_name]
    dict lappend measured $cell $delay
    set index [lsearch $delay_cells $cell]
    while {$setup ne "" && $setup <= 2 * ([dict get $added $pin] + $delay) + $guard && $index > 0} {
      incr index -1
      set cell [lindex $delay_cells $index]
      replace_cell [get_cells $added_name] [get_lib_cells ${cell}_ASAP7_75t_R]
      set delay [cell_delay $added_name]
      dict lappend measured $cell $delay
    }
    foreach type $delay_cells {
      set values [dict get $measured $type]
      if {[llength $values]} {
        dict set estimate $type [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      }
    }
    if {$setup ne "" && $setup <= 2 * ([dict get $added $pin] + $delay) + $guard} {
      set removed [get_cells $added_name]
      if {[llength $removed] != 1} {
        error "eco hold: no single cell $added_name to remove"
      }
      remove_buffers $removed
      puts [format "ECO hold: %s left at %.1f ps, %.1f ps of slow setup slack cannot take the %.1f ps of %s" \
        $pin $worst $setup $delay $cell]
      dict set left $pin [list $worst $setup]
      continue
    }
    dict set added $pin [expr {[dict get $added $pin] + $delay}]
    lappend new_cells $added_name
    incr inserted
    incr count
  }
  puts "ECO hold: round $round, $count delay cells"
  if {!$count} {
    break
  }
}

set short 0
foreach pin $hold_pins {
  if {[dict exists $left $pin]} {
    continue
  }
  set worst [worst_hold $pin [dict get $added $pin]]
  if {$worst ne "" && $worst < $margin} {
    puts [format "ECO hold: %s still at %.1f ps after the last round" $pin $worst]
    incr short
  }
}
dict for {type delay} $estimate {
  puts [format "ECO hold: %s %.1f ps at this corner over %d cells" $type $delay [llength [dict get $measured $type]]]
}
puts [format "ECO hold: %d delay cells, %d pins left for setup, %d short after the rounds, fast hold WNS %.1f ps, fast setup WNS %.1f ps" \
  $inserted [dict size $left] $short [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]]]

source $::env(PROJECT_DIR)/flow/aps_top/eco_close.tcl
