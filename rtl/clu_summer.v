// Sums energy, cell count and weighted seed offsets per cluster and sends the cluster records.
module clu_summer #(
    parameter ETA_ROWS = 8
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     snapshot,
    input  wire [127:0]             seed_cell,
    input  wire [2:0]               snap_region,
    input  wire [1:0]               snap_energy_sel,
    input  wire                     snap_converged,
    input  wire [32*ETA_ROWS*5-1:0] snap_label,
    output reg                      energy_rd_en,
    output wire [7:0]               energy_rd_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0]              energy_rd_data,   // gain bits are not used
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire                     emit_start,
    output reg                      rec_valid,
    output reg                      rec_last,
    output wire [127:0]             rec_data
);

    localparam BEATS = 8 * ETA_ROWS;
    localparam [31:0] LAST_BEAT = BEATS - 1;

    integer k;
    integer j;
    integer n;

    // REGION CONTEXT
    reg [127:0] ctx_seed;
    reg [2:0]   ctx_region;
    reg [1:0]   ctx_memory;
    reg         ctx_converged;

    always @(posedge clk) begin
        if (snapshot) begin
            ctx_seed <= seed_cell;
            ctx_region <= snap_region;
            ctx_memory <= snap_energy_sel;
            ctx_converged <= snap_converged;
        end
    end

    // ENERGY READ
    reg [5:0] read_beat;

    always @(posedge clk) begin
        if (!rst_n) begin
            energy_rd_en <= 1'b0;
        end else if (snapshot) begin
            energy_rd_en <= 1'b1;
        end else if (read_beat == LAST_BEAT[5:0]) begin
            energy_rd_en <= 1'b0;
        end
        if (snapshot)
            read_beat <= 6'd0;
        else if (energy_rd_en)
            read_beat <= read_beat + 6'd1;
    end

    assign energy_rd_addr = {ctx_memory[0], ctx_memory[1], read_beat};

    // LABEL SELECT
    // Beats past the region read as label 31, so the 6-bit read count never selects outside the array.
    wire [19:0] beat_label [0:63];

    genvar g;
    generate
        for (g = 0; g < 64; g = g + 1) begin : g_beat
            if (g < BEATS) begin : g_used
                assign beat_label[g] = snap_label[20*g +: 20];
            end else begin : g_unused
                assign beat_label[g] = {4{5'd31}};
            end
        end
    endgenerate

    reg        s1_valid;
    reg        s1_first;
    reg [5:0]  s1_beat;
    reg [19:0] s1_label;

    always @(posedge clk) begin
        if (!rst_n)
            s1_valid <= 1'b0;
        else
            s1_valid <= energy_rd_en;
        s1_first <= read_beat == 6'd0;
        s1_beat <= read_beat;
        s1_label <= beat_label[read_beat];
    end

    // SEED OFFSETS
    // The phi offset ((phi - phi_seed + 16) mod 32) - 16 is the 5-bit difference read as a signed number.
    reg [7:0] lane_seed [0:3];
    reg [3:0] eta_offset_next [0:3];
    reg [4:0] phi_offset_next [0:3];

    always @* begin
        for (k = 0; k < 4; k = k + 1) begin
            lane_seed[k] = ctx_seed[8*s1_label[5*k +: 4] +: 8];
            eta_offset_next[k] = {1'b0, s1_beat[5:3]} - {1'b0, lane_seed[k][7:5]};
            phi_offset_next[k] = {s1_beat[2:0], k[1:0]} - lane_seed[k][4:0];
        end
    end

    reg        s2_valid;
    reg        s2_first;
    reg [19:0] s2_label;
    reg [3:0]  s2_eta_offset [0:3];
    reg [4:0]  s2_phi_offset [0:3];
    reg [13:0] s2_energy [0:3];

    always @(posedge clk) begin
        if (!rst_n)
            s2_valid <= 1'b0;
        else
            s2_valid <= s1_valid;
        s2_first <= s1_first;
        s2_label <= s1_label;
        for (k = 0; k < 4; k = k + 1) begin
            s2_eta_offset[k] <= eta_offset_next[k];
            s2_phi_offset[k] <= phi_offset_next[k];
            s2_energy[k] <= energy_rd_data[16*k +: 14];
        end
    end

    // PRODUCTS AND LANE MATCH
    reg signed [16:0] eta_product [0:3];
    reg signed [18:0] phi_product [0:3];
    reg               hit  [0:3];
    reg               same [0:3][0:3];   // same[k][j]: lane j adds into lane k
    reg               lead [0:3];

    always @* begin
        for (k = 0; k < 4; k = k + 1) begin
            eta_product[k] = $signed(s2_energy[k]) * $signed(s2_eta_offset[k]);
            phi_product[k] = $signed(s2_energy[k]) * $signed(s2_phi_offset[k]);
            hit[k] = s2_valid & ~s2_label[5*k + 4];
        end
        for (k = 0; k < 4; k = k + 1) begin
            for (j = 0; j < 4; j = j + 1) begin
                same[k][j] = hit[j] & (s2_label[5*k +: 4] == s2_label[5*j +: 4]);
            end
        end
        for (k = 0; k < 4; k = k + 1) begin
            lead[k] = hit[k];
            for (j = 0; j < k; j = j + 1) begin
                lead[k] = lead[k] & ~same[k][j];
            end
        end
    end

    reg               s3_valid;
    reg               s3_first;
    reg [3:0]         s3_label [0:3];
    reg [3:0]         s3_lead;
    reg [3:0]         s3_join [0:3];     // lanes added into lane k
    reg signed [13:0] s3_energy [0:3];
    reg signed [16:0] s3_eta [0:3];
    reg signed [18:0] s3_phi [0:3];

    always @(posedge clk) begin
        if (!rst_n)
            s3_valid <= 1'b0;
        else
            s3_valid <= s2_valid;
        s3_first <= s2_first;
        for (k = 0; k < 4; k = k + 1) begin
            s3_label[k] <= s2_label[5*k +: 4];
            s3_lead[k] <= lead[k];
            s3_energy[k] <= s2_energy[k];
            s3_eta[k] <= eta_product[k];
            s3_phi[k] <= phi_product[k];
            for (j = 0; j < 4; j = j + 1) begin
                s3_join[k][j] <= (j > k) & same[k][j];
            end
        end
    end

    // LANE SUMS
    // Every label reaches its accumulator through one leading lane, so an accumulator takes one addend a cycle.
    reg signed [15:0] energy_part [0:3];
    reg signed [18:0] eta_part [0:3];
    reg signed [20:0] phi_part [0:3];
    reg [2:0]         count_part [0:3];
    reg [3:0]         pick_next [0:15];

    always @* begin
        for (k = 0; k < 4; k = k + 1) begin
            energy_part[k] = {{2{s3_energy[k][13]}}, s3_energy[k]};
            eta_part[k] = {{2{s3_eta[k][16]}}, s3_eta[k]};
            phi_part[k] = {{2{s3_phi[k][18]}}, s3_phi[k]};
            count_part[k] = 3'd1;
            for (j = 0; j < 4; j = j + 1) begin
                if (s3_join[k][j]) begin
                    energy_part[k] = energy_part[k] + {{2{s3_energy[j][13]}}, s3_energy[j]};
                    eta_part[k] = eta_part[k] + {{2{s3_eta[j][16]}}, s3_eta[j]};
                    phi_part[k] = phi_part[k] + {{2{s3_phi[j][18]}}, s3_phi[j]};
                    count_part[k] = count_part[k] + 3'd1;
                end
            end
        end
        for (n = 0; n < 16; n = n + 1) begin
            for (k = 0; k < 4; k = k + 1) begin
                pick_next[n][k] = s3_lead[k] & (s3_label[k] == n[3:0]);
            end
        end
    end

    reg               s4_valid;
    reg               s4_first;
    reg [3:0]         s4_pick [0:15];
    reg signed [15:0] s4_energy [0:3];
    reg signed [18:0] s4_eta [0:3];
    reg signed [20:0] s4_phi [0:3];
    reg [2:0]         s4_count [0:3];

    always @(posedge clk) begin
        if (!rst_n)
            s4_valid <= 1'b0;
        else
            s4_valid <= s3_valid;
        s4_first <= s3_first;
        for (n = 0; n < 16; n = n + 1) begin
            s4_pick[n] <= pick_next[n];
        end
        for (k = 0; k < 4; k = k + 1) begin
            s4_energy[k] <= energy_part[k];
            s4_eta[k] <= eta_part[k];
            s4_phi[k] <= phi_part[k];
            s4_count[k] <= count_part[k];
        end
    end

    // ACCUMULATORS
    reg signed [21:0] acc_energy [0:15];
    reg signed [25:0] acc_eta [0:15];
    reg signed [26:0] acc_phi [0:15];
    reg [8:0]         acc_count [0:15];
    reg signed [15:0] add_energy [0:15];
    reg signed [18:0] add_eta [0:15];
    reg signed [20:0] add_phi [0:15];
    reg [2:0]         add_count [0:15];

    always @* begin
        for (n = 0; n < 16; n = n + 1) begin
            add_energy[n] = 16'd0;
            add_eta[n] = 19'd0;
            add_phi[n] = 21'd0;
            add_count[n] = 3'd0;
            for (k = 0; k < 4; k = k + 1) begin
                if (s4_pick[n][k]) begin
                    add_energy[n] = add_energy[n] | s4_energy[k];
                    add_eta[n] = add_eta[n] | s4_eta[k];
                    add_phi[n] = add_phi[n] | s4_phi[k];
                    add_count[n] = add_count[n] | s4_count[k];
                end
            end
        end
    end

    // The first beat of a region restarts every accumulator, so no clear cycle is needed. Outside a region's
    // beats every addend is zero, so the accumulators need no enable.
    wire restart = s4_valid & s4_first;

    always @(posedge clk) begin
        for (n = 0; n < 16; n = n + 1) begin
            acc_energy[n] <= (restart ? 22'd0 : acc_energy[n]) + {{6{add_energy[n][15]}}, add_energy[n]};
            acc_eta[n] <= (restart ? 26'd0 : acc_eta[n]) + {{7{add_eta[n][18]}}, add_eta[n]};
            acc_phi[n] <= (restart ? 27'd0 : acc_phi[n]) + {{6{add_phi[n][20]}}, add_phi[n]};
            acc_count[n] <= (restart ? 9'd0 : acc_count[n]) + {6'd0, add_count[n]};
        end
    end

    // RECORD ORDER
    reg  [15:0] pending;
    reg  [15:0] occupied;
    wire [15:0] order_source = emit_start ? occupied : pending;
    wire [15:0] order_pick = order_source & (~order_source + 16'd1);
    wire [15:0] order_rest = order_source & ~order_pick;

    always @* begin
        for (n = 0; n < 16; n = n + 1) begin
            occupied[n] = acc_count[n] != 9'd0;
        end
    end

    reg [15:0] send_select;
    reg        send_valid;
    reg        send_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            pending <= 16'd0;
            send_valid <= 1'b0;
            send_select <= 16'd0;
        end else begin
            pending <= order_rest;
            send_valid <= order_source != 16'd0;
            send_select <= order_pick;
        end
        send_last <= order_rest == 16'd0;
    end

    // RECORD BUILD
    reg [21:0] field_energy;
    reg [25:0] field_eta;
    reg [26:0] field_phi;
    reg [8:0]  field_count;
    reg [7:0]  field_seed;
    reg [3:0]  field_label;

    always @* begin
        field_energy = 22'd0;
        field_eta = 26'd0;
        field_phi = 27'd0;
        field_count = 9'd0;
        field_seed = 8'd0;
        field_label = 4'd0;
        for (n = 0; n < 16; n = n + 1) begin
            if (send_select[n]) begin
                field_energy = field_energy | acc_energy[n];
                field_eta = field_eta | acc_eta[n];
                field_phi = field_phi | acc_phi[n];
                field_count = field_count | acc_count[n];
                field_seed = field_seed | ctx_seed[8*n +: 8];
                field_label = field_label | n[3:0];
            end
        end
    end

    // OUTPUT REGISTERS
    reg [99:0] rec_fields;
    wire [2:0] send_region;
    wire       send_converged;

    assign send_region = send_valid ? ctx_region : 3'd0;
    assign send_converged = send_valid & ctx_converged;

    always @(posedge clk) begin
        if (!rst_n) begin
            rec_valid <= 1'b0;
            rec_last <= 1'b0;
            rec_fields <= 100'd0;
        end else begin
            rec_valid <= send_valid;
            rec_last <= send_valid & send_last;
            rec_fields <= {send_region, field_label, field_seed, field_count, field_energy, field_eta, field_phi, send_converged};
        end
    end

    assign rec_data = {23'd0, rec_fields, 5'd0};

endmodule
