Trials M1 to M5: release 1.3's patch on release 1.2's hand-off
===============================================================

Release 1.3 fails a configuration packet whose temperature is 0. The trials
built the change as flow variant ``meco`` on the Vt-recovery ECO's final
database of run R17, which is release 1.2's hand-off, in scratch folders at
8 threads. The base's DEF has R17's checksum (``make meco-base-check``:
``md5 18641def431530a74a3d3e2771356d03``); the check refuses the patched DEF,
whose checksum differs. No trial is a release run: ``make signoff`` of
release 1.3 from a clean checkout has not been run.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Trial
     - Patch
     - Outcome
   * - M1
     - The zero test of the beat's temperature byte, read from the D nets of
       the temperature registers, forces the state machine from COMPLETE to
       IDLE and sets the error bit on the packet's last beat. 18 spares in
       clusters 17, 16 and 02, 36 nets.
     - Routed clean on M2 to M4. Sign-off: setup -430.0 ps at SS into
       ``packet_state[0]``, -331.7 into ``config_error``; equivalence fails on
       three registers.
   * - M2
     - The check moved to the cycle after the last beat, still sending the
       state machine to IDLE.
     - Not built: ``meco-compare`` finds six registers changed, the whole
       one-hot state machine, which the spares cannot rebuild.
   * - M3
     - The check in the cycle after the last beat acts on the pending flag
       and the error bit only; the state machine stays release 1.2's. 22
       spares, 50 nets.
     - Equivalence, LVS, frozen, IR, power and the project's checks pass.
       Setup -101.2 ps at SS into ``pending``; 11 corner-spacing markers on
       M2 and M3 in the routing check (4 in the DRC deck's windows).
   * - M4
     - M3 with each bank's zero test kept in one cluster (bank 0 and the
       output gates in cluster 17, bank 1 in cluster 16).
     - Timing passes at every corner in both modes: setup +3.2 ps at SS,
       hold +4.4 ps at FF, the worst paths those of release 1.2. Routing and
       DRC were not judged; the routing method is M3's, so its corner
       markers are expected there too.
   * - M5
     - M4 with the patch's nets routed at twice the minimum spacing on M3
       and M4 (commit 7ce1907).
     - Stopped unfinished at 90 router violations after seven optimization
       passes, to free the machine for CI. A first form with the
       rule on M1 to M4 fell only from 1,257 to 840 in two passes, since the
       pins leave no room for it, and was stopped.

Cause of M1's misses
--------------------

The temperature byte comes from the cost skid, whose select drives 256 data
bits. It reaches the AND gate ahead of a temperature register 0.969 ns after
the clock edge::

     5   15.1907    0.0794    0.0490    0.9694 v _67498_/Y (AND2x2_ASAP7_75t_L)
     1    6.7581    0.1194    0.1005    1.0698 ^ spare_16_NOR2x1_2/Y (NOR2x1_ASAP7_75t_R)
     ...
                                        1.6487   data arrival time
                                       -0.4300   slack (VIOLATED)

Seven RVT spare stages and the 25 um hops between two clusters cannot fit
in the 250 ps left. The fix reads the temperature register itself, which
holds the byte from the edge after the packet's last beat, so the check
starts 0.49 ns after the edge.

M1's equivalence miss and M2's compare have one cause. Synthesis encodes the
packet state machine one-hot, and its logic in codes that are never reached
differs from any hand-made patch. Sign-off compares next states in every
code, so a patch of the state machine must equal the resynthesized machine
everywhere. M3 leaves the machine alone, and ``meco-compare`` then finds
only ``pending`` and ``config_error`` changed. ``meco-verify`` proves the
patched netlist equal to the patched synthesis in every register of
``u_config``.

Cause of M3's setup miss
------------------------

The nearest-cluster choice put the chain's gates alternately in clusters 16
and 17, 25 um apart, at 7 to 16 fF a hop::

     1    7.2072    0.1171    0.1127    0.7948 ^ spare_17_AO22x1_0/Y (AO22x1_ASAP7_75t_R)
     2   16.4033    0.2469    0.1257    0.9205 v spare_16_NOR2x1_1/Y (NOR2x1_ASAP7_75t_R)
     1    8.4550    0.1890    0.1631    1.0835 ^ spare_17_INVx1_1/Y (INVx1_ASAP7_75t_R)
     1    7.8405    0.1253    0.1072    1.1908 v spare_16_AOI22x1_0/Y (AOI22x1_ASAP7_75t_R)
                                       -0.1012   slack (VIOLATED)

M4 names the cluster of each chain in the gate table, so that only bank 1's
result crosses between the clusters, and closes.

Corner spacing of M3 and M4
---------------------------

The routing session holds every other net as special wires. The router keeps
the minimum spacing to them but not the 20 nm corner-to-corner rule of M2 and
M3, so sign-off finds corners of the new wires too close to held wires::

  Corner Spacing/M3: _00425_ and net10338 at 139.563 78.905 um
  Corner Spacing/M3: meco_fail and net8275 at 131.031 80.292 um
  fail rule/M3.S.6: 4 of 'Min. corner-to-corner spacing between two M3 : 20nm'

M5 routes the patch's nets with a non-default rule of twice the minimum
spacing on M3 and M4, which the router must hold against every shape. Its
slow convergence suggests that the rule also conflicts with the via landings
at the pins. If it does not end clean, the next step is to find why the
router skips the corner rule against special wires, or to keep the held
wires as ordinary routed wires that the router may not touch.

The patch of M4
---------------

Cells used, from the stage's report (distance from the spare to the register
that sets its reach):

.. list-table::
   :header-rows: 1

   * - Gates
     - Spares
     - Cluster
     - Distance
   * - bank 0 zero test (four NAND, two NOR, one NAND)
     - ``NAND2x1`` x3, ``AOI22x1``, ``NOR2x1`` x2, ``OAI21x1``
     - 17
     - 9.6 to 11.6 um from ``pending``
   * - bank 1 zero test
     - ``NAND2x1`` x3, ``AOI22x1``, ``NOR2x1`` x2, ``OAI21x1``
     - 16
     - 14.0 to 15.4 um from ``pending``
   * - bank select, fail and the pending gate
     - ``INVx1`` x3, ``AO22x1``, ``NOR2x1``, ``OAI22x1``
     - 17
     - 10.0 to 11.9 um from ``pending``
   * - the error gate
     - ``AOI21x1``, ``INVx1``
     - 02
     - 3.9 and 4.4 um from ``config_error``

22 of the 500 spares are used and 478 are left (cluster 17 keeps 7, cluster
16 13, cluster 02 18, the others 20). No cell was added, removed, resized or
moved. The 50 changed nets are the 16 temperature register outputs, the
outputs of ``packet_bank`` and of ``packet_state[3]``, the old D nets of
``pending`` and ``config_error`` and the active-low reset branch
``net10832``, 22 new nets, and 7 tie nets of clusters 02, 16 and 17. All
were routed again whole on M2 to M4 with M1 at the pins (M3's router report:
821 um, 195 VIA12, 634 VIA23 and 464 VIA34). M5 to M9 and V4 to V8 are
unchanged, which the frozen check of M3 confirmed (17 of 17).

What was not run
----------------

The release run of release 1.3 (``make signoff`` from a clean checkout) and
``signoff run --release`` on its databases have not been run. M4 was judged
by the timing group only; its database was overwritten by M5's before the
other groups ran.

Later
-----

Trials M6 to M8 (record M6 to M8) found that the path iterator of this
routing session left out the held wires' patch rectangles, and that with
them held the router still keeps no corner spacing against special wires;
the markers were removed by keeping out each marker's own box, and M5's
rule was dropped.
