# Register ring interface

# The ring ports follow the clock of the ring registers, which the mode sets in ring_clock
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set ring_reference [at_mean_arrival $ring_clock]

set_input_delay {*}$ring_reference -max 4000 $ring_inputs
set_input_delay {*}$ring_reference -min 100 $ring_inputs
set_output_delay {*}$ring_reference -max 4000 $ring_outputs
set_output_delay {*}$ring_reference -min 100 $ring_outputs
