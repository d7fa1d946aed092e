# Timing repair after the clock tree

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(POMPANO_FLOW_SDC)
estimate_parasitics -placement

# Repair setup and hold at both corners, then legalize the new cells
repair_timing_helper
detailed_placement
check_placement -verbose
