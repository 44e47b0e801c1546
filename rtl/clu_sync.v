// Two-flop synchronizer for one level signal.
module clu_sync #(
    parameter RESET_VALUE = 1'b0,
    parameter RESETTABLE  = 1       // 0: the stages follow d through a reset
) (
    input  wire clk,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire rst_n,     // synchronous, active low
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire d,
    output wire q
);

    reg stage1;
    reg stage2;

    generate
        if (RESETTABLE != 0) begin : g_reset
            always @(posedge clk) begin
                if (!rst_n) begin
                    stage1 <= RESET_VALUE;
                    stage2 <= RESET_VALUE;
                end else begin
                    stage1 <= d;
                    stage2 <= stage1;
                end
            end
        end else begin : g_free
            always @(posedge clk) begin
                stage1 <= d;
                stage2 <= stage1;
            end
        end
    endgenerate

    assign q = stage2;

endmodule
