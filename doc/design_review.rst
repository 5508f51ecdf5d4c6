JUNEDA-DRU design review
========================

The plan was reviewed before design work by reading and arithmetic against the
requirements, and a second reading of the plan added cases C1 to C5. Cases L1
to L7, L9 and L10 came from the layout runs, and L8 from the hand-off. Case T1
is the change of function in release 1.3, and cases E1 to E5 came from a
reading of that release's plan against the requirements, the sources and the
sign-off command's notes. Cases F1 to F5 came from a reading of the plan to
finish release 1.3 (the corner-spacing markers of the patch's new wires and
the release run) against the requirements, the sources, the run record of
trials M1 to M5 and the sign-off command's notes, and cases F6 and F7 from a
reading of the release run's plan against the run record of trials M6 to
M8. Cases G1 to G5 came from a reading of release 1.4's plan (the bank hold
and a new layout from the RTL) against the RTL, the cases and the sign-off
command's mutant draw. Each row gives the failing case, its severity, the
fix and the test or run that covers it. The bench runs are named as in
``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At full rate a two-entry guide skid takes a beat that then waits 63
       cycles, and a two-line guide store used as a queue lets beats wait far
       longer. Both break the 96-cycle bound.
     - high
     - ``guide_tready`` is a register driven by the admission schedule. A beat
       is accepted only when its pixel 0 will issue three cycles later with
       its rows complete and room for its results.
     - runs ``workload`` and ``bursty`` (``latency_cycles``)
   * - R2
     - Copying the tables at a start of frame drains the pipeline, and the
       start-of-frame beat waits up to 117 cycles.
     - high
     - Two table banks. Each pixel carries its bank bit, and the bank switches
       when the start-of-frame beat issues.
     - run ``packets``, latency across frame boundaries in ``workload``
   * - R3
     - Beat 0 of a line takes sites A and C from the end of the previous
       line, so columns 0 to 3 of every line are wrong.
     - medium
     - On beat 0 the cost words and guide samples of A and C are those of B
       and D.
     - run ``edges``, and every run compares every column
   * - R4
     - A synchronous reset does not reach registers behind closed clock gates,
       so old tables and stalled results survive a reset.
     - medium
     - Every gated group with a reset value has the reset in its clock-gate
       enable.
     - run ``reset_guide`` (stalled output, non-default table, then a frame
       without a packet)
   * - R5
     - The registered ready is still 1 at the first edge of reset, and gating
       it with ``rst_n`` leaves 17 ps for a path across the die.
     - medium
     - The ready and ``depth_tvalid`` registers take ``rst_n`` directly, and a
       registered copy resets the logic. The minimum reset is 4 cycles.
     - runs ``reset_cost`` and ``reset_guide`` with the handshake assertion
   * - R6
     - The plan's 740 ps logic budget per stage misses setup by about 40 ps
       once derate and the scan flop's clock-to-QN are counted.
     - medium
     - The specification derives 675 to 690 ps and splits each lane stage
       into either the multiplies or the sum.
     - trial placement at SS, recorded in ``runs/``
   * - R7
     - ``cells = 100000`` allows 150,000 synthesized cells against an
       estimate of 50,000.
     - medium
     - None to the bound, which is locked. ``LANES`` and the planned size are
       set from the first synthesis.
     - first synthesis, recorded in ``runs/``
   * - R8
     - Guide RAMs at the middle of the west edge leave 10.6 um of channel
       where 12.3 um is needed.
     - low
     - Guide and site RAMs go on the west edge below 65 um, cost RAM 0 flush
       with the west and north edges.
     - floorplan check in CI, no overflow at global route
   * - R9
     - With 8-line frames the next frame's packet replaces the pending one.
     - low
     - Frames have at least 12 lines, and a shorter frame sets bit 2.
     - runs ``packets`` (12-line frames) and ``err_guide`` (8-line frame)
   * - R10
     - The plan claimed that every site lies above or left of its pixel, and
       a matcher and ISP fed in step deadlock.
     - medium
     - The specification states the grid phase, and the integration notes
       state that the guide trails the matcher by four lines plus its
       latency.
     - run ``bursty`` starts the guide before cost row 0 is complete
   * - R11
     - ``depth_tlast`` and ``depth_tuser`` are unknown after reset.
     - low
     - Both are 0 whenever ``depth_tvalid`` is 0.
     - bench assertion in every run, and the four-state reset simulation
       (``make four-state``)
   * - C1
     - A reset in mid-traffic with the matcher a frame ahead pairs every later
       guide frame with the next frame's costs, and no error shows it.
     - medium
     - Frames carry no number, so the block cannot detect it. The integration
       notes require both sources to restart with the same frame, and the
       block drops data beats before each port's first start of frame.
     - runs ``reset_cost`` and ``reset_guide`` restart both sources
   * - C2
     - After one packet, a frame without its own packet switches back to the
       reset defaults.
     - medium
     - The bank switches only when a complete packet is pending.
     - run ``packets`` (frames without a packet keep the tables)
   * - C3
     - An output stall loses the pixels in flight, and a receiver that waits
       for ``depth_tvalid`` before raising ready hangs the block.
     - high
     - Admission reserves a place in the 16-entry result queue for every
       pixel in flight, so nothing inside the pipeline stalls.
     - run ``backpressure`` (100-cycle stall, receiver that waits for valid)
   * - C4
     - Normalized weights can sum to 257/256, so a cost of 255 at all four
       sites blends to 1024 and wraps to the minimum.
     - medium
     - The blend saturates at 1023 (255.75).
     - run ``edges`` (directed saturation case)
   * - C5
     - A guide frame longer than its cost frame stalls both ports with no
       error.
     - medium
     - Heights are multiples of 4. A guide line that meets a start-of-frame
       row sets bit 2, and guide beats are dropped until the next start of
       frame.
     - run ``err_guide``
   * - L1
     - The partial blockage at the notch's inside corner, a square centred on
       the corner, reaches 14.5 um into the notch that is kept for the
       matcher's cost SRAM.
     - medium
     - The blockage is cut to the L core as two rectangles, and the floorplan
       check refuses any shape inside the notch but its own keep-outs.
     - run F2, ``make check-floorplan-bad``
   * - L2
     - Cost RAM 2 flush with the south edge leaves four rows between its halo
       and the notch, cut off from the rest of the core.
     - low
     - Cost RAM 2 stands 1.3 um above the south edge, so that its halo meets
       the notch.
     - run F2, ``make check-floorplan``
   * - L3
     - The tree builder leaves the last buffers of a gated net with about 100
       registers at H-tree branch points, and those that fall in a cost RAM
       are legalized up to 100 um from their registers. The clock-pin slew at
       TT then exceeds 60 ps.
     - high
     - After the tree, each leaf buffer moves to the middle of its registers.
     - runs C3 and S5
   * - L4
     - The cost skid's capture registers, which take the cost port, are
       clocked up to 48.6 ps ahead of the register mean at SS, against 44.45
       ps.
     - high
     - After the tree, a delay buffer goes in front of each leaf whose port
       registers arrive over 20 ps early if it launches to an output port,
       over 35 ps early if it only captures input ports (from trial H4 on).
     - runs C3, S5 and H4
   * - L5
     - The chains are stitched by position before the tree, so a chain keeps
       crossing between leaves whose arrivals differ. A hop between leaves
       then needs hold padding in shift mode at FF: 4,306 of the 6,164 hops
       crossed leaves and 4,425 hold buffers stood on scan hops (run R8).
     - medium
     - After the tree, the chains are stitched again leaf by leaf, balanced
       to within one flop, each from its own scan input to its own scan
       output; the clock-tree stage counts the chains' ends as port
       registers.
     - ``make hold-report`` (hop counts), ``make scan-shift``, trials H1 to
       H4
   * - L6
     - No tree buffer within 40 um of the cost RAMs arrives ahead of the
       register mean, so their clocks came 5 to 21 ps after it and about
       2,000 hold buffers padded their inputs against the 50 ps SRAM hold
       (run R8).
     - medium
     - Such an SRAM gets a clock buffer of its own beside the macro, fed
       from an earlier tree buffer within 150 um that feeds no register, so
       that its pin arrives about 60 ps before the mean at SS.
     - ``make hold-report``, trial H3
   * - L7
     - A leaf buffer placed in the middle of its registers still drives
       outliers over a long wire: two weight-unit registers 80 um from their
       leaf read 63.7 ps of clock-pin slew at TT against 60 (run R10).
     - high
     - After the tree, the registers more than 40 um from their leaf buffer
       move to a copy of it in their own middle, fed from the same net.
     - run R11 (sign-off's clocks check)
   * - L8
     - A logic fix found after the base layers are fixed needs a new
       placement, tree and route, because the block carries no spare cells.
     - medium
     - After global placement, 25 clusters of spare gates and flops are
       placed so that every register lies within 25 um of one, with their
       inputs tied low, outputs open and the cells kept from repair. A fix
       then rewires spares in metal alone.
     - ``make spare-report`` on the final databases of the release run
       (kinds, clusters, the largest distance from a register to a cluster),
       ``make spare-report-bad``
   * - L9
     - The leaf split after the tree skipped every leaf with a sink other
       than a register, so a dummy load of the tree builder kept two
       weight-unit registers 62 um from their leaf: 60.09 ps of clock-pin
       slew at TT against 60 (run R13).
     - high
     - Dummy loads (``clkload*``, output open) stay on their leaf and no
       longer stop the split.
     - trial X6, run R17 (sign-off's clocks check, 40.4 ps)
   * - L10
     - The ECO's setup repair times a net that it creates with no wire, so a
       cloned buffer legalized 41 um from the register that drives it cost
       49 ps on the lane products once every net was routed again (run R15).
     - high
     - The ECO's setup repair changes cells only: Vt swaps, sizing and pin
       swaps.
     - trial X7, run R17 (sign-off's slack check)
   * - T1
     - A configuration packet whose temperature was left at 0 makes every
       p(d) 32768, so every later frame reads disparity 15.5 with variance
       85.25 at every pixel. The depth of every later frame is blank, and no
       error bit shows it.
     - high
     - Release 1.3 fails a packet with temperature 0 like a packet of the
       wrong length. Bit 1 is set, the packet is dropped and the pending flag
       clears. The change is a metal-only ECO on release 1.2's base layers,
       which rewires spare cells on M1 to M4 and adds, moves or resizes no
       cell.
     - run ``err_config`` of the patched copy (a temperature-0 packet before
       a frame, one followed by a good packet, and one after a good packet in
       the same gap between frames), sign-off's equivalence of the patched
       netlist with the patched RTL on ``dru-meco``, and its ``[frozen]``
       check of the base layers
   * - E1
     - A temperature-0 packet sent after a good packet has become pending
       can only arrive between rows 0 and 1. Whether it clears the good
       packet or follows the bank switch depends on when the start-of-frame
       guide beat issues, so the case generator stops with "results depend on
       timing" and no bench runs on the patched copy.
     - high
     - The test sends a good packet and then a temperature-0 packet in the
       same gap between frames. The second overwrites the bank of the first
       and fails, so the frame keeps the current bank under any schedule.
     - the segment of that case in run ``err_config``, each case in a segment
       of its own after a reset
   * - E2
     - The spare stage marks the tie nets ``dont_touch`` along with the
       spares. A pin cannot leave a ``dont_touch`` net, so the patch stops at
       the first spare input that it takes off a tie.
     - high
     - The patch clears the flag on the spares that it uses and on the tie
       nets that it edits, and sets it again afterwards.
     - the patch stage's report of the nets that it changed
   * - E3
     - The plain incremental route moves neighbouring wires and clock trunks
       whatever their wire type, and extraction in an editing session
       rewrites every routed wire (run record E3). More nets are routed again
       than the patch touches and the upper layers change, so ``[frozen]``
       and its goals fail. A net that gains a pin is routed whole, so a source
       net with wires on M5 changes M5.
     - high
     - Every other net is held as special wiring in a scratch session read
       from the DEF, and parasitics are read from SPEF. The new logic takes
       its inputs from nets that lie on M1 to M4. The goal on
       ``nets_rerouted`` counts the tie nets and every net whose pins change.
     - ``[frozen]`` of ``dru-meco`` with the upper layers listed, and its
       figures in the run record
   * - E4
     - With only the design and bench groups run on the patched copy, the
       new temperature-0 test and its mutant are judged only by the release
       run, which takes hours. On a clean checkout the copy's cases also need
       the generator's NumPy, which CI does not install.
     - medium
     - CI builds the patched copy and its cases and runs lock, design, bench,
       coverage and mutants on it. It either installs what the generator
       needs or uses committed cases with their generator.
     - CI's log on a clean checkout, with its time against the 20-minute aim
   * - E5
     - A test of the patch stage with bad input is a test of a build script,
       which the requirements leave out of scope, and it would need the
       routed base, which CI never builds.
     - medium
     - None. The test is dropped, and the stage stops with a plain error that
       names the spare kind and cluster that it lacks.
     - the stage's own error, nothing more
   * - F1
     - The release commit still lists the ``dru-meco`` routing, DRC and
       record items as pending. A pending row under which nothing fails is
       itself a failed item, and the record row always is under ``--record``,
       so a clean run ends in SIGNOFF FAIL and the release bars fail too.
     - high
     - The three rows are removed in the release commit itself, and a row
       comes back only for what the release run fails.
     - the release run's verdict and ``signoff run --release`` on its
       databases
   * - F2
     - On M2 and M3, 18 nm wires lie 18 nm apart. A keep-out over the 20 nm
       corner region of every held line end overlaps the next track, and the
       router keeps its spacing from a keep-out, so the next track on each
       side is shut at every held line end: the doubled spacing of trial M5
       again, over the pins of the nets that are routed whole.
     - high
     - No blanket keep-out. Where the router holds no corner spacing against
       special wires, only each marker's own box is blocked, on its layer,
       and every pin of the patch's nets and its access via stays open.
     - sign-off's routing check on the spliced database, with no marker and
       no unrouted net
   * - F3
     - A bare ``drt::check_drc`` in the routing session sees every held wire
       as special, while sign-off's routing check runs the checker with fixed
       wires included and leaves out false markers at its tiles' edges. A
       route judged by the bare checker either misses the corner against a
       held wire or is routed again for false markers.
     - high
     - Each trial is judged by sign-off's own routing list on the spliced
       database. The rounds are settled in scratch folders, and the final
       boxes are committed as data with the script that made them, so that
       the release run routes once.
     - the run record's comparison of one marker's shapes in both sessions,
       and the routing check of the final patch
   * - F4
     - Rerouting the neighbours that the markers name and raising the bound
       on ``nets_rerouted`` from 50 to 50 plus k lets any k nets change, since
       the figure counts nets and M1 to M4 are not frozen; the neighbours
       also meet the same unchecked corners.
     - medium
     - No such fallback. The goal stays at the patch's 50 nets; if the third
       attempt leaves markers, they are listed with their cause and release
       1.3 is not named.
     - ``[frozen]``'s figures of the release run
   * - F5
     - One trial of the patch chain with sign-off's routing and DRC checks
       takes about an hour. With the diagnosis and two rounds the fix is
       ready near the fourth hour of a session, and the release run of about
       two and a half hours, its bars and CI then overrun the session.
     - medium
     - The release run starts by the fourth hour of a session at the latest,
       with nothing heavy beside it; otherwise the fix and its records land
       and the release run is left for the next session.
     - the release run's record, with its start and end times
   * - F6
     - On a machine that runs the flow at half R17's speed (record M6 to M8:
       3 h 19 min to the Vt-recovery ECO, against 83 min), the 22 steps of
       ``make signoff`` take about six and a half hours and the release bars
       about 40 minutes more: a release run started late in a working day,
       or beside other heavy work, does not end within it.
     - high
     - The release commit holds only the removal of the last pending row, and
       the release run starts within the first quarter hour of a working
       day, in a fresh clone with an empty build folder, with nothing heavy
       beside it; the records are written while it runs. If the bars cannot end by
       the sixth hour, the run's record lands and the bars follow on the next
       working day on the same build folder.
     - the release run's record, with its start and end times by step
   * - F7
     - Nothing shows that the release run's route is trial M8's. M8's clean
       routing list and picture carry over to the release only if the
       release run's patched and routed database is M8's.
     - medium
     - The record gives the release run's DEF checksums of the base (against
       R17's) and of the patched, routed database (against M8's). If the
       latter differs, only the release run's own lists count, and the
       picture is drawn again from its database.
     - ``make meco-base-check`` and the patched DEF's checksum in the release
       run's record
   * - G1
     - A hold for a fixed number of cycles after each bank switch rests on
       the pipeline's length, which differs between 4 and 8 lanes and must
       be derived again whenever a stage changes.
     - high
     - ``dru_config`` counts, for each bank, the pixels between issue and
       their temperature read, and the hold lasts while the bank that a new
       packet would write has any. The count is exact at either lane count.
     - ``err_config_10`` to ``12``, ``backpressure_2`` and ``make
       sim-lanes8``, all of which fail on the RTL without the hold
   * - G2
     - The packet's first beat leaves the skid in the cycle of the switch
       itself. A hold that looks at the bank current before the switch lets
       that beat into the bank that is being left.
     - high
     - The hold reads the count of the bank that is not current after any
       switch in that cycle (``bank_after_switch``), as the packet decoder
       does to choose the bank.
     - ``err_config_10``, in which the late packet leaves the skid with the
       switch, and ``mutant_no_bank_hold.patch`` in ``make case-mutants``
   * - G3
     - Every legal frame issues a multiple of 32 pixels, so a count that
       takes the wrong number off for each pixel still returns to 0 at every
       frame's end. The draw's mutant 9 (the temperature read inverted) then
       survives the cases.
     - medium
     - A case whose frame in error issues a beat count that is not a
       multiple of 4, followed by a packet into that frame's bank.
     - ``err_config_13`` and ``mutant_read_inverted.patch`` in ``make
       case-mutants``; the draw of CI's sign-off of the sources
   * - G4
     - The scan-shift step takes the closed design's newest database when
       the one it is given is missing, so the step passes for an ECO or
       patch database that was never written.
     - medium
     - A named database that does not exist fails the step. The newest
       database is taken only when none is named.
     - ``make scan-shift-missing`` in CI
   * - G5
     - The metal-only patch of release 1.3 no longer applies once its change
       is in ``rtl/``, so ``make signoff`` and CI would fail on it.
     - medium
     - The patch's make files leave the ``Makefile`` and CI, and stay in the
       tree to run at commit e6229eb. ``make signoff`` again has 14 steps.
     - the release run of release 1.4
