# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]

# Ideal clocks until the flow has built the tree and set clock_tree_built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Shift holds scan_en high: every clock gate is open and the SRAM strobes are forced off.
set_case_analysis 1 [get_ports scan_en]

# PORTS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 5 [all_inputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have only a typical view, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

source /opt/signoff/sdc.tcl

# CELL STREAM
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 530 [get_ports {cell_valid cell_first cell_region* cell_data*}]
set_input_delay {*}$outside -min 0 [get_ports {cell_valid cell_first cell_region* cell_data*}]

# RECORD STREAM
set_output_delay {*}$outside -max 470 [get_ports rec_*]
set_output_delay {*}$outside -min 0 [get_ports rec_*]

# SCAN CHAINS ON CLK
# Chains 0 to 14 shift on clk and chain 15 on pclk. The tester takes 45% of the period each way, as on APB.
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$outside -max 4500 $clk_scan_in
set_input_delay {*}$outside -min 0 $clk_scan_in
set_output_delay {*}$outside -max 4500 $clk_scan_out
set_output_delay {*}$outside -min 0 $clk_scan_out

# APB
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 4500 [get_ports {psel penable pwrite paddr* pwdata*}]
set_input_delay {*}$outside -min 0 [get_ports {psel penable pwrite paddr* pwdata*}]
set_output_delay {*}$outside -max 4500 [get_ports {prdata* pready pslverr}]
set_output_delay {*}$outside -min 0 [get_ports {prdata* pready pslverr}]

# SCAN CHAIN ON PCLK
set_input_delay {*}$outside -max 4500 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 4500 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# CROSSINGS
# The functional clk period in ps. Runs of the 1 GHz speed grade set CLK_PERIOD_PS to 1000.
if {[info exists CLK_PERIOD_PS]} {
    set clk_period $CLK_PERIOD_PS
} elseif {[info exists ::env(CLK_PERIOD_PS)]} {
    set clk_period $::env(CLK_PERIOD_PS)
} else {
    set clk_period 1176
}
# The clocks are asynchronous. Every crossing path is held to one functional clk period of data path delay,
# as in func, and has no hold check: single bits enter two-flop synchronizers, and multi-bit
# values are held stable while the synchronized level that qualifies them is up.

# APB TO CORE
set request [get_cells -hierarchical u_apb_bridge.bus_req*]
set request_first [get_cells -hierarchical u_regs.*_sync.stage1*]
set request_held [get_cells -hierarchical {u_apb_bridge.bus_addr* u_apb_bridge.bus_write* u_apb_bridge.bus_wdata*}]
# The request level enters its synchronizer.
set_max_delay $clk_period -ignore_clock_latency -from $request -to $request_first
set_false_path -hold -from $request -to $request_first ;# asynchronous clocks, the synchronizer takes any phase
# Address, write flag and write data are held while the request is up.
set_max_delay $clk_period -ignore_clock_latency -from $request_held -to [get_clocks clk]
set_false_path -hold -from $request_held -to [get_clocks clk] ;# held stable, read only after the request is seen

# CORE TO APB
set answer [get_cells -hierarchical {u_regs.bus_ack* u_regs.bus_ready*}]
set answer_first [get_cells -hierarchical u_apb_bridge.*_sync.stage1*]
set answer_held [get_cells -hierarchical {u_regs.bus_rdata* u_regs.bus_error*}]
# The acknowledge and ready levels enter their synchronizers.
set_max_delay $clk_period -ignore_clock_latency -from $answer -to $answer_first
set_false_path -hold -from $answer -to $answer_first ;# asynchronous clocks, the synchronizer takes any phase
# Read data and error are held while the acknowledge is up.
set_max_delay $clk_period -ignore_clock_latency -from $answer_held -to [get_clocks pclk]
set_false_path -hold -from $answer_held -to [get_clocks pclk] ;# held stable, read only after the acknowledge is seen

# RESETS
# rst_n and presetn are asynchronous and reach only the first stage of their reset synchronizers. The zero
# input delay on the synchronizer's clock only gives the path a start; the bound replaces the clock relation.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set core_reset_first [get_cells -hierarchical u_core_reset_sync.stage1*]
set apb_reset_first [get_cells -hierarchical u_apb_reset_sync.stage1*]
# The core reset pin enters its synchronizer.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_first
set_false_path -hold -from [get_ports rst_n] -to $core_reset_first ;# asynchronous pin, the synchronizer takes any phase
# The APB reset pin enters its synchronizer.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports presetn] -to $apb_reset_first
set_false_path -hold -from [get_ports presetn] -to $apb_reset_first ;# asynchronous pin, the synchronizer takes any phase
