// Energy memory, 128 words of 64 bits, disabled in test mode.
module clu_sram_128x64 (
    input  wire         clk,
    input  wire         test_en,        // scan_en
    input  wire         enable,
    input  wire         write_enable,
    input  wire [6:0]   address,
    input  wire [63:0]  write_data,
    output wire [63:0]  read_data
);

    // Shifting must never read or write the array, so both strobes are held low.
    wire macro_enable;
    wire macro_write;

    assign macro_enable = enable & ~test_en;
    assign macro_write = write_enable & ~test_en;

    fakeram7_128x64 u_macro (
        .rd_out  (read_data),
        .addr_in (address),
        .we_in   (macro_write),
        .wd_in   (write_data),
        .clk     (clk),
        .ce_in   (macro_enable)
    );

endmodule
