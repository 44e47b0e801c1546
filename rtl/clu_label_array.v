// Label array: one cell per eta row and phi bin, updated by the window recurrence.
module clu_label_array #(
    parameter ETA_ROWS = 8,
    parameter BOUNDARY_ROW = ETA_ROWS / 2
) (
    input  wire                         clk,
    input  wire                         rst_n,          // core reset, synchronous, active low
    input  wire                         test_en,        // scan_en: opens every clock gate
    input  wire [1:0]                   boundary_mode,  // bit 0: row BOUNDARY_ROW-1 uses p-2,p,p+2 in row BOUNDARY_ROW; bit 1: row BOUNDARY_ROW uses p-2,p,p+2 in row BOUNDARY_ROW-1
    input  wire                         class_we,       // writes 4 cells: class, label 31, flag 0
    input  wire [5:0]                   class_beat,     // cells 4*class_beat .. +3
    input  wire [7:0]                   class_data,     // lane k class at [2k+1:2k]
    input  wire                         rank_we,        // rank load cycle: sets every changed flag to 1
    input  wire [3:0]                   rank_valid,
    input  wire [31:0]                  rank_cell,      // lane k cell index at [8k+7:8k]
    input  wire [15:0]                  rank_label,     // lane k label at [4k+3:4k]
    input  wire                         window_en,      // one iteration per cycle
    input  wire                         snapshot,       // snap_label <= label
    output wire [32*ETA_ROWS*5-1:0]     snap_label,     // cell c at [5c+4:5c]
    output wire                         all_clear       // registered: no changed flag set (one cycle after the flags)
);

    localparam CELLS = 32 * ETA_ROWS;
    localparam BEATS = 8 * ETA_ROWS;
    localparam TILES = 4 * ETA_ROWS;

    wire [CELLS*5-1:0] offered_label;
    wire [CELLS-1:0]   changed;

    // CLASS WRITE DECODE
    wire [BEATS-1:0] beat_write;

    genvar b;
    generate
        for (b = 0; b < BEATS; b = b + 1) begin : g_beat
            assign beat_write[b] = class_we & (class_beat == b);
        end
    endgenerate

    // RANK WRITE DECODE
    wire [4*ETA_ROWS-1:0] rank_row_hit;     // lane k, row e at [ETA_ROWS*k+e]
    wire [127:0]          rank_phi_hit;     // lane k, phi p at [32k+p]

    genvar k;
    genvar r;
    genvar q;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_lane
            for (r = 0; r < ETA_ROWS; r = r + 1) begin : g_row
                assign rank_row_hit[ETA_ROWS*k+r] = rank_we & rank_valid[k] & (rank_cell[8*k+7:8*k+5] == r);
            end
            for (q = 0; q < 32; q = q + 1) begin : g_bin
                assign rank_phi_hit[32*k+q] = rank_cell[8*k+4:8*k] == q;
            end
        end
    endgenerate

    // TILE CLOCK GATES
    // Tile g_tile_row[e].g_tile[t] clocks the cells g_eta[e].g_phi[p], p in 4t..4t+3 and 28-4t..31-4t (folded columns 8t..8t+7).
    wire [TILES-1:0] tile_clk;
    wire [TILES-1:0] tile_snapshot_clk;

    genvar tr;
    genvar tc;
    generate
        for (tr = 0; tr < ETA_ROWS; tr = tr + 1) begin : g_tile_row
            for (tc = 0; tc < 4; tc = tc + 1) begin : g_tile
                wire tile_enable;

                // The gate also opens during core reset, so that the synchronous reset reaches the changed flags.
                assign tile_enable = beat_write[8*tr+tc] | beat_write[8*tr+7-tc] | rank_we | window_en | ~rst_n;

                clu_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (tile_enable),
                    .test_enable (test_en),
                    .gated_clk   (tile_clk[4*tr+tc])
                );

                clu_clock_gate u_snapshot_gate (
                    .clk         (clk),
                    .enable      (snapshot),
                    .test_enable (test_en),
                    .gated_clk   (tile_snapshot_clk[4*tr+tc])
                );
            end
        end
    endgenerate

    // CELLS
    genvar e;
    genvar p;
    generate
        for (e = 0; e < ETA_ROWS; e = e + 1) begin : g_eta
            for (p = 0; p < 32; p = p + 1) begin : g_phi
                localparam CELL = 32 * e + p;
                localparam LANE = p % 4;
                localparam TILE = 4 * e + ((p < 16) ? p / 4 : (31 - p) / 4);
                localparam WEST = 32 * e + (p + 31) % 32;
                localparam EAST = 32 * e + (p + 1) % 32;

                // neighbours in the rows above and below
                wire [4:0] above_low;
                wire [4:0] above_mid;
                wire [4:0] above_high;
                wire [4:0] below_low;
                wire [4:0] below_mid;
                wire [4:0] below_high;

                if (e + 1 < ETA_ROWS) begin : g_above
                    localparam ROW = 32 * (e + 1);
                    assign above_mid = offered_label[5*(ROW+p) +: 5];
                    if (e == BOUNDARY_ROW - 1) begin : g_wide
                        assign above_low  = boundary_mode[0] ? offered_label[5*(ROW+(p+30)%32) +: 5] : offered_label[5*(ROW+(p+31)%32) +: 5];
                        assign above_high = boundary_mode[0] ? offered_label[5*(ROW+(p+2)%32) +: 5] : offered_label[5*(ROW+(p+1)%32) +: 5];
                    end else begin : g_narrow
                        assign above_low  = offered_label[5*(ROW+(p+31)%32) +: 5];
                        assign above_high = offered_label[5*(ROW+(p+1)%32) +: 5];
                    end
                end else begin : g_above_none
                    assign above_low  = 5'd31;
                    assign above_mid  = 5'd31;
                    assign above_high = 5'd31;
                end

                if (e > 0) begin : g_below
                    localparam ROW = 32 * (e - 1);
                    assign below_mid = offered_label[5*(ROW+p) +: 5];
                    if (e == BOUNDARY_ROW) begin : g_wide
                        assign below_low  = boundary_mode[1] ? offered_label[5*(ROW+(p+30)%32) +: 5] : offered_label[5*(ROW+(p+31)%32) +: 5];
                        assign below_high = boundary_mode[1] ? offered_label[5*(ROW+(p+2)%32) +: 5] : offered_label[5*(ROW+(p+1)%32) +: 5];
                    end else begin : g_narrow
                        assign below_low  = offered_label[5*(ROW+(p+31)%32) +: 5];
                        assign below_high = offered_label[5*(ROW+(p+1)%32) +: 5];
                    end
                end else begin : g_below_none
                    assign below_low  = 5'd31;
                    assign below_mid  = 5'd31;
                    assign below_high = 5'd31;
                end

                wire [3:0] rank_hit;
                for (k = 0; k < 4; k = k + 1) begin : g_rank
                    assign rank_hit[k] = rank_row_hit[ETA_ROWS*k+e] & rank_phi_hit[32*k+p];
                end

                clu_label_cell u_cell (
                    .clk             (tile_clk[TILE]),
                    .snapshot_clk    (tile_snapshot_clk[TILE]),
                    .rst_n           (rst_n),
                    .class_we        (beat_write[CELL/4]),
                    .class_value     (class_data[2*LANE +: 2]),
                    .rank_we         (rank_we),
                    .rank_hit        (rank_hit),
                    .rank_label      (rank_label),
                    .window_en       (window_en),
                    .neighbour_label ({above_low, below_high, above_mid, below_mid,
                                       above_high, below_low,
                                       offered_label[5*WEST +: 5], offered_label[5*EAST +: 5]}),
                    .offered_label   (offered_label[5*CELL +: 5]),
                    .changed         (changed[CELL]),
                    .snap_label      (snap_label[5*CELL +: 5])
                );
            end
        end
    endgenerate

    // ALL-CLEAR REDUCTION
    // Resets to 1 because the changed flags reset to 0.
    reg all_clear_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            all_clear_q <= 1'b1;
        end else begin
            all_clear_q <= ~|changed;
        end
    end

    assign all_clear = all_clear_q;

endmodule
