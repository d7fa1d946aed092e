# Constraints before global routing

# Read the flow constraints again, because the stage's SDC comes from write_sdc, which drops the disabled clock-gating
# checks of the OCC scan gates
set ::clock_tree_built 1
read_sdc $::env(POMPANO_FLOW_SDC)
