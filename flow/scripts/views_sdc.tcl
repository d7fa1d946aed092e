# Constraints of one mode for hand-off

set views $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
read_db $::env(VIEWS_ODB)
set design [[ord::get_db_block] getName]

# Load both sign-off corners
# The port budgets name the register nearest the mean clock arrival, and with both corners loaded that register is
# the one that suits both.
define_corners slow fast
foreach corner {slow fast} {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
read_spef -corner slow $views/spef/${design}_ss.spef
read_spef -corner fast $views/spef/${design}_ff.spef

# Read the mode with the tree built
puts "views: $mode constraints"
set ::clock_tree_built 1
read_sdc $::env(POMPANO_FLOW_DIR)/constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Write the constraints
set file $views/sdc/${design}_$mode.sdc
write_sdc -no_timestamp $file
puts "views: $mode constraints written"
