// Lane testbench

`timescale 1ns / 1ps

module irc_lane_tb;

  localparam int LINES = 12000;
  localparam int RECORDS = 400;
  localparam int RECORD_LINES = 53;
  localparam int EXPECT_LINES = 49;
  localparam int DECISION = 2;
  localparam int FIFO_DEPTH = 28;
  localparam int BOUND = 84;
  localparam int SLOTS = 4;
  localparam int CLEAN_SLOTS = 3;

  // Clock and reset
  real  period_ns;
  logic clk;
  logic rst_n;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.928;
    end
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Lane ports
  logic        arr_valid;
  logic [3:0]  arr_channel;
  logic [5:0]  arr_pair;
  logic [79:0] arr_tones;
  logic [7:0]  arr_signs;
  logic        start_train;
  logic        start_data;
  logic [3:0]  pass_channel;
  logic [1:0]  pass_kind;
  logic [1:0]  pass_scheme;
  logic [7:0]  pass_symbol;
  logic        pass_raw;
  logic [20:0] pass_beta;
  logic [2:0]  pass_forget;
  logic [3:0]  pass_llr_shift;

  logic [1:0]  pil_valid;
  logic [24:0] pil_energy [2];
  logic        decide_valid;
  logic        decide_flag;
  logic [1:0]  train_issued;
  logic [1:0]  data_issued;
  logic [1:0]  train_done;
  logic [1:0]  data_done;
  logic [25:0] ltf2_sum [2];
  logic [1:0]  out_valid;
  logic [23:0] out_llr [2];
  logic [3:0]  out_channel [2];
  logic [1:0]  out_scheme [2];
  logic [7:0]  out_symbol [2];
  logic [1:0]  out_last;
  logic [5:0]  out_space [2];

  irc_lane #(
      .LANE(0)
  ) u_lane0 (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (1'b0),
      .arr_valid      (arr_valid),
      .arr_channel    (arr_channel),
      .arr_pair       (arr_pair),
      .arr_tone       (arr_tones[39:0]),
      .arr_pilot_signs(arr_signs[3:0]),
      .pil_valid      (pil_valid[0]),
      .pil_energy     (pil_energy[0]),
      .decide_valid   (decide_valid),
      .decide_flag    (decide_flag),
      .start_train    (start_train),
      .start_data     (start_data),
      .pass_channel   (pass_channel),
      .pass_kind      (pass_kind),
      .pass_scheme    (pass_scheme),
      .pass_symbol    (pass_symbol),
      .pass_raw       (pass_raw),
      .pass_beta      (pass_beta),
      .pass_forget    (pass_forget),
      .pass_llr_shift (pass_llr_shift),
      .train_issued   (train_issued[0]),
      .data_issued    (data_issued[0]),
      .train_done     (train_done[0]),
      .data_done      (data_done[0]),
      .ltf2_sum       (ltf2_sum[0]),
      .out_valid      (out_valid[0]),
      .out_llr        (out_llr[0]),
      .out_channel    (out_channel[0]),
      .out_scheme     (out_scheme[0]),
      .out_symbol     (out_symbol[0]),
      .out_last       (out_last[0]),
      .out_space      (out_space[0])
  );

  irc_lane #(
      .LANE(1)
  ) u_lane1 (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (1'b0),
      .arr_valid      (arr_valid),
      .arr_channel    (arr_channel),
      .arr_pair       (arr_pair),
      .arr_tone       (arr_tones[79:40]),
      .arr_pilot_signs(arr_signs[7:4]),
      .pil_valid      (pil_valid[1]),
      .pil_energy     (pil_energy[1]),
      .decide_valid   (decide_valid),
      .decide_flag    (decide_flag),
      .start_train    (start_train),
      .start_data     (start_data),
      .pass_channel   (pass_channel),
      .pass_kind      (pass_kind),
      .pass_scheme    (pass_scheme),
      .pass_symbol    (pass_symbol),
      .pass_raw       (pass_raw),
      .pass_beta      (pass_beta),
      .pass_forget    (pass_forget),
      .pass_llr_shift (pass_llr_shift),
      .train_issued   (train_issued[1]),
      .data_issued    (data_issued[1]),
      .train_done     (train_done[1]),
      .data_done      (data_done[1]),
      .ltf2_sum       (ltf2_sum[1]),
      .out_valid      (out_valid[1]),
      .out_llr        (out_llr[1]),
      .out_channel    (out_channel[1]),
      .out_scheme     (out_scheme[1]),
      .out_symbol     (out_symbol[1]),
      .out_last       (out_last[1]),
      .out_space      (out_space[1])
  );

  // Vectors
  logic [127:0] symbol_lines [LINES];
  logic [63:0]  expect_lines [LINES];

  function automatic logic [127:0] header(input int record);
    header = symbol_lines[record*RECORD_LINES];
  endfunction

  function automatic int field(input int record, input int low, input int width);
    logic [127:0] word;
    word = header(record) >> low;
    field = int'(word[31:0] & ((32'd1 << width) - 32'd1));
  endfunction

  function automatic logic [63:0] expected_value(input int record);
    expected_value = expect_lines[record*EXPECT_LINES];
  endfunction

  function automatic logic [47:0] expected_beat(input int record, input int beat);
    expected_beat = expect_lines[record*EXPECT_LINES+1+beat][47:0];
  endfunction

  // Run state
  int     errors = 0;
  int     cycle;
  int     records;
  string  test_name;

  int     next_record;
  int     current;
  int     pair_index;
  int     gap_left;
  bit     input_done;

  int     first_pair_cycle [RECORDS];
  int     last_pair_cycle [RECORDS];
  int     last_llr_cycle [RECORDS];
  int     start_cycle [RECORDS];
  int     issued_cycle [RECORDS];
  bit     pilot_seen [RECORDS][2];
  int     beats_seen [RECORDS][2];

  int     train_queue[$];
  int     data_queue[$];
  int     decide_cycle;
  bit     decide_value;
  logic [23:0] beat_llr [RECORDS][48][2];
  int     pilot_order [2][$];
  int     output_order [2][$];
  int     train_waiting [2][$];
  int     data_waiting [2][$];
  int     done_count [RECORDS];
  bit     channel_busy [16];
  int     channel_pass [16];
  int     slot_of [RECORDS];
  bit     slot_busy [SLOTS];
  int     slots_used;
  int     peak_slots;
  int     peak_clean_slots;

  bit     train_slot_busy;
  bit     data_slot_busy;
  bit     train_issue_seen [2];
  bit     data_issue_seen [2];
  int     train_record;
  int     data_record;

  int     fifo_count [2];
  int     choke;
  logic [15:0] ready_lfsr;
  int     stall_until;
  bit     backlog_dirty;
  bit     tainted [RECORDS];
  bit     stalled [];
  int     passes_done;
  int     passes_total;
  int     worst_latency;
  int     worst_any_latency;
  int     worst_issue;
  int     worst_backlog;
  int     measured;
  int     urgent_held;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("  ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // Drive the arrival tones for the coming cycle
  task automatic drive_arrival();
    if (current >= 0) begin
      if (pair_index < 51) begin
        pair_index++;
      end else begin
        current = -1;
      end
    end

    if (current < 0 && !input_done) begin
      if (gap_left < 0) begin
        if (next_record < records) begin
          gap_left = field(next_record, 47, 16);
        end else begin
          input_done = 1'b1;
        end
      end
      if (gap_left == 0) begin
        current = next_record;
        next_record++;
        pair_index = 0;
        gap_left = -1;
      end else if (gap_left > 0) begin
        gap_left--;
      end
    end

    if (current >= 0) begin
      arr_valid = 1'b1;
      arr_channel = 4'(field(current, 0, 4));
      arr_pair = 6'(pair_index);
      arr_tones = symbol_lines[current*RECORD_LINES+1+pair_index][79:0];
      arr_signs = {4'(field(current, 43, 4)), 4'(field(current, 39, 4))};
    end else begin
      arr_valid = 1'b0;
    end
  endtask

  // Check what the lanes returned in the cycle that just ended
  task automatic observe();
    int record;
    int beat;
    logic [23:0] expected;
    logic [63:0] values;

    // Decide as the collision detector does, two cycles after both lanes report
    if (pil_valid[0] != pil_valid[1]) begin
      fail($sformatf("pilot energies out of step: lane 0 %0d, lane 1 %0d", pil_valid[0], pil_valid[1]));
    end
    if (pil_valid[0] && pilot_order[0].size() > 0) begin
      decide_cycle = cycle + DECISION;
      decide_value = 1'(field(pilot_order[0][0], 16, 1));
    end

    for (int lane = 0; lane < 2; lane++) begin
      if (pil_valid[lane]) begin
        if (pilot_order[lane].size() == 0) begin
          fail($sformatf("lane %0d pil_valid with no data pass", lane));
        end else begin
          record = pilot_order[lane].pop_front();
          values = expected_value(record);
          if (pil_energy[lane] != values[26*lane+:25]) begin
            fail($sformatf("lane %0d symbol %0d pil_energy %0d, expected %0d", lane, record, pil_energy[lane],
                           values[26*lane+:25]));
          end
          pilot_seen[record][lane] = 1'b1;
        end
      end

      if (out_valid[lane]) begin
        if (output_order[lane].size() == 0) begin
          fail($sformatf("lane %0d LLR with no data pass", lane));
        end else begin
          record = output_order[lane][0];
          beat = beats_seen[record][lane];
          expected = expected_beat(record, beat)[24*lane+:24];
          beat_llr[record][beat][lane] = out_llr[lane];
          if (out_llr[lane] !== expected) begin
            fail($sformatf("lane %0d symbol %0d beat %0d LLR %06h, expected %06h", lane, record, beat, out_llr[lane], expected));
          end
          if (out_channel[lane] != 4'(field(record, 0, 4)) || out_scheme[lane] != 2'(field(record, 6, 2)) ||
              out_symbol[lane] != 8'(field(record, 8, 8)) || out_last[lane] != (beat == 47)) begin
            fail($sformatf("lane %0d symbol %0d beat %0d tags %0d/%0d/%0d/%0d", lane, record, beat, out_channel[lane],
                           out_scheme[lane], out_symbol[lane], out_last[lane]));
          end
          beats_seen[record][lane] = beat + 1;
          if (beat == 47) begin
            void'(output_order[lane].pop_front());
            if (cycle > last_llr_cycle[record]) begin
              last_llr_cycle[record] = cycle;
            end
          end
        end
        if (fifo_count[lane] >= FIFO_DEPTH) begin
          fail($sformatf("lane %0d pushed into a full LLR FIFO", lane));
        end
      end

      if (train_done[lane]) begin
        if (train_waiting[lane].size() == 0) begin
          fail($sformatf("lane %0d train_done with no training pass", lane));
        end else begin
          record = train_waiting[lane].pop_front();
          values = expected_value(record);
          if (field(record, 4, 2) == 2 && ltf2_sum[lane] != values[26*lane+:26]) begin
            fail($sformatf("lane %0d symbol %0d ltf2_sum %0d, expected %0d", lane, record, ltf2_sum[lane], values[26*lane+:26]));
          end
          finish_pass(record);
        end
      end

      if (data_done[lane]) begin
        if (data_waiting[lane].size() == 0) begin
          fail($sformatf("lane %0d data_done with no data pass", lane));
        end else begin
          record = data_waiting[lane].pop_front();
          if (beats_seen[record][lane] != 48) begin
            fail($sformatf("lane %0d symbol %0d data_done after %0d beats", lane, record, beats_seen[record][lane]));
          end
          finish_pass(record);
        end
      end

      if (train_issued[lane]) begin
        if (!train_slot_busy || train_issue_seen[lane]) begin
          fail($sformatf("lane %0d train_issued with no training pass issuing", lane));
        end
        train_issue_seen[lane] = 1'b1;
      end

      if (data_issued[lane]) begin
        if (!data_slot_busy || data_issue_seen[lane]) begin
          fail($sformatf("lane %0d data_issued with no data pass issuing", lane));
        end
        data_issue_seen[lane] = 1'b1;
      end
    end

    if (train_slot_busy && train_issue_seen[0] && train_issue_seen[1]) begin
      train_slot_busy = 1'b0;
    end

    if (data_slot_busy && data_issue_seen[0] && data_issue_seen[1]) begin
      data_slot_busy = 1'b0;
      issued_cycle[data_record] = cycle;
      if (cycle + 1 - start_cycle[data_record] > worst_issue && !tainted[data_record] && !backlog_dirty) begin
        worst_issue = cycle + 1 - start_cycle[data_record];
      end
    end
  endtask

  // Release a channel once both lanes are done
  function automatic void finish_pass(input int record);
    int channel;
    done_count[record]++;
    if (done_count[record] == 2) begin
      channel = field(record, 0, 4);
      channel_busy[channel] = 1'b0;
      passes_done++;
      if (field(record, 4, 2) == 3) begin
        slot_busy[slot_of[record]] = 1'b0;
        slots_used--;
      end
    end
  endfunction

  // Note the symbol that just arrived
  task automatic note_arrival();
    int kind;
    int channel;

    if (current >= 0 && pair_index == 0) begin
      channel = field(current, 0, 4);
      if (channel_busy[channel]) begin
        fail($sformatf("symbol %0d of channel %0d would be dropped: its previous pass is pending", current, channel));
      end
      first_pair_cycle[current] = cycle;
      tainted[current] = backlog_dirty;
      if (field(current, 70, 16) > 0) begin
        stall_until = cycle + field(current, 70, 16);
      end
      choke = field(current, 86, 8);
      if (field(current, 4, 2) == 3) begin
        take_slot(current);
      end
    end

    if (current >= 0 && pair_index == 51) begin
      kind = field(current, 4, 2);
      channel = field(current, 0, 4);
      last_pair_cycle[current] = cycle;
      channel_busy[channel] = 1'b1;
      passes_total++;
      if (kind == 3) begin
        data_queue.push_back(current);
      end else begin
        train_queue.push_back(current);
      end
    end
  endtask

  // Give a data symbol the lowest free residual slot at its pair 0, as the top does
  task automatic take_slot(input int record);
    slot_of[record] = -1;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (!slot_busy[slot]) begin
        slot_of[record] = slot;
      end
    end
    if (slot_of[record] < 0) begin
      fail($sformatf("symbol %0d would be dropped: all %0d residual slots are held", record, SLOTS));
      slot_of[record] = 0;
      return;
    end
    slot_busy[slot_of[record]] = 1'b1;
    slots_used++;
    if (slots_used > peak_slots) begin
      peak_slots = slots_used;
    end
    if (!backlog_dirty && slots_used > peak_clean_slots) begin
      peak_clean_slots = slots_used;
    end
  endtask

  // Start passes as the pass queue would
  task automatic schedule();
    int record;

    start_train = 1'b0;
    start_data = 1'b0;

    if (!train_slot_busy && train_queue.size() > 0) begin
      record = train_queue.pop_front();
      train_slot_busy = 1'b1;
      train_issue_seen[0] = 1'b0;
      train_issue_seen[1] = 1'b0;
      train_record = record;
      train_waiting[0].push_back(record);
      train_waiting[1].push_back(record);
      start_train = 1'b1;
      pass_channel = 4'(field(record, 0, 4));
      pass_kind = 2'(field(record, 4, 2));
      pass_scheme = 'x;
      pass_symbol = 'x;
      pass_raw = 'x;
      pass_beta = 'x;
      pass_forget = 'x;
      pass_llr_shift = 'x;
    end else if (!data_slot_busy && data_queue.size() > 0) begin
      record = data_queue[0];
      begin
        void'(data_queue.pop_front());
        data_slot_busy = 1'b1;
        data_issue_seen[0] = 1'b0;
        data_issue_seen[1] = 1'b0;
        data_record = record;
        start_cycle[record] = cycle;
        pilot_order[0].push_back(record);
        pilot_order[1].push_back(record);
        output_order[0].push_back(record);
        output_order[1].push_back(record);
        data_waiting[0].push_back(record);
        data_waiting[1].push_back(record);
        start_data = 1'b1;
        pass_channel = 4'(field(record, 0, 4));
        pass_kind = 2'd3;
        pass_scheme = 2'(field(record, 6, 2));
        pass_symbol = 8'(field(record, 8, 8));
        pass_raw = 1'(field(record, 17, 1));
        pass_beta = 21'(field(record, 18, 21));
        pass_forget = 3'(field(record, 63, 3));
        pass_llr_shift = 4'(field(record, 66, 4));
      end
    end

    if (data_queue.size() > worst_backlog) begin
      worst_backlog = data_queue.size();
    end
  endtask

  // Model the LLR FIFOs and the decoder
  task automatic drain();
    bit ready;
    bit pop;

    ready_lfsr = {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
    ready = cycle >= stall_until && (choke == 0 || int'(ready_lfsr[7:0]) >= choke);
    if (!ready) begin
      stalled[cycle] = 1'b1;
      backlog_dirty = 1'b1;
    end else if (data_queue.size() == 0 && !data_slot_busy && fifo_count[0] == 0 && fifo_count[1] == 0) begin
      backlog_dirty = 1'b0;
    end
    pop = ready && fifo_count[0] > 0 && fifo_count[1] > 0;
    for (int lane = 0; lane < 2; lane++) begin
      fifo_count[lane] = fifo_count[lane] + int'(out_valid[lane]) - int'(pop);
    end
  endtask

  // Pair of a lane's data tone
  function automatic int data_pair(input int lane, input int beat);
    int count;
    bit pilot;
    count = 0;
    for (int pair = 0; pair < 52; pair++) begin
      pilot = (lane == 0) ? (pair == 14 || pair == 26 || pair == 38 || pair == 50) :
                            (pair == 1 || pair == 13 || pair == 25 || pair == 37);
      if (!pilot) begin
        if (count == beat) begin
          return pair;
        end
        count++;
      end
    end
    return -1;
  endfunction

  // One component of a tone as it arrived
  function automatic real component(input int record, input int lane, input int pair, input int part);
    logic [79:0] tones;
    tones = symbol_lines[record*RECORD_LINES+1+pair][79:0];
    return real'(signed'(tones[40*lane+10*part+:10]));
  endfunction

  // Re(h^H R^-1 y) of one tone in floating point, with h and d from the two training symbols and R = d d^H + beta I.
  // The training sign of the tone is left in h and d, so only ratios of two such values for one tone are meaningful.
  function automatic real combined(input int first, input int second, input int data, input int lane, input int pair,
                                   input real beta);
    real h_re [2];
    real h_im [2];
    real d_re [2];
    real d_im [2];
    real y_re [2];
    real y_im [2];
    real r11;
    real r22;
    real r12_re;
    real r12_im;
    real det;
    real w_re [2];
    real w_im [2];

    for (int antenna = 0; antenna < 2; antenna++) begin
      h_re[antenna] = (component(first, lane, pair, 2 * antenna) + component(second, lane, pair, 2 * antenna)) / 2.0;
      h_im[antenna] = (component(first, lane, pair, 2 * antenna + 1) + component(second, lane, pair, 2 * antenna + 1)) / 2.0;
      d_re[antenna] = (component(first, lane, pair, 2 * antenna) - component(second, lane, pair, 2 * antenna)) / 2.0;
      d_im[antenna] = (component(first, lane, pair, 2 * antenna + 1) - component(second, lane, pair, 2 * antenna + 1)) / 2.0;
      y_re[antenna] = component(data, lane, pair, 2 * antenna);
      y_im[antenna] = component(data, lane, pair, 2 * antenna + 1);
    end

    // Invert R
    r11 = d_re[0] * d_re[0] + d_im[0] * d_im[0] + beta;
    r22 = d_re[1] * d_re[1] + d_im[1] * d_im[1] + beta;
    r12_re = d_re[0] * d_re[1] + d_im[0] * d_im[1];
    r12_im = d_im[0] * d_re[1] - d_re[0] * d_im[1];
    det = r11 * r22 - r12_re * r12_re - r12_im * r12_im;

    // Form w = R^-1 y
    w_re[0] = (r22 * y_re[0] - (r12_re * y_re[1] - r12_im * y_im[1])) / det;
    w_im[0] = (r22 * y_im[0] - (r12_re * y_im[1] + r12_im * y_re[1])) / det;
    w_re[1] = (r11 * y_re[1] - (r12_re * y_re[0] + r12_im * y_im[0])) / det;
    w_im[1] = (r11 * y_im[1] - (r12_re * y_im[0] - r12_im * y_re[0])) / det;

    return h_re[0] * w_re[0] + h_im[0] * w_im[0] + h_re[1] * w_re[1] + h_im[1] * w_im[1];
  endfunction

  // Training records of the packet that a data record belongs to
  function automatic void training_of(input int record, output int first, output int second);
    first = -1;
    second = -1;
    for (int earlier = 0; earlier < record; earlier++) begin
      if (field(earlier, 0, 4) == field(record, 0, 4) && field(earlier, 4, 2) == 1) begin
        first = earlier;
      end
      if (field(earlier, 0, 4) == field(record, 0, 4) && field(earlier, 4, 2) == 2) begin
        second = earlier;
      end
    end
  endfunction

  // Check each BPSK LLR against the same tone of the reference record, scaled by the ratio of Re(h^H R^-1 y) and by
  // 2^G. Both LLRs are rounded, so each may lie half a step off, and 1/8 more covers the weights' fixed point.
  task automatic check_scaling();
    int   reference;
    int   first [2];
    int   second [2];
    int   pair;
    int   checked;
    int   outside;
    int   seen;
    int   base;
    real  scale;
    real  worst;
    real  deviation;
    real  allowed;
    real  smallest;
    real  largest;

    for (int record = 0; record < records; record++) begin
      if (field(record, 94, 9) == 0) begin
        continue;
      end
      reference = field(record, 94, 9) - 1;
      training_of(reference, first[0], second[0]);
      training_of(record, first[1], second[1]);
      if (field(record, 6, 2) != 1 || field(reference, 6, 2) != 1 || first[0] < 0 || second[0] < 0 || first[1] < 0 ||
          second[1] < 0) begin
        fail($sformatf("symbol %0d: scaling check needs BPSK symbols after a whole training", record));
        continue;
      end
      checked = 0;
      outside = 0;
      worst = 0.0;
      smallest = 1.0e9;
      largest = 0.0;
      for (int lane = 0; lane < 2; lane++) begin
        for (int beat = 0; beat < 48; beat++) begin
          pair = data_pair(lane, beat);
          scale = combined(first[1], second[1], record, lane, pair, real'(field(record, 18, 21))) /
                  combined(first[0], second[0], reference, lane, pair, real'(field(reference, 18, 21))) *
                  real'(longint'(1) << field(reference, 66, 4)) / real'(longint'(1) << field(record, 66, 4));
          seen = int'(signed'(beat_llr[record][beat][lane][5:0]));
          base = int'(signed'(beat_llr[reference][beat][lane][5:0]));
          if (base == 31 || base == -31) begin
            fail($sformatf("symbol %0d lane %0d beat %0d: reference LLR %0d saturated", reference, lane, beat, base));
          end
          deviation = real'(seen) - real'(base) * scale;
          deviation = deviation < 0.0 ? -deviation : deviation;
          allowed = 0.5 + 0.5 * scale + 0.125;
          if (deviation > allowed) begin
            outside++;
            fail($sformatf("symbol %0d lane %0d beat %0d: LLR %0d, expected %0d x %f = %f within %f", record, lane, beat,
                           seen, base, scale, real'(base) * scale, allowed));
          end
          if (checked == 0 || deviation - allowed > worst) begin
            worst = deviation - allowed;
          end
          smallest = scale < smallest ? scale : smallest;
          largest = scale > largest ? scale : largest;
          checked++;
        end
      end
      $display("[%s] symbol %0d against symbol %0d: scale %f to %f, %0d of %0d LLRs outside the allowance, smallest margin %f",
               test_name, record, reference, smallest, largest, outside, checked, -worst);
    end
  endtask

  // Run one vector set
  task automatic run_test(input string name);
    string symbols_path;
    string expect_path;
    int    limit;
    int    latency;

    test_name = name;
    symbols_path = $sformatf("tests/cases/lane_%s_symbols.hex", name);
    expect_path = $sformatf("tests/cases/lane_%s_expect.hex", name);
    for (int line = 0; line < LINES; line++) begin
      symbol_lines[line] = '0;
      expect_lines[line] = '0;
    end
    $readmemh(symbols_path, symbol_lines);
    $readmemh(expect_path, expect_lines);
    records = 0;
    while (records < RECORDS && symbol_lines[records*RECORD_LINES][127:120] == 8'ha5) begin
      records++;
    end
    $display("[%s] %0d symbols from %s", name, records, symbols_path);

    for (int record = 0; record < RECORDS; record++) begin
      pilot_seen[record][0] = 1'b0;
      pilot_seen[record][1] = 1'b0;
      beats_seen[record][0] = 0;
      beats_seen[record][1] = 0;
      done_count[record] = 0;
      last_llr_cycle[record] = -1;
      last_pair_cycle[record] = -1;
    end
    for (int channel = 0; channel < 16; channel++) begin
      channel_busy[channel] = 1'b0;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_busy[slot] = 1'b0;
    end
    slots_used = 0;
    peak_slots = 0;
    peak_clean_slots = 0;
    train_queue.delete();
    data_queue.delete();
    for (int lane = 0; lane < 2; lane++) begin
      pilot_order[lane].delete();
      output_order[lane].delete();
      train_waiting[lane].delete();
      data_waiting[lane].delete();
      fifo_count[lane] = 0;
      train_issue_seen[lane] = 1'b0;
      data_issue_seen[lane] = 1'b0;
    end
    next_record = 0;
    current = -1;
    pair_index = 0;
    gap_left = -1;
    input_done = 1'b0;
    train_slot_busy = 1'b0;
    data_slot_busy = 1'b0;
    stall_until = 0;
    decide_cycle = -1;
    choke = 0;
    ready_lfsr = 16'hace1;
    passes_done = 0;
    passes_total = 0;
    worst_latency = 0;
    worst_any_latency = 0;
    worst_issue = 0;
    worst_backlog = 0;
    measured = 0;
    urgent_held = 0;

    // Reset both lanes
    rst_n = 1'b0;
    arr_valid = 1'b0;
    start_train = 1'b0;
    start_data = 1'b0;
    out_space[0] = 6'(FIFO_DEPTH);
    out_space[1] = 6'(FIFO_DEPTH);
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    cycle = 0;
    limit = 3000;
    for (int record = 0; record < records; record++) begin
      limit += 60 + field(record, 47, 16) + field(record, 70, 16);
    end
    stalled = new[limit + 1];
    backlog_dirty = 1'b0;
    // Inputs change at the falling edge and outputs are read a quarter period later.
    while (!(input_done && current < 0 && passes_done == passes_total) && cycle < limit) begin
      @(negedge clk);
      cycle++;
      out_space[0] = 6'(FIFO_DEPTH - fifo_count[0]);
      out_space[1] = 6'(FIFO_DEPTH - fifo_count[1]);
      drive_arrival();
      note_arrival();
      schedule();
      decide_valid = (cycle == decide_cycle);
      decide_flag = (cycle == decide_cycle) ? decide_value : 1'bx;
      #(period_ns / 4.0);
      observe();
      drain();
      // Count cycles in which an urgent training pass waits behind the pilots of a data pass
      if (u_lane0.u_sched.pilot_now && u_lane0.u_sched.train_active && u_lane0.u_sched.train_urgent) begin
        urgent_held++;
      end
      if (current >= 0 && pair_index == 0 && (current % 16) == 0) begin
        $display("[%s] cycle %0d: symbol %0d of %0d, %0d passes done, %0d errors", name, cycle, current, records,
                 passes_done, errors);
      end
    end

    if (cycle >= limit) begin
      fail($sformatf("watchdog: %0d of %0d passes done after %0d cycles", passes_done, passes_total, cycle));
    end

    // Latency from the last pair in to the last LLR out
    for (int record = 0; record < records; record++) begin
      if (field(record, 4, 2) == 3) begin
        if (last_llr_cycle[record] < 0) begin
          fail($sformatf("symbol %0d produced no last LLR", record));
          continue;
        end
        latency = last_llr_cycle[record] - last_pair_cycle[record];
        if ($test$plusargs("verbose")) begin
          $display("[%s] symbol %0d channel %0d: last pair %0d, start %0d, issued %0d, last LLR %0d, latency %0d", name, record,
                   field(record, 0, 4), last_pair_cycle[record], start_cycle[record], issued_cycle[record],
                   last_llr_cycle[record], latency);
        end
        if (latency > worst_any_latency) begin
          worst_any_latency = latency;
        end
        for (int moment = first_pair_cycle[record]; moment <= last_llr_cycle[record]; moment++) begin
          tainted[record] |= stalled[moment];
        end
        if (!tainted[record]) begin
          measured++;
          if (latency > worst_latency) begin
            worst_latency = latency;
          end
        end
      end
    end
    $display("[%s] latency, last pair in to last LLR out: worst %0d cycles over %0d symbols without back-pressure (bound %0d), %0d with it",
             name, worst_latency, measured, BOUND, worst_any_latency);
    $display("[%s] data pass issue, start to last tone: worst %0d cycles without back-pressure; deepest data queue %0d",
             name, worst_issue, worst_backlog);
    if (worst_latency > BOUND) begin
      fail($sformatf("latency %0d exceeds %0d", worst_latency, BOUND));
    end
    $display("[%s] residual slots held at once: at most %0d without back-pressure (limit %0d), %0d with it", name,
             peak_clean_slots, CLEAN_SLOTS, peak_slots);
    if (peak_clean_slots > CLEAN_SLOTS) begin
      fail($sformatf("%0d residual slots held at once without back-pressure", peak_clean_slots));
    end
    $display("[%s] urgent training passes held behind pilots: %0d cycles", name, urgent_held);
    if (name == "urgent" && urgent_held == 0) begin
      fail("no urgent training pass met the pilots of a data pass");
    end
    check_scaling();
    $display("[%s] %0d passes done in %0d cycles, %0d errors", name, passes_done, cycle, errors);
    repeat (10) @(posedge clk);
  endtask

  // Tests
  initial begin
    string test;

    rst_n = 1'b0;
    arr_valid = 1'b0;
    decide_valid = 1'b0;
    decide_flag = 1'bx;
    start_train = 1'b0;
    start_data = 1'b0;
    out_space[0] = 6'(FIFO_DEPTH);
    out_space[1] = 6'(FIFO_DEPTH);
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    if (test == "single" || test == "all") begin
      run_test("single");
    end
    if (test == "multi" || test == "all") begin
      run_test("multi");
    end
    if (test == "choke" || test == "all") begin
      run_test("choke");
    end
    if (test == "interleaved" || test == "all") begin
      run_test("interleaved");
    end
    if (test == "urgent" || test == "all") begin
      run_test("urgent");
    end
    if (test == "scaling" || test == "all") begin
      run_test("scaling");
    end
    conclude();
    $finish;
  end

  task automatic conclude();
    $display("lane testbench: %0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
  endtask

endmodule
