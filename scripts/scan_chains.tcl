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

# BLOCK CHAINS
# A chain that enters a hardened block (SCAN_BLOCK) on scan_in[k] leaves it on
# scan_out[k], after the flops and inversions of the block's own chain k as
# traced from the block's database into SCAN_BLOCK_CHAINS.
set block_master ""
set block_chains {}
if {[info exists ::env(SCAN_BLOCK)]} {
  set block_master $::env(SCAN_BLOCK)
  if {[catch {open $::env(SCAN_BLOCK_CHAINS)} file]} {
    puts "FAIL read: $file"
    exit 1
  }
  while {[gets $file line] >= 0} {
    lassign $line index length inversions
    dict set block_chains $index [list $length $inversions]
  }
  close $file
}

# The scan inputs and scan output ports that a net leads to, through buffers
# and inverters: {kind object inversions}, kind being flop, block or port.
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
    } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[\d+\]$} $pin]} {
      lappend found [list block $iterm $inversions]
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
  set blocks 0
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
    if {$kind eq "block"} {
      set inst [$object getInst]
      set pin [[$object getMTerm] getName]
      regexp {\[(\d+)\]} $pin -> bit
      set output [$inst findITerm "scan_out\[$bit\]"]
      if {[[$inst getMaster] getName] ne $block_master || ![dict exists $block_chains $bit]
          || $output eq "NULL" || [$output getNet] eq "NULL"} {
        puts "FAIL chain $index: no chain known from $pin to scan_out\[$bit\] of [$inst getName]"
        set failed 1
        break
      }
      lassign [dict get $block_chains $bit] block_length block_inversions
      incr length $block_length
      incr inversions $block_inversions
      incr blocks
      set net [$output getNet]
      continue
    }
    incr length
    incr inversions
    set net [[$object findITerm QN] getNet]
  }
  puts $chains "$index $length $inversions"
  if {$blocks} {
    puts "Scan chain $index: $length flops through $blocks blocks, $inversions inversions"
  } else {
    puts "Scan chain $index: $length flops, $inversions inversions"
  }
}
close $chains
if {$index == 0} {
  puts "FAIL: no scan_in ports"
  exit 1
}
exit $failed
