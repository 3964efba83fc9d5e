# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]

# test_mode is 1 in shift, so the axi_clk gate passes every core_clk pulse to
# the AXI4-Lite side and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]

# RESETS
# The tester holds rst_core_n and rst_axi_n inactive (high) while it shifts,
# so they are constants in this mode. With the synchronizers bypassed, a
# changing reset port would reach the synchronous reset of every strip
# register in one path, which the longest maximum delay allowed (941 ps)
# does not cover.
set_case_analysis 1 [get_ports {rst_core_n rst_axi_n}]

source constraints/electrical.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set clocked_inputs [get_ports -filter "direction == input" {wk* pt* aps* axi_* scan_*}]
set_input_delay {*}$core -max 4000 $clocked_inputs
set_input_delay {*}$core -min 0 $clocked_inputs
set_output_delay {*}$core -max 4000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
