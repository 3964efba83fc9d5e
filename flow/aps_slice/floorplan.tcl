source $::env(PROJECT_DIR)/flow/common/scan.tcl
source $::env(PROJECT_DIR)/flow/common/pins.tcl
source $::env(PROJECT_DIR)/flow/common/blocks.tcl

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set site_width 0.054

# SCAN FLOPS
swap_scan_flops scan_en

# OUTLINE
# The height stays at an even row count, so the slice keeps its rails when it
# is placed MX. The width follows the area of cells and macros, in steps of
# 0.432 um where sites (0.054) and M5 tracks (0.048) meet, and never drops
# below the plan's, which the macro arrangement needs.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($scale * $scale)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set height [lindex $::env(DIE_AREA) 3]
set core_bottom [lindex $::env(CORE_AREA) 1]
set core_top [lindex $::env(CORE_AREA) 3]
set area [expr {($cell_area * $::env(SLICE_PLACEMENT_GROWTH) + $macro_area) / $::env(SLICE_UTILIZATION)}]
set width [expr {ceil($area / ($core_top - $core_bottom) / 0.432) * 0.432}]
set width [expr {max($width, [lindex $::env(DIE_AREA) 2])}]
if {$width > $::env(SLICE_MAX_WIDTH)} {
  puts [format "Slice outline held at %.3f um wide, %.1f%% utilization" $::env(SLICE_MAX_WIDTH) \
    [expr {100.0 * ($cell_area * $::env(SLICE_PLACEMENT_GROWTH) + $macro_area) / ($::env(SLICE_MAX_WIDTH) * ($core_top - $core_bottom))}]]
  set width $::env(SLICE_MAX_WIDTH)
}
puts [format "Slice outline %.3f x %.3f um, cells %.1f um2, macros %.1f um2" $width $height $cell_area $macro_area]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 $core_bottom $width $core_top] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# MACROS
# A macro's lower edge sits on a multiple of 2.16 um, where rows (0.27) and M4
# tracks (0.048) meet, so its M4 pins stay on track.
proc copy_macros {master_name} {
  set found [dict create working {} protect {}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set name [$inst getName]
    if {[regexp -nocase {(^|[._/])(wk|work)} $name]} {
      dict lappend found working $inst
    } elseif {[regexp -nocase {(^|[._/])(pt|prot)} $name]} {
      dict lappend found protect $inst
    } else {
      error "$name: neither a working nor a protect copy"
    }
  }
  dict for {copy insts} $found {
    dict set found $copy [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
  }
  return $found
}

set payload [copy_macros fakeram_256x128]
set sideband [copy_macros fakeram7_256x32]
set monitor [copy_macros fakeregfile_32x46]
set engine [macros_of fakeregfile_64x64]
# The payload pairs are needed for the outline. Other macros are placed when
# the netlist has them, so the flow runs while units are still being written.
foreach copy {working protect} {
  if {[llength [dict get $payload $copy]] != 2} {
    error "$copy copy: expected two fakeram_256x128, found [llength [dict get $payload $copy]]"
  }
  foreach kind {sideband monitor} {
    if {[llength [dict get [set $kind] $copy]] > 1} {
      error "$copy copy: more than one $kind macro"
    }
    if {![llength [dict get [set $kind] $copy]]} {
      puts "No $kind macro of the $copy copy in the netlist"
    }
  }
}
if {[llength $engine] > 1} {
  error "expected one fakeregfile_64x64, found [llength $engine]"
}

# Each copy's payload pair stands on the north edge with its pin edges facing
# across that copy's logic, the sideband RAM flush with the south edge below
# the outer one and the monitor register file under the inner one. The middle
# keeps 36 um for the APS engine. Protect mirrors working about the centre.
set macro_step 2.16
lassign [macro_size [lindex [dict get $payload working] 0]] payload_width payload_height
set payload_y [snap [expr {$core_top - $payload_height}] $macro_step]
set inner_x [snap [expr {$width / 2 - 18.2 - $payload_width}] $site_width]

foreach copy {working protect} facing_in {MY R0} facing_out {R0 MY} {
  lassign [dict get $payload $copy] outer inner
  set plan [list $outer 0 $payload_y $facing_in $inner $inner_x $payload_y $facing_out]
  foreach inst [dict get $sideband $copy] {
    lappend plan $inst 0 $core_bottom $facing_in
  }
  foreach inst [dict get $monitor $copy] {
    set monitor_y [snap [expr {$payload_y - [lindex [macro_size $inst] 1]}] $macro_step]
    lappend plan $inst $inner_x $monitor_y $facing_out
  }
  foreach {inst x y orient} $plan {
    if {$copy eq "protect"} {
      set x [snap [expr {$width - $x - [lindex [macro_size $inst] 0]}] $site_width]
    }
    place_at $inst $x $y $orient
  }
}

if {[llength $engine]} {
  lassign [macro_size $engine] engine_width engine_height
  set engine_x [snap [expr {($width - $engine_width) / 2}] $site_width]
  place_at $engine $engine_x [snap [expr {$core_top - $engine_height}] $macro_step] R0
} else {
  puts "No fakeregfile_64x64 in the netlist yet"
}

# CHANNELS
# The sideband RAMs and the monitor register files leave plain routing
# channels to the payload RAMs above them.
block_channels 12.0

# PINS
# Supply straps on M5 (2.7 um pitch from 0.3 um, a 0.312 um pair) keep their
# tracks free of pins.
set straps [strap_intervals 0.3 2.7 0.312 0 $width]
set half [expr {$width / 2}]
set sideband_edge [expr {[[[ord::get_db] findMaster fakeram7_256x32] getWidth] / double($scale) + 2.0}]
set middle 40.0
place_edge_pins [ports_matching {wk_*}] bottom $sideband_edge [expr {$half - $middle / 2}] M5 $straps
place_edge_pins [ports_matching {sel_* aps_*}] bottom [expr {$half - $middle / 2}] [expr {$half + $middle / 2}] M5 $straps
place_edge_pins [ports_matching {pt_*}] bottom [expr {$half + $middle / 2}] [expr {$width - $sideband_edge}] M5 $straps

place_edge_pins {core_clk} top [expr {$half - 1}] [expr {$half + 1}] M5 $straps
place_edge_pins [ports_matching {cfg_*}] top [expr {$half - 36}] [expr {$half - 4}] M5 $straps
place_edge_pins [ports_matching {alm_* tick_* rst_n}] top [expr {$half + 4}] [expr {$half + 12}] M5 $straps
place_edge_pins [ports_matching {scan_en}] top [expr {$half + 14}] [expr {$half + 16}] M5 $straps
set west_chains {}
set east_chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend [expr {$chain < 4 ? "west_chains" : "east_chains"}] "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge_pins $west_chains top 4 [expr {$half - 38}] M5 $straps
place_edge_pins $east_chains top [expr {$half + 18}] [expr {$width - 4}] M5 $straps
