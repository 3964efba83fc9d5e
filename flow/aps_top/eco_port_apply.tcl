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
# down in size that the list gives, each kept only while the worst hold
# through the cell's output stays at or above the margin in this session.
set port_floor 45.0
set delay_cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]

set chains {}
set steps {}
set file [open $::env(ECO_PORT_LIST)]
foreach line [split [read $file] \n] {
  if {$line eq ""} {
    continue
  }
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    chain {lappend chains [lrange $fields 1 end]}
    step {lappend steps [lrange $fields 1 end]}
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
  lassign $chain_entry pin slack gate entry chain_slow names
  set names [split $names ,]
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
  # setup path enters or the setup path's pin would need delay too.
  set target ""
  set target_hold ""
  set entry_hold ""
  foreach input $inputs {
    set hold [hold_through $input $pin]
    if {$hold eq ""} {
      continue
    }
    set hold [expr {$hold - $chain_fast}]
    if {$input eq $entry} {
      set entry_hold $hold
    } elseif {$target eq "" || $hold < $target_hold} {
      set target $input
      set target_hold $hold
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
    lappend report [format "%s %+.1f ps" [lindex [split $input /] end] $added]
  }
  set gain [expr {$chain_slow - $added_slow}]
  dict set estimate $pin [expr {$slack + $gain}]
  puts [format "ECO port: %s at %.1f ps at SS: chain %s (%.1f ps at FF, %.1f at SS) moved onto %s, setup enters at %s, delay added %s, estimated %+.1f ps at SS" \
    $pin $slack [join $names ,] $chain_fast $chain_slow [lindex [split $target /] end] [lindex [split $entry /] end] \
    [join $report {, }] $gain]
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

recover_step_down $block resized new_cells clock_nets
source $::env(PROJECT_DIR)/flow/aps_top/eco_close.tcl
