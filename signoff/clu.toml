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
