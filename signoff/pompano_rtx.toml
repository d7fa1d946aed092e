# Pompano-RTX sign-off configuration
include = "signoff/pompano_rtx.limits.toml"
design = "design.json"
patience = 4

# The flow variant whose results are judged (make's FLOW_VARIANT)
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/pompano_rtx/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/pompano_rtx/$variant/6_final.odb"
gds = "build/flow/results/asap7/pompano_rtx/$variant/6_final.gds"

# Modes, main mode first
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/capture.sdc"]

# OCC capture pulses, on the RTL only
# A shift pulse moves the scan chains of the final netlist and so the counters that this run reads, so it stays out
# of the gate-level runs. It counts for coverage and mutants.
[[extra_bench]]
top = "pompano_rtx_tb"
files = ["model/pompano_rtx_model.sv", "tb/pompano_rtx_tb.sv"]
plusargs = ["+test=occ_capture"]

# SRAM models: the kit's fakeram models OR their writes and the fakeregfile model has other ports
[[macro]]
name = "fakeram_256x64"
model = ["model/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/sram/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/sram/fakeregfile_128x64.sv"]

# Scan is added in the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chain stitching and clock-gate test enables are added by the flow after synthesis"

# Reserved fields at the ports
[[allow]]
what = "constant_output"
names = ["tx_loss_data[0]", "tx_loss_data[1]", "tx_loss_data[2]"]
reason = "the three reserved bits of a loss request are zero (specification, Formats)"

[[allow]]
what = "unread_input"
names = ["ack_data[0]", "ack_data[1]", "ack_data[2]", "ack_data[3]", "ack_data[4]", "ack_data[5]"]
reason = "the six reserved bits of an acknowledgment are ignored (specification, Formats)"

# Reset pins
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_tx_n", "rst_ring_n"]
to = ["u_reset_*.stage1"]
reason = "each reset pin enters only the first flop of a reset_sync in every domain that it clears"

[[crossing]]
scheme = "reset"
modes = ["shift", "capture"]
from = ["rst_core_n", "rst_tx_n", "rst_ring_n"]
to = ["u_reset_*.stage1"]
reason = "the reset synchronizers have no test bypass, so in test modes the pins still reach only their first flops, clocked by scan_clk or the capture burst"

# Level synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["core_ready", "tx_alive"]
to = ["u_core_ready_sync.stage1", "u_tx_ready_sync.stage1"]
reason = "core ready and tx alive are flop levels that change only around a reset, each taken by a sync_2ff in the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_send_fifo.wr_*_q", "u_send_fifo.rd_*_q", "u_loss_fifo.wr_*_q", "u_loss_fifo.rd_*_q"]
to = ["u_send_fifo.g_wr_sync[*].u_sync.stage1", "u_send_fifo.g_rd_sync[*].u_sync.stage1", "u_loss_fifo.g_wr_sync[*].u_sync.stage1", "u_loss_fifo.g_rd_sync[*].u_sync.stage1"]
reason = "Gray-coded FIFO pointers from flops, one sync_2ff per bit. The top bit of a Gray pointer equals that of its binary count, and synthesis keeps one flop of the pair under either name"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_ring.request_q", "u_reg_ring.acknowledge_q"]
to = ["u_reg_ring.u_request_sync.stage1", "u_reg_ring.u_acknowledge_sync.stage1"]
reason = "four-phase request and acknowledge of the register ring, each a flop level into a sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_occ_*.arm_q", "u_occ_*.u_pll_select_sync.q"]
to = ["u_occ_*.u_trigger_sync.stage1", "u_occ_*.u_scan_select_sync.stage1"]
reason = "the OCC's capture trigger and PLL-side select, flop levels into its own sync_2ff. Synthesis merges the two OCCs' equal arm_q flops into one that feeds both trigger synchronizers"

# Held data and FIFO words
[[crossing]]
scheme = "qualified"
from = ["u_reg_ring.request_command_q", "u_reg_ring.request_register_q", "u_reg_ring.request_data_q"]
to = ["u_reg_ring.core_op_q", "u_reg_ring.core_command_bad_q", "u_reg_ring.core_register_q", "u_reg_ring.core_data_q"]
reason = "the ring node holds the request frame from before it raises request_q until the acknowledge returns, and the core takes it only on access_start, which follows u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_ring.response_error_q", "u_reg_ring.response_value_q"]
to = ["u_reg_ring.answer_error_q", "u_reg_ring.answer_value_q"]
reason = "the core loads the response on the edge that raises acknowledge_q and holds it until the request falls, and the ring node takes it in NODE_REQUEST only on the output of u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_send_fifo.storage"]
to = ["u_send_unit.queue_event", "u_send_unit.read_seq", "u_send_unit.send_rd_conn"]
reason = "a FIFO word is written before the write pointer that shows it, and either queue entry, and the connection-table read address (read_conn, named send_rd_conn in the netlist, and read_seq) through head_next, loads it only on send_fifo_pop, while the synchronized copy of that pointer says not empty"

[[crossing]]
scheme = "qualified"
from = ["u_loss_fifo.storage"]
to = ["u_tx_port.loss_spare_q", "u_tx_port.tx_loss_data"]
reason = "a FIFO word is written before the write pointer that shows it, and the spare entry and the output register load it only on loss_rd_en, while the synchronized copy of that pointer says not empty"

# Scan outputs outside shift
[[crossing]]
scheme = "other"
modes = ["func", "capture"]
from = ["*"]
to = ["scan_out"]
reason = "the last flop of each chain drives its scan_out port, which the tester samples only in shift, so in func and capture the port carries no data"

[power]
workload = "test=workload"

# IR feed points: a 40 um bump array, VDD and VSS alternating, each bump over the nearest M9 strap of its rail with
# three points under its 16 um pad. Generated by scripts/bump_sources.py (--output) from the floorplan database; run it again
# if the die or the grid changes.
sources.VDD = [["M9", 32.360, 25.070], ["M9", 32.360, 32.070], ["M9", 32.360, 39.070], ["M9", 32.360, 105.070], ["M9", 32.360, 112.070], ["M9", 32.360, 119.070], ["M9", 75.560, 65.070], ["M9", 75.560, 72.070], ["M9", 75.560, 79.070], ["M9", 75.560, 145.070], ["M9", 75.560, 152.070], ["M9", 75.560, 159.070], ["M9", 118.760, 25.070], ["M9", 118.760, 32.070], ["M9", 118.760, 39.070], ["M9", 118.760, 105.070], ["M9", 118.760, 112.070], ["M9", 118.760, 119.070], ["M9", 161.960, 65.070], ["M9", 161.960, 72.070], ["M9", 161.960, 79.070], ["M9", 161.960, 145.070], ["M9", 161.960, 152.070], ["M9", 161.960, 159.070], ["M9", 194.360, 25.070], ["M9", 194.360, 32.070], ["M9", 194.360, 39.070], ["M9", 194.360, 105.070], ["M9", 194.360, 112.070], ["M9", 194.360, 119.070], ["M9", 237.560, 65.070], ["M9", 237.560, 72.070], ["M9", 237.560, 79.070], ["M9", 237.560, 145.070], ["M9", 237.560, 152.070], ["M9", 237.560, 159.070]]
sources.VSS = [["M9", 39.960, 65.070], ["M9", 39.960, 72.070], ["M9", 39.960, 79.070], ["M9", 39.960, 145.070], ["M9", 39.960, 152.070], ["M9", 39.960, 159.070], ["M9", 72.360, 25.070], ["M9", 72.360, 32.070], ["M9", 72.360, 39.070], ["M9", 72.360, 105.070], ["M9", 72.360, 112.070], ["M9", 72.360, 119.070], ["M9", 115.560, 65.070], ["M9", 115.560, 72.070], ["M9", 115.560, 79.070], ["M9", 115.560, 145.070], ["M9", 115.560, 152.070], ["M9", 115.560, 159.070], ["M9", 158.760, 25.070], ["M9", 158.760, 32.070], ["M9", 158.760, 39.070], ["M9", 158.760, 105.070], ["M9", 158.760, 112.070], ["M9", 158.760, 119.070], ["M9", 201.960, 65.070], ["M9", 201.960, 72.070], ["M9", 201.960, 79.070], ["M9", 201.960, 145.070], ["M9", 201.960, 152.070], ["M9", 201.960, 159.070], ["M9", 234.360, 25.070], ["M9", 234.360, 32.070], ["M9", 234.360, 39.070], ["M9", 234.360, 105.070], ["M9", 234.360, 112.070], ["M9", 234.360, 119.070]]
