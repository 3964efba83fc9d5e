set flat_check flat_clock
source [file join [file dirname [file normalize [info script]]] flat_load.tcl]

set insertion_limit 595.0
set skew_limit 100.0
set axi_insertion_limit 714.0

# SINKS
# Every register and macro clock pin that core_clk reaches, in the top and in
# each slice. Insertion counts from the core_clk port with the late derate.
# all_registers -clock core_clk returns the axi_clk registers too, and names
# one clock pin of a register file, so macros are searched pin by pin.
set port_arrival [get_property [sta::get_port_pin [get_ports core_clk]] arrival_max_rise]
proc sink {pin master} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} {
    flat_stop sinks "[get_full_name $pin] has no clock arrival"
  }
  list [get_full_name $pin] $master [expr {$arrival - $::port_arrival}]
}
proc spread {values} {
  list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]
}

set axi_sinks {}
set axi_pins [dict create]
foreach pin [all_registers -clock axi_clk -clock_pins] {
  set master [[[$pin instance] cell] name]
  if {![string match ICG* $master]} {
    lappend axi_sinks [sink $pin $master]
    dict set axi_pins [get_full_name $pin] 1
  }
}

set core_sinks {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set master [[[$pin instance] cell] name]
  if {[string match ICG* $master] || $master in $macros || [dict exists $axi_pins [get_full_name $pin]]} {
    continue
  }
  lappend core_sinks [sink $pin $master]
}
foreach master $macros {
  foreach cell [get_cells -hierarchical -filter "ref_name == $master" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        lappend core_sinks [sink $pin $master]
      }
    }
  }
}

# Each slice's retiming registers stand in the top, named under the scope that
# holds the slice instance.
set groups [dict create top {}]
foreach slice $slices {
  dict set groups $slice {}
  set scope [string range $slice 0 [string last . $slice]]
  if {$scope ne ""} {
    dict set groups $scope {}
  }
}
set macro_pins [dict create]
foreach sink $core_sinks {
  lassign $sink pin master latency
  set level [slice_of $pin]
  if {$master in $macros} {
    dict lappend macro_pins $pin $latency
    continue
  }
  if {$level eq ""} {
    set level top
    foreach scope [dict keys $groups] {
      if {[string first $scope $pin] == 0 && [string index $scope end] eq "."} {
        set level $scope
      }
    }
  }
  dict lappend groups $level $latency
}
puts [format "sinks %s: %d core_clk clock pins, %d of them on %d macros" $corner [llength $core_sinks] \
  [dict size $macro_pins] [llength [lsort -unique [lmap pin [dict keys $macro_pins] {file dirname $pin}]]]]

# PLACEMENTS AND MACROS
# A row a macro clock pin. The offset is taken from the mean of the slice's
# own registers.
proc row {label values {reference ""}} {
  lassign [spread $values] earliest mean latest
  set offset [expr {$reference eq "" ? "" : [format %.1f [expr {$mean - $reference}]]}]
  puts [format "%-60s %6d %8.1f %8.1f %8.1f %8s" $label [llength $values] $earliest $mean $latest $offset]
}
puts [format "%-60s %6s %8s %8s %8s %8s" "core_clk insertion $corner (ps)" sinks min mean max offset]
dict for {level values} $groups {
  if {![llength $values]} {
    flat_stop sinks "no core_clk register in $level"
  }
}
row "top registers" [dict get $groups top]
foreach slice $slices {
  set values [dict get $groups $slice]
  row "$slice registers" $values
  set reference [lindex [spread $values] 1]
  set scope [string range $slice 0 [string last . $slice]]
  if {$scope ne ""} {
    row "${scope}* registers in the top" [dict get $groups $scope] $reference
  }
  set found 0
  foreach pin [lsort [dict keys $macro_pins]] {
    if {[slice_of $pin] eq $slice} {
      row $pin [dict get $macro_pins $pin] $reference
      incr found
    }
  }
  if {!$found} {
    flat_stop sinks "no macro clock pin in $slice"
  }
}

# LIMITS
set core_latencies [lmap sink $core_sinks {lindex $sink 2}]
lassign [spread $core_latencies] earliest mean latest
if {![llength $axi_sinks]} {
  flat_stop sinks "no axi_clk register"
}
set axi_latest [tcl::mathfunc::max {*}[lmap sink $axi_sinks {lindex $sink 2}]]
puts [format "axi_clk sinks %s: %d register clock pins" $corner [llength $axi_sinks]]
foreach {name value limit} [list insertion $latest $insertion_limit skew [expr {$latest - $earliest}] $skew_limit \
    "axi insertion" $axi_latest $axi_insertion_limit] {
  if {$value <= $limit} {
    puts [format "PASS %s %s: %.1f ps (limit %.0f ps)" $name $corner $value $limit]
  } else {
    flat_fail $name [format "%.1f ps (limit %.0f ps)" $value $limit]
  }
}

# VERDICT
if {[llength $failures]} {
  puts "FAIL flat_clock $corner: [join $failures {, }]"
  exit 1
}
puts "PASS flat_clock $corner"
