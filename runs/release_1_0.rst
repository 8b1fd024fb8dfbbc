Release 1.0
===========

Release 1.0 of jabbah_irc is the design of commit 1f93000 (RTL freeze
b4603df), laid out and signed off whole in run ``signoff_final``
(``runs/signoff_final.rst``). The sign-off command's release bars were then
run once on that same layout, alone on the machine.

Run ``release_1_0``
-------------------

``make release THREADS=8`` (``signoff run signoff/jabbah_irc.toml --release
-j 8 --out build/signoff/release``) in the clone of ``signoff_final``,
started at 03:08 on 2026-12-25 and ended at 03:40 with exit 0. Its
``runs/signoff.csv`` was the one that ``signoff_final`` had just written
with ``--record``, the file that the next commit holds. Excerpt::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        15 of 15 items passed, 23 s
   PASS  coverage     3 of 3 items passed, 240 s
   PASS  slack        63 of 63 items passed, 496 s
   PASS  power        4 of 4 items passed, 1023 s
   PASS  ir           2 of 2 items passed, 1330 s
   PASS  mutants      2 of 2 items passed, 1577 s
           note: survivor 7 (all): rtl/irc_pass_queue.sv:387: u_queue.train_retire_kind[0] stuck at 0 in 'train_retire_kind == KIND_LTF2', in the logic of u_queue.raw
   PASS  rtl          7 of 7 items passed, 1758 s
   PASS  lvs          11 of 11 items passed, 1837 s
   PASS  drc          3 of 3 items passed, 1840 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS jabbah_irc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check of the whole run passed again under the release bars, with
the same figures (setup +0.158 ns, hold +0.041 ns, DRC 0, IR 0.084%), and
``record`` found all 17 main figures within its bounds of
``runs/signoff.csv``. Nothing was open in ``signoff/pending``.

The release leaves out the kit's extra DRC rules, which ``signoff_final``
ran on the same GDS with no marker, and the density rules, which the
project's density check ran in ``signoff_final``. The release bars found
nothing that the whole run had not.
