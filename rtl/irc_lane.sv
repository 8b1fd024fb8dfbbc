// Receiver lane

module irc_lane #(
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

    input  logic        start_train,
    input  logic        start_data,
    input  logic [3:0]  pass_channel,
    input  logic [1:0]  pass_kind,
    input  logic [1:0]  pass_scheme,
    input  logic [7:0]  pass_symbol,
    input  logic        pass_flag,
    input  logic        pass_raw,
    input  logic [20:0] pass_beta,
    input  logic [2:0]  pass_forget,
    input  logic [3:0]  pass_llr_shift,
    input  logic [1:0]  pass_slot,

    output logic        train_issued,
    output logic        data_issued,
    output logic        train_done,
    output logic        data_done,
    output logic [25:0] ltf2_sum,

    output logic        out_valid,
    output logic [23:0] out_llr,
    output logic [3:0]  out_channel,
    output logic [1:0]  out_scheme,
    output logic [7:0]  out_symbol,
    output logic        out_last,
    input  logic [5:0]  out_space
);

  localparam int COV_SIDE = 97;
  localparam int WEIGHT_SIDE = 43;
  localparam int COMBINER_SIDE = 3;

  // Pass scheduler
  logic             read_sym;
  logic             read_cov;
  logic             read_chan;
  logic [9:0]       read_addr;
  logic             pass_free;
  logic             ltf2_room;
  logic [21:0]      pilot_peak;
  logic             s1_train_valid;
  logic             s1_data_valid;
  logic [1:0]       s1_kind;
  logic [3:0]       s1_channel;
  logic [1:0]       s1_nearest;
  logic [1:0]       s1_slot;
  logic             s2_train_valid;
  logic [1:0]       s2_kind;
  logic [3:0]       s2_channel;
  logic [5:0]       s2_pair;
  logic             s2_last;
  logic             s2_tag;
  logic             cov_valid;
  logic             cov_train;
  logic [1:0][3:0]  context_channel;
  logic [1:0][1:0]  context_scheme;
  logic [1:0][7:0]  context_symbol;
  logic [1:0]       context_raw;
  logic [1:0]       context_flag;
  logic [1:0]       context_write;
  logic [1:0][4:0]  context_old_exponent;
  logic [1:0][4:0]  context_exponent;
  logic [1:0][20:0] context_beta;
  logic [1:0][2:0]  context_forget;
  logic [1:0][3:0]  context_llr_shift;
  logic             ltf_written;
  logic             ltf_stats;
  logic [21:0]      ltf_peak;

  logic             cov_out_valid;
  logic [63:0]      cov_out_fields;
  logic             cov_out_write;
  logic [COV_SIDE-1:0] cov_out_side;
  logic             cov_out_train;
  logic             cov_out_last;
  logic             cov_out_tag;
  logic [3:0]       cov_out_channel;
  logic [5:0]       cov_out_pair;
  logic [39:0]      cov_out_y;
  logic [43:0]      cov_out_h;
  logic [63:0]      weight_h;

  irc_pass_sched #(
      .LANE(LANE)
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
      .pass_flag           (pass_flag),
      .pass_raw            (pass_raw),
      .pass_beta           (pass_beta),
      .pass_forget         (pass_forget),
      .pass_llr_shift      (pass_llr_shift),
      .pass_slot           (pass_slot),
      .train_issued        (train_issued),
      .data_issued         (data_issued),
      .train_done          (train_done),
      .data_done           (data_done),
      .out_space           (out_space),
      .pass_free           (pass_free),
      .ltf2_room           (ltf2_room),
      .pilot_peak          (pilot_peak),
      .read_sym            (read_sym),
      .read_cov            (read_cov),
      .read_chan           (read_chan),
      .read_addr           (read_addr),
      .s1_train_valid      (s1_train_valid),
      .s1_data_valid       (s1_data_valid),
      .s1_kind             (s1_kind),
      .s1_channel          (s1_channel),
      .s1_nearest          (s1_nearest),
      .s1_slot             (s1_slot),
      .s2_train_valid      (s2_train_valid),
      .s2_kind             (s2_kind),
      .s2_channel          (s2_channel),
      .s2_pair             (s2_pair),
      .s2_last             (s2_last),
      .s2_tag              (s2_tag),
      .cov_valid           (cov_valid),
      .cov_train           (cov_train),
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

  // Symbol buffer
  logic [31:0] sym_lo_data;
  logic [31:0] sym_hi_data;
  logic [39:0] tone_data;

  irc_sram_dp1024x32 u_sym_lo (
      .clk    (clk),
      .scan_en(scan_en),
      .wr_en  (arr_valid),
      .wr_addr({arr_channel, arr_pair}),
      .wr_data(arr_tone[31:0]),
      .rd_en  (read_sym),
      .rd_addr(read_addr),
      .rd_data(sym_lo_data)
  );

  irc_sram_dp1024x32 u_sym_hi (
      .clk    (clk),
      .scan_en(scan_en),
      .wr_en  (arr_valid),
      .wr_addr({arr_channel, arr_pair}),
      .wr_data({24'd0, arr_tone[39:32]}),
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

  irc_sram_dp1024x32 u_cov_lo (
      .clk    (clk),
      .scan_en(scan_en),
      .wr_en  (cov_write_en),
      .wr_addr({cov_out_channel, cov_out_pair}),
      .wr_data(cov_out_fields[31:0]),
      .rd_en  (read_cov),
      .rd_addr(read_addr),
      .rd_data(cov_lo_data)
  );

  irc_sram_dp1024x32 u_cov_hi (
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
  logic        chan_en;
  logic        chan_write;
  logic [9:0]  chan_addr;
  logic [63:0] chan_wr_data;
  logic [63:0] chan_rd_data;

  irc_sram_sp1024x64 u_chan (
      .clk    (clk),
      .scan_en(scan_en),
      .en     (chan_en),
      .write  (chan_write),
      .addr   (chan_addr),
      .wr_data(chan_wr_data),
      .rd_data(chan_rd_data)
  );

  // Arrival, residuals and training arithmetic
  logic [47:0] residual;
  logic [63:0] train_fields;
  logic [3:0]  train_channel;
  logic [5:0]  train_pair;
  logic        train_last;

  irc_chan_est #(
      .LANE(LANE)
  ) u_chan_est (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .arr_valid       (arr_valid),
      .arr_channel     (arr_channel),
      .arr_pair        (arr_pair),
      .arr_kind        (arr_kind),
      .arr_tone        (arr_tone),
      .arr_pilot_signs (arr_pilot_signs),
      .arr_slot        (arr_slot),
      .pil_valid       (pil_valid),
      .pil_channel     (pil_channel),
      .pil_energy      (pil_energy),
      .chan_en         (chan_en),
      .chan_write      (chan_write),
      .chan_addr       (chan_addr),
      .chan_wr_data    (chan_wr_data),
      .chan_rd_data    (chan_rd_data),
      .pass_read       (read_chan),
      .pass_addr       (read_addr),
      .pass_free       (pass_free),
      .ltf2_room       (ltf2_room),
      .residual_valid  (s1_data_valid),
      .residual_slot   (s1_slot),
      .residual_index  (s1_nearest),
      .residual        (residual),
      .peak_slot       (pass_slot),
      .pilot_peak      (pilot_peak),
      .s1_train_valid  (s1_train_valid),
      .s1_kind         (s1_kind),
      .s2_train_valid  (s2_train_valid),
      .s2_kind         (s2_kind),
      .s2_channel      (s2_channel),
      .s2_pair         (s2_pair),
      .s2_last         (s2_last),
      .tone_data       (tone_data),
      .scratch_data    (stored),
      .train_fields    (train_fields),
      .train_channel   (train_channel),
      .train_pair      (train_pair),
      .train_last      (train_last),
      .ltf_written     (ltf_written),
      .ltf_stats       (ltf_stats),
      .ltf2_sum        (ltf2_sum),
      .ltf_peak        (ltf_peak)
  );

  // Covariance update, shared with the training writes
  //
  // The weights read only the low 11 bits of each part of h, so only those ride along.
  logic [COV_SIDE-1:0] cov_in_side;
  logic [63:0]         cov_in_stored;
  logic [43:0]         h_parts;

  assign cov_in_stored = cov_train ? train_fields : stored;
  assign h_parts = {chan_rd_data[48+:11], chan_rd_data[32+:11], chan_rd_data[16+:11], chan_rd_data[0+:11]};

  always_comb begin
    if (cov_train) begin
      cov_in_side = {1'b1, train_last, 1'b0, train_channel, train_pair, tone_data, h_parts};
    end else begin
      cov_in_side = {1'b0, s2_last, s2_tag, s2_channel, s2_pair, tone_data, h_parts};
    end
  end

  irc_cov_est #(
      .SIDE_WIDTH(COV_SIDE)
  ) u_cov (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .in_valid       (cov_valid),
      .in_raw         (context_raw[s2_tag]),
      .in_flag        (context_flag[s2_tag]),
      .in_write       (~cov_train & context_write[s2_tag]),
      .in_old_exponent(context_old_exponent[s2_tag]),
      .in_exponent    (context_exponent[s2_tag]),
      .in_beta        (context_beta[s2_tag]),
      .in_forget      (context_forget[s2_tag]),
      .in_stored      (cov_in_stored),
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
