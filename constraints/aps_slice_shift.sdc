# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]

source constraints/electrical.sdc

# SRAM and register file views are typical only, so they carry a wider derate.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_32x46 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set shift_inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max 4000 $shift_inputs
# Hold does not depend on the period, so every input keeps the -45 ps of func mode.
set_input_delay {*}$core -min -45 $shift_inputs
set_output_delay {*}$core -max 4000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
