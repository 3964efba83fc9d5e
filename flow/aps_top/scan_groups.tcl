# SCAN CHAINS BY CLOCK GROUP
# The top clocks its registers in groups (flow/aps_top/clock_trunk.tcl): a
# slice's input-side strip registers TRUNK_INPUT_ADVANCE ps before its
# output-side ones, and those TRUNK_OUTPUT_ADVANCE ps before the rest. The
# strip's input and output registers lie side by side, so a chain stitched
# by location alone (flow/common/stitch.tcl) steps between the two groups
# often: on the routed top of run r5_release, 332 of the top's 4,215 scan
# hops crossed between them and carried 351 hold buffers, against 123 on
# the 2,715 hops within one such group. Each chain of
# core_clk keeps its flops, and its order within each group, and visits the
# groups one after another, in the order in which it first meets them. Its
# scan ports stay where they are.
# Runs after stitch.tcl, whose procedures it uses.

# Clock group of a top register, by name, as clock_trunk.tcl groups them:
# strip input, strip output, or any other register.
proc scan_clock_group {name} {
  if {[regexp {^g_slice\\?\[(\d+)\\?\]\.g_present\.u_retime\.(\w+)} $name -> index signal]} {
    if {[regexp {^slice_(wk|pt|aps_ready)} $signal]} {
      return input_$index
    }
    if {[regexp {^(sel|aps|skid)_} $signal]} {
      return output_$index
    }
  }
  return other
}

# The next flop of a chain from a net: the flop whose SI pin is on it, or
# on a net that buffers carry it to. Returns that flop and the net at its
# SI pin, or NULL.
proc scan_next_flop {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 20 && [llength $nets]} {incr depth} {
    set buffered {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [$master getName]]} {
          return [list [$iterm getInst] $net]
        }
        if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
          lappend buffered [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set nets $buffered
  }
  return NULL
}

proc regroup_scan_chain {index} {
  set net [scan_source_net "scan_in\[$index\]"]
  set source ""
  set flops {}
  while {[set next [scan_next_flop $net]] ne "NULL"} {
    lassign $next flop si_net
    if {$source eq ""} {
      set source $si_net
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {[llength $flops] > 100000} {
      error "scan chain $index does not end"
    }
  }
  if {![llength $flops]} {
    error "scan chain $index: no flop after scan_in\[$index\]"
  }
  set last_net $net

  # The input on the last flop's net of the buffers that drive the scan
  # output
  set out_pin NULL
  set driver [[port_net "scan_out\[$index\]"] getFirstOutput]
  for {set depth 0} {$depth < 20 && $driver ne "NULL"} {incr depth} {
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    if {[$input getNet] eq $last_net} {
      set out_pin $input
      break
    }
    set driver [[$input getNet] getFirstOutput]
  }
  if {$out_pin eq "NULL"} {
    error "scan chain $index: scan_out\[$index\] is not driven from the last flop [[lindex $flops end] getName]"
  }

  set order {}
  set members {}
  foreach flop $flops {
    set group [scan_clock_group [$flop getName]]
    if {![dict exists $members $group]} {
      lappend order $group
    }
    dict lappend members $group $flop
  }
  set regrouped {}
  foreach group $order {
    lappend regrouped {*}[dict get $members $group]
  }

  set crossings_before 0
  foreach a [lrange $flops 0 end-1] b [lrange $flops 1 end] {
    incr crossings_before [expr {[scan_clock_group [$a getName]] ne [scan_clock_group [$b getName]]}]
  }
  set previous $source
  foreach flop $regrouped {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $out_pin disconnect
  $out_pin connect $previous
  puts [format "Scan chain %d: %d flops in %d clock groups, %d group changes before, %d after" \
    $index [llength $flops] [llength $order] $crossings_before [expr {[llength $order] - 1}]]
}

foreach {clock first count} $::env(SCAN_CHAINS) {
  if {$clock ne "core_clk"} {
    continue
  }
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    regroup_scan_chain $chain
  }
}
