# JUNEDA-DRU

JUNEDA-DRU is the guided cost-volume upsampler and disparity regressor of a
phone depth processor. It takes the stereo matcher's quarter-resolution cost
volume (32 candidates a site) and the ISP's full-resolution luma, blends the
four nearest cost vectors of each pixel with edge-aware weights, and returns
disparity and variance from a base-2 softmax, one pixel every 8 cycles. It is
one flat ASAP7 macro with an L-shaped outline, one clock at 1.125 GHz, four
blend lanes and six SRAMs.

![Routed design, run R8](doc/images/routed.png)

Routed design of run R8, from `make picture`: macros dark blue, flops coloured
by unit (weight green, blend blue, softmax cyan, regression magenta, linebuf
orange, configuration purple, cost skid red), other cells grey. The notch at
the north-east corner is free for the matcher's cost SRAM.

The RTL is frozen at commit d750f68, and the outline at 224.910 x 160.650 um
with a notch of 89.964 x 64.260 um from (134.946, 96.390), a die bounding box
of 36,132 um2. The design handed over is the Vt-recovery ECO of the closed
database. Its hand-off views are described in the integration notes.

The closed design (configuration `dru`) and its Vt-recovery ECO (`dru-eco`) are
**signed off** in release 1.0: run R9, one uninterrupted `make signoff` from a
clean checkout of commit 72fd051 at 8 threads, gave SIGNOFF PASS for both
configurations and ended with 0 of 11 steps failed (2 h 12 min). Its figures
equal those of run S8 on R8, which had reused R6's stages, so the flow repeats
exactly at its pinned thread count.

## Releases

| Release | Commit | Run | Contents |
|---|---|---|---|
| 1.0 | 72fd051 | R9 (`signoff --release` on R9's databases: R9R) | the closed design and its Vt-recovery ECO, both signed off; views from the ECO's database |

Commits after 72fd051 change the flow for the hold-buffer recovery of the next
release (records H1 to H4, R10 and R11) and the records and documents; release
1.0 stays buildable at its commit with the command below.

## Targets and results

| Target (the specification's) | Closed design | After the Vt-recovery ECO | Source |
|---|---|---|---|
| Core clock 1.125 GHz (889 ps) at SS, 0.63 V, 100 C, with 5% OCV | setup +2.6 ps, worst of 13,363 endpoints | setup +2.8 ps | run R9, both configurations |
| Hold at FF, 0.77 V, 0 C | +1.8 ps | +4.3 ps (worst over all corners +3.0 ps at SS) | run R9, both configurations |
| Sustained throughput: one pixel per 32/lanes cycles | 8.000 cycles per pixel at 4 lanes | unchanged, logic frozen | bench, run R9 |
| Latency, guide beat to its last result: at most 96 cycles | 82 cycles, worst over all runs | unchanged, logic frozen | bench, run R9 |
| About 50,000 placed cells | 46,790 synthesized; 56,783 placed standard cells with the clock tree and repair buffers, counted as the Vt mix counts them (without the 2,462 tap cells, fill, decap and SRAMs) | 56,783 | run R9, `make vt-mix` |
| Starting utilization 54% | 53.8% over the L core of 29,935 um2 | unchanged placement | `make check-floorplan`, run R9 |
| Outline fixed at freeze: die bounding box at most 36,132 um2 | 36,131.8 um2 | unchanged outline | run R9 (goals) |
| SLVT at most 25% of cells | 7.5% (LVT 92.4%, RVT 0.1%) | 7.1% (LVT 61.9%) | `make vt-mix`, `make vt-eco-report`, run R9 |
| RVT at least 30% after the ECO | | 31.0% (17,603 of 56,783 cells) | `make vt-eco-report`, run R9 |
| Static IR drop within 2% per rail | VDD 0.89%, VSS 0.74% | VDD 0.89%, VSS 0.73% | run R9, both configurations |
| Clock-pin slew at most 60 ps at TT | 57.7 ps | 57.7 ps, unchanged clock tree | run R9, both configurations |
| Port registers within 5% of the period (44.45 ps) of their mean | 38.8 ps at SS, 31.9 at TT, 27.7 at FF | unchanged clock tree | run R9, both configurations |
| No overflow, no routing violations | 0 overflow, 0 router violations; routing check passes | unchanged wires (frozen check) | run R9 |
| DRC and LVS | pass (no class beyond a stock block's) | pass | run R9, both configurations |
| Signal routing on M1 to M7, M8 and M9 for power | signal wires on M1 to M7 (M1 for pin access), supply grid on M1 to M3 and M5 to M9, supply pins on M9 | unchanged wires | `make check-floorplan`, run R9 |
| Standard-cell leakage at TT, 0.7 V, 25 C, before and after the ECO (information) | 102.52 uW (SRAMs 773.40 uW, estimate) | 89.56 uW, -12.6% (SRAMs unchanged) | `make vt-eco-report`, run R9 |

Runs are listed in [runs/README.rst](runs/README.rst), and the sign-off
figures of R9 (equal to S8's) are recorded in `runs/signoff.csv`.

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
  clock tree with the SRAM clock pins on the register tree, leaf buffers moved
  to their registers and early port-register leaves delayed (record C3),
  repair at global route, detailed routing, the ECO on the extracted routed
  database, and a stage of threshold-voltage swaps that closes what the new
  routes moved (records E2, R7).
- The Vt-recovery ECO (`make vt-eco`, flow variant `eco`), its own sign-off
  configuration `signoff/dru_eco.toml` with a `[frozen]` table on the closed
  database, and its leakage report.
- The project's own checks: scan shift through every chain, the four-state
  reset simulation, the floorplan, notch and utilization check, the Vt-mix and
  leakage script with the ECO's RVT floor, and the LEF check, each seen to fail
  on a bad input.
- Hand-off views of the ECO's database with `make views`: GDS, the LEF
  abstract of the L, Liberty at SS and FF, the netlist, SPEF, SDC of both
  modes and the Vt-mix and leakage report.

Open:
- Release 1.1, the hold-buffer recovery: hold repair spends 8,178 buffers in
  release 1.0's closed database. The scan chains stitched again by clock
  leaf, the cost RAMs' own clock buffers and RVT padding cut them to 1,968 at
  global route (trials H1 to H4); run R10 with these scripts missed the TT
  clock-pin slew on two registers far from their leaf (63.7 ps), which the
  clock-tree hook now splits off (record R10), and run R11 is the next
  uninterrupted run. The figures of release 1.0 in this README stand until a
  run of release 1.1 passes.
- Routing only the changed nets after the ECO's repair: the cause is found
  (the extraction in the same session rewrites the routed wires, record E3)
  and a fix was shown on R3's database, but the flow still routes every net
  again after the repair.
- In release 1.0 the port-register set of the clock-tree hook leaves out the
  scan chains' first and last flops, which the swap stage after the ECO
  counts (record R6); the flow after 72fd051 counts them. Hold repair after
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
  survived. It has no argument yet, and the testbench is locked, so no test
  was added for it.
- In release 1.0 the clock-pin slew at TT (57.7 ps, on two weight-unit
  registers 80 um from their leaf buffer, record R10) and the setup slack
  (+2.6 ps) pass with little margin.
- The timing views carry no OCV and no shift mode, and every figure that
  rests on the typical-only SRAM views is an estimate (integration notes).

## Using the repository

The project needs the tools installed on its machine: Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog,
KLayout's Python module, Python 3 with NumPy for the case generator, the ASAP7
kit of the flow, and `signoff`, the project's sign-off command.

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: sign-off of the sources, bench, coverage and mutants, the flow through global placement with its gates, `signoff --early` on the placed database, the floorplan and scan check, the four-state reset simulation, and the bad-input runs of the project's own checks |
| `make sim` | every bench run in Verilator, `make sim TEST=workload` for one |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth`, `make floorplan`, `make place` | the flow, saving a database after each stage in `build/flow/` |
| `make cts`, `make route`, `make eco`, `make eco-swap`, `make gds` | later stages, each from the saved database of the stage before; `eco` repairs the routed database on its extracted wires and routes it again, `eco-swap` closes the rest by threshold-voltage swaps |
| `make vt-eco`, `make vt-eco-report` | the Vt-recovery ECO on the closed database (variant `eco`), and its Vt-mix and leakage report with the 30% RVT floor |
| `make four-state`, `make scan-shift`, `make vt-mix` | the project's own checks: four-state reset, scan shift through every chain, Vt mix and TT leakage |
| `make hold-report` | hold buffers by what they feed and what feeds them, and the scan hops by clock leaf, after each stage that repairs hold |
| `make signoff` | the closed layout to GDS and its Vt-recovery ECO, the sign-off command on both configurations, the project's own checks on both databases, the views and the hold-buffer report, twelve steps that all run (eleven at release 1.0); `SIGNOFF_ARGS=--record` records the figures |
| `make views` | the hand-off views of the ECO's database, and `make check-lef`; `VIEWS_VARIANT=base` for the closed design |
| `make picture` | the layout picture of a database |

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
