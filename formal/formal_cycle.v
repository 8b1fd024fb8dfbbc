// Clock of the cycle proofs

// Every solver step is one clk cycle here, so the harness checks in every step. clk is left undriven on purpose: the
// flow makes it a free input held at its idle level, and no flop reads it once the clock gates are enables.
module formal_clock (
    output reg  clk,
    output reg  first,
    output wire sample
);

    initial begin
        first = 1'b1;
    end

    always @($global_clock) begin
        first <= 1'b0;
    end

    assign sample = 1'b1;

endmodule
