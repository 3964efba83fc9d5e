# SCAN CHAIN TRACE
# Follows each chain of SCAN_ODB from scan_in[k] to scan_out[k] through scan
# flops, buffers and inverters, and writes one line a chain to SCAN_CHAINS:
# index, flop count and the number of inversions from port to port. A chain
# that forks, ends elsewhere or does not reach its scan_out port stops the
# script with an error.
if {[catch {read_db $::env(SCAN_ODB)} message]} {
  puts "FAIL read: $message"
  exit 1
}
set block [ord::get_db_block]

# The scan inputs and scan output ports that a net leads to, through buffers
# and inverters: {kind object inversions}, kind being flop or port.
proc scan_successors {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {[regexp {^(BUF|HB|INV)} $master kind]} {
      set output NULL
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
          set output [$term getNet]
        }
      }
      if {$output ne "NULL"} {
        lappend found {*}[scan_successors $output [expr {$inversions + ($kind eq "INV")}]]
      }
    }
  }
  return $found
}

set chains [open $::env(SCAN_CHAINS) w]
set failed 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set inversions 0
  while 1 {
    set next [scan_successors $net 0]
    if {[llength $next] != 1} {
      puts "FAIL chain $index: after $length flops the chain leads to [llength $next] places"
      set failed 1
      break
    }
    lassign [lindex $next 0] kind object hop
    incr inversions $hop
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$index\]"} {
        puts "FAIL chain $index: ends on [$object getName]"
        set failed 1
      }
      break
    }
    incr length
    incr inversions
    set net [[$object findITerm QN] getNet]
  }
  puts $chains "$index $length $inversions"
  puts "Scan chain $index: $length flops, $inversions inversions"
}
close $chains
if {$index == 0} {
  puts "FAIL: no scan_in ports"
  exit 1
}
exit $failed
