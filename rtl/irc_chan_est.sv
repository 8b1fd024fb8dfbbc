// Channel estimation and pilot residuals

module irc_chan_est #(
    parameter int LANE = 0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        arr_valid,
    input  logic [3:0]  arr_channel,
    input  logic [5:0]  arr_pair,
    input  logic [1:0]  arr_kind,
    input  logic [39:0] arr_tone,
    input  logic [3:0]  arr_pilot_signs,
    input  logic [1:0]  arr_slot,

    output logic        pil_valid,
    output logic [3:0]  pil_channel,
    output logic [24:0] pil_energy,

    output logic        chan_en,
    output logic        chan_write,
    output logic [9:0]  chan_addr,
    output logic [63:0] chan_wr_data,
    input  logic [63:0] chan_rd_data,

    input  logic        pass_read,
    input  logic [9:0]  pass_addr,
    output logic        pass_free,
    output logic        ltf2_room,

    input  logic        residual_valid,
    input  logic [1:0]  residual_slot,
    input  logic [1:0]  residual_index,
    output logic [47:0] residual,

    input  logic [1:0]  peak_slot,
    output logic [21:0] pilot_peak,

    input  logic        s1_train_valid,
    input  logic [1:0]  s1_kind,
    input  logic        s2_train_valid,
    input  logic [1:0]  s2_kind,
    input  logic [3:0]  s2_channel,
    input  logic [5:0]  s2_pair,
    input  logic        s2_last,
    input  logic [39:0] tone_data,
    input  logic [63:0] scratch_data,

    output logic [63:0] train_fields,
    output logic [3:0]  train_channel,
    output logic [5:0]  train_pair,
    output logic        train_last,

    output logic        ltf_written,
    output logic        ltf_stats,
    output logic [25:0] ltf2_sum,
    output logic [21:0] ltf_peak
);

  localparam int DEPTH = 8;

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

  // Decode arrival pilots
  logic       arrival_pilot;
  logic [1:0] arrival_index;
  logic       ahead_pilot;
  logic       pilot_read;

  irc_pilot_map #(
      .LANE(LANE)
  ) u_arrival_map (
      .pair       (arr_pair),
      .pilot      (arrival_pilot),
      .pilot_index(arrival_index),
      .nearest    (),
      .next_data  ()
  );

  irc_pilot_map #(
      .LANE(LANE)
  ) u_ahead_map (
      .pair       (arr_pair + 6'd1),
      .pilot      (ahead_pilot),
      .pilot_index(),
      .nearest    (),
      .next_data  ()
  );

  assign pilot_read = arr_valid & (arr_kind == 2'd3) & arrival_pilot;

  // Arrival control
  logic       tone_enable;
  logic       a1_valid;
  logic       a2_valid;
  logic       a3_valid;
  logic       a4_valid;
  logic       a5_valid;
  logic [3:0] a1_channel;
  logic [3:0] a2_channel;
  logic [3:0] a3_channel;
  logic [3:0] a4_channel;
  logic [3:0] a5_channel;
  logic [1:0] a1_index;
  logic [1:0] a2_index;
  logic [1:0] a3_index;
  logic       a4_first;
  logic       a4_last;
  logic       a5_first;
  logic       a1_sign;
  logic       a2_sign;

  // Enable the pilot tone register one pair ahead of the pilot, so that its gate enable comes from a flop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_enable <= 1'b0;
      a1_valid <= 1'b0;
      a2_valid <= 1'b0;
      a3_valid <= 1'b0;
      a4_valid <= 1'b0;
      a5_valid <= 1'b0;
      pil_valid <= 1'b0;
    end else begin
      tone_enable <= arr_valid & (arr_kind == 2'd3) & ahead_pilot;
      a1_valid <= pilot_read;
      a2_valid <= a1_valid;
      a3_valid <= a2_valid;
      a4_valid <= a3_valid;
      a5_valid <= a4_valid;
      pil_valid <= a4_valid & a4_last;
    end
  end

  always_ff @(posedge clk) begin
    a1_channel <= arr_channel;
    a1_index <= arrival_index;
    a1_sign <= arr_pilot_signs[arrival_index];
    a2_channel <= a1_channel;
    a2_index <= a1_index;
    a2_sign <= a1_sign;
    a3_channel <= a2_channel;
    a3_index <= a2_index;
    a4_channel <= a3_channel;
    a4_first <= a3_index == 2'd0;
    a4_last <= a3_index == 2'd3;
    a5_channel <= a4_channel;
    a5_first <= a4_first;
  end

  assign pil_channel = a5_channel;

  // Arrival stage clocks
  logic clock_a1;
  logic clock_a2;
  logic clock_a3;
  logic clock_a4;
  logic clock_a5;

  irc_clock_gate u_gate_a1 (
      .clk    (clk),
      .enable (tone_enable),
      .scan_en(scan_en),
      .gclk   (clock_a1)
  );

  irc_clock_gate u_gate_a2 (
      .clk    (clk),
      .enable (a1_valid),
      .scan_en(scan_en),
      .gclk   (clock_a2)
  );

  irc_clock_gate u_gate_a3 (
      .clk    (clk),
      .enable (a2_valid),
      .scan_en(scan_en),
      .gclk   (clock_a3)
  );

  irc_clock_gate u_gate_a4 (
      .clk    (clk),
      .enable (a3_valid),
      .scan_en(scan_en),
      .gclk   (clock_a4)
  );

  irc_clock_gate u_gate_a5 (
      .clk    (clk),
      .enable (a4_valid),
      .scan_en(scan_en),
      .gclk   (clock_a5)
  );

  // Delay the pilot tone to its estimate, with the symbol's residual slot
  logic [39:0] a1_tone;
  logic [39:0] a2_tone;
  logic [1:0]  a1_slot;
  logic [1:0]  a2_slot;
  logic [1:0]  a3_slot;
  logic [1:0]  a4_slot;

  always_ff @(posedge clock_a1) begin
    a1_tone <= arr_tone;
    a1_slot <= arr_slot;
  end

  always_ff @(posedge clock_a2) begin
    a2_tone <= a1_tone;
    a2_slot <= a1_slot;
  end

  always_ff @(posedge clock_a3) begin
    a3_slot <= a2_slot;
  end

  always_ff @(posedge clock_a4) begin
    a4_slot <= a3_slot;
  end

  // Form the residual e = y - p h
  logic [47:0] error_word;

  for (genvar part = 0; part < 4; part++) begin : gen_error
    logic signed [11:0] tone_part;
    logic signed [11:0] estimate_part;

    assign tone_part = 12'(signed'(a2_tone[10*part+:10]));
    assign estimate_part = 12'(signed'(chan_rd_data[16*part+:11]));
    assign error_word[12*part+:12] = a2_sign ? tone_part + estimate_part : tone_part - estimate_part;
  end

  logic [47:0] a3_error;

  always_ff @(posedge clock_a3) begin
    a3_error <= error_word;
  end

  // Keep the residuals per slot and pilot
  logic [15:0]       store_enable;
  logic [15:0][47:0] store;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_enable <= '0;
    end else begin
      for (int entry = 0; entry < 16; entry++) begin
        store_enable[entry] <= a2_valid & ({a2_slot, a2_index} == 4'(entry));
      end
    end
  end

  for (genvar entry = 0; entry < 16; entry++) begin : gen_store
    logic        store_clock;
    logic [47:0] value;

    irc_clock_gate u_gate (
        .clk    (clk),
        .enable (store_enable[entry]),
        .scan_en(scan_en),
        .gclk   (store_clock)
    );

    always_ff @(posedge store_clock) begin
      value <= a3_error;
    end

    assign store[entry] = value;
  end

  // Square the residual parts and sum them per antenna
  logic [21:0] a4_power [2];

  for (genvar antenna = 0; antenna < 2; antenna++) begin : gen_error_power
    logic signed [11:0] real_part;
    logic signed [11:0] imag_part;
    logic signed [23:0] real_square;
    logic signed [23:0] imag_square;

    assign real_part = a3_error[24*antenna+:12];
    assign imag_part = a3_error[24*antenna+12+:12];
    assign real_square = real_part * real_part;
    assign imag_square = imag_part * imag_part;

    always_ff @(posedge clock_a4) begin
      a4_power[antenna] <= real_square[21:0] + imag_square[21:0];
    end
  end

  // Sum the pilot energy and keep the larger antenna power
  logic [24:0] energy;
  logic [21:0] a5_power;

  always_ff @(posedge clock_a5) begin
    energy <= (a4_first ? 25'd0 : energy) + 25'(a4_power[0]) + 25'(a4_power[1]);
    a5_power <= (a4_power[0] > a4_power[1]) ? a4_power[0] : a4_power[1];
  end

  assign pil_energy = energy;

  // Track the pilot peak of the symbol
  logic [21:0] run_next;
  logic [21:0] run_peak;
  logic        clock_run;

  assign run_next = (!a5_first && run_peak > a5_power) ? run_peak : a5_power;

  irc_clock_gate u_gate_run (
      .clk    (clk),
      .enable (a5_valid),
      .scan_en(scan_en),
      .gclk   (clock_run)
  );

  always_ff @(posedge clock_run) begin
    run_peak <= run_next;
  end

  // Keep the pilot peak per slot
  logic [3:0]       peak_enable;
  logic [3:0][21:0] peak_store;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_enable <= '0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        peak_enable[slot] <= a4_valid & a4_last & (a4_slot == 2'(slot));
      end
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : gen_peak
    logic        peak_clock;
    logic [21:0] value;

    irc_clock_gate u_gate (
        .clk    (clk),
        .enable (peak_enable[slot]),
        .scan_en(scan_en),
        .gclk   (peak_clock)
    );

    always_ff @(posedge peak_clock) begin
      value <= run_next;
    end

    assign peak_store[slot] = value;
  end

  assign pilot_peak = peak_store[peak_slot];

  // Look up the residual of a data tone
  logic clock_residual;

  irc_clock_gate u_gate_residual (
      .clk    (clk),
      .enable (residual_valid),
      .scan_en(scan_en),
      .gclk   (clock_residual)
  );

  always_ff @(posedge clock_residual) begin
    residual <= store[{residual_slot, residual_index}];
  end

  // Correct the training signs and form h and d
  logic        sign;
  logic [63:0] corrected_word;
  logic [43:0] estimate_parts;
  logic [63:0] difference_word;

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

  // Register the training fields
  logic clock_s3;
  logic s3_ltf2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_ltf2 <= 1'b0;
      train_channel <= '0;
      train_pair <= '0;
      train_last <= 1'b0;
    end else begin
      s3_ltf2 <= s2_train_valid & (s2_kind == 2'd2);
      train_channel <= s2_channel;
      train_pair <= s2_pair;
      train_last <= s2_last;
    end
  end

  irc_clock_gate u_gate_s3 (
      .clk    (clk),
      .enable (s2_train_valid),
      .scan_en(scan_en),
      .gclk   (clock_s3)
  );

  always_ff @(posedge clock_s3) begin
    train_fields <= (s2_kind == 2'd1) ? corrected_word : difference_word;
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

    assign real_part = train_fields[32*antenna+:11];
    assign imag_part = train_fields[32*antenna+16+:11];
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

  // Queue the channel-estimate writes
  //
  // Every LTF2 tone takes an entry at s2. When nothing older waits and no pilot read claims the port, the tone
  // is written straight from s2 and its entry is released in the same cycle. An entry keeps the 11 bits of
  // each part that every reader of the SRAM takes, and the write extends their sign.
  logic [3:0]             alloc_pointer;
  logic [3:0]             fill_pointer;
  logic [3:0]             read_pointer;
  logic [3:0]             reserved;
  logic [DEPTH-1:0]       fill_enable;
  logic [DEPTH-1:0][54:0] entry;
  logic [54:0]            head;
  logic [54:0]            fresh;
  logic [54:0]            written;
  logic                   s1_ltf2;
  logic                   s2_ltf2;
  logic                   waiting;
  logic                   do_write;

  assign s1_ltf2 = s1_train_valid & (s1_kind == 2'd2);
  assign s2_ltf2 = s2_train_valid & (s2_kind == 2'd2);
  assign waiting = read_pointer != fill_pointer;
  assign do_write = (waiting | s2_ltf2) & ~pilot_read;
  assign head = entry[read_pointer[2:0]];
  assign fresh = {s2_last, s2_channel, s2_pair, estimate_parts};
  assign written = waiting ? head : fresh;
  assign reserved = alloc_pointer - read_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_pointer <= '0;
      fill_pointer <= '0;
      read_pointer <= '0;
      fill_enable <= '0;
      ltf_written <= 1'b0;
    end else begin
      alloc_pointer <= alloc_pointer + 4'(s1_ltf2);
      fill_pointer <= fill_pointer + 4'(s2_ltf2);
      read_pointer <= read_pointer + 4'(do_write);
      for (int slot = 0; slot < DEPTH; slot++) begin
        fill_enable[slot] <= s1_ltf2 & (alloc_pointer[2:0] == 3'(slot));
      end
      ltf_written <= do_write & written[54];
    end
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : gen_entry
    logic        entry_clock;
    logic [54:0] value;

    irc_clock_gate u_gate (
        .clk    (clk),
        .enable (fill_enable[slot]),
        .scan_en(scan_en),
        .gclk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= fresh;
    end

    assign entry[slot] = value;
  end

  // The tone at issue allocates one cycle after the tone now at s1, and writes only shrink the count.
  assign ltf2_room = (5'(reserved) + 5'(s1_ltf2)) < 5'(DEPTH);

  // Arbitrate the channel-estimate port
  assign pass_free = ~pilot_read & ~waiting & ~s2_ltf2;
  assign chan_en = pilot_read | do_write | pass_read;
  assign chan_write = do_write;

  for (genvar part = 0; part < 4; part++) begin : gen_write
    assign chan_wr_data[16*part+:16] = 16'(signed'(written[11*part+:11]));
  end

  always_comb begin
    if (pilot_read) begin
      chan_addr = {arr_channel, arr_pair};
    end else if (do_write) begin
      chan_addr = written[53:44];
    end else begin
      chan_addr = pass_addr;
    end
  end

endmodule
