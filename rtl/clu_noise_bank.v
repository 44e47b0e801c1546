// Eight noise tables with gain and table select and the register-side command port.
module clu_noise_bank (
    input  wire          clk,
    input  wire          rst_n,          // core reset, synchronous, active low
    input  wire          test_en,        // scan_en

    // classifier read, one beat a cycle
    input  wire          read_valid,
    input  wire [2:0]    read_table,
    input  wire [5:0]    read_word,
    input  wire [7:0]    read_gain,      // lane k gain at [2k+1:2k]
    output reg  [63:0]   sigma,          // lane k sigma at [16k+15:16k], three cycles after the read

    // table command from the registers
    input  wire          cmd_valid,
    input  wire          cmd_write,
    input  wire [2:0]    cmd_table,
    input  wire [5:0]    cmd_word,
    input  wire [255:0]  cmd_wdata,
    output reg           cmd_done,
    output reg  [255:0]  cmd_rdata
);

    localparam TABLES = 8;

    // COMMAND CONTROL
    // A read returns the word through the table's gain select, one gain a
    // cycle, while the macro output holds. A classifier read of the same table
    // during that sweep changes the output, so the sweep starts again later.
    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] SWEEP = 2'd1;
    localparam [1:0] WRITE = 2'd2;
    localparam [1:0] FINISH = 2'd3;

    reg  [1:0]  state_q;
    reg  [2:0]  step_q;             // sweep cycle, 1 to 5
    wire [TABLES-1:0] read_hit;
    wire        cmd_hit;
    wire        cmd_start;
    wire        sweep_abort;

    genvar t;
    generate
        for (t = 0; t < TABLES; t = t + 1) begin : g_hit
            assign read_hit[t] = read_valid & (read_table == t);
        end
    endgenerate

    assign cmd_hit = read_hit[cmd_table];
    assign cmd_start = (state_q == IDLE) & cmd_valid & ~cmd_hit;

    // A classifier read in sweep step 4 or later lands after the last capture.
    assign sweep_abort = (state_q == SWEEP) & (~cmd_valid | (cmd_hit & (step_q < 3'd4)));

    always @(posedge clk) begin
        if (!rst_n) begin
            state_q <= IDLE;
            step_q <= 3'd0;
        end else begin
            case (state_q)
                IDLE: begin
                    if (cmd_start && cmd_write) begin
                        state_q <= WRITE;
                    end else if (cmd_start) begin
                        state_q <= SWEEP;
                        step_q <= 3'd1;
                    end
                end
                SWEEP: begin
                    if (sweep_abort) begin
                        state_q <= IDLE;
                    end else if (step_q == 3'd5) begin
                        state_q <= FINISH;
                    end else begin
                        step_q <= step_q + 3'd1;
                    end
                end
                WRITE: begin
                    state_q <= FINISH;
                end
                default: begin
                    if (!cmd_valid) begin
                        state_q <= IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            cmd_done <= 1'b0;
        end else begin
            cmd_done <= (cmd_start & cmd_write) | ((state_q == SWEEP) & ~sweep_abort & (step_q == 3'd5));
        end
    end

    // WRITE BUS ROOT
    // One register per bit drives all eight tables, so input hold is fixed
    // here once and not at every macro pin.
    reg [255:0] write_data_q;

    always @(posedge clk) begin
        if (cmd_start & cmd_write) begin
            write_data_q <= cmd_wdata;
        end
    end

    // GAIN FOR THE SELECT STAGE
    reg  [7:0]  gain_q;
    wire [1:0]  sweep_gain;
    wire        sweep_select;

    always @(posedge clk) begin
        gain_q <= read_gain;
    end

    assign sweep_gain = step_q[1:0] - 2'd1;
    assign sweep_select = (state_q == SWEEP) & ~sweep_abort & (step_q != 3'd5);

    // TABLES
    wire [64*TABLES-1:0] table_sigma;       // gain-selected word of table t at [64t+63:64t]
    reg  [TABLES-1:0]    classify_select_q;
    reg  [TABLES-1:0]    sweep_select_q;

    generate
        for (t = 0; t < TABLES; t = t + 1) begin : g_table
            reg          enable_q;
            reg          write_q;
            reg  [5:0]   address_q;
            reg          classify_q;        // this cycle's access is a classifier read
            reg  [15:0]  gain_select_q;     // lane k gain g at [4k+g]
            wire [255:0] word;
            wire         command_here;

            assign command_here = cmd_start & (cmd_table == t);

            // Address and strobes stand near the macro pins.
            always @(posedge clk) begin
                if (!rst_n) begin
                    enable_q <= 1'b0;
                    write_q <= 1'b0;
                    classify_q <= 1'b0;
                end else begin
                    enable_q <= read_hit[t] | command_here;
                    write_q <= command_here & cmd_write;
                    classify_q <= read_hit[t];
                end
            end

            always @(posedge clk) begin
                if (read_hit[t]) begin
                    address_q <= read_word;
                end else if (command_here) begin
                    address_q <= cmd_word;
                end
            end

            clu_sram_64x256 u_sram (
                .clk          (clk),
                .test_en      (test_en),
                .enable       (enable_q),
                .write_enable (write_q),
                .address      (address_q),
                .write_data   (write_data_q),
                .read_data    (word)
            );

            // Gain select, one-hot per lane
            genvar k;
            genvar g;
            for (k = 0; k < 4; k = k + 1) begin : g_lane
                for (g = 0; g < 4; g = g + 1) begin : g_gain
                    always @(posedge clk) begin
                        if (classify_q) begin
                            gain_select_q[4*k+g] <= gain_q[2*k+:2] == g[1:0];
                        end else begin
                            gain_select_q[4*k+g] <= sweep_select & (cmd_table == t) & (sweep_gain == g[1:0]);
                        end
                    end
                end
            end

            integer i;
            reg [63:0] selected;
            always @(*) begin
                for (i = 0; i < 64; i = i + 1) begin
                    selected[i] = (gain_select_q[4*(i/16)+0] & word[64*(i/16)+0+i%16])
                                | (gain_select_q[4*(i/16)+1] & word[64*(i/16)+16+i%16])
                                | (gain_select_q[4*(i/16)+2] & word[64*(i/16)+32+i%16])
                                | (gain_select_q[4*(i/16)+3] & word[64*(i/16)+48+i%16]);
                end
            end

            assign table_sigma[64*t+:64] = selected;

            always @(posedge clk) begin
                if (!rst_n) begin
                    classify_select_q[t] <= 1'b0;
                    sweep_select_q[t] <= 1'b0;
                end else begin
                    classify_select_q[t] <= classify_q;
                    sweep_select_q[t] <= ~classify_q & sweep_select & (cmd_table == t);
                end
            end
        end
    endgenerate

    // TABLE SELECT
    reg [63:0] classify_sigma;
    reg [63:0] sweep_sigma;
    integer s;

    always @(*) begin
        classify_sigma = 64'd0;
        sweep_sigma = 64'd0;
        for (s = 0; s < TABLES; s = s + 1) begin
            classify_sigma = classify_sigma | ({64{classify_select_q[s]}} & table_sigma[64*s+:64]);
            sweep_sigma = sweep_sigma | ({64{sweep_select_q[s]}} & table_sigma[64*s+:64]);
        end
    end

    always @(posedge clk) begin
        sigma <= classify_sigma;
    end

    // READ-BACK WORD
    // Gain g of lane k returns bits 64k+16g+15 to 64k+16g of the word.
    integer lane;
    always @(posedge clk) begin
        if (state_q == SWEEP) begin
            for (lane = 0; lane < 4; lane = lane + 1) begin
                case (step_q)
                    3'd2: cmd_rdata[64*lane+:16] <= sweep_sigma[16*lane+:16];
                    3'd3: cmd_rdata[64*lane+16+:16] <= sweep_sigma[16*lane+:16];
                    3'd4: cmd_rdata[64*lane+32+:16] <= sweep_sigma[16*lane+:16];
                    3'd5: cmd_rdata[64*lane+48+:16] <= sweep_sigma[16*lane+:16];
                    default: ;
                endcase
            end
        end
    end

endmodule
