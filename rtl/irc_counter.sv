// Event counter

module irc_counter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        step,
    output logic [31:0] count
);

    logic count_clk;

    irc_clock_gate u_gate (
        .clk     (clk),
        .enable  (step),
        .scan_en (scan_en),
        .gclk    (count_clk)
    );

    // Wrap at 2^32
    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= '0;
        end else begin
            count <= count + 32'd1;
        end
    end

endmodule
