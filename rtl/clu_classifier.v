// Cell classification against the noise table and fan-out of each beat.
module clu_classifier (
    input  wire          clk,
    input  wire          rst_n,          // core reset, synchronous, active low

    // beat from the stream input
    input  wire          beat_valid,
    input  wire [5:0]    beat_index,
    input  wire [63:0]   beat_data,
    input  wire          region_start,
    input  wire          energy_select,
    input  wire          energy_page,

    // noise, three cycles after the beat
    input  wire [63:0]   sigma,

    // label array
    output reg           class_we,
    output reg  [5:0]    class_beat,
    output reg  [7:0]    class_data,     // lane k class at [2k+1:2k]

    // seed sorter, driven from the compare
    output wire          sorter_clear,
    output wire [3:0]    sorter_valid,
    output wire [5:0]    sorter_beat,
    output wire [51:0]   sorter_energy,  // lane k energy bits 12:0 at [13k+12:13k]

    // energy store
    output reg           energy_we,
    output reg           energy_we_select,
    output reg  [6:0]    energy_address,
    output reg  [63:0]   energy_data
);

    localparam [1:0] CLASS_OTHER = 2'd0;
    localparam [1:0] CLASS_GROW = 2'd1;
    localparam [1:0] CLASS_SEED = 2'd2;

    // STAGE 1: BEAT WRITE TO THE ENERGY STORE
    reg         first_1;

    always @(posedge clk) begin
        if (!rst_n) begin
            energy_we <= 1'b0;
            first_1 <= 1'b0;
        end else begin
            energy_we <= beat_valid;
            first_1 <= region_start;
        end
    end

    always @(posedge clk) begin
        energy_we_select <= energy_select;
        energy_address <= {energy_page, beat_index};
        energy_data <= beat_data;
    end

    // STAGE 2: ENERGIES WAIT FOR THE TABLE READ
    reg         valid_2;
    reg         first_2;
    reg [5:0]   beat_2;
    reg [55:0]  energy_2;       // lane k at [14k+13:14k]

    integer k;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_2 <= 1'b0;
            first_2 <= 1'b0;
        end else begin
            valid_2 <= energy_we;
            first_2 <= first_1;
        end
    end

    always @(posedge clk) begin
        beat_2 <= energy_address[5:0];
        for (k = 0; k < 4; k = k + 1) begin
            energy_2[14*k+:14] <= energy_data[16*k+:14];
        end
    end

    // STAGE 3: MAGNITUDE, READY FOR THE COMPARE
    reg         valid_3;
    reg         first_3;
    reg [5:0]   beat_3;
    reg [55:0]  energy_3;
    reg [55:0]  magnitude_3;    // |E|, lane k at [14k+13:14k]

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_3 <= 1'b0;
            first_3 <= 1'b0;
        end else begin
            valid_3 <= valid_2;
            first_3 <= first_2;
        end
    end

    always @(posedge clk) begin
        beat_3 <= beat_2;
        energy_3 <= energy_2;
        for (k = 0; k < 4; k = k + 1) begin
            if (energy_2[14*k+13]) begin
                magnitude_3[14*k+:14] <= 14'd0 - energy_2[14*k+:14];
            end else begin
                magnitude_3[14*k+:14] <= energy_2[14*k+:14];
            end
        end
    end

    // THRESHOLDS
    // Both sides are widened so that 4 sigma and 2 sigma never overflow.
    reg [3:0]   seed;
    reg [3:0]   grow;
    reg [7:0]   class_next;

    always @(*) begin
        for (k = 0; k < 4; k = k + 1) begin
            seed[k] = ~energy_3[14*k+13] & ({5'd0, energy_3[14*k+:13]} > {sigma[16*k+:16], 2'b00});
            grow[k] = ~seed[k] & ({4'd0, magnitude_3[14*k+:14]} > {1'b0, sigma[16*k+:16], 1'b0});
            if (seed[k]) begin
                class_next[2*k+:2] = CLASS_SEED;
            end else if (grow[k]) begin
                class_next[2*k+:2] = CLASS_GROW;
            end else begin
                class_next[2*k+:2] = CLASS_OTHER;
            end
        end
    end

    // SORTER CANDIDATES
    assign sorter_clear = valid_3 & first_3;
    assign sorter_valid = {4{valid_3}} & seed;
    assign sorter_beat = beat_3;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            assign sorter_energy[13*lane+:13] = energy_3[14*lane+:13];
        end
    endgenerate

    // CLASS WRITE
    always @(posedge clk) begin
        if (!rst_n) begin
            class_we <= 1'b0;
        end else begin
            class_we <= valid_3;
        end
    end

    always @(posedge clk) begin
        class_beat <= beat_3;
        class_data <= class_next;
    end

endmodule
