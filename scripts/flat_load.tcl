# CORNER
# One corner is loaded a session, because with several loaded a generated
# clock's latency mixes them.
set corner ""
if {[info exists ::env(FLAT_CORNER)]} {
  set corner $::env(FLAT_CORNER)
}
set failures {}

proc flat_stop {check message} {
  puts "FAIL $check $::corner: $message"
  puts "FAIL $::flat_check $::corner: $check"
  exit 1
}

proc flat_fail {check message} {
  puts "FAIL $check $::corner: $message"
  if {$check ni $::failures} {
    lappend ::failures $check
  }
}

proc flat_input {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    return [list "" "$variable is not set"]
  }
  set path [file normalize $::env($variable)]
  if {![file readable $path]} {
    return [list "" "$variable: $path is not readable"]
  }
  return [list $path ""]
}

if {![dict exists {slow SS fast FF} $corner]} {
  flat_stop corner "FLAT_CORNER is '$corner', not slow or fast"
}
set lib_code [dict get {slow SS fast FF} $corner]

# INPUTS
set root [file dirname [file dirname [file normalize [info script]]]]
set library_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
if {[info exists ::env(FLAT_LIB_DIR)]} {
  set library_dir [file normalize $::env(FLAT_LIB_DIR)]
}
set sdc_file $root/constraints/aps_top.sdc
if {[info exists ::env(FLAT_SDC)]} {
  set sdc_file [file normalize $::env(FLAT_SDC)]
}
set macros {fakeram_256x128 fakeram7_256x32 fakeregfile_32x46 fakeregfile_64x64}
foreach variable {FLAT_TOP_NETLIST FLAT_SLICE_NETLIST} {
  lassign [flat_input $variable] path message
  if {$path eq ""} {
    flat_stop read $message
  }
  set inputs($variable) $path
}
# A missing SPEF fails the run, but the timing goes on, so that the figures
# of what was read still show.
foreach variable {FLAT_TOP_SPEF FLAT_SLICE_SPEF} {
  lassign [flat_input $variable] path message
  if {$path eq ""} {
    flat_fail read $message
  }
  set inputs($variable) $path
}

# LIBERTY
suppress_msg 1212
source [file join [file dirname [file normalize [info script]]] kit_liberty.tcl]
set libraries [kit_libraries $library_dir $lib_code $macros]
foreach library $libraries {
  if {![file readable $library] || [catch {read_liberty $library} message]} {
    flat_stop read "Liberty $library: [expr {[file readable $library] ? $message : {not readable}}]"
  }
}

# NETLISTS
foreach variable {FLAT_SLICE_NETLIST FLAT_TOP_NETLIST} {
  if {[catch {read_verilog $inputs($variable)} message]} {
    flat_stop read "$inputs($variable): $message"
  }
}
if {[catch {link_design -no_black_boxes aps_top} message]} {
  flat_stop read "link aps_top: $message"
}
set slices [lmap cell [get_cells -hierarchical -filter "ref_name == aps_slice" *] {get_full_name $cell}]
if {![llength $slices]} {
  flat_stop read "the top netlist holds no aps_slice instance"
}
puts [format "design %s: aps_top with %d slices (%s)" $corner [llength $slices] [join $slices {, }]]

proc slice_of {name} {
  foreach slice $::slices {
    if {[string first $slice/ $name] == 0} {
      return $slice
    }
  }
  return ""
}

# PARASITICS
# Each slice copy gets the slice's SPEF under its own instance path, and the
# top's SPEF ends at the slice pins.
if {$inputs(FLAT_TOP_SPEF) ne "" && [catch {read_spef $inputs(FLAT_TOP_SPEF)} message]} {
  flat_fail read "$inputs(FLAT_TOP_SPEF): $message"
}
if {$inputs(FLAT_SLICE_SPEF) ne ""} {
  foreach slice $slices {
    if {[catch {read_spef -path $slice $inputs(FLAT_SLICE_SPEF)} message]} {
      flat_fail read "$inputs(FLAT_SLICE_SPEF) at $slice: $message"
    }
  }
}

# A driver whose net reaches no load (an unused macro output, a dummy clock
# load, the ports of an absent slice) has no wire to extract, and is left out.
proc load_count {name} {
  if {[string first / $name] < 0} {
    set net [get_nets -quiet $name]
  } elseif {[catch {[get_pins $name] net} net]} {
    return 1
  }
  if {$net eq "" || $net eq "NULL"} {
    return 0
  }
  expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]
    || ![regexp {Found \d+ partially unannotated drivers} $annotation]} {
  flat_stop parasitics "report_parasitic_annotation gave no count"
}

# Drivers are counted by level, so that a net missing inside a slice stands
# apart from the boundary nets that the top's SPEF completes. The loads
# listed under a partially annotated driver are indented further.
set kind ""
set missing [dict create]
set counts [dict create unannotated 0 partially 0 unloaded 0]
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
    set kind [expr {$partly eq "" ? "unannotated" : "partially"}]
    continue
  }
  if {$kind eq "" || ![regexp {^ (\S.*)$} $line -> name]} {
    continue
  }
  if {$kind eq "unannotated" && [load_count $name] == 0} {
    dict incr counts unloaded
    continue
  }
  dict incr counts $kind
  set level [slice_of [string map {\\[ [ \\] ]} $name]]
  if {$level eq ""} {
    set level top
  }
  dict update missing $level entry {
    dict incr entry $kind
    dict lappend entry names $name
  }
}
puts [format "parasitics %s: %d unannotated and %d partially annotated drivers, %d drivers without load left out" \
  $corner {*}[dict values $counts]]
dict for {level entry} $missing {
  set found [lmap kind {unannotated partially} {expr {[dict exists $entry $kind] ? [dict get $entry $kind] : 0}}]
  flat_fail parasitics [format "%s has %d unannotated and %d partially annotated drivers, such as %s" $level {*}$found \
    [join [lrange [dict get $entry names] 0 4] {, }]]
}

# CONSTRAINTS
# The SDC places its port budgets with at_mean_arrival, which measures the
# propagated tree only once clock_tree_built is set. Parasitics are read
# first, so that the mean is taken over the extracted tree.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
cd $root
if {![file readable $sdc_file] || [catch {read_sdc $sdc_file} message]} {
  flat_stop read "SDC $sdc_file: [expr {[file readable $sdc_file] ? $message : {not readable}}]"
}
set_propagated_clock [all_clocks]

# DERATES
# As at sign-off: 5% on cells and nets, and 10% on the SRAM and register file
# cells, whose views are typical only. The slice's SDC sets the macro derate,
# which the top's SDC cannot, so it is set here.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set macro_cells [get_lib_cells [lmap macro $macros {string cat */ $macro}]]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells
