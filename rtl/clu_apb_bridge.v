// APB3 slave that carries each access to the core as a level request.
module clu_apb_bridge (
    input  wire        pclk,
    input  wire        presetn,     // after clu_reset_sync, synchronous, active low

    // APB3
    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0] paddr,       // bits 1:0 ignored
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0] pwdata,
    output reg  [31:0] prdata,
    output reg         pready,
    output reg         pslverr,

    // core handshake
    output reg         bus_req,
    output reg  [11:2] bus_addr,
    output reg         bus_write,
    output reg  [31:0] bus_wdata,
    input  wire        bus_ack,
    input  wire [31:0] bus_rdata,
    input  wire        bus_error,
    input  wire        bus_ready
);

    // SYNCHRONIZERS
    // Both reset to the value that blocks a new request, so only real samples
    // of the core can let one start.
    wire ack_seen;
    wire ready_seen;

    clu_sync #(
        .RESET_VALUE (1'b1)
    ) u_ack_sync (
        .clk   (pclk),
        .rst_n (presetn),
        .d     (bus_ack),
        .q     (ack_seen)
    );

    clu_sync #(
        .RESET_VALUE (1'b0)
    ) u_ready_sync (
        .clk   (pclk),
        .rst_n (presetn),
        .d     (bus_ready),
        .q     (ready_seen)
    );

    // SETTLE AFTER RESET
    // The synchronizers hold their reset values for two cycles after reset.
    // Accesses wait until then, so a ready of 0 from reset is never reported
    // as an error.
    reg [1:0] settle;
    wire      settled;

    always @(posedge pclk) begin
        if (!presetn) begin
            settle <= 2'b00;
        end else begin
            settle <= {settle[0], 1'b1};
        end
    end

    assign settled = settle[1];

    // ACCESS START
    // An access starts on psel with penable at either level. The transfer
    // that completes in this cycle is not started again.
    wire access_new;
    wire access_start;
    wire access_refuse;

    // An access is refused only on a copy of the ready level that the
    // synchronizer took at or after the edge that sampled its setup phase,
    // two edges on, whether its request is up or not. The copy before that
    // may be from before a pclk stop, and a core that has left its reset
    // since then serves the access. The count starts again at the setup of
    // an access that follows one dropped without pready.
    reg [1:0] waited;
    wire      access_drop;

    always @(posedge pclk) begin
        if (!presetn || !access_new || access_drop) begin
            waited <= 2'd0;
        end else if (waited != 2'd2) begin
            waited <= waited + 2'd1;
        end
    end

    assign access_new = psel && !(penable && pready);
    assign access_drop = bus_req && !(psel && penable);
    assign access_start = !bus_req && access_new && settled && ready_seen && !ack_seen;
    assign access_refuse = !bus_req && access_new && settled && !ready_seen && (waited == 2'd2);

    always @(posedge pclk) begin
        if (access_start) begin
            bus_addr <= paddr[11:2];
            bus_write <= pwrite;
            bus_wdata <= pwdata;
        end
    end

    // REQUEST AND COMPLETION
    // A master that leaves the access phase while the request is up has been
    // reset on its own, because the reset synchronizer reaches the bridge two
    // cycles later. The request is then dropped without pready, so that an
    // acknowledge still in flight cannot complete the master's next transfer.
    // The acknowledge ranks above a low ready level: the core holds it through
    // its reset until the request falls, and drops the ready level only two
    // cycles after it, so an access that the core has done always ends
    // normally. Without it, a low ready level in a copy taken at or after the
    // setup edge means that the core was reset and did not take the access;
    // an older copy is not judged, since the core may have served the access
    // after a pclk stop that kept it.
    always @(posedge pclk) begin
        if (!presetn) begin
            bus_req <= 1'b0;
            pready <= 1'b0;
            pslverr <= 1'b0;
            prdata <= 32'd0;
        end else begin
            pready <= 1'b0;
            pslverr <= 1'b0;

            if (bus_req) begin
                if (access_drop) begin
                    bus_req <= 1'b0;
                end else if (ack_seen) begin
                    bus_req <= 1'b0;
                    pready <= 1'b1;
                    pslverr <= bus_error;
                    prdata <= bus_rdata;
                end else if (!ready_seen && waited == 2'd2) begin
                    bus_req <= 1'b0;
                    pready <= 1'b1;
                    pslverr <= 1'b1;
                    prdata <= 32'd0;
                end
            end else if (access_refuse) begin
                pready <= 1'b1;
                pslverr <= 1'b1;
                prdata <= 32'd0;
            end else if (access_start) begin
                bus_req <= 1'b1;
            end
        end
    end

endmodule
