# Implementation constraints

source flow/constraints/clocks.sdc

# scan_mode and scan_en stay free, so that the flow sees the PLL clocks and scan_clk on every register and repairs
# the shift paths for hold together with the functional paths. A register's two clocks only meet behind the OCC
# and ring test muxes, so each PLL clock is logically exclusive with scan_clk.
set_clock_groups -logically_exclusive -group [get_clocks clk_core] -group [get_clocks scan_clk]

# Separate clk_tx and scan_clk behind OCC B in the same way
set_clock_groups -logically_exclusive -group [get_clocks clk_tx] -group [get_clocks scan_clk]

# Separate clk_ring and scan_clk behind the ring test mux in the same way
set_clock_groups -logically_exclusive -group [get_clocks clk_ring] -group [get_clocks scan_clk]

# Port budgets of the functional mode, and the scan ports and scan_en as in shift
source /opt/signoff/sdc.tcl
set ring_clock clk_ring
source flow/constraints/tx_interface.sdc
source flow/constraints/ack_interface.sdc
source flow/constraints/ring_interface.sdc

set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set scan_reference [at_mean_arrival scan_clk]
set_input_delay {*}$scan_reference -max 4000 $scan_inputs
set_input_delay {*}$scan_reference -min 100 $scan_inputs
set_output_delay {*}$scan_reference -max 4000 $scan_outputs
set_output_delay {*}$scan_reference -min 100 $scan_outputs

# Count scan_en from the falling edge of scan_clk, as in shift, so that repair closes the scan-enable tree and the
# OCC scan gates' clock-gating checks against the tester's low phase
set_input_delay {*}$scan_reference -clock_fall -max 4000 [get_ports scan_en]
set_input_delay {*}$scan_reference -clock_fall -min 100 [get_ports scan_en]

# scan_mode is static. Reference it to both PLL clocks too, so that the OCC select synchronizers, whose other input
# comes from scan_clk in the exclusive group, keep a constraint.
set_input_delay 0 -clock clk_core [get_ports scan_mode]
set_input_delay 0 -clock clk_tx -add_delay [get_ports scan_mode]

# scan_mode enters the OCCs only through their select synchronizers, and after the tree a zero input delay shows
# a 300 ps hold miss into their first stages that the tester's static pin never has
set_false_path -hold -from [get_ports scan_mode]

# The scan_clk crossings of the modes are left out here: the exclusive groups already separate the registers, and
# those bounds would override the groups on the port paths of registers that see both clocks.
source flow/constraints/crossings.sdc

# Drop the scan_clk paths into D pins that shift mode drops (shift.sdc), so that hold repair spends no buffers on them
set_false_path -from [get_clocks scan_clk] -to [get_pins {
  u_reg_ring.core_op_q*/D u_reg_ring.core_command_bad_q*/D u_reg_ring.core_register_q*/D u_reg_ring.core_data_q*/D
  u_reg_ring.u_request_sync.stage1*/D
  u_send_fifo.g_*_sync*.u_sync.stage1*/D u_loss_fifo.g_*_sync*.u_sync.stage1*/D
  u_core_ready_sync.stage1*/D u_tx_ready_sync.stage1*/D
  u_send_unit.queue_event*/D u_send_unit.read_seq*/D u_send_unit.send_rd_conn*/D
  u_tx_port.loss_spare_q*/D u_tx_port.tx_loss_data*/D
}]
