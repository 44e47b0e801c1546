// Schedule facts of the sequencer and the sorter, once reset has acted for one cycle, with the region's inputs
// left free beyond what the interface allows: any start, abort and all-clear in any cycle.
//   RANK_WINDOW: the rank load and the label windows never fall in the same cycle. Every rank hit of a cell
//     needs the rank load, so a cell that takes a rank is never also in a window, and the term '~rank_write'
//     of its take_window is redundant.
//   RANK_SNAPSHOT: every snapshot comes after a rank load since the last reset. The rank load sets every
//     changed flag, so the all-clear that a snapshot samples never shows a flag's value from before it.
module schedule_check (
    input wire        clk,
    input wire        rst_n,
    input wire        region_start,
    input wire        region_abort,
    input wire        all_clear,
    input wire        clear,
    input wire [3:0]  ins_valid,
    input wire [5:0]  ins_beat,
    input wire [51:0] ins_energy
);
    wire         rank_start;
    wire         window_en;
    wire         snapshot;
    wire         converged;
    wire         event_noconv;
    wire         emit_start;
    wire         rank_load;
    wire [3:0]   rank_valid;
    wire [31:0]  rank_cell;
    wire [15:0]  rank_label;
    wire [127:0] seed_cell;

    clu_sequencer u_sequencer (
        .clk          (clk),
        .rst_n        (rst_n),
        .region_start (region_start),
        .region_abort (region_abort),
        .all_clear    (all_clear),
        .rank_start   (rank_start),
        .window_en    (window_en),
        .snapshot     (snapshot),
        .converged    (converged),
        .event_noconv (event_noconv),
        .emit_start   (emit_start)
    );

    clu_seed_sorter u_sorter (
        .clk        (clk),
        .rst_n      (rst_n),
        .clear      (clear),
        .ins_valid  (ins_valid),
        .ins_beat   (ins_beat),
        .ins_energy (ins_energy),
        .rank_start (rank_start),
        .rank_load  (rank_load),
        .rank_valid (rank_valid),
        .rank_cell  (rank_cell),
        .rank_label (rank_label),
        .seed_cell  (seed_cell)
    );

    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst_n)
            reset_seen <= 1'b1;
    end

    reg rank_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst_n)
            rank_seen <= 1'b0;
        else if (rank_load)
            rank_seen <= 1'b1;
    end

    always @* begin
        if (reset_seen) begin
`ifdef RANK_WINDOW
            assert (!(rank_load && window_en));
`endif
`ifdef RANK_SNAPSHOT
            assert (!snapshot || rank_seen);
`endif
        end
    end
endmodule
