// SRAM capture proof harness

module sram_capture_formal (
    input logic        en,
    input logic        write,
    input logic [8:0]  addr,
    input logic [63:0] wr_data
);

    logic clk;
    logic first;
    logic sample;

    formal_clock u_clock (
        .clk    (clk),
        .first  (first),
        .sample (sample)
    );

    logic [63:0] rd_data;

    irc_sram_sp u_sram (
        .clk     (clk),
        .scan_en (1'b0),
        .en      (en),
        .write   (write),
        .addr    (addr),
        .wr_data (wr_data),
        .rd_data (rd_data)
    );

    // The flow connects the macro output of u_sram here.
    logic [63:0] dout;

    // Capture on every enabled cycle, writes included, as the mutant does
    logic        every_pending;
    logic [63:0] every_data;

    // Follow the reads issued after the first step
    logic issued;
    logic read_seen;

    always_ff @(posedge clk) begin
        every_pending <= en;
        if (every_pending) every_data <= dout;
        issued <= !first && en && !write;
        if (issued) read_seen <= 1'b1;
    end

    always_comb begin
        if (first) begin
            assume (!issued && !read_seen);
        end
        if (read_seen) begin
            assert (every_data == rd_data);
        end
    end

endmodule
