set failures 0
proc pass {name detail} {
  puts "PASS $name: $detail"
}
proc fail {name detail} {
  global failures
  puts "FAIL $name: $detail"
  incr failures
}
proc finish {} {
  global failures
  if {$failures} {
    puts "check_floorplan: $failures check(s) failed"
    exit 1
  }
  puts "check_floorplan: all checks passed"
  exit 0
}

# INPUTS
foreach name {CHECK_DESIGN CHECK_ODB CHECK_CONFIG} {
  if {![info exists ::env($name)]} {
    fail read "$name is not set"
    finish
  }
}
set design $::env(CHECK_DESIGN)
if {$design ni {aps_slice aps_top}} {
  fail read "unknown design $design"
  finish
}

# Literal settings of the flow's config.mk (export NAME = value).
set settings {}
if {[catch {open $::env(CHECK_CONFIG)} config]} {
  fail read "cannot read $::env(CHECK_CONFIG)"
  finish
}
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    fail read "$name is not set in $::env(CHECK_CONFIG)"
    finish
  }
  return [dict get $settings $name]
}

if {![file readable $::env(CHECK_ODB)] || [catch {read_db $::env(CHECK_ODB)} message]} {
  fail read "cannot read $::env(CHECK_ODB)"
  finish
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set scale [$block getDbUnitsPerMicron]
proc um {value} {
  global scale
  return [expr {$value / double($scale)}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

# PLACEMENT
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  fail placement "$unplaced instances are not placed"
} else {
  pass placement "every instance is placed"
}

# UTILIZATION
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * $used / $core_area}]
if {$design eq "aps_slice"} {
  set target [expr {100 * [setting SLICE_UTILIZATION]}]
  set tolerance 3.0
  if {abs($utilization - $target) > $tolerance} {
    fail utilization [format "%.1f%% of the core, target %.1f%% +/- %.1f" $utilization $target $tolerance]
  } else {
    pass utilization [format "%.1f%% of the core, target %.1f%% +/- %.1f" $utilization $target $tolerance]
  }
} else {
  pass utilization [format "%.1f%% of the core" $utilization]
}

# PINS
proc pin_box {bterm} {
  set box ""
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set box $shape
    }
  }
  return $box
}

proc pin_edge {bterm} {
  global die
  set box [pin_box $bterm]
  if {$box eq ""} {
    return none
  }
  if {[$box yMin] == [$die yMin]} {
    return bottom
  }
  if {[$box yMax] == [$die yMax]} {
    return top
  }
  if {[$box xMin] == [$die xMin]} {
    return left
  }
  if {[$box xMax] == [$die xMax]} {
    return right
  }
  return inside
}

# Checks that the ports matching a pattern lie on an edge, between two x
# positions for the south and north edges.
proc check_pins {pattern edge {from ""} {to ""}} {
  global block
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set box [pin_box $bterm]
    set ok [expr {[pin_edge $bterm] eq $edge}]
    if {$ok && $from ne ""} {
      set centre [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set ok [expr {$centre >= $from && $centre <= $to}]
    }
    if {!$ok} {
      lappend wrong [$bterm getName]
    }
  }
  if {!$count} {
    fail pins "no port matches $pattern"
  } elseif {[llength $wrong]} {
    fail pins "[llength $wrong] of $count $pattern ports off the $edge edge span, first [lindex $wrong 0]"
  } else {
    pass pins [format "%d %s ports on the %s edge%s" $count $pattern $edge \
      [expr {$from eq "" ? "" : [format " between %.1f and %.1f um" $from $to]}]]
  }
}

set half [expr {$die_width / 2}]
if {$design eq "aps_slice"} {
  check_pins wk_* bottom 0 $half
  check_pins pt_* bottom $half $die_width
  check_pins sel_* bottom [expr {$half - 0.2 * $die_width}] [expr {$half + 0.2 * $die_width}]
  check_pins aps_* bottom [expr {$half - 0.2 * $die_width}] [expr {$half + 0.2 * $die_width}]
  check_pins core_clk top [expr {$half - 2}] [expr {$half + 2}]
  foreach pattern {cfg_* alm_* tick_* rst_n scan_*} {
    check_pins $pattern top
  }
} else {
  foreach pattern {axi_* alarm_* core_clk rst_core_n rst_axi_n test_mode scan_*} {
    check_pins $pattern left
  }
}

# MACROS
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  fail macros "no macros in the layout"
}
# Slice macros stand flush with the core edge or at least 14 um from it. The
# top's slices stand one retiming strip from the die edge.
foreach inst $macros {
  set box [$inst getBBox]
  set problems {}
  foreach side {xMin yMin xMax yMax} {
    set gap [um [expr {abs([$box $side] - [$core $side])}]]
    set inside [expr {$side in {xMin yMin} ? [$box $side] >= [$core $side] : [$box $side] <= [$core $side]}]
    if {!$inside} {
      lappend problems "outside the core at $side"
    } elseif {$design eq "aps_slice" && $gap > $row_height && $gap < 14.0} {
      lappend problems [format "%.2f um from the core edge at %s" $gap $side]
    }
  }
  if {$design eq "aps_top"} {
    set strip [setting TOP_STRIP]
    set south_gap [um [expr {[$box yMin] - [$die yMin]}]]
    set north_gap [um [expr {[$die yMax] - [$box yMax]}]]
    if {abs(min($south_gap, $north_gap) - $strip) > 0.01} {
      lappend problems [format "%.2f um from the die edge, expected a %.2f um strip" [expr {min($south_gap, $north_gap)}] $strip]
    }
  }
  set x [um [expr {[$box xMin] - [$core xMin]}]]
  set y [um [expr {[$box yMin] - [$core yMin]}]]
  if {abs($x / $site_width - round($x / $site_width)) > 1e-3 ||
      abs($y / $row_height - round($y / $row_height)) > 1e-3} {
    lappend problems "off the site and row grid"
  }
  if {[llength $problems]} {
    fail macros "[$inst getName]: [join $problems {, }]"
  }
}
pass macros "[llength $macros] macros checked against the core edge and the placement grid"

# Gaps of at most 12 um between macros are plain channels under a hard
# placement blockage; gaps between 12 and 14 um are neither.
set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend hard_blockages [$blockage getBBox]
  }
}
proc covered {x y} {
  global hard_blockages scale
  foreach box $hard_blockages {
    if {$x * $scale >= [$box xMin] && $x * $scale <= [$box xMax] &&
        $y * $scale >= [$box yMin] && $y * $scale <= [$box yMax]} {
      return 1
    }
  }
  return 0
}
set channels 0
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    set x_gap [um [expr {max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])}]]
    set y_gap [um [expr {max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax])}]]
    if {$x_gap > 0 && $y_gap < 0} {
      set gap $x_gap
      set centre [list [um [expr {(min([$a xMax], [$b xMax]) + max([$a xMin], [$b xMin])) / 2}]] \
        [um [expr {(max([$a yMin], [$b yMin]) + min([$a yMax], [$b yMax])) / 2}]]]
    } elseif {$y_gap > 0 && $x_gap < 0} {
      set gap $y_gap
      set centre [list [um [expr {(max([$a xMin], [$b xMin]) + min([$a xMax], [$b xMax])) / 2}]] \
        [um [expr {(min([$a yMax], [$b yMax]) + max([$a yMin], [$b yMin])) / 2}]]]
    } else {
      continue
    }
    set pair "[[lindex $macros $i] getName] and [[lindex $macros $j] getName]"
    if {$gap <= 12.0} {
      incr channels
      if {![covered {*}$centre]} {
        fail channels [format "%.2f um channel between %s has no hard placement blockage" $gap $pair]
      }
    } elseif {$gap < 14.0} {
      fail channels [format "%.2f um between %s: wider than a channel, narrower than 14 um" $gap $pair]
    }
  }
}
pass channels "$channels channels of at most 12 um checked"

proc orientation_check {inst allowed} {
  if {[$inst getOrient] ni $allowed} {
    fail orientation "[$inst getName] is [$inst getOrient], expected one of $allowed"
    return 0
  }
  return 1
}

if {$design eq "aps_slice"} {
  # Each copy's payload pair faces across its logic: the west one of a pair
  # has its pins east (MY), the east one west (R0). Working in the west half.
  set payload {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      lappend payload [list [um [[$inst getBBox] xMin]] $inst]
    }
  }
  set payload [lmap item [lsort -real -index 0 $payload] {lindex $item 1}]
  if {[llength $payload] != 4} {
    fail orientation "expected four fakeram_256x128, found [llength $payload]"
  } else {
    set good 1
    foreach inst $payload expected {MY R0 MY R0} side {west west east east} {
      set good [expr {[orientation_check $inst $expected] && $good}]
      set protect [regexp -nocase {(^|[._/])(pt|prot)} [$inst getName]]
      if {$protect != ($side eq "east")} {
        fail orientation "[$inst getName] stands in the $side half"
        set good 0
      }
    }
    if {$good} {
      pass orientation "payload RAMs face their copy's logic, working west and protect east"
    }
  }
} else {
  # Slices 0 to 3 in R0 on the south row, 4 to 7 in MX on the north row, in
  # slice order from west to east.
  set good 1
  set previous {}
  foreach inst [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $macros] {
    if {![regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      fail orientation "[$inst getName]: no slice number"
      set good 0
      continue
    }
    set box [$inst getBBox]
    set south [expr {[$box yMin] * 2 < [$die yMax]}]
    if {$south != ($index < 4) || ![orientation_check $inst [expr {$index < 4 ? "R0" : "MX"}]]} {
      fail orientation "slice $index is [$inst getOrient] on the [expr {$south ? "south" : "north"} ] row"
      set good 0
    }
    dict set previous $index [um [$box xMin]]
    set edge [expr {$index < 4 ? "bottom" : "top"}]
    set from [um [$box xMin]]
    set to [um [$box xMax]]
    foreach prefix {wk pt sel aps} {
      check_pins ${prefix}${index}_* $edge $from $to
    }
  }
  foreach index [dict keys $previous] {
    if {$index % 4 && [dict exists $previous [expr {$index - 1}]] &&
        [dict get $previous $index] <= [dict get $previous [expr {$index - 1}]]} {
      fail orientation "slice $index is not east of slice [expr {$index - 1}]"
      set good 0
    }
  }
  if {$good} {
    pass orientation "[llength $macros] slices in order, R0 south and MX north"
  }

  # OUTLINE
  set south_top 0
  set north_bottom $die_height
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMin] * 2 < [$die yMax]} {
      set south_top [expr {max($south_top, [um [$box yMax]])}]
    } else {
      set north_bottom [expr {min($north_bottom, [um [$box yMin]])}]
    }
  }
  set spine [expr {$north_bottom - $south_top}]
  if {abs($die_width / $die_height - 2.0) > 0.01} {
    fail outline [format "%.2f x %.2f um is not 2:1" $die_width $die_height]
  } elseif {$spine < 64.0} {
    fail outline [format "spine of %.2f um, less than 64 um" $spine]
  } else {
    pass outline [format "%.2f x %.2f um, spine %.2f um" $die_width $die_height $spine]
  }

  # KEEP-OUT
  set half_size [expr {36 / 2.0 + 4}]
  set keepout [lmap value [list [expr {0.62 * $die_width - $half_size}] [expr {$die_height / 2 - $half_size}] \
    [expr {0.62 * $die_width + $half_size}] [expr {$die_height / 2 + $half_size}]] {expr {round($value * $scale)}}]
  lassign $keepout x1 y1 x2 y2
  proc overlaps {box x1 y1 x2 y2} {
    return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
  }
  # A routed net's wire is read point by point. Two points in a row on one
  # layer are a segment.
  proc wire_overlaps {wire x1 y1 x2 y2} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
        return 0
      }
      if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                          $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
        set previous {}
        continue
      }
      set layer [$decoder getLayer]
      if {$layer eq "NULL" || [$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > 7} {
        continue
      }
      if {$opcode == $::odb::dbWireDecoder_RECT} {
        # A patch lies within a fraction of a micron of the point before it,
        # well inside the halo, so that point stands for it.
        if {[llength $previous] != 3} {
          continue
        }
        lassign $previous left bottom
        set right $left
        set top $bottom
      } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
        lassign [$decoder getPoint] x y
        set left $x
        set right $x
        set bottom $y
        set top $y
        if {[llength $previous] == 3 && [lindex $previous 2] eq [$layer getName]} {
          lassign $previous px py
          set left [expr {min($x, $px)}]
          set right [expr {max($x, $px)}]
          set bottom [expr {min($y, $py)}]
          set top [expr {max($y, $py)}]
        }
        set previous [list $x $y [$layer getName]]
      } else {
        continue
      }
      if {$left <= $x2 && $right >= $x1 && $bottom <= $y2 && $top >= $y1} {
        return 1
      }
    }
  }

  set intruders 0
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} {
      incr intruders
    }
  }
  if {$intruders} {
    fail keepout "$intruders instances inside the keep-out or its halo"
  } else {
    pass keepout "no instance inside the keep-out or its halo"
  }
  if {![covered [um [expr {($x1 + $x2) / 2}]] [um [expr {($y1 + $y2) / 2}]]]} {
    fail keepout "no hard placement blockage over the keep-out"
  }
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $x1 && [$box xMax] >= $x2 && [$box yMin] <= $y1 && [$box yMax] >= $y2} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $blocked} {
      fail keepout "no $layer routing blockage over the keep-out and halo"
    }
  }
  set wires 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getRoutingLevel] <= 7 &&
            [[$wire getTechLayer] getRoutingLevel] > 0 && [overlaps $wire $x1 $y1 $x2 $y2]} {
          incr wires
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [wire_overlaps $wire $x1 $y1 $x2 $y2]} {
      incr wires
    }
  }
  if {$wires} {
    fail keepout "$wires wires on M1 to M7 inside the keep-out or its halo"
  } else {
    pass keepout "no wire on M1 to M7 inside the keep-out or its halo"
  }
}

# SCAN
set scan_flops 0
set plain_flops 0
set tied 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    incr scan_flops
    set driver [[[$inst findITerm SI] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      incr tied
    }
  } elseif {[string match DFFHQN* $name]} {
    incr plain_flops
  }
}
if {!$scan_flops || $plain_flops} {
  fail scan "$scan_flops scan flops and $plain_flops plain DFFHQN flops"
} else {
  pass scan "$scan_flops scan flops, no plain DFFHQN"
}

# Follows a chain from its scan input port through scan flops and, at the
# top, through each slice from its scan_in to its scan_out pin. Between two
# hops the search may pass buffers, inverters and delay cells that repair
# added.
proc next_hop {net index} {
  set queue [list $net]
  set seen {}
  while {[llength $queue] && [dict size $seen] < 64} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$index\]"} {
        return [list end {}]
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
        return [list flop [[$inst findITerm QN] getNet]]
      }
      if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
        return [list block [[$inst findITerm "scan_out\[$bit\]"] getNet]]
      }
      if {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list lost {}]
}

proc chain_length {index} {
  global block
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} {
    return -1
  }
  set net [$bterm getNet]
  set flops 0
  set blocks 0
  for {set hops 0} {$hops < 100000} {incr hops} {
    lassign [next_hop $net $index] kind net
    switch $kind {
      end {return [list $flops $blocks]}
      flop {incr flops}
      block {incr blocks}
      lost {return -1}
    }
  }
  return -1
}

if {$tied} {
  pass scan "$tied scan inputs tied, chains not stitched yet"
} else {
  set chains [expr {$design eq "aps_slice" ? 8 : 10}]
  for {set index 0} {$index < $chains} {incr index} {
    set length [chain_length $index]
    if {$length eq "-1" || $length eq {0 0}} {
      fail scan "chain $index does not run from scan_in\[$index\] to scan_out\[$index\]"
    } else {
      pass scan "chain $index: [lindex $length 0] scan flops, [lindex $length 1] slices"
    }
  }
}

# ROUTING LAYERS
set top_signal [expr {$design eq "aps_slice" ? "M6" : "M7"}]
if {[setting MAX_ROUTING_LAYER] ne $top_signal} {
  fail layers "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], expected $top_signal"
} else {
  pass layers "signals routed up to $top_signal"
}
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 0} {
        dict set supply_layers [$layer getName] 1
      }
    }
  }
}
set supply_layers [lsort [dict keys $supply_layers]]
proc level {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}
set highest 0
foreach layer $supply_layers {
  set highest [expr {max($highest, [level $layer])}]
}

# Supply pins of the design, or of the slice master at the top.
proc supply_pin_layers {mterms_or_bterms} {
  set layers {}
  foreach term $mterms_or_bterms {
    if {[$term getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[string match *MTerm* $term]} {
      foreach mpin [$term getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL"} {
            dict set layers [[$box getTechLayer] getName] 1
          }
        }
      }
    } else {
      foreach bpin [$term getBPins] {
        foreach box [$bpin getBoxes] {
          dict set layers [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  return [lsort [dict keys $layers]]
}

if {$design eq "aps_slice"} {
  set pins [supply_pin_layers [$block getBTerms]]
  if {$highest > [level M6] || $pins ne {M6}} {
    fail layers "supply grid on $supply_layers with pins on $pins, expected M1 to M6 with pins on M6"
  } else {
    pass layers "supply grid on $supply_layers with pins on M6"
  }
} else {
  set missing {}
  foreach layer {M7 M8 M9} {
    if {$layer ni $supply_layers} {
      lappend missing $layer
    }
  }
  set slice_pins [supply_pin_layers [[[lindex $macros 0] getMaster] getMTerms]]
  if {[llength $missing] || $slice_pins ne {M6}} {
    fail layers "supply grid on $supply_layers (missing $missing), slice supply pins on $slice_pins"
  } else {
    pass layers "supply grid on $supply_layers, slices joined at their M6 pins"
  }
}

finish
