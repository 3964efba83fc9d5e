# SCAN CHAINS
# Chains are stitched by location once global placement has spread the cells.
# SCAN_CHAINS holds triples: clock, first chain and number of chains. The scan
# flops of a clock are cut into that many bands of equal count from west to
# east, and each band is walked out from its scan ports and back. ASAP7 scan
# flops have only QN, so every hop inverts.

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name not found"
  }
  return [$bterm getNet]
}

proc tie_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  if {[string match TIE* [[[$driver getInst] getMaster] getName]]} {
    return [$driver getInst]
  }
  return NULL
}

# The net behind an input buffer that buffer_ports placed on the port, if any.
proc scan_source_net {name} {
  set net [port_net $name]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc drop_tie {inst} {
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# The scan output is tied low in RTL. The tie goes, and the last flop drives the
# port, through the output buffer if there is one.
proc connect_scan_output {name net} {
  set block [ord::get_db_block]
  set port [port_net $name]
  set driver [$port getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie [tie_driver [$input getNet]]
    if {$tie eq "NULL"} {
      error "$name: the output buffer is not driven by a tie cell"
    }
    $input disconnect
    drop_tie $tie
    $input connect $net
    return
  }
  set tie [tie_driver $port]
  if {$tie eq "NULL"} {
    error "$name: not driven by a tie cell"
  }
  set location [$tie getLocation]
  drop_tie $tie
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_[string map {[ _ ] {}} $name]]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
}

proc flop_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders a chain so that it leaves the edge of its scan ports and comes back
# to it: out along one half of the flops, back along the other, in bins of
# 10 um measured from the edge and zigzagging across within each bin.
proc chain_order {flops port} {
  set block [ord::get_db_block]
  set bin [expr {10 * [$block getDbUnitsPerMicron]}]
  set die [$block getDieArea]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set placed {}
  foreach inst $flops {
    lassign [flop_centre $inst] x y
    if {[$box xMin] == [$die xMin]} {
      lappend placed [list $x $y $inst]
    } elseif {[$box xMax] == [$die xMax]} {
      lappend placed [list [expr {[$die xMax] - $x}] $y $inst]
    } elseif {[$box yMax] == [$die yMax]} {
      lappend placed [list [expr {[$die yMax] - $y}] $x $inst]
    } else {
      lappend placed [list $y $x $inst]
    }
  }
  set placed [lsort -integer -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set out {}
  foreach item [lrange $placed 0 [expr {$half - 1}]] {
    lassign $item depth across inst
    set step [expr {int($depth / $bin)}]
    lappend out [list $step [expr {$step % 2 ? -$across : $across}] $inst]
  }
  set back {}
  foreach item [lrange $placed $half end] {
    lassign $item depth across inst
    set step [expr {int($depth / $bin)}]
    lappend back [list $step [expr {$step % 2 ? $across : -$across}] $inst]
  }
  set out [lsort -integer -increasing -index 0 [lsort -integer -index 1 $out]]
  set back [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $back]]
  return [lmap item [concat $out $back] {lindex $item 2}]
}

# A flop that several listed clocks reach, such as an axi_clk flop behind the
# clock gate on core_clk, joins the group with the fewest flops.
proc scan_groups {chains} {
  set members {}
  foreach {clock first count} $chains {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
      }
    }
    lappend members [list [llength $flops] $clock $flops]
  }
  set owner {}
  foreach group [lsort -integer -decreasing -index 0 $members] {
    lassign $group size clock flops
    foreach inst $flops {
      dict set owner $inst $clock
    }
  }
  set groups {}
  dict for {inst clock} $owner {
    dict lappend groups $clock $inst
  }
  return $groups
}

proc stitch_scan_chains {clock first count flops} {
  set block [ord::get_db_block]
  set flops [lmap inst $flops {list [lindex [flop_centre $inst] 0] $inst}]
  set flops [lmap item [lsort -integer -index 0 $flops] {lindex $item 1}]
  if {![llength $flops]} {
    error "no scan flops on $clock"
  }

  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set from [expr {$chain * $total / $count}]
    set to [expr {($chain + 1) * $total / $count - 1}]
    set index [expr {$first + $chain}]
    set previous [scan_source_net "scan_in\[$index\]"]
    set length 0
    foreach inst [chain_order [lrange $flops $from $to] "scan_in\[$index\]"] {
      set scan_input [$inst findITerm SI]
      set tie [tie_driver [$scan_input getNet]]
      $scan_input disconnect
      if {$tie ne "NULL"} {
        drop_tie $tie
      }
      $scan_input connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]_scan]
        $output connect $previous
      }
      incr length
    }
    connect_scan_output "scan_out\[$index\]" $previous
    puts "Scan chain $index on $clock: $length flops"
  }
}

# At the top, chains run through the slices in the RTL, and the last slice of
# the chain drives the top's scan outputs.
proc join_block_chains {} {
  set last {}
  foreach inst [[ord::get_db_block] getInsts] {
    set output [$inst findITerm "scan_out\[0\]"]
    if {![[$inst getMaster] isBlock] || $output eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      lappend last $inst
    }
  }
  if {[llength $last] > 1} {
    error "[llength $last] blocks end a scan chain"
  }
  if {![llength $last]} {
    return
  }
  set block [ord::get_db_block]
  set inst [lindex $last 0]
  for {set index 0} {[$inst findITerm "scan_out\[$index\]"] ne "NULL"} {incr index} {
    set output [$inst findITerm "scan_out\[$index\]"]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan_out_$index]
      $output connect $net
    }
    connect_scan_output "scan_out\[$index\]" $net
    puts "Scan chain $index leaves through [$inst getName]"
  }
}

join_block_chains
set groups [scan_groups $::env(SCAN_CHAINS)]
foreach {clock first count} $::env(SCAN_CHAINS) {
  if {![dict exists $groups $clock]} {
    error "no scan flops on $clock"
  }
  stitch_scan_chains $clock $first $count [dict get $groups $clock]
}
