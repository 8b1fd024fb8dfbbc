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
    output logic              decide_valid,
    output logic [3:0]        decide_channel,
    output logic              decide_flag,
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

    // Take one lane's energy at a time. Lane 1's last pilot is pair 37 and lane 0's pair 50, so for one symbol the
    // lanes report 13 cycles apart, and for different symbols further still.
    logic        pil_valid;
    logic [3:0]  pil_channel;
    logic [24:0] pil_energy;

    assign pil_valid = pil_valid_0 || pil_valid_1;
    assign pil_channel = pil_valid_0 ? pil_channel_0 : pil_channel_1;
    assign pil_energy = pil_valid_0 ? pil_energy_0 : pil_energy_1;

    // Check that the lanes never report in the same cycle
    assert property (@(posedge clk) disable iff (!rst_n) !(pil_valid_0 && pil_valid_1))
        else $error("pilot energies of both lanes in one cycle: channels %0d and %0d", pil_channel_0, pil_channel_1);

    // Per-channel margin: B T less 208 E of the lanes seen so far
    logic [15:0][35:0]  margin;
    logic [15:0]        half;
    logic [15:0]        margin_write;
    logic [35:0]        energy_wide;
    logic signed [35:0] scaled_energy;
    logic signed [35:0] next_margin;
    logic               complete;

    // Scale the energy by 208 = 128 + 64 + 16
    assign energy_wide = {11'd0, pil_energy};
    assign scaled_energy = $signed((energy_wide << 7) + (energy_wide << 6) + (energy_wide << 4));
    assign next_margin = $signed(margin[pil_channel]) - scaled_energy;
    assign complete = half[pil_channel];

    // Decide: the flag is set when 208 E > B T, so when the margin goes negative
    logic               write_valid;
    logic [3:0]         write_channel;
    logic signed [35:0] write_margin;
    logic               write_complete;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decide_valid <= 1'b0;
            write_valid <= 1'b0;
        end else begin
            decide_valid <= pil_valid && complete;
            write_valid <= pil_valid;
        end
    end

    // This stage holds for one cycle only, so it loads every cycle and needs no gate.
    always_ff @(posedge clk) begin
        decide_channel <= pil_channel;
        decide_flag <= next_margin[35];
        write_channel <= pil_channel;
        write_margin <= next_margin;
        write_complete <= complete;
    end

    // Decode the margin writes one cycle ahead
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            margin_write <= '0;
        end else begin
            for (int c = 0; c < 16; c++) begin
                margin_write[c] <= (accept_data && (accept_channel == 4'(c))) || (pil_valid && (pil_channel == 4'(c)));
            end
        end
    end

    // Per-channel margin, decision and flag. The second lane's energy comes 13 cycles after the first, long after
    // the first has been written here.
    for (genvar c = 0; c < 16; c++) begin : g_margin
        logic        margin_clk;
        logic        from_init;
        logic [35:0] margin_q;
        logic        half_q;
        logic        decided_q;
        logic        flag_q;

        assign from_init = init_valid && (init_channel == 4'(c));

        irc_clock_gate u_gate (
            .clk     (clk),
            .enable  (margin_write[c]),
            .scan_en (scan_en),
            .gclk    (margin_clk)
        );

        always_ff @(posedge margin_clk) begin
            margin_q <= from_init ? {1'b0, init_product} : write_margin;
        end

        always_ff @(posedge margin_clk or negedge rst_n) begin
            if (!rst_n) begin
                half_q <= 1'b0;
                decided_q <= 1'b0;
                flag_q <= 1'b0;
            end else if (from_init) begin
                half_q <= 1'b0;
                decided_q <= 1'b0;
            end else begin
                half_q <= !write_complete;
                decided_q <= write_complete;
                if (write_complete) begin
                    flag_q <= write_margin[35];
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
