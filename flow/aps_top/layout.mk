# CLOCK TREE
# clock_trunk.tcl builds the trunk along the spine and one tap a slice
# column. The tree builder works only below the taps' register roots and on
# the divided clock, so the stock flags are repeated here.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/aps_top/clock_trunk.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ARGS = -clk_nets {clk_retime_0 clk_retime_1 clk_retime_2 clk_retime_3 clk_west axi_clk} \
  -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)}
# The trunk and its delay chains are BUFx16f stages of 180 um, estimated on
# M7, which measured 0.40 ps per um at the slow corner against 0.59 for
# BUFx12 stages of 140 um on M5. Tree delays are in ps at the slow corner,
# from each branch's root buffer to its registers (axi: from the divider's
# branch to the axi_clk registers), as measured on the last tree.
export TRUNK_LAYER = M7
export TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export TRUNK_STAGE = 180
export TRUNK_TREE_DELAY = 280
export TRUNK_TREE_DELAYS = 0 320 1 355 2 199 3 187 west 171 axi 336

# ROUTING
# Clock nets route on M5 to M7, so that the trunk's horizontal runs take M6,
# whose resistance is close to that of M7, for which the trunk was sized.
export MIN_CLK_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/aps_top/route.tcl

# Decap cells placed after routing can break spacing to the wires, so the
# rows are filled with plain fillers only.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# FINISHING
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/aps_top/final.tcl
