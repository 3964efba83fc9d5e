source $::env(PROJECT_DIR)/flow/aps_top/eco_session.tcl
set block [ord::get_db_block]

# PORT SETUP ECO: CANDIDATES
# Flat timing counts the port budgets from the mean clock arrival over the
# registers of both levels; the top's sessions and its sign-off count from
# the mean over the top's registers alone. In run r7_top_hold the first stood
# 29.9 ps after the second at SS, and the aps*_ready ports, captured by the
# output strips' aps_data enables, met the top's sign-off with +25.8 ps and
# missed flat timing by 8.5 ps. Endpoints whose worst path at SS starts at an
# input port are therefore held to a floor of 45 ps here: the SLVT stage's
# 15 ps floor plus the 29.9 ps.
# On those paths the hold repair had put delay cells where the flat setup
# cannot pay for them. This session, at the slow corner, lists for each such
# endpoint (a) the chain of delay cells between the endpoint and the gate
# that drives it, with the chain's delay here and the gate pin that the
# worst setup path enters, and (b) each step down the delay cell ladder
# (eco_ladder.tcl) of a delay cell further up that path, with the slack that
# the step gains here. The next
# session, at the fast corner, moves each chain onto the gate pins whose hold
# needs it and makes the steps that hold allows. The same session lists the
# clock changes of eco_port_clock.tcl.
set port_floor 45.0
set delay_cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]

# A delay cell: a hold delay cell, or a buffer that a hold repair added.
proc is_delay_cell {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^HB[1-4]xp67_ASAP7_75t_} $master]} {
    return 1
  }
  return [expr {[regexp {^(hold|eco_hold_)} [$inst getName]] && [regexp {^BUFx[0-9]+f?_ASAP7_75t_} $master]}]
}

# The cell driving a pin's net, and whether that net has no other load.
proc sole_driver {pin} {
  set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
    return ""
  }
  return [$driver getInst]
}

proc max_delay {name} {
  set delays {}
  foreach edge [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/Y]] {
    lappend delays [get_property $edge delay_max_rise] [get_property $edge delay_max_fall]
  }
  return [tcl::mathfunc::max {*}$delays]
}

proc endpoint_setup {pin} {
  return [get_property [lindex [find_timing_paths -to [get_pins $pin] -path_delay max] 0] slack]
}

set short {}
foreach path_end [find_timing_paths -path_delay max -slack_max $port_floor \
    -group_path_count 100000 -endpoint_path_count 1] {
  set start [lindex [[$path_end path] pins] end]
  if {[$start is_top_level_port]} {
    dict set short [get_full_name [$path_end pin]] [get_property $path_end slack]
  }
}

set list [open $::env(ECO_PORT_LIST) w]
set chains 0
set steps 0
dict for {pin slack} $short {
  # (a) The chain between the endpoint and its gate.
  set chain {}
  set chain_delay 0.0
  set load $pin
  while {1} {
    set inst [sole_driver $load]
    if {$inst eq "" || ![is_delay_cell $inst]} {
      break
    }
    set name [$inst getName]
    lappend chain $name
    set chain_delay [expr {$chain_delay + [max_delay $name]}]
    set load $name/A
  }
  # The path's pins from its start point to the endpoint.
  set path_pins [lreverse [[[lindex [find_timing_paths -to [get_pins $pin] -path_delay max] 0] path] pins]]
  if {[llength $chain]} {
    set gate [[[[sta::sta_to_db_pin [get_pins $load]] getNet] getFirstOutput] getInst]
    set gate_name [$gate getName]
    set entry ""
    for {set index 1} {$index < [llength $path_pins]} {incr index} {
      set point [lindex $path_pins $index]
      if {![$point is_top_level_port] && [$point is_driver]
          && [[sta::sta_to_db_inst [$point instance]] getName] eq $gate_name} {
        set entry [get_full_name [lindex $path_pins [expr {$index - 1}]]]
        break
      }
    }
    # The worst setup at this corner through each of the gate's inputs,
    # chain included, so that the move can keep the chain off an input
    # that the floor cannot pay for and estimate the endpoint after it.
    set setups {}
    foreach input [get_pins -of_objects [get_cells $gate_name] -filter "direction == input"] {
      set through [lindex [find_timing_paths -through $input -to [get_pins $pin] -path_delay max] 0]
      if {$through ne ""} {
        lappend setups "[get_full_name $input]=[format %.2f [get_property $through slack]]"
      }
    }
    puts $list [join [list chain $pin [format %.2f $slack] $gate_name $entry [format %.2f $chain_delay] \
      [join $setups ,] [join $chain ,]] \t]
    incr chains
  }
  # (b) Steps down in size of the delay cells further up the worst path.
  foreach point $path_pins {
    if {[$point is_top_level_port] || ![$point is_driver]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$point instance]]
    set name [$inst getName]
    if {[lsearch -exact $chain $name] >= 0
        || ![regexp {^(HB[1-4]xp67)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> type flavor]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set index [lsearch $delay_cells $type]
    set before $slack
    while {$index > 0} {
      set from [[$inst getMaster] getName]
      set to [lindex $delay_cells [expr {$index - 1}]]_ASAP7_75t_$flavor
      replace_cell [get_cells $name] [get_lib_cells $to]
      set after [endpoint_setup $pin]
      puts $list [join [list step $pin [format %.2f $slack] $name $from $to [format %.2f [expr {$after - $before}]]] \t]
      incr steps
      set before $after
      incr index -1
    }
    replace_cell [get_cells $name] [get_lib_cells $master]
  }
}
source $::env(PROJECT_DIR)/flow/aps_top/eco_port_clock.tcl
close $list
puts "ECO port: [dict size $short] endpoints from input ports below $port_floor ps of setup at SS, $chains chains at their endpoints, $steps steps measured"
