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

# Delay of a cell's A to Y arc at this corner, the earlier edge, in ps.
proc cell_delay {name} {
  set delays {}
  foreach edge [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/Y]] {
    lappend delays [get_property $edge delay_min_rise] [get_property $edge delay_min_fall]
  }
  return [tcl::mathfunc::min {*}$delays]
}

set placed_before {}
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [[$inst getMaster] getName]
}

# INCREMENTAL ROUTING
# The fill and decap cells take nearly every free site, so they come out
# for the repair and go back once the new cells are legal. The layer
# settings are the route stage's, without its slice crossing buffers.
remove_fillers
source $::env(FASTROUTE_TCL)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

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

# The cell that drives a pin's net, by name. The database escapes the
# brackets in names, so pins are looked up through STA.
proc pin_driver {block pin} {
  set driver [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [[$driver getInst] getName]
}

set scale [$block getDbUnitsPerMicron]
set new_cells {}
set resized {}
set repeaters 0
foreach violation [slew_violators $::env(REPORTS_DIR)/5_4_eco_slew_before.rpt] {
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

# DELAY CELLS
# Each round gives every pin still short of the margin one more delay cell
# on its own pin, the smallest whose delay covers the shortfall, from the
# mean delay measured so far for each cell. A pin keeps the cell only while
# its slow-corner setup slack stays above twice the measured delay added plus
# 20 ps. Otherwise the cell is swapped for smaller ones, and removed if even
# the smallest breaks that rule. With the first guesses alone, one pin took
# 31 ps at FF for the 12.7 ps it needed, and slow setup went from +70.6 to
# -5.8 ps.
set delay_cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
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
    set need [expr {$margin - $worst}]
    set cell HB4xp67
    foreach candidate $delay_cells {
      if {[dict get $estimate $candidate] >= $need} {
        set cell $candidate
        break
      }
    }
    set total [expr {[dict get $added $pin] + [dict get $estimate $cell]}]
    set setup [slow_setup $pin]
    if {$setup ne "" && $setup <= 2 * $total + 20} {
      puts [format "ECO hold: %s left at %.1f ps, %.1f ps of slow setup slack cannot take %.1f ps more" \
        $pin $worst $setup $need]
      dict set left $pin [list $worst $setup]
      continue
    }
    set name eco_hold_$inserted
    insert_buffer -buffer_cell [get_lib_cells ${cell}_ASAP7_75t_R] -load_pins [get_pins $pin] \
      -buffer_name $name -net_name ${name}_net
    set added_name [pin_driver $block $pin]
    set delay [cell_delay $added_name]
    dict lappend measured $cell $delay
    set index [lsearch $delay_cells $cell]
    while {$setup ne "" && $setup <= 2 * ([dict get $added $pin] + $delay) + 20 && $index > 0} {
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
    if {$setup ne "" && $setup <= 2 * ([dict get $added $pin] + $delay) + 20} {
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

# LEGALIZATION
# Cells that kept their master are locked, so that only new and resized
# cells move.
set status_before {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && ![dict exists $resized $name]
      && [dict get $placed_before $name] eq [[$inst getMaster] getName]} {
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
      dict set status_before $name $status
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
dict for {name status} $status_before {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# CHANGED NETS
# Every net on a new or resized cell loses its wires and is routed again.
set changed_cells [concat $new_cells [dict keys $resized]]
set changed_nets {}
foreach name $changed_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] 1
    }
  }
}
set destroyed 0
foreach name [dict keys $changed_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO hold: [dict size $changed_nets] nets on changed cells, $destroyed wires destroyed"
set list [open $::env(RESULTS_DIR)/5_4_eco_cells.txt w]
puts $list [join $changed_cells \n]
close $list

# FILL AND GLOBAL ROUTES
source $::env(PROJECT_DIR)/flow/aps_top/decap.tcl
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt
write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
