# Clock domain crossings and reset pins

# Bound the paths from clk_tx and clk_ring into clk_core to 1 ns of data path. They are the send FIFO write pointer
# and the tx-alive and register-ring handshakes, all through Gray code or two-flop synchronizers, which need the
# bound rather than a cycle relation between asynchronous clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks {clk_tx clk_ring}] -to [get_clocks clk_core]

# Drop hold on the paths into clk_core, because a synchronizer samples them at any phase
set_false_path -hold -from [get_clocks {clk_tx clk_ring}] -to [get_clocks clk_core]

# Bound the paths out of clk_core in the same way: the loss FIFO write pointer, core ready and the register-ring
# acknowledge, each into a synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks {clk_tx clk_ring}]

# Drop hold on the paths out of clk_core, because the synchronizers absorb any arrival
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_tx clk_ring}]

# Reference each reset pin to the clock of its own domain
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_tx [get_ports rst_tx_n]
set_input_delay 0 -clock clk_ring [get_ports rst_ring_n]

# Bound the reset pins like crossings. They are asynchronous at the pins and each reaches only the first stage of
# reset synchronizers, in its own domain and in the other one, so 1 ns of wire is all they need.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_tx_n rst_ring_n}]

# Drop hold on the reset pins, because the synchronizers sample them at any phase
set_false_path -hold -from [get_ports {rst_core_n rst_tx_n rst_ring_n}]
