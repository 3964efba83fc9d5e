source $::env(PROJECT_DIR)/flow/common/scan.tcl
source $::env(PROJECT_DIR)/flow/common/pins.tcl
source $::env(PROJECT_DIR)/flow/common/blocks.tcl

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# SCAN FLOPS
swap_scan_flops scan_en

# UNREAD SCAN INPUTS
# The top's own chains 8 and 9 are stitched after placement, so the RTL
# leaves their scan inputs unread, and buffer_ports gives a port without a
# load no buffer. Each gets one here, which the stitching then starts from.
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {![string match scan_in* [$port getName]] || [llength [$net getITerms]] > 0} {
    continue
  }
  set name [string map {[ _ ] {}} [$port getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${name}_buffer]
  set buffered [odb::dbNet_create $block ${name}_buffered]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  puts "Port buffer on [$port getName]"
}

# SLICES
# Slice i is the aps_slice instance of generate block g_slice[i].
set slices {}
foreach inst [macros_of aps_slice] {
  if {![regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "[$inst getName]: no slice number in the instance name"
  }
  dict set slices $index $inst
}
set slice_count [dict size $slices]
if {$slice_count < 1 || $slice_count > 8} {
  error "expected one to eight aps_slice instances, found $slice_count"
}
lassign [macro_size [dict get $slices [lindex [dict keys $slices] 0]]] slice_width slice_height

# OUTLINE
# From south to north: the retiming strip, the south slice row, the spine,
# the north slice row and the north strip. The die is twice as wide as it is
# tall, and wide enough for the west logic (TOP_WEST) beside four slice
# columns, so a wider slice makes the spine taller. Slice corners fall on a
# 4.32 um grid in y and 0.432 um in x, where rows, sites and the M4 and M5
# tracks meet, so slice pins are on the top's tracks and the MX row keeps the
# top's row orientation.
set strip $::env(TOP_STRIP)
set channel $::env(TOP_CHANNEL)
set core_margin [lindex $::env(CORE_AREA) 1]
set row_width [expr {$::env(TOP_WEST) + 4 * $slice_width + 3 * $channel + $strip}]
set spine [expr {max($::env(TOP_SPINE), $row_width / 2 - 2 * ($strip + $slice_height))}]
set spine [expr {ceil($spine / 4.32 - 1e-6) * 4.32}]
set height [expr {2 * ($strip + $slice_height) + $spine}]
set width [expr {2 * $height}]
puts [format "Top outline %.3f x %.3f um, spine %.2f um, slices %.3f x %.3f um" $width $height $spine $slice_width $slice_height]
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 0 $core_margin $width [expr {$height - $core_margin}]] -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Slices 0 to 3 stand on the south strip in R0, slices 4 to 7 under the north
# strip in MX, four columns from the east margin (one strip wide) westwards.
set first_x [snap [expr {$width - $strip - 4 * $slice_width - 3 * $channel}] 0.432]
set north_y [expr {$height - $strip - $slice_height}]
dict for {index inst} $slices {
  set x [expr {$first_x + ($index % 4) * ($slice_width + $channel)}]
  if {$index < 4} {
    place_at $inst $x $strip R0
  } else {
    place_at $inst $x $north_y MX
  }
}

# CHANNELS
block_channels 12.0

# KEEP-OUT
# The monitor site (36 um square at 0.62 of the width and half the height)
# and its 4 um halo take no cell and no wire on M1 to M7.
set keepout_half [expr {36 / 2.0 + 4}]
set keepout_x [expr {0.62 * $width}]
set keepout_y [expr {$height / 2}]
set keepout [list [expr {$keepout_x - $keepout_half}] [expr {$keepout_y - $keepout_half}] \
  [expr {$keepout_x + $keepout_half}] [expr {$keepout_y + $keepout_half}]]
placement_blockage {*}$keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    {*}[lmap value $keepout {expr {round($value * $scale)}}]
}

# PINS
# Each slice's copy, selected and APS pins sit on its die edge directly
# outside it, over the same span as the slice's own pins. The rest of the
# ports use the west edge beside the spine.
set straps [strap_intervals 0.3 5.4 0.312 0 $width]
proc slice_pin_span {slice pattern} {
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  set low 1e9
  set high -1e9
  foreach mterm [[$slice getMaster] getMTerms] {
    if {![string match $pattern [$mterm getName]]} {
      continue
    }
    set box [$mterm getBBox]
    set low [expr {min($low, [$box xMin])}]
    set high [expr {max($high, [$box xMax])}]
  }
  set origin [lindex [$slice getLocation] 0]
  return [list [expr {($origin + $low) / double($scale)}] [expr {($origin + $high) / double($scale)}]]
}

dict for {index slice} $slices {
  set edge [expr {$index < 4 ? "bottom" : "top"}]
  foreach prefixes {wk pt {aps sel}} {
    set from 1e9
    set to -1e9
    set patterns {}
    foreach prefix $prefixes {
      lassign [slice_pin_span $slice ${prefix}_*] low high
      set from [expr {min($from, $low)}]
      set to [expr {max($to, $high)}]
      lappend patterns ${prefix}${index}_*
    }
    place_edge_pins [ports_matching $patterns] $edge $from $to M5 $straps
  }
}

set spine_low [expr {$strip + $slice_height}]
set spine_middle [expr {$height / 2}]
place_edge_pins {core_clk} left [expr {$spine_middle - 1}] [expr {$spine_middle + 1}] M4
place_edge_pins [ports_matching {rst_core_n rst_axi_n test_mode scan_*}] left \
  [expr {$spine_middle + 2}] [expr {$spine_low + $spine - 2}] M4
place_edge_pins [ports_matching {axi_*}] left [expr {$spine_low + 2}] [expr {$spine_middle - 12}] M4
place_edge_pins [ports_matching {alarm_*}] left [expr {$spine_middle - 11}] [expr {$spine_middle - 2}] M4
