First reset runs
================

The reset runs (``make test-reset``) were run on the RTL at 1772a8b with the
testbench and cases of 4103d0e. Every run passed in 50 s on four threads,
and ``make test-reset-bad`` caught each of its four bad inputs. The runs and
their checks are described in Top-level testbench, Reset runs.

.. code-block:: text

   SWEEP rst_n against the configuration copy handshake, resets by state (8 states): 0000000:4 0000001:4 0000011:2 0000111:3 0001111:3 0010111:2 0110111:1 1000000:5
   SWEEP rst_n against the status snapshot handshake, resets by state (8 states): 0000000:2 0000001:2 0000011:1 0000111:5 0001111:4 0010111:5 0110111:3 1000000:2
   FIGURE copy_after_rst_n_cycles 19 to 19
   RESET PASS: sweep_clk
   lane 0 covariance low: 1024 words, 0 unknown, 0 zero at start
   start: cfg_hold_threshold e4, stat_hold_symbols 7555a80e, snap_symbols c1a6f55c, reset synchronizers 01
   RESET PASS: random_start

Discarded pairs and the contract
--------------------------------

The first case of ``sweep_hclk`` sent a data symbol on channel 0 after
ENABLE 0 had landed, 350 cycles after that channel's previous start. The
case builder counted the symbol as 52 contract breaks, and the block counted
it as 52 discarded pairs. The block counts a break only while it is enabled
(``errors_step`` in ``irc_tone_in``), and the interface did not say which
count wins. The case builder of the reset runs now follows the block, the
run checks it, and the Resets section of the interface states it.

.. list-table::
   :header-rows: 1

   * - Case builder
     - ``ERRORS``
     - ``DISCARDS``
     - Run
   * - Breaks counted while tones are discarded
     - 52 expected, 0 seen
     - 0 expected, 52 seen
     - FAIL
   * - Pairs discarded before the contract is checked
     - 0
     - 52
     - PASS

Random start with the clk domain running
----------------------------------------

In the first ``hclk_first`` start, ``rst_n`` stayed high while ``hresetn``
ran, so the ``clk`` domain ran from its random state. Where the draw left its
reset synchronizer released, the design's own assertions failed before any
reset (``pilot energies of both lanes in one cycle`` in ``irc_collision``,
``LLR lane heads disagree`` in ``irc_llr_out``), and the run ended with exit
1 after ``RESET PASS``. ``hclk_first`` now holds ``rst_n`` low until
``hresetn`` has ended. ``clk_first`` still runs the ``hclk`` domain from its
random state, and no assertion fails there.

Not checked
-----------

The runs have no metastability and keep both clock periods, so the
synchronizer settling and the start-up waits are not exercised beyond their
cycle counts. With ``CLK_WAIT`` or ``HCLK_WAIT`` set to 0 every check of
beats, counters and registers still passed, and only the handshake state
check failed.
