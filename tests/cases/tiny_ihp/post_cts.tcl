# Post-tree timing repair
# Port delays count from the mean register arrival, which exists only once the tree is built, so the constraints are read again here before repair.
set ::clock_tree_built 1
read_sdc $::env(TINY_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
