JUNEDA-DRU interface
====================

JUNEDA-DRU has three AXI4-Stream ports on one clock: the cost volume from the
stereo matcher, the guide luma from the ISP and the result stream toward depth
post-processing. A transfer takes place on a rising edge of ``clk`` at which
both ``tvalid`` and ``tready`` are 1. The block has no register file. Its only
state that you can see is the table banks, loaded through the cost stream, and
the error bits.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.125 GHz in the functional mode
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, at least 4 cycles
   * - ``cost_tvalid``
     - in
     - 1
     - cost beat valid
   * - ``cost_tready``
     - out
     - 1
     - cost beat accepted, from a register
   * - ``cost_tdata``
     - in
     - 256
     - data beat: byte d is the cost of candidate d. Configuration beat: see
       below
   * - ``cost_tlast``
     - in
     - 1
     - data beat 255 of a row, or beat 2 of a configuration packet
   * - ``cost_tuser``
     - in
     - 2
     - bit 0 start of frame (first beat of a frame's first row), bit 1
       configuration beat
   * - ``guide_tvalid``
     - in
     - 1
     - guide beat valid
   * - ``guide_tready``
     - out
     - 1
     - guide beat accepted, from a register driven by the admission schedule
   * - ``guide_tdata``
     - in
     - 64
     - four pixels, pixel n in bits 16n+9 to 16n, pixel 0 leftmost. Bits
       16n+15 to 16n+10 are ignored
   * - ``guide_tlast``
     - in
     - 1
     - beat 255 of a line
   * - ``guide_tuser``
     - in
     - 1
     - start of frame
   * - ``depth_tvalid``
     - out
     - 1
     - result valid, from a register
   * - ``depth_tready``
     - in
     - 1
     - result accepted
   * - ``depth_tdata``
     - out
     - 32
     - disparity (unsigned 5.11) in bits 15 to 0, variance (unsigned 10.6) in
       bits 31 to 16
   * - ``depth_tlast``
     - out
     - 1
     - last pixel of a line (x = 1023), 0 while ``depth_tvalid`` is 0
   * - ``depth_tuser``
     - out
     - 1
     - first pixel of a frame, 0 while ``depth_tvalid`` is 0
   * - ``status_err``
     - out
     - 3
     - sticky error bits, cleared by reset
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and the clock gates' test enable. Hold it at 0 in
       functional use
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs, 0 in the RTL before the chains are stitched

Every port is synchronous to ``clk``. ``tdata``, ``tlast`` and ``tuser`` of an
output are stable while its ``tvalid`` is 1 and ``tready`` is 0, and
``tvalid`` never falls without a transfer, except by reset.

Configuration packet
--------------------

.. list-table::
   :header-rows: 1

   * - Beat
     - ``cost_tuser``
     - ``cost_tlast``
     - ``cost_tdata``
   * - 0
     - 2'b10
     - 0
     - range table entries 0 to 31, entry i in bits 8i+7 to 8i
   * - 1
     - 2'b10
     - 0
     - range table entries 32 to 63, entry 32+i in bits 8i+7 to 8i
   * - 2
     - 2'b10
     - 1
     - temperature in bits 7 to 0 (unsigned 4.4), the rest ignored. The
       temperature must not be 0

Send the packet after a frame's last cost row and before the next frame's
first row, whose first beat carries ``cost_tuser`` = 2'b01. The packet's
tables take effect for the frame that starts with that row. A packet that sets
bit 1 of ``status_err`` is dropped, and that frame keeps the tables in use. A
frame sent with no packet keeps the tables of the frame before it. After reset
both banks hold the defaults R[i] = 255 - 4i and T = 1.0.

Error bits
----------

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - cost framing
     - ``cost_tlast`` is not exactly on a row's data beat 255, a start of
       frame arrives inside a row, or the first data row after reset has no
       start of frame
   * - 1
     - configuration
     - a packet is not three beats or has a temperature of 0, a configuration
       beat arrives inside a data row, or a packet's next data beat has no
       start of frame
   * - 2
     - guide framing
     - ``guide_tlast`` is not exactly on beat 255, a start of frame arrives
       inside a line or is missing on the first beat after reset, a frame is
       shorter than 12 lines or not a multiple of 4 lines, or the guide frame
       and the cost frame have different heights

The recovery from each error is given in the section Errors of the document
titled JUNEDA-DRU specification. The bits stay set until reset.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a cost row write and the guide reads of a line group
     - They never use the same macro. The row being written is always in the
       slot that no line group in progress reads, and the slot of row k-1 is
       freed only after the last beat of line group k has read it.
   * - a cost row for a slot that is still in use
     - ``cost_tready`` stays 0 once the skid is full, until the slot is freed.
   * - the site memory read and its write-back on line 4k+3
     - The read comes first, in the cycle of the guide read, and the write one
       cycle later. The next read is 4P cycles later, so the two never meet.
   * - the guide store write of a beat and the read of the same beat
     - The write is one cycle before the read. A beat is accepted only when the
       previous one has issued, so a write never meets the read of another
       beat.
   * - a packet arriving while a bank switch is due
     - A packet is written into the bank that is not current when its first
       beat arrives. Its beats may wait (``cost_tready`` 0 once the skid is
       full) until the frame before has read its tables, so every pixel of
       that frame uses its own tables. The next frame's packet waits, like a
       row, for the next slot, which a frame of three rows or more frees only
       after its own start-of-frame beat has issued. So with frames of 12
       lines the packet arrives after the current frame's switch and does not
       wait. A shorter frame (bit 2) can let the next packet replace the
       pending one before the switch.
   * - two packets before one start of frame
     - The later packet replaces the earlier one without error. If the later
       one breaks a rule, for example a temperature of 0, it has already
       overwritten the earlier one's bank, so neither is used and the frame
       keeps the tables in use.
   * - a packet that breaks a rule
     - It is dropped, the pending flag clears and bit 1 is set.
   * - a guide beat whose line group needs a row that is not complete
     - ``guide_tready`` stays 0 until the row is complete.
   * - a stall of the result port
     - Results wait in the 16-entry queue. No result is lost, and the guide
       port accepts a beat only while the queue can hold all results in
       flight.
   * - reset during a transfer on any port
     - A transfer at the first edge that samples ``rst_n`` low still
       completes, since the ready registers fall only at that edge, and the
       beat is then discarded. After that edge every ``tready`` and
       ``depth_tvalid`` is 0 up to and including the edge after the first
       edge that samples ``rst_n`` high. No result from before the reset leaves after it.
   * - a beat offered in the first cycle after reset
     - It waits until ``tready`` rises, one edge after the edge that first
       samples ``rst_n`` high.
   * - reset of one clock domain alone
     - The block has one clock domain and one reset, so a reset always clears
       the whole block.

Registers at the ports
----------------------

.. list-table::
   :header-rows: 1

   * - Register
     - Reset value
     - Behaviour
   * - ``cost_tready``
     - 0
     - 1 while the cost skid has room
   * - ``guide_tready``
     - 0
     - 1 only in cycles in which a beat can be accepted, see the section
       Admission and pipeline of the specification
   * - ``depth_tvalid``
     - 0
     - 1 while the result queue holds a result
   * - ``status_err``
     - 0
     - sticky bits
