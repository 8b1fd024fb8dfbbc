jabbah-irc specification
========================

jabbah-irc is a two-antenna interference-rejection combining (IRC) receiver
for up to 16 concurrent 802.15.4g MR-OFDM Option 1 channels. It sits between
the shared FFT engine and the FEC decoder of the dense-mesh collector chip,
and keeps a collector decoding one meter while a neighbour's packet lands on
top of it. It takes frequency-domain tones, estimates each channel and the
noise-plus-interference covariance, detects collisions from the pilot
residuals, forms MMSE-IRC weights, combines the two antennas and demaps to
6-bit LLRs. It is delivered as one flat hard macro, ``jabbah_irc``, in IHP
SG13G2 at 112 MHz with ten SRAMs.

The ports, registers, input contract and reset behaviour are given in the
Interface page. This page covers the data path, the arithmetic, the
schedule, and the physical plan.

Data flow
---------

The FFT engine delivers two tones a cycle without back-pressure. Lane 0
takes the lower half of the band (tones -52 to -1) and lane 1 the upper half
(tones 1 to 52). Each lane has four units in a row and its own five SRAMs:

.. list-table::
   :header-rows: 1

   * - SRAM per lane
     - Kit macro
     - Contents (address = channel x 64 + pair)
   * - Symbol buffer (``u_sym_lo``, ``u_sym_hi``)
     - 2 x RM_IHPSG13_2P_1024x32_c2_bm_bist
     - One symbol per channel, 40 bits a tone
   * - Covariance (``u_cov_lo``, ``u_cov_hi``)
     - 2 x RM_IHPSG13_2P_1024x32_c2_bm_bist
     - R11, R22, Re R12, Im R12, 16 bits each; LTF scratch and LTF
       differences during training
   * - Channel estimate (``u_chan``)
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - h0 and h1, 16-bit I and Q

A lane's work on one channel-symbol is split in two. During arrival each
tone is written into the symbol buffer, with a pilot's polarity beside it.
Once the last pair is in, the symbol joins the pass queue. The pass reads
the symbol back. A data pass starts with its four pilots: it reads each
pilot and its channel estimate and forms the pilot residual ``e = y - p h``.
Its data tones follow and run through the covariance update, the weight
unit, the combiner and the demapper. The pass of one symbol overlaps the
arrival of the next.

The lanes share the collision detector, the pass queue, the AHB-Lite
registers and the LLR output merge. One queue makes one decision for every
pass, and a pass ends only when both lanes have ended it, so the two halves
of an LLR beat always belong to the same channel-symbol.

Training
~~~~~~~~

The pass of LTF1 writes the sign-corrected tones ``a = s y`` into the
covariance SRAM as scratch. The pass of LTF2 reads them back beside the
sign-corrected LTF2 tones ``b`` and writes

- the channel estimate ``h = (a + b) / 2`` into the channel-estimate SRAM,
- the difference ``d = (a - b) / 2`` into the covariance SRAM, marked raw.

Both lanes add up ``|d0|^2 + |d1|^2`` over their 52 tones. The sum of both
lanes is the channel's preamble baseline ``B``, and the diagonal load is
``beta = B / 104``, formed as ``(315 B) >> 15``. A covariance built from one
difference vector alone is singular, so ``beta`` is always added to its
diagonal.

``beta`` is complete only after the last tone of LTF2, so the LTF2 pass
stores ``d`` and not ``R``. The first data pass of the channel reads ``d``
and forms ``R = d d^H + beta I``, with ``beta`` and the exponent then known,
and writes ``R`` back.

The long training signs ``s`` are a 104-entry table in tone order, taken as
the first 104 bits of the PN9 sequence ``x^9 + x^5 + 1`` from an all-ones
state (bit 1 gives -1).

Pilots and collision detection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pilots sit at tones -38, -26, -14, -2, 2, 14, 26 and 38. Their polarities in
a data symbol are eight bits of the same PN9 sequence, restarted at each
LTF2 and advanced by eight for every data symbol of the channel. Every data
tone uses its nearest pilot, by tone distance, with a tie going to the pilot
nearer DC.

The collision detector adds both lanes' pilot residual energies
``E = sum |e0|^2 + |e1|^2`` over the eight pilots and sets the channel's
collision flag when ``208 E > B T``, where ``T`` is ``THRESHOLD`` with four
fraction bits. The factor 208 is 16 x 104 / 8: it compares the mean pilot
residual with the mean LTF difference per tone. Without interference the
residual has three times the LTF difference's power, so the reset threshold
of 6.0 leaves a factor of two.

Covariance update
~~~~~~~~~~~~~~~~~

The four fields of a tone share the channel's 5-bit exponent ``x`` in each
lane: the covariance is ``F << x``. While the collision flag is set, each
data tone is updated as

``R = R + ((P + beta I - R) >> k)``

with ``P = e e^H`` the outer product of its nearest pilot's residual and
``k`` the ``FORGET`` shift. Without the flag the stored covariance is used
as it is and not written. The exponent is chosen before a writing pass from
an upper bound of every field that the pass can write: the channel's peak
(the largest field magnitude written by its last writing pass, or after
training the largest ``|d_a|^2`` plus ``beta``) and, while the flag is set,
the largest pilot ``|e_a|^2`` plus ``beta``. ``x`` is the bit length of that
bound less 15, at least 0. The update is a convex combination of the old and
the target values, so no field can saturate alone, and an exponent chosen
from the old fields as well as the new products never drops below what the
stored values need.

Weights, SINR and LLRs
~~~~~~~~~~~~~~~~~~~~~~

For each data tone, with ``F`` the 16-bit fields:

#. ``det = F11 F22 - |F12|^2`` at full width, clamped to at least
   ``(beta (((F11 + F22) << x) - beta)) >> 2x`` and at least 1. The floor is
   the determinant of a rank-one covariance plus the load, so a strong
   interferer can no longer round the load away and leave a determinant of
   one LSB.
#. ``g = adj(R) h``, normalised by a shift ``q`` to 16-bit components.
#. ``s = Re(h^H g)``, at least 0, and ``z = g^H y``.
#. The reciprocal of ``det``: normalise to a 16-bit mantissa ``m`` and
   exponent ``e``, take a 64-entry seed, one Newton step
   ``r = r0 (2 - m r0)``.
#. The demapper forms, per scheme, the max-log values from ``z`` and the
   16-QAM decision bound ``b = (81 s) >> 7`` (2/sqrt(10) of ``s``):
   BPSK ``Re z``; QPSK ``Re z`` and ``Im z``; 16-QAM, per axis,
   ``z`` inside the bound or ``2z - sign(z) b`` outside it, and ``b - |z|``.
#. Each value is scaled by the SINR ``s / det`` in the form
   ``(v r) >> (16 + e - q + G + x)``, with ``G`` the ``LLR_SHIFT`` register
   and ``x`` the exponent of the fields that the tone used, and saturated to
   -31..31. The fields hold ``R >> x``, so ``adj(F) / det(F)`` is
   ``2^x R^-1``, and the ``x`` in the shift takes that factor out. A shift at
   or past the width of ``v r`` gives 0.

Every right shift rounds to nearest with ties away from zero and then
saturates. The reference model (``model/irc_model.py``) is the definition of
every value, and the RTL is bit-exact against it.

Widths
~~~~~~

.. list-table::
   :header-rows: 1

   * - Value
     - Width
     - Bound
   * - Tone components ``y``
     - 10 signed
     - input
   * - ``h``, ``d``
     - 11 signed
     - \|v\| <= 512
   * - Pilot residual ``e``
     - 12 signed
     - \|e\| <= 1024
   * - ``B``
     - 27 unsigned
     - 104 x 2 x 2 x 512^2
   * - ``beta``
     - 21 unsigned
     - B / 104
   * - Wide covariance
     - 24 signed
     - 2^21 + beta
   * - Exponent ``x``
     - 5 (0 to 7 used)
     - the bound stays under 2^22, since R12 stays within 2^21
   * - Clamped ``det`` and its floor
     - 31 unsigned
     - at most 2^30, since beta >> x and every field stay under 2^15
   * - ``g`` before normalisation
     - 27 signed
     - three products of 2^15 x 2^9
   * - ``z``
     - 28 signed
     - four products of 2^15 x 2^9 reach 2^26
   * - ``s``
     - 27 unsigned
     - as ``z``, clamped at 0
   * - Demapper value ``v``
     - 29 signed
     - 2z + b
   * - ``v r``
     - 45 signed
     - 2^28 x 2^16
   * - LLR shift
     - 7 unsigned
     - 16 + 30 + 15 + 7 = 68
   * - LLR
     - 6 signed
     - -31..31

Schedule
--------

Each lane issues one tone a cycle: a pilot at the head of a data pass, a
data tone, or a training tone. A data pass is 52 issue cycles, its four
pilots and then its 48 data tones, and a training pass is 52 tones. Every
tone uses each SRAM port at one fixed stage after its issue, whatever the
kind of its pass:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work of a tone
   * - 0 (issue)
     - Symbol-buffer read; covariance read (LTF2 scratch, data tone)
   * - 2
     - Symbol-buffer and covariance words arrive; channel-estimate SRAM
       written (LTF2 ``h``) or read (pilot, data tone)
   * - 4
     - Channel estimate arrives; a pilot forms its residual
   * - 3 to 8
     - Data and training tones wait in the lane's delay line, their wide
       words in its buffer from stage 5 on
   * - 9
     - Covariance update input, residual of the nearest pilot
   * - 12
     - Covariance write (LTF1 scratch, LTF2 ``d``, data tone with the flag
       set or first after LTF2)
   * - 23
     - LLR pushed into the lane's FIFO

Because one tone is issued a cycle and each port is used at one stage, two
tones never meet at a port. The single-port channel-estimate SRAM needs no
arbiter and no write queue, and a pass of any kind issues its 52 tones in 52
cycles. A pass starts in the cycle after its symbol is queued, taken
straight from the queue's input when the queue is empty, or in the cycle
after the previous pass of its kind issued its last tone.
Arrival uses the symbol buffer's write port alone. The polarity of a pilot
tone is written into bit 8 of the upper symbol-buffer word, which the tone's
8 bits leave free.

SRAM accesses
~~~~~~~~~~~~~

The table gives the accesses of one lane in a window of 52 cycles, for every
kind of pass running beside every kind of arriving symbol. A data pass
writes the covariance when its collision flag is set or when it is the
channel's first data pass after LTF2.

.. list-table::
   :header-rows: 1

   * - Pass
     - Arriving symbol
     - Channel estimate (single port)
     - Covariance read
     - Covariance write
     - Symbol-buffer read
     - Symbol-buffer write
   * - LTF1
     - LTF1, LTF2 or data
     - 0
     - 0
     - 52
     - 52
     - 52
   * - LTF2
     - LTF1, LTF2 or data
     - 52 writes
     - 52
     - 52
     - 52
     - 52
   * - Data, writing
     - LTF1, LTF2 or data
     - 52 reads (4 pilots, 48 tones)
     - 48
     - 48
     - 52
     - 52
   * - Data, not writing
     - LTF1, LTF2 or data
     - 52 reads (4 pilots, 48 tones)
     - 48
     - 0
     - 52
     - 52
   * - None
     - LTF1, LTF2 or data
     - 0
     - 0
     - 0
     - 0
     - 52

No port exceeds 52 in any window, so the passes keep pace with the input in
any mix of symbol kinds. An idle port cycle would be lost for good, so the
schedule never waits on a port.

Collision decision
~~~~~~~~~~~~~~~~~~

A data pass starts without waiting for its collision decision. Both lanes
issue the four pilots as one unit, in the cycle the pass starts and the
three after it, whatever the room in the LLR FIFO and ahead of any training
tone, urgent or not. A training pass that has waited 64 cycles takes the
issue slot from the data tones only. Both lanes therefore report their pilot
energy in the same cycle, and the collision detector reads ``B`` in the
cycle the first pilot is issued. The
pilots are pairs 14, 26, 38 and 50 in lane 0 and pairs 1, 13, 25 and 37 in
lane 1. The decision and the exponent must be ready at the covariance input
of the first data tone, which is issued at ``S + 4`` for a pass whose first
pilot is issued at ``S`` and reaches stage 9 at ``S + 13``:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Lanes
     - Collision detector
   * - S
     - Pass start, pilot 0 issued
     - The channel's ``B`` read
   * - S + 1
     -
     - ``B T`` formed
   * - S + 3
     - Pilot 3 issued
     -
   * - S + 4
     - First data tone issued; pilot 0's estimate arrives
     -
   * - S + 7
     - Pilot 3's estimate arrives, its residual formed
     -
   * - S + 8
     - Pilot 3's residual registered and stored
     -
   * - S + 9
     - Antenna powers of pilot 3
     -
   * - S + 10
     - Lane energy ``E`` complete and reported
     -
   * - S + 11
     - Pilot peak registered; exponents formed for the flag set and clear
     - ``E0 + E1`` registered
   * - S + 12
     - Both exponents registered
     - Flag ``208 E > B T`` registered and sent to both lanes
   * - S + 13
     - Pass context holds the flag and its exponent; first data tone at
       the covariance input
     - Channel's flag bit and ``COLLISIONS`` updated

The data tones therefore wait five stages (4 to 8) beyond the arrival of
their channel estimate. The wait is in the delay line, after every read of
the tone, so it lengthens the pipeline but costs no issue cycle. The
decision has no slack: a stage removed from the delay line, or added to the
decision path, breaks it. The buffer of the delay line keeps the count
exactly, because stage 9 takes each word four edges after stage 5 wrote it.

Delay line
~~~~~~~~~~

The delay line carries every data and training tone from stage 3 to the
covariance input at stage 9, one stage a cycle, and never stalls. Stages 3
and 4 hold the whole tone, and stage 4 adds the 64 covariance bits read at
issue. Pilots leave after stage 4. From stage 5 on, only the tags shift from
stage to stage (valid, training, last, pass tag, channel, pair and nearest
pilot), because they are small and the residual lookup reads some of them
at stage 8. The wide words (the 40-bit tone, the 64 covariance bits and the
low 11 bits of each part of ``h``, 148 bits in all) are written at stage 5
into one of four entries and read back by the stage 9 registers.

A one-hot pointer of four flops selects the entry. It is set to entry 0 by
``rst_n`` and moves on by one entry at every clock edge, whether or not a
tone is in flight. A word written at edge ``e`` is taken by stage 9 at edge
``e + 4``, when the pointer has come round to its entry, which is the edge
at which its tags reach stage 9. Stage 9 takes the entry through an AND-OR
select under the same pointer. When stage 5 writes the same entry at that
edge, stage 9 still takes the old word. The select opens only in a cycle in
which stage 9 loads, so that it stays still while the line is empty. Each
entry has its own clock gate, enabled when stage 5 takes a tone and the
pointer selects the entry. The enable comes from flops, early in the cycle.

The pointer must move in every cycle. A pointer that moved only with a tone
would make stage 9 take the wrong entry after every gap in the stream. Two
RTL assertions check that the pointer is one-hot after reset and that
stage 9 takes the word written four edges before, and
``make test-assertions-bad`` shows each of them failing on a copy that
breaks it. Scan shift and capture can leave the pointer in any state. The
pointer takes a one into its first entry only behind three zeros, so any
state comes back to one-hot within four edges, without a reset. A reset in the middle of a pass clears the
pointer and every stage's valid together, and no stale entry is read after
it, because stage 9 reads an entry only four edges after stage 5 has
written it.

Residual slots
~~~~~~~~~~~~~~

A data symbol takes one of four residual slots at its pair 0 and keeps it
until its pass retires in both lanes. The slot names the symbol's entry in
the pass queue and keeps its scheme and data symbol number. The residuals
themselves are formed at the head of the pass and kept in each lane for two
passes, the one in flight and the one before it. Without back-pressure a
slot is held about 125 cycles, less than three symbol times of 52 cycles,
so at most three are held at a time and four never drop a symbol at full
load. Under a long stall of the decoder a fifth waiting data symbol is
dropped and counted. The slots and the drop rules are those of the
Interface page, and the reference model applies them as it did before the
pilot reads moved.

Training passes produce no LLRs, never wait for ``llr_ready`` and start
ahead of waiting data passes, so a long stall of the decoder cannot hold a
channel's LTF1 pass past the arrival of its LTF2.

A lane issues a data tone only while the free count of its LLR FIFO covers
every tone in flight, about 24 cycles of pipeline. With ``llr_ready`` high,
26 entries are the fewest that never hold a tone back at full load, and each
lane's FIFO holds 28.

Latency
~~~~~~~

Cycles are counted as the testbench counts them, from the clock edge that
registers a symbol's last pair at the input to the edge at which the
decoder takes its last beat. Cycle ``n`` is the cycle after edge ``n``.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Last pair registered, symbol queued, first pilot of its pass issued
     - 2
   * - Three more pilots and 48 data tones, one a cycle
     - 51
   * - Stages 0 to 9, to the covariance input
     - 9
   * - Covariance update, weights, reciprocal, combiner and demapper, into
       the LLR FIFO
     - 14
   * - LLR FIFO, output register and the decoder's edge
     - 3
   * - Total
     - 79

This holds for every data symbol in any mix of symbol kinds, once the
passes held by earlier back-pressure have drained. Let symbol
``k`` have its last pair registered at edge ``L(k)``. It is queued in cycle
``L(k) + 1``, and its pass, training or data, can start in cycle
``L(k) + 2``. The pass before it started no later than ``L(k-1) + 2`` and
issued its last tone 51 cycles later. Symbols are not interleaved and the
input carries one pair a cycle, so ``L(k) >= L(k-1) + 52``, and the earlier
pass has issued its last tone by cycle ``L(k) + 1``. Without back-pressure
no pass issues for longer than 52 cycles: pilots and training tones never
wait, and a data tone waits only for FIFO room, which is never short with
``llr_ready`` high. Every pass therefore starts in cycle ``L(k) + 2``, no two
passes overlap, and no delay carries from one symbol to the next.

The argument uses only the spacing of last pairs, so it covers both the
specified traffic and the interface contract. A symbol period carries up to
16 channel-symbols in 832 cycles, in any mix of LTF1, LTF2 and data, such
as 15 LTF2 back to back ahead of one data symbol when the neighbours'
packets start together. The contract lets a channel send a symbol every 832
cycles, so LTF2 and data passes can alternate without end. In both the
worst latency is 79 cycles, 5 under the bound of 84. The testbench measures
the figure in every run without back-pressure.

Why the pilots are read in the pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the pilots were read on arrival, the four pilot reads of an arriving
data symbol fell in the window of the pass before it. Beside a data pass
that gave 48 + 4 = 52 accesses to the channel-estimate SRAM, but beside an
LTF2 pass, which writes 52 estimates, it gave 56. Each such window delayed
every later symbol of a back-to-back run by about four cycles, and the delay
drained only when the input paused (98 cycles in the lane testbench's
``interleaved`` case, 96 in the ``burst`` run of the top-level testbench).
Per symbol the accesses were already balanced, 4 + 48 for data and 52 for
LTF2, so moving a data symbol's four reads into its own pass brings every
window to 52 or fewer. With the change the ``interleaved`` case measures 74
cycles and the ``burst`` run 79 (run record "Pilot schedule").

Keeping the pilot tones in flops at arrival would save the four
symbol-buffer reads, but the symbol buffer's read port has room for them,
and the flops would cost about 650 a lane. The price of the chosen schedule
is the delay line (about 1,000 flops a lane), more than balanced by what
goes: the channel-estimate write queue, the arrival pilot pipeline, half of
the residual store and the per-channel decision margins. Synthesis gives
327 fewer registers and 2.6% less standard-cell area than before
(run record "Pilot schedule"). The residual slots
are kept, because they bound the data queue and removing them would change
the drop rules and every bench case that relies on them.

Clock gating and power
----------------------

At least 92% of the flops sit behind integrated clock gates
(``sg13g2_slgcp_1``, behind ``irc_clock_gate``, test enable on
``scan_en``): one gate per pipeline stage group, per-channel register or
FIFO word, enabled from a flop one stage ahead. Operand isolation comes from
these gated input registers of each multiplier.

The wide words of the delay line are gated by entry, not by stage. At full
load nearly every stage holds a tone in every cycle, so stage gates would
clock each 148-bit word again at every stage from 5 to 8. The buffer clocks
each word once, and each entry once in four cycles. The four pointer flops
of each lane run ungated. In release 1.0 the two delay lines took 17.08 mW
of the 107.08 mW of full-load standard-cell power at the slow corner (run
record "Power trace of release 1.0"). The buffered line has not yet been
through layout, so its power is not measured. Synthesis of the buffered line
(``make synth`` at commit 0b4f5f5) against release 1.0 gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Buffered line
   * - Standard cells
     - 136,970
     - 139,015
   * - Registers
     - 15,485
     - 15,493
   * - Clock gates
     - 327
     - 335
   * - Standard-cell area
     - 1,923,374 um2
     - 1,956,202 um2
   * - Flops behind clock gates
     - 95.43%
     - 95.39%

The flop share comes from the gating share check run on both synthesized
netlists. Of the 2,045 added cells, 16 are the pointer flops and entry
gates, and 1,024 are logic, about what two 148-bit four-way selects take.
The other 1,005 are buffers and inverters, which synthesis spread
differently over the whole block (4,930 more buffers, 3,925 fewer
inverters).

The power figures are standard-cell power from the routed netlist with
activity from gate simulation over the same window:

.. list-table::
   :header-rows: 1

   * - Workload
     - Content
     - Target
   * - Full load
     - 16 channels of 16-QAM data symbols, all colliding, back to back
     - reference
   * - Idle
     - every channel listening, no tones
     - at most 15% of full load
   * - Four QPSK
     - four channels of QPSK, no collision, the rest listening
     - at most 40% of full load

Test
----

Full scan uses eight chains balanced within 1%, stitched by location and
clock after global placement. In ``shift`` and ``capture`` both clock ports
carry the 25 MHz tester clock. ``test_mode`` bypasses the reset
synchronizers. A chain
crosses between the clock domains only through a lockup latch, and none ends
on a synchronizer's first stage.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``hclk``
     - Use
   * - ``func``
     - 8.928 ns
     - 20 ns, asynchronous
     - Operation
   * - ``capture``
     - 40 ns
     - 40 ns
     - Scan capture
   * - ``shift``
     - 40 ns
     - 40 ns
     - Scan shift

Setup uncertainty is 0.27 ns and hold uncertainty 50 ps, at the slow corner
(1.08 V, 125 C) with 5% OCV for setup, and at the fast corner for hold too.
The crossings between ``clk`` and ``hclk`` are two toggle handshakes with
held data (see the Interface page) and carry a maximum delay, not a false
path.

Size
----

Lane count is the design's sizing parameter. It is set to two, its nearest
value to the size first planned, about 110,000 cells. One lane would come to
about 74,900 cells (the total below less lane 1, with the shared units as
they are) and would halve the throughput. The planned size is therefore
the two-lane count below, 137,569 standard cells and ten SRAMs.

The counts come from a synthesis that keeps every cell in the module it
belongs to (``make synth-units``, run ``synth_units``), of the release 1.0
RTL with one more assertion, which adds no cell.
That synthesis still optimises across module borders. It gives 609 cells
(0.4%) more than the flat synthesis of the same RTL, which the layout takes
(136,970 cells), and the same 15,485 registers. Small modules, such as the
clock gates and the pilot map, count in their parent's unit. Scan later
swaps the flops one for one, and the clock tree, hold repair and port
buffers are added in layout.

.. list-table:: Cells and registers of each lane
   :header-rows: 1

   * - Unit
     - Instance in ``u_lane0``, ``u_lane1``
     - Lane 0 cells
     - Lane 0 registers
     - Lane 1 cells
     - Lane 1 registers
   * - Channel estimator
     - ``u_chan_est``
     - 4,818
     - 844
     - 4,798
     - 844
   * - Covariance estimator
     - ``u_cov``
     - 11,766
     - 743
     - 11,723
     - 743
   * - Weight unit
     - ``u_weight``
     - 23,456
     - 1,500
     - 23,326
     - 1,500
   * - Combiner
     - ``u_combiner`` without ``u_demap``
     - 5,892
     - 110
     - 5,875
     - 109
   * - Demapper
     - ``u_combiner.u_demap``
     - 11,158
     - 360
     - 11,213
     - 357
   * - Pass scheduler
     - ``u_sched``
     - 3,318
     - 819
     - 3,345
     - 795
   * - Decision delay line and lane control
     - the lane's own logic
     - 1,936
     - 998
     - 1,858
     - 998
   * - SRAM wrappers with their input registers
     - ``u_chan``, ``u_cov_lo``, ``u_cov_hi``, ``u_sym_lo``, ``u_sym_hi``
     - 556 (5 SRAMs)
     - 154
     - 545 (5 SRAMs)
     - 154
   * - Lane
     -
     - 62,900
     - 5,528
     - 62,683
     - 5,500

.. list-table:: Cells and registers of the shared units and the block
   :header-rows: 1

   * - Unit
     - Instance
     - Cells
     - Registers
   * - Collision detector
     - ``u_collision``
     - 3,307
     - 1,076
   * - Tone input
     - ``u_tone_in``
     - 2,488
     - 929
   * - Pass queue with its two channel FIFOs
     - ``u_queue`` without the trackers
     - 1,604
     - 336
   * - Pass trackers
     - ``u_queue.u_train_tracker``, ``u_queue.u_data_tracker``
     - 182
     - 56
   * - LLR output
     - ``u_llr_out``
     - 3,389
     - 1,591
   * - AHB-Lite registers
     - ``u_regs``
     - 534
     - 465
   * - Reset synchronizers and top-level logic
     - ``u_clk_reset``, ``u_hclk_reset``, ``jabbah_irc``
     - 492
     - 4
   * - Shared units
     -
     - 11,996
     - 4,457
   * - Two lanes
     -
     - 125,583
     - 11,028
   * - Block
     -
     - 137,579 (137,569 standard cells and 10 SRAMs)
     - 15,485

Floorplan
---------

The outline follows from the standard-cell area at the first synthesis,
scan flops included. Utilization means standard-cell area over the core
area outside the SRAMs and their halos, 62% at the floorplan. The ten SRAMs
take 2 x 0.264 + 8 x 0.264 = 2.64 mm2. The core is a 1.4:1 rectangle, so

``core area = SRAM area with halos + cell area / 0.62``

and the outline must stay under 7 mm2. The sizes measured at the first
synthesis are recorded in the run records. From release 1.1 on, the outline is
fixed at release 1.0's (3016.80 x 2154.60 um) so that the block drops into
the chip in its place, and the utilization follows from the cell area.

Lane 0 owns the north half of the die and lane 1 the south half, mirror
images of each other. Each long edge holds three dual-ports: the
symbol-buffer pair at the west end and the first covariance SRAM at the
east end, with their pins toward the logic. The second covariance SRAM
stacks under the first, mirrored, so that the two face each other across a
channel of at least 80 um that holds the covariance read-modify-write
logic. The single-port channel-estimate SRAMs sit at the west, either side
of a corridor that carries the input tags. Tones enter on the west edge,
LLRs leave on the east edge between the two covariance stacks, the
modulation and AHB-Lite pins use the middle of the north edge and the scan
pins the middle of the south edge. ``clk`` and ``rst_n`` enter at the
south-west corner.

Every SRAM read lands in a flop at its data pins. The dual-port's
slow-corner access is 7.41 to 7.49 ns against the 8.928 ns period, and with
5% OCV, 0.27 ns of uncertainty and the scan flop's setup about 0.45 ns is
left for wire and skew.

Clock tree and power grid
-------------------------

``clk`` enters at the south-west corner. A trunk of strong buffers placed
by script about 1 mm apart on Metal4 and Metal5 runs to the centre of the
die, and a balanced H-tree of the same kind feeds the four lane quarters,
under which the tree builder places the leaves (fanout 8 at most). Insertion
delay must stay within 3.0 ns and skew within 0.6 ns at the slow corner,
with the 5% derates. Each SRAM is clocked from the same leaf nets as the
flops at its pins, with no intentional offset. ``hclk`` has its own small
tree near the north pins.

The grid has Metal5 stripes and TopMetal1 straps, with block pins for VDD
and VSS on TopMetal1. Metal5 stripes cross each SRAM's Metal4 supply pins.
Nothing is drawn on TopMetal2. Static IR drop stays within 3% on each rail.

Eight-channel configuration
---------------------------

The same RTL is built in a second configuration, ``jabbah_irc_c8``, for
collectors that listen on at most eight channels. One parameter,
``CHANNELS``, sets the channel count of the RTL and of the reference model.
It is 16 for ``jabbah_irc`` and 8 for ``jabbah_irc_c8``. Every target of this
specification holds for both configurations, except where this section
scales it with the channel count.

What follows the channel count:

.. list-table::
   :header-rows: 1

   * - Item
     - 16 channels
     - 8 channels
   * - SRAM depth (channel x 64 + pair)
     - 1024, 10-bit addresses
     - 512, 9-bit addresses (highest used address 7 x 64 + 51 = 499)
   * - Channel-estimate SRAM
     - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
   * - Covariance and symbol-buffer SRAMs
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
   * - Spacing of two symbols of one channel
     - 832 cycles
     - 416 cycles
   * - Channel-symbols in a full symbol period
     - 16 in 832 cycles
     - 8 in 416 cycles
   * - Full load for power
     - 16 channels of 16-QAM, all colliding
     - 8 channels of 16-QAM, all colliding
   * - Low-load power case (at most 40% of full load)
     - 4 channels of QPSK
     - 2 channels of QPSK (4 channels are reported beside it)

Per-channel state is sized by ``CHANNELS``: each channel's scheme, data symbol
number, pilot sequence and spacing count at the input, the collision
baselines, diagonal loads and flags, the pass queue's entries and its channel
FIFO, the per-channel exponents and pilot peaks of the pass schedulers, and
the snapshots of ``COLLISION`` and ``TRAINED``. Inside the block a channel is
``log2(CHANNELS)`` bits wide. The ports keep their widths, so the two
configurations have the same pins.

The channel fields of ``tone_channel``, ``mod_channel`` and ``llr_channel``
stay four bits wide at eight channels. The input registers keep, beside the
channel, whether it is below ``CHANNELS``, and the channel is narrowed only
behind that test. A pair of channel 8 to 15 never continues or starts a
symbol. It breaks an open symbol as a pair of any other wrong channel does,
and each such pair counts once in ``ERRORS``, so a whole symbol of channel 9
adds 52. While tones are discarded (``ENABLE`` is 0 or no configuration
copy has landed) it counts in ``DISCARDS`` instead, as every pair does. A
``mod_valid`` for channel 8 to 15 changes nothing. None of these pairs
reaches a per-channel register or an SRAM address, so no other channel is
touched. ``llr_channel`` bit 3 is always 0, and bits 15:8 of ``COLLISION``
and ``TRAINED`` read 0. At sixteen channels the test is always true and
the logic is that of the sixteen-channel release.

The spacing rule is ``52 x CHANNELS`` cycles, so eight channels still carry
two tones a cycle at full load. Each pass must have read its symbol out of
the symbol buffer before the channel's next symbol can be written there,
416 cycles after the symbol's pair 0. Without back-pressure this holds
with room to spare. A data pass has read its last tone by cycle
52 + 2 + 51 = 105 after pair 0. A training pass starts when the training
pass before it has issued its last tone, waits at most 64 cycles for the
issue slot and issues its 52 tones in 52 cycles. With ``llr_ready`` high
every pass starts two cycles after its last pair, as the latency argument
shows, so a training pass has read its last tone by cycle 52 + 2 + 52 = 106.

After a stall of the decoder the lanes can carry a backlog of up to four
waiting data passes, and then the bound does not hold. Each training pass
that waits behind another adds up to 64 cycles, because its wait is
counted from its own start in the lane and not from its symbol's end. In
the failing case of the design review (D1) four LTF1 and then four LTF2
arrive back to back with data symbols between them, and the LTF2 pass of
channel 7 reads its last tone 410 cycles after its pair 0 and retires at
424. Its first data symbol, at exactly 416, finds the pass still pending and
is dropped and counted in ``DROPS``. The dropped symbol still takes data
symbol number 0 and the first eight pilot polarities, so the channel's next
data symbol is number 1. No buffered word is ever overwritten,
because the pending bit refuses the new symbol. At sixteen channels the
same case ends well inside 832 cycles. Counting the wait from the end of
the symbol would bound every training pass at 170 cycles, but it changes
the sixteen-channel schedule, which is kept as released, so the eight-channel
configuration carries the exception, and the Interface page states it.

The eight-channel RTL is frozen at commit d2d1ff6, the RTL of its first
full pass: every run of its testbench, coverage of 99.5% of lines and 98.6%
of branches, and mutants caught at the sign-off command's bars (run
``c8_bench``). A later change of the RTL needs a reason from a report, a
review or a failing test.

Its first synthesis (run ``synth_c8``) gives 133,931 standard cells, 14,149
registers and 1,840,343 um2 of standard-cell area, with ten SRAMs of
1,505,406 um2. This is the planned size of ``jabbah_irc_c8``, against the
130,000 cells first planned for it; removing eight channels' state takes
4,987 cells and 1,344 registers off the sixteen-channel count. With the
flops in their scan twins the cell area is 2,046,253 um2, and the ten SRAMs
with their 20 um halos take 1,811,134 um2, so the core is
``1,811,134 + 2,046,253 / 0.62 = 5,111,542 um2`` at 1.4:1. Rounded to whole
rows and sites and with the core margins, the outline is 2701.44 x
1931.58 um (5.218 mm2).

The SRAM wrappers ``irc_sram_sp`` and ``irc_sram_dp`` have one file for each
depth, and each configuration's file list takes its own. The hierarchy and
every instance path of ``jabbah_irc`` stay as they are. The define
``IRC_C8`` selects the top ``jabbah_irc_c8`` with ``CHANNELS`` at 8, and
without it the top is ``jabbah_irc`` with 16. Both names stand in full in
the top's file, because the sign-off command's mutant runs find the top by
its name to put the mutated copy in its place. A name set through a macro
left the unmutated RTL in place, and no mutant was caught.

Open items of the specification
-------------------------------

- The long training signs, the pilot positions and the pilot polarity
  sequence above are this block's definition. They must be checked against
  the PHY's tables before integration, and pilot-set rotation, where the
  PHY uses it, is not supported.
