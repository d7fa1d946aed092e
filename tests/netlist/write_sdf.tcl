# SDF of a netlist or layout database at one corner

suppress_message STA 1212

# Read the cells of one corner only
# With two corners loaded, write_sdf gives the fast view the slow delays.
foreach liberty $::env(SDF_LIBERTY) {
  read_liberty $liberty
}

# Read the design
if {[info exists ::env(SDF_DATABASE)]} {
  read_db $::env(SDF_DATABASE)
} else {
  foreach lef $::env(SDF_LEF) {
    read_lef $lef
  }
  read_verilog $::env(SDF_NETLIST)
  link_design $::env(SDF_TOP)
}

# Define the clocks and propagate them through the tree
# The clocks come without any mode's case analysis, which would leave the switched OCC arcs without delays.
if {[info exists ::env(SDF_DATABASE)]} {
  set ::clock_tree_built 1
  source $::env(SDF_CLOCKS)
} else {
  foreach port [get_ports $::env(SDF_CLOCK_PORTS)] {
    create_clock -name [get_name $port] -period 1000 $port
  }
  set_propagated_clock [all_clocks]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 10 [all_outputs]
}

# Load the wires
if {[info exists ::env(SDF_SPEF)]} {
  puts "Reading parasitics from $::env(SDF_SPEF)"
  read_spef $::env(SDF_SPEF)
} elseif {[info exists ::env(SDF_DATABASE)]} {
  puts "Estimating parasitics from placement"
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  puts "No parasitics: cell delays from pin loads only"
}

write_sdf -divider . -digits 3 $::env(SDF_OUT)
puts "Wrote $::env(SDF_OUT)"
