Interface
=========

jabbah_irc takes frequency-domain tones of up to 16 MR-OFDM Option 1 channels
from the FFT engine, two tones a cycle, and returns 6-bit LLRs to the FEC
decoder. It is programmed over AHB-Lite. This page gives what you see at the
ports and registers, enough to verify the block from. The arithmetic behind
the LLR values is in the specification's Arithmetic section, and the reference
model in ``model/`` implements it bit for bit.

Configurations
--------------

The same RTL is built as ``jabbah_irc`` with 16 channels and as
``jabbah_irc_c8`` with 8. Both have the same ports and registers. The
channel count sets the following, and everything else on this page holds for
both.

.. list-table::
   :header-rows: 1

   * - Item
     - ``jabbah_irc``
     - ``jabbah_irc_c8``
   * - Channels
     - 0 to 15
     - 0 to 7
   * - Symbol spacing (52 cycles a channel)
     - 832 cycles
     - 416 cycles
   * - ``tone_channel``, ``mod_channel``, ``llr_channel``
     - 4 bits
     - 4 bits, ``llr_channel`` bit 3 always 0
   * - Channel bits of ``COLLISION`` and ``TRAINED``
     - 15:0
     - 7:0, bits 15:8 read 0

The symbol spacing is the shortest time between the starts of two symbols of
one channel. At 52 cycles a channel, a full symbol period of every channel
keeps the input busy in every cycle in both configurations.

Ports
-----

Every port except the AHB-Lite group is synchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Compute clock, 112 MHz
   * - ``rst_n``
     - in
     - 1
     - Reset of the ``clk`` domain, active low, asserted asynchronously
   * - ``tone_valid``
     - in
     - 1
     - A tone pair is present
   * - ``tone_channel``
     - in
     - 4
     - Channel of the pair, within the configuration's channels
   * - ``tone_pair``
     - in
     - 6
     - Pair index, 0 to 51
   * - ``tone_type``
     - in
     - 2
     - 0 ignored symbol, 1 LTF1, 2 LTF2, 3 data symbol
   * - ``tone_data``
     - in
     - 80
     - Two tones, see `Tone format`_
   * - ``mod_valid``
     - in
     - 1
     - Modulation update for one channel
   * - ``mod_channel``
     - in
     - 4
     - Channel to update, within the configuration's channels
   * - ``mod_scheme``
     - in
     - 2
     - 0 listening, 1 BPSK, 2 QPSK, 3 16-QAM
   * - ``llr_valid``
     - out
     - 1
     - An LLR beat is present
   * - ``llr_ready``
     - in
     - 1
     - The decoder takes the beat
   * - ``llr_channel``
     - out
     - 4
     - Channel of the beat
   * - ``llr_scheme``
     - out
     - 2
     - Scheme of the symbol, sets how many LLRs of each tone are valid
   * - ``llr_symbol``
     - out
     - 8
     - Data symbol number since the channel's LTF2, modulo 256
   * - ``llr_last``
     - out
     - 1
     - Last beat (48th) of the symbol
   * - ``llr_data``
     - out
     - 48
     - Two tones of four LLRs each, see `LLR format`_
   * - ``hclk``
     - in
     - 1
     - AHB-Lite clock, 50 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - Reset of the ``hclk`` domain, active low, asserted asynchronously
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - AHB-Lite subordinate inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - AHB-Lite subordinate outputs
   * - ``test_mode``
     - in
     - 1
     - Test mode; bypasses the reset synchronizers. Tie low in use
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Tie low in use
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs

Tone format
-----------

One cycle carries two tones of the same channel and symbol. Pair ``i`` holds
active tone -52+i in bits 39:0 (lane 0) and active tone 1+i in bits 79:40
(lane 1). Each 40-bit tone is antenna 0 I, antenna 0 Q, antenna 1 I,
antenna 1 Q, from the least significant bit, each 10-bit two's complement.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - lane 0, antenna 0, I
   * - 19:10
     - lane 0, antenna 0, Q
   * - 29:20
     - lane 0, antenna 1, I
   * - 39:30
     - lane 0, antenna 1, Q
   * - 79:40
     - lane 1, same order

Pilots sit at tones -38, -26, -14, -2, 2, 14, 26 and 38, so at pairs 14, 26,
38 and 50 of lane 0 and pairs 1, 13, 25 and 37 of lane 1. The other 48 pairs
of each lane are data tones. The k-th data tone of a lane is its k-th
non-pilot pair in pair order.

Input contract
--------------

- A channel-symbol is 52 pairs of one channel and one type, in consecutive
  cycles, pair 0 to 51 in order.
- Channel-symbols may follow each other back to back or with gaps.
- Two symbols of one channel start at least the symbol spacing apart. The
  spacing holds from every pair 0 that starts a symbol, also for dropped and
  ignored symbols and while tones are discarded.
- Every pair carries a channel of the configuration.
- ``tone_type`` 0 marks a symbol that the block ignores. Its pairs must still
  keep the contract.

A break of the contract is detected in the cycle it occurs and counted by
the state of that cycle, whatever the state was at the symbol's pair 0.
While tones are taken it counts in ``ERRORS``. While they are discarded a
breaking pair counts only in ``DISCARDS``, and a cycle without
``tone_valid`` is not counted. These count as breaks:

- a cycle without ``tone_valid``, or with another channel, type or pair
  than the next one expected, while a symbol is open;
- a pair other than 0 while no symbol is open;
- a pair 0 whose channel started a symbol less than the symbol spacing
  before;
- a pair of a channel that the configuration does not have, which in
  ``jabbah_irc_c8`` is channel 8 to 15.

The open symbol is abandoned: its pairs are discarded and it is never
passed on. A pair 0 that breaks an open symbol starts a new one, unless it
breaks the spacing rule itself. Nothing buffered for another channel, and no
symbol waiting for its pass, is touched by a break. An abandoned LTF2
leaves the channel's LTF1-valid bit as it was.

A cycle counts at most once in ``ERRORS``, also where a pair breaks the
contract in two ways. A pair of a channel that the configuration does not
have never starts or continues a symbol, so each such pair counts once, and
a whole symbol of channel 9 sent to ``jabbah_irc_c8`` adds 52 to ``ERRORS``.
Its first pair also abandons an open symbol, without a second count. Such a
pair reaches no channel's state and no SRAM word, not even those of the
channel with the same low three bits (channel 1 for channel 9). A
``mod_valid`` for such a channel is ignored, also in the cycle of a pair 0.

Symbol acceptance
-----------------

A channel-symbol that keeps the contract is accepted, written into the
symbol buffer and queued for its pass, unless one of the rules below drops
or ignores it. A dropped symbol is counted in ``DROPS``. The first row of
the table that applies decides.

.. list-table::
   :header-rows: 1

   * - Condition at pair 0
     - Outcome
   * - Block disabled (``CTRL.ENABLE`` = 0), or the configuration has not
       landed since ``rst_n`` ended
     - Every pair discarded and counted in ``DISCARDS``
   * - Type 0
     - Ignored
   * - The channel's previous pass is queued or running
     - Dropped
   * - LTF1
     - Accepted. At its pair 0, an LTF1 clears the channel's trained and
       LTF1-valid bits, also when it is dropped
   * - LTF2 without the channel's LTF1-valid bit
     - Dropped. The trained bit stays clear
   * - LTF2 with LTF1-valid
     - Accepted. The data symbol number and the pilot sequence restart at
       its pair 0. Its pass sets the trained bit when it retires, unless an
       LTF1 of the channel has started in the meantime
   * - Data, channel not trained
     - Dropped
   * - Data, channel trained, scheme 1 to 3, all four residual slots held
       by earlier data symbols (arriving, waiting or in their passes)
     - Dropped. The data symbol number and pilot sequence advance
   * - Data, channel trained, scheme listening
     - Ignored, but the data symbol number and pilot sequence advance
   * - Data, channel trained, scheme 1 to 3
     - Accepted. The data symbol number and pilot sequence advance

The scheme of a data symbol is the channel's scheme at its pair 0.
``mod_valid`` sets ``mod_scheme`` as the scheme of ``mod_channel`` for the
symbols that start after it. A ``mod_valid`` in the same cycle as a pair 0
of that channel applies to that symbol.

The data symbol number of a channel counts its data symbols since the LTF2
that trained it, dropped and ignored ones included, starting at 0. It leaves
with the symbol's beats as ``llr_symbol``, so the decoder can tell a lost
symbol and insert erasures. A data symbol abandoned after its pair 0 still
advances the number and the pilot sequence.

Passes
------

Each accepted symbol gets one pass through both lanes. Training passes
(LTF1, LTF2) produce no LLRs and never wait for ``llr_ready``. Data passes
start in the order their symbols were accepted. A training pass starts
ahead of any waiting data pass. Inside a lane the two kinds share the issue
slot: a running data pass keeps it while ``llr_ready`` lets it proceed, and
a training pass takes it while the data pass is held by back-pressure, when
no data pass runs, or after it has waited 64 cycles, but never during the
four pilots at the head of a data pass, which are issued in the pass's first
four cycles. A training pass starts once the training pass before it has
issued its last tone, at the earliest two cycles after its last pair, and
its wait is counted from its start. It becomes urgent after exactly 64
cycles of waiting and takes the slot at the next data tone. A pass, once
started, always completes.

Training passes that queue behind each other after a stall of the decoder
can hold a channel's pass past its next symbol. In ``jabbah_irc_c8`` such a
pass can still be pending when the channel's next symbol starts, one symbol
spacing (416 cycles) after the symbol of the pass. That symbol is then
dropped and counted in ``DROPS``, as under back-pressure (specification,
Eight-channel configuration). A data symbol dropped behind a pending LTF2
pass still takes its data symbol number and advances the pilot sequence.
An LTF1 dropped there clears the trained bit, and the pending pass then
retires without setting it, so the channel stays untrained until its next
LTF1 and LTF2.

LLR format
----------

A data symbol leaves as exactly 48 beats. Beat k carries the k-th data tone
of lane 0 in bits 23:0 and the k-th data tone of lane 1 in bits 47:24. Each
24-bit tone holds four 6-bit two's complement LLRs, LLR j in bits 6j+5:6j.
LLRs lie between -31 and 31. A positive LLR favours bit 0.

.. list-table::
   :header-rows: 1

   * - ``llr_scheme``
     - Valid LLRs per tone
     - Bits of the constellation point (I, Q before scaling)
   * - 1 BPSK
     - LLR 0
     - I = 1 - 2b0
   * - 2 QPSK
     - LLR 0 and 1
     - I = 1 - 2b0, Q = 1 - 2b1
   * - 3 16-QAM
     - LLR 0 to 3
     - I = (1 - 2b0)(1 + 2b1), Q = (1 - 2b2)(1 + 2b3)

LLRs that the scheme does not use are 0. Beats of one symbol leave in order
and are not interleaved with another symbol's. ``llr_channel``,
``llr_scheme`` and ``llr_symbol`` hold for all 48 beats. ``llr_valid``
stays asserted, with every output stable, until ``llr_ready`` takes the
beat.

Registers
---------

The registers are 32 bits wide, at word addresses in the 4 KiB window of
``haddr``. Accesses complete with zero wait states and an OKAY response.
Writes of another size than a word (``hsize`` other than 2) are ignored.
Addresses not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x4A495243
     - Identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - Bit 0 ``ENABLE``: accept tones
   * - 0x008
     - ``THRESHOLD``
     - RW
     - 0x60
     - Bits 7:0, collision threshold, unsigned with 4 fraction bits
   * - 0x00C
     - ``FORGET``
     - RW
     - 3
     - Bits 2:0, forgetting shift k of the covariance update
   * - 0x010
     - ``LLR_SHIFT``
     - RW
     - 6
     - Bits 3:0, extra right shift G of the LLR scaling
   * - 0x014
     - ``STATUS``
     - RO
     - 0
     - Bit 0 configuration landed in the ``clk`` domain; bit 1 ``ERRORS``
       is not 0
   * - 0x018
     - ``COLLISION``
     - RO
     - 0
     - Bit c, channel c's collision flag of its latest data symbol (see
       `Configurations`_)
   * - 0x01C
     - ``TRAINED``
     - RO
     - 0
     - Bit c, channel c's trained bit (see `Configurations`_)
   * - 0x020
     - ``SYMBOLS``
     - RO
     - 0
     - Channel-symbols accepted
   * - 0x024
     - ``COLLISIONS``
     - RO
     - 0
     - Data symbols passed with the collision flag set
   * - 0x028
     - ``DROPS``
     - RO
     - 0
     - Channel-symbols dropped
   * - 0x02C
     - ``ERRORS``
     - RO
     - 0
     - Contract breaks
   * - 0x030
     - ``DISCARDS``
     - RO
     - 0
     - Pairs discarded while disabled or unconfigured

Bits not listed read 0 and ignore writes, and a read of any size returns
the whole word. The counters wrap at 2^32. ``ERRORS`` and ``DISCARDS``
count a pair at the second ``clk`` edge after the edge that registers it at
the input, and ``SYMBOLS`` and ``DROPS`` count a symbol at the second edge
after the one that registers its last pair. ``COLLISIONS`` and the
channel's ``COLLISION`` bit change 13 cycles after its data pass starts
(specification, Collision decision).
Every read-only register except ``ID`` is a
snapshot of ``clk``-domain state. The configuration registers (``CTRL``,
``THRESHOLD``, ``FORGET``, ``LLR_SHIFT``) are copied to the ``clk`` domain
again and again, so a write reaches it within 16 ``hclk`` cycles plus 8
``clk`` cycles. The snapshot is renewed as often, so a read returns
``clk``-domain state at most 16 ``hclk`` plus 8 ``clk`` cycles old.
``THRESHOLD``, ``FORGET`` and ``LLR_SHIFT`` apply to the data passes that
start after they land. A data pass takes its collision decision in its own
first 13 cycles, from ``THRESHOLD`` as it was at the pass start.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does
   * - ``rst_n`` alone
     - 4 ``clk`` cycles
     - Clears the ``clk`` domain: open symbols, the spacing counts, queued
       and running passes,
       the LLR FIFO, every channel's trained, LTF1-valid and scheme state,
       the counters and the configuration copy. SRAM contents stay but are
       never used before a channel trains again. The ``hclk`` registers keep
       their values and are copied again; tones are discarded and counted in
       ``DISCARDS`` until the copy lands, at most 16 ``hclk`` plus 8 ``clk``
       cycles after ``rst_n`` ends. ``STATUS``, counters and flags read
       over AHB-Lite show the cleared state within the same bound.
   * - ``hresetn`` alone
     - 4 ``hclk`` cycles
     - Returns the registers to their reset values, which are then copied
       to the ``clk`` domain; the ``clk`` domain otherwise runs on. A write
       that has not landed when ``hresetn`` is asserted may be lost. With
       ``ENABLE`` back at 0, tones are discarded from the copy on. The read
       snapshot is renewed from the running ``clk`` domain.
   * - Both
     - Both of the above
     - Everything returns to its reset state.

Cycle ``n`` after a reset ends is the cycle that ends with rising edge
``n`` of its clock after the release, and an input sampled at that edge is
in cycle ``n``.
While ``rst_n`` is asserted, and until its synchronizer releases the
``clk`` domain two cycles after it ends, ``llr_valid`` is 0 and tones are
not taken. Every other ``llr_*`` output is 0 from reset until the first
beat. While ``hresetn`` is asserted, ``hreadyout`` is 1, ``hresp`` is
0, ``hrdata`` is 0 and no transfer is taken. An address phase in the first
``hclk`` cycle after ``hresetn`` ends is taken normally.

The following also hold. The reset runs ``sweep_clk`` and ``sweep_hclk``
show them (Top-level testbench, Reset runs).

- A register write in the first ``hclk`` cycle after ``rst_n`` alone ends is
  taken, and it reaches the ``clk`` domain with the first copy after the
  reset.
- After ``rst_n`` alone the ``clk`` side waits 15 cycles after its
  synchronizer releases. A copy that is still requested then was loaded
  before the reset ended, so it is acknowledged and not taken, and the first
  copy is the next one. It lands 29 to 31 ``clk`` cycles after ``rst_n``
  ends in ``sweep_clk``. A symbol whose pair 0 arrives before then is
  discarded and adds 52 to ``DISCARDS``. The reset run ``long_clk`` holds
  ``rst_n`` for up to 39 cycles, writes ``ENABLE`` 0 during it or just
  after it, and checks that every LTF1 that follows is discarded.
- While tones are discarded, because ``ENABLE`` is 0 or no copy has landed
  since ``rst_n``, every valid pair counts once in ``DISCARDS`` and none
  counts in ``ERRORS``, even a pair that breaks the input contract, such as
  a pair of a channel that the configuration does not have. A pair 0 that
  comes less than the symbol spacing after its channel's previous start then
  starts nothing, and its symbol adds 52 to ``DISCARDS``.
- After ``hresetn`` the ``hclk`` side waits 3 cycles after its synchronizer
  releases before it sends a configuration copy or takes a snapshot, and a
  snapshot still requested then is acknowledged and not taken. The snapshot
  registers therefore read 0 for every read whose address phase is in the
  4th, 5th or 6th ``hclk`` cycle after ``hresetn`` ends, even where the
  ``clk`` counters are not 0. The run ``reset_hclk`` checks the 4th to 6th
  cycles (Top-level testbench). The first renewal holds state from after
  the reset, whatever its length. After ``hresetn`` alone it is never read
  before the 12th cycle at any phase of the two clocks, so after ``hresetn``
  alone the snapshot registers read 0 up to the 11th. The register unit
  testbench (Top-level testbench, Register unit testbench) sees it in the
  12th cycle, at most 10 ``clk`` cycles old, after resets of 4 to 36
  cycles. When ``rst_n`` is asserted with ``hresetn``, the first renewal can
  be read sooner, and what holds in every order of the two releases is
  that the snapshot registers read 0 in the 4th, 5th and 6th cycles.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that can meet
     - Outcome
   * - Pass queue
     - A training and a data pass waiting
     - The training pass starts first
   * - Pass queue
     - A symbol completes while its channel's pass is queued or running
     - Cannot happen: that symbol was dropped at its pair 0
   * - Channel-estimate SRAM of a lane
     - None: every tone of a pass uses the port once, two cycles after its
       issue, and one tone is issued a cycle
     - No request waits
   * - Symbol buffer of a lane
     - An arrival write and a pass read in one cycle
     - Never the same address: a channel's buffer is not written while its
       pass is pending
   * - Covariance SRAMs of a lane
     - The read of one tone (at its issue) and the write of a tone issued
       12 cycles earlier, in one cycle
     - Never the same address: two passes of one channel are at least one
       symbol (52 cycles) apart, and the pending bit keeps them apart under
       back-pressure
   * - ``mod_`` update
     - ``mod_valid`` in a pair 0 cycle of the same channel
     - Applies to that symbol
   * - AHB-Lite write and the configuration copy
     - A write during a copy
     - The copy in flight keeps its old value; the next copy takes the new
       one. The order is free from the ``clk`` side's view, and each copy
       is whole
   * - AHB-Lite read and the status snapshot
     - A read while a new snapshot lands
     - The read returns either the old or the new snapshot, each whole
