# JUNEDA-DRU

JUNEDA-DRU is the guided cost-volume upsampler and disparity regressor of a
phone depth processor. It takes the stereo matcher's quarter-resolution cost
volume (32 candidates a site) and the ISP's full-resolution luma, blends the
four nearest cost vectors of each pixel with edge-aware weights, and returns
disparity and variance from a base-2 softmax, one pixel every 8 cycles. It is
one flat ASAP7 macro with an L-shaped outline, one clock at 1.125 GHz, four
blend lanes and six SRAMs.

![Routed design, run R21](doc/images/routed.png)

Routed closed design of run R21 (release 1.4), from `make picture
PICTURE_ODB=build/flow/results/asap7/dru/base/6_final.odb`: macros dark
blue, flops coloured by unit (weight green, blend blue, softmax cyan,
regression magenta, linebuf orange, configuration purple, cost skid red), other
cells grey. The notch at the north-east corner is free for the matcher's cost
SRAM.

The outline is 224.910 x 160.650 um with a notch of 89.964 x 64.260 um from
(134.946, 96.390), a die bounding box of 36,132 um2, fixed since the RTL was
frozen at commit d750f68. The RTL has changed since then only for release
1.4: it refuses a configuration packet whose temperature is 0 (commit
fda6250) and holds packet beats while issued pixels still read the bank that
a new packet would write (commit 460d2a5). The design handed over is the
Vt-recovery ECO's database. Its hand-off views are described in the
integration notes.

Release 1.4 lays the closed design (configuration `dru`) and its
Vt-recovery ECO (`dru-eco`) out again from that RTL, and is **signed off**.
Its release run R21 was one uninterrupted `make signoff` from a clean
checkout of commit deacb6e with an empty build folder, at 8 threads (2 h 53
min on this machine): SIGNOFF PASS for both configurations, and all 14 steps
passed, the project's own checks among them. `signoff --release` passed on
R21's databases for both configurations (R21R, at commit 27b93c7, whose
pending list is empty). Release 1.4 carries spare cells for a logic fix in
metal alone: 23 clusters of 20 RVT spares each, 460 cells and 115 tie cells
in 71.1 um2, with every register within 22.1 um of a cluster (integration
notes, records R20 and R21).

![Spare clusters, run R21](doc/images/spares.png)

Spare clusters of run R21's final closed database, from `make picture` with
the same database and `PICTURE_ARGS='--spares 25'`: each cluster is a black
box with a circle of 25 um around it.

## Releases

| Release | Commit | Run | Contents |
|---|---|---|---|
| 1.0 | 72fd051 | R9, uninterrupted `make signoff` from a clean checkout; `signoff --release` on its databases: R9R | the closed design and its Vt-recovery ECO, both signed off; views from the ECO's database |
| 1.1 | 01ce63f | R11, uninterrupted `make signoff` from a clean checkout; repeated exactly by R16, and `signoff --release` on R16's databases: R16R | release 1.0 with the hold buffers recovered: 2,129 instead of 8,178, standard-cell area 7,001.4 instead of 7,440.3 um2; RTL, testbench, outline, pins and limits unchanged |
| 1.2 | 66f9e3b | R17, uninterrupted `make signoff` from a clean checkout; `signoff --release` on its databases: R17R | release 1.1 with spare cells placed after global placement and their report in `make signoff` and CI, the leaf split after the tree past the tree builder's dummy loads, and the ECO's setup repair kept to cell changes; RTL, testbench, outline, pins and limits unchanged |
| 1.3 | e6229eb | R18, uninterrupted `make signoff` from a clean checkout (22 steps); `signoff --release` on its `dru-meco` databases: R18R | release 1.2's layout with a metal-only patch: a temperature-0 packet sets the configuration error; 22 spares used, 50 nets routed again on M1 to M4, M5 to M9 unchanged; `rtl/`, testbench, outline, pins and limits unchanged |
| 1.4 | deacb6e | R21, uninterrupted `make signoff` from a clean checkout (14 steps, 0 failed); `signoff --release` on its `dru` and `dru-eco` databases: R21R | a new layout from the RTL with the temperature-0 refusal and the bank hold; the spare stage takes registers that global placement leaves over the notch at its edge; testbench, outline, pins and limits unchanged |

Each release builds at its commit with the command under "Using the
repository". Release 1.3's metal-only flow (`flow/meco.mk`, `eco/`,
`signoff/dru_meco.toml` and the `meco` scripts in `flow/dru/` and
`scripts/`) stays in the tree and runs at commit e6229eb; later commits
leave it out of the `Makefile` and CI, since `rtl/` holds its change.

Release 1.3 and release 1.4 are compared below with the figures of runs R18
(`dru-meco`) and R21 (`dru-eco`). Earlier releases are compared in records
R11, R17 and R18.

| Figure | Release 1.3 (metal-only patch, R18) | Release 1.4 (Vt-recovery ECO, R21) |
|---|---|---|
| Function | a temperature-0 packet sets bit 1 of `status_err` and is never used; a packet after a one-row frame, or after a frame's first row, can rewrite the tables that the frame before still reads | the same refusal, and packet beats wait until every issued pixel of the bank they would write has read its tables |
| Layout | release 1.2's, with 22 spares used and 50 nets routed again on M1 to M4 | new, from the RTL |
| Spares | 478 unused of 500 in 25 clusters; at least 4 unused spare gates and 3 spare flops within 25 um of every register | 460 in 23 clusters, none used; at least 17 spare gates and 3 spare flops within 25 um of every register |
| Placed cells and standard-cell area | 51,820, 7,117.9 um2 | 51,667, 7,120.2 um2 |
| Hold buffers in the final closed database | 2,567 | 1,742 |
| Setup at SS and FF | +3.2 ps, +244.2 ps | +4.8 ps, +234.2 ps |
| Hold at SS and FF | +14.0 ps, +4.4 ps | +16.1 ps, +3.6 ps |
| Clock-pin slew at TT | 40.4 ps | 26.4 ps |
| Port registers from their mean, SS, TT, FF | 36.9, 31.5, 28.6 ps | 38.1, 30.3, 26.4 ps |
| Power on the workload | 48.32 mW | 48.37 mW |
| Standard-cell leakage at TT | 86.74 uW | 84.96 uW |
| Vt mix, SLVT, LVT and RVT | 7.8%, 61.2%, 31.0% | 7.3%, 61.7%, 31.0% |
| Static IR drop, VDD and VSS | 0.89%, 0.78% | 0.89%, 0.72% |
| Routing, DRC and LVS | pass | pass |
| Scan shift through every chain | pass | pass, 8 of 8 chains on both final databases |

## Targets and results

Figures of release 1.4 (run R21), from `runs/signoff.csv`, the run's
`report.json` files and its console (record R21).

| Target (the specification's) | Closed design | After the Vt-recovery ECO | Source |
|---|---|---|---|
| Core clock 1.125 GHz (889 ps) at SS, 0.63 V, 100 C, with 5% OCV | setup +3.7 ps over 26,862 timed endpoints | setup +4.8 ps | run R21, both configurations |
| Hold at FF, 0.77 V, 0 C | +3.6 ps | +3.6 ps | run R21, both configurations |
| Sustained throughput: one pixel per 32/lanes cycles | 8.000 cycles per pixel at 4 lanes (4.000 at 8 lanes, bench only) | the same logic | bench, run R21; `make sim-lanes8` |
| Latency, guide beat to its last result: at most 96 cycles | 82 cycles, worst over all runs (54 at 8 lanes) | the same logic | bench, run R21; `make sim-lanes8` |
| About 50,000 placed cells | 47,130 synthesized; 51,667 placed standard cells with the clock tree, repair buffers and 575 spare and tie cells, counted as the Vt mix counts them (without the tap cells, fill, decap and SRAMs) | 51,667 | run R21, `make vt-mix` |
| Starting utilization 54% | 53.9% over the L core of 29,935 um2 | unchanged placement | `make check-floorplan`, run R21 |
| Outline fixed at freeze: die bounding box at most 36,132 um2 | 36,131.8 um2 | unchanged outline | run R21 (goals) |
| SLVT at most 25% of cells | 7.8% (RVT 4.6%: the hold buffers and spares) | 7.3% (LVT 61.7%) | `make vt-mix`, `make vt-eco-report`, run R21 |
| RVT at least 30% after the ECO | | 31.0% (16,017 of 51,667 cells, spares counted) | `make vt-eco-report`, run R21 |
| Static IR drop within 2% per rail | VDD 0.89%, VSS 0.72% | VDD 0.89%, VSS 0.72% | run R21, both configurations |
| Clock-pin slew at most 60 ps at TT | 26.4 ps | 26.4 ps, unchanged clock tree | run R21, both configurations |
| Port registers within 5% of the period (44.45 ps) of their mean | 38.1 ps at SS, 30.3 at TT, 26.4 at FF | unchanged clock tree | run R21, both configurations |
| No overflow, no routing violations | 0 overflow, 0 router violations; routing check passes | unchanged wires (frozen check) | run R21 |
| DRC and LVS | pass (no class beyond a stock block's) | pass | run R21, both configurations |
| Signal routing on M1 to M7, M8 and M9 for power | signal wires on M2 to M7, supply mesh on M8 and M9 with the supply pins on M9 | unchanged wires | `make check-floorplan`, run R21 |
| Standard-cell leakage at TT, 0.7 V, 25 C, before and after the ECO (information) | 96.02 uW (SRAMs 773.40 uW, estimate) | 84.96 uW, -11.5% (SRAMs unchanged) | `make vt-eco-report`, run R21 |

Runs are listed in [runs/README.rst](runs/README.rst), and the sign-off
figures of R21 are recorded in `runs/signoff.csv`.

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
  bench run with eight lanes. The goals, among them the outline's die area,
  are judged by `make signoff`, since CI does not route.
- The flow to GDS: the L outline, macros and pins by query, the M1 to M9
  supply grid, scan swap and stitching (eight chains), the clock tree with
  the SRAM clock pins on the register tree (the cost RAMs through clock
  buffers of their own), leaf buffers moved to their registers and split from
  far registers, early port-register leaves delayed (records C3, H1 to H4,
  R10), the scan chains stitched again by clock leaf, hold repair padding
  with RVT BUFx2, repair at global route, detailed routing, the ECO on the
  extracted routed database (its setup repair changes cells only, record
  R15), and a stage of threshold-voltage swaps that closes what the new
  routes moved (records E2, R7).
- Spare cells: clusters of RVT gates and scan flops placed after global
  placement, every register within 25 um of one, inputs tied low, outputs
  open and the cells kept from repair, in the closed design and its ECO.
  `make spare-report` judges kinds, clusters, reach, ties and keep-outs on
  both final databases in `make signoff` and on the placed one in CI. The
  integration notes tell how a fix uses them, and how release 1.3's
  metal-only flow would be brought to a later release.
- The Vt-recovery ECO (`make vt-eco`, flow variant `eco`), its own sign-off
  configuration `signoff/dru_eco.toml` with a `[frozen]` table on the closed
  database, and its leakage report.
- The project's own checks: scan shift through every chain (which fails on a
  named database that does not exist), the four-state reset simulation, the
  floorplan, notch and utilization check, the Vt-mix and leakage script with
  the ECO's RVT floor, and the LEF check, each seen to fail on a bad input;
  the hold-buffer report, which stops on a database whose chains are not
  stitched; and the spare report. The scan checks, the placement gate and the
  hold report set the spare flops apart by name, and the Vt mix counts the
  spares as cells.
- Hand-off views of the ECO's database with `make views`: GDS, the LEF
  abstract of the L, Liberty at SS and FF, the netlist, SPEF, SDC of both
  modes and the Vt-mix and leakage report, each timing view written in a
  session of its own corner.

Open:
- The bench cannot see a hold that also stops data rows for a few tens of
  cycles after a bank switch, since it does not check the cycle of
  `cost_tready`; a mutant that did so would survive (test plan). The layout
  is built at 4 lanes only; 8 lanes are checked by the bench alone.
- Hold buffers: 1,742 in the final closed database of release 1.4, against
  2,567 in release 1.2. Hold repair at global route took 30 minutes in R21
  (about 220 iterations under its cap of 800). Its log shows the 223 misses
  gone by iteration 40; the other 180 iterations, at about 8 s each, raise
  the worst hold to the flow's 5 ps margin (record R21). The margin was not
  changed. The share on input ports and on scan hops between leaves was
  measured in records H1 to H4 and R11, not in release 1.4.
- Routing only the changed nets after the ECO's repair: the cause is found
  (the extraction in the same session rewrites the routed wires, record E3)
  and a fix was shown on R3's database, but the flow still routes every net
  again after the repair.
- Mutants that no legal port sequence can show stay alive, with their
  arguments in the test plan: in R21's draws 15 (reset of
  `u_weight.index_valid` stuck at 0), 17 (`u_linebuf.stage_go` stuck at 1 in
  `frame_started`), and in the control draw 90 (reset of
  `u_regress.partial_valid`), 98 (`u_config.pending_next` after
  `beat_last`) and 101 (`u_linebuf.read_pending`, which the sign-off tool
  sets aside in some draws by its own analysis and not in others). Mutant 9 (the bank hold's
  temperature read inverted) is killed by `err_config_13`.
- Setup passes with little margin: +3.7 ps in the closed design and +4.8 ps
  after the ECO. On each of R21's five worst paths at SS (in the softmax sum,
  the weight divider and the blend lanes), all between clock-gated
  registers, the launch clock arrives 31 to 115 ps after the capture clock,
  less 21 to 33 ps of reconvergence pessimism (record R21). Nothing was
  changed for it.
- Global placement leaves cost port registers over the notch (nine in R21),
  which legalization moves onto the rows beside it. The spare stage and the
  spare report judge them at the notch's edge (record R19).
- A full release run takes 2 h 53 min on this machine with nothing beside it
  (R21). The release bars of both configurations, side by side, take
  24 minutes more.
- A metal-only fix on release 1.4 needs its own patches, base checksum and
  keep-outs (integration notes). The router's corner rule against special
  wires is not fixed, only avoided.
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
