// Scan shift through every chain
`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int MAX_LENGTH = 65536;
    localparam real PERIOD = 40.0;

    // One tester clock reaches both clock ports, each after a delay of its own, so that one pin leads the other.
    logic tester_clock = 1'b0;
    logic clk_pin = 1'b0;
    logic hclk_pin = 1'b0;
    real clk_delay = 0.0;
    real hclk_delay = 0.0;
    always #(PERIOD / 2.0) tester_clock = ~tester_clock;
    always @(tester_clock) clk_pin <= #(clk_delay) tester_clock;
    always @(tester_clock) hclk_pin <= #(hclk_delay) tester_clock;

    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;

    // the design file's define IRC_C8 selects the eight-channel top, as in the RTL
`ifdef IRC_C8
    jabbah_irc_c8 dut (
`else
    jabbah_irc dut (
`endif
        .clk          (clk_pin),
        .rst_n        (1'b1),
        .hclk         (hclk_pin),
        .hresetn      (1'b1),
        .tone_valid   (1'b0),
        .tone_channel (4'd0),
        .tone_pair    (6'd0),
        .tone_type    (2'd0),
        .tone_data    (80'd0),
        .llr_valid    (),
        .llr_channel  (),
        .llr_last     (),
        .llr_scheme   (),
        .llr_symbol   (),
        .llr_data     (),
        .llr_ready    (1'b0),
        .mod_valid    (1'b0),
        .mod_channel  (4'd0),
        .mod_scheme   (2'd0),
        .hsel         (1'b0),
        .haddr        (12'd0),
        .htrans       (2'd0),
        .hwrite       (1'b0),
        .hsize        (3'd0),
        .hwdata       (32'd0),
        .hready       (1'b1),
        .hrdata       (),
        .hreadyout    (),
        .hresp        (),
        .test_mode    (1'b1),
        .scan_en      (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    int length [CHAINS];
    int pattern_bits;
    real skew;
    int longest;
    logic sent [CHAINS][MAX_LENGTH];
    logic [CHAINS-1:0] observed;
    int matched [CHAINS];
    int first_miss [CHAINS];
    int failures;
    logic [31:0] lfsr [CHAINS];

    // Shift a fresh pattern through every chain, with hclk late by the given time (clk late if negative).
    task automatic shift_pass(input real late);
        string lead;
        hclk_delay = late > 0.0 ? late : 0.0;
        clk_delay = late < 0.0 ? -late : 0.0;
        lead = late > 0.0 ? $sformatf("hclk %.1f ns after clk", late) : $sformatf("clk %.1f ns after hclk", -late);
        $display("scan_shift: shifting %0d bits through %0d chains of up to %0d flops, %s", pattern_bits, CHAINS,
                 longest, lead);
        for (int chain = 0; chain < CHAINS; chain++) begin
            matched[chain] = 0;
            first_miss[chain] = -1;
        end

        // Drive each chain's bit and sample every scan_out on the falling edge, half a period from the shift.
        for (int shift = 0; shift < longest + pattern_bits; shift++) begin
            @(negedge tester_clock);
            observed = scan_out;
            for (int chain = 0; chain < CHAINS; chain++) begin
                int back;
                back = shift - length[chain];
                if (back >= 0 && back < pattern_bits) begin
                    if (observed[chain] === sent[chain][back]) matched[chain]++;
                    else if (first_miss[chain] < 0) first_miss[chain] = back;
                end
                if (shift < length[chain] + pattern_bits) begin
                    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
                    sent[chain][shift] = lfsr[chain][0];
                    scan_in[chain] = lfsr[chain][0];
                end
            end
            if (shift % 1000 == 999) $display("scan_shift: %0d shifts", shift + 1);
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (matched[chain] == pattern_bits) begin
                $display("PASS chain %0d: %0d flops, %0d of %0d bits out at scan_out[%0d], %s", chain, length[chain],
                         matched[chain], pattern_bits, chain, lead);
            end else begin
                failures++;
                $display("FAIL chain %0d: %0d flops, %0d of %0d bits out at scan_out[%0d], first miss at bit %0d, %s",
                         chain, length[chain], matched[chain], pattern_bits, chain, first_miss[chain], lead);
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("pattern_bits=%d", pattern_bits)) pattern_bits = 512;
        if (!$value$plusargs("skew=%f", skew)) skew = 3.0;
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int given;
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), given)) given = 0;
            length[chain] = given;
            if (given < 1 || given + pattern_bits > MAX_LENGTH) begin
                $display("FAIL chain %0d: no length given", chain);
                $finish;
            end
            if (length[chain] > longest) longest = length[chain];
            lfsr[chain] = 32'hACE1_0000 + chain;
        end

        // skew the clock pins each way in turn
        failures = 0;
        shift_pass(skew);
        shift_pass(-skew);
        $display("scan_shift: %0d of %0d chains failed", failures, 2 * CHAINS);
        $finish;
    end

endmodule
