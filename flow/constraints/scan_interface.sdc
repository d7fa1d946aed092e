# Scan ports outside shift

# Reference the scan ports to the scan_clk pin. With scan_en low the chains carry no data, in func and in capture
# alike, and the tester drives and samples these ports only in shift, where they get the south edge's budget.
set_input_delay 0 -clock scan_clk [get_ports {scan_in[*]}]
set_output_delay 0 -clock scan_clk [get_ports {scan_out[*]}]

# Bound the scan inputs like static inputs, since no flop captures their data outside shift
set_max_delay 1000 -ignore_clock_latency -from [get_ports {scan_in[*]}]

# Bound the scan outputs in the same way, since the tester does not sample them outside shift
set_max_delay 1000 -ignore_clock_latency -to [get_ports {scan_out[*]}]

# Drop hold on the scan inputs, because no flop captures their data outside shift
set_false_path -hold -from [get_ports {scan_in[*]}]

# Drop hold on the scan outputs, because the tester does not sample them outside shift
set_false_path -hold -to [get_ports {scan_out[*]}]
