R18: release 1.3, the metal-only patch, from a clean checkout
=============================================================

Run R18 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
e6229eb with an empty build folder, at the flow's pinned 8 threads. Commit
e6229eb only empties the pending list (its last row, ``dru-meco:record``,
waited for this run's figures); the flow, the patch and the nine keep-outs
are those of trial M8 (commit 10e49da, record M6 to M8), and release 1.2's
14 steps are unchanged. R18 started at 00:31:49 UTC on 25 December and ran
without a stop, with nothing else heavy on the machine. Its console's
verdict lines, with paths shortened to the build folder and the database
named in brackets where two lines are alike:

.. code-block:: text

   start 2026-12-25 00:31:49 UTC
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
   base DEF build/flow/results/asap7/dru/eco/6_final.def: md5 18641def431530a74a3d3e2771356d03, release 1.2 18641def431530a74a3d3e2771356d03
   PASS: every register of the scope has the same next state
   Compared 264577 rectangles of 4057 nets with the routing session
   SIGNOFF PASS dru-meco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SCAN-SHIFT PASS
   PASS Vt mix: SLVT 7.8% at most 25.0%, RVT 31.0% at least 30.0%
   Floorplan checks passed
   Hold buffers: 2567
   Used spares: 22; unused: 478
   Spare cell checks passed
   LEF checks passed
   signoff: 0 of 22 steps failed
   end 2026-12-25 06:06:38 UTC, 5 h 35 min

With ``--record`` each sign-off wrote its figures to ``runs/signoff.csv``.
The rows of ``dru`` and ``dru-eco`` came out equal to R17's, digit for digit,
and the 16 rows of ``dru-meco`` are new.

The release bars ran afterwards on R18's ``dru-meco`` databases, with their
own output folder (row R18R):

.. code-block:: text

   start 2026-12-25 06:09:36 UTC
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dru-meco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   end 2026-12-25 06:50:48 UTC, 41 min

The bars' record item compared the run's figures with the 16 ``dru-meco``
rows that R18 had written to ``runs/signoff.csv`` (committed unchanged as
dcff866). ``make meco-paths`` ran alone before the bars, and CI (below) ran
beside them.

The base
--------

``make meco`` starts with ``meco-base-check``, which compares the checksum of
the Vt-recovery ECO's DEF with release 1.2's hand-off (run R17):

.. code-block:: text

   base DEF build/flow/results/asap7/dru/eco/6_final.def: md5 18641def431530a74a3d3e2771356d03, release 1.2 18641def431530a74a3d3e2771356d03

So the base that R18 patches is release 1.2's hand-off, rebuilt from the
committed flow. ``meco-compare`` proved release 1.2's synthesis and the
patched synthesis of ``u_config`` equal but for the next state of two
registers, ``pending`` and ``config_error`` (its 8 unproven points are
the D input and the outputs of those two registers, 4 each), and
``meco-verify`` proved the patched netlist equal to the patched synthesis in
every register of ``u_config``, with ``scan_en`` at 0. Their summary lines,
each with its step's name put in front:

.. code-block:: text

   meco-compare: 5254 points proved equal, 8 unproven; registers whose next state differs: 2
   meco-verify:  5262 points proved equal, 0 unproven; registers whose next state differs: 0

The route against trial M8's
----------------------------

Trial M8 ran the same flow on a rebuild of R17's databases with the same
base checksum. The flow of commit 10e49da and of e6229eb is the same file
for file (only the pending list differs), so R18's patch and route should
be M8's. The checksums of R18's and M8's DEF files:

.. list-table::
   :header-rows: 1

   * - File
     - Trial M8
     - Run R18
   * - patched, before routing (``5_6_meco_patch.def``)
     - ``845c3afcab609a1a67a5186651548970``
     - ``845c3afcab609a1a67a5186651548970``, equal
   * - patched and routed (``6_final.def``)
     - ``f75fd84ff3e3877f6b28391e0c668d69``
     - ``f75fd84ff3e3877f6b28391e0c668d69``, equal

Both are equal, and so is the routing session's list of rectangles
(``meco_shapes.txt``, ``ba5e1b7016c3557660cc0a309af17066`` in both). R18's
patched and routed layout is therefore trial M8's, file for file in the
DEF: the picture of M8 (``doc/images/patch.png``) shows R18's patch. The
routing check and the DRC that sign R18 off are R18's own (below).

The patch
---------

The registers whose next state changes are ``u_config.pending`` and
``u_config.config_error``. The stage's own lines in R18
(``5_6_meco_patch.log``):

.. code-block:: text

   gate           spare                  cluster    register                          distance
   bank0_01       spare_17_NAND2x1_2     spare_17   u_config.pending$_SDFF_PP0_         10.8 um
   bank0_23       spare_17_NAND2x1_1     spare_17   u_config.pending$_SDFF_PP0_          9.6 um
   bank0_45       spare_17_NAND2x1_0     spare_17   u_config.pending$_SDFF_PP0_         10.1 um
   bank0_67       spare_17_AOI22x1_0     spare_17   u_config.pending$_SDFF_PP0_         10.6 um
   bank0_low      spare_17_NOR2x1_2      spare_17   u_config.pending$_SDFF_PP0_         11.6 um
   bank0_high     spare_17_NOR2x1_1      spare_17   u_config.pending$_SDFF_PP0_         10.0 um
   bank0_nonzero  spare_17_OAI21x1_0     spare_17   u_config.pending$_SDFF_PP0_          9.8 um
   bank1_01       spare_16_NAND2x1_2     spare_16   u_config.pending$_SDFF_PP0_         15.3 um
   bank1_23       spare_16_NAND2x1_1     spare_16   u_config.pending$_SDFF_PP0_         14.8 um
   bank1_45       spare_16_NAND2x1_0     spare_16   u_config.pending$_SDFF_PP0_         15.4 um
   bank1_67       spare_16_AOI22x1_0     spare_16   u_config.pending$_SDFF_PP0_         15.4 um
   bank1_low      spare_16_NOR2x1_2      spare_16   u_config.pending$_SDFF_PP0_         15.1 um
   bank1_high     spare_16_NOR2x1_1      spare_16   u_config.pending$_SDFF_PP0_         14.0 um
   bank1_nonzero  spare_16_OAI21x1_0     spare_16   u_config.pending$_SDFF_PP0_         15.0 um
   bank           spare_17_INVx1_2       spare_17   u_config.pending$_SDFF_PP0_         11.9 um
   selected_nonzero spare_17_AO22x1_0    spare_17   u_config.pending$_SDFF_PP0_         10.0 um
   fail           spare_17_NOR2x1_0      spare_17   u_config.pending$_SDFF_PP0_         10.6 um
   fail_n         spare_17_INVx1_1       spare_17   u_config.pending$_SDFF_PP0_         11.8 um
   pending_n      spare_17_OAI22x1_0     spare_17   u_config.pending$_SDFF_PP0_         11.2 um
   pending        spare_17_INVx1_0       spare_17   u_config.pending$_SDFF_PP0_         11.6 um
   error_n        spare_02_AOI21x1_0     spare_02   u_config.config_error$_SDFF_PP0_     3.9 um
   error          spare_02_INVx1_2       spare_02   u_config.config_error$_SDFF_PP0_     4.4 um

The distance is from the spare to the register whose next state its gate
builds, at most 25 um by the stage's rule. 22 of the 500 spares are used: NAND2x1 6,
NOR2x1 5, INVx1 4, AOI22x1 2, OAI21x1 2, and one each of AO22x1, OAI22x1
and AOI21x1; 13 in cluster 17, 7 in cluster 16 and 2 in cluster 02, which
leaves 7, 13 and 18 unused spares in those clusters and 478 in all. No
spare flop and no BUFx6f is used.

The stage lists 50 changed nets, all routed again: 21 existing nets whose
pins changed (the 16 temperature-register outputs of both banks, the outputs
of ``packet_bank`` and ``packet_state[3]``, the old D nets of ``pending`` and
``config_error`` and the reset branch ``net10832``), 22 new nets
(``meco_*``) and 7 tie nets of the three clusters, whose used spares' inputs
left them.

The router
----------

The routing session (``5_6_meco_route.log``) held 52,037 nets as 1,015,296
special shapes, with the router's patch rectangles, and printed the nine
keep-outs of ``flow/dru/meco_keepouts.txt``, each with its marker, as in
trial M8. It routed the 50 nets on M2 to M4 (M1 at the pins):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run R18
   * - Global route
     - 821 um estimated, no overflow on M2 to M4
   * - Router violations after each pass
     - 127, 16, 8, 2, 2, 0
   * - New wire
     - 769 um: M2 142, M3 249, M4 377, none on M1 or above M4
   * - New vias
     - 1,156: 195 VIA12, 554 VIA23, 407 VIA34
   * - Rectangles written for the splice's comparison
     - 50 new nets and 4,008 held nets near them

The splice then replayed the wires into the patched database and compared
both sessions' rectangles:

.. code-block:: text

   Spliced the wires of 49 nets
   Layers and vias of the new wires:
     M3: 921
     M2: 958
     M4: 210
     VIA34: 407
     VIA23: 554
     M1: 195
     VIA12: 195
   Compared 264577 rectangles of 4057 nets with the routing session

The counts are of shapes, not length. The fiftieth net, the tie net
``spare_17_low_0``, keeps only its tie cell and has no wire. The comparison
found every rectangle equal, as in trial M8 (264,577 rectangles of 4,057
nets there too); it stops the stage with FLW-0978 on any difference (record
M6 to M8 shows it failing).

Layers changed: M1 to M4 and V1 to V3 (on M1 only the VIA12 enclosures at
the pins, the new wires on M2 to M4). M5 to M9 and V4 to V8 are unchanged,
which ``[frozen]`` judges below.

Sign-off of the patch
---------------------

``signoff run signoff/dru_meco.toml`` inside R18 (``report.json``) passed 29
groups in 2,313 s; antenna (the kit has none), rebuilt (no view listed),
levels (no hardened block), faults (none listed) and record (written, not
compared, under ``--record``) had nothing to judge. Among them:

- routing: 0 of 52,161 signal nets open, 0 violations, 0 shorts, no signal
  net above M7; 390,009 um of wire and 524,444 vias.
- DRC: the deck's 258 rules passed (on 79 of the die's 391 windows, the
  sample that the tool draws), and the GDS has every wire, via, pin and cell of the
  database.
- LVS (7 of 7), equivalence of the routed netlist with the patched
  synthesis (6 of 6), bench on the patched copy (15 of 15), coverage,
  mutants and gate-level simulation (24 of 24).
- ``[frozen]`` against the Vt-recovery ECO's database, 17 of 17 with 0
  changes each: ports, pins, pin order, outline, placement, clock tree,
  base layers, and layers M5, M6, M7, M8, M9, V4, V5, V6, V7 and V8. Its
  figures: cells added 0, removed 0, resized 0, moved 0; nets rerouted 50.
- goals, 8 of 8: 32 lane cycles a pixel (at most 32), latency 82 cycles (at
  most 96), die area 36,132 um2 (at most 36,132), cells added, removed,
  resized and moved 0 (each at most 0), nets rerouted 50 (at most 50).
- power 48.32 mW on the workload, static IR drop 0.89% (6.2 mV).

Timing of the patched paths
---------------------------

Sign-off's timing of ``dru-meco`` in R18 (``report.json``), every mode and
corner:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - functional, SS
     - +3.2
     - +14.0
   * - functional, TT
     - +174.7
     - +9.2
   * - functional, FF
     - +244.2
     - +4.4
   * - shift, SS
     - +7,561.3
     - +14.0
   * - shift, TT
     - +7,685.7
     - +9.2
   * - shift, FF
     - +7,755.2
     - +4.4

The worst setup (+3.2 ps at SS) and hold (+4.4 ps at FF) are release 1.2's
own paths, away from the patch. ``make meco-paths`` on R18's final database
and its parasitics (``scripts/meco_paths.tcl``, one corner a session, the
functional mode's constraints with their uncertainty and 5% derates) gives
the paths through the 22 used spares; every one ends at ``pending`` or
``config_error``:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS, setup
     - FF, hold
   * - Design's worst
     - +3.2 ps
     - +4.4 ps
   * - Worst through a used spare
     - +146.2 ps, into ``pending``
     - +79.4 ps, into ``pending``
   * - Worst through the fail net into ``config_error``
     - +283.0 ps
     - +90.1 ps
   * - Used spares' worst, by cluster (02, 16, 17)
     - +150.3, +259.2, +146.2 ps
     - +79.9, +128.5, +79.4 ps

Sign-off's own slack at the two registers' D pins agrees to 0.1 ps
(``timing/func/SS/sta.tsv`` and ``timing/func/FF/sta.tsv``): ``pending``
+146.2 ps setup and +79.4 ps hold, ``config_error`` +150.3 ps setup and
+79.9 ps hold. All these figures equal trial M8's.

The worst setup path through a used spare at SS, in full from the
``meco_paths_slow.log`` of R18::

   Startpoint: u_linebuf.cost_beat[0]$_SDFF_PP0_
   Endpoint: u_config.pending$_SDFF_PP0_
   Fanout    Cap   Slew  Delay   Time   Description
                           0.0    0.0   clock core_clk (rise edge)
        2   13.5  110.2   54.7   54.7 ^ clk (in)
        2   11.7   21.8   48.6  103.3 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_L)
        5   30.4   30.2   37.8  141.1 ^ clkbuf_1_1_0_clk/Y (BUFx24_ASAP7_75t_L)
        2    8.1   15.1   34.9  176.1 ^ delaybuf_14_core_clk/Y (BUFx24_ASAP7_75t_L)
        3   14.2   18.1   32.6  208.7 ^ clkbuf_leaf_1_clk/Y (BUFx24_ASAP7_75t_L)
        3   27.4   18.3   37.0  245.7 ^ delaybuf_9_core_clk/Y (BUFx24_ASAP7_75t_L)
        2    6.2   13.7   32.9  278.7 ^ delaybuf_10_core_clk/Y (BUFx24_ASAP7_75t_L)
        1    2.6   42.6   36.3  315.0 ^ u_linebuf.u_row_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        3   15.4   19.5   36.8  351.8 ^ clkbuf_0_u_linebuf.row_clk/Y (BUFx24_ASAP7_75t_L)
        5    3.5   12.5   40.4  392.1 ^ clkbuf_1_1__f_u_linebuf.row_clk/Y (BUFx24_ASAP7_75t_L)
                   12.6    0.6  392.7 ^ u_linebuf.cost_beat[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
        6    5.5   78.2   90.2  483.0 ^ u_linebuf.cost_beat[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
        1    0.6   17.8   33.8  516.8 ^ _62237_/Y (AND4x1_ASAP7_75t_SL)
        1    0.7   19.7   36.6  553.4 ^ _62238_/Y (AND5x1_ASAP7_75t_SL)
        2   14.8  100.7   50.0  603.4 ^ place8223/Y (BUFx2_ASAP7_75t_L)
        9   20.8  114.5   95.1  698.5 ^ place8222/Y (BUFx3_ASAP7_75t_R)
        1    0.6   24.1   39.6  738.0 v _83164_/Y (NAND2x1_ASAP7_75t_R)
        1    0.6   14.7   36.7  774.7 v _83165_/Y (AO21x1_ASAP7_75t_R)
        1    1.2   19.2   29.8  804.5 v _83166_/Y (AND3x1_ASAP7_75t_R)
        2    1.5   28.3   54.4  858.8 v _83168_/Y (OR3x1_ASAP7_75t_R)
        1    1.0   16.4   33.6  892.4 v _83169_/Y (OA21x2_ASAP7_75t_R)
        1    0.7   39.1   15.9  908.3 ^ _83170_/Y (NOR2x1_ASAP7_75t_R)
        1    3.6   37.2   51.8  960.2 ^ _83173_/Y (OA21x2_ASAP7_75t_R)
        1    0.8   24.6   25.6  985.7 v spare_17_OAI22x1_0/Y (OAI22x1_ASAP7_75t_R)
        1    3.5   57.0   36.6 1022.3 ^ spare_17_INVx1_0/Y (INVx1_ASAP7_75t_R)
                   57.1    1.2 1023.6 ^ u_config.pending$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                               1023.6   data arrival time
                         889.0  889.0   clock core_clk (rise edge)
        2   12.4  101.3   39.3  928.3 ^ clk (in)
        1    3.2   16.5   40.5  968.7 ^ delaybuf_27_core_clk/Y (BUFx24_ASAP7_75t_L)
        1    3.3   11.8   25.2  993.9 ^ delaybuf_28_core_clk/Y (BUFx24_ASAP7_75t_L)
        1    3.2   11.7   23.9 1017.8 ^ delaybuf_29_core_clk/Y (BUFx24_ASAP7_75t_L)
        1    3.3   11.8   23.9 1041.7 ^ delaybuf_30_core_clk/Y (BUFx24_ASAP7_75t_L)
        1    2.7   11.4   23.7 1065.4 ^ delaybuf_31_core_clk/Y (BUFx24_ASAP7_75t_L)
        1    2.3   11.1   23.1 1088.5 ^ delaybuf_32_core_clk/Y (BUFx24_ASAP7_75t_L)
        1    1.8   10.8   22.7 1111.2 ^ clkbuf_regs_0_core_clk/Y (BUFx24_ASAP7_75t_L)
        2   15.1   19.5   25.0 1136.3 ^ clkbuf_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
        2   14.0   18.4   32.8 1169.1 ^ clkbuf_1_1_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
        4   14.9   19.3   31.0 1200.1 ^ clkbuf_2_3_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
        7    7.2   14.1   28.6 1228.7 ^ clkbuf_4_12_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
                   14.9    1.7 1230.4 ^ u_config.pending$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                         -27.0 1203.4   clock uncertainty
                           0.0 1203.4   clock reconvergence pessimism
                         -33.6 1169.7   library setup time
                               1169.7   data required time
                              -1023.6   data arrival time
                                146.2   slack (MET)

Release 1.2's own next-state logic of ``pending`` (``_83173_`` drove its D
pin there) is followed by the patch's two cluster-17 gates, 62.2 ps of the
path, and 1.2 ps of wire into the D pin. The data path takes 630.9 ps from
the launch register's clock pin. ``pending`` hangs on the port registers'
tree (``clk_regs``), whose clock reaches it 51.3 ps before the row gate's
branch reaches ``cost_beat[0]`` at this corner, and the path gives that
up too.

The worst hold path through a used spare at FF, in full from
``meco_paths_fast.log``::

   Startpoint: u_cost_skid.hold_data[258]$_DFF_P_
   Endpoint: u_config.pending$_SDFF_PP0_
   Fanout    Cap   Slew  Delay   Time   Description
                           0.0    0.0   clock core_clk (rise edge)
        2   13.3   47.1   23.6   23.6 ^ clk (in)
        2   11.5   11.8   22.0   45.6 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_L)
        5   28.8   14.8   20.7   66.2 ^ clkbuf_1_1_0_clk/Y (BUFx24_ASAP7_75t_L)
        3    6.4    9.7   32.2   98.4 ^ clkbuf_leaf_2_clk/Y (BUFx24_ASAP7_75t_L)
        2    6.4    8.3   15.4  113.8 ^ delaybuf_7_core_clk/Y (BUFx24_ASAP7_75t_L)
        1    2.4   17.5   15.3  129.1 ^ u_cost_skid.u_hold_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        2   15.6   11.3   17.6  146.7 ^ clkbuf_0_u_cost_skid.hold_clk/Y (BUFx24_ASAP7_75t_L)
       13   52.3   21.9   21.7  168.4 ^ clkbuf_1_1__f_u_cost_skid.hold_clk/Y (BUFx24_ASAP7_75t_L)
        7   10.5   11.7   36.1  204.5 ^ clkbuf_leaf_16_u_cost_skid.hold_clk/Y (BUFx24_ASAP7_75t_L)
                   11.9    0.9  205.4 ^ u_cost_skid.hold_data[258]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        3    2.4   20.7   34.2  239.6 ^ u_cost_skid.hold_data[258]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        3    2.6   16.0   16.9  256.4 ^ _62250_/Y (AO21x1_ASAP7_75t_L)
        5    7.2   19.3    9.4  265.8 v _62251_/Y (NAND2x2_ASAP7_75t_SL)
        1    0.7   11.4    9.4  275.2 ^ _83171_/Y (NOR2x1_ASAP7_75t_R)
        1    0.5    6.3    6.4  281.7 v _83172_/Y (NOR2x1_ASAP7_75t_R)
        1    3.6   13.5   19.3  300.9 v _83173_/Y (OA21x2_ASAP7_75t_R)
        1    0.7    8.8   10.0  311.0 ^ spare_17_OAI22x1_0/Y (OAI22x1_ASAP7_75t_R)
        1    3.6   20.7   11.5  322.5 v spare_17_INVx1_0/Y (INVx1_ASAP7_75t_R)
                   20.9    1.1  323.6 v u_config.pending$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                               323.6   data arrival time
                           0.0    0.0   clock core_clk (rise edge)
        2   14.4   50.8   20.8   20.8 ^ clk (in)
        1    4.3    9.5   23.1   43.9 ^ delaybuf_27_core_clk/Y (BUFx24_ASAP7_75t_L)
        1    4.3    7.4   17.6   61.5 ^ delaybuf_28_core_clk/Y (BUFx24_ASAP7_75t_L)
        1    4.2    7.4   17.2   78.6 ^ delaybuf_29_core_clk/Y (BUFx24_ASAP7_75t_L)
        1    4.3    7.4   17.1   95.7 ^ delaybuf_30_core_clk/Y (BUFx24_ASAP7_75t_L)
        1    3.7    7.2   17.1  112.8 ^ delaybuf_31_core_clk/Y (BUFx24_ASAP7_75t_L)
        1    3.3    7.1   16.2  129.0 ^ delaybuf_32_core_clk/Y (BUFx24_ASAP7_75t_L)
        1    2.9    6.9   15.9  144.9 ^ clkbuf_regs_0_core_clk/Y (BUFx24_ASAP7_75t_L)
        2   17.1   11.9   16.6  161.5 ^ clkbuf_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
        2   16.0   11.4   24.7  186.2 ^ clkbuf_1_1_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
        4   19.0   13.3   22.9  209.1 ^ clkbuf_2_3_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
        7    8.5    9.0   21.5  230.6 ^ clkbuf_4_12_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
                   10.7    2.1  232.6 ^ u_config.pending$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                           8.0  240.6   clock uncertainty
                           0.0  240.6   clock reconvergence pessimism
                           3.6  244.2   library hold time
                               244.2   data required time
                              -323.6   data arrival time
                                 79.4   slack (MET)

Here the capture clock arrives 27.2 ps after the launch clock, and the
data path, the register and seven cells (two of them the patch's), takes
118.2 ps. The fail
net ``meco_fail`` from cluster 17 down to the error gate in cluster 02 is
the patch's longest wire: at SS its NOR2x1 drives 12.4 fF with a 210 ps
slew (88.1 ps, then 64.8 ps in the AOI21x1 that it drives), and the path
from bank 1's temperature register into ``config_error`` still keeps
+283.0 ps; at FF it keeps +90.1 ps of hold.

Release 1.2 against release 1.3
-------------------------------

Release 1.2 is R18's own ``dru-eco`` database, whose DEF has R17's checksum
and whose recorded figures equal R17's; release 1.3 is R18's ``dru-meco``
database. Sign-off figures are from each configuration's ``report.json`` in
R18, the Vt mix and leakage from ``make vt-mix`` on each database, the
spares from ``make spare-report``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (Vt-recovery ECO)
     - Release 1.3 (metal-only patch)
   * - Function
     - a temperature-0 packet is used, so every later pixel reads
       disparity 15.5
     - a temperature-0 packet sets bit 1 of ``status_err`` and is never used
   * - Spares used and left
     - none, 500 left; within 25 um of every register at least 17 spare
       gates and 3 spare flops
     - 22 used (clusters 17, 16 and 02), 478 left; within 25 um of every
       register at least 4 unused spare gates and 3 spare flops
   * - Placed cells
     - 51,820
     - 51,820; none added, removed, resized or moved
   * - Standard-cell area
     - 7,117.9 um2
     - 7,117.9 um2
   * - Nets routed again
     - none
     - 50: 21 existing nets whose pins changed, 22 new nets and 7 tie nets
       (goal: at most 50)
   * - Layers changed
     - none
     - M1 to M4 and V1 to V3; M5 to M9 and V4 to V8 unchanged
       (``[frozen]``, 17 of 17)
   * - New wires
     - none
     - 769 um (M2 142, M3 249, M4 377), 195 VIA12, 554 VIA23, 407 VIA34
   * - Signal wire and vias (sign-off)
     - 389,454 um, 523,773 vias
     - 390,009 um, 524,444 vias
   * - Setup at SS, functional mode
     - +3.2 ps
     - +3.2 ps, the same path; +146.2 ps into ``pending``, the worst
       through a used spare
   * - Setup at FF, functional mode
     - +244.2 ps
     - +244.2 ps
   * - Hold at SS, functional mode
     - +14.0 ps
     - +14.0 ps
   * - Hold at FF, functional mode
     - +4.4 ps
     - +4.4 ps; +79.4 ps into ``pending``, the worst through a used spare
   * - Power on the workload
     - 48.32 mW
     - 48.32 mW (48.3218 and 48.3229 mW)
   * - Standard-cell leakage at TT
     - 86.74 uW
     - 86.74 uW (the spares were counted already)
   * - Vt mix, SLVT, LVT and RVT
     - 7.8%, 61.2%, 31.0% (16,065 RVT of 51,820)
     - 7.8%, 61.2%, 31.0% (16,065 RVT of 51,820)
   * - Static IR drop
     - 0.89%
     - 0.89%
   * - Routing, DRC and LVS
     - pass
     - pass: 0 opens, 0 violations, 0 shorts; the deck's 258 rules; LVS

The patch leaves every figure of release 1.2 in place but the function, the
spares, the 50 nets and their wire; the power rises by 0.001 mW. At TT the
worst hold falls from +10.7 to +9.2 ps and the worst setup from +176.2 to
+174.7 ps, on the same endpoints as in release 1.2 (``scan_in[0]`` into the
scan input of ``u_linebuf.beat_first_in_line``, and ``depth_tready`` into
the enable of the regression unit's output clock gate), neither of them
through the patch. Why these two port paths moved by 1.5 ps at TT alone
was not traced.

Stages
------

Times from the saved databases' and logs' times, and sign-off's own
elapsed time, at 8 threads, with nothing else heavy on the machine. R17's
times (record R17) were taken on a faster machine.

.. list-table::
   :header-rows: 1

   * - Step
     - R18
     - R17
   * - synthesis, floorplan, placement
     - 21 min
     - 13 min
   * - clock tree and repair
     - 11 min
     - 5 min
   * - global route and repair
     - 14 min
     - 7 min
   * - detailed route
     - 48 min
     - 29 min
   * - fill and ECO
     - 58 min
     - 26 min
   * - swap stage, final report and GDS
     - 12 min
     - not recorded
   * - sign-off of ``dru`` and the project's checks on it
     - 41 min (sign-off 38 min)
     - not recorded
   * - Vt-recovery ECO
     - 12 min
     - not recorded
   * - sign-off of ``dru-eco``, its checks, views, hold and spare reports
     - 48 min (sign-off 38 min)
     - not recorded
   * - ``make meco``: patched synthesis, proofs, patch, route (5 min), splice,
       final report and GDS
     - 23 min
     - not in release 1.2
   * - sign-off of ``dru-meco``
     - 39 min
     - not in release 1.2
   * - checks, reports and views of the patched database
     - 8 min
     - not in release 1.2
   * - all 22 steps
     - 5 h 35 min
     - 2 h 16 min for 14 steps

The flow ran at about 60% of R17's speed on this machine, a little faster
than the rebuild of record M6 to M8 (placement done after 21 minutes
against 27, detailed route 48 against 55).

CI
--

CI (``.ci/run`` on a clean clone of commit dcff866, which adds R18's
``runs/signoff.csv`` to e6229eb, with an empty HOME) passed: ``ci: 14 passed,
0 failed`` in 2,168 s, with R18R's 8 jobs beside it for all of it. That is
over the 20-minute aim on this machine, as on the earlier commits (1,808 s
alone on 6099f1a, record M6 to M8). The commit that follows changes only
documents and records.

What was not run
----------------

- The release bars were run only on ``dru-meco``, the configuration that
  release 1.3 hands over. Those of ``dru`` and ``dru-eco`` are R17R's; R18
  rebuilt both databases with R17's DEF checksum and R17's recorded
  figures, and signed them off again, but did not run their bars.
- The picture of the patch was not drawn again: it is trial M8's, whose
  patched and routed DEF equals R18's (above).
- The keep-outs fit this base and this route. The router's missing corner
  rule against special wires is avoided, not mended, so a change of the
  patch or of the base's wires needs new rounds judged by sign-off's
  routing check (integration notes, metal-only fixes).
- After the patch, the registers nearest cluster 17 reach at least 4 unused
  spare gates within 25 um, not 17; a next fix in the configuration unit
  would draw on the 14 gates left in clusters 17 and 16 (4 and 10, beside
  3 spare flops each) or on farther clusters. No second fix has been tried.
- The timing views carry no OCV and no shift mode, and every figure that
  rests on the typical-only SRAM views is an estimate (integration notes).
  No silicon exists.
