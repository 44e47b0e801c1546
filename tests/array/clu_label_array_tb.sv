`timescale 1ns / 1ps

// Register names inside clu_label_cell
`ifndef CELL_LABEL
`define CELL_LABEL label_q
`endif
`ifndef CELL_CLASS
`define CELL_CLASS class_q
`endif
`ifndef CELL_FLAG
`define CELL_FLAG changed_q
`endif

// Design revision: 1 is the frozen RTL, 2 has the late change to the tile gate enables
`ifndef ARRAY_REVISION
`define ARRAY_REVISION 1
`endif

module clu_label_array_tb;

parameter int ETA_ROWS = 8;
localparam int CELLS = 32 * ETA_ROWS;
localparam int TILES = 4 * ETA_ROWS;
localparam int REVISION = `ARRAY_REVISION;
localparam int MAX_LINES = 4096;
localparam int REPORT_LIMIT = 20;

// CLOCK
logic clk = 1'b0;
always #5 clk = ~clk;

// DUT
// The speed grade's array takes boundary_mode in equal copies, one for each tile column.
`ifdef ARRAY_MODE_COPIES
localparam int MODE_COPIES = `ARRAY_MODE_COPIES;
`else
localparam int MODE_COPIES = 1;
`endif

logic                 rst_n = 1'b0;
logic                 test_en = 1'b0;
logic [1:0]           boundary_mode = 2'd0;
logic                 class_we = 1'b0;
logic [5:0]           class_beat = 6'd0;
logic [7:0]           class_data = 8'd0;
logic                 rank_we = 1'b0;
logic [3:0]           rank_valid = 4'd0;
logic [31:0]          rank_cell = 32'd0;
logic [15:0]          rank_label = 16'd0;
logic                 window_en = 1'b0;
logic                 snapshot = 1'b0;
wire  [CELLS*5-1:0]   snap_label;
wire                  all_clear;

clu_label_array #(
`ifdef ARRAY_MODE_COPIES
    .MODE_COPIES(MODE_COPIES),
`endif
    .ETA_ROWS(ETA_ROWS)
) u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .boundary_mode({MODE_COPIES{boundary_mode}}),
    .class_we(class_we),
    .class_beat(class_beat),
    .class_data(class_data),
    .rank_we(rank_we),
    .rank_valid(rank_valid),
    .rank_cell(rank_cell),
    .rank_label(rank_label),
    .window_en(window_en),
    .snapshot(snapshot),
    .snap_label(snap_label),
    .all_clear(all_clear)
);

// CELL PROBES
wire [4:0] cell_label [0:CELLS-1];
wire [1:0] cell_class [0:CELLS-1];
wire       cell_flag  [0:CELLS-1];

// ARRAY_PORTS_ONLY leaves the cells unread and checks snap_label and all_clear alone.
`ifndef ARRAY_PORTS_ONLY
genvar eta, phi;
generate
    for (eta = 0; eta < ETA_ROWS; eta = eta + 1) begin : g_probe_eta
        for (phi = 0; phi < 32; phi = phi + 1) begin : g_probe_phi
            assign cell_label[32*eta+phi] = u_dut.g_eta[eta].g_phi[phi].u_cell.`CELL_LABEL;
            assign cell_class[32*eta+phi] = u_dut.g_eta[eta].g_phi[phi].u_cell.`CELL_CLASS;
            assign cell_flag[32*eta+phi]  = u_dut.g_eta[eta].g_phi[phi].u_cell.`CELL_FLAG;
        end
    end
endgenerate
`endif

// CLOCK GATE PROBES
// Rising edges of every tile clock and tile snapshot clock, counted without reset and read as differences.
int unsigned tile_edges     [0:TILES-1];
int unsigned snapshot_edges [0:TILES-1];

`ifndef ARRAY_PORTS_ONLY
genvar tile;
generate
    for (tile = 0; tile < TILES; tile = tile + 1) begin : g_gate_probe
        always @(posedge u_dut.tile_clk[tile]) begin
            tile_edges[tile]++;
        end

        always @(posedge u_dut.tile_snapshot_clk[tile]) begin
            snapshot_edges[tile]++;
        end
    end
endgenerate
`endif

// EXPECTED DATA
logic [31:0]         case_config [0:3];
logic [95:0]         stimulus    [0:MAX_LINES-1];
logic [CELLS*8-1:0]  exp_cells   [0:MAX_LINES-1];
logic [CELLS*5-1:0]  exp_snap    [0:MAX_LINES-1];
logic [7:0]          exp_misc    [0:MAX_LINES-1];

string folder;
int lines;
int errors = 0;
int checks = 0;
int gate_checks = 0;
int quiet_cycles = 0;
int busy_cycles = 0;

task automatic report(input string text);
    errors++;
    if (errors <= REPORT_LIMIT) begin
        $display("MISMATCH %s", text);
    end
endtask

task automatic drive(input logic [95:0] word);
    rst_n         = word[0];
    test_en       = word[1];
    class_we      = word[2];
    rank_we       = word[3];
    window_en     = word[4];
    snapshot      = word[5];
    boundary_mode = word[7:6];
    class_data    = word[31:24];
    class_beat    = word[37:32];
    rank_valid    = word[47:44];
    rank_label    = word[63:48];
    rank_cell     = word[95:64];
endtask

// State after the edge that ended line n.
task automatic compare(input int n);
    logic [7:0] expected;
    logic [7:0] got;
`ifndef ARRAY_PORTS_ONLY
    for (int c = 0; c < CELLS; c++) begin
        expected = exp_cells[n][8*c +: 8];
        if (expected != 8'hFF) begin
            got = {cell_flag[c], cell_class[c], cell_label[c]};
            checks++;
            if (got !== expected) begin
                report($sformatf("line %0d cell %0d (eta %0d phi %0d): flag/class/label got %0d/%0d/%0d expected %0d/%0d/%0d",
                    n, c, c / 32, c % 32, got[7], got[6:5], got[4:0], expected[7], expected[6:5], expected[4:0]));
            end
        end
    end
`endif
    if (exp_misc[n][4]) begin
        checks++;
        if (snap_label !== exp_snap[n]) begin
            for (int c = 0; c < CELLS; c++) begin
                if (snap_label[5*c +: 5] !== exp_snap[n][5*c +: 5]) begin
                    report($sformatf("line %0d cell %0d: snap_label got %0d expected %0d",
                        n, c, snap_label[5*c +: 5], exp_snap[n][5*c +: 5]));
                end
            end
        end
    end
    if (exp_misc[n][5]) begin
        checks++;
        if (all_clear !== exp_misc[n][0]) begin
            report($sformatf("line %0d: all_clear got %b expected %b", n, all_clear, exp_misc[n][0]));
        end
    end
endtask

// A snapshot leaves every snapshot label equal to its cell's label, whatever the model says.
task automatic check_snapshot(input int n);
`ifndef ARRAY_PORTS_ONLY
    for (int c = 0; c < CELLS; c++) begin
        checks++;
        if (snap_label[5*c +: 5] !== cell_label[c]) begin
            report($sformatf("line %0d cell %0d: snapshot label %0d differs from label %0d",
                n, c, snap_label[5*c +: 5], cell_label[c]));
        end
    end
`endif
endtask

// CLOCK GATE EXPECTATION
// Taken at the falling edge once the line is driven, so all_clear is the registered value that the
// coming rising edge sees.
logic       gate_window;
logic       gate_quiet;
logic       gate_reset;
logic       gate_rank;
logic       gate_test;
logic       gate_snapshot;
logic [TILES-1:0] gate_write;
int unsigned tile_edges_seen     [0:TILES-1];
int unsigned snapshot_edges_seen [0:TILES-1];

// Tile of a cell, from the folded column order: phi 4t..4t+3 and 28-4t..31-4t share tile t of the row
function automatic int tile_of_cell(input int c);
    int column;
    column = c % 32;
    return 4 * (c / 32) + ((column < 16) ? column / 4 : (31 - column) / 4);
endfunction

task automatic expect_gates();
    gate_window   = window_en;
    gate_quiet    = all_clear;
    gate_reset    = ~rst_n;
    gate_rank     = rank_we;
    gate_test     = test_en;
    gate_snapshot = snapshot;
    gate_write    = '0;
    if (class_we) begin
        gate_write[tile_of_cell(4 * class_beat)] = 1'b1;
    end
endtask

// Revision 1 clocks the tiles through the whole window. Revision 2 stops them in a window cycle
// that starts with all-clear set, unless a class write, rank load or reset needs the edge.
task automatic check_gates(input int n);
`ifndef ARRAY_PORTS_ONLY
    logic       window_open;
    logic       tile_expected;
    logic       snapshot_expected;
    int unsigned tile_count;
    int unsigned snapshot_count;
    string condition;

    window_open = gate_window & ((REVISION == 1) | ~gate_quiet);
    snapshot_expected = gate_snapshot | gate_test;
    if (gate_window && !gate_reset && !gate_rank) begin
        if (gate_quiet) begin
            quiet_cycles++;
        end else begin
            busy_cycles++;
        end
    end
    condition = $sformatf("window %b all_clear %b rank %b reset %b", gate_window, gate_quiet, gate_rank, gate_reset);

    for (int t = 0; t < TILES; t++) begin
        tile_expected = gate_write[t] | gate_rank | gate_reset | gate_test | window_open;
        tile_count = tile_edges[t] - tile_edges_seen[t];
        snapshot_count = snapshot_edges[t] - snapshot_edges_seen[t];
        tile_edges_seen[t] = tile_edges[t];
        snapshot_edges_seen[t] = snapshot_edges[t];

        // Before the first rising edge the gate latches have never been open, so a four-state
        // simulator sees their initial X as an edge.
        if (n == 0) begin
            continue;
        end

        checks += 2;
        gate_checks += 2;
        if ({31'd0, tile_expected} !== tile_count) begin
            report($sformatf("line %0d tile %0d (eta %0d): %0d tile clock edges, expected %0d (%s, class write %b)",
                n, t, t / 4, tile_count, tile_expected, condition, gate_write[t]));
        end
        if ({31'd0, snapshot_expected} !== snapshot_count) begin
            report($sformatf("line %0d tile %0d (eta %0d): %0d snapshot clock edges, expected %0d (snapshot %b)",
                n, t, t / 4, snapshot_count, snapshot_expected, gate_snapshot));
        end
    end
`endif
endtask

// RUN
initial begin
    if (REVISION != 1 && REVISION != 2) begin
        $fatal(1, "ARRAY_REVISION %0d is not a revision of the array", REVISION);
    end
`ifdef ARRAY_PORTS_ONLY
    // The revision 2 check reads the tile clocks, which the port-only mode leaves alone.
    if (REVISION == 2) begin
        $fatal(1, "the revision 2 clock gate check needs the tile clocks, not available with ARRAY_PORTS_ONLY");
    end
`endif
    if (!$value$plusargs("case=%s", folder)) begin
        $fatal(1, "no +case=FOLDER given");
    end
    for (int i = 0; i < 4; i++) begin
        case_config[i] = 32'hFFFF_FFFF;
    end
    $readmemh({folder, "/config.hex"}, case_config);
    if (case_config[0] != ETA_ROWS) begin
        $fatal(1, "case %s is for ETA_ROWS %0d, the testbench has %0d", folder, case_config[0], ETA_ROWS);
    end
    lines = case_config[1];
    if (lines < 1 || lines > MAX_LINES) begin
        $fatal(1, "case %s has %0d lines, 1..%0d supported", folder, lines, MAX_LINES);
    end
    $readmemh({folder, "/stim.hex"}, stimulus, 0, lines - 1);
    $readmemh({folder, "/exp_cells.hex"}, exp_cells, 0, lines - 1);
    $readmemh({folder, "/exp_snap.hex"}, exp_snap, 0, lines - 1);
    $readmemh({folder, "/exp_misc.hex"}, exp_misc, 0, lines - 1);

    // inputs change at the falling edge, state is read there too
    drive(stimulus[0]);
    expect_gates();
    for (int n = 0; n < lines; n++) begin
        @(negedge clk);
        compare(n);
        check_gates(n);
        if (stimulus[n][5]) begin
            check_snapshot(n);
        end
        if (n + 1 < lines) begin
            drive(stimulus[n + 1]);
            expect_gates();
        end
    end

    $display("array %s: revision %0d, %0d cycles, %0d checks (%0d of clock gates, %0d window cycles with all_clear 1, %0d with 0), %0d mismatches",
        folder, REVISION, lines, checks, gate_checks, quiet_cycles, busy_cycles, errors);
    if (errors != 0 || checks == 0) begin
        $fatal(1, "array %s FAILED", folder);
    end
`ifndef ARRAY_PORTS_ONLY
    // A case without a window cycle of each kind would leave the gate check untested.
    if (quiet_cycles == 0 || busy_cycles == 0) begin
        $fatal(1, "array %s FAILED: the clock gates were not checked in window cycles with all_clear 1 and 0", folder);
    end
`endif
    $display("array %s PASSED", folder);
    $finish;
end

// WATCHDOG
initial begin
    #(10 * (MAX_LINES + 100));
    $fatal(1, "watchdog: the run did not end");
end

endmodule
