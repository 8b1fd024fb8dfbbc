// jabbah_irc_c8 testbench

`timescale 1ns/1ps

module jabbah_irc_c8_tb;

  localparam int CHANNELS = 8;
  localparam int OP_CYCLE = 0, OP_IDLE = 1, OP_PAUSE = 2, OP_CHECK = 3, OP_RESET = 4, OP_MARK = 5, OP_SWEEP = 7,
                 OP_HEADER = 14, OP_END = 15;
  localparam int READY_HIGH = 0, READY_LOW = 1, READY_RANDOM = 2, ASYNC_SCRIPT = 3, WINDOW_START = 4,
                 WINDOW_END = 5, URGENCY_WATCH = 6;
  localparam int BUS_WRITE = 1, BUS_READ = 2, BUS_BOUND = 3, BUS_POLL = 4, BUS_SPECIAL = 5, BUS_WAIT = 6,
                 BUS_READY = 7, BUS_RESUME = 8;
  localparam int SPECIAL_REGISTERS = 1, SPECIAL_RESET_SWEEP = 2;
  localparam int FLAG_TOLERANT = 1, FLAG_LATENCY = 2, FLAG_THROUGHPUT = 4;
  localparam int CHECK_DISCARD_ALT = 1, CHECK_TOLERANT = 2;
  localparam int MAX_WORDS = 65536;
  localparam int RECORD_WORDS = 49;
  localparam int LATENCY_BOUND = 84;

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

  jabbah_irc_c8 dut (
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
  string        cases;
  logic [127:0] mem [MAX_WORDS];
  int           record_base;
  int           record_count;
  int           check_base;
  int           check_count;
  int           bus_pc;
  int           run_flags;
  longint       stream_cycles;
  int           errors;
  bit           armed;
  bit           loaded;
  longint       cycle;
  logic [31:0]  hclk_count;
  realtime      last_word_time;
  int           ready_mode;
  int           since_release;

  // expected symbols
  int in_cycle [];
  bit driven [];
  bit emitted [];
  bit excused [];
  int lookup [int];
  int next_same [];
  int epoch;
  int last_order;

  // output monitor
  bit           cap_valid;
  bit           cap_ready;
  logic [3:0]   cap_channel;
  logic [1:0]   cap_scheme;
  logic [7:0]   cap_symbol;
  logic         cap_last;
  logic [47:0]  cap_data;
  bit           stalled;
  int           beat;
  int           current;
  logic [127:0] current_head;
  logic [3:0]   current_channel;
  logic [1:0]   current_scheme;
  logic [7:0]   current_symbol;
  int           current_bad;
  int           symbols_seen;
  int           beats_seen;
  int           signs_checked;
  int           max_latency;
  int           latency_count;
  longint       window_start;
  longint       window_end;
  longint       last_symbols;

  // llr_ready pattern
  logic [31:0]  rng_state;
  int           run_left;
  bit           ready_level;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR [%0.3f us, cycle %0d] %s", $realtime / 1000.0, cycle, message);
    if (errors == 40) $display("ERROR (later errors are counted but not shown)");
  endfunction

  function automatic void progress(string message);
    $display("[%9.3f us] %s: %s", $realtime / 1000.0, test, message);
  endfunction

  `include "jabbah_irc_tb_bus.svh"
  `include "jabbah_irc_tb_wait.svh"

  function automatic int record_epoch(int index);
    return int'(mem[record_base + RECORD_WORDS * index][23:16]);
  endfunction

  function automatic string record_text(int index);
    logic [127:0] head;
    head = mem[record_base + RECORD_WORDS * index];
    return $sformatf("channel %0d symbol %0d (scheme %0d, case record %0d)", head[3:0], head[11:4], head[13:12],
                     index);
  endfunction

  // llr_ready and output capture, half a cycle ahead of the edge that takes the beat

  function automatic bit next_ready();
    if (ready_mode == READY_LOW) return 1'b0;
    if (ready_mode != READY_RANDOM) return 1'b1;
    if (run_left == 0) begin
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 17;
      rng_state ^= rng_state << 5;
      ready_level = rng_state[0];
      run_left = 1 + int'(rng_state[8:4]);
    end
    run_left--;
    return ready_level;
  endfunction

  always @(negedge clk) begin
    if (armed) begin
      if (since_release <= 2 && llr_valid !== 1'b0)
        fail("llr_valid is not 0 while rst_n or its synchronizer holds the clk domain");
      if (llr_channel[3] !== 1'b0)
        fail($sformatf("llr_channel is %0d, and bit 3 must be 0 with %0d channels", llr_channel, CHANNELS));
      if (stalled) begin
        if (llr_valid !== 1'b1)
          fail($sformatf("llr_valid fell before llr_ready took beat %0d of channel %0d symbol %0d", beat,
                         cap_channel, cap_symbol));
        else if ({llr_channel, llr_scheme, llr_symbol, llr_last, llr_data} !==
                 {cap_channel, cap_scheme, cap_symbol, cap_last, cap_data})
          fail($sformatf("LLR outputs changed while beat %0d of channel %0d symbol %0d waited for llr_ready", beat,
                         cap_channel, cap_symbol));
      end
    end
    llr_ready = next_ready();
    cap_valid = (llr_valid === 1'b1);
    cap_ready = llr_ready;
    cap_channel = llr_channel;
    cap_scheme = llr_scheme;
    cap_symbol = llr_symbol;
    cap_last = llr_last;
    cap_data = llr_data;
  end

  // Urgency of a waiting training pass. A training pass can start two cycles after its last pair and takes the issue
  // from flowing data tones only after waiting 64 cycles, and a data tone leaves 26 cycles after its issue at the
  // earliest. With llr_ready high and data passes queued, the beats therefore pause for no more than the pilots'
  // 4 cycles in the 90 cycles after a training symbol's last pair.
  localparam int URGENCY_WINDOW = 2 + 64 + 26 - 2;
  localparam int URGENCY_PAUSE = 8;
  bit urgency_watch;
  bit urgency_met;
  int urgency_age;
  int urgency_quiet;

  always @(posedge clk) begin
    if (urgency_watch && tone_valid === 1'b1 && (tone_type == 2'd1 || tone_type == 2'd2) && tone_pair == 6'd51) begin
      urgency_watch = 1'b0;
      urgency_met = 1'b1;
      urgency_age = 1;
      urgency_quiet = 0;
    end else if (urgency_age > 0 && urgency_age <= URGENCY_WINDOW) begin
      if (llr_valid === 1'b1) urgency_quiet = 0;
      else urgency_quiet++;
      if (urgency_quiet == URGENCY_PAUSE)
        fail($sformatf("LLR beats paused for %0d cycles %0d cycles after a training symbol's last pair, with data queued",
                       URGENCY_PAUSE, urgency_age - URGENCY_PAUSE + 1));
      if (urgency_age == URGENCY_WINDOW && urgency_quiet < URGENCY_PAUSE)
        progress($sformatf("%0d cycles after the training symbol, the LLR beats have not paused", URGENCY_WINDOW));
      urgency_age++;
    end
  end

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) since_release = 0;
    else if (since_release < 1000) since_release++;
    stalled = 1'b0;
    if (armed && rst_n) begin
      if (cap_valid && cap_ready) take_beat();
      stalled = cap_valid && !cap_ready;
    end
  end

  // scoreboard

  function automatic int signed llr_value(logic [47:0] data, int lane, int index);
    logic [5:0] field;
    field = data[24 * lane + 6 * index +: 6];
    return int'($signed(field));
  endfunction

  function automatic void check_signs(logic [127:0] expected);
    int used;
    int value;
    bit bit_sent;
    used = (current_scheme == 2'd1) ? 1 : (current_scheme == 2'd2) ? 2 : 4;
    for (int lane = 0; lane < 2; lane++)
      for (int j = 0; j < used; j++) begin
        value = llr_value(cap_data, lane, j);
        bit_sent = expected[48 + 4 * lane + j];
        if (value >= 4 || value <= -4) begin
          signs_checked++;
          if ((value > 0) == bit_sent)
            fail($sformatf("channel %0d symbol %0d beat %0d lane %0d LLR %0d is %0d but bit %0d was sent",
                           current_channel, current_symbol, beat, lane, j, value, bit_sent));
        end
      end
  endfunction

  function automatic void take_beat();
    logic [127:0] expected;
    int key;
    int latency;
    beats_seen++;
    if (beat == 0) begin
      current_channel = cap_channel;
      current_scheme = cap_scheme;
      current_symbol = cap_symbol;
      current_bad = 0;
      key = (epoch & 255) << 12 | int'(cap_channel) << 8 | int'(cap_symbol);
      if (!lookup.exists(key)) begin
        current = -1;
        fail($sformatf("unexpected symbol: channel %0d symbol %0d scheme %0d was not accepted", cap_channel,
                       cap_symbol, cap_scheme));
      end else begin
        // a channel that retrains numbers its symbols from 0 again
        current = lookup[key];
        while (next_same[current] >= 0 && (emitted[current] || int'(mem[record_base + RECORD_WORDS * current][47:24]) <= last_order))
          current = next_same[current];
        current_head = mem[record_base + RECORD_WORDS * current];
        if (emitted[current]) fail($sformatf("%s comes out a second time", record_text(current)));
        if (int'(current_head[47:24]) <= last_order)
          fail($sformatf("%s comes out after a symbol accepted later", record_text(current)));
        else last_order = int'(current_head[47:24]);
        if (cap_scheme != current_head[13:12])
          fail($sformatf("%s leaves with llr_scheme %0d", record_text(current), cap_scheme));
      end
    end else if (cap_channel != current_channel || cap_scheme != current_scheme || cap_symbol != current_symbol) begin
      fail($sformatf("beat %0d of channel %0d symbol %0d carries channel %0d symbol %0d scheme %0d", beat,
                     current_channel, current_symbol, cap_channel, cap_symbol, cap_scheme));
    end

    if (current >= 0) begin
      expected = mem[record_base + RECORD_WORDS * current + 1 + beat];
      for (int lane = 0; lane < 2; lane++)
        if (cap_data[24 * lane +: 24] != expected[24 * lane +: 24]) begin
          current_bad++;
          if (current_bad <= 2)
            fail($sformatf("channel %0d symbol %0d beat %0d lane %0d: expected %06h seen %06h", current_channel,
                           current_symbol, beat, lane, expected[24 * lane +: 24], cap_data[24 * lane +: 24]));
        end
      if (current_head[15]) check_signs(expected);
    end

    if (cap_last != (beat == 47))
      fail($sformatf("llr_last is %0d on beat %0d of channel %0d symbol %0d", cap_last, beat, current_channel,
                     current_symbol));
    if (cap_last || beat == 47) begin
      if (current >= 0 && beat == 47) begin
        emitted[current] = 1'b1;
        symbols_seen++;
        if (current_bad > 2)
          fail($sformatf("%s: %0d of 96 tones differ from the model", record_text(current), current_bad));
        // a symbol whose pass a stall queued carries no latency bound
        if (driven[current] && !current_head[48]) begin
          latency = int'(cycle - in_cycle[current]);
          if (latency > max_latency) max_latency = latency;
          latency_count++;
          if ((run_flags & FLAG_LATENCY) != 0 && latency > LATENCY_BOUND)
            fail($sformatf("%s took %0d cycles from its last pair to its last beat, more than %0d", record_text(current),
                           latency, LATENCY_BOUND));
        end
      end
      beat = 0;
      current = -1;
    end else begin
      beat++;
    end
  endfunction

  // a clk-domain reset ends the records of the old epoch
  function automatic void new_epoch();
    for (int i = 0; i < record_count; i++)
      if (record_epoch(i) == epoch && !emitted[i]) excused[i] = 1'b1;
    epoch++;
    beat = 0;
    current = -1;
    last_order = -1;
  endfunction

  // Both resets swept in clk steps across a THRESHOLD write and its crossing. The sweep of the bus file sends its
  // LTF1 on channel step % 16, which this configuration lacks from step 8 on, so the sweep is repeated here with
  // the channel taken modulo CHANNELS.
  task automatic reset_sweep();
    localparam int STEPS = 48;
    progress($sformatf("reset sweep over %0d clk cycles", STEPS));
    ahb_write(A_CTRL, 32'h1);
    for (int step = 0; step < STEPS; step++) begin
      @(negedge clk);
      fork
        ahb_write(A_THRESHOLD, 32'(8'h10 + step));
        begin
          repeat (step) @(negedge clk);
          both_reset_pulse();
        end
      join
      while (!rst_n || !hresetn) @(negedge hclk);

      // read three cycles after the release, as the bus file's sweep does
      repeat (3) @(negedge hclk);
      bus_lock();
      reset_value_reads(1'b0, $sformatf("after both resets at sweep step %0d", step));
      pipe_clear();
      pipe_add(K_NONSEQ, 1'b1, A_THRESHOLD, 32'(8'h20 + step));
      pipe_add(K_NONSEQ, 1'b1, A_FORGET, 32'(step % 8));
      pipe_add(K_NONSEQ, 1'b1, A_LLR_SHIFT, 32'(step % 16));
      pipe_add(K_NONSEQ, 1'b1, A_CTRL, 32'h1);
      pipe_add(K_NONSEQ, 1'b0, A_THRESHOLD, 0);
      pipe_add(K_NONSEQ, 1'b0, A_FORGET, 0);
      pipe_add(K_NONSEQ, 1'b0, A_LLR_SHIFT, 0);
      pipe_add(K_NONSEQ, 1'b0, A_CTRL, 0);
      ahb_pipe(1'b0);
      pipe_expect(4, 32'(8'h20 + step), $sformatf("at sweep step %0d", step));
      pipe_expect(5, 32'(step % 8), $sformatf("at sweep step %0d", step));
      pipe_expect(6, 32'(step % 16), $sformatf("at sweep step %0d", step));
      pipe_expect(7, 32'h1, $sformatf("at sweep step %0d", step));
      bus_unlock();

      // the new ENABLE has landed: a symbol is taken and counted
      while ($realtime < last_write_end + bound_ns()) @(negedge clk);
      send_plain(step % CHANNELS, 1);
      repeat (8) @(negedge clk);
      while ($realtime < last_word_time + bound_ns()) @(negedge clk);
      bus_lock();
      pipe_clear();
      pipe_add(K_NONSEQ, 1'b0, A_STATUS, 0);
      pipe_add(K_NONSEQ, 1'b0, A_SYMBOLS, 0);
      pipe_add(K_NONSEQ, 1'b0, A_DISCARDS, 0);
      pipe_add(K_NONSEQ, 1'b0, A_ERRORS, 0);
      pipe_add(K_NONSEQ, 1'b0, A_TRAINED, 0);
      ahb_pipe(1'b0);
      pipe_expect(0, 32'h1, $sformatf("at sweep step %0d", step));
      pipe_expect(1, 32'h1, $sformatf("after one LTF1 at sweep step %0d", step));
      pipe_expect(2, 32'h0, $sformatf("at sweep step %0d", step));
      pipe_expect(3, 32'h0, $sformatf("at sweep step %0d", step));
      pipe_expect(4, 32'h0, $sformatf("at sweep step %0d", step));
      bus_unlock();
    end

    // leave the block as a fresh reset does
    @(negedge clk);
    both_reset_pulse();
    while (!rst_n || !hresetn) @(negedge hclk);
    repeat (3) @(negedge hclk);
    bus_lock();
    reset_value_reads(1'b0, "after the reset sweep");
    bus_unlock();
  endtask

  // stream player

  task automatic drive_idle();
    tone_valid = 1'b0;
    tone_channel = '0;
    tone_type = '0;
    tone_pair = '0;
    tone_data = '0;
    mod_valid = 1'b0;
    mod_channel = '0;
    mod_scheme = '0;
  endtask

  task automatic drive_word(logic [127:0] word);
    int tag;
    tone_data = word[79:0];
    tone_pair = word[85:80];
    tone_type = word[87:86];
    tone_channel = word[91:88];
    tone_valid = word[92];
    mod_valid = word[93];
    mod_scheme = word[95:94];
    mod_channel = word[99:96];
    tag = int'(word[127:104]);
    if (tag > 0) begin
      in_cycle[tag - 1] = int'(cycle + 1);
      driven[tag - 1] = 1'b1;
    end
    if (word[92]) last_word_time = $realtime + period_ns / 2.0;
  endtask

  task automatic first_access_after_rst_n();
    bus_lock();
    pipe_clear();
    pipe_add(K_NONSEQ, 1'b0, A_CTRL, 0);
    pipe_add(K_NONSEQ, 1'b0, A_THRESHOLD, 0);
    pipe_add(K_NONSEQ, 1'b0, A_FORGET, 0);
    pipe_add(K_NONSEQ, 1'b0, A_LLR_SHIFT, 0);
    ahb_pipe(1'b0);
    pipe_expect(0, shadow_ctrl, "in the first hclk cycle after rst_n (the registers keep their values)");
    pipe_expect(1, shadow_threshold, "in the first hclk cycles after rst_n");
    pipe_expect(2, shadow_forget, "in the first hclk cycles after rst_n");
    pipe_expect(3, shadow_llr_shift, "in the first hclk cycles after rst_n");
    bus_unlock();
  endtask

  task automatic do_reset(int arg);
    int clk_cycles;
    bit both;
    clk_cycles = arg & 255;
    both = arg[8];
    if (clk_cycles > 0) begin
      rst_n = 1'b0;
      new_epoch();
      progress($sformatf("rst_n%s for %0d clk cycles", both ? " and hresetn" : "", clk_cycles));
      fork
        begin
          repeat (clk_cycles) @(negedge clk);
          rst_n = 1'b1;
          if (!both) first_access_after_rst_n();
        end
      join_none
    end else begin
      progress("hresetn for 4 hclk cycles");
    end
    if (both) begin
      hresetn = 1'b0;
      fork
        hclk_reset_pulse(clk_cycles > 0 ? "with rst_n" : "alone");
      join_none
    end
  endtask

  task automatic do_mark(int arg);
    int start;
    case (arg)
      READY_HIGH, READY_LOW, READY_RANDOM: begin
        ready_mode = arg;
        progress(arg == READY_HIGH ? "llr_ready high" : arg == READY_LOW ? "llr_ready low" : "llr_ready random");
      end
      ASYNC_SCRIPT: begin
        start = bus_pc;
        skip_script(bus_pc, bus_pc);
        fork
          begin
            automatic int from = start;
            automatic int next;
            run_script(from, next);
          end
        join_none
      end
      WINDOW_START: window_start = cycle + 1;
      WINDOW_END: window_end = cycle;
      URGENCY_WATCH: begin
        urgency_watch = 1'b1;
        progress("watching the LLR beats after the next training symbol");
      end
      default: fail($sformatf("bad mark %0d", arg));
    endcase
  endtask

  task automatic do_check(int index);
    int waited;
    int quiet;
    int missing;
    int emitted_now;
    logic [127:0] first;
    logic [127:0] second;
    logic [31:0] symbols, collisions, drops, error_count, discards, trained, collision, status;
    logic [31:0] mask;
    bit tolerant;
    string name;

    // let every pass finish
    waited = 0;
    quiet = 0;
    while (waited < 200 || quiet < 64) begin
      @(negedge clk);
      waited++;
      quiet = llr_valid ? 0 : quiet + 1;
      if (waited > 40000) begin
        fail("the LLR output never went quiet");
        break;
      end
    end

    bus_lock();
    pipe_clear();
    pipe_add(K_NONSEQ, 1'b0, A_SYMBOLS, 0);
    pipe_add(K_NONSEQ, 1'b0, A_COLLISIONS, 0);
    pipe_add(K_NONSEQ, 1'b0, A_DROPS, 0);
    pipe_add(K_NONSEQ, 1'b0, A_ERRORS, 0);
    pipe_add(K_NONSEQ, 1'b0, A_DISCARDS, 0);
    pipe_add(K_NONSEQ, 1'b0, A_TRAINED, 0);
    pipe_add(K_NONSEQ, 1'b0, A_COLLISION, 0);
    pipe_add(K_NONSEQ, 1'b0, A_STATUS, 0);
    ahb_pipe(1'b0);
    bus_unlock();
    {symbols, collisions, drops, error_count, discards, trained, collision, status} =
      {p_rdata[0], p_rdata[1], p_rdata[2], p_rdata[3], p_rdata[4], p_rdata[5], p_rdata[6], p_rdata[7]};
    last_symbols = symbols;

    first = mem[check_base + 2 * index];
    second = mem[check_base + 2 * index + 1];
    tolerant = second[85];
    name = $sformatf("at check %0d", index);
    emitted_now = 0;
    for (int i = 0; i < record_count; i++)
      if (record_epoch(i) == epoch && emitted[i]) emitted_now++;

    if (tolerant) begin
      if (symbols + drops != first[31:0] + first[95:64])
        fail($sformatf("SYMBOLS %0d + DROPS %0d, expected %0d symbols in all %s", symbols, drops,
                       first[31:0] + first[95:64], name));
      if (symbols != first[31:0] - second[103:88] + 32'(emitted_now))
        fail($sformatf("SYMBOLS %0d, but %0d training symbols and %0d data symbols came out %s", symbols,
                       first[31:0] - second[103:88], emitted_now, name));
    end else begin
      if (symbols != first[31:0]) fail($sformatf("SYMBOLS %0d, expected %0d %s", symbols, first[31:0], name));
      if (drops != first[95:64]) fail($sformatf("DROPS %0d, expected %0d %s", drops, first[95:64], name));
    end
    if (collisions != first[63:32])
      fail($sformatf("COLLISIONS %0d, expected %0d %s", collisions, first[63:32], name));
    if (error_count != first[127:96])
      fail($sformatf("ERRORS %0d, expected %0d %s", error_count, first[127:96], name));
    if (discards != second[31:0] && !(second[84] && discards == second[31:0] + 52))
      fail($sformatf("DISCARDS %0d, expected %0d%s %s", discards, second[31:0], second[84] ? " or 52 more" : "",
                     name));
    if (trained != {16'h0, second[47:32]})
      fail($sformatf("TRAINED %04h, expected %04h %s", trained, second[47:32], name));
    mask = {16'hFFFF, second[79:64]};
    if ((collision & mask) != {16'h0, second[63:48]})
      fail($sformatf("COLLISION %04h, expected %04h (mask %04h) %s", collision, second[63:48], second[79:64], name));
    if (status != {30'h0, second[81:80]})
      fail($sformatf("STATUS %0h, expected %0h %s", status, second[81:80], name));

    // every symbol accepted so far has come out
    if (!tolerant) begin
      missing = 0;
      for (int i = 0; i < record_count; i++)
        if (record_epoch(i) == epoch && driven[i] && !emitted[i]) begin
          missing++;
          if (missing <= 4) fail($sformatf("%s was accepted but never came out", record_text(i)));
        end
      if (missing > 4) fail($sformatf("%0d accepted symbols never came out", missing));
    end
    progress($sformatf("check %0d: SYMBOLS %0d COLLISIONS %0d DROPS %0d ERRORS %0d DISCARDS %0d TRAINED %04h COLLISION %04h, %0d symbols out",
                       index, symbols, collisions, drops, error_count, discards, trained[15:0], collision[15:0],
                       symbols_seen));
  endtask

  task automatic finish_run();
    int missing;
    missing = 0;
    if ((run_flags & FLAG_TOLERANT) == 0)
      for (int i = 0; i < record_count; i++)
        if (!emitted[i] && !excused[i]) begin
          missing++;
          if (missing <= 4) fail($sformatf("%s never came out", record_text(i)));
        end
    if (missing > 4) fail($sformatf("%0d symbols never came out", missing));
    progress($sformatf("%0d data symbols and %0d beats checked against the model, %0d LLR signs against the bits sent",
                       symbols_seen, beats_seen, signs_checked));
    if (urgency_watch) fail("the urgency watch met no training symbol");
    if ((run_flags & FLAG_LATENCY) != 0 && latency_count > 0) $display("FIGURE latency_cycles %0d", max_latency);
    if ((run_flags & FLAG_THROUGHPUT) != 0) begin
      if (window_end >= window_start && window_end > 0)
        $display("FIGURE tones_per_cycle %0.4f", 2.0 * 52.0 * real'(last_symbols) / real'(window_end - window_start + 1));
      else fail("no throughput window");
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  task automatic play();
    int pc;
    int op;
    int arg;
    longint played;
    logic [127:0] word;
    pc = 1;
    played = 0;
    forever begin
      @(negedge clk);
      if (played % 2048 == 2047)
        progress($sformatf("stream cycle %0d of %0d, %0d data symbols out", played + 1, stream_cycles, symbols_seen));
      forever begin
        word = mem[pc];
        op = int'(word[103:100]);
        arg = int'(word[127:104]);
        if (op == OP_HEADER) pc++;
        else if (op == OP_MARK) begin
          do_mark(arg);
          pc++;
        end else if (op == OP_RESET) begin
          do_reset(arg);
          pc++;
        end else break;
      end
      case (op)
        OP_CYCLE: begin
          drive_word(word);
          pc++;
          played++;
        end
        OP_IDLE: begin
          drive_idle();
          pc++;
          played += arg;
          repeat (arg - 1) @(negedge clk);
        end
        OP_PAUSE: begin
          drive_idle();
          pc++;
          progress("stream paused for a bus script");
          run_script(bus_pc, bus_pc);
        end
        OP_CHECK: begin
          drive_idle();
          pc++;
          do_check(arg);
        end
        OP_SWEEP: begin
          drive_idle();
          pc++;
          reset_sweep();
        end
        OP_END: begin
          drive_idle();
          finish_run();
          return;
        end
        default: begin
          fail($sformatf("bad stream word %0d", pc));
          finish_run();
          return;
        end
      endcase
    end
  endtask

  // watchdog
  initial begin
    realtime limit;
    wait (loaded);
    limit = (2.0 * real'(stream_cycles) + 6000.0 * real'(check_count) + 80000.0) * period_ns;
    #(limit);
    $display("ERROR watchdog: the run did not end within %0.1f us", limit / 1000.0);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    logic [127:0] header;
    logic [127:0] head;
    int seed;
    int key;

    rst_n = 1'b1;
    hresetn = 1'b1;
    drive_idle();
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
    loaded = 1'b0;
    cycle = 0;
    hclk_count = '0;
    hclk_low_cycles = 0;
    errors = 0;
    epoch = 0;
    last_order = -1;
    beat = 0;
    current = -1;
    stalled = 1'b0;
    since_release = 0;
    symbols_seen = 0;
    beats_seen = 0;
    signs_checked = 0;
    max_latency = 0;
    latency_count = 0;
    window_start = 0;
    window_end = 0;
    last_symbols = 0;
    last_word_time = 0.0;
    last_write_end = 0.0;
    ready_mode = READY_HIGH;
    run_left = 0;
    ready_level = 1'b1;
    shadow_reset();
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_state = 32'h9E37_79B9 ^ seed;

    // case file
    test = "workload";
    void'($value$plusargs("test=%s", test));
    cases = "tests/cases/c8";
    void'($value$plusargs("cases=%s", cases));
    if (test == "hresetn_wait") mem[0] = '0;
    else $readmemh($sformatf("%s/bench_%s.hex", cases, test), mem);
    header = mem[0];
    record_base = int'(header[15:0]);
    record_count = int'(header[31:16]);
    check_base = int'(header[47:32]);
    bus_pc = int'(header[63:48]);
    stream_cycles = longint'(header[95:64]);
    check_count = int'(header[111:96]);
    run_flags = int'(header[127:112]);
    if (test != "hresetn_wait" && (record_base == 0 || mem[1][103:100] != 4'(OP_HEADER))) begin
      $display("ERROR no case file %s/bench_%s.hex", cases, test);
      $display("BENCH FAIL: no case");
      $finish;
    end
    in_cycle = new[record_count];
    driven = new[record_count];
    emitted = new[record_count];
    excused = new[record_count];
    next_same = new[record_count];
    for (int i = record_count - 1; i >= 0; i--) begin
      head = mem[record_base + RECORD_WORDS * i];
      key = int'(head[23:16]) << 12 | int'(head[3:0]) << 8 | int'(head[11:4]);
      in_cycle[i] = 0;
      driven[i] = 1'b0;
      emitted[i] = 1'b0;
      excused[i] = 1'b0;
      next_same[i] = lookup.exists(key) ? lookup[key] : -1;
      lookup[key] = i;
    end
    loaded = 1'b1;
    progress($sformatf("%0d stream cycles, %0d data symbols, %0d checks, clk %0.3f ns", stream_cycles,
                       record_count, check_count, period_ns));

    // Power-on reset in three steps. The flops behind closed clock gates reset
    // only on a falling edge of the synchronized reset in simulation, so both
    // resets fall before the first clock edge, then each rises for exactly two
    // edges of its clock, long enough for its synchronizer to rise and too short
    // for any flop to see it high, and falls again.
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

    // a run of its own, without a case file
    if (test == "hresetn_wait") begin
      hresetn_wait_run();
      finish_run();
    end else begin
      play();
    end
  end

endmodule
