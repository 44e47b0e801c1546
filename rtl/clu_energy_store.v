// Two energy memories, written during ingest and read back by the summer.
module clu_energy_store (
    input  wire          clk,
    input  wire          rst_n,          // core reset, synchronous, active low
    input  wire          test_en,        // scan_en

    // beat write from the classifier
    input  wire          write_enable,
    input  wire          write_select,   // memory, accepted-region count bit 0
    input  wire [6:0]    write_address,  // {count bit 1, beat}
    input  wire [63:0]   write_data,

    // summer read, data in the next cycle
    input  wire          read_enable,
    input  wire [7:0]    read_address,   // [7] memory, [6:0] word
    output wire [63:0]   read_data
);

    // WRITE REGISTERS
    // Consecutive regions use different memories, so a write never meets a
    // read of the same memory in one cycle.
    reg  [1:0]   write_q;
    reg  [6:0]   write_address_q;
    reg  [63:0]  write_data_q;      // root of both write buses

    always @(posedge clk) begin
        if (!rst_n) begin
            write_q <= 2'b00;
        end else begin
            write_q[0] <= write_enable & ~write_select;
            write_q[1] <= write_enable & write_select;
        end
    end

    always @(posedge clk) begin
        if (write_enable) begin
            write_address_q <= write_address;
            write_data_q <= write_data;
        end
    end

    // MEMORIES
    wire [127:0] word;              // memory m at [64m+63:64m]
    reg          read_select_q;

    genvar m;
    generate
        for (m = 0; m < 2; m = m + 1) begin : g_memory
            wire       read_here;
            wire [6:0] address;

            assign read_here = read_enable & (read_address[7] == m);
            assign address = write_q[m] ? write_address_q : read_address[6:0];

            clu_sram_128x64 u_sram (
                .clk          (clk),
                .test_en      (test_en),
                .enable       (write_q[m] | read_here),
                .write_enable (write_q[m]),
                .address      (address),
                .write_data   (write_data_q),
                .read_data    (word[64*m+:64])
            );
        end
    endgenerate

    // READ SELECT
    always @(posedge clk) begin
        if (read_enable) begin
            read_select_q <= read_address[7];
        end
    end

    assign read_data = read_select_q ? word[127:64] : word[63:0];

endmodule
