# Crossings with scan_clk

# Bound the paths from scan_clk into clk_core: the OCC A trigger and select, and in capture, where the ring
# registers run on scan_clk, the register-ring handshake. Each goes into a synchronizer, so it needs 1 ns of data
# path and no cycle relation.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_core]

# Drop hold on the paths from scan_clk into clk_core, because the synchronizers absorb any arrival
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_core]

# Bound the paths from clk_core into scan_clk in the same way: the OCC A select and, in capture, the register-ring
# handshake
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks scan_clk]

# Drop hold on the paths from clk_core into scan_clk, because the synchronizers absorb any arrival
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks scan_clk]

# Bound the OCC B trigger and select from scan_clk into their clk_tx synchronizers
set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_tx]

# Bound the OCC B select from clk_tx into its scan_clk synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_tx] -to [get_clocks scan_clk]

# Drop hold on the OCC B trigger and select, because their synchronizers absorb any arrival
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_tx]

# Drop hold on the OCC B select, because its synchronizer absorbs any arrival
set_false_path -hold -from [get_clocks clk_tx] -to [get_clocks scan_clk]
