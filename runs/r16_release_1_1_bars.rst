R16: release 1.1 again from a clean checkout, and its release bars
==================================================================

Release 1.1 was signed off by run R11, but ``signoff run --release`` had run
only on release 1.0's databases (R9R). Run R16 builds release 1.1 again for
its own databases: ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone
of commit 01ce63f with an empty build folder, at the pinned 8 threads (on 7
cores, beside another run), from 03:54 UTC on 24 December, without a stop:

.. code-block:: text

   SIGNOFF PASS dru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dru-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS Vt mix: SLVT 8.3% at most 25.0%, RVT 4.4% at least 0.0%
   PASS Vt mix: SLVT 7.8% at most 25.0%, RVT 31.0% at least 30.0%
   signoff: 0 of 12 steps failed

Every figure that ``--record`` writes (``runs/signoff.csv``) equals R11's,
and so do those of the project's scripts: setup +5.2 and +5.3 ps at SS, hold
+3.9 ps at FF in both configurations, clock-pin slew 56.44 ps at TT, port
registers within 38.5, 32.4 and 29.2 ps of their mean, 50,752 placed cells,
7,001.4 um2, 2,129 hold buffers in the final closed database, leakage 96.73
and 85.45 uW at TT, RVT 31.0% (15,734 of 50,752) after the ECO. The flow
therefore repeats at a fixed thread count from one day to the next.

The release bars then ran on R16's databases, each configuration with its
own output folder (row R16R):

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dru-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both passed, so release 1.1 meets the release bars on databases of its own.
R16's ``make signoff`` took 2 h 59 min (03:54 to 06:53 UTC) against R11's
2 h 6 min, and its release bars 43 min, since they shared the machine's
cores with runs R15 and R17.
