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

# SETUP REPAIR
# Hold is repaired in the routing stage, on its global routes and with the
# delay cells (route.tcl), once the wires that detour round the slices are
# known: repaired here on the placement's estimate, the copy inputs of
# column 0 got two delay cells a bit where the global routes clocked their
# registers later than this estimate, and the routing stage added more
# (run r5_release and the trials of run p10_top_hold).
repair_timing_helper -setup
detailed_placement
