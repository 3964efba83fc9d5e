# DRC REPAIR AFTER THE ECO'S ROUTE
# The router can end the ECO's route with violations that its own passes
# keep: on the top of run p10_top_hold, 24 on M2 and M3 at seven places,
# each beside a new delay cell in a strip, through nine optimization
# iterations. Each net that the router's report names in a violation then
# loses its wires and the router runs again, at most twice. Violations left
# after that stop the stage. Liberty views stay out of this session, as in
# eco_route.tcl.
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]
set_thread_count $::env(ECO_ROUTE_THREADS)

# Violations in a router report and the nets that they name
proc report_nets {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set count [regexp -all {violation type} $text]
  set nets {}
  foreach line [split $text \n] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
        dict set nets $name 1
      }
    }
  }
  return [list $count [dict keys $nets]]
}

set report $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt
if {![file exists $report]} {
  error "eco drc: no router report $report"
}
for {set pass 1} {1} {incr pass} {
  lassign [report_nets $report] count names
  puts "ECO DRC: $count violations on [llength $names] nets after [expr {$pass == 1 ? {the ECO's route} : "pass [expr {$pass - 1}]"}]"
  if {$count == 0} {
    break
  }
  if {$pass > 2} {
    error "eco drc: $count violations left after two passes"
  }
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco drc: net $name of the report is not in the database"
    }
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "ECO DRC: pass $pass, $destroyed nets lose their wires"
  set report $::env(REPORTS_DIR)/5_4_eco_drc_$pass.rpt
  detailed_route -output_drc $report -verbose 1
}
global_connect
if {![design_is_routed]} {
  error "eco drc: nets left unrouted"
}
write_db $::env(RESULTS_DIR)/5_route.odb
