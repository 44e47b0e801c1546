// Keeps the 16 most energetic seeds of a region and sends their ranks to the label array.
module clu_seed_sorter (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         clear,
    input  wire [3:0]   ins_valid,
    input  wire [5:0]   ins_beat,
    input  wire [51:0]  ins_energy,
    input  wire         rank_start,
    output reg          rank_load,
    output reg  [3:0]   rank_valid,
    output reg  [31:0]  rank_cell,
    output wire [15:0]  rank_label,
    output wire [127:0] seed_cell
);

    // A key is {valid, energy[12:0]}, zero for an empty slot. Candidates of a later beat always have higher cell
    // indices than the list entries, and lanes of one beat rise with the lane number, so ties need no index compare.

    integer i;
    integer j;
    integer k;
    integer m;

    // INPUT REGISTERS
    reg        in_clear;
    reg [5:0]  in_beat;
    reg [13:0] in_key [0:3];

    always @(posedge clk) begin
        if (!rst_n)
            in_clear <= 1'b0;
        else
            in_clear <= clear;
        in_beat <= ins_beat;
        for (k = 0; k < 4; k = k + 1) begin
            in_key[k] <= ins_valid[k] ? {1'b1, ins_energy[13*k +: 13]} : 14'd0;
        end
    end

    // CANDIDATE ORDER
    reg        ahead [0:3][0:3];    // ahead[j][k]: candidate j goes before candidate k
    reg [1:0]  place [0:3];         // number of candidates before candidate k

    always @* begin
        for (j = 0; j < 4; j = j + 1) begin
            for (k = 0; k < 4; k = k + 1) begin
                if (j < k)
                    ahead[j][k] = in_key[j] >= in_key[k];
                else
                    ahead[j][k] = in_key[j] > in_key[k];
            end
        end
        for (k = 0; k < 4; k = k + 1) begin
            place[k] = 2'd0;
            for (j = 0; j < 4; j = j + 1) begin
                if (j != k)
                    place[k] = place[k] + {1'b0, ahead[j][k]};
            end
        end
    end

    reg [13:0] sort_key_next  [0:3];
    reg [1:0]  sort_lane_next [0:3];

    always @* begin
        for (m = 0; m < 4; m = m + 1) begin
            sort_key_next[m] = 14'd0;
            sort_lane_next[m] = 2'd0;
            for (k = 0; k < 4; k = k + 1) begin
                if (place[k] == m[1:0]) begin
                    sort_key_next[m] = in_key[k];
                    sort_lane_next[m] = k[1:0];
                end
            end
        end
    end

    // SORTED CANDIDATES
    reg [5:0]  sort_beat;
    reg [13:0] sort_key  [0:3];
    reg [1:0]  sort_lane [0:3];

    always @(posedge clk) begin
        sort_beat <= in_beat;
        for (m = 0; m < 4; m = m + 1) begin
            sort_key[m] <= sort_key_next[m];
            sort_lane[m] <= sort_lane_next[m];
        end
    end

    // MERGE
    // Candidate k beats entry i when its key is strictly larger. Both lists are sorted, so beats[k][i] is a
    // thermometer in i, entry i moves down by the number of candidates that beat it, and candidate k lands at
    // k plus the number of entries it does not beat.
    reg [13:0] list_key  [0:15];
    reg [7:0]  list_cell [0:15];
    reg        beats [0:3][0:15];
    reg [13:0] new_key  [0:15];
    reg [7:0]  new_cell [0:15];
    reg        take;

    always @* begin
        for (k = 0; k < 4; k = k + 1) begin
            for (i = 0; i < 16; i = i + 1) begin
                beats[k][i] = sort_key[k] > list_key[i];
            end
        end
        for (i = 0; i < 16; i = i + 1) begin
            new_key[i] = 14'd0;
            new_cell[i] = 8'd0;

            // entry i-m shifted down by m
            for (m = 0; m < 5; m = m + 1) begin
                if (i >= m) begin
                    take = 1'b1;
                    if (m > 0)
                        take = take & beats[m-1][i-m];
                    if (m < 4)
                        take = take & ~beats[m][i-m];
                    if (take) begin
                        new_key[i] = new_key[i] | list_key[i-m];
                        new_cell[i] = new_cell[i] | list_cell[i-m];
                    end
                end
            end

            // candidate k placed after i-k entries
            for (k = 0; k < 4; k = k + 1) begin
                if (i >= k) begin
                    take = beats[k][i-k];
                    if (i > k)
                        take = take & ~beats[k][i-k-1];
                    if (take) begin
                        new_key[i] = new_key[i] | sort_key[k];
                        new_cell[i] = new_cell[i] | {sort_beat, sort_lane[k]};
                    end
                end
            end
        end
    end

    // The keys are emptied one cycle ahead of the region's first merge, so the clear stays out of the
    // compare loop. The cells are kept, because seed_cell must hold the last region's seeds until then.
    always @(posedge clk) begin
        for (i = 0; i < 16; i = i + 1) begin
            if (in_clear)
                list_key[i] <= 14'd0;
            else
                list_key[i] <= new_key[i];
            list_cell[i] <= new_cell[i];
        end
    end

    genvar g;
    generate
        for (g = 0; g < 16; g = g + 1) begin : g_seed
            assign seed_cell[8*g +: 8] = list_cell[g];
        end
    endgenerate

    // RANK OUTPUT
    reg [1:0] rank_step;
    reg [1:0] rank_sent;
    wire      rank_send = rank_start | (rank_step != 2'd0);
    wire [1:0] rank_group = rank_start ? 2'd0 : rank_step;

    always @(posedge clk) begin
        if (!rst_n) begin
            rank_step <= 2'd0;
            rank_load <= 1'b0;
        end else begin
            rank_load <= rank_send;
            if (rank_send)
                rank_step <= rank_group + 2'd1;
        end
        if (rank_send) begin
            rank_sent <= rank_group;
            for (k = 0; k < 4; k = k + 1) begin
                rank_valid[k] <= list_key[{rank_group, k[1:0]}][13];
                rank_cell[8*k +: 8] <= list_cell[{rank_group, k[1:0]}];
            end
        end
    end

    assign rank_label = {rank_sent, 2'd3, rank_sent, 2'd2, rank_sent, 2'd1, rank_sent, 2'd0};

endmodule
