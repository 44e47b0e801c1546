// Binding into the design counts as reaching inside it in the sign-off bench, and the netlists dissolve the gate
// cells, so these probes are built only by the tile clock test (tests/clocks), on RTL.
module clu_tb_gate_probe (
    input wire clk,
    input wire gated_clk
);

    int gate = -1;

    initial begin
        gate = clu_tb_probes::gate_index($sformatf("%m"));
    end

    // A pulse is raised by the rising edge of the clock at the gate's input, so that clock is high when it
    // begins. One that begins while it is low comes from the wrong edge.
    always @(posedge gated_clk) begin
        if (gate >= 0) begin
            clu_tb_probes::gate_pulses[gate]++;
            if (clk !== 1'b1)
                clu_tb_probes::gate_wrong_edge[gate]++;
        end
    end

endmodule

bind clu_clock_gate clu_tb_gate_probe u_probe (.clk (clk), .gated_clk (gated_clk));
