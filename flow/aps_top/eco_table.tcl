source $::env(PROJECT_DIR)/flow/aps_top/eco_session.tcl

# ENDPOINT TABLE
# Every endpoint pin with its hold and setup slack, so that the repair can
# weigh each hold pin against setup in every mode and corner.
set table [open $::env(ECO_TABLE) w]
set endpoints 0
foreach pin [sta::endpoints] {
  puts $table "[get_full_name $pin]\t[pin_slack $pin min]\t[pin_slack $pin max]"
  incr endpoints
}
close $table
if {!$endpoints} {
  error "eco table: no endpoint timed"
}

# SUMMARY
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
report_check_types -max_slew -max_capacitance -violators > $::env(ECO_TABLE).electrical
set slew_pins 0
set electrical [open $::env(ECO_TABLE).electrical]
foreach line [split [read $electrical] \n] {
  if {[regexp {\(VIOLATED\)} $line]} {
    incr slew_pins
  }
}
close $electrical
puts [format "ECO %s %s %s: %d endpoints, hold WNS %.1f ps (%d below 0), setup WNS %.1f ps (%d below 0), %d electrical violations" \
  $::env(ECO_STAGE) $eco_mode $eco_corner $endpoints $hold_wns [sta::endpoint_violation_count min] \
  $setup_wns [sta::endpoint_violation_count max] $slew_pins]
report_checks -path_delay min -group_path_count 3 -digits 1 > $::env(ECO_TABLE).hold.rpt
