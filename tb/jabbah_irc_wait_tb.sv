// jabbah_irc hresetn wait testbench

`timescale 1ns/1ps

module jabbah_irc_wait_tb;

  localparam int CHANNELS = 16;
  localparam int BUS_WRITE = 1, BUS_READ = 2, BUS_BOUND = 3, BUS_POLL = 4, BUS_SPECIAL = 5, BUS_WAIT = 6,
                 BUS_READY = 7, BUS_RESUME = 8;
  localparam int SPECIAL_REGISTERS = 1, SPECIAL_RESET_SWEEP = 2;
  localparam int READY_HIGH = 0, READY_LOW = 1, READY_RANDOM = 2;
  localparam real WATCHDOG_NS = 200000.0;

  // clocks
  real  period_ns;
  real  hclk_ns;
  logic clk;
  logic hclk;

  initial begin
    period_ns = 8.928;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    hclk_ns = 20.0;
    hclk = 1'b0;
    #3.7;
    forever #(hclk_ns / 2.0) hclk = ~hclk;
  end

  // ports
  logic        rst_n;
  logic        tone_valid;
  logic [3:0]  tone_channel;
  logic [5:0]  tone_pair;
  logic [1:0]  tone_type;
  logic [79:0] tone_data;
  logic        mod_valid;
  logic [3:0]  mod_channel;
  logic [1:0]  mod_scheme;
  logic        llr_valid;
  logic        llr_ready;
  logic [3:0]  llr_channel;
  logic [1:0]  llr_scheme;
  logic [7:0]  llr_symbol;
  logic        llr_last;
  logic [47:0] llr_data;
  logic        hresetn;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  wire         hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  jabbah_irc dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .tone_valid   (tone_valid),
    .tone_channel (tone_channel),
    .tone_pair    (tone_pair),
    .tone_type    (tone_type),
    .tone_data    (tone_data),
    .mod_valid    (mod_valid),
    .mod_channel  (mod_channel),
    .mod_scheme   (mod_scheme),
    .llr_valid    (llr_valid),
    .llr_ready    (llr_ready),
    .llr_channel  (llr_channel),
    .llr_scheme   (llr_scheme),
    .llr_symbol   (llr_symbol),
    .llr_last     (llr_last),
    .llr_data     (llr_data),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run state
  string        test;
  int           errors;
  bit           armed;
  logic [31:0]  hclk_count;
  realtime      last_word_time;
  int           ready_mode;
  int           since_release;

  // The bus file also plays bus scripts from a case file. This bench runs none, so its case memory stays empty.
  logic [127:0] mem [1];

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR [%0.3f us] %s", $realtime / 1000.0, message);
    if (errors == 40) $display("ERROR (later errors are counted but not shown)");
  endfunction

  function automatic void progress(string message);
    $display("[%9.3f us] %s: %s", $realtime / 1000.0, test, message);
  endfunction

  `include "jabbah_irc_tb_bus.svh"
  `include "jabbah_irc_tb_wait.svh"

  // outputs while the clk domain is held, and no LLR beat at all
  always @(negedge clk) begin
    if (!rst_n) since_release = 0;
    else if (since_release < 1000) since_release++;
    if (armed && llr_valid !== 1'b0)
      fail(since_release <= 2 ? "llr_valid is not 0 while rst_n or its synchronizer holds the clk domain"
                              : "llr_valid rose, but every symbol was discarded");
  end

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // watchdog
  initial begin
    #(WATCHDOG_NS);
    $display("ERROR watchdog: the run did not end within %0.1f us", WATCHDOG_NS / 1000.0);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    rst_n = 1'b1;
    hresetn = 1'b1;
    tone_valid = 1'b0;
    tone_channel = '0;
    tone_pair = '0;
    tone_type = '0;
    tone_data = '0;
    mod_valid = 1'b0;
    mod_channel = '0;
    mod_scheme = '0;
    llr_ready = 1'b1;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    hready_other = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    bus_busy = 1'b0;
    armed = 1'b0;
    hclk_count = '0;
    hclk_low_cycles = 0;
    errors = 0;
    since_release = 0;
    last_word_time = 0.0;
    last_write_end = 0.0;
    ready_mode = READY_HIGH;
    mem[0] = '0;
    shadow_reset();
    test = "hresetn_wait";
    void'($value$plusargs("test=%s", test));
    progress($sformatf("clk %0.3f ns", period_ns));

    // Power-on reset in three steps, as in jabbah_irc_tb. The flops behind closed clock gates reset only on a falling
    // edge of the synchronized reset in simulation, so each reset rises for exactly two edges of its clock first.
    #0.5;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (2) @(posedge hclk);
    fork
      begin
        @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b0;
      end
      begin
        @(negedge hclk);
        hresetn = 1'b1;
        repeat (2) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b0;
      end
    join
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge hclk);
    hresetn = 1'b1;
    repeat (4) @(negedge clk);
    armed = 1'b1;

    if (test == "hresetn_wait") hresetn_wait_run();
    else fail($sformatf("no run %s", test));
    finish_run();
  end

endmodule
