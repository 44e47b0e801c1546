include = "signoff/clu.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/clu/synth/clu.v"
def = "build/clu/final/clu.def"
gds = "build/clu/final/clu.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/clu_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/clu_scan_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# POWER
[power]
mode = "func"
workload = "test=workload"

# SCAN AND TEST-MODE PORT BUDGETS
# The specification gives no budget for the scan ports or for the streams in shift. The tester takes 45% of
# the 10 ns shift period each way, as on APB, and the streams keep their functional budgets in shift.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["scan_in*"]
modes = ["scan_shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["scan_shift"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["cell_*"]
modes = ["scan_shift"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = ["rec_*"]
modes = ["scan_shift"]
output_ns = [0.0, 0.470]
