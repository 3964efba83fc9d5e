# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]

# test_mode is 1 in shift, so the aps_clk_div mux passes core_clk to the AXI4-Lite side
# and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]

source constraints/electrical.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set resets [get_ports {rst_core_n rst_axi_n}]
set clocked_inputs [get_ports -filter "direction == input" {wk* pt* aps* axi_* scan_*}]
set_input_delay {*}$core -max 4000 $clocked_inputs
set_input_delay {*}$core -min 0 $clocked_inputs
set_output_delay {*}$core -max 4000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# RESETS
# rst_core_n and rst_axi_n stay asynchronous inputs, so their paths get the
# functional one-period bound and no hold check.
set_max_delay -ignore_clock_latency -from $resets 941
set_false_path -hold -from $resets
