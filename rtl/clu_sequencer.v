// Region schedule from the first beat to the start of record emission.
module clu_sequencer #(
    parameter ETA_ROWS = 8
) (
    input  wire   clk,
    input  wire   rst_n,            // core reset, synchronous, active low
    input  wire   region_start,     // cycle 2 of the region (cycle 0: beat 0 at the pins)
    input  wire   region_abort,
    input  wire   all_clear,        // label array, registered reduction of the changed flags

    output reg    rank_start,       // seed sorter
    output reg    window_en,        // label array
    output reg    snapshot,         // label array and summer
    output wire   converged,        // summer, sampled with snapshot
    output reg    event_noconv,     // registers
    output reg    emit_start        // summer
);

    // Cycles counted from beat 0 at the pins. The sorter holds its list three
    // cycles after the last candidate (cycle B+4), the all-clear of the 20th
    // iteration is seen two cycles after it, and the summer sends record 0
    // two cycles after emit_start.
    localparam BEATS = 8 * ETA_ROWS;
    localparam [6:0] RANK_CYCLE = BEATS + 7;
    localparam [6:0] WINDOW_FIRST = BEATS + 12;
    localparam [6:0] WINDOW_LAST = BEATS + 31;
    localparam [6:0] SNAPSHOT_CYCLE = BEATS + 33;
    localparam [6:0] EMIT_DELAY = 7'd102 - 7'd33;     // emit_start in cycle B+102

    // FRONT: INGEST TO SNAPSHOT
    reg        front_q;
    reg  [6:0] front_cycle_q;       // equals the cycle number while front_q is set

    always @(posedge clk) begin
        if (!rst_n) begin
            front_q <= 1'b0;
            front_cycle_q <= 7'd0;
        end else if (region_start) begin
            front_q <= 1'b1;
            front_cycle_q <= 7'd3;
        end else if (region_abort || (front_cycle_q == SNAPSHOT_CYCLE)) begin
            front_q <= 1'b0;
        end else if (front_q) begin
            front_cycle_q <= front_cycle_q + 7'd1;
        end
    end

    // Strobes are decoded a cycle ahead and leave from flops.
    always @(posedge clk) begin
        if (!rst_n) begin
            rank_start <= 1'b0;
            window_en <= 1'b0;
            snapshot <= 1'b0;
        end else begin
            rank_start <= front_q & (front_cycle_q == RANK_CYCLE - 7'd1);
            window_en <= front_q & (front_cycle_q >= WINDOW_FIRST - 7'd1) & (front_cycle_q < WINDOW_LAST);
            snapshot <= front_q & (front_cycle_q == SNAPSHOT_CYCLE - 7'd1);
        end
    end

    assign converged = all_clear;

    always @(posedge clk) begin
        if (!rst_n) begin
            event_noconv <= 1'b0;
        end else begin
            event_noconv <= snapshot & ~all_clear;
        end
    end

    // BACK: SNAPSHOT TO EMISSION
    reg        back_q;
    reg  [6:0] back_cycle_q;        // cycles since the snapshot

    always @(posedge clk) begin
        if (!rst_n) begin
            back_q <= 1'b0;
            back_cycle_q <= 7'd0;
        end else if (snapshot) begin
            back_q <= 1'b1;
            back_cycle_q <= 7'd1;
        end else if (back_cycle_q == EMIT_DELAY - 7'd1) begin
            back_q <= 1'b0;
        end else if (back_q) begin
            back_cycle_q <= back_cycle_q + 7'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            emit_start <= 1'b0;
        end else begin
            emit_start <= back_q & (back_cycle_q == EMIT_DELAY - 7'd1);
        end
    end

endmodule
