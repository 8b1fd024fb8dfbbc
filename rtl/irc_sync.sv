// Two-flop synchroniser

module irc_sync #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [WIDTH-1:0] meta;

    // Leave both flops without reset, to keep them sampling through a reset
    always_ff @(posedge clk) begin
        meta <= d;
        q <= meta;
    end

endmodule
