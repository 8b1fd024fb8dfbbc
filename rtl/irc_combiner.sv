// Antenna combiner

module irc_combiner #(
    parameter int SIDE_WIDTH = 1
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic                  in_valid,
    input  logic [63:0]           in_g,
    input  logic [26:0]           in_s,
    input  logic [3:0]            in_q,
    input  logic [15:0]           in_recip,
    input  logic [4:0]            in_det_exp,
    input  logic [39:0]           in_y,
    input  logic [1:0]            in_scheme,
    input  logic [3:0]            in_llr_shift,
    input  logic [4:0]            in_exponent,
    input  logic [SIDE_WIDTH-1:0] in_side,
    output logic                  out_valid,
    output logic [23:0]           out_llr,
    output logic [SIDE_WIDTH-1:0] out_side
);

  localparam int DEMAP_LATENCY = 3;
  localparam int LATENCY = 1 + DEMAP_LATENCY;

  // Register the valid bit and gate the clock
  logic stage_valid;
  logic stage_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  irc_clock_gate u_gate (
      .clk    (clk),
      .enable (in_valid),
      .scan_en(scan_en),
      .gclk   (stage_clock)
  );

  // Unpack the inputs
  logic signed [15:0] g [4];
  logic signed [9:0]  y [4];

  for (genvar index = 0; index < 4; index++) begin : gen_unpack
    assign g[index] = in_g[16*index+:16];
    assign y[index] = in_y[10*index+:10];
  end

  // Form z = g^H y
  logic signed [27:0] z_re;
  logic signed [27:0] z_im;

  assign z_re = g[0] * y[0] + g[1] * y[1] + g[2] * y[2] + g[3] * y[3];
  assign z_im = g[0] * y[1] - g[1] * y[0] + g[2] * y[3] - g[3] * y[2];

  // Form the 16-QAM bound (81 s) >> 7
  logic [32:0] bound_sum;

  assign bound_sum = (in_s << 6) + (in_s << 4) + in_s + 33'd64;

  // Sum the LLR shift
  // The fields hold R >> x, so adj(F) / det(F) carries 2^x, and the lane's exponent x is shifted out here.
  logic [6:0] shift;

  assign shift = 7'd16 + in_det_exp + in_llr_shift + in_exponent - in_q;

  // Register stage 1
  logic [27:0]           stage_z_re;
  logic [27:0]           stage_z_im;
  logic [25:0]           stage_bound;
  logic [15:0]           stage_recip;
  logic [6:0]            stage_shift;
  logic [1:0]            stage_scheme;
  logic [SIDE_WIDTH-1:0] stage_side;

  always_ff @(posedge stage_clock) begin
    stage_z_re <= z_re;
    stage_z_im <= z_im;
    stage_bound <= bound_sum[32:7];
    stage_recip <= in_recip;
    stage_shift <= shift;
    stage_scheme <= in_scheme;
    stage_side <= in_side;
  end

  // Demap the combined tone
  irc_demap #(
      .SIDE_WIDTH(SIDE_WIDTH)
  ) u_demap (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .in_valid (stage_valid),
      .in_z_re  (stage_z_re),
      .in_z_im  (stage_z_im),
      .in_bound (stage_bound),
      .in_recip (stage_recip),
      .in_shift (stage_shift),
      .in_scheme(stage_scheme),
      .in_side  (stage_side),
      .out_valid(out_valid),
      .out_llr  (out_llr),
      .out_side (out_side)
  );

endmodule
