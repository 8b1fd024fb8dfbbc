// Collision detector and preamble baseline

module irc_collision #(
    parameter int CHANNELS = 16,
    localparam int CHANNEL_BITS = $clog2(CHANNELS)
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      scan_en,

    // data pass start
    input  logic                      start_data,
    input  logic [CHANNEL_BITS-1:0]   pass_channel,
    input  logic [7:0]                pass_threshold,

    // pilot residual energy of each lane
    input  logic                      pil_valid_0,
    input  logic [24:0]               pil_energy_0,
    input  logic                      pil_valid_1,
    input  logic [24:0]               pil_energy_1,

    // LTF2 sums
    input  logic                      train_done_0,
    input  logic [25:0]               ltf2_sum_0,
    input  logic                      train_done_1,
    input  logic [25:0]               ltf2_sum_1,
    input  logic                      ltf2_done,
    input  logic [CHANNEL_BITS-1:0]   ltf2_channel,

    // decisions
    output logic                      decide_valid,
    output logic                      decide_flag,
    output logic [CHANNELS-1:0]       flag,
    output logic [CHANNELS-1:0][20:0] beta,
    output logic [31:0]               collisions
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
    logic [1:0]              beta_stage;
    logic [CHANNEL_BITS-1:0] beta_channel;
    logic [26:0]             new_baseline;
    logic [CHANNELS-1:0]     baseline_write;
    logic                    new_baseline_clk;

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
            for (int c = 0; c < CHANNELS; c++) begin
                baseline_write[c] <= beta_stage[1] && (beta_channel == CHANNEL_BITS'(c));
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
    logic [CHANNELS-1:0][26:0] baseline;

    for (genvar c = 0; c < CHANNELS; c++) begin : g_baseline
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

    // Read B and the pass's T when a data pass starts, and form B T in the cycle after
    logic                    limit_valid;
    logic [CHANNEL_BITS-1:0] decide_channel;
    logic [26:0]             pass_baseline;
    logic [7:0]              decide_threshold;
    logic [34:0]             limit;
    logic                    start_clk;
    logic                    limit_clk;

    irc_clock_gate u_start_gate (
        .clk     (clk),
        .enable  (start_data),
        .scan_en (scan_en),
        .gclk    (start_clk)
    );

    irc_clock_gate u_limit_gate (
        .clk     (clk),
        .enable  (limit_valid),
        .scan_en (scan_en),
        .gclk    (limit_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            limit_valid <= 1'b0;
        end else begin
            limit_valid <= start_data;
        end
    end

    always_ff @(posedge start_clk) begin
        decide_channel <= pass_channel;
        pass_baseline <= baseline[pass_channel];
        decide_threshold <= pass_threshold;
    end

    always_ff @(posedge limit_clk) begin
        limit <= pass_baseline * decide_threshold;
    end

    // Add both lanes' pilot energies, which the pilots at the head of the pass bring in the same cycle
    logic        sum_valid;
    logic [25:0] energy_sum;
    logic        sum_clk;

    assert property (@(posedge clk) disable iff (!rst_n) pil_valid_0 == pil_valid_1)
        else $error("pilot energies of the lanes out of step: %0d/%0d", pil_valid_0, pil_valid_1);

    irc_clock_gate u_sum_gate (
        .clk     (clk),
        .enable  (pil_valid_0),
        .scan_en (scan_en),
        .gclk    (sum_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= pil_valid_0;
        end
    end

    always_ff @(posedge sum_clk) begin
        energy_sum <= {1'b0, pil_energy_0} + {1'b0, pil_energy_1};
    end

    // Decide: the flag is set when 208 E > B T, so when B T - 208 E goes negative
    logic [35:0]        energy_wide;
    logic signed [35:0] margin;

    // Scale the energy by 208 = 128 + 64 + 16
    assign energy_wide = {10'd0, energy_sum};
    assign margin = $signed({1'b0, limit}) - $signed((energy_wide << 7) + (energy_wide << 6) + (energy_wide << 4));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decide_valid <= 1'b0;
        end else begin
            decide_valid <= sum_valid;
        end
    end

    // This stage holds for one cycle only, so it loads every cycle and needs no gate.
    always_ff @(posedge clk) begin
        decide_flag <= margin[35];
    end

    // Keep each channel's latest flag
    logic [CHANNELS-1:0] flag_write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flag_write <= '0;
        end else begin
            for (int c = 0; c < CHANNELS; c++) begin
                flag_write[c] <= sum_valid && (decide_channel == CHANNEL_BITS'(c));
            end
        end
    end

    for (genvar c = 0; c < CHANNELS; c++) begin : g_flag
        logic flag_clk;
        logic flag_q;

        irc_clock_gate u_gate (
            .clk     (clk),
            .enable  (flag_write[c]),
            .scan_en (scan_en),
            .gclk    (flag_clk)
        );

        always_ff @(posedge flag_clk or negedge rst_n) begin
            if (!rst_n) begin
                flag_q <= 1'b0;
            end else begin
                flag_q <= decide_flag;
            end
        end

        assign flag[c] = flag_q;
    end

    // Count data passes with the flag set
    irc_counter u_collisions (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .step    (decide_valid && decide_flag),
        .count   (collisions)
    );

endmodule
