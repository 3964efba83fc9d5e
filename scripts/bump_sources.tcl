# SUPPLY BUMPS
# Prints the [power] table of the top's sign-off configuration. Each rail is
# fed at bumps on a 50 um pitch in both directions, the two rails' columns
# 25 um apart. A bump is a 16 um pad centred on one of its rail's M9 straps,
# so it feeds that strap over 16 um, given here as five points.
# Usage: BUMP_ODB=... BUMP_TOML=... openroad -no_init -exit scripts/bump_sources.tcl
set bump_pitch 50.0
set pad 16.0
set points 5

if {[catch {read_db $::env(BUMP_ODB)} message]} {
  puts stderr "bump_sources: $message"
  exit 1
}
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_low [expr {[$core yMin] / $scale}]
set core_high [expr {[$core yMax] / $scale}]

# STRAPS
# Centres of each rail's M9 straps, west to east
proc strap_centres {block net_name scale} {
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}]
    }
  }
  return [lsort -real -unique $centres]
}

# ROWS
# As many rows as the core holds, centred on it
set row_count [expr {int(($core_high - $core_low - $pad) / $bump_pitch) + 1}]
set first_y [expr {($core_low + $core_high - ($row_count - 1) * $bump_pitch) / 2}]
set rows {}
for {set index 0} {$index < $row_count} {incr index} {
  lappend rows [expr {$first_y + $index * $bump_pitch}]
}

set out [open $::env(BUMP_TOML) w]
puts $out "\[power\]"
set first_x {}
foreach net {VDD VSS} {
  set centres [strap_centres $block $net $scale]
  if {[llength $centres] < 2} {
    puts stderr "bump_sources: $net has [llength $centres] M9 straps"
    exit 1
  }
  # Columns every bump pitch, on the strap nearest each bump site, the
  # second rail's sites half a pitch east of the first rail's
  if {$first_x eq ""} {
    set first_x [lindex $centres 0]
    set site $first_x
  } else {
    set site [expr {$first_x + $bump_pitch / 2}]
  }
  set columns {}
  while {$site <= [lindex $centres end] + $bump_pitch / 4} {
    set nearest [lindex $centres 0]
    foreach x $centres {
      if {abs($x - $site) < abs($nearest - $site)} {
        set nearest $x
      }
    }
    lappend columns $nearest
    set site [expr {$site + $bump_pitch}]
  }
  set columns [lsort -real -unique $columns]
  set sources {}
  foreach x $columns {
    foreach y $rows {
      for {set index 0} {$index < $points} {incr index} {
        set point_y [expr {$y - $pad / 2 + $index * $pad / ($points - 1)}]
        lappend sources [format {["M9", %.3f, %.3f]} $x $point_y]
      }
    }
  }
  puts $out "# $net: [llength $columns] columns by [llength $rows] rows of bumps"
  puts $out "sources.$net = \[[join $sources {, }]\]"
}
close $out
