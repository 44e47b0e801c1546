// Reference label cell, written directly from the window rule with comparators.
module clu_label_cell_plain (
    input  wire        clk,
    input  wire        snapshot_clk,
    input  wire        rst_n,
    input  wire        class_we,
    input  wire [1:0]  class_value,
    input  wire        rank_we,
    input  wire [3:0]  rank_hit,
    input  wire [15:0] rank_label,
    input  wire        window_en,
    input  wire [39:0] neighbour_label,     // eight offered labels
    output wire [4:0]  offered_label,
    output wire        changed,
    output wire [4:0]  snap_label
);

    localparam CLASS_GROW = 2'd1;
    localparam CLASS_SEED = 2'd2;
    localparam CLASS_UNUSED = 2'd3;

    reg  [4:0] label_q;
    reg  [1:0] class_q;
    reg        changed_q;
    reg  [4:0] snap_q;

    // OFFERED LABEL
    // A cell that does not count offers 31, which is never below the label of the cell that reads it.
    // Code 3 is never written. It counts here as well, because the proof compares every register value.
    wire counts;

    assign counts = (class_q == CLASS_SEED) | (class_q == CLASS_GROW) | (class_q == CLASS_UNUSED);
    assign offered_label = counts ? label_q : 5'd31;

    // WINDOW MINIMUM
    wire [44:0] running;                // minimum of the own label and neighbours 0..n-1 at [5n+4:5n]
    wire [4:0]  window_label;

    assign running[4:0] = label_q;

    genvar n;
    generate
        for (n = 0; n < 8; n = n + 1) begin : g_neighbour
            wire [4:0] neighbour;
            wire [4:0] best;

            assign neighbour = neighbour_label[5*n +: 5];
            assign best = running[5*n +: 5];
            assign running[5*n+5 +: 5] = (neighbour < best) ? neighbour : best;
        end
    endgenerate

    assign window_label = running[44:40];

    // RANK VALUE
    // A rank load names a cell in one lane at most. Should two lanes name it, their labels are ORed.
    reg [3:0] rank_value;
    integer   lane;

    always @(*) begin
        rank_value = 4'd0;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            if (rank_hit[lane]) begin
                rank_value = rank_value | rank_label[4*lane +: 4];
            end
        end
    end

    // LABEL
    always @(posedge clk) begin
        if (class_we) begin
            label_q <= 5'd31;
        end else if (rank_hit != 4'd0) begin
            label_q <= {1'b0, rank_value};
        end else if (window_en) begin
            label_q <= window_label;
        end
    end

    // CLASS
    always @(posedge clk) begin
        if (class_we) begin
            class_q <= class_value;
        end
    end

    // CHANGED FLAG
    // The flag follows rank_we, while the label follows this cell's own rank hits.
    always @(posedge clk) begin
        if (!rst_n) begin
            changed_q <= 1'b0;
        end else if (class_we) begin
            changed_q <= 1'b0;
        end else if (rank_we) begin
            changed_q <= 1'b1;
        end else if (window_en) begin
            changed_q <= window_label != label_q;
        end
    end

    assign changed = changed_q;

    // SNAPSHOT
    always @(posedge snapshot_clk) begin
        snap_q <= label_q;
    end

    assign snap_label = snap_q;

endmodule
