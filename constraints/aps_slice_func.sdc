# CLOCKS
create_clock -name core_clk -period 941 [get_ports core_clk]

# The flow reads this file without SIGNOFF_MODE and leaves scan_en free, so
# that the scan paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # scan_en is 0 in functional operation.
  set_case_analysis 0 [get_ports scan_en]
}

source constraints/electrical.sdc

# SRAM and register file views are typical only, so they carry a wider derate.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_32x46 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# PORT BUDGETS
# Each slice port is one hop from a top register, counted from the mean clock
# arrival at the slice's port registers. On the south edge the retiming
# register stands in the strip just outside the pin: its clock to output
# (about 55 ps at SS), up to 25 um of wire with one buffer (about 25 ps) and
# 20 ps of local skew make about 100 ps, taken as 150 ps each way. The bridge,
# timebase and alarm registers sit at the west end of the spine, up to 600 um
# of buffered wire (about 270 ps) from the farthest slice, so spine inputs get
# 400 ps and outputs 350 ps. scan_en comes from the top port, timed from the
# clock edge in the flow, over the same distance and gets 350 ps.
# Every input has a minimum of -45 ps, because the top clocks the registers
# that launch into a slice ahead of the slice's mean: the input-side strip
# registers by design, the west registers against the later slices (Slice
# budgets, Minimum input delays).
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# COPY PORTS
set copy_inputs [get_ports {wk_* pt_*}]
set_input_delay {*}$core -max 150 $copy_inputs
set_input_delay {*}$core -min -45 $copy_inputs

# SELECTED AND APS PORTS
set south_outputs [get_ports {sel_* aps_valid aps_data*}]
set_output_delay {*}$core -max 150 $south_outputs
set_output_delay {*}$core -min 0 $south_outputs
set_input_delay {*}$core -max 150 [get_ports aps_ready]
set_input_delay {*}$core -min -45 [get_ports aps_ready]

# CONFIGURATION, TICKS AND RESET
set spine_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata* tick_ms tick_s rst_n}]
set_input_delay {*}$core -max 400 $spine_inputs
set_input_delay {*}$core -min -45 $spine_inputs
set spine_outputs [get_ports {cfg_ack cfg_err cfg_rdata* cfg_ready alm_status*}]
set_output_delay {*}$core -max 350 $spine_outputs
set_output_delay {*}$core -min 0 $spine_outputs

# SCAN
set_input_delay {*}$core -max 350 [get_ports scan_en]
set_input_delay {*}$core -min -45 [get_ports scan_en]
set_input_delay {*}$core -max 400 [get_ports scan_in*]
set_input_delay {*}$core -min -45 [get_ports scan_in*]
set_output_delay {*}$core -max 350 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
