# Scan shift mode

source flow/constraints/clocks.sdc

# Raise clk_tx's setup uncertainty to the common 33 ps, because its own 30 ps holds in func and capture only
set_clock_uncertainty -setup 33 [get_clocks clk_tx]

# Hold the test mode, with scan_en free so that the scan-enable tree and the test enables are timed
set_case_analysis 1 [get_ports scan_mode]

# Close the OCC burst gates, so that every register sees scan_clk alone. Their enables come from PLL-domain flops,
# which case analysis on the ports cannot reach.
set_case_analysis 0 [get_pins {u_occ_core.u_pll_gate.u_icg/ENA u_occ_tx.u_pll_gate.u_icg/ENA}]

# Cut the PLL clocks at the burst gates. The constants above already close them for timing, but check_setup traces
# clocks through constant pins and would count two clocks on every register.
set_disable_timing -from CLK -to GCLK [get_cells {u_occ_core.u_pll_gate.u_icg u_occ_tx.u_pll_gate.u_icg}]

# Cut clk_ring at the ring test mux for the same reason
set_disable_timing -from A1 -to Y [get_cells u_ring_clock_mux.u_mux]

# Drop the crossings into clk_core and clk_tx registers. In shift such a register is clocked only through its OCC's
# scan gate, which is open only while scan_en is high, so every scan_clk edge that reaches it finds SI selected and
# no D pin can capture. The OCC pulse simulation shows that clk_core and clk_tx see no scan_clk edge while scan_en is
# low. Crossings into clk_ring registers stay timed, since the ring mux passes scan_clk whatever scan_en is.
set_false_path -to [get_pins {
  u_reg_ring.core_op_q*/D u_reg_ring.core_command_bad_q*/D u_reg_ring.core_register_q*/D u_reg_ring.core_data_q*/D
  u_reg_ring.u_request_sync.stage1*/D
  u_send_fifo.g_*_sync*.u_sync.stage1*/D u_loss_fifo.g_*_sync*.u_sync.stage1*/D
  u_core_ready_sync.stage1*/D u_tx_ready_sync.stage1*/D
  u_send_unit.queue_event*/D u_send_unit.read_seq*/D u_send_unit.send_rd_conn*/D
  u_tx_port.loss_spare_q*/D u_tx_port.tx_loss_data*/D
}]

# Port budgets
source /opt/signoff/sdc.tcl
source flow/constraints/shift_ports.sdc

source flow/constraints/crossings.sdc
source flow/constraints/test_crossings.sdc
