// Core-side registers, event counters and the noise-table command.
module clu_regs #(
    parameter ETA_ROWS = 8
) (
    input  wire          clk,
    input  wire          rst_n,            // core reset, synchronous, active low

    // bridge handshake
    input  wire          bus_req,
    input  wire [11:2]   bus_addr,
    input  wire          bus_write,
    input  wire [31:0]   bus_wdata,
    output reg           bus_ack,
    output reg  [31:0]   bus_rdata,
    output reg           bus_error,
    output reg           bus_ready,

    // settings
    output reg           ctrl_enable,
    output reg  [1:0]    neighbor_mode,

    // events
    input  wire          event_accepted,
    input  wire          event_dropped,
    input  wire          event_aborted,
    input  wire          event_stray,
    input  wire          event_noconv,

    // noise-table command
    output reg           cmd_valid,
    output reg           cmd_write,
    output wire [2:0]    cmd_table,
    output wire [5:0]    cmd_word,
    output wire [255:0]  cmd_wdata,
    input  wire          cmd_done,
    input  wire [255:0]  cmd_rdata
);

    // REGISTER MAP, WORD INDEX
    localparam WORD_ID         = 0;
    localparam WORD_CTRL       = 1;
    localparam WORD_STATUS     = 2;
    localparam WORD_NEIGHBOR   = 3;
    localparam WORD_ACCEPTED   = 4;
    localparam WORD_DROPPED    = 5;
    localparam WORD_ABORTED    = 6;
    localparam WORD_STRAY      = 7;
    localparam WORD_NOCONV     = 8;
    localparam WORD_TABLE_ADDR = 16;
    localparam WORD_TABLE_CMD  = 17;
    localparam WORD_STAGE0     = 24;

    localparam [31:0] MAPPED_WORDS = 32'hFF03_01FF;
    localparam [31:0] ROWS = ETA_ROWS;
    localparam [31:0] ID_VALUE = {16'h434C, 8'h01, ROWS[7:0]};

    localparam [2:0] STATE_IDLE   = 3'd0;
    localparam [2:0] STATE_DECODE = 3'd1;
    localparam [2:0] STATE_EXEC   = 3'd2;
    localparam [2:0] STATE_WAIT   = 3'd3;
    localparam [2:0] STATE_ACK    = 3'd4;

    // REQUEST SYNCHRONIZER
    // Not reset: it follows the bridge's request through a core reset, so that an acknowledge held over the
    // reset falls only once the request has fallen, and the ready level cannot rise under a request that the
    // bridge raised before or during the reset.
    wire request_seen;

    clu_sync #(
        .RESETTABLE (0)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (bus_req),
        .q     (request_seen)
    );

    // READY LEVEL
    // Low from the first reset edge. It rises once the request is seen low and READY_WAIT cycles have passed
    // since the reset ended, so that every low of the level lasts at least 41 core cycles (41 ns at 1 GHz),
    // longer than the bridge's synchronizer needs to see it at a pclk period of 10 ns. The bridge therefore
    // sees each reset of the core before the core can take a request again: a request that the bridge raised
    // on its old copy of the level is still up when the core runs, holds the level low, and is refused.
    // The copy to the bridge, bus_ready, follows two cycles later, so that it falls two cycles after an
    // acknowledge that rises at the first reset edge, and the bridge sees that acknowledge first.
    //
    // A request first seen less than READY_AGE cycles after the level rose may have been started by the
    // bridge on its old copy of the level, with the low still to reach its synchronizer (pclk stopped
    // during the reset, for one). The core then does not take it and drops the level again until the
    // request falls, so the bridge refuses it. One seen later was started after the bridge's synchronizer
    // had taken the high level at the edge before the start: bus_ready rises two cycles after the level and
    // crosses within one, and the request takes at most four cycles to be seen, so 7 cycles and one pclk
    // period (10 ns, 17 cycles at 1 GHz) would do.
    localparam [5:0] READY_WAIT = 6'd40;
    localparam [4:0] READY_AGE = 5'd24;

    reg [5:0] ready_wait;
    reg       ready;
    reg [4:0] ready_age;
    reg       ready_delay;
    wire      ready_old;

    assign ready_old = ready && (ready_age == READY_AGE);

    always @(posedge clk) begin
        if (!rst_n) begin
            ready_wait <= 6'd0;
        end else if (ready_wait != READY_WAIT) begin
            ready_wait <= ready_wait + 6'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            ready <= 1'b0;
        end else if (ready && request_seen && !ready_old) begin
            ready <= 1'b0;
        end else if (!request_seen && ready_wait == READY_WAIT) begin
            ready <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || !ready) begin
            ready_age <= 5'd0;
        end else if (ready_age != READY_AGE) begin
            ready_age <= ready_age + 5'd1;
        end
    end

    // no reset: the copy falls two cycles after the level
    always @(posedge clk) begin
        ready_delay <= ready;
        bus_ready <= ready_delay;
    end

    // ACCESS STATE
    reg [2:0] state;
    wire      access_take;

    assign access_take = (state == STATE_IDLE) && ready_old && request_seen;

    // held bridge values, taken once the request is seen
    reg  [11:2] access_addr;
    reg         access_write;
    reg  [31:0] access_wdata;

    always @(posedge clk) begin
        if (access_take) begin
            access_addr <= bus_addr;
            access_write <= bus_write;
            access_wdata <= bus_wdata;
        end
    end

    // DECODE
    // One select flop per mapped word. Unmapped words have none, so that no
    // register is constant.
    wire [31:0] select;
    reg         command_write;   // TABLE_CMD value 1
    reg         command_read;    // TABLE_CMD value 2
    wire        mapped_page;
    genvar      word;

    assign mapped_page = (access_addr[11:7] == 5'd0);

    generate
        for (word = 0; word < 32; word = word + 1) begin : g_select
            if (MAPPED_WORDS[word]) begin : g_mapped
                reg hit;

                always @(posedge clk) begin
                    if (state == STATE_DECODE) begin
                        hit <= mapped_page && (access_addr[6:2] == word);
                    end
                end

                assign select[word] = hit;
            end else begin : g_unmapped
                assign select[word] = 1'b0;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (state == STATE_DECODE) begin
            command_write <= (access_wdata == 32'd1);
            command_read <= (access_wdata == 32'd2);
        end
    end

    // EXECUTE
    wire exec_live;
    wire write_live;
    wire command_issue;

    assign exec_live = (state == STATE_EXEC) && request_seen;
    assign write_live = exec_live && access_write;
    assign command_issue = write_live && select[WORD_TABLE_CMD] && (command_write || command_read);

    // EVENT INPUTS
    reg event_accepted_q;
    reg event_dropped_q;
    reg event_aborted_q;
    reg event_stray_q;
    reg event_noconv_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            event_accepted_q <= 1'b0;
            event_dropped_q <= 1'b0;
            event_aborted_q <= 1'b0;
            event_stray_q <= 1'b0;
            event_noconv_q <= 1'b0;
        end else begin
            event_accepted_q <= event_accepted;
            event_dropped_q <= event_dropped;
            event_aborted_q <= event_aborted;
            event_stray_q <= event_stray;
            event_noconv_q <= event_noconv;
        end
    end

    // COUNTERS
    reg [31:0] count_accepted;
    reg [31:0] count_dropped;
    reg [31:0] count_aborted;
    reg [31:0] count_stray;
    reg [31:0] count_noconv;

    always @(posedge clk) begin
        if (!rst_n) begin
            count_accepted <= 32'd0;
            count_dropped <= 32'd0;
            count_aborted <= 32'd0;
            count_stray <= 32'd0;
            count_noconv <= 32'd0;
        end else begin
            if (event_accepted_q) begin
                count_accepted <= count_accepted + 32'd1;
            end
            if (event_dropped_q) begin
                count_dropped <= count_dropped + 32'd1;
            end
            if (event_aborted_q) begin
                count_aborted <= count_aborted + 32'd1;
            end
            if (event_stray_q) begin
                count_stray <= count_stray + 32'd1;
            end
            if (event_noconv_q) begin
                count_noconv <= count_noconv + 32'd1;
            end
        end
    end

    // STATUS
    // A write of 1 clears a bit unless its event sets it in the same cycle.
    reg  [3:0] status;
    wire [3:0] status_set;
    wire [3:0] status_clear;

    assign status_set = {event_noconv_q, event_stray_q, event_dropped_q, event_aborted_q};
    assign status_clear = (write_live && select[WORD_STATUS]) ? access_wdata[3:0] : 4'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            status <= 4'd0;
        end else begin
            status <= (status & ~status_clear) | status_set;
        end
    end

    // SETTINGS AND TABLE WINDOW
    reg [2:0]   table_select;
    reg [5:0]   table_word;
    reg [255:0] stage;
    integer     part;

    always @(posedge clk) begin
        if (!rst_n) begin
            ctrl_enable <= 1'b0;
            neighbor_mode <= 2'd0;
            table_select <= 3'd0;
            table_word <= 6'd0;
        end else if (write_live) begin
            if (select[WORD_CTRL]) begin
                ctrl_enable <= access_wdata[0];
            end
            if (select[WORD_NEIGHBOR]) begin
                neighbor_mode <= access_wdata[1:0];
            end
            if (select[WORD_TABLE_ADDR]) begin
                table_select <= access_wdata[10:8];
                table_word <= access_wdata[5:0];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            stage <= 256'd0;
        end else if (state == STATE_WAIT && request_seen && cmd_done && !cmd_write) begin
            stage <= cmd_rdata;
        end else if (write_live) begin
            for (part = 0; part < 8; part = part + 1) begin
                if (select[WORD_STAGE0 + part]) begin
                    stage[32 * part +: 32] <= access_wdata;
                end
            end
        end
    end

    assign cmd_table = table_select;
    assign cmd_word = table_word;
    assign cmd_wdata = stage;

    // READ DATA
    reg [31:0] read_word;

    always @(*) begin
        read_word = 32'd0;
        read_word = read_word | (select[WORD_ID] ? ID_VALUE : 32'd0);
        read_word = read_word | (select[WORD_CTRL] ? {31'd0, ctrl_enable} : 32'd0);
        read_word = read_word | (select[WORD_STATUS] ? {28'd0, status} : 32'd0);
        read_word = read_word | (select[WORD_NEIGHBOR] ? {30'd0, neighbor_mode} : 32'd0);
        read_word = read_word | (select[WORD_ACCEPTED] ? count_accepted : 32'd0);
        read_word = read_word | (select[WORD_DROPPED] ? count_dropped : 32'd0);
        read_word = read_word | (select[WORD_ABORTED] ? count_aborted : 32'd0);
        read_word = read_word | (select[WORD_STRAY] ? count_stray : 32'd0);
        read_word = read_word | (select[WORD_NOCONV] ? count_noconv : 32'd0);
        read_word = read_word | (select[WORD_TABLE_ADDR] ? {21'd0, table_select, 2'd0, table_word} : 32'd0);
        for (part = 0; part < 8; part = part + 1) begin
            read_word = read_word | (select[WORD_STAGE0 + part] ? stage[32 * part +: 32] : 32'd0);
        end
    end

    // Read data and error have no reset. They change only when an access is
    // executed, so a reset never moves them under an acknowledge that the
    // bridge may still be sampling.
    always @(posedge clk) begin
        if (exec_live) begin
            bus_rdata <= access_write ? 32'd0 : read_word;
            bus_error <= ~|select;
        end
    end

    // ACKNOWLEDGE
    // Up from the edge that carries an access out until the request is seen low, through a core reset too:
    // a reset never takes back the answer to an access that the core has done. A table write whose macro
    // writes at the first reset edge (cmd_done in the cycle before it) is acknowledged at that edge. A table
    // read finishing then is not, since the reset clears the staging registers that it would load.
    wire ack_set;

    assign ack_set = rst_n ? (exec_live && !command_issue) || (state == STATE_WAIT && request_seen && cmd_done)
                           : (state == STATE_WAIT && request_seen && cmd_done && cmd_write);

    always @(posedge clk) begin
        if (!request_seen) begin
            bus_ack <= 1'b0;
        end else if (ack_set) begin
            bus_ack <= 1'b1;
        end
    end

    // CONTROL
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            cmd_valid <= 1'b0;
            cmd_write <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (access_take) begin
                        state <= STATE_DECODE;
                    end
                end

                STATE_DECODE: begin
                    state <= request_seen ? STATE_EXEC : STATE_IDLE;
                end

                STATE_EXEC: begin
                    if (!request_seen) begin
                        state <= STATE_IDLE;
                    end else if (command_issue) begin
                        cmd_valid <= 1'b1;
                        cmd_write <= command_write;
                        state <= STATE_WAIT;
                    end else begin
                        state <= STATE_ACK;
                    end
                end

                // abandoned when the request falls before the table is free
                STATE_WAIT: begin
                    if (!request_seen) begin
                        cmd_valid <= 1'b0;
                        state <= STATE_IDLE;
                    end else if (cmd_done) begin
                        cmd_valid <= 1'b0;
                        state <= STATE_ACK;
                    end
                end

                STATE_ACK: begin
                    if (!request_seen) begin
                        state <= STATE_IDLE;
                    end
                end

                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

endmodule
