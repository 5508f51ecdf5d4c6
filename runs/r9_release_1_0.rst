R9: release 1.0, one uninterrupted make signoff from a clean checkout
=====================================================================

Run R9 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
72fd051 with an empty build folder, at the flow's pinned default of 8 threads
(``FLOW_THREADS``, and ``THREADS`` for sign-off). Commit 72fd051 differs
from 7578dae, the commit of R8, only in the default thread count, which R6
and R8 had set on the command line, and in the README. R9 started at
14:49:12 UTC and ran without a stop through synthesis, the layout, the ECO
and its swap stage, sign-off of the closed design, the project's checks, the
Vt-recovery ECO, its sign-off and the views:

.. code-block:: text

   start Wed Dec 23 14:49:12 UTC 2026
   SIGNOFF PASS dru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN-SHIFT PASS
   FOUR-STATE PASS
   PASS Vt mix: SLVT 7.5% at most 25.0%, RVT 0.1% at least 0.0%
   SIGNOFF PASS dru-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SCAN-SHIFT PASS
   PASS Vt mix: SLVT 7.1% at most 25.0%, RVT 31.0% at least 30.0%
   vt_report: RVT 31.0%, leakage 102.52 to 89.56 uW
   LEF checks passed
   signoff: 0 of 11 steps failed
   rc 0
   end Wed Dec 23 17:01:33 UTC 2026
   wall 7941 s

Stages
------

Times are the stage logs' own, at 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Elapsed
     - Figures (flow)
   * - synthesis, floorplan, placement
     - 11 min
     - as in R6
   * - clock tree and repair
     - 4 min
     - -0.3 ps setup, +2.4 ps hold, 7,424 hold buffers
   * - global route and repair
     - 9 min
     - no overflow, 107 setup buffers, 603 hold buffers
   * - detailed route
     - 30 min
     - 0 violations
   * - ECO
     - 29 min
     - before repair -3.9 ps setup and -2.7 ps hold; 16 slew buffers, 151
       hold buffers; after routing every net again +2.6 ps setup, +3.5 ps hold
   * - swap stage
     - 2 min
     - port registers from 45.8 to 38.8 ps of the mean by 2 clock-driver
       swaps, 4 cells to RVT for hold, the wires of 10 nets put back; +2.6
       ps setup, +2.0 ps hold
   * - GDS, sign-off of ``dru``, own checks, Vt-recovery ECO, sign-off of
       ``dru-eco``, views
     - 44 min
     - as below

Every figure that the stage logs print equals R6's up to the ECO and R8's
after it, so the flow repeats exactly at 8 threads, and R9 rebuilt R8's
databases from a clean checkout.

Figures against S8
------------------

Sign-off's figures of R9 equal those of S8 in both configurations, and
``runs/signoff.csv`` as the run recorded it is the file that S8 wrote, byte
for byte (``git status`` showed no change in the run's clone).

.. list-table::
   :header-rows: 1

   * - Figure
     - S8 (R8)
     - R9, closed design
     - R9, after the Vt-recovery ECO
   * - Setup at SS
     - +2.6 ps
     - +2.6 ps
     - +2.8 ps
   * - Hold at FF (worst over all corners)
     - +1.8 ps
     - +1.8 ps
     - +4.3 ps (+3.0 ps at SS)
   * - Port registers from their mean at SS
     - 38.8 ps
     - 38.8 ps
     - 38.8 ps
   * - Clock-pin slew at TT
     - 57.68 ps
     - 57.68 ps
     - 57.68 ps
   * - IR drop, VDD
     - 0.89%
     - 0.89%
     - 0.89%
   * - Placed cells, cell area
     - 56,783, 7,440.3 um2
     - 56,783, 7,440.3 um2
     - 56,783, 7,440.3 um2
   * - Power on the workload
     - 48.46 mW
     - 48.46 mW
     - 48.33 mW
   * - Standard-cell leakage at TT
     - 102.52 uW, 89.56 uW after the ECO
     - 102.52 uW
     - 89.56 uW
   * - Vt mix
     - SLVT 7.5%, RVT 0.1%; after the ECO SLVT 7.1%, RVT 31.0%
     - SLVT 7.5%, RVT 0.1%
     - SLVT 7.1%, RVT 31.0% (17,518 cells swapped)
   * - Mutants, all and control
     - 93.3%, 85% (closed), 93.3%, 90% (ECO)
     - 93.3%, 90%
     - 93.3%, 90%

The only difference is the control draw of the closed design: in R9 the
tool's own analysis set mutant 101 aside by rule and drew another, which was
caught, as it had in S6 and in S8's ECO configuration; survivors 90 and 98
stay, with their arguments in the test plan.

Release
-------

Run R9R is ``signoff run signoff/dru.toml --release`` and ``signoff run
signoff/dru_eco.toml --release``, side by side at 3 cores each, in R9's clone
on R9's databases, each with an ``--out`` folder of its own:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dru-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

They took 2,163 s and 2,188 s. Nothing stands in ``signoff/pending``.
Release 1.0 is commit 72fd051.

Hold buffers of release 1.0
---------------------------

``make hold-report`` was added after 72fd051; its script from commit a51336b
read R9's databases:

.. list-table::
   :header-rows: 1

   * - Database
     - Hold buffers
   * - clock-tree stage (``4_cts``)
     - 7,424
   * - global route (``5_1_grt``)
     - 8,027
   * - ECO (``5_4_eco``)
     - 8,178
   * - final, closed design (``6_final``)
     - 8,178
