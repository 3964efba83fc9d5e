# CLOCK TREE
# clock_trunk.tcl builds the trunk along the spine and one tap a slice
# column. The tree builder works only below the taps' register roots and on
# the divided clock, so the stock flags are repeated here.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/aps_top/clock_trunk.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ARGS = -clk_nets {clk_retime_0 clk_retime_1 clk_retime_2 clk_retime_3 clk_west axi_clk} \
  -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)}
export TRUNK_TREE_DELAY = 280
export TRUNK_TREE_DELAYS = 0 340 1 295 2 220 3 185 west 285

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/aps_top/route.tcl

# Decap cells placed after routing can break spacing to the wires, so the
# rows are filled with plain fillers only.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# FINISHING
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/aps_top/final.tcl
