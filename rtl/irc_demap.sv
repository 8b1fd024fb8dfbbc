// LLR demapper

module irc_demap #(
    parameter int SIDE_WIDTH = 1
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic                  in_valid,
    input  logic [27:0]           in_z_re,
    input  logic [27:0]           in_z_im,
    input  logic [25:0]           in_bound,
    input  logic [15:0]           in_recip,
    input  logic [6:0]            in_shift,
    input  logic [1:0]            in_scheme,
    input  logic [SIDE_WIDTH-1:0] in_side,
    output logic                  out_valid,
    output logic [23:0]           out_llr,
    output logic [SIDE_WIDTH-1:0] out_side
);

  localparam int LATENCY = 3;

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

  // Form the max-log values of each axis
  logic signed [27:0] axis [2];
  logic signed [28:0] bound;
  logic signed [28:0] nearest [2];
  logic signed [28:0] margin [2];

  assign axis[0] = in_z_re;
  assign axis[1] = in_z_im;
  assign bound = {3'b000, in_bound};

  for (genvar index = 0; index < 2; index++) begin : gen_axis
    logic               negative;
    logic signed [28:0] margin_positive;
    logic signed [28:0] margin_negative;
    logic signed [28:0] edge_positive;
    logic signed [28:0] edge_negative;

    assign negative = axis[index][27];
    assign margin_positive = bound - axis[index];
    assign margin_negative = bound + axis[index];
    assign edge_positive = (axis[index] <<< 1) - bound;
    assign edge_negative = (axis[index] <<< 1) + bound;
    assign margin[index] = negative ? margin_negative : margin_positive;

    always_comb begin
      if (!margin[index][28]) begin
        nearest[index] = axis[index];
      end else if (negative) begin
        nearest[index] = edge_negative;
      end else begin
        nearest[index] = edge_positive;
      end
    end
  end

  // Pick the values of the scheme
  logic signed [28:0] value [4];

  always_comb begin
    case (in_scheme)
      2'd1: begin
        value[0] = axis[0];
        value[1] = '0;
        value[2] = '0;
        value[3] = '0;
      end
      2'd2: begin
        value[0] = axis[0];
        value[1] = axis[1];
        value[2] = '0;
        value[3] = '0;
      end
      default: begin
        value[0] = nearest[0];
        value[1] = margin[0];
        value[2] = nearest[1];
        value[3] = margin[1];
      end
    endcase
  end

  // Register stage 1
  logic signed [28:0]    stage1_value [4];
  logic        [15:0]    stage1_recip;
  logic        [6:0]     stage1_shift;
  logic [SIDE_WIDTH-1:0] stage1_side;

  always_ff @(posedge stage_clock[1]) begin
    stage1_value <= value;
    stage1_recip <= in_recip;
    stage1_shift <= in_shift;
    stage1_side <= in_side;
  end

  // Scale by the reciprocal
  logic signed [16:0] recip;
  logic signed [44:0] product [4];

  assign recip = {1'b0, stage1_recip};

  for (genvar index = 0; index < 4; index++) begin : gen_product
    assign product[index] = stage1_value[index] * recip;
  end

  // Register stage 2
  logic signed [44:0]    stage2_product [4];
  logic        [6:0]     stage2_shift;
  logic [SIDE_WIDTH-1:0] stage2_side;

  always_ff @(posedge stage_clock[2]) begin
    stage2_product <= product;
    stage2_shift <= stage1_shift;
    stage2_side <= stage1_side;
  end

  // Round, shift and saturate
  // The shift runs up to 68, past the product width, so the round bit is taken from a shift by one
  // less and the bits below it are masked rather than shifted.
  logic [6:0]  shift_less;
  logic [44:0] below_round;
  logic [5:0]  llr [4];

  assign shift_less = stage2_shift - 7'd1;
  assign below_round = (45'd1 << shift_less) - 45'd1;

  for (genvar index = 0; index < 4; index++) begin : gen_llr
    logic signed [44:0] partial;
    logic signed [43:0] whole;
    logic               negative;
    logic               sticky;
    logic               round_up;
    logic               above;
    logic               below;

    assign partial = stage2_product[index] >>> shift_less;
    assign whole = partial[44:1];
    assign negative = stage2_product[index][44];
    assign sticky = |(stage2_product[index] & below_round);
    assign round_up = partial[0] & (!negative | sticky);
    assign above = !negative & ((|whole[43:5]) | (&whole[4:0]));
    assign below = negative & (!(&whole[43:5]) | (whole[4:0] == 5'd0));

    always_comb begin
      if (above) begin
        llr[index] = 6'd31;
      end else if (below) begin
        llr[index] = 6'h21;
      end else begin
        llr[index] = whole[5:0] + {5'd0, round_up};
      end
    end
  end

  // Register stage 3
  always_ff @(posedge stage_clock[3]) begin
    out_llr <= {llr[3], llr[2], llr[1], llr[0]};
    out_side <= stage2_side;
  end

endmodule
