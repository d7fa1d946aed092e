# Constraint session for one SDC

# Read the libraries and the database in the flow's environment
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

# Read the constraints as sign-off does, from the project root
puts "SDC begin $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
puts "SDC end"

# Report what is left untimed
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
puts "CHECK end"
