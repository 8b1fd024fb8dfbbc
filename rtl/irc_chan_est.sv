// Channel estimation and pilot residuals

module irc_chan_est #(
    parameter int LANE = 0,
    parameter int CHANNELS = 16,
    localparam int CHANNEL_BITS = $clog2(CHANNELS)
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,

    input  logic                    p4_valid,
    input  logic [1:0]              p4_index,
    input  logic                    p4_tag,
    input  logic [39:0]             p4_tone,
    input  logic                    p4_sign,

    output logic                    pil_valid,
    output logic [24:0]             pil_energy,
    output logic [21:0]             pilot_peak,

    output logic                    chan_en,
    output logic                    chan_write,
    output logic [CHANNEL_BITS+5:0] chan_addr,
    output logic [63:0]             chan_wr_data,
    input  logic [63:0]             chan_rd_data,

    input  logic                    residual_valid,
    input  logic                    residual_tag,
    input  logic [1:0]              residual_index,
    output logic [47:0]             residual,

    input  logic                    s2_read,
    input  logic                    s2_data_valid,
    input  logic                    s2_train_valid,
    input  logic [1:0]              s2_kind,
    input  logic [CHANNEL_BITS-1:0] s2_channel,
    input  logic [5:0]              s2_pair,
    input  logic                    s2_last,
    input  logic [39:0]             tone_data,
    input  logic [63:0]             scratch_data,

    output logic [63:0]             fields,

    output logic                    ltf_written,
    output logic                    ltf_stats,
    output logic [25:0]             ltf2_sum,
    output logic [21:0]             ltf_peak
);

  // Long training signs, built from their rule: this lane's half of the first 104 bits of PN9 (x^9 + x^5 + 1, all-ones start)
  function automatic logic [63:0] ltf_table();
    logic [8:0] state;
    logic       bit_out;
    state = 9'h1ff;
    ltf_table = '0;
    for (int position = 0; position < 104; position++) begin
      bit_out = state[8] ^ state[4];
      state = {state[7:0], bit_out};
      if (position / 52 == LANE) begin
        ltf_table[position%52] = bit_out;
      end
    end
  endfunction

  localparam logic [63:0] LTF_SIGNS = ltf_table();

  // Halve a sum, rounding ties away from zero
  //
  // Form the sum and the sum plus one side by side and let the sign pick, to keep a second carry chain off the path.
  function automatic logic signed [11:0] halve(input logic signed [11:0] first, input logic signed [11:0] second,
                                               input logic subtract);
    logic [11:0] plain;
    logic [11:0] raised;
    if (subtract) begin
      plain = first - second;
      raised = first - second + 12'd1;
    end else begin
      plain = first + second;
      raised = first + second + 12'd1;
    end
    halve = plain[11] ? {plain[11], plain[11:1]} : {raised[11], raised[11:1]};
  endfunction

  // Pilot stage control
  logic       p5_valid;
  logic       p6_valid;
  logic       p7_valid;
  logic [1:0] p5_index;
  logic       p6_first;
  logic       p6_last;
  logic       p7_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p5_valid <= 1'b0;
      p6_valid <= 1'b0;
      p7_valid <= 1'b0;
      pil_valid <= 1'b0;
    end else begin
      p5_valid <= p4_valid;
      p6_valid <= p5_valid;
      p7_valid <= p6_valid;
      pil_valid <= p6_valid & p6_last;
    end
  end

  always_ff @(posedge clk) begin
    p5_index <= p4_index;
    p6_first <= p5_index == 2'd0;
    p6_last <= p5_index == 2'd3;
    p7_first <= p6_first;
  end

  // Pilot stage clocks
  logic clock_p5;
  logic clock_p6;
  logic clock_p7;

  irc_clock_gate u_gate_p5 (
      .clk    (clk),
      .enable (p4_valid),
      .scan_en(scan_en),
      .gclk   (clock_p5)
  );

  irc_clock_gate u_gate_p6 (
      .clk    (clk),
      .enable (p5_valid),
      .scan_en(scan_en),
      .gclk   (clock_p6)
  );

  irc_clock_gate u_gate_p7 (
      .clk    (clk),
      .enable (p6_valid),
      .scan_en(scan_en),
      .gclk   (clock_p7)
  );

  // Form the residual e = y - p h
  logic [47:0] error_word;

  for (genvar part = 0; part < 4; part++) begin : gen_error
    logic signed [11:0] tone_part;
    logic signed [11:0] estimate_part;

    assign tone_part = 12'(signed'(p4_tone[10*part+:10]));
    assign estimate_part = 12'(signed'(chan_rd_data[16*part+:11]));
    assign error_word[12*part+:12] = p4_sign ? tone_part + estimate_part : tone_part - estimate_part;
  end

  logic [47:0] p5_error;

  always_ff @(posedge clock_p5) begin
    p5_error <= error_word;
  end

  // Keep the residuals of the pass in flight and the one before it
  logic [7:0]       store_enable;
  logic [7:0][47:0] store;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_enable <= '0;
    end else begin
      for (int entry = 0; entry < 8; entry++) begin
        store_enable[entry] <= p4_valid & ({p4_tag, p4_index} == 3'(entry));
      end
    end
  end

  for (genvar entry = 0; entry < 8; entry++) begin : gen_store
    logic        store_clock;
    logic [47:0] value;

    irc_clock_gate u_gate (
        .clk    (clk),
        .enable (store_enable[entry]),
        .scan_en(scan_en),
        .gclk   (store_clock)
    );

    always_ff @(posedge store_clock) begin
      value <= p5_error;
    end

    assign store[entry] = value;
  end

  // Square the residual parts and sum them per antenna
  logic [21:0] p6_power [2];

  for (genvar antenna = 0; antenna < 2; antenna++) begin : gen_error_power
    logic signed [11:0] real_part;
    logic signed [11:0] imag_part;
    logic signed [23:0] real_square;
    logic signed [23:0] imag_square;

    assign real_part = p5_error[24*antenna+:12];
    assign imag_part = p5_error[24*antenna+12+:12];
    assign real_square = real_part * real_part;
    assign imag_square = imag_part * imag_part;

    always_ff @(posedge clock_p6) begin
      p6_power[antenna] <= real_square[21:0] + imag_square[21:0];
    end
  end

  // Sum the pilot energy and keep the larger antenna power
  logic [24:0] energy;
  logic [21:0] p7_power;

  always_ff @(posedge clock_p7) begin
    energy <= (p6_first ? 25'd0 : energy) + 25'(p6_power[0]) + 25'(p6_power[1]);
    p7_power <= (p6_power[0] > p6_power[1]) ? p6_power[0] : p6_power[1];
  end

  assign pil_energy = energy;

  // Track the pilot peak of the pass. It holds after the last pilot until the next pass's pilots.
  logic [21:0] run_next;
  logic [21:0] run_peak;
  logic        clock_run;

  assign run_next = (!p7_first && run_peak > p7_power) ? run_peak : p7_power;

  irc_clock_gate u_gate_run (
      .clk    (clk),
      .enable (p7_valid),
      .scan_en(scan_en),
      .gclk   (clock_run)
  );

  always_ff @(posedge clock_run) begin
    run_peak <= run_next;
  end

  assign pilot_peak = run_peak;

  // Look up the residual of a data tone
  logic clock_residual;

  irc_clock_gate u_gate_residual (
      .clk    (clk),
      .enable (residual_valid),
      .scan_en(scan_en),
      .gclk   (clock_residual)
  );

  always_ff @(posedge clock_residual) begin
    residual <= store[{residual_tag, residual_index}];
  end

  // Correct the training signs and form h and d
  logic        s2_ltf2;
  logic        sign;
  logic [63:0] corrected_word;
  logic [43:0] estimate_parts;
  logic [63:0] difference_word;

  assign s2_ltf2 = s2_train_valid & (s2_kind == 2'd2);
  assign sign = LTF_SIGNS[s2_pair];

  for (genvar part = 0; part < 4; part++) begin : gen_train
    logic signed [11:0] tone_part;
    logic signed [11:0] scratch_part;
    logic signed [11:0] corrected;
    logic signed [11:0] estimate;
    logic signed [11:0] half_difference;

    assign tone_part = 12'(signed'(tone_data[10*part+:10]));
    assign scratch_part = 12'(signed'(scratch_data[16*part+:11]));
    assign corrected = sign ? -tone_part : tone_part;
    assign estimate = halve(scratch_part, tone_part, sign);
    assign half_difference = halve(scratch_part, tone_part, ~sign);

    assign corrected_word[16*part+:16] = 16'(corrected);
    assign estimate_parts[11*part+:11] = estimate[10:0];
    assign difference_word[16*part+:16] = 16'(half_difference);
  end

  // Register the fields: training results, or the stored covariance of a data tone
  logic       clock_s3;
  logic       s3_ltf2;
  logic [5:0] train_pair;
  logic       train_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_ltf2 <= 1'b0;
      train_pair <= '0;
      train_last <= 1'b0;
    end else begin
      s3_ltf2 <= s2_ltf2;
      train_pair <= s2_pair;
      train_last <= s2_last;
    end
  end

  irc_clock_gate u_gate_s3 (
      .clk    (clk),
      .enable (s2_train_valid | s2_data_valid),
      .scan_en(scan_en),
      .gclk   (clock_s3)
  );

  always_ff @(posedge clock_s3) begin
    if (!s2_train_valid) begin
      fields <= scratch_data;
    end else if (s2_kind == 2'd1) begin
      fields <= corrected_word;
    end else begin
      fields <= difference_word;
    end
  end

  // Square the LTF differences and sum them per antenna
  logic        clock_s4;
  logic        clock_s5;
  logic        s4_valid;
  logic        s5_valid;
  logic        s4_first;
  logic        s4_last;
  logic        s5_first;
  logic        s5_final;
  logic [19:0] s4_power [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s5_final <= 1'b0;
      ltf_stats <= 1'b0;
    end else begin
      s4_valid <= s3_ltf2;
      s5_valid <= s4_valid;
      s5_final <= s4_valid & s4_last;
      ltf_stats <= s5_final;
    end
  end

  always_ff @(posedge clk) begin
    s4_first <= train_pair == 6'd0;
    s4_last <= train_last;
    s5_first <= s4_first;
  end

  irc_clock_gate u_gate_s4 (
      .clk    (clk),
      .enable (s3_ltf2),
      .scan_en(scan_en),
      .gclk   (clock_s4)
  );

  irc_clock_gate u_gate_s5 (
      .clk    (clk),
      .enable (s4_valid),
      .scan_en(scan_en),
      .gclk   (clock_s5)
  );

  for (genvar antenna = 0; antenna < 2; antenna++) begin : gen_difference_power
    logic signed [10:0] real_part;
    logic signed [10:0] imag_part;
    logic signed [21:0] real_square;
    logic signed [21:0] imag_square;

    assign real_part = fields[32*antenna+:11];
    assign imag_part = fields[32*antenna+16+:11];
    assign real_square = real_part * real_part;
    assign imag_square = imag_part * imag_part;

    always_ff @(posedge clock_s4) begin
      s4_power[antenna] <= real_square[19:0] + imag_square[19:0];
    end
  end

  // Sum |d0|^2 + |d1|^2 over the lane and keep the larger antenna power
  logic [25:0] difference_sum;
  logic [19:0] s5_power;

  always_ff @(posedge clock_s5) begin
    difference_sum <= (s4_first ? 26'd0 : difference_sum) + 26'(s4_power[0]) + 26'(s4_power[1]);
    s5_power <= (s4_power[0] > s4_power[1]) ? s4_power[0] : s4_power[1];
  end

  // Track the lane peak of |d_a|^2
  logic [19:0] difference_next;
  logic [19:0] difference_peak;
  logic        clock_final;
  logic        clock_s5_run;

  assign difference_next = (!s5_first && difference_peak > s5_power) ? difference_peak : s5_power;

  always_ff @(posedge clock_s5_run) begin
    difference_peak <= difference_next;
  end

  irc_clock_gate u_gate_s5_run (
      .clk    (clk),
      .enable (s5_valid),
      .scan_en(scan_en),
      .gclk   (clock_s5_run)
  );

  irc_clock_gate u_gate_final (
      .clk    (clk),
      .enable (s5_final),
      .scan_en(scan_en),
      .gclk   (clock_final)
  );

  always_ff @(posedge clock_final) begin
    ltf2_sum <= difference_sum;
    ltf_peak <= 22'(difference_next);
  end

  // Drive the channel-estimate port: every tone uses it at stage 2, so no two requests meet
  assign chan_en = s2_read | s2_ltf2;
  assign chan_write = s2_ltf2;
  assign chan_addr = {s2_channel, s2_pair};

  for (genvar part = 0; part < 4; part++) begin : gen_write
    assign chan_wr_data[16*part+:16] = 16'(signed'(estimate_parts[11*part+:11]));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ltf_written <= 1'b0;
    end else begin
      ltf_written <= s2_ltf2 & s2_last;
    end
  end

endmodule
