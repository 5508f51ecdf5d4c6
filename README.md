# JUNEDA-DRU

JUNEDA-DRU is the guided cost-volume upsampler and disparity regressor of a
phone depth processor. It takes the stereo matcher's quarter-resolution cost
volume (32 candidates a site) and the ISP's full-resolution luma, blends the
four nearest cost vectors of each pixel with edge-aware weights, and returns
disparity and variance from a base-2 softmax, one pixel every 8 cycles. It is
one flat ASAP7 macro with an L-shaped outline, one clock at 1.125 GHz, four
blend lanes and six SRAMs.

![Routed design, run R11](doc/images/routed.png)

Routed closed design of run R11 (release 1.1), from `make picture`: macros dark
blue, flops coloured by unit (weight green, blend blue, softmax cyan,
regression magenta, linebuf orange, configuration purple, cost skid red), other
cells grey. The notch at the north-east corner is free for the matcher's cost
SRAM.

The RTL is frozen at commit d750f68, and the outline at 224.910 x 160.650 um
with a notch of 89.964 x 64.260 um from (134.946, 96.390), a die bounding box
of 36,132 um2. The design handed over is the Vt-recovery ECO of the closed
database. Its hand-off views are described in the integration notes.

The closed design (configuration `dru`) and its Vt-recovery ECO (`dru-eco`) are
**signed off** in release 1.1: run R11, one uninterrupted `make signoff` from a
clean checkout of commit 01ce63f at 8 threads, gave SIGNOFF PASS for both
configurations and ended with 0 of 12 steps failed (2 h 6 min). Release 1.1
spends 2,129 hold buffers in the closed database where release 1.0 spent
8,178, by scan chains stitched again by clock leaf, clock buffers of their
own for the cost RAMs and RVT padding (records H1 to H4, R10 and R11).

Release 1.2 adds spare cells for a logic fix in metal alone, and is not
signed off yet. Its flow places 25 clusters of 20 RVT spares each (500
cells, 77.3 um2) after global placement, with every register within 25 um of
a cluster. Run R12 passed sign-off on both configurations but failed the
spare report (a tie cell legalized into a keep-out band), and run R13 failed
sign-off's clock-pin slew at TT by 0.09 ps on a leaf that the split after the
tree skipped. Both causes are fixed (records R12, R13), and run R14 at commit
d0a3fee is the next release run.

![Spare clusters, run R13](doc/images/spares.png)

Spare clusters of run R13's final closed database, from `make picture
PICTURE_ARGS='--spares 25'`: each cluster is a black box with a circle of
25 um around it.

## Releases

| Release | Commit | Run | Contents |
|---|---|---|---|
| 1.0 | 72fd051 | R9, uninterrupted `make signoff` from a clean checkout; `signoff --release` on its databases: R9R | the closed design and its Vt-recovery ECO, both signed off; views from the ECO's database |
| 1.1 | 01ce63f | R11, uninterrupted `make signoff` from a clean checkout | release 1.0 with the hold buffers recovered: 2,129 instead of 8,178, standard-cell area 7,001.4 instead of 7,440.3 um2; RTL, testbench, outline, pins and limits unchanged |

Each release builds at its commit with the command under "Using the
repository". Commits after 01ce63f add the spare cells of release 1.2 and
the fixes of runs R12 and R13, so build 01ce63f for release 1.1.

| Figure | Release 1.0 (R9) | Release 1.1 (R11) |
|---|---|---|
| Hold buffers after the clock-tree stage | 7,424 | 1,844 |
| Hold buffers after global route | 8,027 | 1,999 |
| Hold buffers after the ECO | 8,178 | 2,129 |
| Hold buffers in the final closed database | 8,178 | 2,129 |
| Placed cells (counted as the Vt mix counts them) | 56,783 | 50,752 |
| Standard-cell area | 7,440.3 um2 | 7,001.4 um2 |
| Utilization (sign-off, cells and macros over the core) | 49.4% | 48.2% |
| Setup at SS, closed design | +2.6 ps | +5.2 ps |
| Hold at FF (worst over all corners), closed design | +1.8 ps (+1.8) | +3.9 ps (+3.9) |
| Setup at SS, after the Vt-recovery ECO | +2.8 ps | +5.3 ps |
| Hold at FF (worst over all corners), after the Vt-recovery ECO | +4.3 ps (+3.0) | +3.9 ps (+3.9) |
| Clock-pin slew at TT | 57.68 ps | 56.44 ps |
| Port registers from their mean, SS, TT, FF | 38.8, 31.9, 27.7 ps | 38.5, 32.4, 29.2 ps |
| Power on the workload, closed design | 48.46 mW | 48.43 mW |
| Power on the workload, after the ECO | 48.33 mW | 48.26 mW |
| Standard-cell leakage at TT, closed design | 102.52 uW | 96.73 uW |
| Standard-cell leakage at TT, after the ECO | 89.56 uW | 85.45 uW |
| Vt mix of the closed design, SLVT and RVT | 7.5%, 0.1% | 8.3%, 4.4% |
| Vt mix after the ECO, SLVT and RVT | 7.1%, 31.0% | 7.8%, 31.0% |

## Targets and results

Figures of release 1.1 (run R11); those of release 1.0 are in the table above
and in record R9.

| Target (the specification's) | Closed design | After the Vt-recovery ECO | Source |
|---|---|---|---|
| Core clock 1.125 GHz (889 ps) at SS, 0.63 V, 100 C, with 5% OCV | setup +5.2 ps, worst of 13,363 endpoints | setup +5.3 ps | run R11, both configurations |
| Hold at FF, 0.77 V, 0 C | +3.9 ps | +3.9 ps | run R11, both configurations |
| Sustained throughput: one pixel per 32/lanes cycles | 8.000 cycles per pixel at 4 lanes | unchanged, logic frozen | bench, run R11 |
| Latency, guide beat to its last result: at most 96 cycles | 82 cycles, worst over all runs | unchanged, logic frozen | bench, run R11 |
| About 50,000 placed cells | 46,790 synthesized; 50,752 placed standard cells with the clock tree and repair buffers, counted as the Vt mix counts them (without the 2,462 tap cells, fill, decap and SRAMs) | 50,752 | run R11, `make vt-mix` |
| Starting utilization 54% | 53.8% over the L core of 29,935 um2 | unchanged placement | `make check-floorplan`, run R11 |
| Outline fixed at freeze: die bounding box at most 36,132 um2 | 36,131.8 um2 | unchanged outline | run R11 (goals) |
| SLVT at most 25% of cells | 8.3% (LVT 87.3%, RVT 4.4%, the hold buffers) | 7.8% (LVT 61.2%) | `make vt-mix`, `make vt-eco-report`, run R11 |
| RVT at least 30% after the ECO | | 31.0% (15,734 of 50,752 cells) | `make vt-eco-report`, run R11 |
| Static IR drop within 2% per rail | VDD 0.89%, VSS 0.73% | VDD 0.89%, VSS 0.73% | run R11, both configurations |
| Clock-pin slew at most 60 ps at TT | 56.4 ps | 56.4 ps, unchanged clock tree | run R11, both configurations |
| Port registers within 5% of the period (44.45 ps) of their mean | 38.5 ps at SS, 32.4 at TT, 29.2 at FF | unchanged clock tree | run R11, both configurations |
| No overflow, no routing violations | 0 overflow, 0 router violations; routing check passes | unchanged wires (frozen check) | run R11 |
| DRC and LVS | pass (no class beyond a stock block's) | pass | run R11, both configurations |
| Signal routing on M1 to M7, M8 and M9 for power | signal wires on M1 to M7 (M1 for pin access), supply grid on M1 to M3 and M5 to M9, supply pins on M9 | unchanged wires | `make check-floorplan`, run R11 |
| Standard-cell leakage at TT, 0.7 V, 25 C, before and after the ECO (information) | 96.73 uW (SRAMs 773.40 uW, estimate) | 85.45 uW, -11.7% (SRAMs unchanged) | `make vt-eco-report`, run R11 |

Runs are listed in [runs/README.rst](runs/README.rst), and the sign-off
figures of R11 are recorded in `runs/signoff.csv`.

## What is closed and what is open

Closed:
- The specification, interface, integration notes, test plan and review table
  in `doc/`.
- The RTL of every unit at full size with all six SRAMs, frozen at d750f68,
  the reference model and its test cases, and the self-checking testbench
  (twelve runs).
- CI (`make ci`) runs sign-off of the sources, bench, coverage and mutants,
  the flow through global placement with its gates, `signoff --early` on the
  placed database, and the project's own checks with their bad inputs. The
  goals, among them the outline's die area, are judged by `make signoff`,
  since CI does not route.
- The flow to GDS: the L outline, macros and pins by query, the M1 to M9
  supply grid, scan swap and stitching (eight chains of 771 or 772 flops), the
  clock tree with the SRAM clock pins on the register tree (the cost RAMs
  through clock buffers of their own), leaf buffers moved to their registers
  and split from far registers, early port-register leaves delayed (records
  C3, H1 to H4, R10), the scan chains stitched again by clock leaf, hold
  repair padding with RVT BUFx2,
  repair at global route, detailed routing, the ECO on the extracted routed
  database, and a stage of threshold-voltage swaps that closes what the new
  routes moved (records E2, R7).
- Spare cells (release 1.2): 25 clusters of RVT gates and scan flops placed
  after global placement, every register within 25 um of one, inputs tied
  low, outputs open and the cells kept from repair, in the closed design and
  its ECO. `make spare-report` judges kinds, clusters, reach, ties and
  keep-outs on both final databases in `make signoff` and on the placed one
  in CI. The integration notes tell how a fix uses them.
- The Vt-recovery ECO (`make vt-eco`, flow variant `eco`), its own sign-off
  configuration `signoff/dru_eco.toml` with a `[frozen]` table on the closed
  database, and its leakage report.
- The project's own checks: scan shift through every chain, the four-state
  reset simulation, the floorplan, notch and utilization check, the Vt-mix and
  leakage script with the ECO's RVT floor, and the LEF check, each seen to fail
  on a bad input; the hold-buffer report, which stops on a database whose
  chains are not stitched; and the spare report. The scan checks, the
  placement gate and the hold report set the spare flops apart by name, and
  the Vt mix counts the spares as cells.
- Hand-off views of the ECO's database with `make views`: GDS, the LEF
  abstract of the L, Liberty at SS and FF, the netlist, SPEF, SDC of both
  modes and the Vt-mix and leakage report.

Open:
- Release 1.2 has no passing release run yet: R12 and R13 failed as above,
  and R14 is the next. R12's databases passed `signoff run --release` on both
  configurations (R12R), so the spares meet the release bars.
- The spares cost hold buffers: at the clock-tree stage R12 placed 2,045 and
  R13 2,221, where the same commit without spares (trial X5) placed release
  1.1's 1,844 exactly. The spares change the placement around them, and with
  it the tree. No fix has been tried.
- Hold buffers left in release 1.1: about 1,000 on the input ports, which
  the zero minimum budget and the clock tree's OCV call for, and about 480 on
  scan hops between leaves (records H1 to H4, R11). `signoff --release` has
  run on release 1.0's databases (R9R), not yet on release 1.1's.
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
  the argument. The draws of R11, R12 and R13 were R9's again, and 34 was not
  drawn.
- The clock-pin slew at TT passes with little margin: 56.4 ps in release
  1.1, 57.7 ps in release 1.0 (on two weight-unit registers 80 um from their
  leaf buffer, which release 1.1 splits off, record R10). Setup passes at
  +5.2 ps in release 1.1 and +2.6 ps in release 1.0.
- The timing views carry no OCV and no shift mode, and every figure that
  rests on the typical-only SRAM views is an estimate (integration notes).

## Using the repository

The project needs the tools installed on its machine: Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog,
KLayout's Python module, Python 3 with NumPy for the case generator, the ASAP7
kit of the flow, and `signoff`, the project's sign-off command.

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: sign-off of the sources, bench, coverage and mutants, the flow through global placement with its gates, `signoff --early` on the placed database, the floorplan and scan check, the spare report on the placed database, the four-state reset simulation, and the bad-input runs of the project's own checks |
| `make sim` | every bench run in Verilator, `make sim TEST=workload` for one |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth`, `make floorplan`, `make place` | the flow, saving a database after each stage in `build/flow/` |
| `make cts`, `make route`, `make eco`, `make eco-swap`, `make gds` | later stages, each from the saved database of the stage before; `eco` repairs the routed database on its extracted wires and routes it again, `eco-swap` closes the rest by threshold-voltage swaps |
| `make vt-eco`, `make vt-eco-report` | the Vt-recovery ECO on the closed database (variant `eco`), and its Vt-mix and leakage report with the 30% RVT floor |
| `make four-state`, `make scan-shift`, `make vt-mix` | the project's own checks: four-state reset, scan shift through every chain, Vt mix and TT leakage |
| `make hold-report` | hold buffers by what they feed and what feeds them, and the scan hops by clock leaf, after each stage that repairs hold |
| `make spare-report` | spare cells of a database (`SPARE_ODB`) by kind and cluster, the largest distance from a register to a cluster, and the checks on ties, dont_touch and keep-outs |
| `make signoff` | the closed layout to GDS and its Vt-recovery ECO, the sign-off command on both configurations, the project's own checks on both databases, the views, the hold-buffer report and the spare report on both databases, fourteen steps that all run (twelve at release 1.1, eleven at 1.0); `SIGNOFF_ARGS=--record` records the figures |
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
  stream order, budgets, clock and reset, supplies and the hand-off views.
- [Design review](doc/design_review.rst): the review findings and what covers
  each.
- [Test plan](doc/test_plan.rst): the bench runs, the checks at every clock
  edge, the SRAM models and the mutants that no legal port sequence shows.
