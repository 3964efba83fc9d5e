# ECO PLACEMENT, CLOSING
# Shared by the hold ECO and the port setup ECO, sourced at the top level of
# their sessions after eco_open.tcl and the edits. It reads $new_cells (cells
# added), $resized (cells whose master changed, as dict keys) and
# $clock_nets (further nets to route again, as dict keys), and writes
# 5_4_eco_placed.odb with 5_4_eco_cells.txt, which eco_route.tcl reads.

# LEGALIZATION
# Cells that kept their master are locked, so that only new and resized
# cells move.
set status_before {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && ![dict exists $resized $name]
      && [dict get $placed_before $name] eq [[$inst getMaster] getName]} {
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
      dict set status_before $name $status
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
dict for {name status} $status_before {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# CHANGED NETS
# Every net on a new or resized cell loses its wires and is routed again.
set changed_cells [concat $new_cells [dict keys $resized]]
set changed_nets $clock_nets
foreach name $changed_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] 1
    }
  }
}
set destroyed 0
foreach name [dict keys $changed_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO place: [dict size $changed_nets] nets on changed cells, $destroyed wires destroyed"
set list [open $::env(RESULTS_DIR)/5_4_eco_cells.txt w]
puts $list [join $changed_cells \n]
close $list

# FILL AND GLOBAL ROUTES
source $::env(PROJECT_DIR)/flow/aps_top/decap.tcl
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt
write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
