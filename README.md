# JUNEDA-DRU

JUNEDA-DRU is the guided cost-volume upsampler and disparity regressor of a
phone depth processor. It takes the stereo matcher's quarter-resolution cost
volume (32 candidates a site) and the ISP's full-resolution luma, blends the
four nearest cost vectors of each pixel with edge-aware weights, and returns
disparity and variance from a base-2 softmax, one pixel every 8 cycles. It is
one flat ASAP7 macro with an L-shaped outline, one clock at 1.125 GHz, four
blend lanes and six SRAMs.

![Routed design, run R3](doc/images/routed.png)

Routed design of run R3, from `make picture`: macros dark blue, flops coloured
by unit (weight green, blend blue, softmax cyan, regression magenta, linebuf
orange, configuration purple, cost skid red), other cells grey.

The design is **not signed off**. The RTL is frozen at commit d750f68: after
the freeze an RTL change needs a reason from a report, a review or a failing
test. The outline is fixed at 224.910 x 160.650 um with a notch of 89.964 x
64.260 um from (134.946, 96.390), a die bounding box of 36,132 um2. The latest
complete sign-off run, S3 on the routed design of run R3, ended
SIGNOFF FAIL with 25 checks passed, and slack, clocks and electrical failed.
Every miss now stands in `signoff/pending` with its figure. The Vt-recovery
ECO has not been run yet.

## Targets and results

| Target (the specification's) | Result | Source |
|---|---|---|
| Core clock 1.125 GHz (889 ps) at SS, 0.63 V, 100 C with OCV | worst setup slack -1.8 ps (1 of 13,363 endpoints), extracted | run S3 |
| Hold at FF | -1.2 ps (2 endpoints, `cost_tdata[39]`), extracted | run S3 |
| Sustained throughput: one pixel per 32/lanes cycles | 8.000 cycles per pixel at 4 lanes (32) | bench, run S3 |
| Latency, guide beat to its last result: at most 96 cycles | 82 cycles, worst over all runs | bench, run S3 |
| About 50,000 placed cells | 46,790 synthesized, 56,076 placed with taps, tree and repair buffers | run S3 |
| Starting utilization 54% | 53.8% over the L core of 29,935 um2 | run S3, `make check-floorplan` |
| SLVT at most 25% of cells | 7.6% (LVT 92.2%, RVT 0.1%) | run S3, `make vt-mix` |
| RVT at least 30% after the Vt-recovery ECO | not run | |
| Static IR drop within 2% per rail | VDD 0.93%, VSS 0.87% | run S3 |
| Clock-pin slew at most 60 ps at TT | 92.3 ps on 33 of 6,172 pins | run S3 |
| Port registers within the skew rule of their mean | 48.6 ps against 44.45 ps, 12 of 367 port registers | run S3 |
| No overflow, no routing violations | 0 overflow, 0 router violations, 0 antenna faults; routing check passes | runs R3, S3 |
| DRC and LVS | DRC and LVS pass (no class beyond a stock block's) | run S3 |
| Signal routing M2 to M7, M8 and M9 for power | signal wires on M1 to M7 (M1 for pin access), supply grid on M1 to M3 and M5 to M9, supply pins on M9 | run S3, `make check-floorplan` |
| Standard-cell leakage at TT, 0.7 V, 25 C before and after the ECO | 103.07 uW before the ECO (information) | run S3, `make vt-mix` |

Runs are listed in [runs/README.rst](runs/README.rst). The sign-off figures of
S3 are recorded in `runs/signoff.csv`.

## What is closed and what is open

Closed:
- The specification, interface, integration notes and review table in `doc/`.
- The RTL of every unit at full size with all six SRAMs, frozen at d750f68,
  the reference model and its test cases, and the self-checking testbench
  (twelve runs).
- CI (`make ci`) runs sign-off of the sources, bench, coverage (99.8% of
  lines, 99.7% of branches) and mutants (28 of 30, and 17 of 20 in control
  logic), and the flow through global placement with its gates.
- The flow to GDS with `make signoff` (run R2 in a clean checkout, and R3
  repeating its ECO stage with a fix): the L outline,
  macros and pins by query, the M1 to M9 supply grid, scan swap and stitching
  (eight chains of 771 or 772 flops), the clock tree with the SRAM clock pins
  on the register tree, repair at global route, detailed routing and the
  scripted ECO on the extracted routed database.
- In run S3, 25 checks passed, among them equivalence, gate simulation (24
  of 24), the RTL comparison, LVS, DRC, routing, IR drop, crossings, power,
  mutants and goals.
- The project's own checks: scan shift simulation through every chain, the
  four-state reset simulation, the floorplan and utilization check, the
  Vt-mix and leakage script and the LEF check, each seen to fail on a bad
  input.
- Hand-off views with `make views`: GDS, the LEF abstract of the L, Liberty at
  SS and FF, the netlist, SPEF and SDC (see the integration notes).

Open (the timing misses stand in `signoff/pending`):
- Setup at SS (-1.8 ps, one endpoint) and hold at FF (-1.2 ps, two endpoints):
  routing every net again in the ECO moves the slack by a few ps.
- Signal slew at FF: 20 pins up to 18 ps over the 320 ps limit.
- Clock-pin slew at TT (92.3 ps against 60 ps, 33 pins) on gated leaves
  whose flops spread over about 70 um, and port-register skew at SS (48.6 ps
  against 44.45 ps) on the cost skid's capture registers.
- Routing only the changed nets after an ECO diverges on this database, so
  the ECO stage routes every net again (record E1).
- The Vt-recovery ECO and its own sign-off configuration.
- Mutants that survive in run S3, which still need better tests: in the main
  draw, 15 (reset of `u_weight.index_valid` stuck at 0) and 17
  (`u_linebuf.stage_go` stuck at 1 in `frame_started`); in the control draw,
  90 (reset of `u_regress.partial_valid` stuck at 0), 98
  (`u_config.pending_next` after `beat_last`) and 106 (reset of
  `u_linebuf.read_delay` inverted).

## Using the repository

The project needs the tools installed on its machine: Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog,
KLayout's Python module, Python 3 with NumPy for the case generator, the ASAP7
kit of the flow, and `signoff`, the project's sign-off command.

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: sign-off of the sources, bench, coverage, mutants and goals, the flow through global placement with its gates, `signoff --early` on the placed database, the floorplan and scan check, the four-state reset simulation, and the bad-input runs of the project's own checks |
| `make sim` | every bench run in Verilator, `make sim TEST=workload` for one |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth`, `make floorplan`, `make place` | the flow, saving a database after each stage in `build/flow/` |
| `make cts`, `make route`, `make eco`, `make gds` | later stages, each from the saved database of the stage before; `eco` repairs the routed database on its extracted wires |
| `make four-state`, `make scan-shift`, `make vt-mix` | the project's own checks: four-state reset, scan shift through every chain, Vt mix and TT leakage |
| `make signoff` | the layout to GDS, the sign-off command and the project's own checks; `SIGNOFF_ARGS=--record` records the figures |
| `make views` | the hand-off views of the routed design, and `make check-lef` |
| `make picture` | the layout picture of a database |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.

## Documents

- [Specification](doc/specification.rst): widths, rounding, streams, errors,
  pipeline, floorplan and budgets.
- [Interface](doc/interface.rst): ports, configuration packet, error bits and
  the outcome wherever requests meet.
- [Integration notes](doc/integration.rst): grid phase, stream order, budgets,
  supplies and reset.
- [Design review](doc/design_review.rst): the review findings and what covers
  each.
