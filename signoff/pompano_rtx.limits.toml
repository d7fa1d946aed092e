# Pompano-RTX sign-off limits, from the specification

kind = "block"
kit = "asap7"

# Planned size: a ceiling of twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for IR analysis, at full activity: 3 mW per 256x64 or 128x64 macro, 2 mW per 256x32 macro.
# The power check adds macro_mw to what each macro's Liberty view already gives. At 900 MHz the views' clock pins
# alone give 2.42 mW per clock pin (1.345 pJ per edge) and 0.13 mW of leakage, so a 256x64 bank needs 0.5 mW more to
# reach 3 mW. The 128x64 (two clock pins, 4.97 mW) and the 256x32 (2.55 mW) are above their figures without any, so
# they have no entry, because the check takes no entry of zero.
[power]
macro_mw.fakeram_256x64 = 0.5

# Clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func", "capture"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk_tx"
modes = ["func", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.033]

# Transmit scheduler, west edge, timed against the clock pin
[[timing.port]]
name = "tx_*"
modes = ["func", "capture"]
input_ns = [0.1, 0.65]
output_ns = [0.1, 0.65]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Acknowledgments, north edge
[[timing.port]]
name = "ack_*"
modes = ["func", "capture"]
input_ns = [0.1, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Register ring, south edge
[[timing.port]]
name = "ring_*"
modes = ["func", "capture"]
input_ns = [0.1, 4.0]
output_ns = [0.1, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan shift: scan ports and every other timed port, south edge budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.1, 4.0]
output_ns = [0.1, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Clocks, resets and static test controls
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Sustained rates from the top-level workload
[[goal]]
figure = "bench_send_interval_milli"
max = 2000

[[goal]]
figure = "bench_ack_interval_milli"
max = 2000

[[goal]]
figure = "bench_drain_interval_milli"
max = 1000

# Outline set at RTL freeze: 53% utilization of 12,251 um2 of cells and 13,202 um2 of macros at 1.5:1 gives a core
# of 269.784 x 179.82 um, and 2.16 um margins a die of 274.104 x 184.14 um
[[goal]]
figure = "die_area_um2"
max = 50500
