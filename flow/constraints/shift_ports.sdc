# Ports in scan shift

# Every data port and scan_en take the tester's budget against scan_clk
set shift_inputs [get_ports {
  scan_en scan_in[*] tx_send_valid tx_send_data[*] tx_loss_ready ack_valid ack_data[*] ring_in_valid ring_in_data[*]
}]
set shift_outputs [get_ports {scan_out[*] tx_send_ready tx_loss_valid tx_loss_data[*] ring_out_valid ring_out_data[*]}]
set shift_reference [at_mean_arrival scan_clk]

set_input_delay {*}$shift_reference -max 4000 $shift_inputs
set_input_delay {*}$shift_reference -min 100 $shift_inputs
set_output_delay {*}$shift_reference -max 4000 $shift_outputs
set_output_delay {*}$shift_reference -min 100 $shift_outputs
