R14 and R15: release runs of d0a3fee, and a setup miss from a cloned buffer
===========================================================================

Run R14 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
d0a3fee at the pinned 8 threads, from 03:18 UTC on 24 December. It was
stopped 27 minutes in, after its clock-tree stage, whose figures
equalled trial X6's (13 leaves split, 2,332 hold buffers, -0.7 ps setup and
+3.6 ps hold in the flow). It decided nothing else.

Run R15 is the same command in a fresh clone of commit 967be26, whose flow
is d0a3fee's (the commits after it change only records and the README), from
03:54 UTC. The closed design failed one check of sign-off:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 131 s
           fail setup/func/SS: -0.012379 ns (at least 0), u_blend.lane_weight[29]$_DFF_P_/QN to u_blend.g_lane[3].u_lane.product_site[66]$_DFF_P_/D; 1 of 13363 endpoints miss, by 0.01238 ns in all
   SIGNOFF FAIL dru (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, among them the clocks: the clock-pin slew at TT
fell to 40.4 ps (56.4 in release 1.1, 60.09 in R13), since the leaf split
of d0a3fee now moves far registers off 13 leaves. The run was stopped in
the Vt-recovery ECO, since the release needed a new run in any case.

What the flow saw
-----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Hold buffers
   * - clock tree and repair
     - -0.7
     - +3.6
     - 2,332
   * - global route and repair
     - -3.5 (-35.7 before repair)
     - +5.0
     - 2,509
   * - ECO, before repair (extracted routed wires)
     - -0.3
     - -2.2
     -
   * - ECO, after repair (the repair's own estimate)
     - +6.5
     - +5.0
     - 2,567
   * - ECO, after routing every net again
     - -48.1
     - +3.0
     -
   * - swap stage
     - -12.4
     - +3.0
     -

The ECO's setup repair on two endpoints made two Vt swaps, two pin swaps and
one clone: ``clone13851``, a BUFx4 copy of the BUFx10 ``place10097`` that
the register ``u_blend.lane_weight[29]`` drives. Detailed placement put the
clone at (81.6, 62.6), 41 um from the register at (122.6, 63.5). The
repair times a net that it creates with no wire at all (the session holds
extracted wires only for the nets that existed, and it warns EST-0027, wire
load models), so it counted the clone's input as a pin. After every net was
routed again, a session with sign-off's views, SPEF and constraints gave on
the same pair of registers:

.. code-block:: text

                                   before the ECO     after the ECO
   loads on the register's QN      2, 1.82 fF          3, 12.03 fF
   QN slew                         35.4 ps             122.8 ps
   clock to QN                     68.4 ps             117.2 ps
   worst setup, SS                 -0.32 ps            -48.10 ps

The lane products of all four lanes start at ``lane_weight``, so the
eleven next-worst endpoints after the ECO were lane products too (-41.2 to
-16.1 ps). The swap stage moved 49 cells to SLVT and stopped at -12.4 ps,
with every cell of the worst path already SLVT except the capture register.

Fix
---

Commit 66f9e3b: the ECO's setup repair keeps to Vt swaps, sizing and pin
swaps (``-skip_gate_cloning -skip_buffering -skip_buffer_removal``), each of
which leaves every net and its extracted wire in place. Slew repair before
it still inserts buffers where a net breaks its slew limit, and hold repair
its delay buffers next to the pins that they pad.

Trial X7 ran the ECO stage and the swap stage of commit 66f9e3b on R15's
routed database at 8 threads, the same database that a clean run of that
commit reaches, since the flow before the ECO is unchanged:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS (ps)
     - Hold, FF (ps)
   * - ECO, before repair
     - -0.3
     - -2.2
   * - ECO, after repair (2 Vt swaps, 3 pin swaps; 58 hold buffers, 2,567 in all)
     - +7.4
     - +5.0
   * - ECO, after routing every net again
     - +2.6
     - +1.6
   * - swap stage (1 clock driver for port-register skew, 1 cell to RVT for hold, none to SLVT)
     - +2.6
     - +3.7

The reroute still moved the worst slack by 4.8 ps, as it did in the runs
before R15, but no longer by tens of ps. Run R17 is the release run at
commit 66f9e3b.
