# OUTLINE
set target(die_aspect) 1.3                ;# width over height
set target(die_aspect_tolerance) 0.02     ;# relative, for rounding to rows and tracks

# The outline holds the routed cells, taps and macros at 52%. The routed layout of 2026-12-20 (commit 56876ee)
# measured the growth from the placed scan netlist to the routed block: 51.48% placed, 51.98% routed, so the
# clock tree and the hold buffers added 0.50 points. The placed design is held to 52% less that growth.
set target(routed_utilization_pct) 52.0
set target(placed_utilization_pct) 51.5
# The second revision keeps that outline and may add 300 cells. Its 114 cells averaged 0.125 um2 (run of
# 2026-12-20), so 300 such cells add 0.09 points.
set target(late_change_config) signoff/clu_eco.toml
set target(late_change_utilization_pct) 52.1
# The low-power derivative fits the second revision's slot, and keeps its bound. Its 26 gates and 64 small leaf
# buffers take about 0.05 points.
set target(derivative_config) signoff/clu_lp.toml
# The 1 GHz speed grade fits the same slot under the same bound.
set target(speed_grade_config) signoff/clu_fast.toml
set target(srams) 10

# MACROS
# The fakeram pins lie on one vertical edge in M4, so the macros are never turned by 90 degrees.
set target(macro_orients) {R0 MY MX R180}
set target(table_master) fakeram7_64x256
set target(table_zone_um) 170.0           ;# tables stand within this distance of the west core edge
set target(flush_tolerance_um) 0.27       ;# one row, for snapping to the row grid
set target(default_halo_um) 1.0           ;# keep-out where neither the DEF nor the settings give one

# PINS
# Each port goes to the edge that faces its neighbour. The first matching pattern wins.
set target(pin_sides) {
    clk      corner
    rst_n    corner
    cell_*   west
    rec_*    east
    scan_*   south
    p*       south
}
set target(corner_distance_um) 20.0       ;# clock and reset within this distance of the north-east corner
set target(pin_edge_tolerance_um) 0.5     ;# a pin shape this close to the die edge is on it

# SCAN
set target(scan_chains) 16
set target(scan_chain_max) 500
set target(scan_chain_clocks) {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 clk 8 clk 9 clk 10 clk 11 clk 12 clk 13 clk 14 clk 15 pclk}
set target(scan_enable_port) scan_en
# A chain must not end on the first stage of a synchronizer, which would then drive the scan output.
set target(sync_first_stage) {*_sync*stage1*}

# ROUTING
set target(top_routing_layer) 7           ;# signals and clocks on M1 to M7

# CELLS AND CLOCKS
set target(planned_cells) 50000
set target(limits_file) signoff/clu.limits.toml   ;# its 'cells' entry is the locked ceiling
set target(slvt_share_pct) 32.0
set target(insertion_delay_ps) 350.0      ;# the router and the merger are matched to this
set target(clock_skew_ps) 80.0            ;# over every sink, the macros' clock pins included

# LATE CHANGE
# Room that the window strobe's path to each tile gate leaves for the late change's enable: one two-input
# gate (about 40 ps at the slow corner) and the wire from the all-clear register, with the rest for the
# buffers that the change may need.
set target(window_register) u_sequencer.window_en*
set target(all_clear_register) u_label_array.all_clear_q*
set target(tile_gate_enables) u_label_array.g_tile_row*.g_tile*.u_gate.u_icg/ENA
set target(tile_gates) 24
set target(gate_enable_allowance_ps) 150.0
