// Dual-port SRAM, 1024 x 32

module irc_sram_dp (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        wr_en,
    input  logic [9:0]  wr_addr,
    input  logic [31:0] wr_data,
    input  logic        rd_en,
    input  logic [9:0]  rd_addr,
    output logic [31:0] rd_data
);

    logic        read_pending;
    logic        capture_clk;
    logic [31:0] macro_dout;

    // Write on port A, read on port B, BIST off
    RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (wr_en),
        .A_WEN       (wr_en),
        .A_REN       (1'b0),
        .A_ADDR      (wr_addr),
        .A_DIN       (wr_data),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (10'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (rd_en),
        .B_WEN       (1'b0),
        .B_REN       (rd_en),
        .B_ADDR      (rd_addr),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (macro_dout),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (10'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // Track the read in flight
    always_ff @(posedge clk) begin
        read_pending <= rd_en;
    end

    // Capture the macro output one cycle after the read
    irc_clock_gate u_gate_read (
        .clk     (clk),
        .enable  (read_pending),
        .scan_en (scan_en),
        .gclk    (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        rd_data <= macro_dout;
    end

endmodule
