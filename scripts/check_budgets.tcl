set document doc/budgets.rst
set configuration signoff/aps_slice.toml
set constraints constraints/aps_slice.sdc
foreach {variable name} {BUDGET_DOC document BUDGET_TOML configuration BUDGET_SDC constraints} {
  if {[info exists ::env($variable)]} {
    set $name $::env($variable)
  }
}
set modes {func shift}
set failures 0

proc fail {message} {
  puts "FAIL budgets: $message"
  incr ::failures
}

proc stop {message} {
  puts "FAIL budgets: $message"
  exit 1
}

proc read_file {path} {
  if {[catch {open $path} channel]} {
    stop "cannot read $path"
  }
  set text [read $channel]
  close $channel
  return $text
}

proc same {a b} {
  expr {abs($a - $b) < 0.001}
}

# Two port patterns overlap when either matches the other.
proc overlap {first second} {
  expr {[string match $first $second] || [string match $second $first]}
}

proc overlaps_any {patterns pattern} {
  foreach other $patterns {
    if {[overlap $other $pattern]} {
      return 1
    }
  }
  return 0
}

# DOCUMENT
# The rows of the list-table titled "Slice port budgets", as dicts of mode
# list, port patterns, direction, minimum, maximum and driver or load.
proc document_rows {path} {
  set rows {}
  set cells {}
  set inside 0
  foreach line [split [read_file $path] \n] {
    if {[string match ".. list-table:: Slice port budgets*" $line]} {
      set inside 1
      continue
    }
    if {!$inside} {
      continue
    }
    if {[regexp {^   \* - ?(.*)$} $line -> text]} {
      if {[llength $cells]} {
        lappend rows $cells
      }
      set cells [list $text]
    } elseif {[regexp {^     - ?(.*)$} $line -> text]} {
      lappend cells $text
    } elseif {[regexp {^       +(\S.*)$} $line -> text] && [llength $cells]} {
      lset cells end "[lindex $cells end] $text"
    } elseif {[regexp {^\S} $line]} {
      break
    } elseif {[string trim $line] ne "" && ![regexp {^   :} $line]} {
      stop "$path: unparsed line in the budget table: $line"
    }
  }
  if {[llength $cells]} {
    lappend rows $cells
  }
  if {![llength $rows]} {
    stop "$path has no list-table titled Slice port budgets"
  }

  set parsed {}
  foreach cells [lrange $rows 1 end] {
    if {[llength $cells] != 6} {
      stop "$path: a budget row has [llength $cells] cells, not 6: $cells"
    }
    lassign $cells mode ports direction minimum maximum drive
    set row [dict create modes [lmap word [split $mode ,] {string trim $word}] \
      ports [regexp -all -inline -- {``[^`]+``} $ports] direction $direction \
      minimum [string trim $minimum] maximum [string trim $maximum] drive [string trim $drive]]
    dict set row ports [lmap port [dict get $row ports] {string trim $port `}]
    foreach word [dict get $row modes] {
      if {$word ni $::modes} {
        stop "$path: unknown mode '$word' in the budget table"
      }
    }
    if {$direction ni {input output clock}} {
      stop "$path: unknown direction '$direction' in the budget table"
    }
    if {$direction ne "clock" && (![string is double -strict [dict get $row minimum]]
        || ![string is double -strict [dict get $row maximum]])} {
      stop "$path: the $direction row of [join [dict get $row ports] {, }] has no minimum or maximum"
    }
    lappend parsed $row
  }
  return $parsed
}

# CONFIGURATION
# The [[timing.port]] tables of the TOML file, each a dict of its keys. Values
# are strings, numbers or one-line arrays of them.
proc configuration_ports {path} {
  set entries {}
  set inside 0
  foreach line [split [read_file $path] \n] {
    set line [string trim $line]
    if {[string match {\[*} $line]} {
      if {$inside} {
        lappend entries $entry
      }
      set inside [expr {$line eq {[[timing.port]]}}]
      set entry [dict create]
      continue
    }
    if {!$inside || $line eq "" || [string match #* $line]} {
      continue
    }
    if {![regexp {^(\w+)\s*=\s*(.+)$} $line -> key value]} {
      stop "$path: unparsed line in a timing.port table: $line"
    }
    if {[regexp {^\[(.*)\]$} $value -> items]} {
      set value [lmap item [split $items ,] {string trim [string trim $item] \"}]
    } elseif {[regexp {^"(.*)"$} $value -> text]} {
      set value $text
    } elseif {![string is double -strict $value]} {
      stop "$path: unparsed value in a timing.port table: $line"
    }
    dict set entry $key $value
  }
  if {$inside} {
    lappend entries $entry
  }
  if {![llength $entries]} {
    stop "$path has no timing.port table"
  }
  return $entries
}

# CONSTRAINTS
# The SDC is evaluated in an interpreter of its own, whose commands record
# the port delays, drivers and loads. Any other command that sets a number on
# a port is unknown there and stops the check.
proc constraint_records {path mode} {
  set sdc [interp create]
  $sdc eval {
    set records {}
    proc unknown {args} {
      error "unknown command: [lrange $args 0 2]"
    }
    proc get_ports {patterns} {
      list ports {*}$patterns
    }
    proc all_inputs {args} {
      list ports *
    }
    proc all_outputs {} {
      list ports *
    }
    proc all_clocks {} {
      list clocks
    }
    proc get_lib_cells {patterns} {
      list cells {*}$patterns
    }
    proc at_mean_arrival {clock} {
      list -clock $clock
    }
    foreach command {create_clock set_case_analysis set_clock_uncertainty set_timing_derate} {
      proc $command {args} {}
    }
    proc port_delay {direction arguments} {
      set sides {min max}
      set value ""
      for {set index 0} {$index < [llength $arguments] - 1} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
          -clock {incr index}
          -min {set sides min}
          -max {set sides max}
          default {
            if {![string is double -strict $word]} {
              error "set_${direction}_delay: unknown option $word"
            }
            set value $word
          }
        }
      }
      set objects [lindex $arguments end]
      if {[lindex $objects 0] ne "ports" || $value eq ""} {
        error "set_${direction}_delay: no value or no ports in $arguments"
      }
      foreach side $sides {
        lappend ::records [list delay $direction $side $value [lrange $objects 1 end]]
      }
    }
    proc set_input_delay {args} {
      port_delay input $args
    }
    proc set_output_delay {args} {
      port_delay output $args
    }
    proc set_driving_cell {args} {
      set index [lsearch $args -lib_cell]
      if {$index < 0 || [lindex $args end 0] ne "ports"} {
        error "set_driving_cell: no -lib_cell or no ports in $args"
      }
      lappend ::records [list driver [lindex $args [expr {$index + 1}]] [lrange [lindex $args end] 1 end]]
    }
    proc set_load {value objects} {
      lappend ::records [list load $value [lrange $objects 1 end]]
    }
  }
  # The SDC sources its parts by paths from the project's root. The
  # sign-off helper that defines at_mean_arrival is left out.
  interp alias $sdc source {} sdc_source $sdc
  $sdc eval [list set ::env(SIGNOFF_MODE) $mode]
  if {[catch {$sdc eval [read_file $path]} message]} {
    stop "$path in mode $mode: $message"
  }
  set records [$sdc eval {set records}]
  interp delete $sdc
  return $records
}

proc sdc_source {sdc path} {
  if {[string match /opt/signoff/* $path]} {
    return
  }
  $sdc eval [read_file $path]
}

set rows [document_rows $document]
set entries [configuration_ports $configuration]

# DOCUMENT AGAINST CONFIGURATION
# Each entry gives its numbers for its modes (every mode without a list).
# The document must have a row with the same ports for each of them, and no
# other row.
set matched {}
foreach entry $entries {
  set names [dict get $entry name]
  set entry_modes [expr {[dict exists $entry modes] ? [dict get $entry modes] : $modes}]
  set kinds {}
  foreach {key direction} {input_ns input output_ns output} {
    if {[dict exists $entry $key]} {
      lappend kinds $direction [dict get $entry $key]
    }
  }
  if {![llength $kinds]} {
    lappend kinds clock {}
  }
  foreach {direction range} $kinds {
    foreach mode $entry_modes {
      set found ""
      foreach index [lsearch -all -exact [lmap row $rows {dict get $row direction}] $direction] {
        set row [lindex $rows $index]
        if {$mode in [dict get $row modes] && [lsort [dict get $row ports]] eq [lsort $names]} {
          set found $index
        }
      }
      set label "$direction [join $names {, }] in $mode"
      if {$found eq ""} {
        fail "$configuration gives the $label, which $document lacks"
        continue
      }
      lappend matched $found
      set row [lindex $rows $found]
      if {$direction ne "clock"} {
        lassign $range minimum maximum
        foreach {side value} [list minimum $minimum maximum $maximum] {
          if {![same [dict get $row $side] [expr {$value * 1000.0}]]} {
            fail "$document gives [dict get $row $side] ps as the $side of the $label, $configuration [format %g [expr {$value * 1000.0}]] ps"
          }
        }
      }
      set expected [expr {$direction eq "output" ? "load_ff" : "driver"}]
      if {[dict exists $entry $expected]} {
        set value [dict get $entry $expected]
        set text [expr {$expected eq "load_ff" ? [format "%g fF" $value] : $value}]
        if {[dict get $row drive] ne $text} {
          fail "$document gives [dict get $row drive] for the $label, $configuration $text"
        }
      }
    }
  }
}
for {set index 0} {$index < [llength $rows]} {incr index} {
  if {$index ni $matched} {
    set row [lindex $rows $index]
    fail "$document gives the [dict get $row direction] [join [dict get $row ports] {, }], which $configuration lacks"
  }
}

# DOCUMENT AGAINST CONSTRAINTS
# Every delay that the SDC sets in a mode must equal that of each row whose
# ports overlap, and every row must be covered at both sides. A driver on a
# clock port belongs to the clock rows, any other to the input rows.
set clock_ports {}
foreach row $rows {
  if {[dict get $row direction] eq "clock"} {
    lappend clock_ports {*}[dict get $row ports]
  }
}
foreach mode $modes {
  set records [constraint_records $constraints $mode]
  set covered {}
  foreach record $records {
    set kind [lindex $record 0]
    if {$kind eq "delay"} {
      lassign $record kind direction side value patterns
      set field [dict get {min minimum max maximum} $side]
    } else {
      lassign $record kind value patterns
    }
    foreach pattern $patterns {
      set hits 0
      for {set index 0} {$index < [llength $rows]} {incr index} {
        set row [lindex $rows $index]
        if {$mode ni [dict get $row modes] || ![overlaps_any [dict get $row ports] $pattern]} {
          continue
        }
        switch $kind {
          delay {
            if {[dict get $row direction] ne $direction} {
              continue
            }
            incr hits
            dict lappend covered $index,$side $pattern
            if {![same [dict get $row $field] $value]} {
              fail "$document gives [dict get $row $field] ps as the $field $direction delay of [join [dict get $row ports] {, }] in $mode, $constraints $value ps on $pattern"
            }
          }
          driver {
            set clock_driver [expr {$pattern in $clock_ports}]
            if {[dict get $row direction] ne [expr {$clock_driver ? "clock" : "input"}]} {
              continue
            }
            incr hits
            dict set covered $index,drive 1
            if {[dict get $row drive] ne $value} {
              fail "$document gives [dict get $row drive] as the driver of [join [dict get $row ports] {, }] in $mode, $constraints $value"
            }
          }
          load {
            if {[dict get $row direction] ne "output"} {
              continue
            }
            incr hits
            dict set covered $index,drive 1
            if {[dict get $row drive] ne [format "%g fF" $value]} {
              fail "$document gives [dict get $row drive] as the load of [join [dict get $row ports] {, }] in $mode, $constraints $value fF"
            }
          }
        }
      }
      if {!$hits} {
        fail "$constraints sets a $kind on $pattern in $mode, which $document lacks"
      }
    }
  }
  for {set index 0} {$index < [llength $rows]} {incr index} {
    set row [lindex $rows $index]
    if {$mode ni [dict get $row modes]} {
      continue
    }
    if {![dict exists $covered $index,drive]} {
      fail "$constraints sets no driver or load for [join [dict get $row ports] {, }] in $mode"
    }
    if {[dict get $row direction] eq "clock"} {
      continue
    }
    foreach side {min max} {
      set patterns [expr {[dict exists $covered $index,$side] ? [dict get $covered $index,$side] : {}}]
      foreach port [dict get $row ports] {
        if {![overlaps_any $patterns $port]} {
          fail "$constraints sets no $side [dict get $row direction] delay on $port in $mode"
        }
      }
    }
  }
}

# VERDICT
if {$failures} {
  puts "FAIL budgets: $document differs from $configuration or $constraints in $failures places"
  exit 1
}
puts "PASS budgets: [llength $rows] rows of $document agree with $configuration and $constraints"
