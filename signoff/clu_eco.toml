include = "signoff/clu.limits.toml"
design = "build/eco/design.json"
patience = 3

# The power workload; -D workload=test=typical measures the typical regions instead.
[vars]
workload = "test=workload"

[files]
synth = "build/eco/synth/clu.v"
def = "build/eco/final/clu.def"
gds = "build/eco/final/clu.gds"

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
workload = "$workload"
# Region traffic only: the run loads all eight noise tables over APB first, which takes nine tenths of it.
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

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

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["rec_data[105]", "rec_data[106]", "rec_data[107]", "rec_data[108]", "rec_data[109]", "rec_data[110]",
         "rec_data[111]", "rec_data[112]", "rec_data[113]", "rec_data[114]", "rec_data[115]", "rec_data[116]",
         "rec_data[117]", "rec_data[118]", "rec_data[119]", "rec_data[120]", "rec_data[121]", "rec_data[122]",
         "rec_data[123]", "rec_data[124]", "rec_data[125]", "rec_data[126]", "rec_data[127]"]
reason = "bits 127 to 105 of the record are reserved as 0 (interface, record stream)"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "APB addresses are word addresses; the byte offset is ignored (interface, APB registers)"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.bus_req", "u_regs.bus_ack", "u_regs.bus_ready"]
reason = "request, acknowledge and ready levels of the APB handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset_sync.stage1"]
reason = "asynchronous core reset pin into its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_apb_reset_sync.stage1"]
reason = "asynchronous APB reset pin into its two-flop reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.bus_addr", "u_apb_bridge.bus_write", "u_apb_bridge.bus_wdata"]
to = ["u_regs.access_addr", "u_regs.access_write", "u_regs.access_wdata"]
reason = "held by the bridge while the request is up; taken only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.bus_rdata", "u_regs.bus_error"]
to = ["u_apb_bridge.prdata", "u_apb_bridge.pslverr"]
reason = "held by the core while the acknowledge is up; taken only once the synchronized acknowledge is seen"

# LATE CHANGE
# The second revision is a script on the first one's routed database. Its clock tree, ports, pins and outline
# stay, and no cell of the first revision moves. The cells removed are the ties of the iteration field, which
# registers now drive, and the AND gate of read-data bit 8 that loses the ID select; new registers hang on
# existing clock leaves.
[frozen]
start = "build/clu/final/clu.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["clu_3728", "clu_3729", "clu_3730", "clu_3731", "clu_3732", "_066960_",
          "u_sequencer.quiet_iteration[0]$_DFFE_PP_", "u_sequencer.quiet_iteration[1]$_DFFE_PP_", "u_sequencer.quiet_iteration[2]$_DFFE_PP_",
          "u_sequencer.quiet_iteration[3]$_DFFE_PP_", "u_sequencer.quiet_iteration[4]$_DFFE_PP_", "u_summer.ctx_iteration[0]$_DFFE_PP_",
          "u_summer.ctx_iteration[1]$_DFFE_PP_", "u_summer.ctx_iteration[2]$_DFFE_PP_", "u_summer.ctx_iteration[3]$_DFFE_PP_",
          "u_summer.ctx_iteration[4]$_DFFE_PP_", "u_summer.rec_iteration[0]$_SDFF_PP0_", "u_summer.rec_iteration[1]$_SDFF_PP0_",
          "u_summer.rec_iteration[2]$_SDFF_PP0_", "u_summer.rec_iteration[3]$_SDFF_PP0_", "u_summer.rec_iteration[4]$_SDFF_PP0_"]
reason = "the late change removes five ties and one gate, and adds fifteen registers on existing clock leaves"

[[goal]]
figure = "late_change_cells"
value = "cells_added + cells_moved"
max = 300
