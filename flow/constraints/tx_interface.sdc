# Transmit scheduler interface

# Time against the clk_tx pin, which the scheduler's registers share
set tx_inputs [get_ports {tx_send_valid tx_send_data[*] tx_loss_ready}]
set tx_outputs [get_ports {tx_send_ready tx_loss_valid tx_loss_data[*]}]

set_input_delay -clock clk_tx -max 650 $tx_inputs
set_input_delay -clock clk_tx -min 100 $tx_inputs
set_output_delay -clock clk_tx -max 650 $tx_outputs
set_output_delay -clock clk_tx -min 100 $tx_outputs
