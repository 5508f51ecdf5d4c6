Trials M6 to M8: the cause of the corner markers and the keep-outs
==================================================================

Trials M6 to M8 route release 1.3's patch again on release 1.2's hand-off
after trial M5 (record M1 to M5), to find why sign-off's routing check
finds corner-spacing markers between the patch's new wires and the held
wires, and to remove them at their cause. They ran in scratch folders at 8
threads on 24 December 2026. No trial is a release run.

The base
--------

R17's databases were gone with the machine, so the flow of commit a3877c9
rebuilt them from a clean checkout (``make vt-eco``, 8 threads). The
Vt-recovery ECO's DEF has R17's checksum (``make meco-base-check``:
``md5 18641def431530a74a3d3e2771356d03``), so the base is release 1.2's
hand-off. ``make meco-verify`` proved the patched netlist equal to the
patched synthesis in every register of ``u_config`` (5,262 points, none
unproven), and the patched DEF has trial M4's checksum
(``845c3afcab609a1a67a5186651548970``): the same 22 spares and 50 nets.

The rebuild took longer than R17 at every stage: placement done after 27
minutes (R17: 13), the clock tree 13 (5), global route 18 (7) and detailed
route 55 (29). This machine runs the flow at about half R17's speed, so
a release run of ``make signoff`` takes about five hours here, not two and
a half.

Three causes, one test each
---------------------------

The markers lie where a corner of a new wire comes 3 nm to 18 nm from a
corner of a held wire, under the 20 nm corner spacing of M2 and M3
(``LEF58_CORNERSPACING ... CONVEXCORNER ... SPACING 0.02``). Three causes fit
that:

(a) the held shapes in the routing session differ from the wires that
    sign-off reads;
(b) the splice gives the database new wires that differ from what the
    router made;
(c) both agree, and the router does not hold the corner rule against
    special wires.

**(a) was real in part.** The routing session of trials M1 to M5 made each
held wire's special shapes from the path iterator (``dbWirePathItr``), which
returns segments and vias but leaves out the router's patch rectangles
(the wire's RECT steps). A count with the wire decoder on the rebuilt
base's ``5_route.odb`` finds 83,415 patch rectangles, none of which the
router of M1 to M5 saw as held metal. The routing stage now builds each held
net from the path iterator and the decoder's patches
(``flow/dru/meco_shapes.tcl``).

**(a) and (b) are now ruled out by a check in the stage.** After routing,
``meco_route.tcl`` writes the rectangles of every new net and of every held
net within 1 um of a new wire, as the router saw them (``meco_shapes.txt``).
After the splice, ``meco_splice.tcl`` reads the same nets from the spliced
database, as ordinary wires, and stops with error FLW-0978 if one rectangle
differs. In M6 it compared 264,595 rectangles of 4,057 nets (49 routed new
nets and 4,008 held ones; the fiftieth new net, the tie net
``spare_17_low_0``, keeps only its tie cell and has no wire) and found them
equal. The check was seen to fail: with one rectangle of ``_00425_`` on
M3 lengthened by 10 nm in a copy of the list (``DRU_MECO_SHAPES``), the splice
of M6 stopped::

  only in the routing session: _00425_ M3 139104 77634 139122 78166
  only in the spliced database: _00425_ M3 139104 77634 139122 78156
  [ERROR FLW-0978] The spliced database differs from the routing session in 1 + 1 rectangles

and with one held rectangle of ``net10338`` lengthened by 10 nm, the splice
of M8 stopped the same way::

  only in the routing session: net10338 M3 139572 78912 139590 79318
  only in the spliced database: net10338 M3 139572 78912 139590 79308
  [ERROR FLW-0978] The spliced database differs from the routing session in 1 + 1 rectangles

**(c) holds.** M6 routed trial M4's gate table with the full held shapes and
without M5's non-default rule, and its router ended at 0 violations after
six passes (122, 16, 8, 1, 1, 0). Sign-off's routing check of the spliced
database (``signoff run signoff/dru_meco.toml --only routing``) still found
7 corner-spacing markers, 3 on M2 and 4 on M3::

  Corner Spacing/M2: _00425_ and net10338 at 139.565 78.903 um
  Corner Spacing/M2: _00743_ and meco_bank1_low at 119.333 81.441 um
  Corner Spacing/M2: _06018_ and net8778 at 136.254 78.705 um
  Corner Spacing/M3: _00425_ and net10338 at 139.563 78.905 um
  Corner Spacing/M3: _06018_ and net13630 at 166.491 80.665 um
  Corner Spacing/M3: _06018_ and net8778 at 136.251 78.708 um
  Corner Spacing/M3: _06077_ and delaynet_1_core_clk at 147.951 79.805 um

One marker in full: the rectangles of both nets within 60 nm of the first
two markers, in database units (1 nm), from the spliced database and from
the routing session's list, are the same 15 rectangles::

  _00425_  M2 139559 78876 139564 78894   router's patch right of the via
  _00425_  M3 139536 78899 139554 78904   router's patch above the via
  _00425_  M3 139536 78871 139554 78899   VIA23's M3 enclosure
  _00425_  V2 139536 78876 139554 78894
  net10338 M2 139567 78912 139595 78930   VIA23's M2 enclosure (held)
  net10338 M3 139572 78907 139590 78935   VIA23's M3 enclosure (held)
  (and 9 more, the same in both)

On M2 the corner (139564, 78894) of ``_00425_``'s patch lies 3 nm across and
18 nm up from the corner (139567, 78912) of the held via; on M3 the corner
(139554, 78904) lies 18 nm across and 3 nm up from (139572, 78907). The held
shapes are what sign-off reads, the new ones what the router made, and the
router left both corners 18.2 nm apart. Trial M3 had this marker too, at the
same place. The router keeps its ordinary spacing to special wires but not
the corner rule.

Cause of the earlier trials' markers, then: mostly (c). Trial M3's 11
markers include this one, whose held shapes are vias, not patches; whether
any of M3's others lay at a patch that its router did not see was not
tested on M3's database, which is gone.

The fix: each marker's own box kept out
---------------------------------------

The routing stage now reads a list of keep-outs
(``flow/dru/meco_keepouts.txt``), each the box of one marker on its own
layer, and makes each an obstruction in the routing session only, printing
the box and its marker. The router keeps its spacing from an obstruction,
so the new wire moves away from that corner; nothing else is blocked, and
no keep-out lies on a pin of the patch's nets (``make meco-keepouts`` stops
on one that would, on the pin's own layer or on M2 over an M1 pin). The
list is made by ``scripts/meco_keepouts.tcl`` from sign-off's routing list
(``violations.txt``, with each marker's box from the checker's tile
reports) and the spliced database; it takes only corner-spacing markers
between a new net and a held net and stops on any other. A box of no width
or height, where two corners lie on one line, is widened by 1 nm on each
side. M5's non-default rule is removed.

M7: seven keep-outs
-------------------

M7 routed with the seven boxes of M6 (the router: 127, 16, 8, 1, 1, 0
violations; 768 um). The splice's comparison passed (264,590 rectangles of
4,057 nets). Sign-off's routing check found 2 markers, both on M3 and both
of ``_06018_``::

  Corner Spacing/M3: _06018_ and _43010_ at 135.675 78.090 um
  Corner Spacing/M3: _06018_ and net13630 at 166.527 80.665 um

Five of M6's seven were gone. The second is M6's marker with ``net13630``,
moved by one track: ``_06018_`` drops from M4 to M3 beside the end of a held
M3 wire, and the router's M3 patch below its VIA34 reaches 3 nm past that
line end. In M6 the via sat on the track left of the held wire (x 166464
to 166482 nm), in M7, with that corner kept out, on the track to its right
(166536 to 166554), with the same patch and the same 3 nm.

M8: nine keep-outs
------------------

``make meco-keepouts`` added M7's two boxes to M6's seven
(``flow/dru/meco_keepouts.txt``, nine boxes: three on M2, six on M3). M8
routed with them: the router ended at 0 violations after six passes (127,
16, 8, 2, 2, 0), 769 um on M2 (142), M3 (249) and M4 (377), with 195
VIA12, 554 VIA23 and 407 VIA34. The splice's comparison passed (264,577
rectangles of 4,057 nets). **Sign-off's routing check found no marker**:
6 of 7 items passed, and the seventh is the pending row ``dru-meco:routing``,
under which nothing fails now ("nothing fails under the pending row
dru-meco:routing: remove the row").

The full sign-off of M8's final database (``signoff run
signoff/dru_meco.toml``, 8 jobs, 38 minutes) passed 26 groups, among them
routing (0 violations, 0 opens, 0 shorts), DRC (the deck's 258 rules passed,
and the GDS matches the database), LVS, equivalence, ``[frozen]`` (17 of 17:
ports, pins, pin order, outline, placement, clock tree and the base layers
M5 to M9 and V4 to V8 unchanged), power, IR and the goals (no cell added,
removed, resized or moved; 50 nets rerouted, at most 50). It ended SIGNOFF
FAIL for three items of the pending list alone: the routing and DRC rows,
under which nothing fails any more, and the record row, open because
``runs/signoff.csv`` holds no ``dru-meco`` figures before the release run.
The routing and DRC rows are removed with this record; the record row stays
until the release run records.

Sign-off's timing of M8 (``report.json`` and ``timing/func/*/sta.tsv``):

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
   * - ``pending``'s D, SS setup and FF hold
     - +146.2
     - +79.4
   * - ``config_error``'s D, SS setup and FF hold
     - +150.3
     - +79.9

The design's worst paths are release 1.2's (+3.2 ps setup at SS, +4.4 ps
hold at FF); the patch's two registers keep at least 146 ps of setup and
79 ps of hold.

Three rounds settled it (M6 with none, M7 with seven boxes, M8 with nine),
each judged by sign-off's own routing list of the spliced database; no bare
``drt::check_drc`` judged any of them. The committed list is M8's, so a
release run routes once, with all nine boxes.

Timing of the patch
-------------------

M8's final database (the flow's ``6_report`` and its parasitics), from
``make meco-paths`` (``scripts/meco_paths.tcl``: one corner a session, the
functional mode's constraints with their uncertainty and 5% derates).
Every path through a used spare ends at ``pending`` or ``config_error``, the
two registers whose next state the patch changes.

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

The worst setup path through a used spare at SS, the clock tree's buffers
left out and the required time abridged (the report has them in full)::

     Fanout Cap  Slew  Delay   Time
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
                           1169.7   data required time (capture clock 1230.4, 27.0 uncertainty, 33.6 setup)
                            146.2   slack (MET)

It is release 1.2's own next-state logic of ``pending`` (``_83173_`` was
its D net) followed by the patch's two gates in cluster 17, 62.2 ps of the
path. The fail net at SS, from bank 1's temperature register through
cluster 16 and 17 to the error gate in cluster 02::

     3   11.0  146.6  117.1  518.4 ^ u_config.g_bank[1].temperature_bank[7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1    1.4   50.5   53.9  572.3 v spare_16_AOI22x1_0/Y (AOI22x1_ASAP7_75t_R)
     1    1.5   37.5   30.9  603.3 ^ spare_16_NOR2x1_1/Y (NOR2x1_ASAP7_75t_R)
     1    5.8   66.9   46.0  649.3 v spare_16_OAI21x1_0/Y (OAI21x1_ASAP7_75t_R)
     1    1.0   21.5   59.9  709.1 v spare_17_AO22x1_0/Y (AO22x1_ASAP7_75t_R)
     2   12.4  209.8   88.1  797.2 ^ spare_17_NOR2x1_0/Y (NOR2x1_ASAP7_75t_R)
     1    0.8   51.1   64.8  862.0 v spare_02_AOI21x1_0/Y (AOI21x1_ASAP7_75t_R)
     1    1.4   34.6   30.8  892.9 ^ spare_02_INVx1_2/Y (INVx1_ASAP7_75t_R)
                  34.6    0.4  893.3 ^ u_config.config_error$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                           1176.2   data required time
                            283.0   slack (MET)

The fail net ``meco_fail`` loads its NOR2x1 with 12.4 fF and a 210 ps slew
over the run down to cluster 02, the largest single stage of the patch
(88.1 ps, then 64.8 ps in the AOI21 that it drives), and still leaves
283 ps. The worst hold path at FF goes from ``u_cost_skid.hold_data[258]``
through release 1.2's logic and the same two cluster-17 gates into
``pending`` (+79.4 ps); through the fail net into ``config_error`` it is
+90.1 ps. M6's database gave the same worst figures, and single spares within 0.5 ps of M8's.

These are the project's own sessions on the flow's parasitics; sign-off's
own slack at the two registers' D pins, above, is the same to 0.1 ps.

CI
--

CI (``.ci/run`` on a clean clone of commit 10e49da, with an empty HOME)
passed: ``ci: 14 passed, 0 failed`` in 1,992 s, over its 20-minute aim, with
M8's full sign-off at 8 jobs sharing the machine for most of it. On commit
6099f1a, with nothing beside it, it passed again (14 passed, 0 failed) in
1,808 s: over the 20-minute aim by 10 minutes on this machine.

What was not run
----------------

The release run of release 1.3 (``make signoff`` from a clean checkout at
the release commit) and ``signoff run --release`` on its databases have not
been run: on this machine the flow ran at half R17's speed, so that run
takes about five hours, which was not left after the rebuild and the three
rounds. The release run routes once with the nine committed boxes. M8's
route is what the committed flow does on R17's base, but the release run's
own route is what signs off. (The release run was made later as run R18,
whose patched and routed DEF equals M8's; record R18.)

The keep-outs fit this
base and this route: a change of the patch or of the base's wires needs new
rounds judged by sign-off's routing check, since the router's corner rule
against special wires is avoided, not mended.
