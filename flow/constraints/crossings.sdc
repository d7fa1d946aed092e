# Clock domain crossings and reset pins

# Bound the paths into clk_core from clk_tx, clk_ring and scan_clk to 1 ns of data path. They are the send FIFO
# write pointer, the tx-alive and register-ring handshakes and the OCC A trigger and select, all through Gray code or
# two-flop synchronizers, which need the bound rather than a cycle relation between asynchronous clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks {clk_tx clk_ring scan_clk}] -to [get_clocks clk_core]

# Drop hold on the paths into clk_core, because a synchronizer samples them at any phase
set_false_path -hold -from [get_clocks {clk_tx clk_ring scan_clk}] -to [get_clocks clk_core]

# Bound the paths out of clk_core in the same way: the loss FIFO write pointer, core ready, the register-ring
# acknowledge and the OCC A select, each into a synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks {clk_tx clk_ring scan_clk}]

# Drop hold on the paths out of clk_core, because the synchronizers absorb any arrival
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_tx clk_ring scan_clk}]

# Bound the OCC B select from clk_tx into its scan_clk synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_tx] -to [get_clocks scan_clk]

# Bound the OCC B trigger and select from scan_clk into their clk_tx synchronizers
set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_tx]

# Drop hold on the OCC B select, because its synchronizer absorbs any arrival
set_false_path -hold -from [get_clocks clk_tx] -to [get_clocks scan_clk]

# Drop hold on the OCC B trigger and select, because their synchronizers absorb any arrival
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_tx]

# Bound the register-ring chain's scan input in the functional mode, where its flops run on clk_ring and the
# port is static
set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_ring]

# Bound the register-ring chain's scan output in the functional mode in the same way
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks scan_clk]

# Drop hold on the register-ring chain's scan input, because the port is static while scan_en is low
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_ring]

# Drop hold on the register-ring chain's scan output, because the port is static while scan_en is low
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks scan_clk]

# Reference each reset pin to the clock of its own domain
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_tx [get_ports rst_tx_n]
set_input_delay 0 -clock clk_ring [get_ports rst_ring_n]

# Bound the reset pins like crossings. They are asynchronous at the pins and each reaches only the first stage of
# reset synchronizers, in its own domain and in the other one, so 1 ns of wire is all they need.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_tx_n rst_ring_n}]

# Drop hold on the reset pins, because the synchronizers sample them at any phase
set_false_path -hold -from [get_ports {rst_core_n rst_tx_n rst_ring_n}]
