Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below has its failing case, its severity, the fix
that the specification now carries (or the reason for none) and the test or
run that covers it. Runs named ``bench:NAME`` are runs of the top-level
testbench (``+test=NAME``); the test plan in ``tb/README.rst`` says what
each checks. Rows P1 to P4 come from the same review of the pilot schedule
that closes S7. Rows B1 and B2 come from the review of the delay line
buffer (release 1.1), which found the four-edge delay, the decision's stage
count, back-pressure, resets, the entry gates' enables and the select's
timing sound.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A covariance from one LTF difference vector is singular: with d0 =
       37-21j and d1 = -15+44j, det = 3,911,410 - 2,187,441 - 1,723,969 = 0,
       and after rounding det = -101, so every LLR of the tone flips. A
       saturated R11 under a strong interferer also makes det negative.
     - high
     - Diagonal load ``beta`` in the initial covariance and in every
       update; det at full width with a floor; exponent chosen so that no
       field saturates alone.
     - model unit vectors of the weight unit (floor active, det negative);
       bench:mixed checks LLR signs against the transmitted bits
   * - R2
     - Beats formed by pair index pair a data tone of one lane with a pilot
       of the other, 416 valid LLRs per 16-QAM symbol for 384 bits.
     - high
     - Beat k carries the k-th data tone of each lane; 48 beats per data
       symbol.
     - bench:workload, bench:mixed (beat count, llr_last, exact LLRs for
       every scheme)
   * - R3
     - Back-pressure or a wrong channel tag let a new symbol overwrite a
       buffered one, and its LLRs left as a mix of two symbols.
     - high
     - Per-channel pending bit; a symbol of a pending channel is dropped at
       its pair 0 and counted; a started pass completes; contract breaks are
       discarded and counted.
     - bench:backpressure, bench:contract
   * - R4
     - A dropped training pass let a packet's data use the previous
       packet's channel estimate.
     - high
     - Training passes are never dropped for back-pressure and start ahead
       of data passes; LTF1 clears the trained bit even when dropped; data
       of an untrained channel is dropped.
     - bench:backpressure (LTF1 and LTF2 during a long stall)
   * - R5
     - Lanes that decide drops on their own pair different symbols under
       one beat.
     - high
     - One pass queue and one decision for both lanes; a pass ends when
       both lanes end it.
     - bench:backpressure (channel and symbol of every beat against the
       model); assertions in the LLR merge that both lanes end a symbol on
       the same beat and that no symbol record is overwritten while its
       beats wait
   * - R6
     - ``rst_n`` alone returned the configuration copy to reset values
       while the AHB-Lite registers kept theirs.
     - high
     - The configuration is copied again and again; a configuration-valid
       bit in the ``clk`` domain holds tones off until a copy lands.
     - bench:reset_clk, bench:reset_both
   * - R7
     - SRAMs clocked 0.3 ns early spend the 0.6 ns skew budget.
     - medium
     - No intentional SRAM offset; SRAMs on the leaf nets of their pin
       flops; skew measured with the 5% derates.
     - clock-tree report script (``scripts/clock_tree_report.tcl``) after
       clock-tree synthesis
   * - R8
     - Four dual-ports in a row (2,742 um) do not fit the core width at 62%.
     - high
     - Three dual-ports per long edge, the second covariance SRAM stacked
       under the first across a channel of at least 80 um.
     - floorplan run and the floorplan check script
   * - R9
     - The tree builder's buffer spacing cannot meet 3.0 ns of insertion
       from the south-west corner.
     - medium
     - Scripted trunk and H-tree of strong buffers about 1 mm apart.
     - clock-tree report script after clock-tree synthesis
   * - R10
     - The locked cell bar of 220,000 admits a netlist above this machine's
       sign-off capacity.
     - medium
     - None: the bar is a ceiling. The lane count rests on the cell count
       of the first synthesis.
     - first-synthesis record in ``runs/``
   * - S1
     - LTF2's pass needs ``beta`` and the exponent at its first tone, but
       ``beta`` is complete only after its last; a second sweep doubles the
       pass and breaks the 84-cycle bound for the next data symbol.
     - high
     - LTF2 stores ``d`` marked raw; the first data pass forms
       ``d d^H + beta I`` with ``beta`` and the exponent known.
     - bench:workload (first data symbol after training, exact)
   * - S2
     - An exponent chosen from new pilot products alone (0 after a strong
       interferer fades) saturates every stored field, and det goes
       negative.
     - high
     - The exponent bound includes the channel's peak from its last
       writing pass.
     - model unit case of the exponent rule; bench:mixed
   * - S3
     - A dropped data symbol shifts every later symbol of the packet at
       the decoder.
     - high
     - ``llr_symbol`` numbers each channel's data symbols since LTF2,
       dropped ones included.
     - bench:backpressure (symbol numbers across drops)
   * - S4
     - An LTF2 without a valid LTF1 trains the channel on old SRAM
       contents.
     - high
     - Per-channel LTF1-valid bit; LTF2 without it is dropped and the
       channel stays untrained.
     - bench:contract, bench:reset_clk
   * - S5
     - Under a strong interferer, rounding leaves ``|R12|^2 = R11 R22`` and
       det is clamped to one LSB: the SINR is about 23,000 times too high.
     - high
     - det floor ``beta (R11 + R22 - beta)`` at the field scale.
     - model unit vectors of the weight unit (floor active)
   * - S6
     - Back-pressure makes the training rules contradict each other: an
       LTF2 behind a queued LTF1 must either overwrite it or be dropped.
     - high
     - Training passes never wait for ``llr_ready`` and overtake waiting
       and held data passes, so an LTF1 pass completes long before its
       LTF2 arrives. An LTF1 meeting its own channel's unfinished pass is
       dropped, and the packet is lost and counted.
     - bench:backpressure
   * - S7
     - At full load, a data pass queued behind an LTF2 pass starts late by
       the LTF2 pass's extra cycles (its channel-estimate writes and the
       next symbol's pilot reads), and with no idle cycle in the input the
       delay does not drain: the lane testbench measured 98 cycles with
       LTF2 and data alternating, and the top-level testbench 96, over the
       84-cycle bound.
     - high
     - A data symbol's pilots are read at the head of its own pass. Every
       tone uses each SRAM port at one fixed stage, so no pass window
       exceeds 52 accesses on any port, and the data tones wait five stages
       for the decision. Latency is 79 cycles for any mix.
     - bench:burst; lane testbench, case ``interleaved``
   * - S8
     - Four pilot residual slots replace a store for every channel, to bring
       the outline under 7 mm2; under a long decoder stall a data symbol
       that finds no free slot is dropped.
     - low
     - Dropped and counted like other drops, numbered by ``llr_symbol``.
     - top-level smoke test (five channels during a 400-cycle stall);
       bench:backpressure
   * - P1
     - An urgent training pass could take the issue slot between the pilots
       at the head of a data pass: after a stall, a training pass that has
       waited 64 cycles becomes urgent at the third pilot, issues its
       remaining tones, and the decision at the fixed cycle is formed from
       three pilots, so the flag and the exponent are wrong.
     - high
     - The four pilots are one unit, issued in the first four cycles of the
       pass whatever the urgency and FIFO room. Urgency takes the slot from
       data tones only, and ``B`` is read in the cycle of the first pilot.
     - lane testbench, case ``urgent``; assertion in the scheduler that the
       pilots of a pass issue in four consecutive cycles
   * - P2
     - The latency derivation of the pilot schedule left out a cycle: from
       the push into the LLR FIFO to the edge at which the decoder takes the
       beat is three cycles, not two, so the figure is 80 without a bypass
       of the data queue.
     - low
     - The data queue passes a symbol straight from its input when empty,
       as the training queue does, so a pass starts two cycles after the
       last pair. Latency 79.
     - latency figure of every bench run without back-pressure; bench:burst
   * - P3
     - The Interface page still described the channel-estimate arbiter
       (pilot read first, then the LTF2 write queue, then the pass read),
       which the pilot schedule removes, and did not give the outcome where
       a covariance read meets a covariance write.
     - low
     - The table of meeting requests gives the fixed port stages and why
       no two requests meet on one address. The Passes section says that
       urgency never interrupts the pilots.
     - lane testbench, case ``interleaved`` (no tone waits for the port)
   * - P4
     - The pass tracker still followed each lane with its own read pointer
       and a signed lead counter. Since the pilot schedule both lanes report
       every pass done in the same cycle, so the second pointer and the
       counter are dead logic that no input can reach.
     - low
     - One read pointer. A pass retires when both lanes report it done,
       which they do together.
     - assertion in the tracker that the two lanes' done signals are equal
       in every cycle, in every bench run; ``make test-assertions-bad`` shows
       it failing on a copy where lane 1 reports a training pass one cycle
       late
   * - B1
     - Scan capture can leave the delay line's pointer not one-hot. With
       0000 no entry is written and stage 9 takes zeros, and with 0101 two
       entries are written and stage 9 takes their OR, until the next
       ``rst_n`` (in a simulation of the proposed buffer, 1,841 of 1,841 and
       1,767 of 1,843 stage 9 words were wrong).
     - low
     - The pointer takes a one into its first entry only behind three
       zeros, so any state is one-hot again within four edges, without a
       reset. The one-hot assertion is off while ``rst_n`` is low.
     - ``make test-pointer-recovery``: the lane testbench passes on a copy
       whose pointer leaves reset as 0000, and fails on the same copy with a
       plain ring
   * - B2
     - The pointer walks over stale entries while the line is empty, so the
       select's outputs switch in every cycle at the stage 9 inputs (74 bit
       flips a cycle per lane with random words), about 0.3 to 0.5 mW a lane
       in the idle and four-QPSK runs.
     - low
     - The select opens only in a cycle in which stage 9 loads, from the
       stage 8 valid flop.
     - idle and four-QPSK power of the routed layout (make check-power)

Eight-channel configuration
---------------------------

The plan for ``jabbah_irc_c8`` (one channel-count parameter, 512-deep SRAMs,
an outline of its own, ``jabbah_irc`` kept at release 1.2) was reviewed
twice against the requirements, the released specification and RTL and the
kit's SRAM views. Rows C1 to C5 come from the review of the plan, rows D1
to D3 from the review of the planned parameterization before the RTL
changed. The second review also found sound the 9-bit addresses (highest
used address 499), the spacing counter at 415, a training FIFO of eight
entries, the latency argument at 416-cycle spacing, the zero-filled
``COLLISION`` and ``TRAINED`` snapshots, the reset values of the shrunk
registers and the scaling of the low-load power case. Runs named
``c8:NAME`` are runs of the eight-channel testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Kept at 832 cycles, the spacing rule lets eight channels send 8 x 52
       pairs per 832 cycles, one tone a cycle. The workload measures 1.00
       against the specification's 2.0, and with tones in half the power
       window full load falls to about 49 mW, which puts idle near 14%.
     - high
     - The spacing is 52 x ``CHANNELS``, 416 cycles at eight channels.
     - ``c8:workload`` at 416-cycle spacing, printing the throughput;
       ``c8:contract`` with a channel's symbols exactly 416 cycles apart
       while its LTF1 pass may still wait, and 415 apart as a break
   * - C2
     - A generate branch on the SRAM depth renames the hierarchy, so the
       locked reset testbench, which reads ``u_lane0.u_chan.u_macro`` and
       below by path, no longer elaborates, and the sixteen-channel netlist
       and layout names change.
     - high
     - Each configuration's SRAM wrappers are chosen by its file list, and
       the top module's name and channel count by two defines.
     - the locked testbenches on this RTL at sixteen channels (``make
       test-function``, ``make test-reset``); ``make equiv-freeze`` against
       freeze 520cdcf
   * - C3
     - Two builds of release 1.2 on the same RTL moved full load from 98.50
       to 91.93 mW and ``clk`` skew from 0.554 to 0.231 ns, and the ``clk``
       median sits 0.006 ns inside its drop-in bound, so a re-placement of
       ``jabbah_irc`` would fail the drop-in check.
     - high
     - No re-spin: ``make release-1-2`` builds release 1.2's layout from
       its own commit, and ``make signoff`` signs it off with this
       checkout's RTL, proved equal to the frozen RTL.
     - ``make release-1-2`` and the ``jabbah_irc`` sign-off run of ``make
       signoff``
   * - C4
     - A second top compared side by side with the first reads as a second
       design, against the requirement of one design at full size.
     - medium
     - One RTL with one parameter, hardened in two configurations, each
       presented against its own targets.
     - README and specification (Eight-channel configuration)
   * - C5
     - The locked cell bar of 260,000 lets 390,000 synthesized cells pass,
       and the 7 mm2 outline bound is above ``jabbah_irc``'s own outline,
       while the formula gives about 5.1 mm2.
     - medium
     - The cell value stays a ceiling at twice the estimate. The outline
       from the formula at the first synthesis replaces the bound at RTL
       freeze.
     - first-synthesis cell count in the run records; ``make
       check-floorplan`` against the formula
   * - D1
     - Training passes queue behind each other, and each lane counts the
       64-cycle wait from its own start, so each one queued ahead adds up to
       64 cycles. After a decoder stall that leaves four data passes
       waiting, four LTF1 and four LTF2 back to back with data between
       them make channel 7's LTF2 pass read its last tone 410 cycles after
       its pair 0 and retire at 424, so its first data symbol, legal at 416,
       is dropped.
     - medium
     - Not fixed. Counting the wait from the symbol's end would change the
       sixteen-channel schedule, which stays as released. The specification
       states the bound without back-pressure and this exception, and the
       drop never corrupts a buffered word.
     - ``c8:backpressure`` replays the sequence and checks the drop
   * - D2
     - The plan narrows the channel without saying where channels 8 to 15
       are tested. Narrowed at the port, a channel 9 pair continues an open
       channel 1 symbol with no error, and ``mod_valid`` for channel 9 sets
       channel 1's scheme. Left at four bits, ``age_run[9]`` reads past an
       8-bit vector, and a channel 9 LTF1 can be accepted and its pass
       overwrite channel 1's covariance.
     - high
     - The input registers keep whether the channel is below ``CHANNELS``.
       An unknown channel never continues or starts a symbol, counts one
       break a pair and never sets a scheme, and the channel is narrowed
       only behind the test.
     - ``c8:contract``: a channel 9 pair inside an open symbol, a whole
       channel 9 LTF1 (52 breaks, no other change), ``mod_valid`` for
       channel 9 before a channel 1 data symbol; on RTL and netlists
   * - D3
     - The data FIFO and the pass trackers pack ``{slot, channel}`` at fixed
       slices. With a 3-bit channel in a 6-bit entry, slot 3 reads as slot
       1, so the symbol leaves with another symbol's scheme and number and
       frees the wrong slot.
     - low
     - The slices follow ``CHANNEL_BITS``.
     - ``c8:backpressure``, which holds all four slots at once
