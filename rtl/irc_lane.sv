// Receiver lane

module irc_lane #(
    parameter int LANE = 0,
    parameter int CHANNELS = 16,
    localparam int CHANNEL_BITS = $clog2(CHANNELS)
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,

    input  logic                    arr_valid,
    input  logic [CHANNEL_BITS-1:0] arr_channel,
    input  logic [5:0]              arr_pair,
    input  logic [39:0]             arr_tone,
    input  logic [3:0]              arr_pilot_signs,

    output logic                    pil_valid,
    output logic [24:0]             pil_energy,
    input  logic                    decide_valid,
    input  logic                    decide_flag,

    input  logic                    start_train,
    input  logic                    start_data,
    input  logic [CHANNEL_BITS-1:0] pass_channel,
    input  logic [1:0]              pass_kind,
    input  logic [1:0]              pass_scheme,
    input  logic [7:0]              pass_symbol,
    input  logic                    pass_raw,
    input  logic [20:0]             pass_beta,
    input  logic [2:0]              pass_forget,
    input  logic [3:0]              pass_llr_shift,

    output logic                    train_issued,
    output logic                    data_issued,
    output logic                    train_done,
    output logic                    data_done,
    output logic [25:0]             ltf2_sum,

    output logic                    out_valid,
    output logic [23:0]             out_llr,
    output logic [CHANNEL_BITS-1:0] out_channel,
    output logic [1:0]              out_scheme,
    output logic [7:0]              out_symbol,
    output logic                    out_last,
    input  logic [5:0]              out_space
);

  localparam int ADDRESS_BITS = CHANNEL_BITS + 6;
  localparam int COV_SIDE = 3 + CHANNEL_BITS + 6 + 40 + 44;
  localparam int WEIGHT_SIDE = 43;
  localparam int COMBINER_SIDE = 3;

  // Pass scheduler
  logic                         read_sym;
  logic                         read_cov;
  logic [ADDRESS_BITS-1:0]      read_addr;
  logic [21:0]                  pilot_peak;
  logic                         s2_pilot;
  logic                         s2_data_valid;
  logic                         s2_train_valid;
  logic [1:0]                   s2_kind;
  logic [CHANNEL_BITS-1:0]      s2_channel;
  logic [5:0]                   s2_pair;
  logic                         s2_last;
  logic                         s2_tag;
  logic [1:0]                   s2_nearest;
  logic [1:0][CHANNEL_BITS-1:0] context_channel;
  logic [1:0][1:0]              context_scheme;
  logic [1:0][7:0]              context_symbol;
  logic [1:0]                   context_raw;
  logic [1:0]                   context_flag;
  logic [1:0]                   context_write;
  logic [1:0][4:0]              context_old_exponent;
  logic [1:0][4:0]              context_exponent;
  logic [1:0][20:0]             context_beta;
  logic [1:0][2:0]              context_forget;
  logic [1:0][3:0]              context_llr_shift;
  logic                         ltf_written;
  logic                         ltf_stats;
  logic [21:0]                  ltf_peak;

  logic                    cov_out_valid;
  logic [63:0]             cov_out_fields;
  logic                    cov_out_write;
  logic [COV_SIDE-1:0]     cov_out_side;
  logic                    cov_out_train;
  logic                    cov_out_last;
  logic                    cov_out_tag;
  logic [CHANNEL_BITS-1:0] cov_out_channel;
  logic [5:0]              cov_out_pair;
  logic [39:0]             cov_out_y;
  logic [43:0]             cov_out_h;
  logic [63:0]             weight_h;

  irc_pass_sched #(
      .LANE(LANE),
      .CHANNELS(CHANNELS)
  ) u_sched (
      .clk                 (clk),
      .rst_n               (rst_n),
      .scan_en             (scan_en),
      .start_train         (start_train),
      .start_data          (start_data),
      .pass_channel        (pass_channel),
      .pass_kind           (pass_kind),
      .pass_scheme         (pass_scheme),
      .pass_symbol         (pass_symbol),
      .pass_raw            (pass_raw),
      .pass_beta           (pass_beta),
      .pass_forget         (pass_forget),
      .pass_llr_shift      (pass_llr_shift),
      .train_issued        (train_issued),
      .data_issued         (data_issued),
      .train_done          (train_done),
      .data_done           (data_done),
      .out_space           (out_space),
      .pil_valid           (pil_valid),
      .pilot_peak          (pilot_peak),
      .decide_valid        (decide_valid),
      .decide_flag         (decide_flag),
      .read_sym            (read_sym),
      .read_cov            (read_cov),
      .read_addr           (read_addr),
      .s2_pilot            (s2_pilot),
      .s2_data_valid       (s2_data_valid),
      .s2_train_valid      (s2_train_valid),
      .s2_kind             (s2_kind),
      .s2_channel          (s2_channel),
      .s2_pair             (s2_pair),
      .s2_last             (s2_last),
      .s2_tag              (s2_tag),
      .s2_nearest          (s2_nearest),
      .context_channel     (context_channel),
      .context_scheme      (context_scheme),
      .context_symbol      (context_symbol),
      .context_raw         (context_raw),
      .context_flag        (context_flag),
      .context_write       (context_write),
      .context_old_exponent(context_old_exponent),
      .context_exponent    (context_exponent),
      .context_beta        (context_beta),
      .context_forget      (context_forget),
      .context_llr_shift   (context_llr_shift),
      .cov_out_valid       (cov_out_valid),
      .cov_out_train       (cov_out_train),
      .cov_out_last        (cov_out_last),
      .cov_out_tag         (cov_out_tag),
      .cov_out_pair        (cov_out_pair),
      .cov_out_fields      (cov_out_fields),
      .llr_push            (out_valid),
      .llr_last            (out_last),
      .ltf_written         (ltf_written),
      .ltf_stats           (ltf_stats),
      .ltf_peak            (ltf_peak)
  );

  // Symbol buffer, with each pilot's polarity in bit 8 of the upper word
  logic [1:0]  arrival_index;
  logic        arrival_sign;
  logic [31:0] sym_lo_data;
  logic [31:0] sym_hi_data;
  logic [39:0] tone_data;

  irc_pilot_map #(
      .LANE(LANE)
  ) u_arrival_map (
      .pair       (arr_pair),
      .pilot      (),
      .pilot_index(arrival_index),
      .nearest    (),
      .next_data  ()
  );

  assign arrival_sign = arr_pilot_signs[arrival_index];

  irc_sram_dp u_sym_lo (
      .clk    (clk),
      .scan_en(scan_en),
      .wr_en  (arr_valid),
      .wr_addr({arr_channel, arr_pair}),
      .wr_data(arr_tone[31:0]),
      .rd_en  (read_sym),
      .rd_addr(read_addr),
      .rd_data(sym_lo_data)
  );

  irc_sram_dp u_sym_hi (
      .clk    (clk),
      .scan_en(scan_en),
      .wr_en  (arr_valid),
      .wr_addr({arr_channel, arr_pair}),
      .wr_data({23'd0, arrival_sign, arr_tone[39:32]}),
      .rd_en  (read_sym),
      .rd_addr(read_addr),
      .rd_data(sym_hi_data)
  );

  assign tone_data = {sym_hi_data[7:0], sym_lo_data};

  // Covariance
  logic        cov_write_en;
  logic [31:0] cov_lo_data;
  logic [31:0] cov_hi_data;
  logic [63:0] stored;

  assign cov_write_en = cov_out_valid & (cov_out_train | cov_out_write);

  irc_sram_dp u_cov_lo (
      .clk    (clk),
      .scan_en(scan_en),
      .wr_en  (cov_write_en),
      .wr_addr({cov_out_channel, cov_out_pair}),
      .wr_data(cov_out_fields[31:0]),
      .rd_en  (read_cov),
      .rd_addr(read_addr),
      .rd_data(cov_lo_data)
  );

  irc_sram_dp u_cov_hi (
      .clk    (clk),
      .scan_en(scan_en),
      .wr_en  (cov_write_en),
      .wr_addr({cov_out_channel, cov_out_pair}),
      .wr_data(cov_out_fields[63:32]),
      .rd_en  (read_cov),
      .rd_addr(read_addr),
      .rd_data(cov_hi_data)
  );

  assign stored = {cov_hi_data, cov_lo_data};

  // Channel estimates
  logic                    chan_en;
  logic                    chan_write;
  logic [ADDRESS_BITS-1:0] chan_addr;
  logic [63:0]             chan_wr_data;
  logic [63:0]             chan_rd_data;

  irc_sram_sp u_chan (
      .clk    (clk),
      .scan_en(scan_en),
      .en     (chan_en),
      .write  (chan_write),
      .addr   (chan_addr),
      .wr_data(chan_wr_data),
      .rd_data(chan_rd_data)
  );

  // Delay line from stage 3 to the covariance input at stage 9
  //
  // The data tones wait here for the collision decision of their pass, which their pilots make at its head.
  // Pilots leave after stage 4, where their residual is formed, and the nearest pilot is last read at stage 8.
  localparam int FIRST = 3;
  localparam int LAST = 9;

  logic [LAST:FIRST]                   line_valid;
  logic [LAST:FIRST]                   line_train;
  logic [LAST:FIRST]                   line_last;
  logic [LAST:FIRST]                   line_tag;
  logic [LAST:FIRST][CHANNEL_BITS-1:0] line_channel;
  logic [LAST:FIRST][5:0]              line_pair;
  logic [FIRST+1:FIRST][39:0]          line_tone;
  logic [LAST-1:FIRST][1:0]            line_nearest;
  logic [FIRST+1:FIRST]                line_pilot;
  logic [FIRST+1:FIRST]                line_sign;
  logic [63:0]                         line_fields;
  logic [63:0]                         s3_fields;
  logic                                s2_valid;
  logic [LAST:FIRST]                   line_enable;
  logic [LAST:FIRST]                   line_clock;

  assign s2_valid = s2_pilot | s2_data_valid | s2_train_valid;
  assign line_enable[FIRST] = s2_valid;
  assign line_enable[FIRST+1] = line_valid[FIRST];
  assign line_enable[FIRST+2] = line_valid[FIRST+1] & ~line_pilot[FIRST+1];

  for (genvar stage = FIRST + 3; stage <= LAST; stage++) begin : gen_enable
    assign line_enable[stage] = line_valid[stage-1];
  end

  for (genvar stage = FIRST; stage <= LAST; stage++) begin : gen_line
    irc_clock_gate u_gate (
        .clk    (clk),
        .enable (line_enable[stage]),
        .scan_en(scan_en),
        .gclk   (line_clock[stage])
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        line_valid[stage] <= 1'b0;
      end else begin
        line_valid[stage] <= line_enable[stage];
      end
    end
  end

  // Take the tone and its tags at stage 3
  always_ff @(posedge line_clock[FIRST]) begin
    line_train[FIRST] <= s2_train_valid;
    line_last[FIRST] <= s2_last;
    line_tag[FIRST] <= s2_tag;
    line_channel[FIRST] <= s2_channel;
    line_pair[FIRST] <= s2_pair;
    line_tone[FIRST] <= tone_data;
    line_nearest[FIRST] <= s2_nearest;
    line_pilot[FIRST] <= s2_pilot;
    line_sign[FIRST] <= sym_hi_data[8];
  end

  // Shift the tags of the later stages
  for (genvar stage = FIRST + 1; stage <= LAST; stage++) begin : gen_shift
    always_ff @(posedge line_clock[stage]) begin
      line_train[stage] <= line_train[stage-1];
      line_last[stage] <= line_last[stage-1];
      line_tag[stage] <= line_tag[stage-1];
      line_channel[stage] <= line_channel[stage-1];
      line_pair[stage] <= line_pair[stage-1];
    end

    if (stage < LAST) begin : gen_nearest
      always_ff @(posedge line_clock[stage]) begin
        line_nearest[stage] <= line_nearest[stage-1];
      end
    end

    if (stage == FIRST + 1) begin : gen_pilot
      always_ff @(posedge line_clock[stage]) begin
        line_pilot[stage] <= line_pilot[stage-1];
        line_sign[stage] <= line_sign[stage-1];
        line_tone[stage] <= line_tone[stage-1];
        line_fields <= s3_fields;
      end
    end
  end

  // Wide words of stages 5 to 8
  //
  // Tone, fields and h skip the registers of stages 5 to 8. The word that enters stage 5 is written into the entry under
  // the pointer, and stage 9 reads that entry when the pointer comes round again. The pointer must turn at every edge,
  // valid or not, because the line never stalls and a word reaches stage 9 exactly four edges after stage 5. Scan shift
  // and capture can leave the pointer in any state, so a one comes in only behind three zeros, which brings any state
  // back to one-hot within four edges.
  localparam int ENTRIES = LAST - FIRST - 2;
  localparam int WORD = 40 + 64 + 44;

  logic [ENTRIES-1:0]           line_pointer;
  logic [WORD-1:0]              line_word;
  logic [ENTRIES-1:0][WORD-1:0] line_entry;
  logic [WORD-1:0]              line_selected;
  logic [39:0]                  line_tone_out;
  logic [63:0]                  line_fields_out;
  logic [43:0]                  line_h_out;

  // The weights read only the low 11 bits of each part of h, so only those ride along.
  assign line_word = {line_tone[FIRST+1], line_fields,
                      chan_rd_data[48+:11], chan_rd_data[32+:11], chan_rd_data[16+:11], chan_rd_data[0+:11]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_pointer <= ENTRIES'(1);
    end else begin
      line_pointer <= {line_pointer[ENTRIES-2:0], ~|line_pointer[ENTRIES-2:0]};
    end
  end

  // Check that the pointer stays one-hot
  assert property (@(posedge clk) disable iff (!rst_n) $onehot(line_pointer))
    else $error("delay line pointer %b not one-hot", $sampled(line_pointer));

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_line_entry
    logic            entry_clock;
    logic [WORD-1:0] entry_word;

    irc_clock_gate u_gate (
        .clk    (clk),
        .enable (line_enable[FIRST+2] & line_pointer[entry]),
        .scan_en(scan_en),
        .gclk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_word <= line_word;
    end

    // Select only when stage 9 loads, so that the select stays still while the line is empty.
    assign line_entry[entry] = entry_word & {WORD{line_pointer[entry] & line_enable[LAST]}};
  end

  // Select the entry that stage 5 wrote four edges ago
  always_comb begin
    line_selected = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      line_selected = line_selected | line_entry[entry];
    end
  end

  // Check that stage 9 takes the word that entered stage 5 four edges before
  assert property (@(posedge clk) disable iff (!rst_n) line_enable[LAST] |-> line_selected === $past(line_word, ENTRIES))
    else $error("delay line word at stage 9 differs from the word written four edges before");

  // Take the word at stage 9
  always_ff @(posedge line_clock[LAST]) begin
    line_tone_out <= line_selected[WORD-1-:40];
    line_fields_out <= line_selected[44+:64];
    line_h_out <= line_selected[43:0];
  end

  // Pilot residuals at stage 4, data residuals looked up at stage 8, training arithmetic at stage 2
  logic [47:0] residual;

  irc_chan_est #(
      .LANE(LANE),
      .CHANNELS(CHANNELS)
  ) u_chan_est (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .p4_valid        (line_valid[FIRST+1] & line_pilot[FIRST+1]),
      .p4_index        (line_nearest[FIRST+1]),
      .p4_tag          (line_tag[FIRST+1]),
      .p4_tone         (line_tone[FIRST+1]),
      .p4_sign         (line_sign[FIRST+1]),
      .pil_valid       (pil_valid),
      .pil_energy      (pil_energy),
      .pilot_peak      (pilot_peak),
      .chan_en         (chan_en),
      .chan_write      (chan_write),
      .chan_addr       (chan_addr),
      .chan_wr_data    (chan_wr_data),
      .chan_rd_data    (chan_rd_data),
      .residual_valid  (line_valid[LAST-1] & ~line_train[LAST-1]),
      .residual_tag    (line_tag[LAST-1]),
      .residual_index  (line_nearest[LAST-1]),
      .residual        (residual),
      .s2_read         (s2_pilot | s2_data_valid),
      .s2_data_valid   (s2_data_valid),
      .s2_train_valid  (s2_train_valid),
      .s2_kind         (s2_kind),
      .s2_channel      (s2_channel),
      .s2_pair         (s2_pair),
      .s2_last         (s2_last),
      .tone_data       (tone_data),
      .scratch_data    (stored),
      .fields          (s3_fields),
      .ltf_written     (ltf_written),
      .ltf_stats       (ltf_stats),
      .ltf2_sum        (ltf2_sum),
      .ltf_peak        (ltf_peak)
  );

  // Covariance update, shared with the training writes
  logic                cov_valid;
  logic                cov_train;
  logic                cov_tag;
  logic [COV_SIDE-1:0] cov_in_side;

  assign cov_valid = line_valid[LAST];
  assign cov_train = line_train[LAST];
  assign cov_tag = line_tag[LAST];
  assign cov_in_side = {cov_train, line_last[LAST], cov_tag, line_channel[LAST], line_pair[LAST], line_tone_out, line_h_out};

  irc_cov_est #(
      .SIDE_WIDTH(COV_SIDE)
  ) u_cov (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .in_valid       (cov_valid),
      .in_raw         (context_raw[cov_tag]),
      .in_flag        (context_flag[cov_tag]),
      .in_write       (~cov_train & context_write[cov_tag]),
      .in_old_exponent(context_old_exponent[cov_tag]),
      .in_exponent    (context_exponent[cov_tag]),
      .in_beta        (context_beta[cov_tag]),
      .in_forget      (context_forget[cov_tag]),
      .in_stored      (line_fields_out),
      .in_residual    (residual),
      .in_side        (cov_in_side),
      .out_valid      (cov_out_valid),
      .out_fields     (cov_out_fields),
      .out_write      (cov_out_write),
      .out_side       (cov_out_side)
  );

  assign {cov_out_train, cov_out_last, cov_out_tag, cov_out_channel, cov_out_pair, cov_out_y, cov_out_h} = cov_out_side;

  for (genvar part = 0; part < 4; part++) begin : gen_h
    assign weight_h[16*part+:16] = 16'(signed'(cov_out_h[11*part+:11]));
  end

  // Weights and reciprocal
  logic                   weight_valid;
  logic [63:0]            weight_g;
  logic [26:0]            weight_s;
  logic [3:0]             weight_q;
  logic [15:0]            weight_recip;
  logic [4:0]             weight_det_exp;
  logic [WEIGHT_SIDE-1:0] weight_side;
  logic                   weight_train;
  logic                   weight_last;
  logic                   weight_tag;
  logic [39:0]            weight_y;

  // Training tones ride through to the end, so the unit valids stay straight from flops.
  irc_weight #(
      .SIDE_WIDTH(WEIGHT_SIDE)
  ) u_weight (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .in_valid   (cov_out_valid),
      .in_fields  (cov_out_fields),
      .in_exponent(context_exponent[cov_out_tag]),
      .in_beta    (context_beta[cov_out_tag]),
      .in_h       (weight_h),
      .in_side    ({cov_out_train, cov_out_last, cov_out_tag, cov_out_y}),
      .out_valid  (weight_valid),
      .out_g      (weight_g),
      .out_s      (weight_s),
      .out_q      (weight_q),
      .out_recip  (weight_recip),
      .out_det_exp(weight_det_exp),
      .out_side   (weight_side)
  );

  assign {weight_train, weight_last, weight_tag, weight_y} = weight_side;

  // Combiner and demapper
  logic                     combiner_valid;
  logic [COMBINER_SIDE-1:0] combiner_side;
  logic                     combiner_train;
  logic                     combiner_tag;

  irc_combiner #(
      .SIDE_WIDTH(COMBINER_SIDE)
  ) u_combiner (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .in_valid    (weight_valid),
      .in_g        (weight_g),
      .in_s        (weight_s),
      .in_q        (weight_q),
      .in_recip    (weight_recip),
      .in_det_exp  (weight_det_exp),
      .in_y        (weight_y),
      .in_scheme   (context_scheme[weight_tag]),
      .in_llr_shift(context_llr_shift[weight_tag]),
      .in_exponent (context_exponent[weight_tag]),
      .in_side     ({weight_train, weight_last, weight_tag}),
      .out_valid   (combiner_valid),
      .out_llr     (out_llr),
      .out_side    (combiner_side)
  );

  assign {combiner_train, out_last, combiner_tag} = combiner_side;

  // LLRs
  assign out_valid = combiner_valid & ~combiner_train;
  assign out_channel = context_channel[combiner_tag];
  assign out_scheme = context_scheme[combiner_tag];
  assign out_symbol = context_symbol[combiner_tag];

endmodule
