R3 and S3: the ECO again with the router's patches kept
=======================================================

Run R3 repeated the ECO stage of run R2 on R2's routed database, with the
script of commit 78ecea4 that saves the database before its closing
extraction. Everything up to ``5_route.odb`` was taken from R2, whose stages
read the same files. The ECO ran at 8 threads and repeated R2's exactly (the
router's first two passes had 16,270 and 2,113 violations in both runs, and
the same slack after repair), in about 40 minutes on 7 cores.

``make signoff FLOW_THREADS=8 THREADS=8 SIGNOFF_ARGS=--record`` then ran the
final report, the GDS and the sign-off run S3. S3 ended SIGNOFF FAIL with 25
checks passed, and failed only in timing:

.. code-block:: text

   fail setup/func/SS: -0.001759 ns (at least 0), u_blend.lane_weight[27]$_DFF_P_/QN to u_blend.g_lane[3].u_lane.product_site[66]$_DFF_P_/D; 1 of 13363 endpoints miss
   fail hold/func/FF: -0.001175 ns (at least 0), cost_tdata[39] to u_cost_skid.capture_data[39]$_DFF_P_/D; 2 of 13363 endpoints miss
   fail slew/func/FF: 20 pins over; worst _75967_/A 0.3383 ns (at most 0.32)
   fail port_skew/func/SS/core_clk: 0.048558 ns (at most 0.04445), u_cost_skid.capture_data[59]$_DFF_P_/CLK at 0.31, mean 0.3585; 12 of 367 port registers over
   fail slew/func/TT: 92.328 ps (at most 60), u_weight.divisor_triple[6]$_DFF_P_/CLK; 33 of 6172 pins over
   SIGNOFF FAIL dru (not signed off): 25 passed; failed: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - S1 (R1)
     - S3 (R3)
   * - Setup at SS
     - -134.1 ps, 68 endpoints
     - -1.8 ps, 1 endpoint
   * - Hold at FF
     - -29.5 ps, 228 endpoints
     - -1.2 ps, 2 endpoints
   * - Pins over the slew limit (FF)
     - 184, worst 0.58 ns
     - 20, worst 0.338 ns
   * - Clock-pin slew at TT
     - 95.9 ps, 42 pins
     - 92.3 ps, 33 pins
   * - Port-register skew at SS
     - 41.8 ps (passed)
     - 48.6 ps, 12 registers
   * - Static IR drop
     - VDD 8.77%, VSS 2.00%
     - VDD 0.93%, VSS 0.87%
   * - DRC, routing, LVS
     - 71 M6.W.2 markers
     - pass
   * - Cells placed, cell area
     - 57.9k, 7,360.5 um2
     - 56,076, 7,412.1 um2

The misses by class, each with its row in ``signoff/pending``:

* Timing, slack: the ECO repairs with 5 ps margins, but routing every net
  again moves the slack by a few ps. Both misses are under 2 ps.
* Timing, electrical: 20 input pins at FF are up to 18 ps over the 320 ps
  limit after the ECO's routing. They were not analysed further.
* Timing, clocks: the clock-pin slew comes from gated leaves whose flops
  spread over about 70 um (record C2). The port skew comes from the cost
  skid's capture registers, which arrive 49 ps ahead of the port registers'
  mean after the ECO's routing. Neither is repaired by the flow yet.

With these rows in place, ``signoff run signoff/dru.toml --only
slack,clocks,electrical`` on R3 read OPEN for all three checks.

The project's own checks on R3: the scan shift simulation passed on all
eight chains (771 or 772 flops), the four-state reset simulation passed, and
the Vt mix is SLVT 7.6%, RVT 0.1%, LVT 92.2% of cells, with 103.07 uW of
standard-cell leakage at TT (``make vt-mix``). In this run ``make signoff``
ran its steps from a blank-separated list and skipped the four-state
simulation, so that and the floorplan check were run by hand on R3's
database afterwards. The floorplan check first stopped on the routed
database (no ``dbWireShapeItr`` in the Python binding) and passed once the
script read the wires with the decoder (commit 48bfac4): utilization
53.8% over the L core, signal wires on M1 to M7, supply on M9 pins.
