source $::env(PROJECT_DIR)/flow/aps_top/eco_session.tcl
set block [ord::get_db_block]
set margin $::env(HOLD_SLACK_MARGIN)

# PORT SETUP ECO: MOVES
# The list of eco_port_pick.tcl, taken at the slow corner. Each chain of
# delay cells between a port endpoint and its gate moves onto the gate pin
# whose hold at this corner would be worst without it, unless the worst
# setup path enters the gate there or would need the delay too; any gate
# pin still below the hold margin then gets delay cells of its own. In run
# r9_top_repeat the chains at the aps_data enables served the hold of the
# ~out_free branch (aps*_ready through a NOR2 into the AOI21's A2 pin) while
# the worst setup path entered the same AOI21 through B (aps*_ready through
# an OR2 and an OA211). Endpoints still below the floor then take the steps
# down the delay cell ladder that the list gives, each kept only while the worst hold
# through the cell's output stays at or above the margin in this session.
# Last come the clock changes that eco_port_clock.tcl listed.
set port_floor 45.0
set delay_cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]

set chains {}
set steps {}
set clock_changes {}
set file [open $::env(ECO_PORT_LIST)]
foreach line [split [read $file] \n] {
  if {$line eq ""} {
    continue
  }
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    chain {lappend chains [lrange $fields 1 end]}
    step {lappend steps [lrange $fields 1 end]}
    swap {lappend clock_changes $fields}
    trim {lappend clock_changes $fields}
    repeat {lappend clock_changes $fields}
    default {error "eco port: unreadable line in $::env(ECO_PORT_LIST): $line"}
  }
}
close $file

source $::env(PROJECT_DIR)/flow/aps_top/eco_hold_recover.tcl
source $::env(PROJECT_DIR)/flow/aps_top/eco_open.tcl
set new_cells {}
set resized {}
set clock_nets {}

# Worst hold slack at an endpoint over the paths through one pin.
proc hold_through {through pin} {
  set path_end [lindex [find_timing_paths -through [get_pins $through] -to [get_pins $pin] -path_delay min] 0]
  if {$path_end eq ""} {
    return ""
  }
  return [get_property $path_end slack]
}

# Estimated slow-corner slack of each endpoint after the moves.
set estimate {}
set estimate_cell [dict create HB1xp67 12.0 HB2xp67 18.0 HB3xp67 26.0 HB4xp67 34.0]
set measured [dict create HB1xp67 {} HB2xp67 {} HB3xp67 {} HB4xp67 {}]
set inserted 0
set moved 0
foreach chain_entry $chains {
  lassign $chain_entry pin slack gate entry chain_slow setup_list names
  set names [split $names ,]
  set setups [dict create]
  foreach item [split $setup_list ,] {
    if {[regexp {^(.+)=(-?[0-9.]+)$} $item -> input value]} {
      dict set setups $input $value
    }
  }
  dict set estimate $pin $slack
  if {[llength [get_cells -quiet $names]] != [llength $names]} {
    puts "ECO port: chain $names of $pin is already gone, left"
    continue
  }
  set chain_fast 0.0
  foreach name $names {
    set chain_fast [expr {$chain_fast + [cell_delay $name]}]
  }
  set inputs {}
  foreach input [get_pins -of_objects [get_cells $gate] -filter "direction == input"] {
    lappend inputs [get_full_name $input]
  }
  # Hold through each gate pin once the chain's fast delay is gone. The chain
  # moves onto the pin that would be worst, unless that is where the worst
  # setup path enters or the setup path's pin would need delay too. A pin
  # whose setup at SS, chain included, lies below the floor is taken only
  # where no other pin is left: in run r18_release the chain at slice 3's
  # aps_data[24] went onto the AOI21's B pin, whose own path from aps3_ready
  # through the OA211 then missed flat timing by 35.1 ps.
  set target ""
  set target_hold ""
  set target_short 1
  set entry_hold ""
  foreach input $inputs {
    set hold [hold_through $input $pin]
    if {$hold eq ""} {
      continue
    }
    set hold [expr {$hold - $chain_fast}]
    set short [expr {[dict exists $setups $input] && [dict get $setups $input] < $port_floor}]
    if {$input eq $entry} {
      set entry_hold $hold
    } elseif {$target eq "" || $short < $target_short || ($short == $target_short && $hold < $target_hold)} {
      set target $input
      set target_hold $hold
      set target_short $short
    }
  }
  if {$target eq "" || ($entry_hold ne "" && $entry_hold < $margin)} {
    puts [format "ECO port: chain %s of %s left, the setup path's pin %s would need it (%s ps of hold without it)" \
      [join $names ,] $pin [lindex [split $entry /] end] $entry_hold]
    continue
  }
  # Rewiring keeps the cells where they stand: the endpoint takes the gate's
  # net, the chain's input takes the target pin's net, and the target pin
  # takes the chain's output. remove_buffers under incremental global
  # routing stopped with GRT-0703 in this session.
  set near [$block findInst [lindex $names end]]
  set far [$block findInst [lindex $names 0]]
  set gate_net [[$near findITerm A] getNet]
  set chain_net [[$far findITerm Y] getNet]
  set endpoint_iterm [sta::sta_to_db_pin [get_pins $pin]]
  set target_iterm [sta::sta_to_db_pin [get_pins $target]]
  set target_net [$target_iterm getNet]
  $endpoint_iterm disconnect
  $target_iterm disconnect
  [$near findITerm A] disconnect
  $endpoint_iterm connect $gate_net
  [$near findITerm A] connect $target_net
  $target_iterm connect $chain_net
  foreach net [list $gate_net $chain_net $target_net] {
    dict set clock_nets [$net getName] 1
  }
  lappend new_cells {*}$names
  incr moved
  set added_slow 0.0
  set added_by [dict create]
  set report {}
  foreach input $inputs {
    set hold [hold_through $input $pin]
    set added 0.0
    for {set round 1} {$hold ne "" && $hold < $margin && $round <= 6} {incr round} {
      set cell HB4xp67
      foreach candidate $delay_cells {
        if {[dict get $estimate_cell $candidate] >= $margin - $hold} {
          set cell $candidate
          break
        }
      }
      set name eco_hold_port_$inserted
      insert_buffer -buffer_cell [get_lib_cells ${cell}_ASAP7_75t_R] -load_pins [get_pins $input] \
        -buffer_name $name -net_name ${name}_net
      set added_name [pin_driver $block $input]
      set delay [cell_delay $added_name]
      dict lappend measured $cell $delay
      set values [dict get $measured $cell]
      dict set estimate_cell $cell [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      lappend new_cells $added_name
      incr inserted
      set added [expr {$added + $delay}]
      set hold [hold_through $input $pin]
    }
    if {$hold ne "" && $hold < $margin} {
      error "eco port: $input of $pin still at $hold ps of hold after six delay cells"
    }
    if {$input eq $entry} {
      set added_slow [expr {2.0 * $added}]
    }
    dict set added_by $input $added
    lappend report [format "%s %+.1f ps" [lindex [split $input /] end] $added]
  }
  # The moved chain steps down in size, HB4 to HB1, while the hold through
  # the target pin stays recover_guard above the margin. Its delay at SS is
  # taken as the chain's ratio of SS to FF delay times its delay here.
  set ratio [expr {$chain_fast > 0.0 ? $chain_slow / $chain_fast : 3.0}]
  set stepped_fast 0.0
  foreach name $names {
    set inst [$block findInst $name]
    if {![regexp {^(HB[1-4]xp67)_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> type flavor]} {
      continue
    }
    set index [lsearch $delay_cells $type]
    while {$index > 0} {
      set from [[$inst getMaster] getName]
      set own [cell_delay $name]
      replace_cell [get_cells $name] [get_lib_cells [lindex $delay_cells [expr {$index - 1}]]_ASAP7_75t_$flavor]
      set hold [hold_through $target $pin]
      if {$hold eq "" || $hold < $margin + $::recover_guard} {
        replace_cell [get_cells $name] [get_lib_cells $from]
        break
      }
      set stepped_fast [expr {$stepped_fast + $own - [cell_delay $name]}]
      incr index -1
    }
  }
  # Estimated SS setup after the move: each input's recorded slack, plus the
  # chain's delay where the chain left it, less the delay added on it.
  set gain [expr {$chain_slow - $added_slow}]
  set new_estimate [expr {$slack + $gain}]
  if {[dict size $setups]} {
    set new_estimate ""
    foreach input $inputs {
      if {![dict exists $setups $input]} {
        continue
      }
      set value [dict get $setups $input]
      if {$input eq $target} {
        set value [expr {$value + $ratio * $stepped_fast}]
      } else {
        set value [expr {$value + $chain_slow}]
      }
      if {[dict exists $added_by $input]} {
        set value [expr {$value - $ratio * [dict get $added_by $input]}]
      }
      if {$new_estimate eq "" || $value < $new_estimate} {
        set new_estimate $value
      }
    }
    if {$new_estimate eq ""} {
      set new_estimate [expr {$slack + $gain}]
    }
  }
  dict set estimate $pin $new_estimate
  puts [format "ECO port: %s at %.1f ps at SS: chain %s (%.1f ps at FF, %.1f at SS) moved onto %s%s, setup enters at %s, delay added %s, chain stepped down by %.1f ps at FF, estimated %.1f ps at SS" \
    $pin $slack [join $names ,] $chain_fast $chain_slow [lindex [split $target /] end] \
    [expr {$target_short ? " (below the floor at SS)" : ""}] [lindex [split $entry /] end] \
    [join $report {, }] $stepped_fast $new_estimate]
}

# Steps down in size, in the pick session's order, for endpoints still below
# the floor by the estimate.
set stepped 0
set held {}
foreach step $steps {
  lassign $step pin slack name from to gain
  if {![dict exists $estimate $pin]} {
    dict set estimate $pin $slack
  }
  if {[dict get $estimate $pin] >= $port_floor || [dict exists $held $name]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
    continue
  }
  replace_cell [get_cells $name] [get_lib_cells $to]
  set hold [get_property [get_pins $name/Y] slack_min]
  if {![string is double -strict $hold] || $hold < $margin} {
    replace_cell [get_cells $name] [get_lib_cells $from]
    dict set held $name 1
    puts [format "ECO port: %s kept as %s, hold through it would be %s ps" $name $from $hold]
    continue
  }
  dict set resized $name 1
  dict set estimate $pin [expr {[dict get $estimate $pin] + $gain}]
  incr stepped
  puts [format "ECO port: %s from %s to %s for %s, %+.1f ps at SS, hold through it %.1f ps" $name $from $to $pin $gain $hold]
}

set below 0
dict for {pin value} $estimate {
  if {$value < $port_floor} {
    incr below
    puts [format "ECO port: %s estimated at %.1f ps at SS after the moves" $pin $value]
  }
}
puts [format "ECO port: %d chains moved, %d delay cells added, %d steps down, %d endpoints estimated below the floor, fast hold WNS %.1f ps" \
  $moved $inserted $stepped $below [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# CLOCK CHANGES
# The trims and repeaters that eco_port_clock.tcl listed at the slow corner
# are made as listed. The data pins of every register that they move later
# are then held to the margin, with recover_guard for the new nets, which
# carry no parasitics in this session: delay cells go in front of a pin as
# for the chains above.
set clock_moved {}
set clock_index 0
foreach change $clock_changes {
  set kind [lindex $change 0]
  if {$kind eq "swap"} {
    # In place: the cell keeps its site and its wires.
    lassign $change kind net_name driver from to before after pin_list
    if {[[[$block findInst $driver] getMaster] getName] ne $from} {
      error "eco port clock: $driver is no longer $from"
    }
    replace_cell [get_cells $driver] [get_lib_cells $to]
    foreach pin [get_pins [split $pin_list ,]] {
      lappend clock_moved [get_full_name [$pin instance]]
    }
    puts [format "ECO port clock: swap %s from %s to %s on %s" $driver $from $to $net_name]
    incr clock_index
    continue
  }
  if {$kind eq "trim"} {
    lassign $change kind net_name cell x y before after pin_list
    set name eco_trim_$clock_index
  } else {
    lassign $change kind net_name cell x y pin_list
    set name eco_repeat_$clock_index
  }
  set pins [get_pins [split $pin_list ,]]
  if {[llength $pins] != [llength [split $pin_list ,]]} {
    error "eco port clock: not every pin of $net_name found for the $kind"
  }
  insert_buffer -net $net_name -load_pins $pins -buffer_cell [get_lib_cells $cell] \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net
  set added_name [pin_driver $block [get_full_name [lindex $pins 0]]]
  lappend new_cells $added_name
  dict set clock_nets $net_name 1
  dict set clock_nets [[[[$block findInst $added_name] findITerm Y] getNet] getName] 1
  foreach pin $pins {
    lappend clock_moved [get_full_name [$pin instance]]
  }
  puts [format "ECO port clock: %s %s with %s on %s, %d sinks" $kind $added_name $cell $net_name [llength $pins]]
  incr clock_index
}
set clock_held 0
foreach register $clock_moved {
  foreach data_pin [get_pins -quiet -of_objects [get_cells $register] -filter "direction == input"] {
    set pin_name [get_full_name $data_pin]
    if {[lsearch -exact {D SI} [get_property $data_pin lib_pin_name]] < 0} {
      continue
    }
    set hold [get_property $data_pin slack_min]
    for {set round 1} {[string is double -strict $hold] && $hold < $margin + $::recover_guard && $round <= 6} {incr round} {
      set cell HB4xp67
      foreach candidate $delay_cells {
        if {[dict get $estimate_cell $candidate] >= $margin + $::recover_guard - $hold} {
          set cell $candidate
          break
        }
      }
      set name eco_hold_clock_$clock_held
      insert_buffer -buffer_cell [get_lib_cells ${cell}_ASAP7_75t_R] -load_pins $data_pin \
        -buffer_name $name -net_name ${name}_net
      lappend new_cells [pin_driver $block $pin_name]
      incr clock_held
      set hold [get_property $data_pin slack_min]
    }
    if {[string is double -strict $hold] && $hold < $margin + $::recover_guard} {
      error "eco port clock: $pin_name still at $hold ps of hold after six delay cells"
    }
  }
}
puts [format "ECO port clock: %d clock changes, %d registers moved later, %d delay cells at their data pins, fast hold WNS %.1f ps" \
  $clock_index [llength $clock_moved] $clock_held [sta::time_sta_ui [sta::worst_slack_cmd min]]]

recover_step_down $block resized new_cells clock_nets
source $::env(PROJECT_DIR)/flow/aps_top/eco_close.tcl
