JUNEDA-DRU integration notes
============================

JUNEDA-DRU sits between the stereo matcher, the ISP and depth post-processing
of the depth processor. It is one flat hard macro with an L-shaped outline
whose notch holds the matcher's cost SRAM. This document gives what you need
to place it, connect it and feed it.

Outline and pins
----------------

The macro is an L of 224.910 x 160.650 um with a notch of 89.964 x 64.260 um
at its north-east corner, from (134.946, 96.390) to the corner, a bounding box
of 36,132 um2. The notch holds no cell, pin, wire or blockage of the block, so
you can place the matcher's cost SRAM there and route over it freely. Every
pin sits on an edge of the L:

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
   * - ``cost_*``
     - the notch's vertical inner edge (x = 134.946 um), above 96.390 um
     - M4
   * - ``guide_*``
     - west edge, below 65 um
     - M4
   * - ``depth_*``, ``status_err``, ``clk``, ``rst_n``, ``scan_*``
     - south edge, between the site RAM and cost RAM 2
     - M5
   * - ``VDD``, ``VSS``
     - M9 straps over the whole L
     - M9

Grid phase
----------

The matcher's low-resolution site (k, j) stands for the 4x4 block of
full-resolution rows 4k to 4k+3 and columns 4j to 4j+3, and the block treats
its cost as belonging to the block's last pixel (4k+3, 4j+3). If your matcher
centres its sites, the output is shifted by 1.5 pixels down and right. Each
output pixel uses the sites above-left of it and its own, as the document
titled JUNEDA-DRU specification describes in its section Geometry.

Stream order
------------

Cost row k must be complete before guide line 4k can be processed. So the
guide stream must trail the matcher's input by at least four lines plus the
matcher's own latency. The block does not delay the guide stream for you
beyond that: ``guide_tready`` stays low until the rows that a line group needs
have arrived, so an ISP that runs ahead of the matcher is stalled, and it must
be able to hold its line. Send the cost rows in order, one frame after
another, with the configuration packet for a frame between the previous
frame's last row and the frame's first row.

Frames are at least 12 lines high, the height is a multiple of 4 and lines are
1024 pixels wide. Both streams must agree on the height. The block detects a
disagreement and recovers at the next frame. The frame in error still gives
results for its guide beats that are not dropped, and you should not trust
them.

After ``rst_n`` both the matcher and the ISP must start again at a start of
frame, with the same frame first on each port. The block cannot detect a pair
of streams that restart at different frames, since frames carry no number.
Such a pair would blend each guide frame with the next frame's costs until the
next reset.

Rates
-----

At ``LANES`` = 4 one pixel takes 8 cycles, 141 Mpixel/s at 1.125 GHz. Two
1024x768 streams at 60 fps need 94 Mpixel/s. The matcher must deliver 32
bytes per low-resolution site, that is 256 beats per 4 guide lines, well
below the block's rate.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Side
     - Input delay
     - Output delay
   * - ``cost_*``
     - notch's vertical inner edge, facing the matcher
     - 320 ps
     - 400 ps
   * - ``guide_*``
     - west edge, below 65 um
     - 445 ps
     - 400 ps
   * - ``depth_*``
     - south edge
     - 400 ps
     - 400 ps
   * - ``clk``, ``rst_n``, ``status_err``, ``scan_*``
     - south edge
     - 445 ps
     - 400 ps

The delays count from the mean clock arrival at the block's registers, in the
functional mode at 889 ps. In the scan shift mode every port has 2 ns against
the 10 ns tester clock. Inputs are driven by a BUFx2_ASAP7_75t_R and every
output sees 4 fF. Two inputs pass logic before their registers:
``depth_tready`` drives the result queue's read logic, and ``rst_n`` passes a
gate into the ready registers and the ``depth_tvalid``, ``depth_tlast`` and
``depth_tuser`` registers. Sign-off times both within the budgets above. The
other stream ports and ``status_err`` have one register beside the pin and no
logic between.

Clock and reset
---------------

``clk`` is the only clock, 1.125 GHz in the functional mode and 100 MHz in scan
shift. The block has no asynchronous input. ``rst_n`` is synchronous and active
low, and must be held low for at least 4 cycles. ``scan_en`` must be 0 in
functional use, since it also opens every clock gate.

The clock's insertion delay from ``clk`` to the registers, as sign-off read it
on the final design of release 1.4 (run R21), is below. The port
budgets count from the mean, so balance the chip's clock to ``clk`` against
it.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean arrival at the registers
     - Port registers, farthest from the mean
   * - SS, 0.63 V, 100 C
     - 344.8 ps
     - 38.1 ps
   * - TT, 0.7 V, 25 C
     - 256.1 ps
     - 30.3 ps
   * - FF, 0.77 V, 0 C
     - 206.8 ps
     - 26.4 ps

The specification allows the port registers 44.45 ps (5% of the period) from
the mean at every corner. The clock-pin slew at TT is 26.4 ps at most.

Supplies
--------

The supply pins are the M9 straps of the block's M8 and M9 mesh, VDD and VSS.
Feed them from the chip's bumps or grid above. The block's static drop budget
is 2% of the supply on each rail. Fed on all its M9 pin shapes, the block
itself drops 0.89% on VDD and 0.72% on VSS on the workload at TT (run R21,
release 1.4). The limit is shared with the chip level, since the drops add. The
SRAMs' power comes from their Liberty views alone, so these figures are
estimates. Signals use M2 to M7 only, so you may route over the block on M8 and
M9 between its straps.

Spare cells
-----------

The block carries spare cells for a logic fix made in metal alone. They stand
in 23 clusters (run R21) spread over the standard-cell area of the L, outside the
notch, the macros' halos and an 8 um band along the core's edges, so that
every register lies within 25 um of a cluster. Each cluster holds the
following RVT cells, named ``spare_NN_KIND_I``:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``NAND2x1``, ``NOR2x1``, ``INVx1``
     - 3 each
     - the netlist's commonest gates
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     - and-or and or-and functions in one stage
   * - ``XOR2x2``, ``XNOR2x2``
     - 1 each
     - comparators and parity
   * - ``AO22x1``
     - 1
     - a 2-to-1 select, with an inverter on the select
   * - ``BUFx6f``
     - 1
     - a wire of up to 50 um
   * - ``SDFHx1``
     - 3
     - a register, of the scan flop's kind

Every input of a cluster's row is tied low by that row's ``TIELOx1``
(``spare_NN_tie_R`` on net ``spare_NN_low_R``), and every output is open. The
spare cells and the tie nets are ``dont_touch``, so that the flow's repair
neither uses, resizes nor removes them. Clear the flag on each cell and net
that a fix rewires before you edit them. The spares are RVT because they leak
for the whole life of the part and are rarely used; a fix on a path with less
slack than an RVT gate needs calls for a new placement anyway.

A spare flop's clock pin, scan input and scan enable are tied low, and the
flop is on no scan chain. To use one, take its clock pin off the tie net and
join it to the net of the nearest clock leaf buffer whose registers lie
within 40 um of the buffer, so that the clock-pin slew stays under 60 ps at
TT. Join its scan enable to the net of ``scan_en``. Then put it in the chain
of that leaf between two of its flops: its scan input takes the first flop's
QN, and the second flop's scan input takes the spare's QN. The chain then has
one flop and one inversion more, so the shift patterns change and
``make scan-shift`` must pass again. ``make spare-report`` lists what is left
by kind and cluster.

Metal-only fixes
----------------

A logic fix in metal alone is built as flow variant ``meco`` on the
Vt-recovery ECO's final database, with the change written as patches in
``eco/`` against ``rtl/``, the model and the case generator. Release 1.3 was
made this way on release 1.2's base, and its make file ``flow/meco.mk`` and
``eco/eco.mk`` run at commit e6229eb, where the ``Makefile`` includes them.
Later commits keep the scripts but leave them out of the build and CI, since
the RTL now holds that change. For a fix on a later release, include both
make files, replace the patches and the base's DEF checksum
(``MECO_BASE_DEF_MD5``), and make new keep-outs as described below. The
stages of ``make meco`` are the following:

.. list-table::
   :header-rows: 1

   * - Target
     - Step
   * - ``meco-synth``
     - synthesizes the patched copy of the RTL with the flow's own script; this
       netlist is the sign-off's ``files.synth``
   * - ``meco-compare``
     - proves with Yosys which registers of ``u_config`` take a new next state
       in that netlist, against release 1.2's synthesis
   * - ``meco-patch``
     - ``flow/dru/meco.tcl`` checks that list against its gate table, takes
       each gate from the nearest cluster within 25 um of the register it
       feeds, moves the spare inputs off their tie nets and the D pins onto
       the new nets, and drops the wires of every net whose pins changed
   * - ``meco-verify``
     - proves that the patched netlist has the patched synthesis's next state
       in every register of ``u_config``, with ``scan_en`` at 0
   * - ``meco-route``
     - ``flow/dru/meco_route.tcl`` reads the patched DEF in a session of its
       own, turns every other routed net into special wires with the
       router's patch rectangles, blocks the boxes listed in
       ``flow/dru/meco_keepouts.txt`` (each the box of one corner-spacing
       marker of an earlier route, on its own layer), and routes the changed
       nets on M2 to M4 (M1 at the pins)
   * - ``meco-splice``
     - ``flow/dru/meco_splice.tcl`` replays those wires into the patched
       database, compares the rectangles of the new nets and of the held
       nets near them with the routing session's and stops on any
       difference, and the stock final steps then report and stream it

Only cells that a fix uses lose ``dont_touch`` while they are edited, and so
do the tie nets that the fix edits. Both get the flag back before the
database is written. A net that gains or loses a pin is routed whole again,
so take a fix's inputs from nets that lie on M1 to M4, such as a register's
own output near the fix, rather than a long buffered trunk. The stage stops
with the kind and the clusters searched when the spares within reach cannot
build a gate. ``make spare-report`` on the patched database lists the used
spares apart from the unused ones.

The router keeps its ordinary spacing to the held wires but not the corner
spacing of M2 and M3, so the keep-outs fit one base and one route. A fix
that changes the patch or the base's wires needs new keep-outs: route,
judge the spliced database with sign-off's routing check, and add its
corner-spacing markers with ``make meco-keepouts``, until that check finds
none.

Hand-off views
--------------

The block is delivered as the views below, which ``make views`` writes from
the database of the Vt-recovery ECO, the design handed over, into
``build/flow/views/eco/`` (``make views VIEWS_VARIANT=base`` writes those of
the closed design). The SRAM timing views are typical only, so the block's
timing and power figures that rest on them are estimates.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``dru.gds``
     - the layout, streamed with the platform's layer map
   * - ``dru.lef``
     - abstract with every port and the M9 supply straps as power pins
   * - ``dru_ss.lib``, ``dru_ff.lib``
     - timing models of the functional mode at SS (0.63 V, 100 C) and FF
       (0.77 V, 0 C)
   * - ``dru.v``
     - the routed netlist without physical-only cells
   * - ``dru.spef``
     - the routed parasitics
   * - ``dru_func.sdc``, ``dru_shift.sdc``
     - the constraints of each mode, with the port delays resolved against a
       register's clock pin
   * - ``dru_vt_leakage.rst``
     - the cell counts by threshold voltage, the standard-cell leakage at TT
       and the worst slack at SS and FF, before and after the ECO

The LEF gives the bounding box as its size, because the kit's technology LEF
defines no OVERLAP layer. The obstructions cover the L alone, so the notch is
free for your placement and routing. ``make check-lef`` holds the abstract to
the routed DEF's ports and outline.

Each Liberty view is written in a session that loads only its corner, and
without a driving cell on any input. With both corners loaded the fast view
would take the slow clock-to-output delay, and a driving cell would be counted
once in the view and again by your own driver. Note the following when you
time the block from these views:

- The models carry no on-chip variation. ``write_timing_model`` ignores
  ``set_timing_derate``, so apply the 5% late derate of the block's own
  sign-off, and the 10% on the SRAMs, at your level.
- Each output has one clock-to-output arc, taken on the late path. On
  ``depth_tdata[7]`` at FF the block's own early arrival is up to 26 ps below
  the view's figure, so hold at your registers reads optimistic by up to that
  much. Keep that margin on paths from the block's outputs.
- ``VDD`` and ``VSS`` appear as plain pins, ``scan_en`` has no arc (it is held
  at 0 in the functional mode), and there is no shift-mode model. Time scan
  shift from the netlist, SPEF and ``dru_shift.sdc``.

The block is one flat level, so it needs no flat timing across a hierarchy of
its own. Time it at your level from the views above, or flat from the netlist
and SPEF.
