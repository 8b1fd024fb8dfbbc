// jabbah_irc_c8 reset testbench

`timescale 1ns/1ps

module jabbah_irc_c8_reset_tb;

  localparam int CHANNELS = 8;
  localparam int SRAM_WORDS = 64 * CHANNELS;
  localparam int OP_CYCLE = 0, OP_IDLE = 1, OP_PAUSE = 2, OP_CHECK = 3, OP_RESET = 4, OP_MARK = 5, OP_ALIGN = 6,
                 OP_HEADER = 14, OP_END = 15;
  localparam int READY_HIGH = 0, READY_LOW = 1, READY_RANDOM = 2, ASYNC_SCRIPT = 3, WINDOW_START = 4,
                 WINDOW_END = 5;
  localparam int BUS_WRITE = 1, BUS_READ = 2, BUS_BOUND = 3, BUS_POLL = 4, BUS_SPECIAL = 5, BUS_WAIT = 6,
                 BUS_READY = 7, BUS_RESUME = 8;
  localparam int SPECIAL_REGISTERS = 1, SPECIAL_RESET_SWEEP = 2;
  localparam int FLAG_TOLERANT = 1, FLAG_LATENCY = 2, FLAG_THROUGHPUT = 4;
  localparam int CHECK_DISCARD_ALT = 1, CHECK_TOLERANT = 2;
  localparam int MAX_WORDS = 131072;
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
  string        start_state;
  int           srams_filled;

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
        if (driven[current]) begin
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

  // handshake phase: clk and hclk cycles since each request last toggled
  localparam int CONFIG_COPY = 0, STATUS_SNAPSHOT = 1;
  localparam int CTRL_WRITTEN = 1 << 10;
  localparam int PHASES = 64;

  longint hcycle;
  logic   req_seen_clk [2];
  logic   req_seen_hclk [2];
  longint toggle_clk [2];
  longint toggle_hclk [2];
  int     period_min [2][2];
  int     period_max [2][2];
  longint last_reset_cycle;
  int     aligned;
  int     aligned_offset;
  int     hits [2][2][PHASES];
  int     steady_states [2][128];
  int     state_hits [2][2][128];
  int     steps;

  function automatic logic request(int handshake);
    return handshake == CONFIG_COPY ? dut.u_regs.cfg_req : dut.u_regs.stat_req;
  endfunction

  // Handshake state relative to its request, so that both polarities of the toggle count as one state
  function automatic logic [6:0] handshake_state(int handshake);
    if (handshake == CONFIG_COPY)
      return {dut.u_regs.cfg_load, dut.u_regs.cfg_req ^ dut.u_regs.u_sync_cfg_req.meta,
              dut.u_regs.cfg_req ^ dut.u_regs.cfg_req_seen, dut.u_regs.cfg_capture,
              dut.u_regs.cfg_req ^ dut.u_regs.cfg_ack, dut.u_regs.cfg_req ^ dut.u_regs.u_sync_cfg_ack.meta,
              dut.u_regs.cfg_req ^ dut.u_regs.cfg_ack_seen};
    return {dut.u_regs.stat_load, dut.u_regs.stat_req ^ dut.u_regs.u_sync_stat_req.meta,
            dut.u_regs.stat_req ^ dut.u_regs.stat_req_seen, dut.u_regs.stat_capture,
            dut.u_regs.stat_req ^ dut.u_regs.stat_ack, dut.u_regs.stat_req ^ dut.u_regs.u_sync_stat_ack.meta,
            dut.u_regs.stat_req ^ dut.u_regs.stat_ack_seen};
  endfunction

  function automatic string handshake_name(int handshake);
    return handshake == CONFIG_COPY ? "configuration copy" : "status snapshot";
  endfunction

  function automatic void note_period(int domain, int handshake, int length);
    if (cycle - last_reset_cycle < 400 || length <= 0) return;
    if (period_min[domain][handshake] == 0 || length < period_min[domain][handshake])
      period_min[domain][handshake] = length;
    if (length > period_max[domain][handshake]) period_max[domain][handshake] = length;
  endfunction

  always @(posedge hclk) hcycle++;

  // clk cycles from the end of rst_n alone to the first configuration copy
  longint copy_wait_start;
  int     copy_wait_min;
  int     copy_wait_max;

  always @(posedge clk) begin
    if (!rst_n) copy_wait_start = (hresetn === 1'b1 && copy_wait_start != -2) ? -1 : -2;
    else if (copy_wait_start == -1) copy_wait_start = cycle;
    else if (copy_wait_start == -2) copy_wait_start = 0;
    if (copy_wait_start > 0 && dut.u_regs.cfg_valid === 1'b1) begin
      if (copy_wait_min == 0 || cycle - copy_wait_start < copy_wait_min) copy_wait_min = int'(cycle - copy_wait_start);
      if (cycle - copy_wait_start > copy_wait_max) copy_wait_max = int'(cycle - copy_wait_start);
      copy_wait_start = 0;
    end
  end

  // Sample the requests half a cycle after the edges that move them.
  always @(negedge clk)
    for (int h = 0; h < 2; h++) begin
      if (cycle - last_reset_cycle >= 400 && !$isunknown(handshake_state(h))) steady_states[h][handshake_state(h)]++;
      if (request(h) !== req_seen_clk[h]) begin
        note_period(0, h, int'(cycle - toggle_clk[h]));
        req_seen_clk[h] = request(h);
        toggle_clk[h] = cycle;
      end
    end

  always @(negedge hclk)
    for (int h = 0; h < 2; h++)
      if (request(h) !== req_seen_hclk[h]) begin
        note_period(1, h, int'(hcycle - toggle_hclk[h]));
        req_seen_hclk[h] = request(h);
        toggle_hclk[h] = hcycle;
      end

  // cycles of the reset's own clock since the aligned handshake's request toggled
  function automatic int phase_now(int domain, int handshake);
    if (domain == 0) return (request(handshake) !== req_seen_clk[handshake]) ? 0 : int'(cycle - toggle_clk[handshake]);
    return (request(handshake) !== req_seen_hclk[handshake]) ? 0 : int'(hcycle - toggle_hclk[handshake]);
  endfunction

  function automatic void note_reset(int domain);
    int phase;
    last_reset_cycle = cycle;
    if (aligned < 0) return;
    phase = phase_now(domain, aligned);
    if (phase >= PHASES) phase = PHASES - 1;
    hits[domain][aligned][phase]++;
    state_hits[domain][aligned][handshake_state(aligned)]++;
    steps++;
    progress($sformatf("step %0d: %s at %s cycle %0d of the %s round, state %07b (offset %0d clk cycles)", steps,
                       domain == 0 ? "rst_n" : "hresetn", domain == 0 ? "clk" : "hclk", phase,
                       handshake_name(aligned), handshake_state(aligned), aligned_offset));
  endfunction

  // wait for a request toggle, then the given clk cycles, with the stream idle
  task automatic do_align(int arg);
    int handshake;
    logic start;
    handshake = (arg >> 8) & 1;
    aligned = handshake;
    aligned_offset = arg & 255;
    void'($value$plusargs("fixed_offset=%d", aligned_offset));
    start = request(handshake);
    while (request(handshake) === start) @(negedge clk);
    repeat (aligned_offset) @(negedge clk);
  endtask

  // rst_n alone: the hclk registers keep their values, and a write in the first hclk cycle is taken
  task automatic clk_reset_access(bit ctrl, logic [31:0] shift);
    logic [31:0] kept [4];
    bus_lock();
    kept = '{shadow_ctrl, shadow_threshold, shadow_forget, shadow_llr_shift};
    pipe_clear();
    pipe_add(K_NONSEQ, 1'b0, A_CTRL, 0);
    pipe_add(K_NONSEQ, 1'b0, A_THRESHOLD, 0);
    pipe_add(K_NONSEQ, 1'b0, A_FORGET, 0);
    pipe_add(K_NONSEQ, 1'b0, A_LLR_SHIFT, 0);
    pipe_add(K_NONSEQ, 1'b1, A_CTRL, 32'(ctrl));
    pipe_add(K_NONSEQ, 1'b1, A_LLR_SHIFT, shift);
    pipe_add(K_NONSEQ, 1'b0, A_CTRL, 0);
    pipe_add(K_NONSEQ, 1'b0, A_LLR_SHIFT, 0);
    ahb_pipe(1'b0);
    for (int i = 0; i < 4; i++) pipe_expect(i, kept[i], "in the first hclk cycles after rst_n (kept)");
    pipe_expect(6, 32'(ctrl), "after its write in the first hclk cycles after rst_n");
    pipe_expect(7, shift, "after its write in the first hclk cycles after rst_n");
    bus_unlock();
  endtask

  // hresetn alone for its minimum length, then transfers from the first cycle after it
  task automatic hclk_reset_access(logic [31:0] shift);
    realtime start;
    bus_lock();
    hresetn = 1'b0;
    shadow_reset();
    start = $realtime;

    // drive a write that must not be taken while hresetn is low
    @(negedge hclk);
    pipe_clear();
    pipe_add(K_NONSEQ, 1'b1, A_CTRL, 32'h1);
    drive_address(0);
    hwdata = 32'h1;
    repeat (4) @(posedge hclk);
    while ($realtime - start < 4.0 * hclk_ns) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;

    // a write in the first cycle after hresetn, read back in the second, and the reset value written again in the
    // third, before the hclk side sends its first configuration copy; then the run's LLR_SHIFT
    pipe_clear();
    pipe_add(K_NONSEQ, 1'b1, A_THRESHOLD, 32'h55);
    pipe_add(K_NONSEQ, 1'b0, A_THRESHOLD, 0);
    pipe_add(K_NONSEQ, 1'b1, A_THRESHOLD, 32'h60);
    pipe_add(K_NONSEQ, 1'b1, A_LLR_SHIFT, shift);
    pipe_add(K_NONSEQ, 1'b0, A_LLR_SHIFT, 0);
    pipe_add(K_NONSEQ, 1'b0, A_THRESHOLD, 0);
    pipe_add(K_NONSEQ, 1'b0, A_FORGET, 0);
    pipe_add(K_NONSEQ, 1'b0, A_CTRL, 0);
    pipe_add(K_NONSEQ, 1'b0, A_ID, 0);
    ahb_pipe(1'b1);
    pipe_expect(1, 32'h55, "(written in the first hclk cycle after hresetn, read in the second)");
    pipe_expect(4, shift, "(written in the fourth hclk cycle after hresetn)");
    pipe_expect(5, 32'h60, "(written back to its reset value in the third hclk cycle after hresetn)");
    pipe_expect(6, 32'h3, "after hresetn");
    pipe_expect(7, 32'h0, "after hresetn (the write during hresetn is lost)");
    pipe_expect(8, ID_VALUE, "after hresetn");
    bus_unlock();
  endtask

  task automatic do_reset(int arg);
    int clk_cycles;
    bit both;
    clk_cycles = arg & 255;
    both = arg[8] && clk_cycles > 0;
    if (clk_cycles > 0) begin
      rst_n = 1'b0;
      new_epoch();
      if (!both) note_reset(0);
      else last_reset_cycle = cycle;
      progress($sformatf("rst_n%s for %0d clk cycles", both ? " and hresetn" : "", clk_cycles));
      fork
        begin
          repeat (clk_cycles) @(negedge clk);
          rst_n = 1'b1;
          if (!both) clk_reset_access((arg & CTRL_WRITTEN) != 0, 32'((arg >> 12) & 15));
        end
      join_none
    end else begin
      note_reset(1);
      progress("hresetn for 4 hclk cycles");
      fork
        hclk_reset_access(32'((arg >> 12) & 15));
      join_none
    end
    if (both) begin
      hresetn = 1'b0;
      fork
        begin
          hclk_reset_pulse("with rst_n");
          shadow_threshold = 32'h60;
        end
      join_none
    end
  endtask

  // every state that a steady round passes through must have been hit by the swept reset
  function automatic void sweep_report();
    string line;
    string states;
    int total;
    for (int domain = 0; domain < 2; domain++)
      for (int h = 0; h < 2; h++) begin
        total = 0;
        for (int p = 0; p < PHASES; p++) total += hits[domain][h][p];
        if (total == 0) continue;
        line = "";
        for (int p = 0; p < PHASES; p++)
          if (hits[domain][h][p] > 0) line = {line, $sformatf(" %0d:%0d", p, hits[domain][h][p])};
        $display("SWEEP %s against the %s round (%0d to %0d %s cycles), resets by cycle:%s",
                 domain == 0 ? "rst_n" : "hresetn", handshake_name(h), period_min[domain][h], period_max[domain][h],
                 domain == 0 ? "clk" : "hclk", line);
        states = "";
        total = 0;
        for (int state = 0; state < 128; state++) begin
          if (steady_states[h][state] == 0) continue;
          total++;
          states = {states, $sformatf(" %07b:%0d", state[6:0], state_hits[domain][h][state])};
          if (state_hits[domain][h][state] == 0)
            fail($sformatf("%s never started in state %07b of the %s handshake", domain == 0 ? "rst_n" : "hresetn",
                           state[6:0], handshake_name(h)));
        end
        $display("SWEEP %s against the %s handshake, resets by state (%0d states):%s",
                 domain == 0 ? "rst_n" : "hresetn", handshake_name(h), total, states);
        if (total == 0) fail($sformatf("no steady %s round was seen", handshake_name(h)));
      end
  endfunction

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
    if ((run_flags & FLAG_LATENCY) != 0 && latency_count > 0) $display("FIGURE latency_cycles %0d", max_latency);
    if ((run_flags & FLAG_THROUGHPUT) != 0) begin
      if (window_end >= window_start && window_end > 0)
        $display("FIGURE tones_per_cycle %0.4f", 2.0 * 52.0 * real'(last_symbols) / real'(window_end - window_start + 1));
      else fail("no throughput window");
    end
    if (steps > 0) sweep_report();
    if (copy_wait_max > 0) $display("FIGURE copy_after_rst_n_cycles %0d to %0d", copy_wait_min, copy_wait_max);
    progress($sformatf("start %s, %0d swept resets", start_state, steps));
    if (errors == 0) $display("RESET PASS: %s", test);
    else begin
      $display("RESET FAIL: %s, %0d errors", test, errors);
      $error("reset run %s failed", test);
    end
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
        end else if (op == OP_ALIGN) begin
          drive_idle();
          do_align(arg);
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

  // random start state

  `define RESET_TB_SRAM(array, words, label) \
    unknown = 0; \
    zero = 0; \
    for (int i = 0; i < words; i++) begin \
      if ($isunknown(array[i])) unknown++; \
      else if (array[i] == '0) zero++; \
    end \
    if (unknown > 0 || zero > words / 2 || fill) begin \
      for (int i = 0; i < words; i++) array[i] = {$urandom, $urandom}; \
      srams_filled++; \
    end \
    progress($sformatf("%s: %0d words, %0d unknown, %0d zero at start%s", label, words, unknown, zero, \
                       (unknown > 0 || zero > words / 2 || fill) ? ", filled from the bench" : ""));

  task automatic check_start();
    int unknown;
    int zero;
    bit fill;
    fill = $test$plusargs("fill_srams");
    srams_filled = 0;
    `RESET_TB_SRAM(dut.u_lane0.u_chan.u_macro.i_SRAM_1P_behavioral_bm_bist.memory, SRAM_WORDS, "lane 0 channel estimates")
    `RESET_TB_SRAM(dut.u_lane0.u_cov_lo.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr, SRAM_WORDS, "lane 0 covariance low")
    `RESET_TB_SRAM(dut.u_lane0.u_cov_hi.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr, SRAM_WORDS, "lane 0 covariance high")
    `RESET_TB_SRAM(dut.u_lane0.u_sym_lo.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr, SRAM_WORDS, "lane 0 symbol buffer low")
    `RESET_TB_SRAM(dut.u_lane0.u_sym_hi.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr, SRAM_WORDS, "lane 0 symbol buffer high")
    `RESET_TB_SRAM(dut.u_lane1.u_chan.u_macro.i_SRAM_1P_behavioral_bm_bist.memory, SRAM_WORDS, "lane 1 channel estimates")
    `RESET_TB_SRAM(dut.u_lane1.u_cov_lo.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr, SRAM_WORDS, "lane 1 covariance low")
    `RESET_TB_SRAM(dut.u_lane1.u_cov_hi.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr, SRAM_WORDS, "lane 1 covariance high")
    `RESET_TB_SRAM(dut.u_lane1.u_sym_lo.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr, SRAM_WORDS, "lane 1 symbol buffer low")
    `RESET_TB_SRAM(dut.u_lane1.u_sym_hi.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr, SRAM_WORDS, "lane 1 symbol buffer high")

    // flops without reset must hold drawn values, not X
    if ($isunknown({dut.u_regs.cfg_hold_threshold, dut.u_regs.stat_hold_symbols, dut.u_regs.snap_symbols,
                    dut.u_clk_reset.released, dut.u_hclk_reset.released}))
      fail("flops are unknown at the start: run the simulator with its random two-state start");
    progress($sformatf("start: cfg_hold_threshold %02h, stat_hold_symbols %08h, snap_symbols %08h, reset synchronizers %b%b",
                       dut.u_regs.cfg_hold_threshold, dut.u_regs.stat_hold_symbols, dut.u_regs.snap_symbols,
                       dut.u_clk_reset.released, dut.u_hclk_reset.released));
  endtask

  // The flops behind closed clock gates reset only on a falling edge of the
  // synchronized reset in simulation, so each reset rises for exactly two edges
  // of its clock, long enough for its synchronizer to rise and too short for any
  // flop to see it high, and then falls for the given number of cycles.
  task automatic clk_reset_power_on(int cycles);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic hclk_reset_power_on(int cycles, bit access);
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (2) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (cycles) @(negedge hclk);
    hresetn = 1'b1;

    // the release window and the reset values, from the first cycle after hresetn
    if (access) begin
      bus_lock();
      reset_value_reads(1'b1, $sformatf("after the power-on hresetn (start %s)", start_state));
      bus_unlock();
      shadow_reset();
    end
  endtask

  // watchdog
  initial begin
    realtime limit;
    wait (loaded);
    limit = (2.0 * real'(stream_cycles) + 6000.0 * real'(check_count) + 80000.0) * period_ns;
    #(limit);
    $display("ERROR watchdog: the run did not end within %0.1f us", limit / 1000.0);
    $display("RESET FAIL: %s, watchdog", test);
    $error("reset run %s did not end", test);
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
    hcycle = 0;
    copy_wait_start = 0;
    copy_wait_min = 0;
    copy_wait_max = 0;
    aligned = -1;
    aligned_offset = 0;
    steps = 0;
    last_reset_cycle = 0;
    for (int h = 0; h < 2; h++) begin
      req_seen_clk[h] = 1'b0;
      req_seen_hclk[h] = 1'b0;
      toggle_clk[h] = 0;
      toggle_hclk[h] = 0;
      for (int d = 0; d < 2; d++) begin
        period_min[d][h] = 0;
        period_max[d][h] = 0;
        for (int p = 0; p < PHASES; p++) hits[d][h][p] = 0;
        for (int state = 0; state < 128; state++) state_hits[d][h][state] = 0;
      end
      for (int state = 0; state < 128; state++) steady_states[h][state] = 0;
    end
    start_state = "plain";
    void'($value$plusargs("start=%s", start_state));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_state = 32'h9E37_79B9 ^ seed;

    // case file
    test = "";
    void'($value$plusargs("test=%s", test));
    $readmemh($sformatf("tests/cases/c8/reset_%s.hex", test), mem);
    header = mem[0];
    record_base = int'(header[15:0]);
    record_count = int'(header[31:16]);
    check_base = int'(header[47:32]);
    bus_pc = int'(header[63:48]);
    stream_cycles = longint'(header[95:64]);
    check_count = int'(header[111:96]);
    run_flags = int'(header[127:112]);
    if (record_base == 0 || mem[1][103:100] != 4'(OP_HEADER)) begin
      $display("ERROR no case file tests/cases/c8/reset_%s.hex", test);
      $display("RESET FAIL: %s, no case", test);
      $error("no case file");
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

    // power-on resets
    #0.25;
    if (start_state != "plain") check_start();
    #0.25;
    case (start_state)
      "plain": begin
        rst_n = 1'b0;
        hresetn = 1'b0;
        repeat (2) @(posedge hclk);
        fork
          clk_reset_power_on(8);
          hclk_reset_power_on(5, 1'b0);
        join
      end
      // Start the rst_n steps when hresetn falls for the last time, so that the
      // 4 clk cycles of rst_n lie inside the 4 hclk cycles of hresetn.
      "both": begin
        rst_n = 1'b0;
        hresetn = 1'b0;
        fork
          hclk_reset_power_on(4, 1'b1);
          begin
            @(posedge hresetn);
            @(negedge hresetn);
            clk_reset_power_on(4);
          end
        join
      end
      "clk_first": begin
        rst_n = 1'b0;
        clk_reset_power_on(4);
        repeat (20) @(negedge clk);
        hresetn = 1'b0;
        hclk_reset_power_on(4, 1'b1);
      end

      // The clk domain is held in reset until hresetn has ended, because its
      // own assertions judge every cycle once a random start leaves its
      // synchronizer released.
      "hclk_first": begin
        rst_n = 1'b0;
        hresetn = 1'b0;
        hclk_reset_power_on(4, 1'b1);
        repeat (10) @(negedge hclk);
        clk_reset_power_on(4);
      end
      default: begin
        $display("RESET FAIL: %s, unknown start state %s", test, start_state);
        $error("unknown start state");
        $finish;
      end
    endcase
    repeat (4) @(negedge clk);
    armed = 1'b1;
    play();
  end

endmodule
