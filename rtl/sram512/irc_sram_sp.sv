// Single-port SRAM, 512 x 64

module irc_sram_sp (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        en,
    input  logic        write,
    input  logic [8:0]  addr,
    input  logic [63:0] wr_data,
    output logic [63:0] rd_data
);

    logic        read_enable;
    logic        read_pending;
    logic        capture_clk;
    logic [63:0] macro_dout;

    // Keep read enable low on writes to avoid write-through
    assign read_enable = ~write;

    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (en),
        .A_WEN       (write),
        .A_REN       (read_enable),
        .A_ADDR      (addr),
        .A_DIN       (wr_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // Track the read in flight
    always_ff @(posedge clk) begin
        read_pending <= en & read_enable;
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
