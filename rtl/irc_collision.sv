// Collision detector and preamble baseline

module irc_collision (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic [7:0]        cfg_threshold,

    // accepted data symbol
    input  logic              accept_data,
    input  logic [3:0]        accept_channel,

    // pilot residual energy of each lane
    input  logic              pil_valid_0,
    input  logic [3:0]        pil_channel_0,
    input  logic [24:0]       pil_energy_0,
    input  logic              pil_valid_1,
    input  logic [3:0]        pil_channel_1,
    input  logic [24:0]       pil_energy_1,

    // LTF2 sums
    input  logic              train_done_0,
    input  logic [25:0]       ltf2_sum_0,
    input  logic              train_done_1,
    input  logic [25:0]       ltf2_sum_1,
    input  logic              ltf2_done,
    input  logic [3:0]        ltf2_channel,

    // data pass started with its flag set
    input  logic              collision_passed,

    // decisions
    output logic              decide_valid_0,
    output logic [3:0]        decide_channel_0,
    output logic              decide_flag_0,
    output logic              decide_valid_1,
    output logic [3:0]        decide_channel_1,
    output logic              decide_flag_1,
    output logic [15:0]       decided,
    output logic [15:0]       flag,
    output logic [15:0][20:0] beta,
    output logic [31:0]       collisions
);

    // Hold each lane's sum from its latest training pass
    logic [25:0] held_sum_0;
    logic [25:0] held_sum_1;
    logic        held_clk_0;
    logic        held_clk_1;

    irc_clock_gate u_held_gate_0 (
        .clk     (clk),
        .enable  (train_done_0),
        .scan_en (scan_en),
        .gclk    (held_clk_0)
    );

    irc_clock_gate u_held_gate_1 (
        .clk     (clk),
        .enable  (train_done_1),
        .scan_en (scan_en),
        .gclk    (held_clk_1)
    );

    always_ff @(posedge held_clk_0) begin
        held_sum_0 <= ltf2_sum_0;
    end

    always_ff @(posedge held_clk_1) begin
        held_sum_1 <= ltf2_sum_1;
    end

    // Add both lanes once the LTF2 pass is done in both
    logic [1:0]  beta_stage;
    logic [3:0]  beta_channel;
    logic [26:0] new_baseline;
    logic [15:0] baseline_write;
    logic        new_baseline_clk;

    irc_clock_gate u_new_baseline_gate (
        .clk     (clk),
        .enable  (ltf2_done),
        .scan_en (scan_en),
        .gclk    (new_baseline_clk)
    );

    always_ff @(posedge new_baseline_clk) begin
        new_baseline <= {1'b0, held_sum_0} + {1'b0, held_sum_1};
        beta_channel <= ltf2_channel;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beta_stage <= 2'd0;
            baseline_write <= '0;
        end else begin
            beta_stage <= {beta_stage[0], ltf2_done};
            for (int c = 0; c < 16; c++) begin
                baseline_write[c] <= beta_stage[1] && (beta_channel == 4'(c));
            end
        end
    end

    // Form beta = (315 B + 2^14) >> 15 in two adds, as 315 B = 64 (5 B) - 5 B
    logic [29:0] baseline_five;
    logic [35:0] beta_product;
    logic [20:0] new_beta;
    logic        five_clk;
    logic        beta_clk;

    irc_clock_gate u_five_gate (
        .clk     (clk),
        .enable  (beta_stage[0]),
        .scan_en (scan_en),
        .gclk    (five_clk)
    );

    irc_clock_gate u_beta_gate (
        .clk     (clk),
        .enable  (beta_stage[1]),
        .scan_en (scan_en),
        .gclk    (beta_clk)
    );

    always_ff @(posedge five_clk) begin
        baseline_five <= ({3'd0, new_baseline} << 2) + {3'd0, new_baseline};
    end

    assign beta_product = ({6'd0, baseline_five} << 6) - {6'd0, baseline_five} + 36'd16384;

    always_ff @(posedge beta_clk) begin
        new_beta <= beta_product[35:15];
    end

    // Store B and beta per channel
    logic [15:0][26:0] baseline;

    for (genvar c = 0; c < 16; c++) begin : g_baseline
        logic        baseline_clk;
        logic [26:0] baseline_q;
        logic [20:0] beta_q;

        irc_clock_gate u_gate (
            .clk     (clk),
            .enable  (baseline_write[c]),
            .scan_en (scan_en),
            .gclk    (baseline_clk)
        );

        always_ff @(posedge baseline_clk) begin
            baseline_q <= new_baseline;
            beta_q <= new_beta;
        end

        assign baseline[c] = baseline_q;
        assign beta[c] = beta_q;
    end

    // Fetch B for a newly accepted data symbol
    logic        init_valid;
    logic [3:0]  init_channel;
    logic [26:0] init_baseline;
    logic        init_clk;
    logic [34:0] init_product;

    irc_clock_gate u_init_gate (
        .clk     (clk),
        .enable  (accept_data),
        .scan_en (scan_en),
        .gclk    (init_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_valid <= 1'b0;
        end else begin
            init_valid <= accept_data;
        end
    end

    always_ff @(posedge init_clk) begin
        init_channel <= accept_channel;
        init_baseline <= baseline[accept_channel];
    end

    // The threshold is taken here, about 50 cycles before the decision, so that the decision itself needs no multiply.
    assign init_product = init_baseline * cfg_threshold;

    // Per-channel margin: B T less 208 E of the lanes seen so far
    logic [15:0][35:0]  margin;
    logic [15:0]        half;
    logic [15:0]        margin_write;

    // Pending margin writes, one cycle behind the decision
    logic               write_valid_0;
    logic [3:0]         write_channel_0;
    logic signed [35:0] write_margin_0;
    logic               write_complete_0;
    logic               write_valid_1;
    logic [3:0]         write_channel_1;
    logic signed [35:0] write_margin_1;
    logic               write_complete_1;

    // Scale each lane's energy by 208
    function automatic logic signed [35:0] scaled(input logic [24:0] energy);
        logic signed [35:0] wide;
        wide = $signed({11'd0, energy});
        return (wide <<< 7) + (wide <<< 6) + (wide <<< 4);
    endfunction

    // Take the margin from the pending write when it is for the same channel
    logic               same;
    logic               bypass_00;
    logic               bypass_01;
    logic               bypass_10;
    logic               bypass_11;
    logic signed [35:0] base_0;
    logic signed [35:0] base_1;
    logic               seen_0;
    logic               seen_1;
    logic signed [35:0] other_0;
    logic signed [35:0] other_1;
    logic signed [35:0] next_margin_0;
    logic signed [35:0] next_margin_1;
    logic               complete_0;
    logic               complete_1;

    assign same = pil_valid_0 && pil_valid_1 && (pil_channel_0 == pil_channel_1);
    assign bypass_00 = write_valid_0 && (write_channel_0 == pil_channel_0);
    assign bypass_01 = write_valid_1 && (write_channel_1 == pil_channel_0);
    assign bypass_10 = write_valid_0 && (write_channel_0 == pil_channel_1);
    assign bypass_11 = write_valid_1 && (write_channel_1 == pil_channel_1);

    always_comb begin
        if (bypass_00) begin
            base_0 = write_margin_0;
        end else if (bypass_01) begin
            base_0 = write_margin_1;
        end else begin
            base_0 = $signed(margin[pil_channel_0]);
        end
        if (bypass_10) begin
            base_1 = write_margin_0;
        end else if (bypass_11) begin
            base_1 = write_margin_1;
        end else begin
            base_1 = $signed(margin[pil_channel_1]);
        end
    end

    assign seen_0 = bypass_00 || bypass_01 || half[pil_channel_0];
    assign seen_1 = bypass_10 || bypass_11 || half[pil_channel_1];
    assign other_0 = same ? scaled(pil_energy_1) : 36'sd0;
    assign other_1 = same ? scaled(pil_energy_0) : 36'sd0;
    assign next_margin_0 = base_0 - scaled(pil_energy_0) - other_0;
    assign next_margin_1 = base_1 - scaled(pil_energy_1) - other_1;
    assign complete_0 = seen_0 || same;
    assign complete_1 = seen_1 || same;

    // Decide: the flag is set when 208 E > B T, so when the margin goes negative
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decide_valid_0 <= 1'b0;
            decide_valid_1 <= 1'b0;
            write_valid_0 <= 1'b0;
            write_valid_1 <= 1'b0;
        end else begin
            decide_valid_0 <= pil_valid_0 && complete_0;
            decide_valid_1 <= pil_valid_1 && complete_1;
            write_valid_0 <= pil_valid_0;
            write_valid_1 <= pil_valid_1;
        end
    end

    logic pil_clk_0;
    logic pil_clk_1;

    irc_clock_gate u_pil_gate_0 (
        .clk     (clk),
        .enable  (pil_valid_0),
        .scan_en (scan_en),
        .gclk    (pil_clk_0)
    );

    irc_clock_gate u_pil_gate_1 (
        .clk     (clk),
        .enable  (pil_valid_1),
        .scan_en (scan_en),
        .gclk    (pil_clk_1)
    );

    always_ff @(posedge pil_clk_0) begin
        decide_channel_0 <= pil_channel_0;
        decide_flag_0 <= next_margin_0[35];
        write_channel_0 <= pil_channel_0;
        write_margin_0 <= next_margin_0;
        write_complete_0 <= complete_0;
    end

    always_ff @(posedge pil_clk_1) begin
        decide_channel_1 <= pil_channel_1;
        decide_flag_1 <= next_margin_1[35];
        write_channel_1 <= pil_channel_1;
        write_margin_1 <= next_margin_1;
        write_complete_1 <= complete_1;
    end

    // Decode the margin writes one cycle ahead
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            margin_write <= '0;
        end else begin
            for (int c = 0; c < 16; c++) begin
                margin_write[c] <= (accept_data && (accept_channel == 4'(c)))
                                || (pil_valid_0 && (pil_channel_0 == 4'(c)))
                                || (pil_valid_1 && (pil_channel_1 == 4'(c)));
            end
        end
    end

    // Per-channel margin, decision and flag
    for (genvar c = 0; c < 16; c++) begin : g_margin
        logic        margin_clk;
        logic        from_init;
        logic        from_lane_0;
        logic [35:0] margin_q;
        logic        half_q;
        logic        decided_q;
        logic        flag_q;

        assign from_init = init_valid && (init_channel == 4'(c));
        assign from_lane_0 = write_valid_0 && (write_channel_0 == 4'(c));

        irc_clock_gate u_gate (
            .clk     (clk),
            .enable  (margin_write[c]),
            .scan_en (scan_en),
            .gclk    (margin_clk)
        );

        always_ff @(posedge margin_clk) begin
            if (from_init) begin
                margin_q <= {1'b0, init_product};
            end else if (from_lane_0) begin
                margin_q <= write_margin_0;
            end else begin
                margin_q <= write_margin_1;
            end
        end

        always_ff @(posedge margin_clk or negedge rst_n) begin
            if (!rst_n) begin
                half_q <= 1'b0;
                decided_q <= 1'b0;
                flag_q <= 1'b0;
            end else if (from_init) begin
                half_q <= 1'b0;
                decided_q <= 1'b0;
            end else if (from_lane_0) begin
                half_q <= !write_complete_0;
                decided_q <= write_complete_0;
                if (write_complete_0) begin
                    flag_q <= write_margin_0[35];
                end
            end else begin
                half_q <= !write_complete_1;
                decided_q <= write_complete_1;
                if (write_complete_1) begin
                    flag_q <= write_margin_1[35];
                end
            end
        end

        assign margin[c] = margin_q;
        assign half[c] = half_q;
        assign decided[c] = decided_q;
        assign flag[c] = flag_q;
    end

    // Count data passes with the flag set
    irc_counter u_collisions (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .step    (collision_passed),
        .count   (collisions)
    );

endmodule
