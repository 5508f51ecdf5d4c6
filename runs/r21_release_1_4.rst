R21: release 1.4 signed off, all 14 steps from a clean checkout
===============================================================

Run R21 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
deacb6e with an empty build folder, at the flow's pinned 8 threads. The
commit holds release 1.4's design as run R20 built it (923e2dd), with the
scan-shift script's models of the LVT and SLVT clock gate (d771ce8) and
R20's records. R21 started at 20:20:07 UTC on 25 December and ran without a
stop, with nothing else heavy on the machine. Its verdict lines:

.. code-block:: text

   start 2026-12-25 20:20:07 UTC
   SIGNOFF PASS dru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN-SHIFT PASS
   FOUR-STATE PASS
   PASS Vt mix: SLVT 7.8% at most 25.0%, RVT 4.6% at least 0.0%
   Floorplan checks passed
   After the ECO: 13620 cells swapped (232 from SLVT), RVT 16017 of 51667 (31.00%)
   After the ECO: setup 4.83 ps at SS, hold 3.57 ps at FF
   SIGNOFF PASS dru-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SCAN-SHIFT PASS
   Floorplan checks passed
   vt_report: RVT 31.0%, leakage 96.02 to 84.96 uW
   LEF checks passed
   Hold buffers: 1742 (final closed database)
   Spare cell checks passed (closed design)
   Spare cell checks passed (ECO)
   signoff: 0 of 14 steps failed
   end 2026-12-25 23:12:50 UTC, 2 h 53 min

Both configurations have SIGNOFF PASS and every step of the project's own
passed, so release 1.4 is signed off, and the scan-shift row left the
pending list (commit 27b93c7). The scan-shift step flushed 8 of 8 chains
(772 or 773 flops each) on both final databases, in 51 and 53 s.

Repeat of R20
-------------

R21 repeats R20's layout exactly. The final netlists and DEF files of both
configurations are byte for byte those of R20, and the GDS files differ
only in their time stamps. Of the figures in each ``report.json`` (90 for
``dru``, 95 for ``dru-eco``), all equal R20's but the simulation time and,
for ``dru-eco``, the control draw's share of caught mutants (85% against
90%): mutant 101 (``u_linebuf.read_pending``), which the sign-off tool set
aside in R20's ``dru-eco`` draw, survived in both of R21's draws, as in
R20's ``dru`` draw. ``--record`` left ``runs/signoff.csv`` unchanged. The
figures are therefore those of record R20:

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed design
     - After the Vt-recovery ECO
   * - setup at SS, TT, FF (ps)
     - +3.7, +169.6, +234.2
     - +4.8, +169.6, +234.2
   * - hold at SS, TT, FF (ps)
     - +16.1, +8.2, +3.6
     - +16.1, +8.2, +3.6
   * - placed cells, standard-cell area
     - 51,667, 7,120.2 um2
     - 51,667, 7,120.2 um2
   * - hold buffers in the final closed database
     - 1,742 (1,411 after the clock tree, 1,627 after global route)
     - unchanged cells
   * - clock-pin slew at TT; port registers from their mean at SS, TT, FF
     - 26.4 ps; 38.1, 30.3, 26.4 ps
     - unchanged clock tree
   * - static IR drop, VDD and VSS
     - 0.89%, 0.72%
     - 0.89%, 0.72%
   * - power on the workload; standard-cell leakage at TT
     - 48.53 mW; 96.02 uW
     - 48.37 mW; 84.96 uW
   * - Vt mix, SLVT, LVT, RVT
     - 7.8%, 87.6%, 4.6%
     - 7.3%, 61.7%, 31.0%
   * - spares
     - 23 clusters, 460 cells and 115 tie cells; every register within 22.1 um
     - the same
   * - mutants that survived
     - 15, 17, 90, 98, 101
     - 15, 17, 90, 98, 101

Worst setup paths
-----------------

The five worst setup paths at SS in the closed design, read from the
sign-off's ``timing/func/SS/setup.rpt``, are the same five after the ECO
(+4.8 to +11.2 ps there):

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Launch clock (ps)
     - Capture clock less the period (ps)
     - Reconvergence pessimism (ps)
   * - +3.7
     - ``u_softmax.product_zero[0]``
     - ``u_softmax.s_sum0[20]``
     - 363.1
     - 304.7
     - 26.3
   * - +5.3
     - ``u_weight.quotient_shift[22]``
     - ``u_weight.reciprocal[0]``
     - 416.9
     - 301.9
     - 21.0
   * - +7.3
     - ``u_blend.lane_weight[28]``
     - ``u_blend.g_lane[1].u_lane.product_site[66]``
     - 406.7
     - 325.8
     - 33.2
   * - +8.5
     - ``u_weight.partial_rounding[31]``
     - ``u_weight.w_norm_c[8]``
     - 357.6
     - 326.9
     - 21.0
   * - +11.1
     - ``u_blend.lane_weight[3]``
     - ``u_blend.g_lane[2].u_lane.product_site[14]``
     - 406.5
     - 326.1
     - 33.2

On each of them the launch clock arrives 31 to 115 ps after the capture
clock, and the reconvergence pessimism gives back 21 to 33 ps of that. Both
ends sit behind clock gates; the launch branches pass more of the tree's
``delaybuf`` cells between the root and the gate. The worst path's logic is
22 SLVT cells, four of them ``MAJx2`` carries. No change
was made for this: it is listed as open in the README.

Global route and hold repair
----------------------------

Hold repair at global route took 1,793 s (30 min; 39 min in R20, which had
CI beside it) over about 220 iterations, and setup repair before it 205 s.
The log shows that the misses were gone by iteration 40 (worst hold
+0.05 ps at 52 buffers, from -8.8 ps over 223 endpoints, most of them table
registers of ``u_config``). The other 180 iterations raised the worst hold
from +0.05 ps to the flow's 5 ps hold margin, about one buffer an
iteration, at about 8 s an iteration. The flow's hold margin at global
route is therefore what sets the stage's time. It was not changed, since no
change to the flow was made for this release.

Stages
------

From the time stamps of the stage databases and reports.

.. list-table::
   :header-rows: 1

   * - Step
     - R21
     - R20
   * - synthesis, floorplan, placement
     - 13 min
     - 16 min
   * - clock tree and repair
     - 6 min
     - 7 min
   * - global route and repair
     - 39 min (hold repair 30 min)
     - 48 min (hold repair 39 min)
   * - detailed route
     - 28 min
     - 37 min
   * - fill and ECO
     - 27 min
     - 36 min
   * - swap stage, final report and GDS
     - 7 min
     - 9 min
   * - sign-off of ``dru``
     - 22 min
     - 27 min
   * - the project's checks on ``dru`` and the Vt-recovery ECO
     - 4 min
     - 4 min
   * - sign-off of ``dru-eco``, its checks, views, hold and spare reports
     - 28 min
     - 26 min
   * - all 14 steps
     - 2 h 53 min
     - 3 h 31 min

Release bars
------------

The release bars ran afterwards on R21's databases, for both
configurations side by side at 7 threads each, each with its own output
folder, at commit 27b93c7 (the pending list empty; its only other change
since deacb6e is to the specification's text). Row R21R:

.. code-block:: text

   start 2026-12-25 23:13:38 UTC, both
   dru:     PASS  record       18 of 18 items passed, 0 s
   dru:     SIGNOFF PASS dru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   dru-eco: PASS  record       18 of 18 items passed, 0 s
   dru-eco: SIGNOFF PASS dru-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   end 23:37:19 (dru) and 23:37:35 (dru-eco) UTC, 24 min

The pictures of the routed closed design and of its spare clusters, drawn
from R21's ``base/6_final.odb``, are byte for byte those drawn from R20's.
