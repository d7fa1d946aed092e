# Ports in scan shift

# Every data port takes the tester's budget against scan_clk
set shift_inputs [get_ports {
  scan_in[*] tx_send_valid tx_send_data[*] tx_loss_ready ack_valid ack_data[*] ring_in_valid ring_in_data[*]
}]
set shift_outputs [get_ports {scan_out[*] tx_send_ready tx_loss_valid tx_loss_data[*] ring_out_valid ring_out_data[*]}]
set shift_reference [at_mean_arrival scan_clk]

set_input_delay {*}$shift_reference -max 4000 $shift_inputs
set_input_delay {*}$shift_reference -min 100 $shift_inputs
set_output_delay {*}$shift_reference -max 4000 $shift_outputs
set_output_delay {*}$shift_reference -min 100 $shift_outputs

# Count scan_en from the falling edge of scan_clk
# The tester changes scan_en only while scan_clk is low, within the south edge's budget after the fall, so the OCC
# scan gates' clock-gating checks and the scan-enable tree are timed against the low phase.
set_input_delay {*}$shift_reference -clock_fall -max 4000 [get_ports scan_en]
set_input_delay {*}$shift_reference -clock_fall -min 100 [get_ports scan_en]
