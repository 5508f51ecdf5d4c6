JUNEDA-DRU specification
========================

JUNEDA-DRU turns the stereo matcher's quarter-resolution cost volume into a
full-resolution disparity and variance map. Each output pixel blends the cost
vectors of its four nearest low-resolution sites with edge-aware weights taken
from the full-resolution luma, turns the blended vector into a probability with
a base-2 softmax, and regresses its mean and variance. The block has one clock,
one synchronous reset and one flat ASAP7 macro with an L-shaped outline.

This document fixes every width, rounding rule and ordering rule. The ports,
the configuration packet and the error register are listed in the document
titled JUNEDA-DRU interface, and the system-level rules that the matcher and
the ISP must keep are in the document titled JUNEDA-DRU integration notes. The
reference model in ``model/dru_model.py`` computes exactly what this document
says, and the testbench compares every result with it.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``LANES``
     - 4 (8 accepted)
     - blend and softmax lanes, candidates handled per cycle
   * - P
     - 32 / ``LANES``
     - cycles per output pixel, 8 at ``LANES`` = 4
   * - line width
     - 1024 pixels
     - 256 guide beats of four pixels, 256 low-resolution sites
   * - candidates
     - 32
     - disparities d = 0 to 31
   * - frame height
     - a multiple of 4, at least 12 lines
     - not told to the block; it follows the start-of-frame flags

Geometry
--------

A low-resolution site (k, j) covers full-resolution rows 4k to 4k+3 and
columns 4j to 4j+3. Its cost applies at the block's last pixel (4k+3, 4j+3),
which is also where its guide sample is taken.

Output pixel (y, x) has k = y >> 2, dy = y & 3, j = x >> 2 and dx = x & 3. It
blends the sites

* A = (k-1, j-1), B = (k-1, j), C = (k, j-1), D = (k, j),

with a site index below 0 replaced by 0. So line group k = 0 uses row 0 for
both A/B and C/D, and beat 0 of every line (j = 0) uses column 0 for both A/C
and B/D. The four pixels of a guide beat share k, j and dy and differ in dx,
so one beat needs the cost words of exactly the four sites above.

Guide samples
~~~~~~~~~~~~~

The range weight of a site compares the pixel's own luma g(y, x) with a guide
sample of that site:

.. list-table::
   :header-rows: 1

   * - Site
     - Sample for k >= 1
     - Sample for k = 0
   * - A
     - g(4k-1, 4j-1), from the site memory
     - the sample of C
   * - B
     - g(4k-1, 4j+3), from the site memory
     - the sample of D
   * - C
     - g(y, 4j-1), pixel 3 of the previous beat on the same line
     - same
   * - D
     - g(y, 4j+3), pixel 3 of the pixel's own beat
     - same

On beat 0 of a line the samples of A and C are those of B and D. Every sample
that a pixel needs has arrived with its own guide beat or on an earlier line.
The samples of C and D become the sites' own values only on line 4k+3, where
they are stored in the site memory for the next line group. This costs some
accuracy on lines 4k to 4k+2 and keeps the latency bound, since a centred grid
would need guide samples from four lines ahead.

Arithmetic
----------

In this section rhu(v, n) means v rounded half-up by n bits, that is
(v + 2^(n-1)) >> n for n >= 1 and v for n = 0. Every quantity is an unsigned
integer of the stated width. The reference model uses exactly these steps.

Spatial weights
~~~~~~~~~~~~~~~

In sixteenths, with sums of 16 for every (dy, dx):

.. list-table::
   :header-rows: 1

   * - Site
     - Spatial weight s (0 to 16)
   * - A
     - (3 - dy)(3 - dx)
   * - B
     - (3 - dy)(dx + 1)
   * - C
     - (dy + 1)(3 - dx)
   * - D
     - (dy + 1)(dx + 1)

Range weights and weight sum
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each site with guide sample g_s (10 bits):

* index = abs(g(y, x) - g_s) >> 4, 6 bits (it is never above 63),
* r = R[index], with R the 64-entry range table of the pixel's bank (8 bits),
* w = s x r, 12 bits (at most 4080),
* W = w_A + w_B + w_C + w_D, 12 bits (at most 4080, since the s sum to 16).

If W is 0, the spatial weights are used alone: w = s for each site and W = 16.

Normalization
~~~~~~~~~~~~~

* reciprocal q = rhu(floor(2^23 / W), 1), the half-up rounded value of
  2^22 / W, 23 bits (W = 1 gives 2^22),
* normalized weight n = rhu(w x q, 14), 9 bits with 8 fraction bits, at most
  256.

The four n do not always sum to exactly 256. Their sum can reach 258 (dy = dx
= 0 with range weights 55, 83, 201 and 189 gives 83, 42, 101 and 32), which is
why the blend saturates.

Blend
~~~~~

For each candidate d, with c_A(d) to c_D(d) the sites' 8-bit costs:

* b(d) = min(1023, rhu(n_A c_A(d) + n_B c_B(d) + n_C c_C(d) + n_D c_D(d), 6)).

b is an unsigned 8.2 value, 10 bits. The sum before rounding fits 19 bits.
Without the saturation a candidate that costs 255 at all four sites with
weights summing to 257/256 would give 1024 and wrap to the minimum.

Softmax
~~~~~~~

With T the 8-bit temperature of the pixel's bank (unsigned 4.4):

* m = min over d of b(d),
* e(d) = b(d) - m, 10 bits,
* x(d) = e(d) x T, 18 bits (unsigned 12.6),
* xi = x >> 6 and xf = x & 63,
* p(d) = rhu(E[xf], xi) for xi <= 16, and 0 for xi >= 17, 16 bits
  (unsigned 1.15), where E is the exponent table below,
* S0 = sum of p(d), 21 bits,
* S1 = sum of d x p(d), 24 bits,
* S2 = sum of d^2 x p(d), 29 bits.

E[f] = round half-up of 32768 x 2^(-f/64):

.. code-block:: text

   f  0..7 : 32768 32415 32066 31720 31379 31041 30706 30376
   f  8..15: 30048 29725 29405 29088 28774 28464 28158 27855
   f 16..23: 27554 27258 26964 26674 26386 26102 25821 25543
   f 24..31: 25268 24995 24726 24460 24196 23936 23678 23423
   f 32..39: 23170 22921 22674 22430 22188 21949 21713 21479
   f 40..47: 21247 21019 20792 20568 20347 20127 19911 19696
   f 48..55: 19484 19274 19066 18861 18658 18457 18258 18061
   f 56..63: 17867 17674 17484 17296 17109 16925 16743 16562

p(d) is 32768 at the minimum, so S0 is never below 32768 and the regression
has no division by zero. A temperature of 0 makes every p(d) 32768, so every
pixel gives a disparity of 15.5 and a variance of 85.25 whatever its costs.
A packet with a temperature of 0 fails (section Configuration), so the
temperature of a bank in use is never 0.

Regression
~~~~~~~~~~

* mean = rhu(floor(S1 x 2^12 / S0), 1), the half-up rounded value of
  S1 x 2^11 / S0, 16 bits (unsigned 5.11, at most 31 x 2^11),
* second moment q2 = rhu(floor(S2 x 2^13 / S0), 1), the half-up rounded value
  of S2 x 2^12 / S0, 22 bits (unsigned 10.12),
* squared mean m2 = rhu(mean x mean, 10), 22 bits (unsigned 10.12),
* variance = rhu(max(0, q2 - m2), 6), 16 bits (unsigned 10.6, at most
  961 x 2^6).

The result word is variance in bits 31 to 16 and mean in bits 15 to 0.

Default tables
~~~~~~~~~~~~~~

Reset loads both banks with R[i] = 255 - 4i for i = 0 to 63 and T = 16 (1.0).

Streams
-------

Cost stream
~~~~~~~~~~~

A cost beat carries one site's 32 costs, byte d being candidate d. A cost row is
256 data beats for sites j = 0 to 255, with ``cost_tlast`` on beat 255. The
first row of a frame has ``cost_tuser[0]`` on its first beat. Beats with
``cost_tuser[1]`` set are configuration beats. They never count as row beats
and are described under Configuration.

Rows are counted by beats. Every 256 data beats close a row whatever
``cost_tlast`` says, and a wrong ``cost_tlast`` only sets the cost framing
error. A data beat with start of frame always opens a new row. If it comes
inside a row, the partial row is dropped and the cost framing error is set.

Guide stream
~~~~~~~~~~~~

A guide beat carries four pixels, pixel n in bits 16n+9 to 16n, pixel 0 the
leftmost. A line is 256 beats with ``guide_tlast`` on beat 255, and the first
beat of a frame has ``guide_tuser``. Lines are counted by beats in the same way
as cost rows, and a beat with start of frame always opens line 0 of a new frame.

Result stream
~~~~~~~~~~~~~

One 32-bit result per pixel in raster order. ``depth_tlast`` marks x = 1023 and
``depth_tuser`` marks (0, 0) of a frame. Both are 0 whenever ``depth_tvalid``
is 0.

Order between the streams
~~~~~~~~~~~~~~~~~~~~~~~~~

Cost row k must be complete before guide line 4k can be processed, so the guide
stream trails the matcher. The block enforces this with ``guide_tready``, so
you may offer both streams at any time. The cost port stalls when all three
row slots are in use, and the guide port stalls until the rows that its next
line group needs are complete.

Configuration
-------------

A configuration packet is three cost beats with ``cost_tuser[1]`` set and
``cost_tlast`` on the third, sent between a frame's last cost row and the next
start of frame. Beats 0 and 1 carry R[0] to R[31] and R[32] to R[63], entry i
in byte i mod 32. Byte 0 of beat 2 is the temperature, and its other bytes are
ignored. The temperature must be 1 or more. A packet whose temperature is 0
fails like a packet of the wrong length, because it would blank the depth of
every later frame and nothing would show it. The block reads the temperature
register of the packet's bank while the complete packet waits for its start
of frame, so the start of frame does not make the packet pending. A packet
that follows in the same gap opens as usual.

There are two banks of range table and temperature. The bank in use is the
current bank. A packet is written into the other bank as it arrives and becomes
pending once it is complete and the next data row starts with start of frame.
When the start-of-frame guide beat of a frame is issued and a packet is
pending, the current bank switches and the pending flag clears. Otherwise the
frame keeps the current bank, so tables loaded once stay in force for every
later frame. Each pixel carries its bank bit down the pipeline, so frames
follow each other with no drain.

A packet's first beat clears the pending flag, since the packet overwrites the
bank that held the pending one, so a later packet that arrives before the
switch replaces the pending one. A packet ends at a configuration beat with
``cost_tlast`` or at the next data beat. A packet that fails a rule below sets
the configuration error and leaves the pending flag clear, and the bank it was
written into is not used until a good packet completes. A packet without
``cost_tlast`` on its third beat is flagged there, and its later beats are
ignored up to its ``cost_tlast``.

A packet beat outside a row waits in the cost skid while a pixel already
issued still reads the bank that the packet would write (the bank that is not
current after any switch in that cycle), until the softmax has read that
pixel's temperature. So a packet never changes the tables of a pixel already
issued. The next frame's packet follows the current frame's last row and, like
a row's first beat, also waits for the next slot. A frame of three rows or
more frees that slot only from its line group 2 on, so the packet arrives
after the frame's bank switch, and this is why a frame has at least 12 lines.
By then the frame before has long read its tables, so in legal streams a
packet never waits for a bank.

Errors
------

``status_err`` has three sticky bits, cleared only by reset.

.. list-table::
   :header-rows: 1

   * - Bit
     - Set by
     - Recovery
   * - 0, cost framing
     - ``cost_tlast`` not exactly on data beat 255 of a row. A start of frame
       on a data beat that is not a row's first. A data row without start of
       frame as the first row after reset.
     - Rows are counted by beats. A start of frame opens a new row and drops
       the partial one. A packet made pending by the dropped row stays
       pending. Rows before the first start of frame after reset are dropped.
   * - 1, configuration
     - A packet not exactly three beats long. A configuration beat inside a
       data row. A packet whose next data beat has no start of frame. A
       temperature of 0 in byte 0 of beat 2.
     - The packet is dropped and the pending flag clears. Configuration beats
       never count as row beats.
   * - 2, guide framing
     - ``guide_tlast`` not exactly on beat 255. A start of frame on a beat
       that is not beat 0 of a line, or missing on the first beat after reset.
       A frame shorter than 12 lines or not a multiple of 4 lines, found at the
       next start of frame. A guide line that needs a cost row that carries
       start of frame while the guide beat does not (the guide frame is longer
       than the cost frame). A guide start of frame whose next cost row has no
       start of frame (the cost frame is longer).
     - Lines are counted by beats. A start of frame opens line 0 of a new
       frame. A guide frame longer than its cost frame has its remaining beats
       accepted and dropped until the next guide start of frame. A cost frame
       longer than its guide frame has its remaining complete rows dropped
       until a row with start of frame is next.

Bits 0 and 1 rise at the edge at which the cost beat that shows the error
leaves the two-entry cost skid. That is the edge after the beat's transfer
when the skid holds no earlier beat, and a later edge when the beat waits in
the skid for a row slot or for a bank that is still read (section
Configuration). A temperature of 0 sets bit 1 one edge later, so at the second
edge after the edge that transfers the packet's last beat when the skid holds
no earlier beat. Bit 2 rises at the edge after the transfer of the guide beat
that shows the error. For a frame mismatch that is the beat that needs the row
that shows it, and the guide port accepts it only once that row is complete.

A dropped guide beat gives no results.

Memories and line buffers
-------------------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
   * - ``u_cost_ram_0`` to ``u_cost_ram_2``
     - fakeram7_256x256
     - three cost row slots, word j is site j
   * - ``u_guide_ram_0``, ``u_guide_ram_1``
     - fakeram_256x64
     - the guide line store, bank by line parity, word is the beat index
   * - ``u_site_ram``
     - fakeram7_256x32
     - site samples, word j, 10-bit field f in bits 10f+9 to 10f

Every macro is single-port. Read data is valid only in the cycle after the
read, so every read is captured in that cycle, and no macro is read and written
in the same cycle. No data read from a macro is used before it was written
since reset.

Cost row slots
~~~~~~~~~~~~~~

Rows go into the slots in rotation, and the rotation carries on across frames.
A slot is free, filling or full. A new row starts in the next slot of the
rotation once that slot is free. A configuration beat outside a row also waits
until the next slot is free, so that a packet cannot overtake the start of
frame of the frame before it. Line group k reads the slots of rows k-1 and k
(the same slot for k = 0), and the third slot takes row k+1 from the matcher.
The slot of row k-1 is freed when the first beat of line group k+1 passes the
guide store write, two cycles before its issue. At a start of frame both slots
of the old frame are freed at that point. Because the
blend reads a beat's cost words a fixed number of cycles after its issue, and
that number is below 4P, a freed slot is never read again.

A row's slot records whether the row began with start of frame. The guide
side uses that flag to find the frame mismatches listed under Errors.

Guide line store and site memory
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each accepted guide beat is written into guide RAM (line & 1) at word j in the
cycle after it is accepted, and read back in the next cycle. The read data is
captured as the beat's four pixels when pixel 0 is issued.

The site memory field used for a site row is the slot number of that row's cost
slot. In the same cycle as the guide read, the site memory word j is read. On
line 4k+3 the word is written back one cycle later with field (slot of row k)
replaced by pixel 3 of the beat, g(4k+3, 4j+3). For k >= 1 the samples of A
and B come from field (slot of row k-1) of the words j-1 and j.

Admission and pipeline
----------------------

Each guide beat passes an input register, the guide store write and the read,
then issues its four pixels into the weight unit P cycles apart. The weight
unit, the blend lanes, the softmax stage and the regression stage each take one
pixel every P cycles and have fixed latencies. Results go into a 16-entry
result queue, whose last entry is the output register of the result port.

``guide_tready`` is a register. It is 1 in a cycle only when a beat accepted
in that cycle will issue its first pixel three cycles later, that is

* the previous beat's pixel 0 issued at least 4P - 3 cycles before,
* the rows of the beat's line group are complete. For beat 0 of a line 4k,
  and for any beat while no frame is open (before the first start of frame
  after reset, or while guide beats are being dropped), the row in the next
  slot must be complete,
* the result queue has room for four more results than the pixels already
  admitted and not yet delivered.

A start of frame that the schedule could not foresee (inside a line, on a
line other than 4k, or whose next row does not start a frame) is accepted and
then waits before its issue while the rows ahead of it are dropped or arrive.
Such a beat is a framing error and falls outside the latency bound.

``guide_tready`` is never 1 in two cycles running. A waiting beat is taken at
the latest of these edges:

* 4P edges after the previous beat was taken, if that beat did not wait before
  its issue,
* for a beat that needs the next row, the third edge after the edge that
  transfers the row's last beat, if that beat did not wait in the cost skid,
* the third edge after the result transfer that leaves room in the result
  queue for the beat's four results. The credit for a result taken at the port
  passes one register before the ready register sees it.

A beat first offered after the latest of these edges is taken at the first or
second edge after the offer.

The third rule reserves room for every pixel in flight, so a stall of the
result port never loses a result and needs no hold inside the pipeline. The
admission waits instead. A receiver that raises ``depth_tready`` only after
seeing ``depth_tvalid`` is served normally.

Latency
~~~~~~~

Latency runs from the cycle in which a guide beat is accepted to the cycle in
which its last pixel's result is transferred. At full rate with a ready output
it is 3 + 3P + L, where L is the pipeline latency from a pixel's issue to its
result at the port. The bound is 96 cycles.

.. list-table::
   :header-rows: 1

   * - Step, at LANES = 4
     - Cycles
   * - input register, guide store write and read
     - 3
   * - pixels 1 to 3 issued after pixel 0
     - 24
   * - weight unit, pixel issue to weights (P + 8)
     - 16
   * - blend, weights to the last blended group (P + 3)
     - 11
   * - softmax, last group to the sums (P + 6)
     - 14
   * - regression, sums to the result queue (P + 5)
     - 13
   * - result queue output register
     - 1
   * - guide beat to its last result
     - 82 of 96

A beat accepted while the rows of its line group are complete waits no further,
so the bound holds for any ISP timing. A beat whose results meet a stalled
output is outside the bound. At ``LANES`` = 8 the same steps give 3 + 12 + (12 + 7 +
10 + 9 + 1) = 54 cycles. The 14 cycles left at ``LANES`` = 4 are the budget
for extra pipeline stages.

Throughput
~~~~~~~~~~

At full rate one pixel leaves every P cycles. Row k+1 loads into the third slot
while line group k is processed, and a new frame's row 0 loads while the old
frame's last line group is processed, so there is no bubble at line groups or
frame boundaries as long as the matcher keeps ahead.

Reset
-----

``rst_n`` is registered once, and that copy resets the logic. The ready
registers and the ``depth_tvalid`` register take ``rst_n`` itself, so they are
0 from the first edge that samples ``rst_n`` low, one edge before the logic is
in reset, and they rise one edge after the logic has left reset. A transfer at
that first edge still completes and is then discarded by the reset.

Reset clears valid bits, counters, slot states, the pending flag, the error bits
and both table banks to their defaults. Data registers and macros are not
reset. Every gated register group that has a reset value has the reset in its
clock-gate enable, since a synchronous reset needs a clock edge.

``rst_n`` must stay low for at least 4 cycles. The registered copy needs one
edge to follow ``rst_n`` and the logic one more edge to take its reset values,
and the rest is margin for the clock gates and the ready registers. After reset
both sources must start again at a start of frame, with the same frame first
on each port. The block drops data beats on each port until that port's first
start of frame.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Work
   * - ``dru``
     - top level: reset register, instances, scan ports
   * - ``dru_axis_skid``
     - registered ready and a two-entry skid on the cost stream
   * - ``dru_config``
     - decodes configuration packets into two banks of range table and
       temperature, pending flag, bank switch and packet hold
   * - ``dru_linebuf``
     - cost row slots, guide line store, site samples, admission, framing
       checks, result credits
   * - ``dru_weight``
     - guide differences, range lookup, spatial table, reciprocal and
       normalized weights
   * - ``dru_blend``, ``dru_blend_lane``
     - cost words of the beat, candidate selection, four multiplies and a
       four-input sum per lane per cycle
   * - ``dru_softmax``
     - minimum, exponent, three sums. One blended vector is enough, because
       each group of it is read in the first cycle in which the next pixel
       could overwrite it
   * - ``dru_regress``
     - divisions, variance, result formatting and the result queue
   * - ``dru_sram_256x256``, ``dru_sram_256x64``, ``dru_sram_256x32``
     - wrappers of the macros
   * - ``dru_clock_gate``
     - wrapper of the ICG cell, test enable on ``scan_en``

The internal reset is ``reset``, active high. Every unit has ``clk``,
``reset`` and ``scan_en``. Constants that several units share are in the
package ``dru_pkg``.

Pixel issue (dru_linebuf to dru_weight)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``pix_valid``
     - 1
     - one cycle per pixel, at least P cycles apart
   * - ``pix_guide``
     - 10
     - g(y, x)
   * - ``pix_sample_a`` to ``pix_sample_d``
     - 10 each
     - guide samples of sites A to D
   * - ``pix_dx``, ``pix_dy``
     - 2 each
     - position inside the 4x4 block
   * - ``pix_bank``
     - 1
     - table bank
   * - ``pix_tag``
     - 4
     - bit 0 first pixel of a beat, bit 1 beat 0 of a line, bit 2 x = 1023,
       bit 3 first pixel of a frame

Weights (dru_weight to dru_blend)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``w_valid``, ``w_norm_a`` to ``w_norm_d`` (9 bits each), ``w_bank`` and
``w_tag``, ``dru_pkg::weight_latency(LANES)`` cycles after ``pix_valid``.

Cost words (dru_linebuf to dru_blend)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cost_word_b`` and ``cost_word_d`` (256 bits each) are valid in the cycle in
which ``w_valid`` is high with tag bit 0. The linebuf reads the two slots
``weight_latency(LANES) - 1`` cycles after issuing the beat's pixel 0 and steers row
k-1 to ``cost_word_b`` and row k to ``cost_word_d`` (row 0 to both for k = 0).
The blend then loads A and C from its previous B and D, or on beat 0 of a line
(tag bit 1) from the new B and D, and loads B and D from the new words.
The weight latency must be at least 2 and at most 4P - 2, since the slot of
a finished line group is freed two cycles before the next group's issue.

Blended costs (dru_blend to dru_softmax)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``b_valid`` in each of P cycles per pixel, ``b_cost`` (``LANES`` x 10 bits,
lane l in bits 10l+9 to 10l), ``b_index`` (the cycle c, 0 to P-1, lane l
carrying candidate d = c x ``LANES`` + l), ``b_bank`` and ``b_tag``.

Sums (dru_softmax to dru_regress)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``s_valid`` once per pixel, ``s_sum0`` (21 bits), ``s_sum1`` (24),
``s_sum2`` (29) and ``s_tag``.

Tables (dru_config to dru_weight and dru_softmax)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``range_table`` (2 x 64 x 8 bits, bank b entry i in bits 512b+8i+7 to
512b+8i) and ``temperature`` (2 x 8 bits, bank b in bits 8b+7 to 8b), and
``current_bank``. The linebuf asks for a switch with ``bank_switch`` when it
issues a start-of-frame beat. ``dru_config`` counts the pixels of each bank
from ``pix_valid`` to the temperature read with their last ``b_valid`` group,
and the linebuf holds packet beats in the cost skid while ``packet_hold`` is
1.

Results (dru_regress to dru_linebuf)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The linebuf counts pixels admitted and not yet transferred at the result port
(``depth_tvalid`` and ``depth_tready`` both high) and admits a beat only while
that count is at most ``dru_pkg::QUEUE_DEPTH`` - 4.

Clocking, scan and test
-----------------------

``clk`` feeds one tree. In ``func`` it is ``core_clk`` at 889 ps, in ``shift``
it is ``scan_clk`` at 10 ns. Every register group with a load enable is clocked
through ``dru_clock_gate``, an ICGx1 cell whose test enable is ``scan_en``.
All flops are scan flops with synchronous reset, stitched by location into
eight chains balanced by count, from ``scan_in[n]`` to ``scan_out[n]``. The
RTL declares the scan ports and ties ``scan_out`` low. The macro clock pins
hang on the register tree.

Timing budget
-------------

A register-to-register stage at SS, 0.63 V and 100 C has the 889 ps period
less 27 ps of setup uncertainty, about 30 ps of flop setup and about 10 ps of
clock skew on unshared branches, which leaves 822 ps. The 5% late derate
scales the data path, so it may take 822 / 1.05 = 783 ps before derating. An
SDFH flop's clock-to-QN of 75 to 94 ps and the 15 ps inverter after QN leave
675 to 690 ps of logic.

Each lane stage therefore holds either the four 8 x 9 multiplies or the
four-input sum with its rounding and saturation, never both. The reciprocal,
the exponent step and the divisions are spread over their P cycles.

Port registers sit within 60 um of their pins. Inputs from the matcher have
889 - 320 - 27 = 542 ps before the first register, inputs from the ISP 417 ps
and outputs 462 ps after their last register. The other stream ports and
``status_err`` have one register and no logic between the pin and it. Two
inputs pass logic before their registers. ``depth_tready`` drives the result
queue's read pointer and count, the output register's clock-gate enable and
the ``depth_tvalid``, ``depth_tlast`` and ``depth_tuser`` registers, and with
``depth_tvalid`` the linebuf's ``taken_delayed``. ``rst_n`` passes a gate into
``cost_tready``, ``guide_tready`` and the ``depth_tvalid``, ``depth_tlast``
and ``depth_tuser`` registers (section Reset). Sign-off times both within
their budgets.

Floorplan
---------

The outline is a 1.4:1 rectangle W x H with its north-east 0.4W x 0.4H
notched out for the matcher's cost SRAM. The L's area is 0.84 W H.
Utilization is standard cells, taps and macros over the L's core area, 54%
on the synthesized netlist. The macros take 3 x 2793 + 2 x 702.2 + 351.1 =
10,135 um2. With A the synthesized cell area the L's area is
(A + 10,135) / 0.54, so H = sqrt(L area / (0.84 x 1.4)) and W = 1.4 H. The
outline is computed from the first synthesis and fixed at RTL freeze. The
synthesis of run P2 gave A = 5,960 um2, an L core of 29,935 um2 and a die of
224.910 x 160.650 um with the notch from (134.946, 96.390). The frozen RTL
(commit d750f68) gave the same outline, which the flow settings now fix: a
notch of 89.964 x 64.260 um and a die bounding box of 36,132 um2.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - notch's vertical inner edge
     - ``cost_*`` pins, with the cost input registers in a strip beside them
   * - west leg, north
     - cost RAMs 0 and 1, flush with the north edge, RAM 0 flush with the
       west edge, pins facing a shared channel that holds their registers
   * - south leg, east
     - cost RAM 2, flush with the east edge and 1.3 um above the south edge,
       pins facing west
   * - west edge, below 65 um
     - ``guide_*`` pins. The two guide RAMs and the site RAM stand in a row
       along the south edge from the west corner, pins facing east, because
       three 42 um macros do not stack below 65 um. The weight unit is beside
       them
   * - elbow
     - blend lanes, then softmax and regression toward the south edge
   * - south edge
     - ``depth_*``, ``status_err``, ``clk``, ``rst_n`` and scan pins

The notch's inside corner gets a partial placement blockage so that the cost
fan-out to three macros has routing room. It is the 30 um square around the
corner cut to the L core, because nothing but the notch's own placement and
routing blockages may lie inside the notch. Macros keep 10 um halos and sit
flush with the core edge, because rows under 14 um beside a macro get no taps.
Cost RAM 2 stands 1.3 um clear of the south edge instead, inside its own halo,
so that its halo reaches the notch and leaves no strip of rows between them.

The power grid has M1 and M2 rails, M5 and M6 straps over the cells and
macros, M7 straps through which M6 connects to M8, and an M8 and M9 mesh whose
M9 straps are the block's supply pins.
Signals route on M2 to M7. For IR analysis each fakeram7_256x256 counts
3 mW, each fakeram_256x64 1.2 mW and the fakeram7_256x32 0.8 mW. The static
drop limit is 2% of the supply on each rail.

Vt mix and leakage
------------------

Synthesis maps to LVT with SLVT allowed, and SLVT must stay at 25% of cells or
less. Once timing is closed, the Vt-recovery ECO on the closed database swaps
cells with positive slack to RVT until at least 30% of cells are RVT, with SLVT
still at 25% or less and timing met at SS and FF. Standard-cell leakage at TT,
0.7 V and 25 C is reported before and after the ECO as information. The SRAM
views are typical only, so every figure that rests on them is an estimate.

The shares count every logic cell, including clock buffers, clock gates, flops
and tie cells. Tap, fill and decap cells and the SRAMs are not counted.

The ECO swaps only combinational cells off the clock network, each to the RVT
cell of the same footprint and pins, so no cell moves and no wire changes.
Flops and the clock tree keep their flavour, because their clock pins load
the tree and a swap would move the signed-off clock arrivals and port-register
skew. Cells are taken in order of their setup slack at SS, each with at least
50 ps, in batches of 2,000, until 31% of the cells are RVT. After each batch
every endpoint at SS and FF must keep 5 ps of slack or its slack in the closed
database, and no pin may get further over a slew, capacitance or fanout limit.
The swapped cells on a path or at a pin that fails go back to their flavour.
