# HOLD CELL RECOVERY
# The flow's hold repair places HB4xp67 almost alone, the delay cell with the
# most delay per area, so that a copy input that needs 35 ps at FF takes one
# and one that needs 45 ps takes two (run r17_top_output_trial: 2,074 cells
# on 1,656 copy-input paths, a median need of 34.6 ps against 39.2 ps a
# cell). In the port ECO's fast functional session, each delay cell then
# steps down in size, HB4 to HB1, while the worst hold through its output
# stays recover_guard above the margin. Only chains of delay cells that end
# on register pins are stepped, and each step must leave every endpoint of
# the chain the same margin in the tables of the shift mode and of the
# typical corner, where the step's delay counts typical_scale times. Cells
# that the port moves touched are left alone, since the tables predate them.
set recover_guard 2.0
set typical_scale 1.5
set recover_cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67}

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
set recover_tables [list \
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
    if {[recover_delay_cell $load_inst]} {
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

set recovered 0
set recovered_area 0.0
set recover_kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![recover_delay_cell $inst] || [dict exists $resized $name] || [lsearch -exact $new_cells $name] >= 0} {
    continue
  }
  set endpoints [recover_endpoints $inst]
  if {![llength $endpoints]} {
    continue
  }
  set before [recover_through $name]
  if {$before eq "" || $before < $margin + $recover_guard} {
    continue
  }
  regexp {^(HB[1-4]xp67)_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> type flavor
  set original [[$inst getMaster] getName]
  set index [lsearch $recover_cells $type]
  set start $before
  while {$index > 0} {
    set from [[$inst getMaster] getName]
    set to [lindex $recover_cells [expr {$index - 1}]]_ASAP7_75t_$flavor
    replace_cell [get_cells $name] [get_lib_cells $to]
    set after [recover_through $name]
    set loss [expr {$after eq "" ? 1e9 : $start - $after}]
    set fits [expr {$after ne "" && $after >= $margin + $recover_guard}]
    foreach entry $recover_tables {
      lassign $entry scale table
      foreach endpoint $endpoints {
        if {$fits && [dict exists $table $endpoint] && [dict get $table $endpoint] ne ""
            && [dict get $table $endpoint] - $scale * $loss < $margin + $recover_guard} {
          set fits 0
        }
      }
    }
    if {!$fits} {
      replace_cell [get_cells $name] [get_lib_cells $from]
      incr recover_kept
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
  $recovered $recovered_area $recover_kept [sta::time_sta_ui [sta::worst_slack_cmd min]]]
