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
before anything reads it.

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
       (``rtl/dru_linebuf.sv`` line 505)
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
       (``rtl/dru_config.sv`` line 84)
     - The design already clears the flag on the first beat of a packet and on
       any beat that breaks a rule. The other configuration beats are the
       second and third beats of an open packet and the beats of a bad packet
       that are skipped up to its ``cost_tlast``. The flag is set only by the
       data beat that follows a complete packet, and that beat closes the
       packet, so while a packet is open or being skipped the flag is already
       0.
   * - control 101
     - ``u_linebuf.read_pending`` stays 1 after reset (``rtl/dru_linebuf.sv``
       line 306)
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
       338)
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

Release 1.3
-----------

Release 1.3 fails a configuration packet whose temperature is 0, as the
specification's section Configuration states. The release 1.2 sources and the
cases in ``tests/cases`` stay as they are. ``make meco-copy`` copies ``rtl/``,
``model/`` and the ``Makefile`` to ``build/meco`` and applies the patches in
``eco/`` to the RTL, the model and the case generator. ``make meco-cases``
then runs the copy's own ``make cases``, which writes the copy's cases to
``build/meco/tests/cases``. The targets below run on the copy. CI runs the
last three, since the sign-off of the sources runs the twelve bench runs
itself.

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
   * - ``make meco-sim``
     - the twelve bench runs on the copy's RTL, with
       ``+cases=build/meco/tests/cases``
   * - ``make meco-four-state``
     - the four-state reset simulation on the copy's RTL
   * - ``make meco-signoff-ci``
     - ``signoff run signoff/dru_meco.toml`` with the lock, design, bench,
       coverage and mutants groups, whose design file ``eco/design.json``
       names the copy's RTL, model and cases
   * - ``make meco-zero-mutant``
     - run ``err_config`` on a second copy with a deliberate bug, described
       below

The block checks the temperature register of the packet's bank while a
complete packet waits for its start of frame, so the start of frame then
leaves the packet unused. The packet state machine is that of release 1.2.

The copy's ``err_config`` run has three more segments, each after its own
reset. A failing packet's temperature is 0, so its bank would give every pixel
disparity 15.5 if it were used. The good packet carries the steep table and
temperature 20, so a frame that kept the default bank would differ from the
model too.

.. list-table::
   :header-rows: 1

   * - Segment
     - Packets before the frame
     - Expected outcome
   * - ``err_config_7``
     - a temperature-0 packet
     - bit 1 of ``status_err`` is set, and the frame keeps the default bank
   * - ``err_config_8``
     - a temperature-0 packet, then a good packet
     - the good packet switches at the frame's start, and bit 1 stays set
   * - ``err_config_9``
     - a good packet, then a temperature-0 packet
     - the second packet overwrites the bank of the first and fails, so the
       frame keeps the default bank and bit 1 is set

In ``err_config_9`` both packets arrive in the same gap between frames, so the
outcome does not depend on when the start-of-frame guide beat issues. A
temperature-0 packet sent after a good packet has become pending would, and
the generator stops on such a case with "results depend on timing".

Two packets of the release 1.2 cases had a temperature of 0. The ``tables``
run sends its notch table with temperature 1, the smallest that a packet may
carry, so the run still covers the flattest softmax. In the first part of
``err_config`` a packet with the zero table is replaced by a packet of four
beats. Under the new rule a temperature of 0 would fail that packet by itself,
so the replacement would no longer start from a complete packet. The copy
gives it temperature 1. The frame after it keeps the current bank under either
rule, and its results are the same as in release 1.2. Every other packet in
the cases already has a temperature of 1 or more.

Zero-test mutant
~~~~~~~~~~~~~~~~

``eco/zero_mutant.patch`` holds the copy's new zero test of the temperature at
0, so that a temperature-0 packet completes as in release 1.2.
``make meco-zero-mutant`` applies it to a second copy in ``build/meco-zero``,
runs ``err_config`` on the copy's cases and passes only if the run fails and
its first error lies in one of the three new segments. Segments 1 to 6 pass,
and the first pixel of ``err_config_7`` reads disparity 15.5 and variance
85.25::

   ERROR [err_config, cycle 594185] err_config_7 result 0 (frame 0 line 0 x 0):
   expected data 003411c0 last 0 user 1, got data 15507c00 last 0 user 1

The release 1.2 RTL fails the copy's ``err_config`` with the same line.

Mutants of the copy
~~~~~~~~~~~~~~~~~~~

The draw on the copy took no mutant from the new check. Its survivors are
all 15, all 17, control 90, control 98 and control 101, at the same lines as
in release 1.2, and the reasons given above hold for them.

The rule adds no register, and the only value that it leaves unread is one
that release 1.2 already left unread. A temperature-0 beat still writes the
temperature register of its bank, but that bank becomes current only after a
good packet has written the register again, as after a packet that fails on
its length.

A mutant that sticks one bit of the temperature at 0 inside the zero test
fails only a packet whose temperature is exactly that power of two. The only
powers of two among the temperatures of the good packets in the cases are 1, 8
and 16, so such a mutant on bit 1, 2, 5, 6 or 7 would survive if a draw took
it.
