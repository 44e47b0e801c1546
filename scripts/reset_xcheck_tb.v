`timescale 1ns/1ps
module reset_xcheck_tb;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          cell_valid = 1'b0;
    reg          cell_first = 1'b0;
    reg  [2:0]   cell_region = 3'd0;
    reg  [63:0]  cell_data = 64'd0;
    wire         rec_valid;
    wire         rec_last;
    wire [127:0] rec_data;
    reg          pclk = 1'b0;
    reg          presetn = 1'b0;
    reg          psel = 1'b0;
    reg          penable = 1'b0;
    reg          pwrite = 1'b0;
    reg  [11:0]  paddr = 12'd0;
    reg  [31:0]  pwdata = 32'd0;
    wire [31:0]  prdata;
    wire         pready;
    wire         pslverr;
    reg          scan_en = 1'b0;
    reg  [15:0]  scan_in = 16'd0;
    wire [15:0]  scan_out;

    clu dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .cell_valid  (cell_valid),
        .cell_first  (cell_first),
        .cell_region (cell_region),
        .cell_data   (cell_data),
        .rec_valid   (rec_valid),
        .rec_last    (rec_last),
        .rec_data    (rec_data),
        .pclk        (pclk),
        .presetn     (presetn),
        .psel        (psel),
        .penable     (penable),
        .pwrite      (pwrite),
        .paddr       (paddr),
        .pwdata      (pwdata),
        .prdata      (prdata),
        .pready      (pready),
        .pslverr     (pslverr),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // CLOCKS
    always #0.588 clk = ~clk;
    always #5 pclk = ~pclk;

    // CHECKS
    // Outputs are sampled on the falling edge of their own clock.
    reg     checking = 1'b0;
    integer unknown = 0;
    integer samples = 0;

    always @(negedge clk) begin
        if (checking) begin
            samples = samples + 1;
            if ((rec_valid !== 1'b0 && rec_valid !== 1'b1) || (rec_last !== 1'b0 && rec_last !== 1'b1)) begin
                unknown = unknown + 1;
                if (unknown <= 5)
                    $display("%.1f ns: rec_valid %b, rec_last %b", $realtime, rec_valid, rec_last);
            end
        end
    end

    always @(negedge pclk) begin
        if (checking) begin
            samples = samples + 1;
            if ((pready !== 1'b0 && pready !== 1'b1) || (pslverr !== 1'b0 && pslverr !== 1'b1)) begin
                unknown = unknown + 1;
                if (unknown <= 5)
                    $display("%.1f ns: pready %b, pslverr %b", $realtime, pready, pslverr);
            end
        end
    end

    // SEQUENCE
    // Both resets are held for eight pclk cycles (68 clk cycles), checked over the last four, then released
    // apart from each other and from the clock edges. One APB read of the ID register follows.
    integer wait_cycles;

    initial begin
        repeat (4) @(posedge pclk);
        #1;
        checking = 1'b1;
        repeat (4) @(posedge pclk);
        #2.3;
        rst_n = 1'b1;
        @(posedge pclk);
        #3.1;
        presetn = 1'b1;
        repeat (10) @(posedge pclk);

        #1;
        psel = 1'b1;
        paddr = 12'h000;
        @(posedge pclk);
        #1;
        penable = 1'b1;
        wait_cycles = 0;
        while (pready !== 1'b1 && wait_cycles < 40) begin
            @(posedge pclk);
            #1;
            wait_cycles = wait_cycles + 1;
        end
        $display("ID read: pready %b, pslverr %b, prdata %h after %0d wait cycles", pready, pslverr, prdata, wait_cycles);
        @(posedge pclk);
        #1;
        psel = 1'b0;
        penable = 1'b0;
        repeat (10) @(posedge pclk);

        if (unknown == 0 && samples > 0)
            $display("XCHECK PASS: %0d samples, no unknown control output", samples);
        else
            $display("XCHECK FAIL: %0d of %0d samples unknown", unknown, samples);
        $finish;
    end

endmodule
