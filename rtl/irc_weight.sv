// MMSE-IRC weights and reciprocal

module irc_weight #(
    parameter int SIDE_WIDTH = 1
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic                  in_valid,
    input  logic [63:0]           in_fields,
    input  logic [4:0]            in_exponent,
    input  logic [20:0]           in_beta,
    input  logic [63:0]           in_h,
    input  logic [SIDE_WIDTH-1:0] in_side,
    output logic                  out_valid,
    output logic [63:0]           out_g,
    output logic [26:0]           out_s,
    output logic [3:0]            out_q,
    output logic [15:0]           out_recip,
    output logic [4:0]            out_det_exp,
    output logic [SIDE_WIDTH-1:0] out_side
);

  localparam int LATENCY = 7;

  // Generate the 64 seeds from their formula, 2^22 / (64.5 + i) rounded
  function automatic logic [64*16-1:0] seed_table();
    for (int index = 0; index < 64; index++) begin
      seed_table[16*index+:16] = 16'(((1 << 24) / (129 + 2 * index) + 1) >> 1);
    end
  endfunction

  localparam logic [64*16-1:0] SEEDS = seed_table();

  // Find the highest set bit
  function automatic logic [4:0] top_bit(input logic [31:0] value);
    top_bit = '0;
    for (int index = 1; index < 32; index++) begin
      if (value[index]) begin
        top_bit = 5'(index);
      end
    end
  endfunction

  // Shift the valid bits
  logic [LATENCY:1] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LATENCY-1:1], in_valid};
    end
  end

  assign out_valid = stage_valid[LATENCY];

  // Gate the stage clocks
  logic [LATENCY:1] stage_enable;
  logic [LATENCY:1] stage_clock;

  assign stage_enable = {stage_valid[LATENCY-1:1], in_valid};

  for (genvar stage = 1; stage <= LATENCY; stage++) begin : gen_gate
    irc_clock_gate u_gate (
        .clk    (clk),
        .enable (stage_enable[stage]),
        .scan_en(scan_en),
        .gclk   (stage_clock[stage])
    );
  end

  // Unpack the inputs
  logic signed [15:0] f11;
  logic signed [15:0] f22;
  logic signed [15:0] f12_re;
  logic signed [15:0] f12_im;
  logic signed [10:0] h [4];

  assign f11 = in_fields[15:0];
  assign f22 = in_fields[31:16];
  assign f12_re = in_fields[47:32];
  assign f12_im = in_fields[63:48];

  for (genvar index = 0; index < 4; index++) begin : gen_unpack
    assign h[index] = in_h[16*index+:11];
  end

  // Multiply out the determinant terms
  logic signed [31:0] diagonal_product;
  logic signed [32:0] cross_power;

  assign diagonal_product = f11 * f22;
  assign cross_power = f12_re * f12_re + f12_im * f12_im;

  // Form the load operand of the floor
  // The exponent stays within 0 to 7, so only its low three bits are read. A negative operand gives
  // a floor below 1, which the clamp ignores, so it is zeroed here.
  logic signed [16:0] trace;
  logic signed [24:0] load_span;
  logic signed [21:0] beta;
  logic        [22:0] load_operand;

  assign beta = {1'b0, in_beta};
  assign trace = f11 + f22;
  assign load_span = (25'(trace) <<< in_exponent[2:0]) - beta;
  assign load_operand = (load_span > 0) ? load_span[22:0] : '0;

  // Form g = adj(R) h
  logic signed [26:0] g [4];

  assign g[0] = f22 * h[0] - f12_re * h[2] + f12_im * h[3];
  assign g[1] = f22 * h[1] - f12_re * h[3] - f12_im * h[2];
  assign g[2] = f11 * h[2] - f12_re * h[0] - f12_im * h[1];
  assign g[3] = f11 * h[3] - f12_re * h[1] + f12_im * h[0];

  // Register stage 1
  logic signed [31:0]    stage1_diagonal;
  logic        [31:0]    stage1_cross_power;
  logic        [22:0]    stage1_load;
  logic        [20:0]    stage1_beta;
  logic        [2:0]     stage1_exponent;
  logic signed [26:0]    stage1_g [4];
  logic signed [10:0]    stage1_h [4];
  logic [SIDE_WIDTH-1:0] stage1_side;

  always_ff @(posedge stage_clock[1]) begin
    stage1_diagonal <= diagonal_product;
    stage1_cross_power <= cross_power[31:0];
    stage1_load <= load_operand;
    stage1_beta <= in_beta;
    stage1_exponent <= in_exponent[2:0];
    stage1_g <= g;
    stage1_h <= h;
    stage1_side <= in_side;
  end

  // Sum the determinant
  logic signed [32:0] cross_signed;
  logic signed [32:0] det;

  assign cross_signed = {1'b0, stage1_cross_power};
  assign det = stage1_diagonal - cross_signed;

  // Multiply out the floor
  logic [43:0] floor_product;

  assign floor_product = stage1_beta * stage1_load;

  // Find the normalisation shift q
  logic [25:0] g_bits;
  logic [3:0]  g_shift;

  always_comb begin
    g_bits = '0;
    for (int index = 0; index < 4; index++) begin
      g_bits = g_bits | 26'(stage1_g[index][26] ? -stage1_g[index] : stage1_g[index]);
    end
  end

  always_comb begin
    g_shift = '0;
    for (int index = 15; index < 26; index++) begin
      if (g_bits[index]) begin
        g_shift = 4'(index - 14);
      end
    end
  end

  // Register stage 2
  logic signed [32:0]    stage2_det;
  logic        [43:0]    stage2_floor_product;
  logic        [2:0]     stage2_exponent;
  logic signed [26:0]    stage2_g [4];
  logic        [3:0]     stage2_shift;
  logic signed [10:0]    stage2_h [4];
  logic [SIDE_WIDTH-1:0] stage2_side;

  always_ff @(posedge stage_clock[2]) begin
    stage2_det <= det;
    stage2_floor_product <= floor_product;
    stage2_exponent <= stage1_exponent;
    stage2_g <= stage1_g;
    stage2_shift <= g_shift;
    stage2_h <= stage1_h;
    stage2_side <= stage1_side;
  end

  // Round the floor by 2x
  logic [4:0]  floor_shift;
  logic [43:0] floor_bias;
  logic [31:0] load_floor;

  assign floor_shift = {1'b0, stage2_exponent, 1'b0};
  assign floor_bias = (floor_shift == 0) ? '0 : (44'd1 << (floor_shift - 5'd1));
  assign load_floor = 32'((stage2_floor_product + floor_bias) >> floor_shift);

  // Normalise g to 16 bits
  logic signed [15:0] g_normal [4];

  for (genvar index = 0; index < 4; index++) begin : gen_normal
    logic signed [26:0] bias;
    logic signed [26:0] scaled;

    assign bias = (stage2_shift == 0) ? '0 : (27'sd1 <<< (stage2_shift - 4'd1)) - stage2_g[index][26];
    assign scaled = (stage2_g[index] + bias) >>> stage2_shift;
    assign g_normal[index] = (scaled > 27'sd32767) ? 16'sh7fff : scaled[15:0];
  end

  // Register stage 3
  logic signed [32:0]    stage3_det;
  logic        [4:0]     stage3_det_exponent;
  logic        [31:0]    stage3_floor;
  logic signed [15:0]    stage3_g [4];
  logic        [3:0]     stage3_shift;
  logic signed [10:0]    stage3_h [4];
  logic [SIDE_WIDTH-1:0] stage3_side;

  always_ff @(posedge stage_clock[3]) begin
    stage3_det <= stage2_det;
    stage3_det_exponent <= top_bit(stage2_det[31:0]);
    stage3_floor <= load_floor;
    stage3_g <= g_normal;
    stage3_shift <= stage2_shift;
    stage3_h <= stage2_h;
    stage3_side <= stage2_side;
  end

  // Clamp the determinant
  logic signed [32:0] floor_signed;
  logic        [31:0] det_clamped;
  logic        [4:0]  det_exponent;

  assign floor_signed = {1'b0, stage3_floor};

  always_comb begin
    if (stage3_det > floor_signed) begin
      det_clamped = stage3_det[31:0];
      det_exponent = stage3_det_exponent;
    end else if (stage3_floor != 0) begin
      det_clamped = stage3_floor;
      det_exponent = top_bit(stage3_floor);
    end else begin
      det_clamped = 32'd1;
      det_exponent = '0;
    end
  end

  // Form s = h^H g
  logic signed [27:0] s_sum;
  logic        [26:0] s_clamped;

  assign s_sum = stage3_h[0] * stage3_g[0] + stage3_h[1] * stage3_g[1] + stage3_h[2] * stage3_g[2] + stage3_h[3] * stage3_g[3];
  assign s_clamped = s_sum[27] ? '0 : s_sum[26:0];

  // Register stage 4
  logic        [31:0]    stage4_det;
  logic        [4:0]     stage4_det_exponent;
  logic signed [15:0]    stage4_g [4];
  logic        [26:0]    stage4_s;
  logic        [3:0]     stage4_shift;
  logic [SIDE_WIDTH-1:0] stage4_side;

  always_ff @(posedge stage_clock[4]) begin
    stage4_det <= det_clamped;
    stage4_det_exponent <= det_exponent;
    stage4_g <= stage3_g;
    stage4_s <= s_clamped;
    stage4_shift <= stage3_shift;
    stage4_side <= stage3_side;
  end

  // Normalise the determinant to a 16-bit mantissa
  logic [16:0] det_upper;
  logic [15:0] mantissa;
  logic [14:0] seed_fraction;

  assign det_upper = 17'(stage4_det >> (stage4_det_exponent - 5'd16));

  always_comb begin
    if (stage4_det_exponent <= 5'd15) begin
      mantissa = 16'(stage4_det << (5'd15 - stage4_det_exponent));
    end else if (&det_upper) begin
      mantissa = 16'hffff;
    end else begin
      mantissa = 16'((det_upper + 17'd1) >> 1);
    end
  end

  // Keep the seed without its leading one, which every seed has
  assign seed_fraction = SEEDS[16*mantissa[14:9]+:15];

  // Register stage 5
  logic        [15:0]    stage5_mantissa;
  logic        [14:0]    stage5_seed;
  logic        [4:0]     stage5_det_exponent;
  logic signed [15:0]    stage5_g [4];
  logic        [26:0]    stage5_s;
  logic        [3:0]     stage5_shift;
  logic [SIDE_WIDTH-1:0] stage5_side;

  always_ff @(posedge stage_clock[5]) begin
    stage5_mantissa <= mantissa;
    stage5_seed <= seed_fraction;
    stage5_det_exponent <= stage4_det_exponent;
    stage5_g <= stage4_g;
    stage5_s <= stage4_s;
    stage5_shift <= stage4_shift;
    stage5_side <= stage4_side;
  end

  // Estimate m r0
  logic [15:0] seed;
  logic [32:0] estimate;

  assign seed = {1'b1, stage5_seed};
  assign estimate = stage5_mantissa * seed + 33'd16384;

  // Register stage 6
  logic        [16:0]    stage6_estimate;
  logic        [14:0]    stage6_seed;
  logic        [4:0]     stage6_det_exponent;
  logic signed [15:0]    stage6_g [4];
  logic        [26:0]    stage6_s;
  logic        [3:0]     stage6_shift;
  logic [SIDE_WIDTH-1:0] stage6_side;

  always_ff @(posedge stage_clock[6]) begin
    stage6_estimate <= estimate[31:15];
    stage6_seed <= stage5_seed;
    stage6_det_exponent <= stage5_det_exponent;
    stage6_g <= stage5_g;
    stage6_s <= stage5_s;
    stage6_shift <= stage5_shift;
    stage6_side <= stage5_side;
  end

  // Take one Newton step
  // The correction 2^17 - p is folded into the product as seed * ~p + seed. Over every mantissa the
  // result stays at or below 65532, so the clamp to 16 bits is left out.
  logic [15:0] refine_seed;
  logic [16:0] estimate_inverse;
  logic [32:0] refined;

  assign refine_seed = {1'b1, stage6_seed};
  assign estimate_inverse = ~stage6_estimate;
  assign refined = refine_seed * estimate_inverse + refine_seed + 33'd32768;

  // Register stage 7
  always_ff @(posedge stage_clock[7]) begin
    out_recip <= refined[31:16];
    out_det_exp <= stage6_det_exponent;
    out_g <= {stage6_g[3], stage6_g[2], stage6_g[1], stage6_g[0]};
    out_s <= stage6_s;
    out_q <= stage6_shift;
    out_side <= stage6_side;
  end

endmodule
