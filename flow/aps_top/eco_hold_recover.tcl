# HOLD CELL RECOVERY
# The flow's hold repair places HB4xp67 almost alone, the delay cell with the
# most delay per area, so that a copy input that needs 35 ps at FF takes one
# and one that needs 45 ps takes two (run r17_top_output_trial: 2,074 cells
# on 1,656 copy-input paths, a median need of 34.6 ps against 39.2 ps a
# cell). On the release layout it also left copy inputs with two cells and
# 58.7 ps of hold at global route. In the port ECO's fast functional session
# each delay cell is removed where the worst hold through it stays
# recover_guard above the margin without its delay, and the rest are stepped
# down in size, HB4 to HB1, while that holds. Only chains of delay cells and
# buffers that end on register pins are touched, and each change must leave
# every endpoint of the chain the same margin in the tables of the shift mode
# and of the typical corner, where its delay counts typical_scale times.
# Cells that the port moves will touch are left alone.
set ::recover_margin $margin
set ::recover_guard 2.0
set recover_remove_guard 2.0
set typical_scale 1.5
set ::recover_cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67}

proc recover_table {file} {
  if {![file exists $file]} {
    error "hold recovery: no table $file"
  }
  set table [dict create]
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {$line ne ""} {
      lassign [split $line \t] pin hold setup
      dict set table $pin $hold
    }
  }
  close $channel
  if {![dict size $table]} {
    error "hold recovery: empty table $file"
  }
  return $table
}
set ::recover_tables [list \
  [list 1.0 [recover_table $::env(ECO_TABLE_DIR)/vt_shift_fast.tsv]] \
  [list $typical_scale [recover_table $::env(ECO_TABLE_DIR)/after_func_typical.tsv]] \
  [list $typical_scale [recover_table $::env(ECO_TABLE_DIR)/after_shift_typical.tsv]]]

proc recover_delay_cell {inst} {
  if {![regexp {^(hold|eco_hold_)} [$inst getName]]} {
    return 0
  }
  return [regexp {^HB[1-4]xp67_ASAP7_75t_} [[$inst getMaster] getName]]
}

# The register pins at the end of a cell's chain of delay cells, or an empty
# list where the chain reaches anything else.
proc recover_endpoints {inst} {
  set endpoints {}
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return {}
  }
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set load_inst [$load getInst]
    if {[recover_delay_cell $load_inst] || [regexp {^BUFx[0-9]+f?_ASAP7_75t_} [[$load_inst getMaster] getName]]} {
      set further [recover_endpoints $load_inst]
      if {![llength $further]} {
        return {}
      }
      lappend endpoints {*}$further
    } elseif {[regexp {^(S?DFF|SDF)} [[$load_inst getMaster] getName]]
              && [[$load getMTerm] getName] eq "D"} {
      lappend endpoints [get_full_name [get_pins "[$load_inst getName]/D"]]
    } else {
      return {}
    }
  }
  return $endpoints
}

proc recover_area {master} {
  set cell [[ord::get_db] findMaster $master]
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$cell getWidth]) * [$cell getHeight] / ($micron * $micron)}]
}

proc recover_through {name} {
  set value [get_property [get_pins $name/Y] slack_min]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# The cell's own delay here, the larger of its rising and falling arcs.
proc recover_cell_delay {name} {
  set delays {}
  foreach edge [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/Y]] {
    foreach property {delay_min_rise delay_min_fall} {
      set value [get_property $edge $property]
      if {[string is double -strict $value]} {
        lappend delays $value
      }
    }
  }
  if {![llength $delays]} {
    return ""
  }
  return [tcl::mathfunc::max {*}$delays]
}

# Whether a loss of hold leaves the margin here and in every table.
proc recover_fits {slack loss endpoints} {
  set floor [expr {$::recover_margin + $::recover_guard}]
  if {$slack - $loss < $floor} {
    return 0
  }
  foreach entry $::recover_tables {
    lassign $entry scale table
    foreach endpoint $endpoints {
      if {[dict exists $table $endpoint] && [dict get $table $endpoint] ne ""
          && [dict get $table $endpoint] - $scale * $loss < $floor} {
        return 0
      }
    }
  }
  return 1
}

# Names that the port moves will touch, from the pick session's list.
set recover_listed {}
set channel [open $::env(ECO_PORT_LIST)]
foreach line [split [read $channel] \n] {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    chain {foreach cell [split [lindex $fields end] ,] {dict set recover_listed $cell 1}}
    step {dict set recover_listed [lindex $fields 3] 1}
  }
}
close $channel

proc recover_candidates {block skip} {
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[recover_delay_cell $inst] && ![dict exists $skip $name]} {
      lappend found $name
    }
  }
  return $found
}

# REMOVAL
# Runs ahead of the incremental global routing, which stops on a merged net
# (GRT-0703). Both nets of a removed cell lose their wires, and the one
# that remains is routed again.
set ::recover_nets {}
set removed 0
set removed_area 0.0
foreach name [recover_candidates $block $recover_listed] {
  set inst [$block findInst $name]
  set endpoints [recover_endpoints $inst]
  set before [recover_through $name]
  set own [recover_cell_delay $name]
  if {![llength $endpoints] || $before eq "" || $own eq ""
      || ![recover_fits $before [expr {$own + $recover_remove_guard}] $endpoints]} {
    continue
  }
  set input_net [[[$inst findITerm A] getNet] getName]
  set output_net [[[$inst findITerm Y] getNet] getName]
  set area [recover_area [[$inst getMaster] getName]]
  foreach net_name [list $input_net $output_net] {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  remove_buffers $name
  if {[$block findInst $name] ne "NULL"} {
    continue
  }
  foreach net_name [list $input_net $output_net] {
    if {[$block findNet $net_name] ne "NULL"} {
      lappend ::recover_nets $net_name
    }
  }
  set removed_area [expr {$removed_area + $area}]
  incr removed
  puts [format "ECO recover: %s removed, hold through it was %.1f ps, its delay %.1f ps" $name $before $own]
}
puts [format "ECO recover: %d delay cells removed, %.1f um2 less, fast hold WNS %.1f ps" \
  $removed $removed_area [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# STEPS DOWN
# Called after the port moves, inside the incremental routing. The nets of
# the removed cells join the nets to route again.
proc recover_step_down {block resized_name new_cells_name clock_nets_name} {
  upvar 1 $resized_name resized $new_cells_name new_cells $clock_nets_name clock_nets
  foreach net_name $::recover_nets {
    if {[$block findNet $net_name] ne "NULL"} {
      dict set clock_nets $net_name 1
    }
  }
  set recovered 0
  set recovered_area 0.0
  set kept 0
  foreach name [recover_candidates $block $resized] {
    if {[lsearch -exact $new_cells $name] >= 0} {
      continue
    }
    set inst [$block findInst $name]
    set endpoints [recover_endpoints $inst]
    set before [recover_through $name]
    if {![llength $endpoints] || $before eq "" || $before < $::recover_margin + $::recover_guard} {
      continue
    }
    regexp {^(HB[1-4]xp67)_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> type flavor
    set original [[$inst getMaster] getName]
    set index [lsearch $::recover_cells $type]
    while {$index > 0} {
      set from [[$inst getMaster] getName]
      set to [lindex $::recover_cells [expr {$index - 1}]]_ASAP7_75t_$flavor
      replace_cell [get_cells $name] [get_lib_cells $to]
      set after [recover_through $name]
      if {$after eq "" || ![recover_fits $before [expr {$before - $after}] $endpoints]} {
        replace_cell [get_cells $name] [get_lib_cells $from]
        incr kept
        break
      }
      incr index -1
    }
    set final [[$inst getMaster] getName]
    if {$final ne $original} {
      dict set resized $name 1
      set recovered_area [expr {$recovered_area + [recover_area $original] - [recover_area $final]}]
      incr recovered
      puts [format "ECO recover: %s from %s to %s, hold through it %.1f ps (was %.1f)" \
        $name $original $final [recover_through $name] $before]
    }
  }
  puts [format "ECO recover: %d delay cells stepped down, %.1f um2 less, %d kept at a step, fast hold WNS %.1f ps" \
    $recovered $recovered_area $kept [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
