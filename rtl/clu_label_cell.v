// One cell of the label array.
module clu_label_cell (
    input  wire        clk,                 // tile clock for label, class and flag
    input  wire        snapshot_clk,        // tile snapshot clock
    input  wire        rst_n,
    input  wire        class_we,
    input  wire [1:0]  class_value,
    input  wire        rank_we,
    input  wire [3:0]  rank_hit,            // rank lane k writes this cell
    input  wire [15:0] rank_label,
    input  wire        window_en,
    input  wire [39:0] neighbour_label,     // eight offered labels, 31 where none counts
    output wire [4:0]  offered_label,
    output wire        changed,
    output wire [4:0]  snap_label
);

    reg  [4:0] label_q;
    reg  [1:0] class_q;
    reg        changed_q;
    reg  [4:0] snap_q;

    // NEIGHBOUR MINIMUM
    // The minimum is resolved bit by bit from the top. A candidate drops out at the first bit where it
    // holds 1 and the minimum holds 0. The own label is candidate 8, so it drops out exactly when a
    // counting neighbour is lower.
    wire [44:0] candidate;
    wire [35:0] dropped;            // out after bit 4-j at [9j+8:9j]
    wire [4:0]  window_label;
    wire        neighbour_lower;

    assign candidate = {label_q, neighbour_label};

    genvar j;
    genvar i;
    generate
        for (j = 0; j < 5; j = j + 1) begin : g_bit
            wire [8:0] column;
            wire [8:0] earlier;

            for (i = 0; i < 9; i = i + 1) begin : g_candidate
                assign column[i] = candidate[5*i+4-j];
            end

            if (j == 0) begin : g_top
                assign earlier = 9'd0;
            end else begin : g_lower
                assign earlier = dropped[9*j-9 +: 9];
            end

            assign window_label[4-j] = &(column | earlier);

            if (j < 4) begin : g_drop
                assign dropped[9*j +: 9] = earlier | (column & {9{~window_label[4-j]}});
            end else begin : g_last
                assign neighbour_lower = earlier[8] | (column[8] & ~window_label[0]);
            end
        end
    endgenerate

    // RANK SELECT
    wire       rank_write;
    wire [3:0] rank_value;

    assign rank_write = |rank_hit;
    assign rank_value = ({4{rank_hit[0]}} & rank_label[3:0])
                      | ({4{rank_hit[1]}} & rank_label[7:4])
                      | ({4{rank_hit[2]}} & rank_label[11:8])
                      | ({4{rank_hit[3]}} & rank_label[15:12]);

    // LABEL
    wire       take_window;
    wire [4:0] loaded_label;
    wire [4:0] held_label;
    wire [4:0] label_next;

    assign take_window = window_en & ~class_we & ~rank_write;
    assign loaded_label = class_we ? 5'd31 : {1'b0, rank_value};
    assign held_label = (class_we | rank_write) ? loaded_label : label_q;
    assign label_next = take_window ? window_label : held_label;

    always @(posedge clk) begin
        label_q <= label_next;
    end

    // CLASS
    always @(posedge clk) begin
        if (class_we) begin
            class_q <= class_value;
        end
    end

    // A cell of class other offers 31, which never wins the minimum.
    assign offered_label = label_q | {5{~|class_q}};

    // CHANGED FLAG
    always @(posedge clk) begin
        if (!rst_n) begin
            changed_q <= 1'b0;
        end else if (class_we) begin
            changed_q <= 1'b0;
        end else if (rank_we) begin
            changed_q <= 1'b1;
        end else if (window_en) begin
            changed_q <= neighbour_lower;
        end
    end

    assign changed = changed_q;

    // SNAPSHOT
    // The snapshot clock only pulses on the snapshot strobe, so the register needs no enable.
    always @(posedge snapshot_clk) begin
        snap_q <= label_q;
    end

    assign snap_label = snap_q;

endmodule
