source $::env(PROJECT_DIR)/flow/aps_top/eco_session.tcl

# SETUP BY THRESHOLD VOLTAGE: CANDIDATES
# After the hold ECO's rerouting, endpoints can still fall short of setup at
# the slow corner: in the release of this stage a strip register moved to a
# nearer clock leaf was clocked about 30 ps earlier, behind delay cells that
# the flow had sized for its late clock. A cell swapped for its SLVT twin
# keeps its footprint and pins, so the routing stands. This session, at the
# slow corner, traces the worst path of every endpoint below the floor and
# measures what each swap on it gains; the next session, at the fast corner,
# makes the swaps that hold allows.
set setup_floor 15.0
set short {}
foreach path_end [find_timing_paths -path_delay max -slack_max $setup_floor \
    -group_path_count 100000 -endpoint_path_count 1] {
  dict set short [get_full_name [$path_end pin]] [get_property $path_end slack]
}

# The worst path's cells, by name, before any swap changes the netlist.
proc path_cells {pin} {
  set path_end [lindex [find_timing_paths -to [get_pins $pin] -path_delay max] 0]
  set names {}
  foreach point_pin [[$path_end path] pins] {
    if {![$point_pin is_top_level_port] && [$point_pin is_driver]} {
      lappend names [[sta::sta_to_db_inst [$point_pin instance]] getName]
    }
  }
  return $names
}
proc pin_setup {pin} {
  return [get_property [lindex [find_timing_paths -to [get_pins $pin] -path_delay max] 0] slack]
}

proc twin {master} {
  if {[regexp {^(.+_ASAP7_75t_)(R|L)$} $master -> stem flavor]} {
    set lib_cell [get_lib_cells -quiet ${stem}SL]
    if {[llength $lib_cell]} {
      return ${stem}SL
    }
  }
  return ""
}

set list [open $::env(ECO_VT_LIST) w]
set candidates 0
dict for {pin slack} $short {
  set need [expr {$setup_floor - $slack}]
  foreach name [path_cells $pin] {
    set inst [[ord::get_db_block] findInst $name]
    set master [[$inst getMaster] getName]
    set swap [twin $master]
    if {$swap eq "" || [[[ord::get_db] findMaster $swap] getWidth] != [[$inst getMaster] getWidth]} {
      continue
    }
    replace_cell [get_cells $name] [get_lib_cells $swap]
    set gain [expr {[pin_setup $pin] - $slack}]
    replace_cell [get_cells $name] [get_lib_cells $master]
    if {$gain > 0.5} {
      puts $list [join [list $pin [format %.2f $need] $name $master $swap [format %.2f $gain]] \t]
      incr candidates
    }
  }
}
close $list
puts "ECO vt: [dict size $short] endpoints below $setup_floor ps of setup at SS in $eco_mode, $candidates swaps measured"
