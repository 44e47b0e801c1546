// Cell stream input registers and region framing.
module clu_stream_in #(
    parameter ETA_ROWS = 8
) (
    input  wire         clk,
    input  wire         rst_n,              // core reset, synchronous, active low
    input  wire         enable,             // CTRL.ENABLE
    input  wire [1:0]   neighbor_mode_in,   // NEIGHBOR_MODE register

    input  wire         cell_valid,
    input  wire         cell_first,
    input  wire [2:0]   cell_region,
    input  wire [63:0]  cell_data,

    output reg          beat_valid,         // beat of an accepted region
    output reg  [5:0]   beat_index,
    output reg  [63:0]  beat_data,
    output reg          region_start,       // with beat 0 of an accepted region
    output reg          region_abort,       // the open region ends without its last beat
    output reg  [2:0]   region,             // sampled at accept
    output reg  [1:0]   neighbor_mode,      // sampled at accept
    output reg          energy_select,      // accepted-region count bit 0, sampled at accept
    output reg          energy_page,        // accepted-region count bit 1, sampled at accept

    output reg          event_accepted,
    output reg          event_dropped,
    output reg          event_aborted,
    output reg          event_stray
);

    localparam BEATS = 8 * ETA_ROWS;
    localparam [5:0] LAST_COUNT = BEATS - 2;    // count of the beat before the last
    localparam [6:0] SPACING = 7'd95;           // cycles after an accept in which a first beat is dropped

    // INPUT REGISTERS
    reg         valid_q;
    reg         first_q;
    reg [2:0]   region_q;
    reg [63:0]  data_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
            first_q <= 1'b0;
        end else begin
            valid_q <= cell_valid;
            first_q <= cell_first;
        end
    end

    always @(posedge clk) begin
        region_q <= cell_region;
        data_q <= cell_data;
    end

    // FRAMING STATE
    reg         open_q;         // accepted region expects more beats
    reg         dropped_q;      // dropped region expects more beats
    reg [5:0]   count_q;        // index of the last beat taken
    reg [6:0]   spacing_q;      // nonzero while a first beat would be too early
    reg [1:0]   accepted_q;     // accepted-region count, low bits

    wire first_beat;
    wire next_beat;
    wire spacing_ok;
    wire accept;
    wire drop;
    wire region_beat;
    wire dropped_beat;
    wire stray_beat;
    wire abort;
    wire last_beat;

    assign first_beat = valid_q & first_q;
    assign next_beat = valid_q & ~first_q;
    assign spacing_ok = spacing_q == 7'd0;
    assign accept = first_beat & enable & spacing_ok;
    assign drop = first_beat & ~(enable & spacing_ok);
    assign region_beat = next_beat & open_q;
    assign dropped_beat = next_beat & dropped_q;
    assign stray_beat = next_beat & ~open_q & ~dropped_q;
    assign last_beat = count_q == LAST_COUNT;

    // A gap or a new first beat ends an open region early.
    assign abort = open_q & ~next_beat;

    always @(posedge clk) begin
        if (!rst_n) begin
            open_q <= 1'b0;
            dropped_q <= 1'b0;
            count_q <= 6'd0;
        end else if (accept) begin
            open_q <= 1'b1;
            dropped_q <= 1'b0;
            count_q <= 6'd0;
        end else if (drop) begin
            open_q <= 1'b0;
            dropped_q <= 1'b1;
            count_q <= 6'd0;
        end else if (region_beat | dropped_beat) begin
            open_q <= open_q & ~last_beat;
            dropped_q <= dropped_q & ~last_beat;
            count_q <= count_q + 6'd1;
        end else begin
            open_q <= 1'b0;
            dropped_q <= 1'b0;
        end
    end

    // REGION SPACING
    always @(posedge clk) begin
        if (!rst_n) begin
            spacing_q <= 7'd0;
        end else if (accept) begin
            spacing_q <= SPACING;
        end else if (!spacing_ok) begin
            spacing_q <= spacing_q - 7'd1;
        end
    end

    // BEAT OUTPUT
    always @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            region_start <= 1'b0;
            region_abort <= 1'b0;
        end else begin
            beat_valid <= accept | region_beat;
            region_start <= accept;
            region_abort <= abort;
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            beat_index <= 6'd0;
        end else begin
            beat_index <= count_q + 6'd1;
        end
    end

    always @(posedge clk) begin
        beat_data <= data_q;
    end

    // REGION SETTINGS
    always @(posedge clk) begin
        if (!rst_n) begin
            region <= 3'd0;
            neighbor_mode <= 2'd0;
            energy_select <= 1'b0;
            energy_page <= 1'b0;
            accepted_q <= 2'd0;
        end else if (accept) begin
            region <= region_q;
            neighbor_mode <= neighbor_mode_in;
            energy_select <= accepted_q[0];
            energy_page <= accepted_q[1];
            accepted_q <= accepted_q + 2'd1;
        end
    end

    // EVENTS
    always @(posedge clk) begin
        if (!rst_n) begin
            event_accepted <= 1'b0;
            event_dropped <= 1'b0;
            event_aborted <= 1'b0;
            event_stray <= 1'b0;
        end else begin
            event_accepted <= accept;
            event_dropped <= drop;
            event_aborted <= abort;
            event_stray <= stray_beat;
        end
    end

endmodule
