# PORT ECO: CLOCK CHANGES, CANDIDATES
# Sourced by eco_port_pick.tcl in its session at the slow corner, with the
# port list open as $list. It lists two kinds of clock change, which
# eco_port_apply.tcl makes at the fast corner and whose hold it repairs.
#
# (a) Trim. Flat timing measures the skew over every core_clk sink of both
# levels at the specification's 100 ps. The latest sinks are the slices'
# own registers, which the top cannot move; the earliest are top registers,
# most of them in the input strips that the trunk clocks TRUNK_INPUT_ADVANCE
# early. In run r18_release slice 1's latest register stood at 534.6 ps at
# SS and slice 3's input strip began at 428.0 ps, 106.6 ps of skew. The
# latest slice register is estimated here as the latest slice clock pin's
# arrival plus the slice view's max_clock_tree_path, with the late cell
# derate of the constraints and the gap that run r18_release measured
# between that sum and flat timing (297.3 + 1.05 x 218.5 = 526.7 ps against
# 534.6 ps). Top registers that would start the skew more than trim_guard
# below the limit are moved later. Where their net is a leaf of the tree,
# its driver takes the first of swap_flavors' threshold voltages that lifts
# the earliest of them to the floor, in place, so that no wire changes: a
# buffer of their own added some 26 ps there, where about 10 were wanted
# (a trial pick on the SLVT stage's database of run r19_release), and the
# input strips' hold on the copy ports would have paid for it.
# Elsewhere they are split off their net onto a buffer of their own at
# their centroid, the fastest of trim_cells that lifts the earliest of them
# to the floor, as timed here (the new nets carry no parasitics in this
# session). A second round (below) takes the sinks that are still below
# the floor after the swaps onto buffers of their own.
#
# (b) Repeat. A top register's clock pin whose slew at this corner passes
# clock_slew_floor gets a clock repeater half-way from its driver. The
# hold ECO's clock pass leaves registers that reach a port within three
# gates, to keep them in the port skew window; in run r18_release one of
# them, u_clk_div.axi_phase, hung 85.8 um from its driver on an inner net of
# the tree and saw 74.1 ps at TT against the specification's 60 ps (77.3 ps
# at SS on the same layout, where the slew runs above TT). Each repeater's
# shift in arrival is measured here and printed, and sign-off's port skew
# check judges the result.
set flat_skew_limit 100.0
set trim_guard 3.0
set view_gap 7.9
set late_derate 1.05
set swap_flavors {R L}
set trim_cells {BUFx4_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
set clock_slew_floor 56.0
set clock_repeater BUFx4_ASAP7_75t_SL
set scale [$block getDbUnitsPerMicron]

proc clock_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The view's max_clock_tree_path on core_clk, rising, from the slow Liberty.
set view_max ""
foreach lib $::env(MACRO_SLOW_LIBS) {
  if {![regexp {aps_slice_slow\.lib$} $lib]} {
    continue
  }
  set channel [open $lib]
  set text [read $channel]
  close $channel
  regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\);} $text -> view_max
}
if {$view_max eq ""} {
  error "eco port clock: no max_clock_tree_path in the slice's slow view"
}
set slice_pin_latest ""
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == aps_slice" *] -filter "name == core_clk"] {
  set arrival [get_property $pin arrival_max_rise]
  if {$slice_pin_latest eq "" || $arrival > $slice_pin_latest} {
    set slice_pin_latest $arrival
  }
}
if {$slice_pin_latest eq ""} {
  error "eco port clock: no slice core_clk pin"
}
set latest [expr {$slice_pin_latest + $late_derate * $view_max + $view_gap}]
set trim_floor [expr {$latest - $flat_skew_limit + $trim_guard}]
puts [format "ECO port clock: latest slice register estimated at %.1f ps (clock pin %.1f, view %.1f), trim floor %.1f ps" \
  $latest $slice_pin_latest $view_max $trim_floor]

# Earliest of a list of clock pins at this corner.
proc earliest {pins} {
  set values {}
  foreach pin $pins {
    lappend values [get_property $pin arrival_max_rise]
  }
  return [tcl::mathfunc::min {*}$values]
}

# (a) Trim.
set register_pins [clock_register_pins]
set early [dict create]
foreach pin $register_pins {
  if {[get_property $pin arrival_max_rise] < $trim_floor} {
    dict lappend early [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
  }
}
set trims 0
dict for {net_name pins} $early {
  set before [earliest $pins]
  set net [$block findNet $net_name]
  set driver [[$net getFirstOutput] getInst]
  set driver_name [$driver getName]
  set master [[$driver getMaster] getName]
  # A leaf driver changes its threshold voltage in place.
  if {[regexp {^clknet_(leaf_[0-9]+_|[0-9]+_[0-9]+__leaf_)} $net_name]
      && [regexp {^(BUFx[0-9]+f?)_ASAP7_75t_SL$} $master -> size]} {
    set chosen ""
    foreach flavor $swap_flavors {
      replace_cell [get_cells $driver_name] [get_lib_cells ${size}_ASAP7_75t_$flavor]
      set after [earliest $pins]
      set chosen ${size}_ASAP7_75t_$flavor
      if {$after >= $trim_floor} {
        break
      }
    }
    set sinks [lmap pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {get_full_name $pin}]
    puts $list [join [list swap $net_name $driver_name $master $chosen [format %.2f $before] [format %.2f $after] \
      [join $sinks ,]] \t]
    puts [format "ECO port clock: %s on %s from %s to %s, %d early sinks from %.1f to %.1f ps" \
      $driver_name $net_name $master $chosen [llength $pins] $before $after]
    incr trims
    continue
  }
  # Any other net: the early sinks move onto a buffer of their own.
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / double($scale)}]
    set y [expr {$y + $pin_y / double($scale)}]
  }
  set location [list [format %.2f [expr {$x / [llength $pins]}]] [format %.2f [expr {$y / [llength $pins]}]]]
  set name eco_trim_pick_$trims
  insert_buffer -net $net_name -load_pins $pins -buffer_cell [get_lib_cells [lindex $trim_cells 0]] \
    -location $location -buffer_name $name -net_name ${name}_net
  set name [[[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst] getName]
  set chosen ""
  foreach cell $trim_cells {
    replace_cell [get_cells $name] [get_lib_cells $cell]
    set after [earliest $pins]
    set chosen $cell
    if {$after >= $trim_floor} {
      break
    }
  }
  puts $list [join [list trim $net_name $chosen {*}$location [format %.2f $before] [format %.2f $after] \
    [join [lmap pin $pins {get_full_name $pin}] ,]] \t]
  puts [format "ECO port clock: trim %d sinks of %s from %.1f to %.1f ps with %s at (%s, %s) um" \
    [llength $pins] $net_name $before $after $chosen {*}$location]
  incr trims
}

# SECOND ROUND
# What follows, up to the repeaters, is the script's first version, kept as
# the release layout ran it (run r19_release): it sets the same figures,
# estimates the latest slice register again, and moves the sinks that are
# still below the floor after the first round's swaps onto a buffer of
# their own, whatever their net (in that run one register, 0.02 ps below
# the floor). Folding the two rounds into one procedure changes the port
# stage's key, so it waits for the next layout of the top.
#
# (b) Repeat. A top register's clock pin whose slew at this corner passes
# clock_slew_floor gets a clock repeater half-way from its driver. The
# hold ECO's clock pass leaves registers that reach a port within three
# gates, to keep them in the port skew window; in run r18_release one of
# them, u_clk_div.axi_phase, hung 85.8 um from its driver on an inner net of
# the tree and saw 74.1 ps at TT against the specification's 60 ps (77.3 ps
# at SS on the same layout, where the slew runs above TT). Each repeater's
# shift in arrival is measured here and printed, and sign-off's port skew
# check judges the result.
set flat_skew_limit 100.0
set trim_guard 3.0
set view_gap 7.9
set late_derate 1.05
set swap_flavors {R L}
set trim_cells {BUFx4_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
set clock_slew_floor 56.0
set clock_repeater BUFx4_ASAP7_75t_SL
set scale [$block getDbUnitsPerMicron]

proc clock_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The view's max_clock_tree_path on core_clk, rising, from the slow Liberty.
set view_max ""
foreach lib $::env(MACRO_SLOW_LIBS) {
  if {![regexp {aps_slice_slow\.lib$} $lib]} {
    continue
  }
  set channel [open $lib]
  set text [read $channel]
  close $channel
  regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\);} $text -> view_max
}
if {$view_max eq ""} {
  error "eco port clock: no max_clock_tree_path in the slice's slow view"
}
set slice_pin_latest ""
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == aps_slice" *] -filter "name == core_clk"] {
  set arrival [get_property $pin arrival_max_rise]
  if {$slice_pin_latest eq "" || $arrival > $slice_pin_latest} {
    set slice_pin_latest $arrival
  }
}
if {$slice_pin_latest eq ""} {
  error "eco port clock: no slice core_clk pin"
}
set latest [expr {$slice_pin_latest + $late_derate * $view_max + $view_gap}]
set trim_floor [expr {$latest - $flat_skew_limit + $trim_guard}]
puts [format "ECO port clock: latest slice register estimated at %.1f ps (clock pin %.1f, view %.1f), trim floor %.1f ps" \
  $latest $slice_pin_latest $view_max $trim_floor]

# Earliest of a list of clock pins at this corner.
proc earliest {pins} {
  set values {}
  foreach pin $pins {
    lappend values [get_property $pin arrival_max_rise]
  }
  return [tcl::mathfunc::min {*}$values]
}

# (a) Trim.
set register_pins [clock_register_pins]
set early [dict create]
foreach pin $register_pins {
  if {[get_property $pin arrival_max_rise] < $trim_floor} {
    dict lappend early [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
  }
}
set trims 0
dict for {net_name pins} $early {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / double($scale)}]
    set y [expr {$y + $pin_y / double($scale)}]
  }
  set location [list [format %.2f [expr {$x / [llength $pins]}]] [format %.2f [expr {$y / [llength $pins]}]]]
  set before [earliest $pins]
  set name eco_trim_pick_$trims
  insert_buffer -net $net_name -load_pins $pins -buffer_cell [get_lib_cells [lindex $trim_cells 0]] \
    -location $location -buffer_name $name -net_name ${name}_net
  set name [[[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst] getName]
  set chosen ""
  foreach cell $trim_cells {
    replace_cell [get_cells $name] [get_lib_cells $cell]
    set after [earliest $pins]
    set chosen $cell
    if {$after >= $trim_floor} {
      break
    }
  }
  puts $list [join [list trim $net_name $chosen {*}$location [format %.2f $before] [format %.2f $after] \
    [join [lmap pin $pins {get_full_name $pin}] ,]] \t]
  puts [format "ECO port clock: trim %d sinks of %s from %.1f to %.1f ps with %s at (%s, %s) um" \
    [llength $pins] $net_name $before $after $chosen {*}$location]
  incr trims
}

# (b) Repeat.
set repeats 0
foreach pin $register_pins {
  set slew [get_property $pin slew_max_rise]
  if {$slew <= $clock_slew_floor} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "eco port clock: [get_full_name $pin] at $slew ps of clock slew has no cell driver"
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [$iterm getAvgXY] found x y
  set location [list [format %.2f [expr {($driver_x + $x) / 2.0 / $scale}]] [format %.2f [expr {($driver_y + $y) / 2.0 / $scale}]]]
  set arrival [get_property $pin arrival_max_rise]
  set name eco_repeat_pick_$repeats
  insert_buffer -net [$net getName] -load_pins $pin -buffer_cell [get_lib_cells $clock_repeater] \
    -location $location -buffer_name $name -net_name ${name}_net
  puts $list [join [list repeat [$net getName] $clock_repeater {*}$location [get_full_name $pin]] \t]
  puts [format "ECO port clock: repeater for %s (%.1f ps of slew) at (%s, %s) um, arrival %.1f to %.1f ps as timed here" \
    [get_full_name $pin] $slew {*}$location $arrival [get_property $pin arrival_max_rise]]
  incr repeats
}
puts "ECO port clock: $trims trims, $repeats repeaters"
