set flat_check flat_timing
source [file join [file dirname [file normalize [info script]]] flat_load.tcl]

# SCAN HOPS BETWEEN SLICES
# The functional constraints leave the setup of the hop from one slice's
# scan_out to the next slice's scan_in to the shift mode, on the pins of the
# slice macros, for the reason given there. Here the slices are hierarchical,
# and the same hops are the paths that start at a register of a slice and
# pass the scan_in pin of a slice instance. Two -through points, on the
# scan_out and the scan_in pins, miss a hop whose one wire crosses both pins,
# as where a slice's last chain flop drives its scan_out directly.
set slice_registers {}
foreach cell [all_registers -cells] {
  if {[slice_of [get_full_name $cell]] ne ""} {
    lappend slice_registers $cell
  }
}
set slice_scan_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == aps_slice" *] \
  -filter "name =~ scan_in*"]
if {![llength $slice_registers] || ![llength $slice_scan_inputs]} {
  flat_fail exceptions "no slice register or slice scan_in pin for the scan hops"
} else {
  set_false_path -setup -from $slice_registers -through $slice_scan_inputs
  puts [format "exceptions %s: setup left out from %d slice registers through %d slice scan_in pins" \
    $corner [llength $slice_registers] [llength $slice_scan_inputs]]
}

# PORT REFERENCE
# Flat in sta, at_mean_arrival takes its mean over the slices' registers and
# macros as well, where the top's own sign-off counts the top's registers
# alone. The offset shows how far the port budgets move between the two.
proc middle_arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}
set axi_pins [dict create]
foreach pin [all_registers -clock axi_clk -clock_pins] {
  dict set axi_pins [get_full_name $pin] 1
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    if {[slice_of $name] eq "" && ($clock ne "core_clk" || ![dict exists $axi_pins $name])} {
      lappend arrivals [middle_arrival $pin]
    }
  }
  if {![llength $arrivals]} {
    continue
  }
  set top_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set arrival [middle_arrival $::clock_arrival::chosen($key)]
  puts [format "reference %s %s: %s (%s), %.1f ps, %.1f ps from the mean of the top's %s registers" \
    $clock $corner $label [expr {[slice_of $label] eq "" ? "top" : "slice"}] $arrival \
    [expr {$arrival - $top_mean}] $clock]
}

# SLACK
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
puts [format "setup %s: WNS %.1f ps, TNS %.1f ps" $corner $setup_wns [total_negative_slack -max]]
puts [format "hold %s: WNS %.1f ps, TNS %.1f ps" $corner $hold_wns [total_negative_slack -min]]

# WORST PATHS
set options {-format full_clock_expanded -fields {slew cap fanout} -digits 1}
sta::parse_report_path_options report_checks options full 0
foreach {check delay} {setup max hold min} {
  set worst [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $worst]} {
    flat_fail $check "no constrained path"
    continue
  }
  puts "worst $check path $corner:"
  sta::report_path_ends [lrange $worst 0 0]
}

# BREAKDOWN BY LEVEL
# Paths start at a register, a clock gate or an input, and end at one of
# those or an output. Each slice and each pair of levels gets its own path
# group, and the paths left in the clock groups run between slices (the scan
# chains). The worst path of every group is then sorted by its two ends.
set cells [dict create top {}]
foreach cell [concat [all_registers -cells] [get_cells -hierarchical -filter "ref_name =~ ICG*" *]] {
  set level [slice_of [get_full_name $cell]]
  dict lappend cells [expr {$level eq "" ? "top" : $level}] $cell
}
set slice_cells {}
foreach slice $slices {
  set own [dict get $cells $slice]
  group_path -name inside_[lsearch -exact $slices $slice] -from $own -to $own
  lappend slice_cells {*}$own
}
set top_starts [concat [dict get $cells top] [all_inputs -no_clocks]]
set top_ends [concat [dict get $cells top] [all_outputs]]
group_path -name top_to_slice -from $top_starts -to $slice_cells
group_path -name slice_to_top -from $slice_cells -to $top_ends
group_path -name top_only -from $top_starts -to $top_ends

foreach {check delay} {setup max hold min} {
  set worst [dict create]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set from [slice_of $start]
    set to [slice_of $end]
    if {$from ne "" && $to ne ""} {
      set label [expr {$from eq $to ? "inside a slice" : "between slices"}]
    } elseif {$from ne ""} {
      set label "slice to top"
    } elseif {$to ne ""} {
      set label "top to slice"
    } else {
      set label "top only"
    }
    set slack [get_property $path slack]
    if {![dict exists $worst $label] || $slack < [lindex [dict get $worst $label] 0]} {
      dict set worst $label [list $slack $start $end]
    }
  }
  foreach label {"inside a slice" "top to slice" "slice to top" "top only" "between slices"} {
    if {[dict exists $worst $label]} {
      puts [format "%s %s %s: %.1f ps, %s to %s" $check $corner $label {*}[dict get $worst $label]]
    } else {
      puts "$check $corner $label: no path"
    }
  }
}

# VERDICT
if {$setup_wns < 0} {
  flat_fail setup [format "WNS %.1f ps" $setup_wns]
}
if {$hold_wns < 0} {
  flat_fail hold [format "WNS %.1f ps" $hold_wns]
}
if {[llength $failures]} {
  puts "FAIL flat_timing $corner: [join $failures {, }]"
  exit 1
}
puts "PASS flat_timing $corner"
