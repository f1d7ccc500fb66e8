# Port budgets after the clock tree
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

# Repair against the budgets that now follow the tree
repair_timing_helper
detailed_placement
check_placement -verbose
