# PORT BUDGETS AFTER THE TREE
# With the tree built, the constraints put every port delay on the register
# nearest the tree's mean arrival, so they are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
