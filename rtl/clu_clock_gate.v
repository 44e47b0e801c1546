// Integrated clock gate of the standard cell library.
module clu_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,        // scan_en, opens the gate
    output wire gated_clk
);

    ICGx2_ASAP7_75t_R u_icg (
        .GCLK (gated_clk),
        .ENA  (enable),
        .SE   (test_enable),
        .CLK  (clk)
    );

endmodule
