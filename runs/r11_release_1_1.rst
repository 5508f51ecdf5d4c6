R11: release 1.1, the hold-buffer recovery, from a clean checkout
=================================================================

Run R11 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
01ce63f with an empty build folder, at the flow's pinned 8 threads. The flow
is that of run R10 (trial H4's scripts) with the leaf split of record R10.
R11 started at 17:34:12 UTC and ran without a stop:

.. code-block:: text

   start Wed Dec 23 17:34:12 UTC 2026
   SIGNOFF PASS dru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN-SHIFT PASS
   FOUR-STATE PASS
   PASS Vt mix: SLVT 8.3% at most 25.0%, RVT 4.4% at least 0.0%
   After the ECO: 13522 cells swapped (276 from SLVT), RVT 15734 of 50752 (31.00%)
   SIGNOFF PASS dru-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SCAN-SHIFT PASS
   PASS Vt mix: SLVT 7.8% at most 25.0%, RVT 31.0% at least 30.0%
   vt_report: RVT 31.0%, leakage 96.73 to 85.45 uW
   LEF checks passed
   signoff: 0 of 12 steps failed
   rc 0
   end Wed Dec 23 19:40:32 UTC 2026
   wall 7582 s

Stages
------

Times are the stage logs' own, at 8 threads, while other runs shared the
machine for part of the time.

.. list-table::
   :header-rows: 1

   * - Stage
     - Elapsed
     - Figures (flow)
   * - synthesis, floorplan, placement
     - 12 min
     - as in R9
   * - clock tree and repair
     - 5 min
     - 3 leaves split (two outlying registers each, among them the operand
       leaf of record R10), chains stitched again on 581 leaves; -0.3 ps
       setup, +4.8 ps hold, 1,844 hold buffers
   * - global route and repair
     - 8 min
     - no overflow; -1.2 ps setup, +4.5 ps hold, 155 hold buffers (1,999 in
       all)
   * - detailed route
     - 23 min
     - violations by pass 13,914, 1,610, 924, 33, 8, 5, 4, 4, 0
   * - ECO
     - 27 min
     - before repair +1.0 ps setup and -4.4 ps hold; 130 hold buffers (2,129
       in all); after routing every net again +5.2 ps setup, -7.4 ps hold
   * - swap stage
     - 2 min
     - port registers from 45.3 to 38.5 ps of the mean by 3 clock-driver
       swaps, 2 cells to RVT for hold, the wires of 11 nets put back; +5.2
       ps setup, +3.9 ps hold

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS dru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dru-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The clocks check read 56.44 ps of clock-pin slew at TT, worst at
``u_weight.sum_tag[2]``; the two ``operand_tag`` registers of record R10 are
no longer the worst. The mutant draw was that of R9 (survivors 15 and 17,
control 90 and 98, mutant 101 set aside by the tool), so mutant 34 of R10
did not come up.

Release 1.0 against release 1.1
-------------------------------

Release 1.0 is run R9 at commit 72fd051, release 1.1 is run R11 at commit
01ce63f. Sign-off figures are from each run's ``report.json``; hold buffers
from ``scripts/hold_report.tcl`` on each run's databases; leakage and the
Vt mix from ``make vt-mix`` and ``make vt-eco-report`` in each run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (R9)
     - Release 1.1 (R11)
   * - Hold buffers after the clock-tree stage
     - 7,424
     - 1,844
   * - Hold buffers after global route
     - 8,027
     - 1,999
   * - Hold buffers after the ECO
     - 8,178
     - 2,129
   * - Hold buffers in the final closed database
     - 8,178
     - 2,129
   * - Placed cells (counted as the Vt mix counts them)
     - 56,783
     - 50,752
   * - Standard-cell area
     - 7,440.3 um2
     - 7,001.4 um2
   * - Utilization (sign-off, cells and macros over the core)
     - 49.4%
     - 48.2%
   * - Setup at SS, closed design
     - +2.6 ps
     - +5.2 ps
   * - Hold at FF (worst over all corners), closed design
     - +1.8 ps (+1.8)
     - +3.9 ps (+3.9)
   * - Setup at SS, after the Vt-recovery ECO
     - +2.8 ps
     - +5.3 ps
   * - Hold at FF (worst over all corners), after the Vt-recovery ECO
     - +4.3 ps (+3.0)
     - +3.9 ps (+3.9)
   * - Clock-pin slew at TT
     - 57.68 ps
     - 56.44 ps
   * - Port registers from their mean, SS, TT, FF
     - 38.8, 31.9, 27.7 ps
     - 38.5, 32.4, 29.2 ps
   * - Power on the workload, closed design
     - 48.46 mW
     - 48.43 mW
   * - Power on the workload, after the ECO
     - 48.33 mW
     - 48.26 mW
   * - Standard-cell leakage at TT, closed design
     - 102.52 uW
     - 96.73 uW
   * - Standard-cell leakage at TT, after the ECO
     - 89.56 uW
     - 85.45 uW
   * - Vt mix of the closed design, SLVT and RVT
     - 7.5%, 0.1%
     - 8.3%, 4.4%
   * - Vt mix after the ECO, SLVT and RVT
     - 7.1%, 31.0%
     - 7.8%, 31.0%

The aim was at most half of release 1.0's hold buffers in the final closed
database, 4,089 of 8,178: release 1.1 has 2,129, 26% of them. The scan hops between leaves fell
from 4,306 to 582 of 6,164 (272 of them with hold buffers, 477 hold buffers
on scan hops in all, against 5,010). Both configurations
are signed off.

What is not done
----------------

``signoff run --release`` was not run on R11's databases. The input ports
keep about 1,000 hold buffers that come from the port budgets and the clock
tree's OCV (record H1 to H4), and the scan hops at leaf boundaries keep
about 400.
