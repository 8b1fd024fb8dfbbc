// Covariance update testbench

module irc_cov_est_tb;

  localparam int CAPACITY = 16384;
  localparam int SIDE_WIDTH = 16;
  localparam int LATENCY = 3;

  typedef struct packed {
    logic [2:0]  marker;
    logic        raw;
    logic        flag;
    logic        write;
    logic [4:0]  old_exponent;
    logic [4:0]  exponent;
    logic [20:0] beta;
    logic [2:0]  forget;
    logic [63:0] stored;
    logic [47:0] residual;
    logic [63:0] fields;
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
  logic                  in_raw = 1'b0;
  logic                  in_flag = 1'b0;
  logic                  in_write = 1'b0;
  logic [4:0]            in_old_exponent = '0;
  logic [4:0]            in_exponent = '0;
  logic [20:0]           in_beta = '0;
  logic [2:0]            in_forget = '0;
  logic [63:0]           in_stored = '0;
  logic [47:0]           in_residual = '0;
  logic [SIDE_WIDTH-1:0] in_side = '0;
  logic                  out_valid;
  logic [63:0]           out_fields;
  logic                  out_write;
  logic [SIDE_WIDTH-1:0] out_side;

  irc_cov_est #(
      .SIDE_WIDTH(SIDE_WIDTH)
  ) dut (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (1'b0),
      .in_valid       (in_valid),
      .in_raw         (in_raw),
      .in_flag        (in_flag),
      .in_write       (in_write),
      .in_old_exponent(in_old_exponent),
      .in_exponent    (in_exponent),
      .in_beta        (in_beta),
      .in_forget      (in_forget),
      .in_stored      (in_stored),
      .in_residual    (in_residual),
      .in_side        (in_side),
      .out_valid      (out_valid),
      .out_fields     (out_fields),
      .out_write      (out_write),
      .out_side       (out_side)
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
    $readmemh("tests/cases/unit_irc_cov_est.hex", vectors);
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
      in_raw <= vector.raw;
      in_flag <= vector.flag;
      in_write <= vector.write;
      in_old_exponent <= vector.old_exponent;
      in_exponent <= vector.exponent;
      in_beta <= vector.beta;
      in_forget <= vector.forget;
      in_stored <= vector.stored;
      in_residual <= vector.residual;
      in_side <= SIDE_WIDTH'(issued);
      issue_cycle[issued] <= cycle + 1;
      issued <= issued + 1;
    end else begin
      in_valid <= 1'b0;
      in_raw <= 1'($urandom);
      in_flag <= 1'($urandom);
      in_write <= 1'($urandom);
      in_beta <= 21'($urandom);
      in_stored <= {$urandom, $urandom};
      in_residual <= 48'({$urandom, $urandom});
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
      if (out_fields !== expected.fields || out_write !== expected.write) begin
        $display("vector %0d: fields %h write %b, expected %h write %b", checked, out_fields, out_write,
                 expected.fields, expected.write);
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
