// Unknown outputs after reset
`timescale 1ns/1ps

module x_after_reset_tb;

    localparam real CLK_PERIOD = 8.928;
    localparam real HCLK_PERIOD = 20.0;
    localparam int PAIRS = 52;
    localparam int SPACING = 832;
    localparam int IDLE_CYCLES = 400;

    localparam logic [11:0] CTRL = 12'h004;
    localparam logic [11:0] THRESHOLD = 12'h008;
    localparam logic [11:0] FORGET = 12'h00C;
    localparam logic [11:0] LLR_SHIFT = 12'h010;
    localparam logic [11:0] STATUS = 12'h014;
    localparam logic [11:0] TRAINED = 12'h01C;
    localparam logic [11:0] SYMBOLS = 12'h020;

    logic clk = 1'b0;
    logic hclk = 1'b0;

    always #(CLK_PERIOD / 2.0) clk = ~clk;
    initial begin
        #3.7;
        forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
    end

    logic        rst_n = 1'b1;
    logic        hresetn = 1'b1;
    logic        tone_valid = 1'b0;
    logic [3:0]  tone_channel = '0;
    logic [5:0]  tone_pair = '0;
    logic [1:0]  tone_type = '0;
    logic [79:0] tone_data = '0;
    logic        llr_valid;
    logic [3:0]  llr_channel;
    logic        llr_last;
    logic [1:0]  llr_scheme;
    logic [7:0]  llr_symbol;
    logic [47:0] llr_data;
    logic        mod_valid = 1'b0;
    logic [3:0]  mod_channel = '0;
    logic [1:0]  mod_scheme = '0;
    logic        hsel = 1'b0;
    logic [11:0] haddr = '0;
    logic [1:0]  htrans = '0;
    logic        hwrite = 1'b0;
    logic [2:0]  hsize = 3'd2;
    logic [31:0] hwdata = '0;
    logic [31:0] hrdata;
    logic        hreadyout;
    logic        hresp;
    logic [7:0]  scan_out;

    // the design file's define IRC_C8 selects the eight-channel top, as in the RTL
`ifdef IRC_C8
    jabbah_irc_c8 dut (
`else
    jabbah_irc dut (
`endif
        .clk          (clk),
        .rst_n        (rst_n),
        .hclk         (hclk),
        .hresetn      (hresetn),
        .tone_valid   (tone_valid),
        .tone_channel (tone_channel),
        .tone_pair    (tone_pair),
        .tone_type    (tone_type),
        .tone_data    (tone_data),
        .llr_valid    (llr_valid),
        .llr_channel  (llr_channel),
        .llr_last     (llr_last),
        .llr_scheme   (llr_scheme),
        .llr_symbol   (llr_symbol),
        .llr_data     (llr_data),
        .llr_ready    (1'b1),
        .mod_valid    (mod_valid),
        .mod_channel  (mod_channel),
        .mod_scheme   (mod_scheme),
        .hsel         (hsel),
        .haddr        (haddr),
        .htrans       (htrans),
        .hwrite       (hwrite),
        .hsize        (hsize),
        .hwdata       (hwdata),
        .hready       (1'b1),
        .hrdata       (hrdata),
        .hreadyout    (hreadyout),
        .hresp        (hresp),
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .scan_in      (8'd0),
        .scan_out     (scan_out)
    );

    // Watch each control output on the falling edge of its own clock, once both resets have acted
    localparam int OUTPUTS = 9;
    localparam string NAMES [OUTPUTS] = '{"llr_valid", "llr_last", "llr_channel", "llr_scheme", "llr_symbol",
                                          "scan_out", "hreadyout", "hresp", "hrdata"};

    bit    armed = 1'b0;
    string phase = "reset";
    int    unknown [OUTPUTS];
    real   first_unknown [OUTPUTS];
    int    clk_cycles = 0;
    int    hclk_cycles = 0;
    int    beats = 0;

    task automatic watch(input int index, input logic [31:0] value, input int width);
        logic [31:0] mask;
        mask = (width == 32) ? '1 : ((32'd1 << width) - 1);
        if ($isunknown(value & mask)) begin
            if (unknown[index] == 0) first_unknown[index] = $realtime;
            unknown[index]++;
        end
    endtask

    always @(negedge clk) begin
        if (armed) begin
            clk_cycles++;
            watch(0, llr_valid, 1);
            watch(1, llr_last, 1);
            watch(2, llr_channel, 4);
            watch(3, llr_scheme, 2);
            watch(4, llr_symbol, 8);
            watch(5, scan_out, 8);
            if (llr_valid === 1'b1) beats++;
        end
    end

    always @(negedge hclk) begin
        if (armed) begin
            hclk_cycles++;
            watch(6, hreadyout, 1);
            watch(7, hresp, 1);
            watch(8, hrdata, 32);
        end
    end

    // AHB-Lite transfers, driven on the falling edge
    task automatic bus_write(input logic [11:0] address, input logic [31:0] value);
        @(negedge hclk);
        hsel = 1'b1;
        haddr = address;
        htrans = 2'b10;
        hwrite = 1'b1;
        @(negedge hclk);
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hwdata = value;
        @(negedge hclk);
    endtask

    task automatic bus_read(input logic [11:0] address);
        @(negedge hclk);
        hsel = 1'b1;
        haddr = address;
        htrans = 2'b10;
        hwrite = 1'b0;
        @(negedge hclk);
        hsel = 1'b0;
        htrans = 2'b00;
        @(negedge hclk);
    endtask

    // Send one symbol of random tones on the falling edges of clk
    task automatic send_symbol(input logic [3:0] channel, input logic [1:0] kind);
        for (int pair = 0; pair < PAIRS; pair++) begin
            tone_valid = 1'b1;
            tone_channel = channel;
            tone_pair = 6'(pair);
            tone_type = kind;
            for (int word = 0; word < 8; word++) tone_data[word * 10 +: 10] = 10'($urandom_range(0, 1023) >> 2);
            @(negedge clk);
        end
        tone_valid = 1'b0;
        tone_data = '0;
    endtask

    initial begin
        int seed;
        if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

        // Power-on reset as the top-level testbench does it. The flops behind closed clock gates reset only on a
        // falling edge of the synchronised reset, so both resets rise for exactly two edges of their own clock
        // before they are asserted, which is too short for any flop to see them high.
        $display("x_after_reset: power-on reset");
        #0.5;
        rst_n = 1'b0;
        hresetn = 1'b0;
        repeat (2) @(posedge hclk);
        fork
            begin
                @(negedge clk);
                rst_n = 1'b1;
                repeat (2) @(posedge clk);
                @(negedge clk);
                rst_n = 1'b0;
            end
            begin
                @(negedge hclk);
                hresetn = 1'b1;
                repeat (2) @(posedge hclk);
                @(negedge hclk);
                hresetn = 1'b0;
            end
        join
        repeat (2) @(posedge hclk);
        armed = 1'b1;
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
        repeat (5) @(negedge hclk);
        hresetn = 1'b1;

        // idle inputs
        phase = "idle";
        $display("x_after_reset: idle for %0d clk cycles", IDLE_CYCLES);
        repeat (IDLE_CYCLES) @(negedge clk);
        bus_read(STATUS);
        bus_read(SYMBOLS);

        // configure and train two channels, then one QPSK data symbol each
        phase = "traffic";
        $display("x_after_reset: configure, train channels 0 and 1, send a QPSK symbol on each");
        bus_write(THRESHOLD, 32'h60);
        bus_write(FORGET, 32'd3);
        bus_write(LLR_SHIFT, 32'd6);
        bus_write(CTRL, 32'd1);
        repeat (60) @(negedge clk);
        bus_read(STATUS);
        @(negedge clk);
        mod_valid = 1'b1;
        mod_channel = 4'd0;
        mod_scheme = 2'd2;
        @(negedge clk);
        mod_channel = 4'd1;
        @(negedge clk);
        mod_valid = 1'b0;
        for (int kind = 1; kind <= 3; kind++) begin
            fork
                send_symbol(4'd0, 2'(kind));
                bus_read(TRAINED);
            join
            send_symbol(4'd1, 2'(kind));
            repeat (SPACING - 2 * PAIRS) @(negedge clk);
        end
        bus_read(SYMBOLS);
        bus_read(STATUS);
        repeat (200) @(negedge clk);

        $display("x_after_reset: %0d clk and %0d hclk cycles watched, %0d LLR beats seen", clk_cycles, hclk_cycles, beats);
        for (int index = 0; index < OUTPUTS; index++) begin
            int cycles;
            cycles = (index < 6) ? clk_cycles : hclk_cycles;
            if (unknown[index] == 0)
                $display("PASS x_after_reset: %s known in all %0d cycles", NAMES[index], cycles);
            else
                $display("FAIL x_after_reset: %s unknown in %0d of %0d cycles, first at %0.3f us", NAMES[index],
                         unknown[index], cycles, first_unknown[index] / 1000.0);
        end
        if (beats == 96) $display("PASS x_after_reset: traffic gave %0d LLR beats", beats);
        else $display("FAIL x_after_reset: traffic gave %0d LLR beats, expected 96", beats);
        $finish;
    end

endmodule
