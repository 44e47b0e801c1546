# Oristano-CLU 1 GHz speed grade limits: the low-power derivative's function, outline and power limit at a
# faster core clock, flat block on ASAP7

kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3.0                  # static drop per rail

[routing]
top_layer = "M7"                   # signals on M1 to M7

[power]
macro_mw.fakeram7_64x256 = 2.5     # each SRAM modeled at 2.5 mW when active
macro_mw.fakeram7_128x64 = 2.5
workload = "test=workload"        # power on the workload's region traffic, as for the released revisions
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000                  # 1 GHz speed grade
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 10.0                   # 100 MHz scan shift
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "pclk"
modes = ["func", "scan_shift"]
period_ns = 10.0                   # APB3 at 100 MHz, asynchronous to clk
uncertainty_ns = [0.010, 0.035]

# PORTS
# The router's and merger's budgets are the same times as at 850 MHz, so less of the shorter period is left inside.
[[timing.port]]
name = ["cell_*"]
modes = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = ["rec_*"]
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*"]
modes = ["func", "scan_shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["func", "scan_shift"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# GOALS
[[goal]]
figure = "bench_latency_cycles"    # FIGURE latency_cycles: first cell beat to last record
max = 192

[[goal]]
figure = "bench_region_interval_cycles"   # FIGURE region_interval_cycles: sustained cycles per region
max = 96

# OUTLINE
# RTL freeze: routed cells, taps and macros at 52% utilization in a 1.3 by 1 core (228.852 by 176.04 um),
# with the 1.08 um die margin, give a 231.012 by 178.2 um die.
[[goal]]
figure = "die_area_um2"
max = 41167

# POWER
# At TT on the workload's region traffic at 1 GHz, within the low-power derivative's limit.
[[goal]]
figure = "power_mw"
max = 45.0
