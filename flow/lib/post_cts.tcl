# Port delays count from the mean register arrival once the tree is built,
# so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
