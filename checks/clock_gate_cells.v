// Clock gate cells for gate-level simulation

// The kit's Liberty gives these cells as a state table, which the cell model generator skips.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
    output GCLK;
    input GATE, CLK, SCE;
    reg enable;

    always @(CLK or GATE or SCE)
        if (!CLK) enable = GATE | SCE;

    assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (GCLK, GATE, CLK);
    output GCLK;
    input GATE, CLK;
    reg enable;

    always @(CLK or GATE)
        if (!CLK) enable = GATE;

    assign GCLK = CLK & enable;
endmodule
