# Acknowledgment interface

set ack_inputs [get_ports {ack_valid ack_data[*]}]
set ack_clock [at_mean_arrival clk_core]

set_input_delay {*}$ack_clock -max 500 $ack_inputs
set_input_delay {*}$ack_clock -min 100 $ack_inputs
