# Post-tree constraints and repair

# Read the constraints again now that the tree is built, so that port budgets
# count from the propagated arrival
set ::clock_tree_built 1
source $::env(BLOCK_SDC)

# Repair every failing endpoint
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
