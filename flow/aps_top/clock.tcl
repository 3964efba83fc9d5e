# TRUNK CHAINS ON THE TREE
clock_trunk::balance_tree

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival at the port registers, which
# exists only once the tree is built, so the constraints are read again ahead
# of timing repair.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
estimate_parasitics -placement

# DESIGN REPAIR
# The trunk stage moves port registers into their strips after the
# placement's repair, and no later stage repaired slew, capacitance or
# fanout, so that is done here first.
# test_mode is constant in the SDC, and repair_design leaves constant nets
# alone, so its port net and the gates behind it (up to 300 um long) kept a
# 1.27 ns slew. The constant is lifted for this repair only, which times
# nothing.
unset_case_analysis [get_ports test_mode]
repair_design_helper
set_case_analysis 0 [get_ports test_mode]
detailed_placement

# HOLD REPAIR
# The input ports' delays count from one register near the mean arrival,
# whose clock parts from theirs near the root, so that the derates leave
# each input about a tenth of the insertion delay short of hold. The delay
# cells, which the platform keeps out of synthesis, give that delay in
# fewer cells than buffers, and the repair may add buffers for all of them.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_timing_helper -max_buffer_percent 100
detailed_placement
