# SCAN INPUT LOADS
# Every load of each scan_in[k] port of SCAN_ODB, reached through buffers,
# inverters and delay cells, must be the SI pin of a scan flop, or at the top
# a slice's scan_in pin, which the slice's own run of this check covers. The
# top's functional false paths on the scan hops between slices and from its
# scan_in ports rest on this.
if {![info exists ::env(SCAN_ODB)] || [catch {read_db $::env(SCAN_ODB)} message]} {
  puts "FAIL read: [expr {[info exists ::env(SCAN_ODB)] ? $message : {SCAN_ODB is not set}}]"
  exit 1
}
set block [ord::get_db_block]

# Loads of a net as {kind name master pin}, with kind load or port. Only
# the output pins of a repeater are followed.
proc scan_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      lappend found [list port [$bterm getName] "" ""]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$term getNet]]
        }
      }
      continue
    }
    lappend found [list load [$inst getName] $master [[$iterm getMTerm] getName]]
  }
  return $found
}

set failed 0
set inputs 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
    continue
  }
  incr inputs
  set port [$bterm getName]
  set net [$bterm getNet]
  set loads [expr {$net eq "NULL" ? {} : [scan_loads $net]}]
  if {![llength $loads]} {
    puts "FAIL $port: no load"
    set failed 1
    continue
  }
  set flops {}
  foreach load $loads {
    lassign $load kind name master pin
    if {$kind eq "load" && [string match SDFH* $master] && $pin eq "SI"} {
      lappend flops $name/SI
    } elseif {$kind eq "load" && $master eq "aps_slice" && [regexp {^scan_in\[\d+\]$} $pin]} {
      lappend flops $name/$pin
    } else {
      puts "FAIL $port: reaches [expr {$kind eq "port" ? "port $name" : "$name/$pin ($master)"}]"
      set failed 1
    }
  }
  if {[llength $flops] == [llength $loads]} {
    puts "$port: [join $flops {, }]"
  }
}

if {!$inputs} {
  puts "FAIL scan_inputs: no scan_in port"
  exit 1
}
if {$failed} {
  puts "FAIL scan_inputs: a scan input reaches more than SI pins"
  exit 1
}
puts "PASS scan_inputs: $inputs scan inputs reach SI pins only"
