R12: spare report miss at the notch band
========================================

Run R12 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
8a002fb, the first with spare cells, at the pinned 8 threads, from 23:15 to
01:32 UTC. Sign-off passed on both configurations, and the spare report
failed on both final databases:

.. code-block:: text

   SIGNOFF PASS dru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dru-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   Spares: 500 cells (75 flops) and 125 tie cells in 25 clusters, 77.3 um2, 1.09% of the standard-cell area (7089.9 um2)
   Largest distance of a spare from its cluster's centre: 3.2 um
   Registers: 6253; largest distance to the nearest cluster 22.0 um (u_regress.depth_tdata\[19\]$_DFF_P_)
   Within 25 um of every register: at least 17 spare gates and 3 spare flops
   FAIL spare_20_tie_4 lies in the notch or its edge band
   signoff: 2 of 14 steps failed

Cluster 20 stood below the notch. After global placement its top row ended
at y = 90.72 um, 0.13 um below the 5 um band under the notch edge (90.85 um).
Detailed placement moved its fifth tie cell one row up, to a top edge of
90.99 um, inside the band. The stage searched for room with the band that
the report checks, so a cluster could sit right at its edge.

Fix (commit 3418864): the stage widens the band by the 3 um margin that it
already keeps from the reach for the moves of legalization. On the placed
database the clusters stay at 25, and the report passes there. Run R13
repeats the release at that commit.

R12's other figures, all of which passed: setup +5.8 ps at SS and hold
+2.5 ps at FF (closed), +6.5 and +2.6 ps after the Vt-recovery ECO;
clock-pin slew 55.95 ps at TT; port registers within 32.3, 28.9 and 27.7 ps
of their mean at SS, TT and FF; 2,248 hold buffers in the final database;
RVT 31.0% after the ECO (15,962 of 51,490 cells). The release bars then ran
on R12's databases, each configuration with its own output folder (row
R12R), and showed that the spares pass them:

.. code-block:: text

   SIGNOFF PASS dru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dru-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Spare cells
-----------

The stage of commit 8a002fb runs after global placement, in the closed
design and therefore in its Vt-recovery ECO. It starts from an even grid of
7 x 5 points over the core, keeps the 20 points with a register within
25 um, moves each to the nearest place where a whole cluster fits in the
rows, and adds clusters until
every register lies within 22 um of one (the 3 um margin allows for the moves
of detailed placement). A cluster must keep out of the notch, the macros'
halos and a 5 um band along the core's edges, where the port registers sit.
The stage's own lines:

.. code-block:: text

   Netlist cells of the kind NAND2      3759, of NAND2x1 itself   3759
   Netlist cells of the kind NOR2       3556, of NOR2x1 itself   3555
   Netlist cells of the kind INV        4209, of INVx1 itself   3942
   Netlist cells of the kind XOR2       1265, of XOR2x2 itself   1265
   Netlist cells of the kind XNOR2      4570, of XNOR2x2 itself   4567
   Netlist cells of the kind AO22        251, of AO22x1 itself    251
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
drives more than 12 inputs. The flow's fanout limit of 24 would otherwise
flag the tie nets, which repair may not touch.

The report lines at the top show the result on the final databases: within
25 um of any register a fix finds at least 17 spare gates and 3 spare flops,
one cluster's worth.

How the project's own checks count them:

- scan stitching and the scan shift check leave out the spare flops by name
  (``spare_\d+_\w+``) and list them: "75 unscanned spare flops, clock and
  scan input tied".
- the placement gate counts their clock pins apart from the unclocked
  registers ("75 spare flops with their clock pins tied") and still fails on
  any other unclocked register (``make check-place-bad``).
- the Vt mix counts them as cells, 625 of 51,490, all RVT.
- the hold report leaves them out of the scan hops and says how many.
- the floorplan check's utilization is that of the floorplan, taken before
  the spares exist, so it reads 53.8% as before. Sign-off's utilization
  counts them.
- the four-state simulation runs on the RTL, which has no spares.

Sign-off's own checks needed no entry for the spares: equivalence, structure,
electrical, crossings and the timing checks passed with them in the netlist.

Timing of the final databases
-----------------------------

The timing below is R12's, whose final databases passed sign-off; the
release run's record will give its own.

The ten worst setup endpoints of the closed design in the functional mode at
SS, from sign-off's own session (``timing/func/SS/sta.tsv``, 13,363
endpoints):

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Unit
     - Start point
     - End point
   * - +5.8
     - regression
     - ``u_regress.divisor[0]``
     - ``u_regress.mean_remainder[7]``
   * - +7.8
     - blend
     - ``u_blend.lane_weight[19]``
     - ``u_blend.g_lane[1].u_lane.product_site[50]``
   * - +7.8
     - blend
     - ``u_blend.lane_weight[20]``
     - ``u_blend.g_lane[0].u_lane.product_site[49]``
   * - +8.1
     - weight
     - ``u_weight.product_site[13]``
     - ``u_weight.sum_total[11]``
   * - +10.0
     - blend
     - ``u_blend.lane_weight[28]``
     - ``u_blend.g_lane[0].u_lane.product_site[66]``
   * - +11.1
     - regression
     - ``u_regress.divisor[0]``
     - ``u_regress.mean_remainder[4]``
   * - +11.4
     - regression
     - ``u_regress.divisor[0]``
     - ``u_regress.mean_remainder[11]``
   * - +12.4
     - blend
     - ``u_blend.lane_weight[20]``
     - ``u_blend.g_lane[2].u_lane.product_site[50]``
   * - +12.6
     - blend
     - ``u_blend.lane_weight[33]``
     - ``u_blend.g_lane[3].u_lane.product_site[66]``
   * - +12.7
     - regression
     - ``u_regress.divisor[0]``
     - ``u_regress.second_remainder[2]``

The worst path, from sign-off's ``setup.rpt`` and a session that loads the
same views, SPEF and constraints to show the input pins (it reads the same
+5.7829 ps):

.. code-block:: text

   Startpoint: u_regress.divisor[0]$_DFF_P_      Endpoint: u_regress.mean_remainder[7]$_DFF_P_
        Delay      Time   Description
      53.5729   53.5729 ^ clk (in)
      48.1975  101.7704 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_L)
      32.0446  138.1124 ^ clkbuf_1_0_0_clk/Y (BUFx24_ASAP7_75t_L)
      28.5322  169.1824 ^ delaybuf_25_core_clk/Y (BUFx24_ASAP7_75t_L)
      32.1110  202.4885 ^ delaybuf_26_core_clk/Y (BUFx24_ASAP7_75t_L)
      37.3926  251.7722 ^ clkbuf_leaf_10_clk/Y (BUFx24_ASAP7_75t_L)
      36.0152  289.1029 ^ u_regress.u_operand_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
      39.3247  328.6855 ^ clkbuf_0_u_regress.operand_clock/Y (BUFx24_ASAP7_75t_L)
      32.2899  365.1984 ^ clkbuf_3_2__f_u_regress.operand_clock/Y (BUFx24_ASAP7_75t_L)
       0.6669  365.8653 ^ u_regress.divisor[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      84.9122  450.7775 ^ u_regress.divisor[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      17.2606  468.4960 v _68034_/Y (INVx3_ASAP7_75t_SL)
      ...      21 cells: AO21, AO22, AND3, OA221, OR5, AND4, OA211, OR5, NAND3, MAJ, OAI21, OA21, MAJ, AO221, AND3
      38.8711 1022.4831 v place8074/Y (BUFx5_ASAP7_75t_L)        fanout 19
      15.0873 1037.5703 v _70932_/B (OA211x2_ASAP7_75t_SL)       wire
      52.8565 1090.4269 v _70932_/Y (OA211x2_ASAP7_75t_SL)
      27.6218 1118.2064 ^ _70933_/Y (AOI21x1_ASAP7_75t_SL)
      35.5761 1155.0046 v _70934_/Y (XNOR2x2_ASAP7_75t_SL)
      28.2750 1183.3473 v _70938_/Y (AO221x1_ASAP7_75t_SL)
              1183.4468   data arrival time
     889.0000  889.0000   clock core_clk (rise edge)
              1201.2699 ^ u_regress.mean_remainder[7]$_DFF_P_/CLK, through the same
                          buffers to clkbuf_leaf_10 and then u_regress.u_divide_gate
     -27.0000 1174.2699   clock uncertainty
      34.8350 1209.1050   clock reconvergence pessimism
     -19.8752 1189.2297   library setup time
                  5.7829   slack (MET)

The period of 889 ps goes as follows on this path:

.. list-table::
   :header-rows: 1

   * - Part
     - ps
   * - launch clock arrival at the start register
     - 365.9
   * - clock to output of the register (no SRAM on this path)
     - 84.9
   * - logic, 24 cells after the register
     - 705.5
   * - wire, the input pins' share
     - 27.2
   * - setup of the end register
     - 19.9
   * - uncertainty
     - 27.0
   * - capture clock arrival at the end register, less the period
     - -312.3
   * - reconvergence pessimism given back on the shared clock path
     - -34.8
   * - slack
     - 5.8

Logic takes 79% of the period and wire 3%. The clock paths share the trunk
down to ``clkbuf_leaf_10_clk`` and split at two clock gates of the regression
unit. After the credit on the shared part, the launch branch through the
operand gate still arrives 18.8 ps after the capture branch through the
divide gate: about 8 ps of it is the difference in the two branches' nominal
delays, the rest is the 5% derate on their 95 to 114 ps. The next groups are
the lane products of the blend (``lane_weight`` through two placement
buffers, 19 cells of carry-save and majority logic) at +7.8 ps, and the
weight unit's sum at +8.1 ps.

If the period were shorter, the first change would be the clock of the
regression unit: building the operand gate's branch to arrive with the divide
gate's would give back most of the 18.8 ps on the worst group without a logic
change. The next would be the RTL: the remainder update of the regression
divider is one stage of 24 cells, and the lane products would follow it.
Neither is done here, because the RTL is frozen.

Each launch and capture clock passes delay buffers (``delaybuf_*``, BUFx24)
on its way to the registers: two on the worst path, four (``delaybuf_14``,
``_11``, ``_12``, ``_13``) on the lane-product path. The tree builder inserts
them to balance its insertion delay. Most registers hang under the 81 clock
gates, whose subtrees are two to four buffers deep (4 to 1,024 registers),
and 147 registers and one SRAM sit on a tree of their own from the port. The
builder delays the branches that lead to the shallower subtrees, so that
every register's clock arrives near the same time. The closed database holds
33 of them, six of them in a chain from the clock port to that small tree.
They cost:

- 14.4 um2 of area and 0.62 mW at the workload (1.3% of the 48.5 mW, from
  sign-off's ``power/instances.tsv``).
- 60 to 120 ps of the mean clock arrival of 354 ps at SS. The block's port
  budgets count from that mean, so its own port checks do not see it, but the
  chip's 5% OCV on the block's clock latency does.
- no setup or hold on a path whose launch and capture pass the same delay
  buffers, because the reconvergence credit gives their derate back (34.8
  and 39.7 ps on the two worst paths). On a path whose clocks split above a
  delay buffer, the 5% on its 25 to 32 ps stays, about 3 ps per buffer
  counting both sides.

The ten worst hold endpoints of the closed design in the functional mode at
FF (``timing/func/FF/sta.tsv``):

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Unit
     - Start point
     - End point
   * - +2.5
     - configuration
     - ``u_cost_skid.hold_data[85]``
     - ``u_config.g_bank[0].range_low[85]`` (D)
   * - +2.6
     - configuration
     - ``u_config.g_bank[0].range_low[166]``
     - ``u_config.g_bank[0].range_high[166]`` (SI)
   * - +3.2
     - configuration
     - ``u_linebuf.cost_write_data[179]``
     - ``u_config.g_bank[0].range_high[165]`` (SI)
   * - +4.2
     - regression
     - ``rst_n``
     - ``u_regress.depth_tvalid`` (D)
   * - +4.7
     - linebuf
     - ``u_config.g_bank[1].range_high[149]``
     - ``u_linebuf.cost_write_data[132]`` (SI)
   * - +4.8
     - weight
     - ``u_linebuf.held_sample_a[3]``
     - ``u_weight.sample[3]`` (D)
   * - +4.8
     - weight
     - ``u_cost_skid.hold_data[171]``
     - ``u_weight.remainder[11]`` (SI)
   * - +4.8
     - linebuf
     - ``u_linebuf.beat_word[3]``
     - ``u_linebuf.u_site_ram.u_macro/addr_in[3]``
   * - +5.1
     - cost skid
     - ``cost_tdata[101]``
     - ``u_cost_skid.capture_data[101]`` (D)
   * - +5.1
     - configuration
     - ``u_config.g_bank[1].range_low[188]``
     - ``u_config.g_bank[0].range_low[150]`` (SI)

Five of them end on a scan input, whose hold the functional mode checks as
well, since the flop's scan-input arc stays timed with the scan enable held
at 0. The output ports' hold is above 5.1 ps everywhere.
