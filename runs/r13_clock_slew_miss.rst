R13: clock-pin slew miss on the weight unit's sum leaf
======================================================

Run R13 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
3418864, the spare stage with the wider band of record R12, at the pinned 8
threads, from 01:32 UTC. The closed design failed one check of sign-off:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 275 s
           fail slew/func/TT: 60.091 ps (at most 60), u_weight.sum_tag[2]$_DFF_P_/CLK; 2 of 6172 pins over
           fail slew/shift/TT: 60.091 ps (at most 60), u_weight.sum_tag[2]$_DFF_P_/CLK; 2 of 6172 pins over
   SIGNOFF FAIL dru (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN-SHIFT PASS
   FOUR-STATE PASS
   PASS Vt mix: SLVT 8.1% at most 25.0%, RVT 6.2% at least 0.0%

The run was stopped during the ECO configuration's sign-off, since the
release needed a new run in any case. ``make spare-report`` on R13's final
closed database, run by hand afterwards, passed: 25 clusters, 22.0 um from
the worst-served register, no spare in a keep-out band, so the fix of record
R12 holds.

The leaf buffer ``clkbuf_3_3__f_u_weight.sum_clock`` stood at (61.9, 115.3)
among four ``sum_total`` registers and drove two ``sum_tag`` registers at
(72.5, 53.7), 62 um away, and a dummy load of the tree builder
(``clkload11``, 61 um away). The leaf split after the tree moves registers
more than 40 um from their leaf buffer to a copy, but it skipped every leaf
with a sink other than a register, so the dummy load kept this one whole.
The same pin was the worst in release 1.1 and in R12, at 56.44 and 55.95 ps.
R13's clusters stand a little apart from R12's, because of the wider band,
and the placement around them differs, so this time the pin went over.

Fix (commit d0a3fee): a dummy load, named ``clkload*`` with its output open,
stays on the leaf and no longer stops the split. The clock-tree stage of
d0a3fee on R13's placement (trial X6, 8 threads) split 13 leaves instead of
3, the sum leaf among them, with -0.7 ps of setup, +3.6 ps of hold and 2,332
hold buffers after its repair. Run R14 repeats the release at that commit.

Other figures of the closed design, all of which passed: setup +3.5 ps at SS,
hold +2.4 ps at FF, port registers within 37.1, 31.5 and 28.6 ps of their
mean at SS, TT and FF, 51,783 placed cells, 7,111.8 um2 of standard cells,
power 48.48 mW on the workload.

A control run (trial X5, commit 3418864 through the clock tree with
``POST_GLOBAL_PLACE_TCL`` empty, at 8 threads) gave 1,844 hold buffers at
the clock-tree stage, release 1.1's figure exactly, against 2,221 in R13 and
2,045 in R12. The flow therefore repeats without the spares, and the extra
hold buffers come from the spares' effect on placement and the tree.
