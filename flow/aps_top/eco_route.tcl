# DETAILED ROUTING
# Only the nets without wires are routed, along the guides of the repair
# session. Liberty views and parasitics stay out of this session, since they
# doubled its memory.
read_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
set block [ord::get_db_block]
set_thread_count $::env(ECO_ROUTE_THREADS)

# An ECO route on a routed block stopped in its pin access step (DRT-1231)
# on pins of untouched cells beside new ones. The wires of the nets on the
# cells within 1 um of each new or moved cell are then destroyed and the
# router is run again, once.
proc destroy_neighbour_wires {block} {
  set reach [$block getDbUnitsPerMicron]
  set boxes {}
  set list [open $::env(RESULTS_DIR)/5_4_eco_cells.txt]
  foreach name [split [string trim [read $list]] \n] {
    set box [[$block findInst $name] getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  close $list
  set nets {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    foreach bounds $boxes {
      lassign $bounds x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            dict set nets [$net getName] $net
          }
        }
        break
      }
    }
  }
  dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
  }
  puts "ECO route: [dict size $nets] neighbour nets lose their wires"
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  puts "ECO route: $message"
  destroy_neighbour_wires $block
  detailed_route {*}$route_args
}
global_connect
if {![design_is_routed]} {
  error "eco route: nets left unrouted"
}
write_db $::env(RESULTS_DIR)/5_route.odb
