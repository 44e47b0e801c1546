// Two-flop reset synchronizer built from plain flops.
module clu_reset_sync (
    input  wire clk,
    input  wire rst_n_in,   // reset pin, active low, asynchronous to clk
    output wire rst_n_out   // synchronous, active low
);

    reg stage1;
    reg stage2;

    // The pin is sampled like data because the kit has no scan flop with an
    // asynchronous reset. The output repeats the pin two cycles late, so a
    // pulse that covers a rising edge holds the reset for as many cycles.
    always @(posedge clk) begin
        stage1 <= rst_n_in;
        stage2 <= stage1;
    end

    assign rst_n_out = stage2;

endmodule
