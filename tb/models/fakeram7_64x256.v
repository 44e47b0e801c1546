// Simulation model of the 64 x 256 single-port memory macro.
module fakeram7_64x256 (
    output reg  [255:0] rd_out,
    input  wire [5:0]   addr_in,
    input  wire         we_in,
    input  wire [255:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    reg [255:0] mem [0:63];

    always @(posedge clk) begin
        if (ce_in && we_in) begin
            mem[addr_in] <= wd_in;
        end
    end

    // Read port holds its last word through writes and idle cycles
    always @(posedge clk) begin
        if (ce_in && !we_in) begin
            rd_out <= mem[addr_in];
        end
    end

`ifdef CLU_TB_PROBES
    // Every access goes to the top-level testbench, which checks it against the block's schedule. Other
    // testbenches leave the define out.
    integer probe;

    initial begin
        probe = clu_tb_probes::memory_index($sformatf("%m"));
    end

    always @(posedge clk) begin
        if (ce_in !== 1'b0) begin
            clu_tb_probes::note_access(probe, ce_in, we_in, addr_in, ^addr_in === 1'bx);
        end
    end
`endif

endmodule
