// Clock of the proofs

// The proof front end for SystemVerilog has no global clock, so this module is read by the Verilog one. It toggles
// clk at every solver step and holds first high in step 0 only. The harness checks in the steps where sample is high,
// which are the steps that follow a rising edge of clk.
module formal_clock (
    output reg  clk,
    output reg  first,
    output wire sample
);

    initial begin
        clk = 1'b0;
        first = 1'b1;
    end

    always @($global_clock) begin
        clk <= !clk;
        first <= 1'b0;
    end

    assign sample = clk;

endmodule
