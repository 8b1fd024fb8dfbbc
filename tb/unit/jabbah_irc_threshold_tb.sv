// Configuration copy at a data pass start
`timescale 1ns/1ps

module jabbah_irc_threshold_tb;

`ifdef IRC_C8
    localparam int CHANNELS = 8;
`else
    localparam int CHANNELS = 16;
`endif
    localparam real CLK_PERIOD = 8.928;
    localparam real HCLK_PERIOD = 20.0;
    localparam int PAIRS = 52;
    localparam int BEATS = 48;
    localparam int SPACING = CHANNELS * PAIRS;
    localparam logic [3:0] CHANNEL = 4'd3;
    localparam int REFERENCES = 4;
    localparam int SWEEPS = 44;

    // Register offsets
    localparam logic [11:0] CTRL = 12'h004;
    localparam logic [11:0] THRESHOLD = 12'h008;
    localparam logic [11:0] FORGET = 12'h00C;
    localparam logic [11:0] LLR_SHIFT = 12'h010;
    localparam logic [11:0] STATUS = 12'h014;
    localparam logic [11:0] COLLISION = 12'h018;

    // Clocks, hclk offset from clk as in the top-level testbench
    logic clk = 1'b0;
    logic hclk = 1'b0;

    always #(CLK_PERIOD / 2.0) clk = ~clk;

    initial begin
        #3.7;
        forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
    end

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

    // Failures
    int failures = 0;

    task automatic fail(input string text);
        failures++;
        $display("FAIL: %s", text);
    endtask

    // Count clk cycles
    longint cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // AHB-Lite transfers, driven on the falling edge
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

    // Write two registers back to back, starting on a falling edge. The first register takes its value 1.5 hclk
    // cycles after the start, the second one cycle later.
    task automatic bus_write_pair(input logic [11:0] first, input logic [31:0] first_value,
                                  input logic [11:0] second, input logic [31:0] second_value);
        hsel = 1'b1;
        haddr = first;
        htrans = 2'b10;
        hwrite = 1'b1;
        hsize = 3'd2;
        @(negedge hclk);
        haddr = second;
        hwdata = first_value;
        @(negedge hclk);
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hwdata = second_value;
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

    // Tones. The channel estimate is h = s u on every tone, with s the training sign, and the LTF difference is
    // d = s v, so B is 104 |v|^2. The pilots of data symbol 0 are p s u plus n on antenna 0 Q, with p the pilot
    // polarity, so the pilot energy is 8 |n|^2. That sets the flag at THRESHOLD 0 and leaves it clear at 0xFF by a
    // factor of about 9. A small |v| keeps the LLRs large enough that LLR_SHIFT 6 and 3 give different beats.
    localparam int U = 100;
    localparam int V = 6;
    localparam int N = 8;

    // Product of pilot polarity and training sign at each pilot of data symbol 0, lane 0 then lane 1
    localparam int PILOT_SIGN [2][4] = '{'{-1, -1, -1, -1}, '{1, -1, 1, -1}};

    function automatic logic [39:0] tone(input int a0_i, input int a0_q, input int a1_i, input int a1_q);
        return {10'(a1_q), 10'(a1_i), 10'(a0_q), 10'(a0_i)};
    endfunction

    function automatic int pilot(input int lane, input int pair);
        int pairs [2][4] = '{'{14, 26, 38, 50}, '{1, 13, 25, 37}};
        for (int index = 0; index < 4; index++) begin
            if (pairs[lane][index] == pair) begin
                return index;
            end
        end
        return -1;
    endfunction

    function automatic logic [39:0] data_tone(input int lane, input int pair);
        int i_value;
        int q_value;
        if (pilot(lane, pair) >= 0) begin
            return tone(PILOT_SIGN[lane][pilot(lane, pair)] * U, N, 0, 0);
        end
        i_value = ((pair * 5 + lane * 3) % 7 < 3) ? -60 : 60;
        q_value = ((pair * 3 + lane) % 5 < 2) ? -40 : 40;
        return tone(i_value, q_value, 0, 0);
    endfunction

    task automatic send_symbol(input logic [1:0] kind);
        for (int pair = 0; pair < PAIRS; pair++) begin
            tone_valid = 1'b1;
            tone_channel = CHANNEL;
            tone_pair = 6'(pair);
            tone_type = kind;
            case (kind)
                2'd1: tone_data = {tone(U, 0, V, 0), tone(U, 0, V, 0)};
                2'd2: tone_data = {tone(U, 0, -V, 0), tone(U, 0, -V, 0)};
                default: tone_data = {data_tone(1, pair), data_tone(0, pair)};
            endcase
            @(negedge clk);
        end
        tone_valid = 1'b0;
        tone_data = 80'd0;
    endtask

    // Collect the beats of the trial's data symbol
    logic [47:0] beats [BEATS];
    int          beat_count;

    always @(posedge clk) begin
        if (rst_n && llr_valid && llr_ready) begin
            if (beat_count < BEATS) begin
                beats[beat_count] = llr_data;
            end
            beat_count++;
        end
    end

    // Watch the pass context. The pass queue takes LLR_SHIFT at the edge before start_data, so the pass holds the
    // copy seen at that edge. The collision detector's limit shows the threshold that it used.
    logic [7:0] threshold_before;
    logic [7:0] threshold_issued;
    logic [7:0] threshold_at_limit;
    logic [3:0] shift_issued;
    logic [7:0] threshold_decided;
    realtime    issue_time;
    bit         limit_next;

    always @(posedge clk) begin
        if (dut.start_data) begin
            threshold_issued <= threshold_before;
            shift_issued <= dut.pass_llr_shift;
            issue_time <= $realtime - CLK_PERIOD;
        end
        if (dut.u_collision.limit_valid) begin
            threshold_at_limit <= dut.cfg_threshold;
        end
        threshold_before <= dut.cfg_threshold;
        limit_next <= dut.u_collision.limit_valid;
    end

    always @(negedge clk) begin
        if (limit_next && dut.u_collision.pass_baseline != 0) begin
            threshold_decided = 8'(dut.u_collision.limit / dut.u_collision.pass_baseline);
        end
    end

    // Trial: train, land THRESHOLD 0xFF and LLR_SHIFT 6, then write the pair under test and send a data symbol
    longint trial_start;
    longint pass_start;

    task automatic run_trial(input bit sweep, input real lead, input logic [7:0] threshold, input logic [3:0] shift,
                             output logic [47:0] seen [BEATS], output bit flag, output real written);
        logic [31:0] value;
        realtime     write_time;

        beat_count = 0;
        @(negedge clk);
        trial_start = cycle;
        pass_start = trial_start + 2 * SPACING + PAIRS + 1;
        write_time = 0.0;
        fork
            begin
                send_symbol(2'd1);
                repeat (SPACING - PAIRS) @(negedge clk);
                send_symbol(2'd2);
                repeat (SPACING - PAIRS) @(negedge clk);
                send_symbol(2'd3);
            end
            begin
                bus_write(THRESHOLD, 32'hFF);
                bus_write(LLR_SHIFT, 32'd6);
                if (!sweep) begin
                    while (cycle < trial_start + SPACING + 100) @(negedge clk);
                    @(negedge hclk);
                    bus_write_pair(LLR_SHIFT, 32'(shift), THRESHOLD, 32'(threshold));
                end else begin
                    realtime target;

                    // Start the address phase so that LLR_SHIFT takes its value at most lead cycles before the
                    // pass start, and THRESHOLD one hclk cycle later
                    while (cycle < pass_start - 60) @(negedge clk);
                    target = $realtime + (pass_start - cycle - lead) * CLK_PERIOD;
                    @(negedge hclk);
                    while ($realtime + 1.5 * HCLK_PERIOD < target) @(negedge hclk);
                    write_time = $realtime + 1.5 * HCLK_PERIOD;
                    bus_write_pair(LLR_SHIFT, 32'd3, THRESHOLD, 32'd0);
                end
            end
        join

        // Wait for the beats, then read the flag once the snapshot has caught up
        while (beat_count < BEATS && cycle < pass_start + 400) @(negedge clk);
        if (beat_count != BEATS) begin
            fail($sformatf("%0d beats of the data symbol, expected %0d", beat_count, BEATS));
        end
        repeat (30) @(posedge hclk);
        bus_read(COLLISION, value);
        flag = value[CHANNEL];
        seen = beats;
        written = (issue_time - write_time) / CLK_PERIOD;
        while (cycle < trial_start + 3 * SPACING) @(negedge clk);
    endtask

    // Watchdog
    initial begin
        #40ms;
        $display("FAIL: watchdog");
        $display("BENCH FAIL");
        $finish;
    end

    // Main sequence
    logic [47:0] reference_beats [REFERENCES][BEATS];
    bit          reference_flag [REFERENCES];
    logic [7:0]  reference_threshold [REFERENCES] = '{8'hFF, 8'hFF, 8'h00, 8'h00};
    logic [3:0]  reference_shift [REFERENCES] = '{4'd6, 4'd3, 4'd3, 4'd6};
    bit          reference_allowed [REFERENCES] = '{1'b1, 1'b1, 1'b1, 1'b0};

    initial begin
        logic [31:0] value;
        logic [47:0] seen [BEATS];
        bit          flag;
        real         written;
        int          counts [REFERENCES + 1];
        int          between;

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
        between = 0;
        counts = '{default: 0};

        // Reset in three steps: low before the first edge, high for two edges of each clock so that the
        // synchronizers rise, then low again, because flops behind closed clock gates reset only on a falling edge
        // of the synchronized reset in simulation
        $display("reset, %0d channels", CHANNELS);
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
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
        repeat (5) @(negedge hclk);
        hresetn = 1'b1;
        repeat (4) @(posedge hclk);

        // Configure and set QPSK on the channel
        bus_write(THRESHOLD, 32'hFF);
        bus_write(FORGET, 32'd3);
        bus_write(LLR_SHIFT, 32'd6);
        bus_write(CTRL, 32'd1);
        repeat (40) @(posedge hclk);
        bus_read(STATUS, value);
        if (value[0] !== 1'b1) begin
            fail($sformatf("STATUS 0x%08x, configuration not landed", value));
        end
        @(negedge clk);
        mod_valid = 1'b1;
        mod_channel = CHANNEL;
        mod_scheme = 2'd2;
        @(negedge clk);
        mod_valid = 1'b0;

        // Take each pair's output from a copy that landed long before the pass
        for (int index = 0; index < REFERENCES; index++) begin
            run_trial(1'b0, 0.0, reference_threshold[index], reference_shift[index], seen, flag, written);
            reference_beats[index] = seen;
            reference_flag[index] = flag;
            $display("[%0d] reference THRESHOLD 0x%02x LLR_SHIFT %0d: flag %0d, beats 0 and 1 %012x %012x, decided with 0x%02x",
                     cycle, reference_threshold[index], reference_shift[index], flag, seen[0], seen[1], threshold_decided);
        end
        if (reference_flag[0] || reference_flag[1] || !reference_flag[2] || !reference_flag[3]) begin
            fail("the reference flags do not follow THRESHOLD");
        end
        for (int first = 0; first < REFERENCES; first++) begin
            for (int second = first + 1; second < REFERENCES; second++) begin
                if (reference_beats[first] == reference_beats[second] && reference_flag[first] == reference_flag[second]) begin
                    fail($sformatf("references %0d and %0d give the same beats and flag", first, second));
                end
            end
        end

        // Write LLR_SHIFT 3 and THRESHOLD 0 from 5 to 17 cycles before the pass start
        for (int trial = 0; trial < SWEEPS; trial++) begin
            int match;

            run_trial(1'b1, 7.0 + real'(trial % 11), 8'h00, 4'd3, seen, flag, written);
            match = REFERENCES;
            for (int index = 0; index < REFERENCES; index++) begin
                if (seen == reference_beats[index] && flag == reference_flag[index]) begin
                    match = index;
                end
            end
            counts[match]++;
            if (threshold_at_limit !== threshold_issued) begin
                between++;
            end
            $display("[%0d] trial %0d: LLR_SHIFT written %.1f cycles before the pass start, pass took THRESHOLD 0x%02x LLR_SHIFT %0d, decided with 0x%02x, flag %0d, %s",
                     cycle, trial, written, threshold_issued, shift_issued, threshold_decided, flag,
                     match == REFERENCES ? "beats match no pair"
                         : $sformatf("beats of THRESHOLD 0x%02x LLR_SHIFT %0d", reference_threshold[match],
                                     reference_shift[match]));
            if (match == REFERENCES) begin
                fail($sformatf("trial %0d: beats and flag match no copy of THRESHOLD and LLR_SHIFT", trial));
            end else if (!reference_allowed[match]) begin
                fail($sformatf("trial %0d: THRESHOLD 0x%02x with LLR_SHIFT %0d, a pair that no copy held", trial,
                               reference_threshold[match], reference_shift[match]));
            end
            if (threshold_decided !== threshold_issued) begin
                fail($sformatf("trial %0d: collision decided with THRESHOLD 0x%02x, the pass took 0x%02x with its LLR_SHIFT",
                               trial, threshold_decided, threshold_issued));
            end
        end

        // Require a copy that landed between the pass start and the decision's multiply
        $display("pairs seen: (0xFF, 6) %0d, (0xFF, 3) %0d, (0, 3) %0d, (0, 6) %0d, none %0d; copy changed THRESHOLD after the pass start in %0d trials",
                 counts[0], counts[1], counts[2], counts[3], counts[4], between);
        if (counts[0] == 0 || counts[2] == 0) begin
            fail("the sweep did not cover both sides of the copy");
        end
        if (between == 0) begin
            fail("no copy landed between the pass start and the collision detector's multiply");
        end
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d failures", failures);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
