R17: release 1.2, spare cells, from a clean checkout
====================================================

Run R17 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
66f9e3b with an empty build folder, at the flow's pinned 8 threads. The flow
is release 1.1's with three changes: the spare stage after global placement
(``flow/dru/spares.tcl``, with the keep-out band of record R12), the leaf
split after the tree that no longer stops at a tree builder's dummy load
(record R13), and the ECO's setup repair kept to cell changes (record R15).
R17 started at 05:47:23 UTC on 24 December and ran without a stop:

.. code-block:: text

   start 2026-12-24 05:47:23 UTC
   SIGNOFF PASS dru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN-SHIFT PASS
   FOUR-STATE PASS
   PASS Vt mix: SLVT 8.2% at most 25.0%, RVT 6.3% at least 0.0%
   Floorplan checks passed
   After the ECO: 12791 cells swapped (226 from SLVT), RVT 16065 of 51820 (31.00%)
   After the ECO: setup 3.20 ps at SS, hold 4.44 ps at FF
   SIGNOFF PASS dru-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SCAN-SHIFT PASS
   Floorplan checks passed
   PASS Vt mix: SLVT 7.8% at most 25.0%, RVT 31.0% at least 30.0%
   vt_report: RVT 31.0%, leakage 97.14 to 86.74 uW
   LEF checks passed
   Hold buffers: 2567 (final closed database)
   Spare cell checks passed (closed design)
   Spare cell checks passed (ECO)
   signoff: 0 of 14 steps failed
   end 2026-12-24 08:04:04 UTC, 2 h 16 min

The release bars ran afterwards on the same databases, each configuration
with its own output folder (row R17R):

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dru-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   release end 2026-12-24 08:27:52 UTC

Spare cells
-----------

The stage runs after global placement, in the closed design and therefore in
its Vt-recovery ECO. It starts from an even grid of 7 x 5 points over the
core, keeps the 20 points with a register within 25 um, moves each to the
nearest place where a whole cluster fits in the rows, and adds clusters until
every register lies within 22 um of one (the 3 um margin allows for the moves
of detailed placement). A cluster keeps out of the notch, the macros' halos
and a band of 8 um (5 um and the margin) along the core's and the notch's
edges, where the port registers sit. The stage's own lines in R17:

.. code-block:: text

   Netlist cells of the kind NAND2      3759, of NAND2x1 itself   3759
   Netlist cells of the kind NOR2       3556, of NOR2x1 itself   3555
   Netlist cells of the kind INV        4209, of INVx1 itself   3942
   Netlist cells of the kind AOI21       569, of AOI21x1 itself    569
   Netlist cells of the kind OAI21       409, of OAI21x1 itself    409
   Netlist cells of the kind AOI22        99, of AOI22x1 itself     99
   Netlist cells of the kind OAI22        70, of OAI22x1 itself     70
   Netlist cells of the kind XOR2       1265, of XOR2x2 itself   1265
   Netlist cells of the kind XNOR2      4570, of XNOR2x2 itself   4567
   Netlist cells of the kind AO22        251, of AO22x1 itself    251
   Netlist cells of the kind BUF        3424, of BUFx6f itself    125
   Netlist cells of the kind SDFH       6172, of SDFHx1 itself   6172
   Spare clusters on the grid: 20 of 35 points
   Spare clusters added for registers out of reach: 5
   Spare clusters: 25 of 25 cells each in 5 rows, 500 spare cells and 125 tie cells, 77.3 um2, 1.19% of the standard-cell area

The kinds follow the netlist: the NAND2, NOR2 and inverter at the drive the
netlist uses most take three places each in a cluster, and AOI21, OAI21,
AOI22, OAI22, XOR2 and XNOR2 (at the x2 drive that the netlist uses for these
two), AO22 as the 2-to-1 select and a BUFx6f for a wire of up to 50 um take
one each. Three SDFHx1, the scan flop of every register, complete it. All are
RVT: they leak for the life of the part and most will never switch, and a
fix on a path with less slack than an RVT gate allows needs a new placement
anyway. Each of a cluster's five rows has its own tie cell, so that no tie
drives more than 12 inputs; the flow's fanout limit of 24 would otherwise
flag the tie nets, which repair may not touch.

``make spare-report`` on the final databases of R17 (closed design shown;
the ECO's gave the same kinds, clusters and distances):

.. code-block:: text

   Spare cells of build/flow/results/asap7/dru/base/6_final.odb
   kind                      count  area um2
   AO22x1_ASAP7_75t_R           25      3.28
   AOI21x1_ASAP7_75t_R          25      2.92
   AOI22x1_ASAP7_75t_R          25      3.65
   BUFx6f_ASAP7_75t_R           25      3.65
   INVx1_ASAP7_75t_R            75      3.28
   NAND2x1_ASAP7_75t_R          75      6.56
   NOR2x1_ASAP7_75t_R           75      6.56
   OAI21x1_ASAP7_75t_R          25      2.92
   OAI22x1_ASAP7_75t_R          25      3.65
   SDFHx1_ASAP7_75t_R           75     27.34
   TIELOx1_ASAP7_75t_R         125      5.47
   XNOR2x2_ASAP7_75t_R          25      4.01
   XOR2x2_ASAP7_75t_R           25      4.01
   Spares: 500 cells (75 flops) and 125 tie cells in 25 clusters, 77.3 um2, 1.09% of the standard-cell area (7117.9 um2)
   Largest distance of a spare from its cluster's centre: 3.3 um
   Registers: 6253; largest distance to the nearest cluster 22.0 um (u_regress.depth_tdata\[19\]$_DFF_P_)
   Within 25 um of every register: at least 17 spare gates and 3 spare flops
   Spare cell checks passed

Within 25 um of any register a fix therefore finds at least 17 spare gates
and 3 spare flops, one cluster, and most registers reach two or more. The
clusters are marked on ``doc/images/spares.png``, each with a circle of
25 um.

How the project's own checks count them:

- scan stitching and the scan shift check leave out the spare flops by name
  (``spare_\d+_\w+``) and list them: "75 unscanned spare flops
  (``spare_\d+_\w+``), clock and scan input tied".
- the placement gate counts their clock pins apart from the unclocked
  registers and still fails on any other unclocked register (``make
  check-place-bad``).
- the Vt mix counts them as cells: 625 of 51,820 (500 spares and 125 tie
  cells), all RVT.
- the hold report leaves them out of the scan hops and says how many.
- the floorplan check's utilization is that of the floorplan, taken before
  the spares exist, so it reads 53.8% as before. Sign-off's utilization
  counts them.
- the four-state simulation runs on the RTL, which has no spares.

Sign-off's own checks needed no entry for the spares: equivalence, structure,
electrical, crossings and the timing checks passed with them in the netlist.

Stages
------

Times are the stage logs' own, or the saved databases' times where a stage
writes no time, at 8 threads; run R16 shared the machine until 07:37.

.. list-table::
   :header-rows: 1

   * - Stage
     - Elapsed
     - Figures (flow)
   * - synthesis, floorplan, placement
     - 13 min
     - 25 spare clusters placed after global placement
   * - clock tree and repair
     - 5 min
     - 13 leaves split; -0.7 ps setup, +3.6 ps hold, 2,332 hold buffers
   * - global route and repair
     - 7 min
     - no overflow; -35.7 ps setup before repair, -3.5 after, +5.0 ps hold,
       177 hold buffers (2,509 in all)
   * - detailed route
     - 29 min
     - violations by pass 14,345, 1,763, 1,028, 28, 3, 3, 0
   * - ECO
     - 26 min
     - before repair -0.3 ps setup and -2.2 ps hold; 2 Vt swaps and 3 pin
       swaps for setup, 58 hold buffers (2,567 in all); after routing every
       net again +2.6 ps setup, +1.6 ps hold
   * - swap stage
     - 3 min
     - port registers from 41.3 to 36.9 ps of the mean by one clock-driver
       swap, one cell to RVT for hold, none to SLVT; +2.6 ps setup, +3.7 ps
       hold

Release 1.1 placed 1,844 hold buffers at the clock-tree stage and 2,129 in
all; release 1.2 places 2,332 and 2,567. Trial X5 (record R13), the same
flow without the spare stage, placed release 1.1's 1,844 exactly, so the
difference comes from the spares' effect on the placement and the tree
around them, and from the leaf split of record R13, which moves registers
of 13 leaves (3 in release 1.1) to leaves of their own. No run here
separates those two causes.

Release 1.1 against release 1.2
-------------------------------

Release 1.1 is run R11 at commit 01ce63f (repeated exactly by run R16),
release 1.2 is run R17 at commit 66f9e3b. Sign-off figures are from each
run's ``report.json``; hold buffers from ``make hold-report``; leakage and
the Vt mix from ``make vt-mix`` and ``make vt-eco-report``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (R11)
     - Release 1.2 (R17)
   * - Spare cells
     - none
     - 500 in 25 clusters, and 125 tie cells; 77.3 um2
   * - Placed cells (counted as the Vt mix counts them)
     - 50,752
     - 51,820
   * - Standard-cell area
     - 7,001.4 um2
     - 7,117.9 um2
   * - Utilization at the floorplan (synthesized cells, taps and macros)
     - 53.8%
     - 53.8% (before the spares)
   * - Utilization at sign-off (cells and macros over the core)
     - 48.2%
     - 48.5%
   * - Hold buffers in the final closed database
     - 2,129
     - 2,567
   * - Setup at SS, closed design
     - +5.2 ps
     - +2.6 ps
   * - Hold at FF, closed design
     - +3.9 ps
     - +3.7 ps
   * - Setup at SS, after the Vt-recovery ECO
     - +5.3 ps
     - +3.2 ps
   * - Hold at FF, after the Vt-recovery ECO
     - +3.9 ps
     - +4.4 ps
   * - Clock-pin slew at TT
     - 56.44 ps
     - 40.41 ps
   * - Port registers from their mean, SS, TT, FF
     - 38.5, 32.4, 29.2 ps
     - 36.9, 31.5, 28.6 ps
   * - Power on the workload, closed design
     - 48.43 mW
     - 48.48 mW
   * - Power on the workload, after the ECO
     - 48.26 mW
     - 48.32 mW
   * - Standard-cell leakage at TT, closed design
     - 96.73 uW
     - 97.14 uW
   * - Standard-cell leakage at TT, after the ECO
     - 85.45 uW
     - 86.74 uW
   * - Vt mix after the ECO, SLVT, LVT and RVT
     - 7.8%, 61.2%, 31.0% (15,734 of 50,752)
     - 7.8%, 61.2%, 31.0% (16,065 of 51,820)

The spares and the extra hold buffers cost 116.5 um2 of standard-cell area
(1.7%) and 0.05 mW on the workload in the closed design. Setup is 2.6 ps
lower in the closed design, on a different path (below), and the clock-pin
slew is 16 ps lower, since the leaf split now reaches 13 leaves. The RVT
floor of 30% after the ECO holds with the spares counted.

Timing of the final databases
-----------------------------

The ten worst setup endpoints of the closed design in the functional mode at
SS, from sign-off's own session (``timing/func/SS/sta.tsv``, 13,363
endpoints):

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Unit
     - Start point
     - End point
   * - +2.6
     - blend
     - ``u_blend.lane_weight[29]``
     - ``u_blend.g_lane[0].u_lane.product_site[66]``
   * - +6.9
     - blend
     - ``u_blend.lane_weight[33]``
     - ``u_blend.g_lane[3].u_lane.product_site[66]``
   * - +7.0
     - regression
     - ``u_regress.divisor[1]``
     - ``u_regress.mean_remainder[11]``
   * - +7.2
     - blend
     - ``u_blend.lane_weight[4]``
     - ``u_blend.g_lane[0].u_lane.product_site[15]``
   * - +7.2
     - blend
     - ``u_blend.lane_weight[19]``
     - ``u_blend.g_lane[1].u_lane.product_site[50]``
   * - +9.8
     - blend
     - ``u_blend.lane_weight[29]``
     - ``u_blend.g_lane[2].u_lane.product_site[66]``
   * - +11.2
     - regression
     - ``u_regress.divisor[0]``
     - ``u_regress.mean_remainder[7]``
   * - +11.3
     - regression
     - ``u_regress.divisor[0]``
     - ``u_regress.mean_remainder[16]``
   * - +11.4
     - regression
     - ``u_regress.divisor[0]``
     - ``u_regress.second_remainder[18]``
   * - +11.5
     - weight
     - ``u_weight.reciprocal_weight[2]``
     - ``u_weight.partial_byte1[14]``

The worst path, from sign-off's ``setup.rpt`` and a session that loads the
same views, SPEF and constraints to show the input pins (it reads the same
+2.6060 ps):

.. code-block:: text

   Startpoint: u_blend.lane_weight[29]$_DFF_P_      Endpoint: u_blend.g_lane[0].u_lane.product_site[66]$_DFF_P_
        Delay      Time   Description
      54.7403   54.7403 ^ clk (in)
      48.5722  103.3126 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_L)
      33.8702  141.1473 ^ clkbuf_1_1_0_clk/Y (BUFx24_ASAP7_75t_L)
      32.2325  176.0926 ^ delaybuf_14_core_clk/Y (BUFx24_ASAP7_75t_L)
      26.2954  203.4802 ^ delaybuf_11_core_clk/Y (BUFx24_ASAP7_75t_L)
      25.1242  229.2456 ^ delaybuf_12_core_clk/Y (BUFx24_ASAP7_75t_L)
      28.7476  258.6223 ^ delaybuf_13_core_clk/Y (BUFx24_ASAP7_75t_L)
      30.2176  290.7221 ^ clkbuf_leaf_6_clk/Y (BUFx24_ASAP7_75t_L)
      35.8316  327.8723 ^ u_blend.u_weight_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
      37.0235  365.1409 ^ clkbuf_0_u_blend.u_weight_gate.gated_clk/Y (BUFx24_ASAP7_75t_L)
      31.2033  399.1538 ^ clkbuf_2_1__f_u_blend.u_weight_gate.gated_clk/Y (BUFx24_ASAP7_75t_L)
       3.1758  402.3296 ^ u_blend.lane_weight[29]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      68.4340  470.7635 v u_blend.lane_weight[29]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      31.2381  502.1917 v place10097/Y (BUFx10_ASAP7_75t_SL)      fanout 22, 34.1 fF
      39.7011  541.8928 v place10096/A (BUFx12f_ASAP7_75t_SL)     wire, slew 124.9 ps
      35.9885  577.8813 v place10096/Y (BUFx12f_ASAP7_75t_SL)
      ...      18 cells: NOR2, XNOR2, XNOR2, MAJ, AO32, AO32, MAJ, AND2, MAJ x 6, OA221, AO21, NOR2, MAJ
      42.3496 1182.2823 v _59286_/Y (XNOR2x2_ASAP7_75t_SL)
       3.8741 1186.1565 v u_blend.g_lane[0].u_lane.product_site[66]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
              1186.1565   data arrival time
     889.0000  889.0000   clock core_clk (rise edge)
      45.4511  934.4510 ^ clk (in)
      42.5745  977.0256 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_L)
      28.6293 1009.1450 ^ clkbuf_1_0_0_clk/Y (BUFx24_ASAP7_75t_L)
      25.6415 1036.9696 ^ delaybuf_25_core_clk/Y (BUFx24_ASAP7_75t_L)
      27.6261 1065.3827 ^ delaybuf_26_core_clk/Y (BUFx24_ASAP7_75t_L)
      30.1534 1102.2823 ^ clkbuf_leaf_19_clk/Y (BUFx24_ASAP7_75t_L)
      25.3176 1128.4913 ^ delaybuf_16_core_clk/Y (BUFx24_ASAP7_75t_L)
      29.0782 1158.9486 ^ u_blend.g_lane[0].u_lane.u_product_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
      32.0326 1191.1486 ^ clkbuf_0_u_blend.g_lane[0].u_lane.product_clock/Y (BUFx24_ASAP7_75t_L)
      27.3531 1221.5385 ^ clkbuf_3_5__f_u_blend.g_lane[0].u_lane.product_clock/Y (BUFx24_ASAP7_75t_L)
       0.7548 1222.2932 ^ u_blend.g_lane[0].u_lane.product_site[66]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -27.0000 1195.2933   clock uncertainty
      15.2869 1210.5803   clock reconvergence pessimism
     -21.8177 1188.7626   library setup time
                  2.6060   slack (MET)

The period of 889 ps goes as follows on this path:

.. list-table::
   :header-rows: 1

   * - Part
     - ps
   * - launch clock arrival at the start register
     - 402.3
   * - clock to output of the register (no SRAM on this path)
     - 68.4
   * - logic, 21 cells after the register
     - 660.4
   * - wire, the input pins' share (39.7 of it on one net)
     - 54.9
   * - setup of the end register
     - 21.8
   * - uncertainty
     - 27.0
   * - capture clock arrival at the end register, less the period
     - -333.3
   * - reconvergence pessimism given back on the shared clock path
     - -15.3
   * - slack
     - 2.6

Logic takes 74% of the period and wire 6%. The two clocks share only the
port and the root buffer, so the credit for the shared part is 15.3 ps, and
the launch clock arrives 69.0 ps after the capture clock: the lane weights
hang under the blend's weight gate, four delay buffers down one trunk
branch, and lane 0's products under their own gate, three delay buffers
down the other. The weight bit itself feeds 22 loads through one BUFx10 and
reaches lane 0's half of the multiplier over a net of 39.7 ps. The next
groups are lane products from other weight bits (+6.9 to +9.8 ps), the
regression divider's remainders (+7.0 and +11.2 ps) and the weight unit's
partial products (+11.5 ps).

If the period were shorter, the first change would be the clock of the blend
unit: the weight gate's branch arriving with the product gates' would give
back most of the 69 ps on every lane-product path without a logic change.
The next would be the RTL: a copy of ``lane_weight`` for each lane, placed
with its lane, would remove the 22-load net and its 40 ps wire; after that
the regression divider's remainder update, one stage of 24 cells. Neither
is in this release, whose RTL is frozen.

Each launch and capture clock passes delay buffers (``delaybuf_*``, BUFx24)
on its way to the registers: four on the launch side and three on the
capture side of the worst path. The tree builder inserts them to balance its
insertion delay. Most registers hang under the 81 clock gates, whose
subtrees are two to four buffers deep, and 147 registers and one SRAM sit on
a tree of their own from the port. The builder delays the branches that lead
to the shallower subtrees, so that every register's clock arrives near the
same time (the gate count and the depths are from run R12's database; the
147 registers were counted there too). R17's closed database holds 33 delay
buffers. They cost:

- 14.4 um2 of area and 0.61 mW at the workload (1.3% of the 48.48 mW, from
  sign-off's ``power/instances.tsv``).
- a share of the mean clock arrival of 359.5 ps at SS: 112 ps on the
  launch side of the worst path and 79 ps on its capture side. The block's port
  budgets count from that mean, so its own port checks do not see it, but the
  chip's 5% OCV on the block's clock latency does.
- no setup or hold on a path whose launch and capture pass the same delay
  buffers, because the reconvergence credit gives their derate back. On a
  path whose clocks split above them, as on this one, the 5% stays: here
  about 5.3 ps late on the launch side's delay buffers and 4.1 ps early on
  the capture side's, 9.5 ps of the path's margin.

The ten worst hold endpoints of the closed design in the functional mode at
FF (``timing/func/FF/sta.tsv``):

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Unit
     - Start point
     - End point
   * - +3.7
     - weight
     - ``u_weight.input_bank``
     - ``u_weight.index_bank`` (D)
   * - +4.4
     - configuration
     - ``u_softmax.pass_temperature[0]``
     - ``u_config.g_bank[0].temperature_bank[5]`` (SI)
   * - +5.0
     - blend
     - ``u_blend.product_index[1]``
     - ``u_blend.b_index[1]`` (D)
   * - +5.3
     - cost skid
     - ``cost_tdata[11]``
     - ``u_cost_skid.capture_data[11]`` (D)
   * - +5.4
     - weight
     - ``u_weight.operand_weight[38]``
     - ``u_weight.reciprocal_weight[38]`` (D)
   * - +5.5
     - linebuf
     - ``u_cost_skid.hold_data[95]``
     - ``u_linebuf.cost_write_data[95]`` (D)
   * - +5.5
     - blend
     - ``u_blend.word_d[125]``
     - ``u_blend.g_lane[3].u_lane.cost_site[29]`` (SI)
   * - +5.5
     - weight
     - ``u_weight.partial_byte2[5]``
     - ``u_weight.w_norm_a[8]`` (D)
   * - +5.5
     - regression
     - ``u_regress.round_second[4]``
     - ``u_regress.partial_second[6]`` (SI)
   * - +5.6
     - weight
     - ``u_weight.operand_weight[36]``
     - ``u_weight.reciprocal_weight[36]`` (D)

Three of them end on a scan input, whose hold the functional mode checks as
well, since the flop's scan-input arc stays timed with the scan enable held
at 0. The worst output port's hold is +33.9 ps (``scan_out[7]``).

What is not checked
-------------------

- The spares' share of the extra hold buffers was not separated from the
  leaf split's (see Stages).
- No spare has been used, and the metal-only fix procedure of the
  integration notes has not been run on this block.
