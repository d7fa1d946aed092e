# At-speed capture mode

source flow/constraints/clocks.sdc

# Hold the test mode, so that the OCCs pass their two-pulse PLL bursts and the ring registers see scan_clk
set_case_analysis 1 [get_ports scan_mode]

# Select the functional data of every scan flop and close the OCC scan gates
set_case_analysis 0 [get_ports scan_en]

# Cut scan_clk at the OCC scan gates. The constants above already close them for timing, but check_setup traces
# clocks through constant pins and would count two clocks on every register.
set_disable_timing -from A -to Y [get_cells {u_occ_core.u_scan_gate u_occ_tx.u_scan_gate}]

# Cut clk_ring at the ring test mux for the same reason
set_disable_timing -from A1 -to Y [get_cells u_ring_clock_mux.u_mux]

# Port budgets
source /opt/signoff/sdc.tcl
set ring_clock scan_clk
source flow/constraints/tx_interface.sdc
source flow/constraints/ack_interface.sdc
source flow/constraints/ring_interface.sdc
source flow/constraints/scan_interface.sdc

source flow/constraints/crossings.sdc
source flow/constraints/test_crossings.sdc
