# CLOCKS
create_clock -name core_clk -period 941 [get_ports core_clk]

# test_mode is 0 in functional operation, so the axi_clk gate passes every
# other core_clk pulse and not every one.
set_case_analysis 0 [get_ports test_mode]

# The flow reads this file without SIGNOFF_MODE and leaves scan_en free, so
# that the scan paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # scan_en is 0 in functional operation.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en reaches every scan flop of the die and the slices, further than a
  # core_clk cycle allows. It has to settle within a shift cycle only, which
  # the shift mode checks, so the flow drops its setup check.
  set_false_path -setup -from [get_ports scan_en]
}

# axi_clk is defined on the output of the aps_clk_div clock gate, the one net
# that clocks the AXI4-Lite side. The net is named exactly, because the clock
# tree adds nets whose names end in axi_clk. The gate passes the first of
# every two core_clk pulses, so the clock is high for half a core_clk period.
set axi_clock_pin [get_pins -of_objects [get_nets axi_clk] -filter "direction == output"]
if {[llength $axi_clock_pin] != 1} {
  error "axi_clk: expected one driver of the aps_clk_div output, found [llength $axi_clock_pin]"
}
create_generated_clock -name axi_clk -source [get_ports core_clk] -edges {1 2 5} $axi_clock_pin

# The flow loads the slow and fast corners in one session, and there axi_clk
# takes the slow corner's latency up to its gate at the fast corner too. Its
# hold repair then pads core_clk to axi_clk paths for a miss of over 100 ps
# that does not exist. The flow leaves their hold to sign-off and to the
# hold ECO, which time one corner at a time.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks axi_clk]
}

# With scan_en at 0, as in functional operation, no scan flop takes its SI
# input, so shift paths need setup only within the 10 ns shift cycle, which
# the shift mode checks. The flow drops their setup check at the functional
# period, because scan_en is left free there, and keeps their hold.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set scan_data_pins [get_pins -hierarchical */SI]
  set slice_scan_pins [get_pins -hierarchical */scan_in*]
  set_false_path -setup -to [concat $scan_data_pins $slice_scan_pins [get_ports scan_out*]]
}

# SCAN HOPS BETWEEN SLICES
# Sign-off reads each slice as a macro, and only its leaf pins are named here.
# make flat-timing, where the slices are hierarchical, sets the same exception
# through their pins.
if {[info exists ::env(SIGNOFF_MODE)]} {
  if {![llength [get_cells -filter "ref_name == aps_slice" *]]} {
    error "no aps_slice instance for the scan hop exception"
  }
  set slice_macros [get_cells -filter "ref_name == aps_slice && is_hierarchical == 0" *]
  if {[llength $slice_macros]} {
    set slice_scan_outputs [get_pins -of_objects $slice_macros -filter "name =~ scan_out*"]
    set slice_scan_inputs [get_pins -of_objects $slice_macros -filter "name =~ scan_in*"]
    # The slice's timing view gives scan_in a setup arc without a scan_en
    # condition, so the hop from one slice's scan_out to the next slice's
    # scan_in is timed at 941 ps, from slice 3 to slice 4 across the die. No
    # slice takes scan_in in this mode: scan_en is 0 by the case analysis
    # above, and every load of a slice's scan_in is the SI pin of a scan flop
    # (make scan-inputs-slice traces this on the slice's layout and fails
    # otherwise). The hops' setup is left to the shift mode, their hold stays
    # checked here.
    set_false_path -setup -through $slice_scan_outputs -to $slice_scan_inputs
  }

  # SCAN PORTS
  # With scan_en at 0 no scan flop takes its SI input, and every load of a
  # scan_in port is an SI pin or a slice's scan_in pin (make scan-inputs-top,
  # and make scan-inputs-slice inside the slice). The tester reads scan_out
  # only while it shifts. Both port groups are timed in the shift mode alone.
  # A netlist before scan insertion has neither SI pins nor driven scan ports.
  set scan_data_pins [get_pins -quiet -hierarchical */SI]
  if {[llength $scan_data_pins]} {
    set scan_port_loads $scan_data_pins
    if {[llength $slice_macros]} {
      set scan_port_loads [concat $scan_port_loads \
        [get_pins -of_objects $slice_macros -filter "name =~ scan_in*"]]
    }
    # scan_in ports reach SI pins only, which scan_en at 0 never selects
    set_false_path -from [get_ports scan_in*] -to $scan_port_loads
    # scan_out is read by the tester in the shift mode only
    set_false_path -to [get_ports scan_out*]
  }
}

source constraints/electrical.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]

# COPY PORTS
set copy_inputs [get_ports {wk*_* pt*_* aps*_ready}]
set_input_delay {*}$core -max 490 $copy_inputs
set_input_delay {*}$core -min 0 $copy_inputs

# SELECTED AND APS PORTS
set_output_delay {*}$core -max 420 [get_ports sel*_*]
set_output_delay {*}$core -min 0 [get_ports sel*_*]
set aps_outputs [get_ports {aps*_valid aps*_data*}]
set_output_delay {*}$core -max 375 $aps_outputs
set_output_delay {*}$core -min 0 $aps_outputs

# ALARMS AND AXI PHASE
set_output_delay {*}$core -max 330 [get_ports alarm_*]
set_output_delay {*}$core -min 0 [get_ports alarm_*]
set_output_delay {*}$core -max 420 [get_ports axi_phase]
set_output_delay {*}$core -min 0 [get_ports axi_phase]

# AXI4-LITE
set axi_ports [get_ports {axi_aw* axi_w* axi_b* axi_ar* axi_r*}]
set axi_inputs [get_ports -filter "direction == input" $axi_ports]
set axi_outputs [get_ports -filter "direction == output" $axi_ports]
set_input_delay {*}$axi -max 750 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 750 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# SCAN
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -max 490 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 420 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# RESETS
# rst_core_n and rst_axi_n are asserted asynchronously and released through
# aps_rst_sync, so their paths get a one-period bound and no hold check.
set resets [get_ports {rst_core_n rst_axi_n}]
set_max_delay -ignore_clock_latency -from $resets 941
set_false_path -hold -from $resets
