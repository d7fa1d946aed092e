# After global placement

# Connect the supplies of the port buffers that placement has just added
global_connect

# Move the OCCs beside their clock pins
source $::env(POMPANO_FLOW_DIR)/scripts/occ_place.tcl
