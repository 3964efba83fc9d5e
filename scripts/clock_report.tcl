# CLOCK INSERTION AND SKEW
# Runs inside the ORFS environment (make run) with one corner loaded, as
# sign-off times it. CLOCK_ODB is the database, CLOCK_CORNER slow or fast,
# CLOCK_SPEF the extracted parasitics (else global routes or placement are
# estimated). Sinks are every core_clk register clock pin and every macro
# clock pin. Insertion counts from the core_clk port, with the late
# derate, and skew is the spread of those arrivals.
set clock_corner $::env(CLOCK_CORNER)
set insertion_limit 595.0
set skew_limit 100.0

source $::env(SCRIPTS_DIR)/util.tcl
set ::env(CORNERS) $clock_corner
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[catch {read_db $::env(CLOCK_ODB)} message]} {
  puts "FAIL read: $message"
  exit 1
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/aps_slice.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# SINKS
# A register file has two clock pins, and all_registers names one, so every
# input of a register or macro that the clock reaches counts.
set port_arrival [get_property [sta::get_port_pin [get_ports core_clk]] arrival_max_rise]
set registers {}
set macros {}
foreach cell [all_registers -clock core_clk -cells] {
  set master [get_property $cell ref_name]
  if {[string match ICG* $master]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      puts "FAIL sinks: [get_full_name $pin] has no clock arrival"
      exit 1
    }
    set latency [expr {$arrival - $port_arrival}]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      lappend macros [list [get_full_name $pin] $latency]
    } else {
      lappend registers $latency
    }
  }
}
if {![llength $registers]} {
  puts "FAIL sinks: no core_clk register"
  exit 1
}

# FIGURES
set all [concat $registers [lmap macro $macros {lindex $macro 1}]]
set earliest [tcl::mathfunc::min {*}$all]
set latest [tcl::mathfunc::max {*}$all]
set register_mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
puts [format "corner %s: %d register and %d macro clock pins" $clock_corner [llength $registers] [llength $macros]]
puts [format "registers: earliest %.1f ps, mean %.1f ps, latest %.1f ps" \
  [tcl::mathfunc::min {*}$registers] $register_mean [tcl::mathfunc::max {*}$registers]]
foreach macro [lsort -index 0 $macros] {
  lassign $macro pin latency
  puts [format "macro %s: %.1f ps, %.1f ps from the register mean" $pin $latency [expr {$latency - $register_mean}]]
}

set failed 0
set skew [expr {$latest - $earliest}]
foreach {name value limit} [list insertion $latest $insertion_limit skew $skew $skew_limit] {
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "%s %s %s: %.1f ps (limit %.0f ps)" $verdict $name $clock_corner $value $limit]
}
exit $failed
