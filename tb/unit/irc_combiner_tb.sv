// Combiner testbench

module irc_combiner_tb;

  localparam int CAPACITY = 16384;
  localparam int SIDE_WIDTH = 16;
  localparam int LATENCY = 4;

  typedef struct packed {
    logic        marker;
    logic [63:0] g;
    logic [26:0] s;
    logic [3:0]  q;
    logic [15:0] recip;
    logic [4:0]  det_exp;
    logic [39:0] y;
    logic [1:0]  scheme;
    logic [3:0]  llr_shift;
    logic [4:0]  exponent;
    logic [23:0] llr;
  } vector_t;

  vector_t vectors[CAPACITY];

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real  half_period = 4.464;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      half_period = period_ns / 2.0;
    end
  end

  always #(half_period) clk = !clk;

  // Device under test
  logic                  in_valid = 1'b0;
  logic [63:0]           in_g = '0;
  logic [26:0]           in_s = '0;
  logic [3:0]            in_q = '0;
  logic [15:0]           in_recip = '0;
  logic [4:0]            in_det_exp = '0;
  logic [39:0]           in_y = '0;
  logic [1:0]            in_scheme = '0;
  logic [3:0]            in_llr_shift = '0;
  logic [4:0]            in_exponent = '0;
  logic [SIDE_WIDTH-1:0] in_side = '0;
  logic                  out_valid;
  logic [23:0]           out_llr;
  logic [SIDE_WIDTH-1:0] out_side;

  irc_combiner #(
      .SIDE_WIDTH(SIDE_WIDTH)
  ) dut (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (1'b0),
      .in_valid    (in_valid),
      .in_g        (in_g),
      .in_s        (in_s),
      .in_q        (in_q),
      .in_recip    (in_recip),
      .in_det_exp  (in_det_exp),
      .in_y        (in_y),
      .in_scheme   (in_scheme),
      .in_llr_shift(in_llr_shift),
      .in_exponent (in_exponent),
      .in_side     (in_side),
      .out_valid   (out_valid),
      .out_llr     (out_llr),
      .out_side    (out_side)
  );

  // Stimulus and checks
  int count = 0;
  int issued = 0;
  int checked = 0;
  int errors = 0;
  int cycle = 0;
  int issue_cycle[CAPACITY];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Load the vectors
  initial begin
    $readmemh("tests/cases/unit_irc_combiner.hex", vectors);
    while (count < CAPACITY && vectors[count].marker != 0) begin
      count++;
    end
    $display("loaded %0d vectors", count);
    if (count == 0) begin
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Release the reset
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
  end

  // Drive one vector a cycle in the first half, then with gaps
  always @(posedge clk) begin
    if (rst_n && cycle > 8 && issued < count && (issued < count / 2 || $urandom_range(3) != 0)) begin
      vector_t vector;
      vector = vectors[issued];
      in_valid <= 1'b1;
      in_g <= vector.g;
      in_s <= vector.s;
      in_q <= vector.q;
      in_recip <= vector.recip;
      in_det_exp <= vector.det_exp;
      in_y <= vector.y;
      in_scheme <= vector.scheme;
      in_llr_shift <= vector.llr_shift;
      in_exponent <= vector.exponent;
      in_side <= SIDE_WIDTH'(issued);
      issue_cycle[issued] <= cycle + 1;
      issued <= issued + 1;
    end else begin
      in_valid <= 1'b0;
      in_g <= {$urandom, $urandom};
      in_s <= 27'($urandom);
      in_q <= 4'($urandom);
      in_recip <= 16'($urandom);
      in_det_exp <= 5'($urandom);
      in_y <= 40'({$urandom, $urandom});
      in_scheme <= 2'($urandom);
      in_llr_shift <= 4'($urandom);
      in_exponent <= 5'($urandom);
      in_side <= SIDE_WIDTH'($urandom);
    end
  end

  always @(negedge clk) begin
    if (rst_n && out_valid) begin
      vector_t expected;
      expected = vectors[checked];
      if (out_side != SIDE_WIDTH'(checked)) begin
        $display("vector %0d: sideband %0d out of order", checked, out_side);
        errors++;
      end else if (cycle - issue_cycle[checked] != LATENCY) begin
        $display("vector %0d: latency %0d, expected %0d", checked, cycle - issue_cycle[checked], LATENCY);
        errors++;
      end
      if (out_llr !== expected.llr) begin
        $display("vector %0d: LLRs %h, expected %h (scheme %0d)", checked, out_llr, expected.llr, expected.scheme);
        errors++;
      end
      checked++;
      if (checked % 1000 == 0) begin
        $display("checked %0d of %0d vectors", checked, count);
      end
      if (errors > 20) begin
        $display("too many errors");
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // Finish once every vector is out
  initial begin
    wait (count > 0 && checked == count);
    repeat (LATENCY + 2) @(posedge clk);
    if (out_valid) begin
      $display("output valid after the last vector");
      errors++;
    end
    $display("checked %0d vectors, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(CAPACITY * 40 * 10ns);
    $display("watchdog: %0d of %0d vectors checked", checked, count);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
