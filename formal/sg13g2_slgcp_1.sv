// Clock gate cell for the proofs

// The kit's model is written with UDPs, which the proof front end does not read. This one has the same function: the
// enable is latched while CLK is low and ANDed with CLK.
module sg13g2_slgcp_1 (
    output logic GCLK,
    input  logic GATE,
    input  logic CLK,
    input  logic SCE
);

    logic enable_latch;

    always_latch begin
        if (!CLK) begin
            enable_latch = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
