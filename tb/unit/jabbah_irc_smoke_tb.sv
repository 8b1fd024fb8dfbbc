// Smoke test of the jabbah_irc top
`timescale 1ns/1ps

module jabbah_irc_smoke_tb;

    localparam real CLK_PERIOD = 8.928;
    localparam real HCLK_PERIOD = 20.0;
    localparam int PAIRS = 52;
    localparam int BEATS = 48;
    localparam int MAX_SYMBOLS = 64;
    localparam int DISCARD_CHANNEL = 5;

    // Register offsets
    localparam logic [11:0] ID = 12'h000;
    localparam logic [11:0] CTRL = 12'h004;
    localparam logic [11:0] THRESHOLD = 12'h008;
    localparam logic [11:0] FORGET = 12'h00C;
    localparam logic [11:0] LLR_SHIFT = 12'h010;
    localparam logic [11:0] STATUS = 12'h014;
    localparam logic [11:0] COLLISION = 12'h018;
    localparam logic [11:0] TRAINED = 12'h01C;
    localparam logic [11:0] SYMBOLS = 12'h020;
    localparam logic [11:0] COLLISIONS = 12'h024;
    localparam logic [11:0] DROPS = 12'h028;
    localparam logic [11:0] ERRORS = 12'h02C;
    localparam logic [11:0] DISCARDS = 12'h030;

    // Clocks
    logic clk = 1'b0;
    logic hclk = 1'b0;

    always #(CLK_PERIOD / 2.0) clk = ~clk;
    always #(HCLK_PERIOD / 2.0) hclk = ~hclk;

    // Design under test
    logic        rst_n;
    logic        hresetn;
    logic        tone_valid;
    logic [3:0]  tone_channel;
    logic [5:0]  tone_pair;
    logic [1:0]  tone_type;
    logic [79:0] tone_data;
    logic        llr_valid;
    logic [3:0]  llr_channel;
    logic        llr_last;
    logic [1:0]  llr_scheme;
    logic [7:0]  llr_symbol;
    logic [47:0] llr_data;
    logic        llr_ready;
    logic        mod_valid;
    logic [3:0]  mod_channel;
    logic [1:0]  mod_scheme;
    logic        hsel;
    logic [11:0] haddr;
    logic [1:0]  htrans;
    logic        hwrite;
    logic [2:0]  hsize;
    logic [31:0] hwdata;
    logic        hready;
    logic [31:0] hrdata;
    logic        hreadyout;
    logic        hresp;
    logic        test_mode;
    logic        scan_en;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    jabbah_irc dut (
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
        .llr_ready    (llr_ready),
        .mod_valid    (mod_valid),
        .mod_channel  (mod_channel),
        .mod_scheme   (mod_scheme),
        .hsel         (hsel),
        .haddr        (haddr),
        .htrans       (htrans),
        .hwrite       (hwrite),
        .hsize        (hsize),
        .hwdata       (hwdata),
        .hready       (hready),
        .hrdata       (hrdata),
        .hreadyout    (hreadyout),
        .hresp        (hresp),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // Vectors from model/smoke_vectors.py
    logic [31:0] symbol_words [MAX_SYMBOLS];
    logic [79:0] tone_words [MAX_SYMBOLS * PAIRS];
    logic [63:0] beat_words [MAX_SYMBOLS * BEATS];
    logic [31:0] count_words [9];
    int          symbol_count;
    int          beat_count;

    initial begin
        $readmemh("tests/cases/smoke_symbols.hex", symbol_words);
        $readmemh("tests/cases/smoke_tones.hex", tone_words);
        $readmemh("tests/cases/smoke_beats.hex", beat_words);
        $readmemh("tests/cases/smoke_counts.hex", count_words);
        symbol_count = int'(count_words[6]);
        beat_count = int'(count_words[5]);
    end

    function automatic int symbol_start(input int index);
        return int'(symbol_words[index][31:16]);
    endfunction

    // A symbol that the top must drop for want of a residual slot
    function automatic bit symbol_dropped(input int index);
        return symbol_words[index][7];
    endfunction

    // Failures
    int failures = 0;

    task automatic fail(input string text);
        failures++;
        $display("FAIL: %s", text);
    endtask

    // AHB-Lite transfers, one at a time, driven on the falling edge
    task automatic bus_write(input logic [11:0] address, input logic [31:0] value);
        @(negedge hclk);
        hsel = 1'b1;
        haddr = address;
        htrans = 2'b10;
        hwrite = 1'b1;
        hsize = 3'd2;
        @(negedge hclk);
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hwdata = value;
        @(negedge hclk);
    endtask

    task automatic bus_read(input logic [11:0] address, output logic [31:0] value);
        @(negedge hclk);
        hsel = 1'b1;
        haddr = address;
        htrans = 2'b10;
        hwrite = 1'b0;
        hsize = 3'd2;
        @(negedge hclk);
        hsel = 1'b0;
        htrans = 2'b00;
        value = hrdata;
    endtask

    task automatic expect_register(input string name, input logic [11:0] address, input logic [31:0] expected);
        logic [31:0] value;
        bus_read(address, value);
        if (value !== expected) begin
            fail($sformatf("%s reads 0x%08x, expected 0x%08x", name, value, expected));
        end else begin
            $display("  %s 0x%08x", name, value);
        end
    endtask

    // Count clk cycles
    longint cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Send one symbol's pairs. Inputs change on the falling edge, because a change in the time step of the rising
    // edge can reach flops behind the kit's clock gate model after the edge in the simulator.
    longint last_pair_cycle [MAX_SYMBOLS];

    task automatic send_symbol(input int index, input logic [3:0] channel, input logic [1:0] kind, input int tone_base);
        for (int pair = 0; pair < PAIRS; pair++) begin
            tone_valid = 1'b1;
            tone_channel = channel;
            tone_pair = 6'(pair);
            tone_type = kind;
            tone_data = (tone_base < 0) ? 80'd0 : tone_words[tone_base + pair];
            if (pair == PAIRS - 1 && index >= 0) begin
                last_pair_cycle[index] = cycle;
            end
            @(negedge clk);
        end
        tone_valid = 1'b0;
    endtask

    // Check LLR beats in order and take the latency of each symbol
    int      beats_seen = 0;
    int      output_symbol = 0;
    int      latency_max = 0;
    int      output_index [MAX_SYMBOLS];
    int      output_total = 0;

    initial begin
        #1;
        for (int index = 0; index < symbol_count; index++) begin
            if (symbol_words[index][11:8] == 4'd3 && symbol_words[index][3:0] != 4'd0 && !symbol_dropped(index)) begin
                output_index[output_total] = index;
                output_total++;
            end
        end
    end

    always @(posedge clk) begin
        if (rst_n && llr_valid && llr_ready) begin
            logic [63:0] expected;
            logic [63:0] seen;
            int          latency;

            seen = {1'b0, llr_channel, llr_scheme, llr_symbol, llr_last, llr_data};
            if (beats_seen >= beat_count) begin
                fail($sformatf("extra beat %0d: channel %0d symbol %0d", beats_seen, llr_channel, llr_symbol));
            end else begin
                expected = beat_words[beats_seen];
                if (seen !== expected) begin
                    fail($sformatf("beat %0d: got channel %0d scheme %0d symbol %0d last %0d data %012x, expected channel %0d scheme %0d symbol %0d last %0d data %012x",
                                   beats_seen, seen[62:59], seen[58:57], seen[56:49], seen[48], seen[47:0],
                                   expected[62:59], expected[58:57], expected[56:49], expected[48], expected[47:0]));
                end
            end
            beats_seen++;
            if (llr_last) begin
                latency = int'(cycle - last_pair_cycle[output_index[output_symbol]]);
                if (latency > latency_max) begin
                    latency_max = latency;
                end
                $display("[%0d] channel %0d symbol %0d out, %0d cycles after its last pair", cycle, llr_channel, llr_symbol, latency);
                output_symbol++;
            end
        end
    end

    // Watchdog
    initial begin
        #2ms;
        $display("FAIL: watchdog");
        $display("BENCH FAIL");
        $finish;
    end

    // Main sequence
    initial begin
        logic [31:0] value;
        longint      base;

        rst_n = 1'b1;
        hresetn = 1'b1;
        tone_valid = 1'b0;
        tone_channel = 4'd0;
        tone_pair = 6'd0;
        tone_type = 2'd0;
        tone_data = 80'd0;
        llr_ready = 1'b1;
        mod_valid = 1'b0;
        mod_channel = 4'd0;
        mod_scheme = 2'd0;
        hsel = 1'b0;
        haddr = 12'd0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hsize = 3'd0;
        hwdata = 32'd0;
        hready = 1'b1;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = 8'd0;

        // Reset both domains. The resets start high so that the synchronisers first drive 1 and then fall, because
        // flops behind a closed clock gate see their asynchronous reset only on that falling edge in simulation.
        $display("reset");
        repeat (4) @(posedge hclk);
        rst_n = 1'b0;
        hresetn = 1'b0;
        repeat (6) @(posedge hclk);
        rst_n = 1'b1;
        hresetn = 1'b1;
        repeat (4) @(posedge hclk);

        // Send a symbol while disabled: every pair is discarded
        $display("send one symbol while disabled");
        @(negedge clk);
        send_symbol(-1, 4'(DISCARD_CHANNEL), 2'd1, -1);

        // Configure
        $display("configure");
        expect_register("ID", ID, 32'h4A49_5243);
        bus_write(THRESHOLD, 32'h60);
        bus_write(FORGET, 32'd3);
        bus_write(LLR_SHIFT, 32'd6);
        bus_write(CTRL, 32'd1);
        expect_register("CTRL", CTRL, 32'd1);
        repeat (40) @(posedge hclk);
        expect_register("STATUS", STATUS, 32'd1);

        // Send the symbols on their schedule, with the mod_ updates
        $display("send %0d symbols, expect %0d beats", symbol_count, beat_count);
        @(negedge clk);
        base = cycle;
        fork
            begin
                for (int index = 0; index < symbol_count; index++) begin
                    while (cycle - base < longint'(symbol_start(index))) begin
                        @(negedge clk);
                    end
                    $display("[%0d] symbol %0d: channel %0d kind %0d%s", cycle, index, symbol_words[index][15:12],
                             symbol_words[index][11:8], symbol_dropped(index) ? ", to be dropped" : "");
                    send_symbol(index, symbol_words[index][15:12], symbol_words[index][9:8], index * PAIRS);
                end
            end
            begin
                for (int index = 0; index < symbol_count; index++) begin
                    int mod_cycle;
                    case (symbol_words[index][6:4])
                        3'd1: mod_cycle = symbol_start(index);
                        3'd2: mod_cycle = symbol_start(index) - 100;
                        default: mod_cycle = -1;
                    endcase
                    if (mod_cycle >= 0) begin
                        while (cycle - base < longint'(mod_cycle)) begin
                            @(negedge clk);
                        end
                        mod_valid = 1'b1;
                        mod_channel = symbol_words[index][15:12];
                        mod_scheme = symbol_words[index][1:0];
                        @(negedge clk);
                        mod_valid = 1'b0;
                    end
                end
            end
            begin
                // Stall the decoder so that the residual slots fill
                while (cycle - base < longint'(count_words[7])) begin
                    @(negedge clk);
                end
                $display("[%0d] llr_ready low", cycle);
                llr_ready = 1'b0;
                while (cycle - base < longint'(count_words[8])) begin
                    @(negedge clk);
                end
                $display("[%0d] llr_ready high", cycle);
                llr_ready = 1'b1;
            end
        join

        // Wait for the last beats
        while (beats_seen < beat_count && cycle - base < longint'(symbol_start(symbol_count - 1)) + 2000) begin
            @(negedge clk);
        end
        $display("[%0d] %0d of %0d beats seen, worst latency %0d cycles", cycle, beats_seen, beat_count, latency_max);
        if (beats_seen != beat_count) begin
            fail("beat count");
        end

        // Break the contract once: a lone pair 7
        $display("send a lone pair");
        @(negedge clk);
        tone_valid = 1'b1;
        tone_channel = 4'd1;
        tone_pair = 6'd7;
        tone_type = 2'd3;
        @(negedge clk);
        tone_valid = 1'b0;

        // Read the counters once the snapshot has caught up
        repeat (40) @(posedge hclk);
        $display("registers");
        expect_register("SYMBOLS", SYMBOLS, count_words[0]);
        expect_register("COLLISIONS", COLLISIONS, count_words[1]);
        expect_register("DROPS", DROPS, count_words[2]);
        expect_register("ERRORS", ERRORS, 32'd1);
        expect_register("DISCARDS", DISCARDS, 32'(PAIRS));
        expect_register("COLLISION", COLLISION, count_words[3]);
        expect_register("TRAINED", TRAINED, count_words[4]);
        expect_register("STATUS", STATUS, 32'd3);

        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d failures", failures);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
