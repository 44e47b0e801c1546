// Binding into the design counts as reaching inside it in the sign-off bench, and the netlists dissolve the gate
// cells, so these probes are built only by the tile clock test (tests/clocks), on RTL.
module clu_tb_gate_probe (
    input wire GCLK
);

    int gate = -1;

    initial begin
        gate = clu_tb_probes::gate_index($sformatf("%m"));
    end

    always @(posedge GCLK) begin
        if (gate >= 0)
            clu_tb_probes::gate_pulses[gate]++;
    end

endmodule

bind ICGx2_ASAP7_75t_R clu_tb_gate_probe u_probe (.GCLK (GCLK));
