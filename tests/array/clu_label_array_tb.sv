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

module clu_label_array_tb;

parameter int ETA_ROWS = 8;
localparam int CELLS = 32 * ETA_ROWS;
localparam int MAX_LINES = 4096;
localparam int REPORT_LIMIT = 20;

// CLOCK
logic clk = 1'b0;
always #5 clk = ~clk;

// DUT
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
    .ETA_ROWS(ETA_ROWS)
) u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .boundary_mode(boundary_mode),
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

// RUN
initial begin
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
    for (int n = 0; n < lines; n++) begin
        @(negedge clk);
        compare(n);
        if (stimulus[n][5]) begin
            check_snapshot(n);
        end
        if (n + 1 < lines) begin
            drive(stimulus[n + 1]);
        end
    end

    $display("array %s: %0d cycles, %0d checks, %0d mismatches", folder, lines, checks, errors);
    if (errors != 0 || checks == 0) begin
        $fatal(1, "array %s FAILED", folder);
    end
    $display("array %s PASSED", folder);
    $finish;
end

// WATCHDOG
initial begin
    #(10 * (MAX_LINES + 100));
    $fatal(1, "watchdog: the run did not end");
end

endmodule
