# SETUP REPAIR AFTER PLACEMENT
# Clocks are still ideal, so only setup is repaired here. Hold waits for the
# tree.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement
