R2 and S2: second routed design and its sign-off run
====================================================

Run R2 took the design from synthesis to GDS with ``make signoff
FLOW_THREADS=8 THREADS=8`` in a clean checkout. Synthesis, floorplan and
placement ran at commit ec07c8a, the clock tree at aa55144 and the rest at
653773a; the files that those stages read did not change between the commits.
Two earlier starts were stopped at global routing (record C2). The changes
against R1 were the M7 supply straps (record G1), the clock tree's rules
removed before global routing, repair of slew, setup and hold on the global
routes, and the ECO stage (record E1).

.. list-table::
   :header-rows: 1

   * - Stage (R2)
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Time at 8 threads
   * - clock tree, after repair
     - -0.4
     - +3.6
     - 2 min 54 s
   * - global route, before repair
     - -41.6
     - -13.0
     -
   * - global route, after repair (178 buffers, 234 hold buffers)
     - -4.8
     - +1.5
     - 17 min 9 s
   * - detailed route, extracted (0 violations, 0 antenna faults)
     - -27.4
     - -13.8
     - 23 min 14 s
   * - ECO, extracted after routing again (10 slew and 389 hold buffers)
     - -1.8
     - -1.3
     - 31 min

The sign-off run on R2 (S2) ended SIGNOFF FAIL with 22 checks passed. IR drop
passed at 0.93% (6.5 mV), against 8.77% in S1, and M6.W.2 was gone. Setup
missed by 1.8 ps on one endpoint and hold by 1.2 ps on two.

.. code-block:: text

   fail setup/func/SS: -0.001759 ns (at least 0), u_blend.lane_weight[27]$_DFF_P_/QN to u_blend.g_lane[3].u_lane.product_site[66]$_DFF_P_/D; 1 of 13363 endpoints miss
   fail hold/func/FF: -0.001175 ns (at least 0), cost_tdata[39] to u_cost_skid.capture_data[39]$_DFF_P_/D; 2 of 13363 endpoints miss
   fail slew/func/FF: 20 pins over; worst _75967_/A 0.3383 ns (at most 0.32)
   fail port_skew/func/SS/core_clk: 0.048558 ns (at most 0.04445), u_cost_skid.capture_data[59]$_DFF_P_/CLK at 0.31, mean 0.3585; 12 of 367 port registers over
   fail slew/func/TT: 92.328 ps (at most 60), u_weight.divisor_triple[6]$_DFF_P_/CLK; 33 of 6172 pins over
   fail gds/wires: 4 wires, vias or pins of the database are missing from the GDS: on M2 at 118.554 2.817 um, ...
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The routing check found 20,859 markers (Min_Area and Corner_Spacing on M2 to
M6) and DRC 22,778 V1.M2.EN.2 and 1,651 M3.S.6 markers. The ECO script had
written its database after its closing extraction, which drops the router's
patches. The script now saves the database first, and run R3 repeats the ECO
on R2's routed database with that fix.

The scan shift simulation passed on all eight chains (771 or 772 flops each),
and the gate simulation, equivalence, RTL comparison, mutants and goals
passed.
