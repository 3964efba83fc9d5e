# CLOCK TREE
# clock_trunk.tcl builds the trunk along the spine, one tap a slice column
# and a chain a register group, and sets CTS_ARGS itself, so that the tree
# builder works only below the groups' roots and on the gated clock.
# balance_tree in clock.tcl tunes the chains again once the tree stands.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/aps_top/clock_trunk.tcl
# The clock cells are SLVT, as in the slice. With LVT the strips' feeders and
# trees came 60 to 90 ps after their targets with their chains at no stage
# at all (run p8d_top_route, tree stage), so only faster stages can bring
# them into the window, and every path then loses insertion delay alike.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
# The trunk and its chains are BUFx16f stages of about 180 um, evenly spaced
# along the trunk. At the slow corner that stage gave the least delay per um
# on M6 and M7, about 0.4 ps/um in LVT (doc/plan.rst, clock distribution). Their
# nets keep twice the default spacing on M6 and M7, which lowers their
# coupling, and the default width everywhere: the deck's width table takes
# no double width, and the extraction rules hold the default width only.
# Clock wires are estimated as routed, horizontal runs on M6 and vertical
# ones on M7. The tree delays are first guesses, in ps at the slow corner
# from a group's root to its registers (axi: through the axi_clk gate and its
# tree), which only set the chains' stage counts before the tree.
export CLOCK_WIRE_LAYERS = M6 M7
export TRUNK_BUFFER = BUFx16f_ASAP7_75t_SL
export TRUNK_STAGE = 180
export TRUNK_NDR_SPACING = M6 0.064 M7 0.064
export TRUNK_TREE_DELAYS = port 150 west 200 axi 150
# The axi_clk registers are clocked this many ps before the core_clk
# window's mean, so that the crossings between the two clocks see the skew
# of the window and no more.
export TRUNK_AXI_ADVANCE = 0
# The output-side strip registers are clocked this many ps before their
# slice's port registers. On a trial top the strips' groups came 13 to 19 ps
# later at global route than at the tree stage, against 0 to 6 ps for the
# slice pins, and the slice-to-strip hops then needed hold buffers at the
# top (1,292 endpoints). At 10 ps the hops still took 630 hold buffers at
# global route, and at 20 ps 464, with the same setup (run
# r16_top_output_advance).
export TRUNK_OUTPUT_ADVANCE = 20
# The input-side strip registers are clocked this many ps before their
# slice's port registers. Input budgets count from the mean clock arrival
# over all registers, and the hold check takes the early arrival of that
# mean against the late arrival of the capturing register, so that with 5%
# derates a register at the mean is about a tenth of the insertion, some
# 35 ps at the fast corner, short of hold before its own hold time and the
# uncertainty (make input-hold-study on run r5_release: a median of 49.9 ps
# of delay a bit, two delay cells). A register clocked earlier needs less.
# The hop from it into its slice had 57 to 77 ps of hold at the fast corner
# in that run, which pays for the advance. At 35 ps the hold buffers at
# global route rose from 9.55% to 12.60% of cell area (978 more cells),
# because most copy inputs then need a few ps more than one HB4xp67 gives
# (run r18_release, its first attempt).
export TRUNK_INPUT_ADVANCE = 45

# HOLD MARGIN
# The top repairs hold to 5 ps, the slice to 10. At the top the hold paths
# are mostly the copy inputs' port paths, one delay cell each, and sign-off
# read the routed top's fast-corner hold 2.7 ps below the flow's margin in
# run r5_release (+7.3 ps against 10).
export HOLD_SLACK_MARGIN = 5

# ROUTING
# Clock nets route on M6 and M7, as their estimate in the tree stage assumes.
# The slices block M1 to M6, so that only M7 crosses them: with M5 allowed,
# the feeders from the spine to the strips went round the slices through the
# channels on M4 and M5, and the port registers came 100 to 150 ps later
# than the tree stage had balanced them for.
export MIN_CLK_ROUTING_LAYER = M6
# Timing is repaired again on the global routes, whose wires to the strips
# go round the slices through the channels, which the placement's estimate
# draws straight across. On a trial top that took the column reset paths
# from -203.5 ps to met.
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/aps_top/route.tcl

# The rows are filled before detailed routing (decap.tcl), since decap cells
# placed after it can break spacing to the wires. The fill stage then finds
# no gap left.
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/aps_top/decap.tcl
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# FINISHING
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/aps_top/final.tcl
