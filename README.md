# JUNEDA-DRU

JUNEDA-DRU is the guided cost-volume upsampler and disparity regressor of a
phone depth processor. It takes the stereo matcher's quarter-resolution cost
volume (32 candidates a site) and the ISP's full-resolution luma, blends the
four nearest cost vectors of each pixel with edge-aware weights, and returns
disparity and variance from a base-2 softmax, one pixel every 8 cycles. It is
one flat ASAP7 macro with an L-shaped outline, one clock at 1.125 GHz, four
blend lanes and six SRAMs.

![Routed design, run R17](doc/images/routed.png)

Routed closed design of run R17 (release 1.2), from `make picture`: macros dark
blue, flops coloured by unit (weight green, blend blue, softmax cyan,
regression magenta, linebuf orange, configuration purple, cost skid red), other
cells grey. The notch at the north-east corner is free for the matcher's cost
SRAM.

The outline is 224.910 x 160.650 um with a notch of 89.964 x 64.260 um from
(134.946, 96.390), a die bounding box of 36,132 um2, fixed since the RTL was
frozen at commit d750f68. The RTL has changed since then only for release
1.4: it refuses a configuration packet whose temperature is 0 (commit
fda6250) and holds packet beats while issued pixels still read the bank that
a new packet would write (commit 460d2a5). Release 1.4 lays the closed
design and its Vt-recovery ECO out again from that RTL. Its release run R20,
`make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit
923e2dd, was still running when this was written, so release 1.3 is the last
signed-off release and the figures below are those of releases 1.2 and 1.3.
The design handed over in release 1.3 is the metal-only patch of the
Vt-recovery ECO's database, and in release 1.4 the Vt-recovery ECO's
database. The hand-off views are described in the integration notes.

The closed design (configuration `dru`) and its Vt-recovery ECO (`dru-eco`) are
**signed off** in release 1.2: run R17, one uninterrupted `make signoff` from a
clean checkout of commit 66f9e3b at 8 threads, gave SIGNOFF PASS for both
configurations and ended with 0 of 14 steps failed (2 h 16 min), and
`signoff run --release` passed on its databases for both (R17R). Release 1.2
carries spare cells for a logic fix in metal alone: 25 clusters of 20 RVT
spares each, 500 cells and 125 tie cells in 77.3 um2, with every register
within 22.0 um of a cluster (integration notes, record R17).

![Spare clusters, run R17](doc/images/spares.png)

Spare clusters of run R17's final closed database, from `make picture
PICTURE_ARGS='--spares 25'`: each cluster is a black box with a circle of
25 um around it.

Release 1.3 changes the function in metal alone: a configuration packet whose
temperature is 0 sets the configuration error and is never used. At its
commit, `rtl/` keeps release 1.2's logic and `eco/` holds the change as
patches to a copy; `make meco` rebuilds it from release 1.2's hand-off with
22 of its spare cells and new wires on M1 to M4 only. The metal-only flow
(`flow/meco.mk`, `eco/`, `signoff/dru_meco.toml` and the `meco` scripts in
`flow/dru/` and `scripts/`) stays in the tree and runs at commit e6229eb;
later commits leave it out of the `Makefile` and CI, since `rtl/` now holds
its change. Release 1.3 (configuration
`dru-meco`) is **signed off**: run R18, one uninterrupted `make signoff`
from a clean checkout of commit e6229eb at 8 threads, rebuilt release 1.2's
databases with R17's DEF checksum and recorded figures, gave SIGNOFF PASS
for `dru`, `dru-eco` and `dru-meco` and ended with 0 of 22 steps failed
(5 h 35 min on this machine), and `signoff run signoff/dru_meco.toml
--release` passed on its databases (R18R). The trials before it are in
records M1 to M5 (the patch, its timing and equivalence) and M6 to M8 (the
cause of the corner-spacing markers between the new wires and the held
wires, and the nine keep-outs that leave none).

![Release 1.3 patch, runs M8 and R18](doc/images/patch.png)

The patch on release 1.2's layout, from `make picture-patch` on trial M8's
database, whose patched and routed DEF has the same checksum as run R18's
(record R18): the used spares in red and the new wires on M2 (blue), M3
(green) and M4 (orange) between the configuration registers and clusters 16
and 17 at the top and the error register with cluster 02 at the bottom.

## Releases

| Release | Commit | Run | Contents |
|---|---|---|---|
| 1.0 | 72fd051 | R9, uninterrupted `make signoff` from a clean checkout; `signoff --release` on its databases: R9R | the closed design and its Vt-recovery ECO, both signed off; views from the ECO's database |
| 1.1 | 01ce63f | R11, uninterrupted `make signoff` from a clean checkout; repeated exactly by R16, and `signoff --release` on R16's databases: R16R | release 1.0 with the hold buffers recovered: 2,129 instead of 8,178, standard-cell area 7,001.4 instead of 7,440.3 um2; RTL, testbench, outline, pins and limits unchanged |
| 1.2 | 66f9e3b | R17, uninterrupted `make signoff` from a clean checkout; `signoff --release` on its databases: R17R | release 1.1 with spare cells placed after global placement and their report in `make signoff` and CI, the leaf split after the tree past the tree builder's dummy loads, and the ECO's setup repair kept to cell changes; RTL, testbench, outline, pins and limits unchanged |
| 1.3 | e6229eb | R18, uninterrupted `make signoff` from a clean checkout (22 steps); `signoff --release` on its `dru-meco` databases: R18R | release 1.2's layout with a metal-only patch: a temperature-0 packet sets the configuration error; 22 spares used, 50 nets routed again on M1 to M4, M5 to M9 unchanged; `rtl/`, testbench, outline, pins and limits unchanged |
| 1.4 | 923e2dd | R20, `make signoff` from a clean checkout (14 steps), running | a new layout from the RTL with the temperature-0 refusal and the bank hold; not yet signed off |

Each release builds at its commit with the command under "Using the
repository". CI on 923e2dd fails its spare report on the globally placed
database, where nine cost port registers lie over the notch (record R19);
commit cc3e3a4 mends the report and changes no flow stage. Release 1.0 and release 1.1 are compared in record R11. Release
1.2 and release 1.3 are compared below with the figures of run R18 (record
R18): its `dru-eco` database is release 1.2's (R17's DEF checksum, R17's
recorded figures), its `dru-meco` database release 1.3's.

| Figure | Release 1.2 (Vt-recovery ECO, R18 equal to R17) | Release 1.3 (metal-only patch, R18) |
|---|---|---|
| Function | a temperature-0 packet is used, so every later pixel reads disparity 15.5 | a temperature-0 packet sets bit 1 of `status_err` and is never used |
| Spares used and left | none, 500 left; at least 17 spare gates and 3 spare flops within 25 um of every register | 22 used (clusters 17, 16 and 02), 478 left; at least 4 unused spare gates and 3 spare flops within 25 um of every register |
| Placed cells | 51,820 | 51,820, none added, removed, resized or moved (goals) |
| Standard-cell area | 7,117.9 um2 | 7,117.9 um2 |
| Nets routed again | none | 50: 21 existing nets whose pins changed, 22 new nets and 7 tie nets (goal: at most 50) |
| Layers changed | none | M1 to M4 and V1 to V3; M5 to M9 and V4 to V8 unchanged (`[frozen]`, 17 of 17) |
| New wires | none | 769 um (M2 142, M3 249, M4 377), 195 VIA12, 554 VIA23, 407 VIA34 |
| Setup at SS | +3.2 ps | +3.2 ps, the same path; +146.2 ps into `pending`, the worst through a used spare |
| Setup at FF | +244.2 ps | +244.2 ps |
| Hold at SS | +14.0 ps | +14.0 ps |
| Hold at FF | +4.4 ps | +4.4 ps; +79.4 ps into `pending`, the worst through a used spare |
| Power on the workload | 48.32 mW | 48.32 mW |
| Standard-cell leakage at TT | 86.74 uW | 86.74 uW (the spares were already counted) |
| Vt mix, SLVT, LVT and RVT | 7.8%, 61.2%, 31.0% | 7.8%, 61.2%, 31.0% |
| Static IR drop | 0.89% | 0.89% |
| Routing, DRC and LVS | pass | pass: 0 opens, violations or shorts; the deck's 258 rules; LVS |

| Figure | Release 1.1 (R11) | Release 1.2 (R17) |
|---|---|---|
| Spare cells | none | 500 in 25 clusters, and 125 tie cells; 77.3 um2 |
| Placed cells (counted as the Vt mix counts them) | 50,752 | 51,820 |
| Standard-cell area | 7,001.4 um2 | 7,117.9 um2 |
| Utilization at the floorplan (synthesized cells, taps and macros) | 53.8% | 53.8% (before the spares) |
| Utilization at sign-off (cells and macros over the core) | 48.2% | 48.5% |
| Hold buffers in the final closed database | 2,129 | 2,567 |
| Setup at SS, closed design | +5.2 ps | +2.6 ps |
| Hold at FF, closed design | +3.9 ps | +3.7 ps |
| Setup at SS, after the Vt-recovery ECO | +5.3 ps | +3.2 ps |
| Hold at FF, after the Vt-recovery ECO | +3.9 ps | +4.4 ps |
| Clock-pin slew at TT | 56.44 ps | 40.41 ps |
| Port registers from their mean, SS, TT, FF | 38.5, 32.4, 29.2 ps | 36.9, 31.5, 28.6 ps |
| Power on the workload, closed design | 48.43 mW | 48.48 mW |
| Power on the workload, after the ECO | 48.26 mW | 48.32 mW |
| Standard-cell leakage at TT, closed design | 96.73 uW | 97.14 uW |
| Standard-cell leakage at TT, after the ECO | 85.45 uW | 86.74 uW |
| Vt mix after the ECO, SLVT, LVT and RVT | 7.8%, 61.2%, 31.0% (15,734 of 50,752) | 7.8%, 61.2%, 31.0% (16,065 of 51,820) |

## Targets and results

Figures of release 1.2 (run R17). Release 1.3 (run R18) keeps every one of
them, with the differences in the table of release 1.2 against 1.3 above;
those of release 1.1 are in the table above and in record R11, those of
release 1.0 in record R9.

| Target (the specification's) | Closed design | After the Vt-recovery ECO | Source |
|---|---|---|---|
| Core clock 1.125 GHz (889 ps) at SS, 0.63 V, 100 C, with 5% OCV | setup +2.6 ps, worst of 13,363 endpoints | setup +3.2 ps | run R17, both configurations |
| Hold at FF, 0.77 V, 0 C | +3.7 ps | +4.4 ps | run R17, both configurations |
| Sustained throughput: one pixel per 32/lanes cycles | 8.000 cycles per pixel at 4 lanes | unchanged, logic frozen | bench, run R17 |
| Latency, guide beat to its last result: at most 96 cycles | 82 cycles, worst over all runs | unchanged, logic frozen | bench, run R17 |
| About 50,000 placed cells | 46,790 synthesized; 51,820 placed standard cells with the clock tree, repair buffers and 625 spare and tie cells, counted as the Vt mix counts them (without the tap cells, fill, decap and SRAMs) | 51,820 | run R17, `make vt-mix` |
| Starting utilization 54% | 53.8% over the L core of 29,935 um2 | unchanged placement | `make check-floorplan`, run R17 |
| Outline fixed at freeze: die bounding box at most 36,132 um2 | 36,131.8 um2 | unchanged outline | run R17 (goals) |
| SLVT at most 25% of cells | 8.2% (RVT 6.3%: the hold buffers and spares) | 7.8% (LVT 61.2%) | `make vt-mix`, `make vt-eco-report`, run R17 |
| RVT at least 30% after the ECO | | 31.0% (16,065 of 51,820 cells, spares counted) | `make vt-eco-report`, run R17 |
| Static IR drop within 2% per rail | VDD 0.89%, VSS 0.78% | VDD 0.89%, VSS 0.78% | run R17, both configurations |
| Clock-pin slew at most 60 ps at TT | 40.4 ps | 40.4 ps, unchanged clock tree | run R17, both configurations |
| Port registers within 5% of the period (44.45 ps) of their mean | 36.9 ps at SS, 31.5 at TT, 28.6 at FF | unchanged clock tree | run R17, both configurations |
| No overflow, no routing violations | 0 overflow, 0 router violations; routing check passes | unchanged wires (frozen check) | run R17 |
| DRC and LVS | pass (no class beyond a stock block's) | pass | run R17, both configurations |
| Signal routing on M1 to M7, M8 and M9 for power | signal wires on M1 to M7 (M1 for pin access), supply grid on M1 to M3 and M5 to M9, supply pins on M9 | unchanged wires | `make check-floorplan`, run R17 |
| Standard-cell leakage at TT, 0.7 V, 25 C, before and after the ECO (information) | 97.14 uW (SRAMs 773.40 uW, estimate) | 86.74 uW, -10.7% (SRAMs unchanged) | `make vt-eco-report`, run R17 |

Runs are listed in [runs/README.rst](runs/README.rst), and the sign-off
figures of R18 (`dru` and `dru-eco` equal to R17's, and `dru-meco`) are
recorded in `runs/signoff.csv`.

## What is closed and what is open

Closed:
- The specification, interface, integration notes, test plan and review table
  in `doc/`.
- The RTL of every unit at full size with all six SRAMs, the reference model
  and its test cases, and the self-checking testbench (twelve runs, with
  segments for the temperature-0 refusal and the bank hold).
- CI (`make ci`) runs sign-off of the sources, bench, coverage and mutants,
  the flow through global placement with its gates, `signoff --early` on the
  placed database, the project's own checks with their bad inputs, the
  deliberate bugs that the configuration segments must catch, and every
  bench run with eight lanes (14 steps, 984 s on cc3e3a4 beside run R20).
  The goals, among them the outline's die area, are judged by
  `make signoff`, since CI does not route.
- The flow to GDS: the L outline, macros and pins by query, the M1 to M9
  supply grid, scan swap and stitching (eight chains of 771 or 772 flops), the
  clock tree with the SRAM clock pins on the register tree (the cost RAMs
  through clock buffers of their own), leaf buffers moved to their registers
  and split from far registers, early port-register leaves delayed (records
  C3, H1 to H4, R10), the scan chains stitched again by clock leaf, hold
  repair padding with RVT BUFx2, repair at global route, detailed routing,
  the ECO on the extracted routed database (its setup repair changes cells
  only, record R15), and a stage of threshold-voltage swaps that closes what
  the new routes moved (records E2, R7).
- Spare cells (release 1.2): 25 clusters of RVT gates and scan flops placed
  after global placement, every register within 25 um of one, inputs tied
  low, outputs open and the cells kept from repair, in the closed design and
  its ECO. `make spare-report` judges kinds, clusters, reach, ties and
  keep-outs on both final databases in `make signoff` and on the placed one
  in CI. The integration notes tell how a fix uses them.
- The Vt-recovery ECO (`make vt-eco`, flow variant `eco`), its own sign-off
  configuration `signoff/dru_eco.toml` with a `[frozen]` table on the closed
  database, and its leakage report.
- The project's own checks: scan shift through every chain (which fails on a
  named database that does not exist), the four-state
  reset simulation, the floorplan, notch and utilization check, the Vt-mix and
  leakage script with the ECO's RVT floor, and the LEF check, each seen to fail
  on a bad input; the hold-buffer report, which stops on a database whose
  chains are not stitched; and the spare report. The scan checks, the
  placement gate and the hold report set the spare flops apart by name, and
  the Vt mix counts the spares as cells.
- Release 1.3's metal-only flow `make meco` with its own sign-off
  configuration `signoff/dru_meco.toml`, signed off in release 1.3 (run R18,
  bars R18R) and run at commit e6229eb.
- The temperature-0 refusal and the bank hold in `rtl/`, with the cases
  `err_config_7` to `13` and `backpressure_2`, the deliberate bugs of
  `make case-mutants` and the bench with eight lanes (`make sim-lanes8`).
- Hand-off views of the ECO's database with `make views`: GDS, the LEF
  abstract of the L, Liberty at SS and FF, the netlist, SPEF, SDC of both
  modes and the Vt-mix and leakage report, each timing view written in a
  session of its own corner; release 1.3's views, at e6229eb, are those of
  the patched database and hold no Vt-mix report of their own.

Open:
- Release 1.4 is not signed off until run R20 has passed and its record has
  landed. Its layout is new, so none of the figures below carries over to it.
- The bench cannot see a hold that also stops data rows for a few tens of
  cycles after a bank switch, since it does not check the cycle of
  `cost_tready`; a mutant that did so would survive (test plan).
- The spares and the leaf split cost hold buffers: release 1.2 places 2,332
  at the clock-tree stage and 2,567 in all, where release 1.1 placed 1,844
  and 2,129. The same flow without the spare stage (trial X5) placed release
  1.1's 1,844 exactly; the leaf split of record R13 also moves registers of
  13 leaves. No run separates the two, and no fix has been tried (record
  R17).
- Hold buffers left: about 1,000 on the input ports, which the zero minimum
  budget and the clock tree's OCV call for, and about 480 on scan hops
  between leaves (records H1 to H4, R11).
- Routing only the changed nets after the ECO's repair: the cause is found
  (the extraction in the same session rewrites the routed wires, record E3)
  and a fix was shown on R3's database, but the flow still routes every net
  again after the repair.
- In release 1.0 the port-register set of the clock-tree hook leaves out the
  scan chains' first and last flops, which the swap stage after the ECO
  counts (record R6); release 1.1 counts them in the hook too. Hold repair after
  global routing keeps its cap of 800 iterations as a guard; it converged in
  about 560 in R6 and R9.
- Mutants that no legal port sequence can show stay alive, with their
  arguments in the test plan: in the main draw 15 (reset of
  `u_weight.index_valid` stuck at 0) and 17 (`u_linebuf.stage_go` stuck at 1
  in `frame_started`), in the control draw 90 (reset of
  `u_regress.partial_valid`), 98 (`u_config.pending_next` after `beat_last`)
  and 101 (`u_linebuf.read_pending`, set aside by the tool's own analysis in
  S6 and R9 and surviving in S8). In R10, whose netlist the flow after
  72fd051 built, the draw changed: 17 was set aside and 34
  (`beat_slot_b == slot` stuck at 1 in `u_linebuf.g_cost_ram[0].read_here`)
  survived. No legal port sequence shows it either, and the test plan gives
  the argument. The draws of R11 to R13 and R15 to R17 were R9's again (R14
  ended before sign-off), and 34 was not drawn.
- Setup passes with little margin: +2.6 ps in release 1.2, on a lane product
  whose launch clock arrives 69 ps after its capture clock; record R17 names
  the ten worst paths, what limits them and what to change first. The ECO's
  reroute of every net moved the worst setup by 4.8 ps in R17 and by 55 ps in
  R15, where a cloned buffer caused it (record R15).
- A full release run took 5 h 35 min on a slower machine (R18), against
  2 h 16 min for release 1.2's 14 steps on a faster one (R17), and the
  release bars about 40 minutes more. `signoff/pending` is empty.
- Release 1.3's keep-outs are data for its base and its route: a metal-only
  fix on a later release needs its own patches, base checksum and keep-outs
  (integration notes). The router's corner rule against special wires is not
  fixed, only avoided.
- The timing views carry no OCV and no shift mode, and every figure that
  rests on the typical-only SRAM views is an estimate (integration notes).

## Using the repository

The project needs the tools installed on its machine: Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog,
KLayout's Python module, Python 3 with NumPy for the case generator, the ASAP7
kit of the flow, and `signoff`, the project's sign-off command.

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: sign-off of the sources, bench, coverage and mutants, the flow through global placement with its gates, `signoff --early` on the placed database, the floorplan and scan checks, the spare report on the placed database, the four-state reset simulation, the bad-input runs of the project's own checks, the deliberate bugs and the bench with eight lanes |
| `make sim` | every bench run in Verilator, `make sim TEST=workload` for one |
| `make sim-lanes8` | every bench run on a copy of the RTL with eight lanes |
| `make case-mutants` | applies each deliberate bug in `tests/cases/mutant_*.patch` to a copy of the RTL and checks that `err_config` fails first in the segments written for it |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth`, `make floorplan`, `make place` | the flow, saving a database after each stage in `build/flow/` |
| `make cts`, `make route`, `make eco`, `make eco-swap`, `make gds` | later stages, each from the saved database of the stage before; `eco` repairs the routed database on its extracted wires and routes it again, `eco-swap` closes the rest by threshold-voltage swaps |
| `make vt-eco`, `make vt-eco-report` | the Vt-recovery ECO on the closed database (variant `eco`), and its Vt-mix and leakage report with the 30% RVT floor |
| `make four-state`, `make scan-shift`, `make vt-mix` | the project's own checks: four-state reset, scan shift through every chain, Vt mix and TT leakage |
| `make hold-report` | hold buffers by what they feed and what feeds them, and the scan hops by clock leaf, after each stage that repairs hold |
| `make spare-report` | spare cells of a database (`SPARE_ODB`) by kind and cluster, the largest distance from a register to a cluster, and the checks on ties, dont_touch and keep-outs |
| `make signoff` | the closed layout to GDS and its Vt-recovery ECO, the sign-off command on both configurations, the project's own checks on both databases, the views, the hold-buffer report and the spare report on both databases: 14 steps that all run; `SIGNOFF_ARGS=--record` records the figures |
| `make views` | the hand-off views of the ECO's database, and `make check-lef`; `VIEWS_VARIANT=base` for the closed design |
| `make picture` | the layout picture of a database; `PICTURE_ARGS='--spares 25'` marks the spare clusters |

The flow runs at 8 threads (`FLOW_THREADS`) and sign-off with 8 jobs
(`THREADS`), the thread count of every recorded run; the flow repeats exactly
only at a fixed thread count. The release run is, from a clean checkout:

    make signoff SIGNOFF_ARGS=--record

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.

## Documents

- [Specification](doc/specification.rst): widths, rounding, streams, errors,
  pipeline, floorplan and budgets.
- [Interface](doc/interface.rst): ports, configuration packet, error bits and
  the outcome wherever requests meet.
- [Integration notes](doc/integration.rst): outline and pins, grid phase,
  stream order, budgets, clock and reset, supplies, spare cells, metal-only
  fixes and the hand-off views.
- [Design review](doc/design_review.rst): the review findings and what covers
  each.
- [Test plan](doc/test_plan.rst): the bench runs, the checks at every clock
  edge, the SRAM models, the mutants that no legal port sequence shows, and
  the configuration segments with their deliberate bugs.
