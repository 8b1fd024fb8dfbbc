// Covariance update

module irc_cov_est #(
    parameter int SIDE_WIDTH = 1
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic                  in_valid,
    input  logic                  in_raw,
    input  logic                  in_flag,
    input  logic                  in_write,
    input  logic [4:0]            in_old_exponent,
    input  logic [4:0]            in_exponent,
    input  logic [20:0]           in_beta,
    input  logic [2:0]            in_forget,
    input  logic [63:0]           in_stored,
    input  logic [47:0]           in_residual,
    input  logic [SIDE_WIDTH-1:0] in_side,
    output logic                  out_valid,
    output logic [63:0]           out_fields,
    output logic                  out_write,
    output logic [SIDE_WIDTH-1:0] out_side
);

  localparam int LATENCY = 3;

  // Round to nearest, ties away from zero
  function automatic logic signed [24:0] round_shift(input logic signed [24:0] value, input logic [2:0] shift);
    logic signed [24:0] bias;
    bias = 0;
    if (shift != 0) begin
      bias = (25'sd1 <<< (shift - 3'd1)) - value[24];
    end
    round_shift = (value + bias) >>> shift;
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
  logic signed [15:0] field [4];
  logic signed [10:0] difference [4];
  logic signed [11:0] residual [4];
  logic signed [21:0] beta;

  for (genvar index = 0; index < 4; index++) begin : gen_unpack
    assign field[index] = in_stored[16*index+:16];
    assign difference[index] = in_stored[16*index+:11];
    assign residual[index] = in_residual[12*index+:12];
  end

  assign beta = {1'b0, in_beta};

  // Form the training outer product
  logic signed [22:0] raw_wide [4];

  assign raw_wide[0] = difference[0] * difference[0] + difference[1] * difference[1] + beta;
  assign raw_wide[1] = difference[2] * difference[2] + difference[3] * difference[3] + beta;
  assign raw_wide[2] = difference[0] * difference[2] + difference[1] * difference[3];
  assign raw_wide[3] = difference[1] * difference[2] - difference[0] * difference[3];

  // Form the pilot outer product
  logic signed [22:0] target [4];

  assign target[0] = residual[0] * residual[0] + residual[1] * residual[1] + beta;
  assign target[1] = residual[2] * residual[2] + residual[3] * residual[3] + beta;
  assign target[2] = residual[0] * residual[2] + residual[1] * residual[3];
  assign target[3] = residual[1] * residual[2] - residual[0] * residual[3];

  // Pick the current value
  // Exponents stay within 0 to 7, so only the low three bits of each are read.
  logic signed [22:0] current [4];

  for (genvar index = 0; index < 4; index++) begin : gen_current
    always_comb begin
      if (!in_write) begin
        current[index] = field[index];
      end else if (in_raw) begin
        current[index] = raw_wide[index];
      end else begin
        current[index] = field[index] <<< in_old_exponent[2:0];
      end
    end
  end

  // Register stage 1
  logic signed [22:0]    stage1_current [4];
  logic signed [22:0]    stage1_target [4];
  logic                  stage1_flag;
  logic                  stage1_write;
  logic [2:0]            stage1_forget;
  logic [2:0]            stage1_exponent;
  logic [SIDE_WIDTH-1:0] stage1_side;

  always_ff @(posedge stage_clock[1]) begin
    stage1_current <= current;
    stage1_target <= target;
    stage1_flag <= in_flag;
    stage1_write <= in_write;
    stage1_forget <= in_forget;
    stage1_exponent <= in_exponent[2:0];
    stage1_side <= in_side;
  end

  // Step toward the target
  logic signed [24:0] step [4];

  for (genvar index = 0; index < 4; index++) begin : gen_step
    logic signed [24:0] gap;

    assign gap = stage1_target[index] - stage1_current[index];
    assign step[index] = stage1_flag ? round_shift(gap, stage1_forget) : '0;
  end

  // Register stage 2
  logic signed [22:0]    stage2_current [4];
  logic signed [23:0]    stage2_step [4];
  logic                  stage2_write;
  logic [2:0]            stage2_exponent;
  logic [SIDE_WIDTH-1:0] stage2_side;

  always_ff @(posedge stage_clock[2]) begin
    stage2_current <= stage1_current;
    for (int index = 0; index < 4; index++) begin
      stage2_step[index] <= step[index][23:0];
    end
    stage2_write <= stage1_write;
    stage2_exponent <= stage1_exponent;
    stage2_side <= stage1_side;
  end

  // Blend, scale and saturate
  logic [15:0] written [4];

  for (genvar index = 0; index < 4; index++) begin : gen_scale
    logic signed [24:0] blend;
    logic signed [24:0] scaled;

    assign blend = stage2_current[index] + stage2_step[index];
    assign scaled = round_shift(blend, stage2_exponent);

    always_comb begin
      if (!stage2_write) begin
        written[index] = stage2_current[index][15:0];
      end else if (scaled > 25'sd32767) begin
        written[index] = 16'h7fff;
      end else if (scaled < -25'sd32768) begin
        written[index] = 16'h8000;
      end else begin
        written[index] = scaled[15:0];
      end
    end
  end

  // Register stage 3
  always_ff @(posedge stage_clock[3]) begin
    out_fields <= {written[3], written[2], written[1], written[0]};
    out_write <= stage2_write;
    out_side <= stage2_side;
  end

endmodule
