JUNEDA-DRU test plan
====================

The testbench ``dru_tb`` drives the cost and guide ports of one ``dru`` from a
case that the reference model has generated, and compares every result word,
with its ``depth_tlast`` and ``depth_tuser``, against the model's. The cases
are in ``tests/cases`` and ``make cases`` regenerates them. The model checks
each case under an eager and a lazy schedule and refuses one whose results
depend on timing, so the bench may vary the port timing freely.

You run every run with ``make sim``, or one with ``make sim TEST=name``. The
same twelve runs, the most that the sign-off command accepts, are listed in
``design.json`` and ``tb/sim.mk``. Together they take about 20 seconds.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it exercises
   * - ``workload``
     - three 16-line frames at full rate with a ready output. It reports
       ``cycles_per_pixel``, ``lanes`` and ``latency_cycles``
   * - ``packets``
     - a packet before some frames, frames without a packet that keep the
       tables, 12-line frames
   * - ``edges``
     - costs and luma that differ strongly between the left and right image
       edges, and the blend's saturation at 1023
   * - ``reset_cost``
     - a reset of 4 cycles during a cost transfer once three rows are in, a
       new case offered in the first cycle after it, then eight more resets
       that step through every cycle of a beat's pixel issue
   * - ``reset_guide``
     - a reset during a guide transfer with the output stalled and a
       non-default table, then a frame without a packet, and eight more
       resets as above
   * - ``bursty``
     - a bursty matcher and ISP, with the guide stream offered before cost
       row 0 is complete
   * - ``backpressure``
     - a random output ready, a 100-cycle stall and a receiver that waits for
       ``depth_tvalid`` before raising ready
   * - ``err_cost``, ``err_config``, ``err_guide``
     - each framing and configuration error, the later ones in short segments
       after a reset so that no sticky bit hides another
   * - ``tables``
     - a zero and a notch table, temperatures 0 and 255, and pixels whose
       normalized weights lie on a rounding boundary
   * - ``random``
     - random scenes, tables, temperatures, gaps and output stalls

Checks in every run
-------------------

Besides the result words, every run checks these rules of the interface at
every edge:

* no transfer on any port from the first edge that samples ``rst_n`` low until
  the ready registers rise again,
* no unknown value on a control output,
* ``depth_tlast`` and ``depth_tuser`` at 0 while ``depth_tvalid`` is 0,
* a result held unchanged while ``depth_tready`` is 0,
* ``guide_tready`` never 1 in two cycles running,
* a guide beat never accepted before the cost rows of its line group are
  complete,
* ``status_err`` at 0 after reset, never falling without reset, and equal to
  the case's expected bits at the end,
* no result after the last expected one, and no stall of 8000 cycles.

SRAM models
-----------

The bench models of the three macros return the addressed word only in the
cycle after a read. In every other cycle, writes included, the read data is
replaced by noise. The specification allows read data to be used only in the
cycle after its read, so logic that captures it later fails at once, whatever
the delay. A model that only inverted the data would pass a capture that is an
even number of cycles late.

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic. The draw is fixed. The mutants below survive because no
sequence at the ports that the specification allows can tell them from the
design. Each changes the next value of one register, and the reason given
shows that the changed case never arises, or that its effect is cleared
before anything reads it. Mutant all 9, the temperature read of the bank
hold inverted, is caught only by ``err_config_13`` (section Configuration
segments).

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Mutant
     - Change
     - Why it cannot be seen
   * - all 15
     - ``u_weight.index_valid`` is not reset (``rtl/dru_weight.sv`` line 413)
     - In reset the mutant's ``index_valid`` copies ``input_valid``, which the
       first reset edge clears, so it is 0 from the second reset edge on. In
       the one cycle in which it may be 1, reset holds ``range_valid`` at 0,
       and the only other effect is a load of the range-stage data registers.
       The product stage loads only on ``range_valid``, so those registers
       are overwritten by the next pixel before anything reads them. Any
       reset of two cycles or more therefore hides the mutant. ``rst_n`` must
       stay low for at least 4 cycles, which holds the internal reset for 4,
       so only an ``rst_n`` pulse of one cycle, which the specification does
       not allow, would show it.
   * - control 90
     - ``u_regress.partial_valid`` is not reset (``rtl/dru_regress.sv`` line
       352)
     - The same argument one stage down. ``round_valid`` is cleared at the
       first reset edge, ``square_valid`` is held at 0, and the square-stage
       data registers that the mutant loads are written into the result queue
       only on ``square_valid``, which a new pixel raises after reloading
       them.
   * - all 17
     - ``u_linebuf.frame_started`` is set by a start-of-frame beat that waits
       in the first stage, not only by one that goes on
       (``rtl/dru_linebuf.sv`` line 507)
     - Once a frame is open, ``frame_started`` is already 1 and stays 1 until
       reset, so only a beat that arrives with no frame open matters. Such a
       beat is admitted only when the row in the next slot is complete. The
       first row kept after reset starts with start of frame, because rows
       before the port's first start of frame are dropped. It stays in that
       slot, because a slot is freed only by the guide beats of an open frame
       or by a start-of-frame beat that finds a row without start of frame.
       So a start-of-frame beat with no frame open always finds its row
       complete and goes on at once.
   * - control 98
     - a configuration beat outside a row always clears the pending flag
       (``rtl/dru_config.sv`` line 121)
     - The design already clears the flag on the first beat of a packet and on
       any beat that breaks a rule. The other configuration beats are the
       second and third beats of an open packet and the beats of a bad packet
       that are skipped up to its ``cost_tlast``. The flag is set only by the
       data beat that follows a complete packet, and that beat closes the
       packet, so while a packet is open or being skipped the flag is already
       0.
   * - control 101
     - ``u_linebuf.read_pending`` stays 1 after reset (``rtl/dru_linebuf.sv``
       line 308)
     - The cost macros are then read in every cycle once a beat's read delay
       has run out, not only in that cycle. The scheduled read still takes
       place, and the extra ones use the same address and slots, which stay
       in place until the next beat is admitted. A write to the same macro
       takes precedence. The blend captures only the word of the scheduled
       read, so only the macros' pins in otherwise idle cycles change. The
       sign-off command sets such a mutant aside when its analysis finishes
       within its time limit, and otherwise reports it as a survivor.
   * - all 34
     - ``beat_slot_b == slot`` is stuck at 1 in
       ``u_linebuf.g_cost_ram[0].read_here`` (``rtl/dru_linebuf.sv`` line
       340)
     - Cost macro 0 is then read at every read request, also when neither of
       the beat's slots B and D is 0. The same request loads
       ``read_select_b`` and ``read_select_d`` with those slots, and with
       ``scan_en`` at 0 they keep them until the next beat's request. In the
       cycle after the extra read, which is the only cycle in which the SRAM
       models return its word, neither select points at macro 0, so the
       blend captures the words of the beat's own slots as in the design. A
       beat that uses slot 0 reads it in its own request. When slot 0 is
       filling, the write takes place as in the design, because the address
       and the write pin follow ``write_here`` alone. As for control 101, only
       the pins of macro 0 in otherwise idle cycles change.

Control mutant 106, in which the reset of ``u_linebuf.read_delay`` is
inverted, reads the cost words 14 cycles early, so the blend captures them 15
cycles after the read. The SRAM models above catch it in every run at the
first result.

Configuration segments
----------------------

The last segments of ``err_config`` test two rules of the specification's
section Configuration: a packet whose temperature is 0 fails, and a packet
never changes the tables of a pixel already issued. Each segment follows its
own reset. A failing packet's temperature is 0, so its bank would give every
pixel disparity 15.5 if it were used. The good packet of segments 7 to 9
carries the steep table and temperature 20, so a frame that kept the default
bank would differ from the model too.

.. list-table::
   :header-rows: 1

   * - Segment
     - Stream
     - Expected outcome
   * - ``err_config_7``
     - a temperature-0 packet, then a frame
     - bit 1 of ``status_err`` is set, and the frame keeps the default bank
   * - ``err_config_8``
     - a temperature-0 packet, then a good packet, then a frame
     - the good packet switches at the frame's start, and bit 1 stays set
   * - ``err_config_9``
     - a good packet, then a temperature-0 packet, then a frame
     - the second packet overwrites the bank of the first and fails, so the
       frame keeps the default bank and bit 1 is set
   * - ``err_config_10``
     - packet P0 (temperature 1) and frame F0 of 4 rows and 16 lines, packet
       P1 equal to P0 and frame F1 of one row and 4 lines, then packet P2
       (temperature 255) and a frame like F1
     - P2 waits until F0's last pixels have read their tables, so every pixel
       of F0 uses P0's tables, and bit 2 is set for the short frames
   * - ``err_config_11``
     - as ``err_config_10`` with P2's temperature 0
     - as ``err_config_10``, and bit 1 is set
   * - ``err_config_12``
     - P0, F0 and P1 as above, then a legal frame F1 of 3 rows and 12 lines
       with P2 (temperature 255) right after its first row
     - every pixel of F0 uses P0's tables, and bit 1 is set because no row
       with start of frame follows P2
   * - ``err_config_13``
     - a frame of 12 lines whose last line has 255 beats, a packet and a
       legal frame, then a second packet and a legal frame
     - the frame in error issues all its 3,071 beats and bit 2 is set. The
       second packet writes that frame's bank once its pixels have drained,
       and the last frame uses it

In ``err_config_9`` both packets arrive in the same gap between frames, so the
outcome does not depend on when the start-of-frame guide beat issues. A
temperature-0 packet sent after a good packet has become pending would, and
the generator stops on such a case with "results depend on timing".

In segments 10 to 12, with both streams at full rate, P2 waits for the row
slot that F1's start-of-frame beat frees, so without the hold it would enter
with F1's bank switch while F0's last pixels are in the pipeline. F0 reads
temperature 1 and P2 255 or 0, so a P2 written into F0's bank shows in F0's
last three results, pixels (15,1021) to (15,1023). F0 has 4 rows, because
with 3 rows as the first frame after reset P1 could overtake F0's start and
the case would depend on timing. P1 repeats P0's tables, so that F1 reads the
same tables whether or not P2 replaces P1. The ``backpressure`` run repeats
the stream of ``err_config_10`` as its second segment ``backpressure_2``,
under its result-port stalls.

The ``tables`` run sends its notch table with temperature 1, the smallest
that a packet may carry, so the run still covers the flattest softmax. In the
first part of ``err_config`` a packet with the zero table and temperature 1
is replaced by a packet of four beats, so the replacement starts from a
complete packet.

Deliberate bugs
~~~~~~~~~~~~~~~

``make case-mutants``, a step of CI, applies each patch below to a copy of
``rtl/`` in ``build/case-mutants``, runs ``err_config`` and passes only if the
run fails and the case loaded at its first error is one of the segments
written for that rule.

.. list-table::
   :header-rows: 1

   * - Patch in ``tests/cases``
     - Bug
     - First error
   * - ``mutant_zero_test.patch``
     - the zero test of the temperature held at 0, so a temperature-0 packet
       completes
     - ``err_config_7`` result 0 reads ``15507c00`` (disparity 15.5, variance
       85.25)
   * - ``mutant_no_bank_hold.patch``
     - ``packet_hold`` tied to 0
     - ``err_config_10`` result 16381, pixel (15,1021), reads ``00005800``
   * - ``mutant_read_inverted.patch``
     - the temperature read flagged on every blend cycle of a pixel but the
       last, so each pixel takes 7 instead of 1 off its bank's count
     - ``err_config_13`` stalls: the watchdog sees no transfer for 8,000
       cycles with the second packet held

A full frame issues a multiple of 32 pixels, so after a legal frame the third
bug brings the count back to 0 and only releases the hold one cycle early.
No result shows that, because a packet's temperature comes two beats after
its first beat. A frame whose beat count is not a multiple of 4 leaves the
count off 0, and ``err_config_13`` provides one.

The RTL before the hold failed ``err_config`` with the same line as the
second patch, and ``backpressure`` at the same pixel of ``backpressure_2``.

A mutant that sticks one bit of the temperature at 0 inside the zero test
fails only a packet whose temperature is exactly that power of two. The only
powers of two among the temperatures of the good packets in the cases are 1,
8 and 16, so such a mutant on bit 1, 2, 5, 6 or 7 would survive if a draw
took it. A mutant that sticks ``cost_user[1]`` at 1 in the hold would also
stop data rows for a few tens of cycles after a bank switch. No result or
status bit changes then, and the bench does not check the cycle of
``cost_tready``, so such a mutant would survive too.
