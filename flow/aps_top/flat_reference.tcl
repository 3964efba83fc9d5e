# FLAT REFERENCE FOR THE COPY INPUTS
# Port budgets count from the mean clock arrival at the registers. For the
# block as integration times it, that mean runs over both levels' registers,
# as make flat-timing takes it. In the top's own sessions a slice is a macro,
# so the SDC's mean runs over the top's registers alone. The input-side strip
# registers are clocked TRUNK_INPUT_ADVANCE ps early (layout.mk), which puts
# the top's mean before the slices' registers: in run r7_top_hold the flat
# mean stood 29.9 ps after the top's at the slow corner, and the aps*_ready
# paths, which the flow had met by 25.8 ps with delay cells for hold, missed
# flat setup by 8.5 ps.
#
# flat_reference_shift gives that difference in ps at the slow corner, from
# this session's clock: the top's registers as the SDC's mean takes them, and
# each slice's registers one mean slice insertion (the slice view session's
# aps_slice_insertion.txt) after its clock pin. The flow's sessions set
# ::input_reference_shift to it before they read the SDC, which adds it to
# the copy inputs' setup budget, so that repair, hold repair and the ECO
# keep the setup that flat timing needs. Sign-off and the views read the SDC
# without it. A session with no slow corner gets 0: the shift touches setup
# only, and the flat fast corner had 152.5 ps of setup in that run.
source /opt/signoff/sdc.tcl

proc flat_reference_shift {} {
  if {![info exists ::env(CORNERS)] || "slow" ni $::env(CORNERS)} {
    puts "Flat reference: no slow corner in this session, shift 0"
    return 0.0
  }
  set insertion_file [open $::env(TRUNK_SLICE_INSERTION)]
  set text [read $insertion_file]
  close $insertion_file
  if {![regexp {register insertion mean ([0-9.]+) ps over ([0-9]+) registers} $text \
      -> slice_insertion slice_registers]} {
    error "flat reference: no register insertion in $::env(TRUNK_SLICE_INSERTION)"
  }
  lassign [::clock_arrival::measure core_clk] name pins means
  if {![dict exists $means slow]} {
    error "flat reference: core_clk has no propagated arrival at its registers"
  }
  set top_registers [dict size $pins]
  set top_mean [sta::time_sta_ui [dict get $means slow]]
  set top_sum [expr {$top_mean * $top_registers}]
  # The slice clock pins, by the same midway latency as the SDC's mean.
  set slice_sum 0.0
  set slices 0
  foreach inst [get_cells -filter "ref_name == aps_slice" *] {
    set pin [get_pins [get_full_name $inst]/core_clk]
    set vertex [lindex [$pin vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $found core_clk slow]} {
      error "flat reference: no slow core_clk arrival at [get_full_name $pin]"
    }
    set pin_arrival [sta::time_sta_ui [dict get $found core_clk slow]]
    set slice_sum [expr {$slice_sum + ($pin_arrival + $slice_insertion) * $slice_registers}]
    incr slices
  }
  if {$slices == 0 || $top_registers < 1000} {
    error "flat reference: $slices slices and $top_registers top registers"
  }
  set flat_mean [expr {($top_sum + $slice_sum) / ($top_registers + $slices * $slice_registers)}]
  set shift [expr {max(0.0, $flat_mean - $top_mean)}]
  puts [format "Flat reference: %.1f ps at the slow corner over %d top and %d x %d slice registers, %.1f ps after the top's mean" \
    $flat_mean $top_registers $slices $slice_registers $shift]
  return [format %.1f $shift]
}
