# Clocks and timing environment

# Create the four clocks
create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name clk_tx -period 1000 [get_ports clk_tx]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

# Give scan_clk the tester's shift waveform, 3 ns high in 10 ns. The long low phase holds the scan_en change and
# leaves the scan-enable tree 3 ns to settle before the next rising edge.
create_clock -name scan_clk -period 10000 -waveform {0 3000} [get_ports scan_clk]

# Set the uncertainty
set_clock_uncertainty -setup 33 [get_clocks {clk_core clk_ring scan_clk}]
set_clock_uncertainty -setup 30 [get_clocks clk_tx]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derate cells and nets for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs twice as much, because their views are typical only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64}]

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]
