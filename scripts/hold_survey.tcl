# HOLD BUFFER SURVEY
# A report, not a check: where the hold buffers of a routed database sit.
# Each hold buffer (named hold* by repair_timing -hold, eco_hold_* by the
# top's hold ECO) is traced backward and forward through single-input cells
# (buffers, inverters, delay cells) to the first other object on each
# side: a port, a register, a hardened block's pin or a logic gate. Area is then summed by start and end. A
# database that cannot be read, or that holds no hold buffer, fails.
proc survey_stop {message} {
  puts "FAIL hold survey: $message"
  exit 1
}
if {![info exists ::env(HOLD_ODB)] || [catch {read_db $::env(HOLD_ODB)} message]} {
  survey_stop "no database read ([expr {[info exists message] ? $message : {HOLD_ODB unset}}])"
}
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

proc signal_iterms {inst direction} {
  set result {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {$direction eq "in" && [$iterm isInputSignal]} {
      lappend result $iterm
    } elseif {$direction eq "out" && [$iterm isOutputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

# A cell with one signal input and one output passes the trace on.
proc is_single_input {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  return [expr {[llength [signal_iterms $inst in]] == 1 && [llength [signal_iterms $inst out]] == 1}]
}

proc port_group {name} {
  foreach {pattern group} {
    {wk*_*} copy_input {pt*_*} copy_input {aps*_ready} aps_ready
    {axi_*} axi {scan_*} scan {rst_*} reset {test_mode} test_mode
  } {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return other_port
}

proc object_class {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return slice
  }
  if {[$master isSequential]} {
    return register
  }
  return logic
}

# Backward from a net to the first driver that is not a single-input cell.
proc trace_back {net} {
  for {set step 0} {$step < 64} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port:[port_group [$bterm getName]]"
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return undriven
    }
    if {![is_single_input $driver]} {
      return [object_class $driver]
    }
    set next [[lindex [signal_iterms $driver in] 0] getNet]
    if {$next eq "NULL" || $next eq ""} {
      return unconnected
    }
    set net $next
  }
  return too_deep
}

# Forward from a net: the classes of every first load that is not a
# single-input cell, each taken once.
proc trace_forward {net} {
  set found {}
  set nets [list $net]
  for {set step 0} {$step < 64 && [llength $nets]} {incr step} {
    set next_nets {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          dict set found "port:[port_group [$bterm getName]]" 1
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_single_input $inst]} {
          set out [[lindex [signal_iterms $inst out] 0] getNet]
          if {$out ne "NULL" && $out ne ""} {
            lappend next_nets $out
          }
        } else {
          set class [object_class $inst]
          if {$class eq "register"} {
            set class "register:[[$iterm getMTerm] getName]"
          }
          dict set found $class 1
        }
      }
    }
    set nets $next_nets
  }
  return [lsort [dict keys $found]]
}

set totals [dict create]
set hold_count 0
set hold_area 0.0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]] && ![string match eco_hold_* [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($scale * $scale)}]
  incr hold_count
  set hold_area [expr {$hold_area + $area}]
  set inputs [signal_iterms $inst in]
  set outputs [signal_iterms $inst out]
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    survey_stop "[$inst getName] is not a single-input cell"
  }
  set start [trace_back [[lindex $inputs 0] getNet]]
  set ends [join [trace_forward [[lindex $outputs 0] getNet]] +]
  set key "$start -> $ends"
  dict update totals $key entry {
    if {![info exists entry]} {
      set entry {0 0.0}
    }
    lassign $entry count sum
    set entry [list [incr count] [expr {$sum + $area}]]
  }
}
if {$hold_count == 0} {
  survey_stop "the database holds no hold buffer"
}
puts [format "hold buffers: %d cells, %.1f um2" $hold_count $hold_area]
puts [format "%-60s %8s %10s %7s" "start -> ends" cells "area um2" share]
foreach key [lsort [dict keys $totals]] {
  lassign [dict get $totals $key] count sum
  lappend rows [list $key $count $sum]
}
foreach row [lsort -real -decreasing -index 2 $rows] {
  lassign $row key count sum
  puts [format "%-60s %8d %10.1f %6.1f%%" $key $count $sum [expr {100.0 * $sum / $hold_area}]]
}
