JUNEDA-DRU runs
===============

Each row is one run of the flow on the full design at ``LANES`` = 4. Slack is
setup at SS (0.63 V, 100 C) with the 27 ps uncertainty and 5% derates, and hold
at FF, from the flow's own reports on estimated parasitics until a run is
routed. A run that decided something has its own record.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - P1
     - 0c6b503
     - detailed placement
     - -229.6
     - -45,850
     - not read
     - not run
     - not run
     - not read
     - `p1_trial_place.rst <p1_trial_place.rst>`_
   * - P2
     - 0044c01
     - detailed placement, global route of its own
     - +0.03
     - 0
     - -15.5 (before the clock tree)
     - 0
     - not run
     - 5,960 synthesized
     - `p2_trial_place.rst <p2_trial_place.rst>`_
   * - C1
     - 0044c01 with clock-tree scripts not yet committed
     - clock tree, repair
     - -86.3
     - -785.9
     - -70.7 (FF, before hold repair was judged)
     - not run
     - not run
     - not read
     - `c1_first_clock_tree.rst <c1_first_clock_tree.rst>`_
   * - F1
     - d750f68 with the flow before 33c3ff1
     - global route; detailed route stopped (DRT-0255)
     - 0.0 after the clock tree
     - 0
     - +4.2 (FF, after the clock tree)
     - 0
     - not reached
     - not read
     - `f1_first_route.rst <f1_first_route.rst>`_
   * - R1
     - 5060ef8
     - GDS
     - -134.1
     - -1,907
     - -29.5 (FF)
     - 0
     - 0 (router)
     - 17,567
     - `r1_first_routed.rst <r1_first_routed.rst>`_
   * - S1
     - 5060ef8
     - full sign-off run on R1
     - -134.1
     - -1,907
     - -29.5 (FF)
     - 0
     - 71 (M6.W.2)
     - 7,360.5
     - `s1_full_signoff.rst <s1_full_signoff.rst>`_
   * - G1
     - 19282fb (grid) on R1's placed database
     - power grid rebuilt, flow's own IR analysis
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - `g1_power_grid_trial.rst <g1_power_grid_trial.rst>`_
   * - C2
     - 19282fb and aa55144 on the placed databases of R1 and R2
     - clock tree and repair; global route for the clock rule
     - -158.8 (double-width clock nets, before repair)
     - -5,923
     - -130.0 (FF, before repair)
     - not read
     - not run
     - not read
     - `c2_clock_tree_trials.rst <c2_clock_tree_trials.rst>`_
   * - E1
     - 58653a3 (ECO stage) on R1's routed database
     - ECO repair and routing
     - +5.1 after repair (estimated on the extracted wires)
     - 0
     - -6.4 (FF, after repair)
     - not read
     - see record
     - not read
     - `e1_eco_trial.rst <e1_eco_trial.rst>`_
   * - R2
     - ec07c8a to 653773a, clean checkout
     - GDS, after the ECO stage
     - -1.8 (extracted, flow)
     - -1.8
     - -1.3 (FF, flow)
     - 0
     - 0 (router)
     - 17,619
     - `r2_second_routed.rst <r2_second_routed.rst>`_
   * - S2
     - 653773a
     - full sign-off run on R2
     - -1.8
     - -1.8
     - -1.2 (FF)
     - 0
     - 20,859 routing and 24,660 DRC markers (patches lost)
     - 7,412.1
     - `r2_second_routed.rst <r2_second_routed.rst>`_
   * - R3
     - 78ecea4 on R2's routed database
     - GDS, ECO repeated
     - -1.8 (extracted, flow)
     - -1.8
     - -1.3 (FF, flow)
     - 0
     - 0 (router)
     - 17,619
     - `r3_routed_eco.rst <r3_routed_eco.rst>`_
   * - S3
     - 78ecea4
     - full sign-off run on R3, recorded
     - -1.8
     - -1.8
     - -1.2 (FF)
     - 0
     - 0
     - 7,412.1
     - `r3_routed_eco.rst <r3_routed_eco.rst>`_
   * - R4
     - c29e17c, clean checkout
     - stopped in the clock-tree stage when the machine's session ended
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - not read
     - none
   * - F2
     - f8ad885 on R3's synthesis
     - detailed placement
     - -5.3
     - -5.3
     - -14.8 (FF, before the clock tree)
     - 440.8 (placement estimate)
     - not run
     - not read
     - `f2_notch_and_sliver.rst <f2_notch_and_sliver.rst>`_
   * - C3
     - 6141572 (hook) on R3's placed database
     - clock tree, repair
     - -0.4
     - -0.4
     - +3.8 (FF)
     - not run
     - not run
     - not read
     - `c3_leaf_and_port_skew.rst <c3_leaf_and_port_skew.rst>`_
   * - E2
     - 1e7c4a9 (second round) on R3's final database
     - threshold-voltage swaps after routing
     - +2.6 (extracted, flow)
     - 0
     - +1.4 (FF, flow)
     - 0
     - not run
     - not read
     - `e2_threshold_swap_round.rst <e2_threshold_swap_round.rst>`_
   * - E3
     - c29e17c with a trial change to the ECO stage, on R3's routed database
     - ECO with only the changed nets routed again
     - +1.7 (extracted, flow)
     - 0
     - -0.9 (FF, flow)
     - 0
     - 0 (router)
     - not read
     - `e3_incremental_reroute.rst <e3_incremental_reroute.rst>`_
   * - R5
     - 1e7c4a9, clean checkout
     - stopped in detailed routing, to start R6 at the commit with the Vt-recovery ECO in ``make signoff``; same figures as R6 up to there
     - -4.2 (global route)
     - -4.2
     - +2.4 (FF, after the clock tree)
     - 0
     - not reached
     - not read
     - `r6_uninterrupted_run.rst <r6_uninterrupted_run.rst>`_
   * - R6
     - 9025998, clean checkout, uninterrupted ``make signoff``
     - GDS, Vt-recovery ECO and views
     - +2.6 (extracted, flow)
     - 0
     - +3.5 (FF, flow)
     - 0
     - 0 (router)
     - 17,647 (flow, with fill)
     - `r6_uninterrupted_run.rst <r6_uninterrupted_run.rst>`_
   * - S6
     - 9025998
     - full sign-off run on R6, recorded; the ECO's configuration on R6's ECO database
     - +2.6
     - 0
     - -0.6 (FF)
     - 0
     - 0
     - 7,440.3
     - `r6_uninterrupted_run.rst <r6_uninterrupted_run.rst>`_
   * - R7
     - f594517 on R6's databases through the ECO's routing
     - swap stage, GDS, sign-off stopped
     - +2.6 (flow)
     - 0
     - +2.0 (FF, flow)
     - 0
     - 10 nets open (sign-off LVS)
     - not read
     - `r7_swap_stage_opens.rst <r7_swap_stage_opens.rst>`_
   * - R8
     - 7578dae on R6's databases through the ECO's routing
     - swap stage, GDS, Vt-recovery ECO, views; ``make signoff`` 0 of 11 steps failed
     - +2.6 (flow)
     - 0
     - +2.0 (FF, flow)
     - 0
     - 0 (router)
     - 17,647 (flow, with fill)
     - `r8_signed_off.rst <r8_signed_off.rst>`_
   * - S8
     - 7578dae
     - full sign-off runs on R8, recorded: ``dru`` SIGNOFF PASS, ``dru-eco`` SIGNOFF PASS
     - +2.6 (closed), +2.8 (ECO)
     - 0
     - +1.8 (closed, FF), +4.3 (ECO, FF)
     - 0
     - 0
     - 7,440.3
     - `r8_signed_off.rst <r8_signed_off.rst>`_
   * - S9
     - ed38ab1 on R8's databases
     - ``signoff run --release`` on ``dru`` and ``dru-eco``: SIGNOFF PASS on both
     - +2.6 (closed), +2.8 (ECO)
     - 0
     - +1.8 (closed, FF), +4.3 (ECO, FF)
     - 0
     - 0
     - 7,440.3
     - `s9_release_signoff.rst <s9_release_signoff.rst>`_
   * - H1 to H4
     - a51336b (H4; H1 to H3 with parts of it) on R6's placed database
     - global route, 4 threads
     - -1.9 (H4)
     - -10.4 (H4)
     - +4.5 (H4)
     - 0 (H4)
     - not routed
     - 7,057.3 (H4, without fill)
     - `h1_h4_hold_trials.rst <h1_h4_hold_trials.rst>`_
   * - R9
     - 72fd051, clean checkout, 8 threads
     - ``make signoff`` uninterrupted, 0 of 11 steps failed: ``dru`` and ``dru-eco`` SIGNOFF PASS (release 1.0)
     - +2.6 (closed), +2.8 (ECO)
     - 0
     - +1.8 (closed, FF), +4.3 (ECO, FF)
     - 0
     - 0
     - 7,440.3
     - `r9_release_1_0.rst <r9_release_1_0.rst>`_
   * - R9R
     - 72fd051 on R9's databases
     - ``signoff run --release`` on ``dru`` and ``dru-eco``: SIGNOFF PASS on both, record 18 of 18
     - +2.6 (closed), +2.8 (ECO)
     - 0
     - +1.8 (closed, FF), +4.3 (ECO, FF)
     - 0
     - 0
     - 7,440.3
     - `r9_release_1_0.rst <r9_release_1_0.rst>`_
   * - R10
     - a51336b, clean checkout, 8 threads
     - ``make signoff``; ``dru`` SIGNOFF FAIL on the TT clock-pin slew, stopped in the ECO configuration's sign-off
     - +5.2
     - 0
     - +2.4 (FF)
     - 0
     - 0
     - 7,000.0
     - `r10_clock_slew_miss.rst <r10_clock_slew_miss.rst>`_
   * - R11
     - 01ce63f, clean checkout, 8 threads
     - ``make signoff`` uninterrupted, 0 of 12 steps failed: ``dru`` and ``dru-eco`` SIGNOFF PASS (release 1.1)
     - +5.2 (closed), +5.3 (ECO)
     - 0
     - +3.9 (closed, FF), +3.9 (ECO, FF)
     - 0
     - 0
     - 7,001.4
     - `r11_release_1_1.rst <r11_release_1_1.rst>`_
   * - R12
     - 8a002fb, clean checkout, 8 threads
     - ``make signoff``, 2 of 14 steps failed: ``dru`` and ``dru-eco`` SIGNOFF PASS, the spare report failed on both final databases (a tie cell legalized into the band below the notch)
     - +5.8 (closed), +6.5 (ECO)
     - 0
     - +2.5 (closed, FF), +2.6 (ECO, FF)
     - 0
     - 0
     - 7,089.9
     - `r12_spare_band_miss.rst <r12_spare_band_miss.rst>`_
   * - R12R
     - 8a002fb on R12's databases
     - ``signoff run --release`` on ``dru`` and ``dru-eco``: SIGNOFF PASS on both, record 18 of 18
     - +5.8 (closed), +6.5 (ECO)
     - 0
     - +2.5 (closed, FF), +2.6 (ECO, FF)
     - 0
     - 0
     - 7,089.9
     - `r12_spare_band_miss.rst <r12_spare_band_miss.rst>`_
   * - R13
     - 3418864, clean checkout, 8 threads
     - ``make signoff``; ``dru`` SIGNOFF FAIL on the TT clock-pin slew (60.09 ps), stopped in the ECO configuration's sign-off
     - +3.5
     - 0
     - +2.4 (FF)
     - 0
     - 0
     - 7,111.8
     - `r13_clock_slew_miss.rst <r13_clock_slew_miss.rst>`_
   * - X5
     - 3418864 without the spare stage, 8 threads
     - clock tree: 1,844 hold buffers, release 1.1's figure
     - -0.3 (flow)
     - not read
     - not read
     - not run
     - not run
     - not read
     - `r13_clock_slew_miss.rst <r13_clock_slew_miss.rst>`_
   * - X6
     - d0a3fee on R13's placement, 8 threads
     - clock tree: 13 leaves split (3 in R13), 2,332 hold buffers
     - -0.7 (flow)
     - not read
     - +3.6 (flow)
     - not run
     - not run
     - not read
     - `r13_clock_slew_miss.rst <r13_clock_slew_miss.rst>`_
   * - R14
     - d0a3fee, clean checkout, 8 threads
     - ``make signoff``, stopped after the clock-tree stage, whose figures equalled X6's
     - -0.7 (flow)
     - not read
     - +3.6 (flow)
     - not run
     - not run
     - not read
     - `r15_eco_clone_miss.rst <r15_eco_clone_miss.rst>`_
   * - R15
     - 967be26 (flow of d0a3fee), clean checkout, 8 threads
     - ``make signoff``; ``dru`` SIGNOFF FAIL on setup at SS (-12.4 ps, a buffer cloned by the ECO 41 um from its register), stopped in the Vt-recovery ECO
     - -12.4
     - -12.4
     - +3.0 (FF)
     - 0
     - 0
     - 7,118.0
     - `r15_eco_clone_miss.rst <r15_eco_clone_miss.rst>`_
   * - X7
     - 66f9e3b, ECO and swap stages on R15's routed database, 8 threads
     - swap stage: +2.6 ps setup, +3.7 ps hold, no clone (R15: -12.4 ps)
     - +2.6 (flow)
     - 0
     - +3.7 (flow)
     - not run
     - not run
     - not read
     - `r15_eco_clone_miss.rst <r15_eco_clone_miss.rst>`_
   * - R16
     - 01ce63f, clean checkout, 8 threads
     - ``make signoff`` uninterrupted, 0 of 12 steps failed: ``dru`` and ``dru-eco`` SIGNOFF PASS, every recorded figure equal to R11's (release 1.1)
     - +5.2 (closed), +5.3 (ECO)
     - 0
     - +3.9 (closed, FF), +3.9 (ECO, FF)
     - 0
     - 0
     - 7,001.4
     - `r16_release_1_1_bars.rst <r16_release_1_1_bars.rst>`_
   * - R16R
     - 01ce63f on R16's databases
     - ``signoff run --release`` on ``dru`` and ``dru-eco``: SIGNOFF PASS on both, record 18 of 18
     - +5.2 (closed), +5.3 (ECO)
     - 0
     - +3.9 (closed, FF), +3.9 (ECO, FF)
     - 0
     - 0
     - 7,001.4
     - `r16_release_1_1_bars.rst <r16_release_1_1_bars.rst>`_
   * - R17
     - 66f9e3b, clean checkout, 8 threads
     - ``make signoff`` uninterrupted, 0 of 14 steps failed: ``dru`` and ``dru-eco`` SIGNOFF PASS, spare report passed on both (release 1.2)
     - +2.6 (closed), +3.2 (ECO)
     - 0
     - +3.7 (closed, FF), +4.4 (ECO, FF)
     - 0
     - 0
     - 7,117.9
     - `r17_release_1_2.rst <r17_release_1_2.rst>`_
   * - R17R
     - 66f9e3b on R17's databases
     - ``signoff run --release`` on ``dru`` and ``dru-eco``: SIGNOFF PASS on both, record 18 of 18
     - +2.6 (closed), +3.2 (ECO)
     - 0
     - +3.7 (closed, FF), +4.4 (ECO, FF)
     - 0
     - 0
     - 7,117.9
     - `r17_release_1_2.rst <r17_release_1_2.rst>`_
   * - M1
     - before 10192e5 (first form of the patch, not committed), on R17's ECO database
     - ``make meco`` stages by hand, sign-off of ``dru-meco`` stopped after equivalence
     - -430.0
     - not read
     - not read
     - 0
     - 0 (router)
     - 7,117.9
     - `m1_m5_metal_only_patch.rst <m1_m5_metal_only_patch.rst>`_
   * - M3
     - ad0c87a, on R17's ECO database
     - ``make meco``, full sign-off of ``dru-meco``: FAIL on slack, routing, DRC, record and the old goal of 32 nets
     - -101.2
     - not read
     - +4.4 (FF)
     - 0
     - 11 corner markers (routing check), 4 (DRC windows)
     - 7,117.9
     - `m1_m5_metal_only_patch.rst <m1_m5_metal_only_patch.rst>`_
   * - M4
     - ad0c87a with clusters named per chain, on R17's ECO database
     - ``make meco``, sign-off's timing group: PASS
     - +3.2
     - 0
     - +4.4 (FF)
     - 0
     - not run
     - 7,117.9
     - `m1_m5_metal_only_patch.rst <m1_m5_metal_only_patch.rst>`_
   * - M5
     - 7ce1907, on R17's ECO database
     - detailed routing of the patch's nets at twice the spacing on M3 and M4, stopped unfinished at 90 router violations after seven passes
     - not read
     - not read
     - not read
     - 0
     - not run
     - 7,117.9
     - `m1_m5_metal_only_patch.rst <m1_m5_metal_only_patch.rst>`_
   * - M6
     - a3877c9 with the held wires' patch rectangles, the splice's comparison and no spacing rule (10e49da without keep-outs), on a rebuild of R17's ECO database (same DEF checksum)
     - patch routed, spliced and compared; sign-off's routing check
     - +3.2 (project's session)
     - not read
     - +4.5 (FF, project's session)
     - 0
     - 7 corner markers (routing check)
     - 7,117.9
     - `m6_m8_corner_markers.rst <m6_m8_corner_markers.rst>`_
   * - M7
     - as M6 with M6's seven keep-outs
     - patch routed, spliced and compared; sign-off's routing check
     - not read
     - not read
     - not read
     - 0
     - 2 corner markers (routing check)
     - 7,117.9
     - `m6_m8_corner_markers.rst <m6_m8_corner_markers.rst>`_
   * - M8
     - 10e49da (nine keep-outs), on the rebuild of R17's ECO database
     - ``make meco`` stages, full sign-off of ``dru-meco``: 26 groups pass; FAIL only on the pending rows of routing and DRC, under which nothing fails, and the open record
     - +3.2
     - 0
     - +4.4 (FF)
     - 0
     - 0 (routing check and DRC deck)
     - 7,117.9
     - `m6_m8_corner_markers.rst <m6_m8_corner_markers.rst>`_
   * - R18
     - e6229eb, from a clean checkout with an empty build folder
     - ``make signoff SIGNOFF_ARGS=--record``, 22 steps, 0 failed: SIGNOFF PASS for ``dru``, ``dru-eco`` and ``dru-meco``; base DEF equal to R17's, patched DEF equal to M8's
     - +2.6 (closed), +3.2 (ECO), +3.2 (patch)
     - 0
     - +3.7 (closed, FF), +4.4 (ECO, FF), +4.4 (patch, FF)
     - 0
     - 0 (routing check and DRC deck)
     - 7,117.9
     - `r18_release_1_3.rst <r18_release_1_3.rst>`_
   * - R18R
     - e6229eb on R18's databases
     - ``signoff run signoff/dru_meco.toml --release``: SIGNOFF PASS, 30 groups, record 18 of 18
     - +3.2
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - 7,117.9
     - `r18_release_1_3.rst <r18_release_1_3.rst>`_
   * - R19
     - 26b9fee, from a clean checkout with an empty build folder (a start at 4578adf stopped by hand during floorplanning)
     - ``make signoff SIGNOFF_ARGS=--record``: stopped in the spare stage after global placement (FLW-0942, a cost port register over the notch), no sign-off step run
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not read
     - `r19_spare_notch_miss.rst <r19_spare_notch_miss.rst>`_
   * - R20
     - 923e2dd, from a clean checkout with an empty build folder
     - ``make signoff SIGNOFF_ARGS=--record``, 14 steps, 2 failed (scan shift on both final databases, no model for an SLVT clock gate): SIGNOFF PASS for ``dru`` and ``dru-eco``
     - +3.7 (closed), +4.8 (ECO)
     - 0
     - +3.6 (closed, FF), +3.6 (ECO, FF)
     - 0
     - 0 (routing check and DRC deck)
     - 7,120.2
     - `r20_release_1_4.rst <r20_release_1_4.rst>`_
   * - R20R
     - 923e2dd on R20's databases
     - ``signoff run signoff/dru_eco.toml --release``: SIGNOFF PASS, 30 groups, record 18 of 18
     - +4.8
     - 0
     - +3.6 (FF)
     - 0
     - 0
     - 7,120.2
     - `r20_release_1_4.rst <r20_release_1_4.rst>`_
   * - R21
     - deacb6e, from a clean checkout with an empty build folder
     - ``make signoff SIGNOFF_ARGS=--record``, 14 steps, 0 failed: SIGNOFF PASS for ``dru`` and ``dru-eco``; the layout of R20 repeated exactly
     - +3.7 (closed), +4.8 (ECO)
     - 0
     - +3.6 (closed, FF), +3.6 (ECO, FF)
     - 0
     - 0 (routing check and DRC deck)
     - 7,120.2
     - `r21_release_1_4.rst <r21_release_1_4.rst>`_
   * - R21R
     - 27b93c7 on R21's databases
     - ``signoff run --release`` on ``signoff/dru.toml`` and ``signoff/dru_eco.toml``, side by side: SIGNOFF PASS for both, 29 and 30 groups, record 18 of 18 each
     - +3.7 (closed), +4.8 (ECO)
     - 0
     - +3.6 (closed, FF), +3.6 (ECO, FF)
     - 0
     - 0
     - 7,120.2
     - `r21_release_1_4.rst <r21_release_1_4.rst>`_
