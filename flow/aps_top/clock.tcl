# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival at the port registers, which
# exists only once the tree is built, so the constraints are read again ahead
# of timing repair.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
