# CONSTRAINTS WITH THE TREE
# Port delays count from the mean clock arrival at the registers, which exists only once the tree
# is built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
