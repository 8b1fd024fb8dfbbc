// AHB-Lite master and bus scripts

localparam logic [11:0] A_ID = 12'h000, A_CTRL = 12'h004, A_THRESHOLD = 12'h008, A_FORGET = 12'h00C,
                        A_LLR_SHIFT = 12'h010, A_STATUS = 12'h014, A_COLLISION = 12'h018, A_TRAINED = 12'h01C,
                        A_SYMBOLS = 12'h020, A_COLLISIONS = 12'h024, A_DROPS = 12'h028, A_ERRORS = 12'h02C,
                        A_DISCARDS = 12'h030;
localparam logic [31:0] ID_VALUE = 32'h4A49_5243;

localparam int K_NONSEQ = 0, K_IDLE = 1, K_OTHER = 2;

// transfer list of one pipelined sequence
int          p_count;
int          p_kind  [16];
bit          p_write [16];
logic [11:0] p_addr  [16];
logic [2:0]  p_size  [16];
logic [31:0] p_wdata [16];
logic [31:0] p_rdata [16];
int          p_hold  [16];

bit          bus_busy;
bit          hready_other;
realtime     last_write_end;
logic [31:0] shadow_ctrl, shadow_threshold, shadow_forget, shadow_llr_shift;
int          hclk_low_cycles;

assign hready = hready_other & hreadyout;

function automatic string reg_name(logic [11:0] address);
  case (address)
    A_ID:         return "ID";
    A_CTRL:       return "CTRL";
    A_THRESHOLD:  return "THRESHOLD";
    A_FORGET:     return "FORGET";
    A_LLR_SHIFT:  return "LLR_SHIFT";
    A_STATUS:     return "STATUS";
    A_COLLISION:  return "COLLISION";
    A_TRAINED:    return "TRAINED";
    A_SYMBOLS:    return "SYMBOLS";
    A_COLLISIONS: return "COLLISIONS";
    A_DROPS:      return "DROPS";
    A_ERRORS:     return "ERRORS";
    A_DISCARDS:   return "DISCARDS";
    default:      return $sformatf("0x%03h", address);
  endcase
endfunction

function automatic realtime bound_ns();
  return 16.0 * hclk_ns + 8.0 * period_ns;
endfunction

task automatic shadow_reset();
  shadow_ctrl = 32'h0;
  shadow_threshold = 32'h60;
  shadow_forget = 32'h3;
  shadow_llr_shift = 32'h6;
endtask

function automatic void shadow_write(logic [11:0] address, logic [31:0] data);
  case (address)
    A_CTRL:      shadow_ctrl = data & 32'h1;
    A_THRESHOLD: shadow_threshold = data & 32'hFF;
    A_FORGET:    shadow_forget = data & 32'h7;
    A_LLR_SHIFT: shadow_llr_shift = data & 32'hF;
    default: ;
  endcase
endfunction

task automatic bus_lock();
  while (bus_busy) @(negedge hclk);
  bus_busy = 1'b1;
endtask

task automatic bus_unlock();
  bus_busy = 1'b0;
endtask

function automatic logic [31:0] junk();
  return 32'hA5C3_0000 ^ {hclk_count[15:0], ~hclk_count[15:0]};
endfunction

task automatic drive_address(int index);
  if (index < p_count && p_kind[index] != K_IDLE) begin
    hsel   = (p_kind[index] == K_NONSEQ);
    htrans = 2'b10;
  end else begin
    hsel   = (index < p_count);
    htrans = 2'b00;
  end
  if (index < p_count) begin
    haddr  = p_addr[index];
    hwrite = p_write[index];
    hsize  = p_size[index];
  end else begin
    haddr  = 12'hFFC;
    hwrite = 1'b0;
    hsize  = 3'd2;
  end
endtask

// Run p_count transfers back to back. The caller holds the bus; with start_now the
// first address phase is driven in the current hclk low phase.
task automatic ahb_pipe(bit start_now);
  bit ready_now;
  if (!start_now) @(negedge hclk);
  for (int i = 0; i <= p_count; i++) begin
    drive_address(i);
    hwdata = (i > 0 && p_write[i-1]) ? p_wdata[i-1] : junk();
    if (i < p_count && p_hold[i] > 0) begin
      hready_other = 1'b0;
      repeat (p_hold[i]) @(negedge hclk);
      hready_other = 1'b1;
    end
    do begin
      if (i > 0) p_rdata[i-1] = hrdata;
      ready_now = hready;
      @(negedge hclk);
    end while (!ready_now);
    if (i > 0 && p_kind[i-1] == K_NONSEQ && p_write[i-1]) begin
      last_write_end = $realtime - hclk_ns / 2.0;
      if (p_size[i-1] == 3'd2) shadow_write(p_addr[i-1], p_wdata[i-1]);
    end
  end
  hsel = 1'b0;
  htrans = 2'b00;
  hwdata = junk();
endtask

task automatic pipe_clear();
  p_count = 0;
endtask

task automatic pipe_add(int kind, bit write, logic [11:0] address, logic [31:0] data, logic [2:0] size = 3'd2,
                        int hold = 0);
  p_kind[p_count]  = kind;
  p_write[p_count] = write;
  p_addr[p_count]  = address;
  p_wdata[p_count] = data;
  p_size[p_count]  = size;
  p_hold[p_count]  = hold;
  p_rdata[p_count] = 32'h0;
  p_count++;
endtask

task automatic ahb_write(logic [11:0] address, logic [31:0] data, logic [2:0] size = 3'd2);
  bus_lock();
  pipe_clear();
  pipe_add(K_NONSEQ, 1'b1, address, data, size);
  ahb_pipe(1'b0);
  bus_unlock();
endtask

task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
  bus_lock();
  pipe_clear();
  pipe_add(K_NONSEQ, 1'b0, address, 32'h0);
  ahb_pipe(1'b0);
  data = p_rdata[0];
  bus_unlock();
endtask

task automatic expect_read(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF,
                           string context_text = "");
  logic [31:0] data;
  ahb_read(address, data);
  if ((data & mask) != (expected & mask))
    fail($sformatf("%s read 0x%08h, expected 0x%08h (mask 0x%08h) %s", reg_name(address), data, expected, mask,
                   context_text));
endtask

// compare the reads of the last pipe, in order, with expected values
task automatic pipe_expect(int index, logic [31:0] expected, string context_text, logic [31:0] mask = 32'hFFFF_FFFF);
  if ((p_rdata[index] & mask) != (expected & mask))
    fail($sformatf("%s read 0x%08h, expected 0x%08h %s", reg_name(p_addr[index]), p_rdata[index], expected,
                   context_text));
endtask

// registers that must hold their reset values, read back to back from the current hclk low phase
task automatic reset_value_reads(bit start_now, string context_text);
  int first;
  pipe_clear();

  // right after hresetn, a write in the first cycle is taken and read back in the second, and the reset value is
  // written again in the third, before the hclk side sends its first configuration copy
  first = 0;
  if (start_now) begin
    pipe_add(K_NONSEQ, 1'b1, A_THRESHOLD, 32'h55);
    pipe_add(K_NONSEQ, 1'b0, A_THRESHOLD, 0);
    pipe_add(K_NONSEQ, 1'b1, A_THRESHOLD, 32'h60);
  end

  // the snapshot keeps its reset value in the 4th to 6th cycles after hresetn, before the 3-cycle wait has run out
  if (start_now)
    repeat (3) pipe_add(K_NONSEQ, 1'b0, A_SYMBOLS, 0);
  pipe_add(K_NONSEQ, 1'b0, A_THRESHOLD, 0);
  pipe_add(K_NONSEQ, 1'b0, A_ID, 0);
  pipe_add(K_NONSEQ, 1'b0, A_FORGET, 0);
  pipe_add(K_NONSEQ, 1'b0, A_LLR_SHIFT, 0);
  pipe_add(K_NONSEQ, 1'b0, A_CTRL, 0);
  ahb_pipe(start_now);
  if (start_now) begin
    pipe_expect(1, 32'h55, {"(written in the first cycle after hresetn, read in the second) ", context_text});
    for (int index = 3; index < 6; index++)
      pipe_expect(index, 32'h0, $sformatf("(transfer %0d after hresetn, snapshot renewed before the wait ran out) %s",
                                          index + 1, context_text));
    first = 6;
  end
  pipe_expect(first, 32'h60, context_text);
  pipe_expect(first + 1, ID_VALUE, context_text);
  pipe_expect(first + 2, 32'h3, context_text);
  pipe_expect(first + 3, 32'h6, context_text);
  pipe_expect(first + 4, 32'h0, context_text);
endtask

// hresetn for the minimum length, at the current time
task automatic hclk_reset_pulse(string context_text);
  realtime start;
  bus_lock();
  hresetn = 1'b0;
  shadow_reset();
  start = $realtime;

  // a write that must not be taken while hresetn is low
  @(negedge hclk);
  pipe_clear();
  pipe_add(K_NONSEQ, 1'b1, A_CTRL, 32'h1);
  drive_address(0);
  hwdata = 32'h1;
  repeat (4) @(posedge hclk);
  while ($realtime - start < 4.0 * hclk_ns) @(posedge hclk);
  @(negedge hclk);
  hresetn = 1'b1;

  // an access in the first cycle after hresetn ends
  reset_value_reads(1'b1, $sformatf("in the first hclk cycles after hresetn (%s)", context_text));
  bus_unlock();
endtask

// both resets at the current time, each for its minimum length
task automatic both_reset_pulse();
  realtime start;
  start = $realtime;
  rst_n = 1'b0;
  hresetn = 1'b0;
  shadow_reset();
  fork
    begin
      repeat (4) @(negedge clk);
      rst_n = 1'b1;
    end
    begin
      repeat (4) @(posedge hclk);
      while ($realtime - start < 4.0 * hclk_ns) @(posedge hclk);
      @(negedge hclk);
      hresetn = 1'b1;
    end
  join
endtask

// hclk-side checks that hold in every cycle
always @(negedge hclk) begin
  hclk_count <= hclk_count + 1;
  if (!hresetn) hclk_low_cycles <= hclk_low_cycles + 1;
  else hclk_low_cycles <= 0;
  if (armed) begin
    if (hreadyout !== 1'b1) fail("hreadyout is not 1: the registers have no wait states");
    if (hresp !== 1'b0) fail("hresp is not OKAY");
    if (!hresetn && hclk_low_cycles > 0 && hrdata !== 32'h0) fail($sformatf("hrdata 0x%08h while hresetn is low", hrdata));
  end
end

// bus scripts from the case file

task automatic run_script(int start, output int next);
  int index;
  logic [127:0] op_word;
  int op;
  logic [31:0] data, mask, value;
  logic [11:0] address;
  logic [2:0] size;
  realtime deadline;
  index = start;
  forever begin
    op_word = mem[index];
    index++;
    op = int'(op_word[87:80]);
    data = op_word[31:0];
    mask = op_word[63:32];
    address = op_word[75:64];
    size = op_word[78:76];
    case (op)
      BUS_WRITE: ahb_write(address, data, size);
      BUS_READ: expect_read(address, data, mask, $sformatf("(script word %0d)", index - 1));
      BUS_BOUND: begin
        deadline = (data == 0 ? last_write_end : last_word_time) + bound_ns();
        while ($realtime < deadline) @(negedge clk);
      end
      BUS_POLL: begin
        deadline = $realtime + 2.0 * bound_ns() + 4.0 * hclk_ns;
        forever begin
          ahb_read(address, value);
          if ((value & mask) == (data & mask)) break;
          if ($realtime > deadline) begin
            fail($sformatf("%s still reads 0x%08h after 2 x (16 hclk + 8 clk)", reg_name(address), value));
            break;
          end
        end
        progress($sformatf("%s reads 0x%08h", reg_name(address), value));
      end
      BUS_SPECIAL: begin
        if (data == SPECIAL_REGISTERS) special_registers();
        else if (data == SPECIAL_RESET_SWEEP) special_reset_sweep();
      end
      BUS_WAIT: repeat (data) @(negedge clk);
      BUS_READY: begin
        ready_mode = data;
        progress($sformatf("llr_ready %s", data == READY_HIGH ? "high" : data == READY_LOW ? "low" : "random"));
      end
      BUS_RESUME: begin
        next = index;
        return;
      end
      default: begin
        fail($sformatf("bad bus script word %0d", index - 1));
        next = index;
        return;
      end
    endcase
  end
endtask

task automatic skip_script(int start, output int next);
  next = start;
  while (int'(mem[next][87:80]) != BUS_RESUME) next++;
  next++;
endtask

// every register, its mask, reset value and decode
task automatic special_registers();
  logic [11:0] read_only [8];
  logic [11:0] config_address [4];
  logic [31:0] config_mask [4];
  logic [31:0] config_reset [4];
  logic [11:0] unlisted [12];
  progress("register sweep");
  read_only = '{A_COLLISION, A_TRAINED, A_SYMBOLS, A_COLLISIONS, A_DROPS, A_ERRORS, A_DISCARDS, A_ID};
  config_address = '{A_CTRL, A_THRESHOLD, A_FORGET, A_LLR_SHIFT};
  config_mask = '{32'h1, 32'hFF, 32'h7, 32'hF};
  config_reset = '{32'h0, 32'h60, 32'h3, 32'h6};
  unlisted = '{12'h034, 12'h038, 12'h03C, 12'h040, 12'h0FC, 12'h100, 12'h404, 12'h408, 12'h80C, 12'h810,
               12'hFF0, 12'hFFC};

  // reset values, read back to back
  bus_lock();
  pipe_clear();
  pipe_add(K_NONSEQ, 1'b0, A_ID, 0);
  for (int i = 0; i < 4; i++) pipe_add(K_NONSEQ, 1'b0, config_address[i], 0);
  pipe_add(K_NONSEQ, 1'b0, A_STATUS, 0);
  for (int i = 0; i < 7; i++) pipe_add(K_NONSEQ, 1'b0, read_only[i], 0);
  ahb_pipe(1'b0);
  pipe_expect(0, ID_VALUE, "after reset");
  for (int i = 0; i < 4; i++) pipe_expect(1 + i, config_reset[i], "after reset");
  pipe_expect(5, 32'h0, "after reset (bit 0 aside)", 32'hFFFF_FFFE);
  for (int i = 0; i < 7; i++) pipe_expect(6 + i, 32'h0, "after reset");
  bus_unlock();

  // read/write masks
  for (int i = 0; i < 4; i++) begin
    ahb_write(config_address[i], 32'hFFFF_FFFF);
    expect_read(config_address[i], config_mask[i], 32'hFFFF_FFFF, "after writing all ones");
    ahb_write(config_address[i], 32'h5A5A_5A5A);
    expect_read(config_address[i], 32'h5A5A_5A5A & config_mask[i], 32'hFFFF_FFFF, "after writing 0x5A5A5A5A");
    ahb_write(config_address[i], 32'h0);
    expect_read(config_address[i], 32'h0, 32'hFFFF_FFFF, "after writing 0");
  end

  // read-only registers ignore writes
  for (int i = 0; i < 8; i++) ahb_write(read_only[i], 32'hFFFF_FFFF);
  ahb_write(A_STATUS, 32'hFFFF_FFFF);
  for (int i = 0; i < 7; i++) expect_read(read_only[i], 32'h0, 32'hFFFF_FFFF, "after a write to a read-only register");
  expect_read(A_ID, ID_VALUE, 32'hFFFF_FFFF, "after a write");
  expect_read(A_STATUS, 32'h1, 32'hFFFF_FFFF, "after a write");

  // writes of byte and halfword size are ignored
  ahb_write(A_THRESHOLD, 32'h12);
  ahb_write(A_THRESHOLD, 32'hFFFF_FFFF, 3'd0);
  ahb_write(A_THRESHOLD, 32'hFFFF_FFFF, 3'd1);
  ahb_write(A_CTRL, 32'hFFFF_FFFF, 3'd0);
  ahb_write(A_LLR_SHIFT, 32'hFFFF_FFFF, 3'd1);
  expect_read(A_THRESHOLD, 32'h12, 32'hFFFF_FFFF, "after byte and halfword writes");
  expect_read(A_CTRL, 32'h0, 32'hFFFF_FFFF, "after a byte write");
  expect_read(A_LLR_SHIFT, 32'h0, 32'hFFFF_FFFF, "after a halfword write");

  // unlisted addresses read 0, ignore writes and alias nothing
  ahb_write(A_FORGET, 32'h5);
  for (int i = 0; i < 12; i++) ahb_write(unlisted[i], 32'hFFFF_FFFF);
  for (int i = 0; i < 12; i++) expect_read(unlisted[i], 32'h0, 32'hFFFF_FFFF, "at an unlisted address");
  expect_read(A_CTRL, 32'h0, 32'hFFFF_FFFF, "after writes to unlisted addresses");
  expect_read(A_THRESHOLD, 32'h12, 32'hFFFF_FFFF, "after writes to unlisted addresses");
  expect_read(A_FORGET, 32'h5, 32'hFFFF_FFFF, "after writes to unlisted addresses");
  expect_read(A_LLR_SHIFT, 32'h0, 32'hFFFF_FFFF, "after writes to unlisted addresses");

  // transfers to another subordinate and IDLE transfers are not taken
  bus_lock();
  pipe_clear();
  pipe_add(K_OTHER, 1'b1, A_CTRL, 32'h1);
  pipe_add(K_IDLE, 1'b1, A_THRESHOLD, 32'h77);
  pipe_add(K_OTHER, 1'b1, A_FORGET, 32'h7);
  pipe_add(K_NONSEQ, 1'b0, A_CTRL, 0);
  pipe_add(K_NONSEQ, 1'b0, A_THRESHOLD, 0);
  pipe_add(K_NONSEQ, 1'b0, A_FORGET, 0);
  ahb_pipe(1'b0);
  pipe_expect(3, 32'h0, "after a write with hsel low");
  pipe_expect(4, 32'h12, "after an IDLE transfer");
  pipe_expect(5, 32'h5, "after a write with hsel low");

  // an address phase held by another subordinate's wait states is taken once hready rises
  pipe_clear();
  pipe_add(K_OTHER, 1'b1, 12'h100, 32'h9);
  pipe_add(K_NONSEQ, 1'b1, A_THRESHOLD, 32'h33, 3'd2, 3);
  pipe_add(K_NONSEQ, 1'b0, A_THRESHOLD, 0);
  ahb_pipe(1'b0);
  pipe_expect(2, 32'h33, "after an address phase held by hready");

  // back-to-back writes and reads
  pipe_clear();
  pipe_add(K_NONSEQ, 1'b1, A_THRESHOLD, 32'h44);
  pipe_add(K_NONSEQ, 1'b0, A_THRESHOLD, 0);
  pipe_add(K_NONSEQ, 1'b1, A_FORGET, 32'h6);
  pipe_add(K_NONSEQ, 1'b1, A_LLR_SHIFT, 32'h9);
  pipe_add(K_NONSEQ, 1'b0, A_FORGET, 0);
  pipe_add(K_NONSEQ, 1'b0, A_LLR_SHIFT, 0);
  pipe_add(K_NONSEQ, 1'b1, A_CTRL, 32'h1);
  pipe_add(K_NONSEQ, 1'b0, A_CTRL, 0);
  pipe_add(K_NONSEQ, 1'b1, A_CTRL, 32'h0);
  pipe_add(K_NONSEQ, 1'b0, A_CTRL, 0);
  ahb_pipe(1'b0);
  pipe_expect(1, 32'h44, "in the cycle after its write");
  pipe_expect(4, 32'h6, "right after its write");
  pipe_expect(5, 32'h9, "right after its write");
  pipe_expect(7, 32'h1, "in the cycle after its write");
  pipe_expect(9, 32'h0, "in the cycle after its write");
  bus_unlock();

  // nothing reached the datapath
  expect_read(A_STATUS, 32'h1, 32'hFFFF_FFFF, "after the register sweep");
  expect_read(A_DISCARDS, 32'h0, 32'hFFFF_FFFF, "after the register sweep");
endtask

// drive one symbol of zero tones while the case stream is paused
task automatic send_plain(int channel, int kind);
  for (int pair = 0; pair < 52; pair++) begin
    @(negedge clk);
    tone_valid = 1'b1;
    tone_channel = 4'(channel);
    tone_type = 2'(kind);
    tone_pair = 6'(pair);
    tone_data = '0;
  end
  @(negedge clk);
  tone_valid = 1'b0;
  last_word_time = $realtime - period_ns / 2.0;
endtask

// both resets swept in clk steps across a THRESHOLD write and its crossing
task automatic special_reset_sweep();
  localparam int STEPS = 48;
  logic [31:0] value;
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

    // Read three cycles after the release. The first transfers after hresetn are
    // checked by hclk_reset_pulse, and here they would hide what the sweep finds.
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
    send_plain(step % 16, 1);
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
