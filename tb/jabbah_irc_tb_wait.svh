// Snapshot reads after hresetn alone

localparam int WAIT_RESETS = 8;
localparam int WAIT_READS = 15;
localparam int FIRST_RENEWAL = 12;

// One hresetn alone of the given length in hclk cycles, with DISCARDS at count in the clk domain
task automatic hresetn_wait_reads(int length, logic [31:0] count, string context_text);
  int renewed;

  // hold hresetn alone, starting and ending at a falling hclk edge
  bus_lock();
  @(negedge hclk);
  hresetn = 1'b0;
  shadow_reset();
  repeat (length) @(negedge hclk);
  hresetn = 1'b1;

  // read DISCARDS with an address phase in every cycle from the first after the release
  pipe_clear();
  repeat (WAIT_READS) pipe_add(K_NONSEQ, 1'b0, A_DISCARDS, 0);
  ahb_pipe(1'b1);
  bus_unlock();

  // check for 0 up to the earliest renewal, then for 0 or count, never 0 again after count
  renewed = 0;
  for (int index = 0; index < WAIT_READS; index++) begin
    if (p_rdata[index] == count && renewed == 0) renewed = index + 1;
    if (index + 1 < FIRST_RENEWAL && p_rdata[index] != 32'h0)
      fail($sformatf("DISCARDS read 0x%08h in hclk cycle %0d after hresetn, before the first renewal can land %s",
                     p_rdata[index], index + 1, context_text));
    else if (p_rdata[index] != count && (p_rdata[index] != 32'h0 || renewed > 0))
      fail($sformatf("DISCARDS read 0x%08h in hclk cycle %0d after hresetn, expected 0 or 0x%08h %s", p_rdata[index],
                     index + 1, count, context_text));
  end
  if (renewed > 0)
    progress($sformatf("hresetn for %0d hclk cycles, first renewal read in cycle %0d", length, renewed));
  else
    progress($sformatf("hresetn for %0d hclk cycles, no renewal read by cycle %0d", length, WAIT_READS));
endtask

// Several resets of hresetn alone, each at another clk phase and of another length, with DISCARDS known and not 0
task automatic hresetn_wait_run();
  int lengths [WAIT_RESETS] = '{4, 5, 4, 7, 4, 12, 6, 36};
  logic [31:0] count;
  realtime deadline;
  progress($sformatf("%0d resets of hresetn alone with DISCARDS read in every hclk cycle after each", WAIT_RESETS));
  count = 32'h0;
  for (int step = 0; step < WAIT_RESETS; step++) begin
    // add one discarded symbol, ENABLE being 0
    send_plain(step % CHANNELS, 1);
    count += 32'd52;
    while ($realtime < last_word_time + bound_ns()) @(negedge clk);
    expect_read(A_DISCARDS, count, 32'hFFFF_FFFF, $sformatf("before reset %0d", step));

    // move the release by a fraction of a clk period
    repeat (step) @(negedge hclk);
    hresetn_wait_reads(lengths[step], count, $sformatf("(reset %0d)", step));

    // check that the renewal has landed one crossing bound after the reads
    deadline = $realtime + bound_ns();
    while ($realtime < deadline) @(negedge clk);
    expect_read(A_DISCARDS, count, 32'hFFFF_FFFF, $sformatf("after reset %0d", step));
    expect_read(A_STATUS, 32'h1, 32'hFFFF_FFFF, $sformatf("after reset %0d", step));
  end
endtask
