# Pompano-RTX sign-off configuration
include = "signoff/pompano_rtx.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/pompano_rtx/base/1_2_yosys.v"
odb = "build/flow/results/asap7/pompano_rtx/base/6_final.odb"
gds = "build/flow/results/asap7/pompano_rtx/base/6_final.gds"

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

[power]
workload = "test=workload"
