// Scan shift through every chain
`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int MAX_LENGTH = 65536;
    localparam real PERIOD = 40.0;

    // One tester clock drives both clock ports, as in the shift mode.
    logic tester_clock = 1'b0;
    always #(PERIOD / 2.0) tester_clock = ~tester_clock;

    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;

    // the design file's define IRC_C8 selects the eight-channel top, as in the RTL
`ifdef IRC_C8
    jabbah_irc_c8 dut (
`else
    jabbah_irc dut (
`endif
        .clk          (tester_clock),
        .rst_n        (1'b1),
        .hclk         (tester_clock),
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
    int longest;
    logic sent [CHAINS][MAX_LENGTH];
    logic [CHAINS-1:0] observed;
    int matched [CHAINS];
    int first_miss [CHAINS];
    int failures;
    logic [31:0] lfsr [CHAINS];

    initial begin
        if (!$value$plusargs("pattern_bits=%d", pattern_bits)) pattern_bits = 512;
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
            matched[chain] = 0;
            first_miss[chain] = -1;
            lfsr[chain] = 32'hACE1_0000 + chain;
        end
        $display("scan_shift: shifting %0d bits through %0d chains of up to %0d flops", pattern_bits, CHAINS, longest);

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

        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (matched[chain] == pattern_bits) begin
                $display("PASS chain %0d: %0d flops, %0d of %0d bits out at scan_out[%0d]", chain, length[chain],
                         matched[chain], pattern_bits, chain);
            end else begin
                failures++;
                $display("FAIL chain %0d: %0d flops, %0d of %0d bits out at scan_out[%0d], first miss at bit %0d",
                         chain, length[chain], matched[chain], pattern_bits, chain, first_miss[chain]);
            end
        end
        $display("scan_shift: %0d of %0d chains failed", failures, CHAINS);
        $finish;
    end

endmodule
