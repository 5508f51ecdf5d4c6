R20: release 1.4, the bank hold, from a clean checkout
======================================================

Run R20 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
923e2dd with an empty build folder, at the flow's pinned 8 threads. The
commit holds the RTL with the temperature-0 refusal (fda6250) and the bank
hold (460d2a5), the cases up to ``err_config_13``, the scan-shift step that
fails on a missing database, the spare stage's fix of record R19, and
``make signoff`` back at 14 steps. R20 started at 15:08:05 UTC on 25
December and ran without a stop. CI on cc3e3a4 ran beside it from 15:29 to
15:45 at the lowest priority, and nothing else heavy. Its verdict lines:

.. code-block:: text

   start 2026-12-25 15:08:05 UTC
   SIGNOFF PASS dru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scan-shift: no model for cell ICGx1_ASAP7_75t_SL (\u_linebuf.u_beat_gate.u_icg)
   SCAN-SHIFT FAIL
   FOUR-STATE PASS
   PASS Vt mix: SLVT 7.8% at most 25.0%, RVT 4.6% at least 0.0%
   Floorplan checks passed
   After the ECO: 13620 cells swapped (232 from SLVT), RVT 16017 of 51667 (31.00%)
   After the ECO: setup 4.83 ps at SS, hold 3.57 ps at FF
   SIGNOFF PASS dru-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SCAN-SHIFT FAIL
   Floorplan checks passed
   vt_report: RVT 31.0%, leakage 96.02 to 84.96 uW
   LEF checks passed
   Hold buffers: 1742 (final closed database)
   Spare cell checks passed (closed design)
   Spare cell checks passed (ECO)
   signoff: 2 of 14 steps failed
   end 2026-12-25 18:38:52 UTC, 3 h 31 min

The sign-off command passed both configurations. The two failed steps are
the project's scan-shift script, which stopped before simulating on both
final databases.

Scan shift
----------

The swap stage after the ECO moves the clock driver of a port register that
strays from the registers' mean clock arrival. For
``u_linebuf.beat_first_in_line``, 51.3 ps late at SS, it moved two clock
buffers and then the clock gate of its leaf:

.. code-block:: text

   Port register u_linebuf.beat_first_in_line$_DFF_P_/CLK lies +43.5 ps from the mean at the slow corner: u_linebuf.u_beat_gate.u_icg to ICGx1_ASAP7_75t_SL
   Port registers within 38.1 ps of the mean
   Swapped 5 clock drivers for port-register skew

The script had a model only for the RVT clock gate, so it stopped on the
SLVT one. The other 80 clock gates stay RVT, and the Vt-recovery ECO keeps
clock cells as they are. Commit d771ce8 gives the script the LVT and SLVT
flavours of the model, with the same function. Run by hand on R20's
databases it then passed:

.. code-block:: text

   base/6_final.odb: 8 passed, 0 failed (chains of 771 to 773 flops), 55 s
   eco/6_final.odb:  8 passed, 0 failed, 46 s

No ``make signoff`` has passed the step since, so it stands in the pending
list, and release 1.4 is not named signed off until a run passes all 14
steps.

Figures
-------

From ``runs/signoff.csv``, ``report.json`` of each configuration and the
console. R18's ``dru-eco`` is release 1.2's layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - R20 closed
     - R20 ECO
     - R18 ECO (release 1.2 layout)
   * - setup at SS, TT, FF (ps)
     - +3.7, +169.6, +234.2
     - +4.8, +169.6, +234.2
     - +3.2, +174.7, +244.2
   * - hold at SS, TT, FF (ps)
     - +16.1, +8.2, +3.6
     - +16.1, +8.2, +3.6
     - +14.0, +9.2, +4.4
   * - synthesized cells
     - 47,130
     - 47,130
     - 46,790
   * - placed cells, standard-cell area
     - 51,667, 7,120.2 um2
     - 51,667, 7,120.2 um2
     - 51,820, 7,117.9 um2
   * - hold buffers in the final closed database
     - 1,742 (1,411 after the clock tree)
     - unchanged cells
     - 2,567
   * - clock-pin slew at TT
     - 26.4 ps
     - 26.4 ps
     - 40.4 ps
   * - port registers from their mean at SS, TT, FF
     - 38.1, 30.3, 26.4 ps
     - 38.1, 30.3, 26.4 ps
     - 36.9, 31.5, 28.6 ps
   * - static IR drop, VDD and VSS
     - 0.89%, 0.72%
     - 0.89%, 0.72%
     - 0.89%, 0.78%
   * - power on the workload
     - 48.53 mW
     - 48.37 mW
     - 48.32 mW
   * - standard-cell leakage at TT
     - 96.02 uW
     - 84.96 uW
     - 86.74 uW
   * - Vt mix, SLVT, LVT, RVT
     - 7.8%, 87.6%, 4.6%
     - 7.3%, 61.7%, 31.0% (16,017 of 51,667)
     - 7.8%, 61.2%, 31.0%
   * - spares
     - 23 clusters, 460 cells and 115 tie cells, 71.1 um2
     - the same
     - 25 clusters, 500 and 125, 77.3 um2
   * - largest distance from a register to a cluster
     - 22.1 um; at least 17 spare gates and 3 spare flops within 25 um
     - the same
     - 22.0 um; 17 and 3
   * - routing, DRC, LVS
     - 0 router violations, pass, pass
     - pass
     - pass

The bench in both sign-offs gave 8.000 cycles per pixel and a latency of 82
cycles. The mutant draw left 15, 17, 90, 98 and 101 alive, the survivors
that the test plan argues; mutant 9, which survived the draw on e19fc42,
was killed by ``err_config_13``.

Global route and hold repair
----------------------------

Hold repair at global route found 223 endpoints, most of them the table
registers of ``u_config`` fed from the cost skid, and took 39 minutes (about
220 iterations, 1,627 hold buffers after it). Setup after the routed ECO's
repair read +0.1 ps in the flow, and +3.7 ps after the swap stage's one
setup move. Why hold repair needed so much longer than in R18 (its whole
global-route stage took 14 minutes) was not traced.

Stages
------

.. list-table::
   :header-rows: 1

   * - Step
     - R20
   * - synthesis, floorplan, placement
     - 16 min
   * - clock tree and repair
     - 7 min
   * - global route and repair
     - 48 min (hold repair 39 min)
   * - detailed route
     - 37 min
   * - fill and ECO
     - 36 min
   * - swap stage, final report and GDS
     - 9 min
   * - sign-off of ``dru``
     - 27 min
   * - the project's checks on ``dru`` and the Vt-recovery ECO
     - 4 min
   * - sign-off of ``dru-eco``, its checks, views, hold and spare reports
     - 26 min
   * - all 14 steps
     - 3 h 31 min

Not run or not judged
---------------------

CI on 923e2dd itself fails ``make spare-report-placed``: on the globally
placed database a cost port register over the notch lay 35.7 um from the
nearest cluster. Commit cc3e3a4 judges such registers at the notch's edge on
a globally placed database, as the spare stage does, and CI passed on it
(14 of 14 steps, 984 s, beside R20). No flow stage changed.

The release bars ran afterwards on R20's ``dru-eco`` databases, the design
handed over, with their own output folder (row R20R). They were not run for
``dru``:

.. code-block:: text

   start 2026-12-25 18:40:55 UTC
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dru-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   end 2026-12-25 19:00:43 UTC, 20 min

The pictures of the routed closed design and of its spare clusters are drawn
from R20's ``base/6_final.odb``.
