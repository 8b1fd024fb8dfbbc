// Pass scheduler

module irc_pass_sched #(
    parameter int LANE = 0,
    parameter int CHANNELS = 16,
    localparam int CHANNEL_BITS = $clog2(CHANNELS)
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         scan_en,

    input  logic                         start_train,
    input  logic                         start_data,
    input  logic [CHANNEL_BITS-1:0]      pass_channel,
    input  logic [1:0]                   pass_kind,
    input  logic [1:0]                   pass_scheme,
    input  logic [7:0]                   pass_symbol,
    input  logic                         pass_raw,
    input  logic [20:0]                  pass_beta,
    input  logic [2:0]                   pass_forget,
    input  logic [3:0]                   pass_llr_shift,

    output logic                         train_issued,
    output logic                         data_issued,
    output logic                         train_done,
    output logic                         data_done,

    input  logic [5:0]                   out_space,
    input  logic                         pil_valid,
    input  logic [21:0]                  pilot_peak,
    input  logic                         decide_valid,
    input  logic                         decide_flag,

    output logic                         read_sym,
    output logic                         read_cov,
    output logic [CHANNEL_BITS+5:0]      read_addr,

    output logic                         s2_pilot,
    output logic                         s2_data_valid,
    output logic                         s2_train_valid,
    output logic [1:0]                   s2_kind,
    output logic [CHANNEL_BITS-1:0]      s2_channel,
    output logic [5:0]                   s2_pair,
    output logic                         s2_last,
    output logic                         s2_tag,
    output logic [1:0]                   s2_nearest,

    output logic [1:0][CHANNEL_BITS-1:0] context_channel,
    output logic [1:0][1:0]              context_scheme,
    output logic [1:0][7:0]              context_symbol,
    output logic [1:0]                   context_raw,
    output logic [1:0]                   context_flag,
    output logic [1:0]                   context_write,
    output logic [1:0][4:0]              context_old_exponent,
    output logic [1:0][4:0]              context_exponent,
    output logic [1:0][20:0]             context_beta,
    output logic [1:0][2:0]              context_forget,
    output logic [1:0][3:0]              context_llr_shift,

    input  logic                         cov_out_valid,
    input  logic                         cov_out_train,
    input  logic                         cov_out_last,
    input  logic                         cov_out_tag,
    input  logic [5:0]                   cov_out_pair,
    input  logic [63:0]                  cov_out_fields,

    input  logic                         llr_push,
    input  logic                         llr_last,

    input  logic                         ltf_written,
    input  logic                         ltf_stats,
    input  logic [21:0]                  ltf_peak
);

  localparam logic [5:0] LAST_PAIR = 6'd51;
  localparam logic [5:0] FIRST_PILOT = (LANE == 0) ? 6'd14 : 6'd1;
  localparam int TRAIN_PATIENCE = 64;
  localparam int WAIT_WIDTH = $clog2(TRAIN_PATIENCE);

  function automatic logic [4:0] bit_length(input logic [9:0] value);
    bit_length = '0;
    for (int position = 0; position < 10; position++) begin
      if (value[position]) begin
        bit_length = 5'(position + 1);
      end
    end
  endfunction

  function automatic logic [15:0] magnitude(input logic [15:0] value);
    magnitude = value[15] ? ~value + 16'd1 : value;
  endfunction

  // Training slot
  logic                    train_busy;
  logic [CHANNEL_BITS-1:0] train_channel;
  logic [1:0]              train_kind;
  logic [5:0]              train_pair;
  logic                    train_active;
  logic [CHANNEL_BITS-1:0] train_now_channel;
  logic [1:0]              train_now_kind;
  logic [5:0]              train_now_pair;
  logic                    train_ready;
  logic                    train_go;
  logic                    train_last;
  logic [WAIT_WIDTH-1:0]   train_wait;
  logic                    train_urgent;

  assign train_active = train_busy | start_train;
  assign train_now_channel = start_train ? pass_channel : train_channel;
  assign train_now_kind = start_train ? pass_kind : train_kind;
  assign train_now_pair = start_train ? 6'd0 : train_pair;
  assign train_ready = train_active;
  assign train_last = train_now_pair == LAST_PAIR;
  assign train_issued = train_go & train_last;

  // Pilots at the head of a data pass, issued in its first four cycles whatever else waits
  logic       pilot_busy;
  logic [1:0] pilot_index;
  logic       pilot_now;
  logic [1:0] pilot_now_index;
  logic [5:0] pilot_pair;

  assign pilot_now = pilot_busy | start_data;
  assign pilot_now_index = start_data ? 2'd0 : pilot_index;
  assign pilot_pair = FIRST_PILOT + 6'({pilot_now_index, 3'd0}) + 6'({pilot_now_index, 2'd0});

  // Data slot
  logic                    data_busy;
  logic [CHANNEL_BITS-1:0] data_channel;
  logic [5:0]              data_pair;
  logic                    data_active;
  logic [CHANNEL_BITS-1:0] data_now_channel;
  logic [5:0]              data_now_pair;
  logic [5:0]              data_next_pair;
  logic [1:0]              data_nearest;
  logic                    space_ok;
  logic                    data_flowing;
  logic                    data_go;
  logic                    data_last;

  // Keep a pushed tone counted for one more cycle, because the free count may lag a push by a cycle.
  logic [5:0] in_flight;
  logic       push_seen;

  irc_pilot_map #(
      .LANE(LANE)
  ) u_data_map (
      .pair       (data_now_pair),
      .pilot      (),
      .pilot_index(),
      .nearest    (data_nearest),
      .next_data  (data_next_pair)
  );

  assign data_active = data_busy | start_data;
  assign data_now_channel = start_data ? pass_channel : data_channel;
  assign data_now_pair = start_data ? 6'd0 : data_pair;
  assign space_ok = in_flight < out_space;
  assign data_flowing = data_active & space_ok;
  assign data_last = data_now_pair == LAST_PAIR;
  assign data_issued = data_go & data_last;

  // Give a data pass that back-pressure does not hold the issue, because a training pass started behind it
  // would otherwise stretch its latency by a whole pass. A training pass that has waited TRAIN_PATIENCE
  // cycles takes the issue back from the data tones, so that a backlog of data passes cannot starve it, but
  // never from the pilots: the collision decision is timed from the first pilot.
  assign train_go = train_ready & ~pilot_now & (train_urgent | ~data_flowing);
  assign data_go = data_flowing & ~pilot_now & ~train_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      train_busy <= 1'b0;
      train_channel <= '0;
      train_kind <= '0;
      train_pair <= '0;
      data_pair <= '0;
      train_wait <= '0;
      train_urgent <= 1'b0;
      pilot_busy <= 1'b0;
      pilot_index <= '0;
      data_busy <= 1'b0;
      in_flight <= '0;
      push_seen <= 1'b0;
    end else begin
      train_busy <= train_active & ~train_issued;
      train_channel <= train_now_channel;
      train_kind <= train_now_kind;
      train_pair <= train_now_pair + 6'(train_go);
      data_pair <= data_go ? data_next_pair : data_now_pair;
      if (train_issued) begin
        train_wait <= '0;
        train_urgent <= 1'b0;
      end else if (train_active & ~train_go) begin
        train_wait <= train_wait + WAIT_WIDTH'(1);
        train_urgent <= train_urgent | (train_wait == WAIT_WIDTH'(TRAIN_PATIENCE - 1));
      end
      pilot_busy <= pilot_now & (pilot_now_index != 2'd3);
      pilot_index <= pilot_now_index + 2'd1;
      data_busy <= data_active & ~data_issued;
      push_seen <= llr_push;
      in_flight <= in_flight + 6'(data_go) - 6'(push_seen);
    end
  end

  // Check that the pilots of a pass are never cut by the start of the next
  assert property (@(posedge clk) disable iff (!rst_n) pilot_busy |-> !start_data)
    else $error("data pass started during the pilots of the one before");

  // Reads at issue
  always_comb begin
    if (pilot_now) begin
      read_addr = {data_now_channel, pilot_pair};
    end else if (train_go) begin
      read_addr = {train_now_channel, train_now_pair};
    end else begin
      read_addr = {data_now_channel, data_now_pair};
    end
  end

  assign read_sym = pilot_now | train_go | data_go;
  assign read_cov = data_go | (train_go & (train_now_kind == 2'd2));

  // Issue pipeline
  logic                    tag;
  logic                    tone_tag;
  logic                    s1_pilot;
  logic                    s1_train_valid;
  logic                    s1_data_valid;
  logic [1:0]              s1_kind;
  logic [CHANNEL_BITS-1:0] s1_channel;
  logic [5:0]              s1_pair;
  logic                    s1_last;
  logic                    s1_tag;
  logic [1:0]              s1_nearest;

  assign tone_tag = start_data ? ~tag : tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag <= 1'b0;
      s1_pilot <= 1'b0;
      s1_train_valid <= 1'b0;
      s1_data_valid <= 1'b0;
      s1_kind <= '0;
      s1_channel <= '0;
      s1_pair <= '0;
      s1_last <= 1'b0;
      s1_tag <= 1'b0;
      s1_nearest <= '0;
      s2_pilot <= 1'b0;
      s2_train_valid <= 1'b0;
      s2_data_valid <= 1'b0;
      s2_kind <= '0;
      s2_channel <= '0;
      s2_pair <= '0;
      s2_last <= 1'b0;
      s2_tag <= 1'b0;
      s2_nearest <= '0;
    end else begin
      tag <= tone_tag;
      s1_pilot <= pilot_now;
      s1_train_valid <= train_go;
      s1_data_valid <= data_go;
      s1_kind <= train_go ? train_now_kind : 2'd3;
      s1_channel <= train_go ? train_now_channel : data_now_channel;
      s1_pair <= read_addr[5:0];
      s1_last <= train_go ? train_last : data_go & data_last;
      s1_tag <= tone_tag;
      s1_nearest <= pilot_now ? pilot_now_index : data_nearest;
      s2_pilot <= s1_pilot;
      s2_train_valid <= s1_train_valid;
      s2_data_valid <= s1_data_valid;
      s2_kind <= s1_kind;
      s2_channel <= s1_channel;
      s2_pair <= s1_pair;
      s2_last <= s1_last;
      s2_tag <= s1_tag;
      s2_nearest <= s1_nearest;
    end
  end

  // Per-channel exponent and peak
  logic [CHANNELS-1:0]       state_enable;
  logic [CHANNELS-1:0][23:0] peak;
  logic [CHANNELS-1:0][4:0]  exponent;
  logic [23:0]               state_peak;
  logic [4:0]                state_exponent;

  // Latch the data pass parameters
  logic        slot_clock;
  logic [1:0]  slot_scheme;
  logic [7:0]  slot_symbol;
  logic        slot_raw;
  logic [20:0] slot_beta;
  logic [2:0]  slot_forget;
  logic [3:0]  slot_llr_shift;
  logic [4:0]  slot_old_exponent;
  logic [23:0] slot_peak;

  irc_clock_gate u_gate_slot (
      .clk    (clk),
      .enable (start_data),
      .scan_en(scan_en),
      .gclk   (slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    data_channel <= pass_channel;
    slot_scheme <= pass_scheme;
    slot_symbol <= pass_symbol;
    slot_raw <= pass_raw;
    slot_beta <= pass_beta;
    slot_forget <= pass_forget;
    slot_llr_shift <= pass_llr_shift;
    slot_old_exponent <= exponent[pass_channel];
    slot_peak <= peak[pass_channel];
  end

  // Choose the exponent from the bounds of every field the pass can write, for the flag set and for it clear
  //
  // The bit length of the larger bound is that of the two ORed, and less 15 it is that of the bits above 14.
  // Both are formed in the cycle after the pilot energy, when the pilot peak is complete, so that the
  // decision only has to pick one.
  logic        exponent_load;
  logic        exponent_clock;
  logic [24:0] bound;
  logic [24:0] pilot_bound;
  logic [24:0] either_bound;
  logic [4:0]  flagged_exponent;
  logic [4:0]  plain_exponent;

  assign bound = 25'(slot_peak) + (slot_raw ? 25'(slot_beta) : 25'd0);
  assign pilot_bound = 25'(pilot_peak) + 25'(slot_beta);
  assign either_bound = bound | pilot_bound;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent_load <= 1'b0;
    end else begin
      exponent_load <= pil_valid;
    end
  end

  irc_clock_gate u_gate_exponent (
      .clk    (clk),
      .enable (exponent_load),
      .scan_en(scan_en),
      .gclk   (exponent_clock)
  );

  always_ff @(posedge exponent_clock) begin
    flagged_exponent <= bit_length(either_bound[24:15]);
    plain_exponent <= slot_raw ? bit_length(bound[24:15]) : slot_old_exponent;
  end

  // Load the pass context in the cycle of the collision decision, two cycles after the pilot energy
  logic [1:0] context_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_load <= '0;
    end else begin
      context_load[0] <= exponent_load & ~tag;
      context_load[1] <= exponent_load & tag;
    end
  end

  // Check that the decision arrives in the cycle the context loads
  assert property (@(posedge clk) disable iff (!rst_n) decide_valid == |context_load)
    else $error("collision decision out of step with the pass context");

  for (genvar entry = 0; entry < 2; entry++) begin : gen_context
    logic                    context_clock;
    logic [CHANNEL_BITS-1:0] channel;
    logic [1:0]              scheme;
    logic [7:0]              symbol;
    logic                    raw;
    logic                    flag;
    logic [4:0]              old_exponent;
    logic [4:0]              new_exponent;
    logic [20:0]             beta;
    logic [2:0]              forget;
    logic [3:0]              llr_shift;

    irc_clock_gate u_gate (
        .clk    (clk),
        .enable (context_load[entry]),
        .scan_en(scan_en),
        .gclk   (context_clock)
    );

    always_ff @(posedge context_clock) begin
      channel <= data_channel;
      scheme <= slot_scheme;
      symbol <= slot_symbol;
      raw <= slot_raw;
      flag <= decide_flag;
      old_exponent <= slot_old_exponent;
      new_exponent <= decide_flag ? flagged_exponent : plain_exponent;
      beta <= slot_beta;
      forget <= slot_forget;
      llr_shift <= slot_llr_shift;
    end

    assign context_channel[entry] = channel;
    assign context_scheme[entry] = scheme;
    assign context_symbol[entry] = symbol;
    assign context_raw[entry] = raw;
    assign context_flag[entry] = flag;
    assign context_write[entry] = raw | flag;
    assign context_old_exponent[entry] = old_exponent;
    assign context_exponent[entry] = new_exponent;
    assign context_beta[entry] = beta;
    assign context_forget[entry] = forget;
    assign context_llr_shift[entry] = llr_shift;
  end

  // Track the largest field written by the pass
  logic        p1_valid;
  logic        p1_clock;
  logic [15:0] p1_max [2];
  logic        p1_first;
  logic        p1_last;
  logic        p1_tag;
  logic [15:0] field_size [4];

  for (genvar part = 0; part < 4; part++) begin : gen_size
    assign field_size[part] = magnitude(cov_out_fields[16*part+:16]);
  end

  irc_clock_gate u_gate_p1 (
      .clk    (clk),
      .enable (cov_out_valid),
      .scan_en(scan_en),
      .gclk   (p1_clock)
  );

  always_ff @(posedge p1_clock) begin
    p1_max[0] <= (field_size[0] > field_size[1]) ? field_size[0] : field_size[1];
    p1_max[1] <= (field_size[2] > field_size[3]) ? field_size[2] : field_size[3];
    p1_first <= cov_out_pair == 6'd0;
    p1_last <= cov_out_last;
    p1_tag <= cov_out_tag;
  end

  logic                    written_clock;
  logic [15:0]             written;
  logic [15:0]             tone_max;
  logic [15:0]             written_next;
  logic                    p2_last;
  logic                    p2_tag;
  logic                    train_update;
  logic [CHANNEL_BITS-1:0] train_update_channel;

  assign tone_max = (p1_max[0] > p1_max[1]) ? p1_max[0] : p1_max[1];
  assign written_next = (!p1_first && written > tone_max) ? written : tone_max;

  irc_clock_gate u_gate_written (
      .clk    (clk),
      .enable (p1_valid),
      .scan_en(scan_en),
      .gclk   (written_clock)
  );

  always_ff @(posedge written_clock) begin
    written <= written_next;
  end

  always_ff @(posedge clk) begin
    p2_tag <= p1_tag;
  end

  // Training completion
  logic                    train_pending;
  logic [CHANNEL_BITS-1:0] track_channel;
  logic [1:0]              track_kind;
  logic                    seen_cov;
  logic                    seen_written;
  logic                    seen_stats;
  logic                    cov_landed;
  logic                    train_complete;
  logic                    train_finish;

  assign cov_landed = cov_out_valid & cov_out_train & cov_out_last;
  assign train_complete = train_pending & (seen_cov | cov_landed) &
                          ((track_kind != 2'd2) | ((seen_written | ltf_written) & (seen_stats | ltf_stats)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      train_pending <= 1'b0;
      seen_cov <= 1'b0;
      seen_written <= 1'b0;
      seen_stats <= 1'b0;
      train_finish <= 1'b0;
      train_done <= 1'b0;
      train_update <= 1'b0;
    end else begin
      if (train_issued) begin
        train_pending <= 1'b1;
      end else if (train_complete) begin
        train_pending <= 1'b0;
      end
      seen_cov <= ~train_issued & ~train_complete & (seen_cov | cov_landed);
      seen_written <= ~train_issued & ~train_complete & (seen_written | ltf_written);
      seen_stats <= ~train_issued & ~train_complete & (seen_stats | ltf_stats);
      train_finish <= train_complete;
      train_done <= train_finish;
      train_update <= train_complete & (track_kind == 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (train_issued) begin
      track_channel <= train_now_channel;
      track_kind <= train_now_kind;
    end
    train_update_channel <= track_channel;
  end

  // Data completion
  //
  // The channel state is written 9 cycles before the last LLR is pushed, through pipelines that never stall,
  // so the push always completes the pass.
  logic data_pending;
  logic seen_state;
  logic llr_landed;
  logic data_complete;

  assign llr_landed = llr_push & llr_last;
  assign data_complete = data_pending & (seen_state | p2_last) & llr_landed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p2_last <= 1'b0;
      data_pending <= 1'b0;
      seen_state <= 1'b0;
      data_done <= 1'b0;
    end else begin
      p1_valid <= cov_out_valid & ~cov_out_train;
      p2_last <= p1_valid & p1_last;
      if (data_issued) begin
        data_pending <= 1'b1;
      end else if (data_complete) begin
        data_pending <= 1'b0;
      end
      seen_state <= ~data_issued & ~data_complete & (seen_state | p2_last);
      data_done <= data_complete;
    end
  end

  // Write the channel state one cycle after its enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_enable <= '0;
    end else begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        state_enable[channel] <= (p1_valid & p1_last & context_write[p1_tag] & (context_channel[p1_tag] == CHANNEL_BITS'(channel))) |
                                 (train_complete & (track_kind == 2'd2) & (track_channel == CHANNEL_BITS'(channel)));
      end
    end
  end

  assign state_exponent = context_exponent[p2_tag];
  assign state_peak = 24'(written) << state_exponent;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_state
    logic        state_clock;
    logic [23:0] channel_peak;
    logic [4:0]  channel_exponent;

    irc_clock_gate u_gate (
        .clk    (clk),
        .enable (state_enable[channel]),
        .scan_en(scan_en),
        .gclk   (state_clock)
    );

    always_ff @(posedge state_clock) begin
      if (train_update && train_update_channel == CHANNEL_BITS'(channel)) begin
        channel_peak <= 24'(ltf_peak);
        channel_exponent <= 5'd0;
      end else begin
        channel_peak <= state_peak;
        channel_exponent <= state_exponent;
      end
    end

    assign peak[channel] = channel_peak;
    assign exponent[channel] = channel_exponent;
  end

endmodule
