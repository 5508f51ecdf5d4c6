R10: the first release 1.1 run misses the clock-pin slew at TT
===============================================================

Run R10 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
a51336b (trial H4's scripts) with an empty build folder, at 8 threads. It
started at 15:53:26 UTC. The clock-tree stage and global routing repeated
H4's figures exactly (1,833 and 1,968 hold buffers), though H4 ran at 4
threads.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (flow)
   * - clock tree and repair
     - chains stitched again on 581 leaves; -0.3 ps setup, +4.8 ps hold,
       1,833 hold buffers
   * - global route and repair
     - no overflow; -1.9 ps setup, +4.5 ps hold, 135 hold buffers
       (1,968 in all)
   * - detailed route
     - violations by pass 13,897, 1,678, 932, 13, 1, 1, 0
   * - ECO
     - before repair +4.7 ps setup and -5.0 ps hold; 165 hold buffers (2,133
       in all); after routing every net again +5.2 ps setup, -5.7 ps hold
   * - swap stage
     - port registers from 42.2 to 37.6 ps of the mean by 2 clock-driver
       swaps, 3 cells to RVT for hold, the wires of 16 nets put back; +5.2
       ps setup, +2.4 ps hold

Sign-off of the closed design
-----------------------------

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 324 s
         fail slew/func/TT: 63.731 ps (at most 60), u_weight.operand_tag[0]$_DFF_P_/CLK; 2 of 6172 pins over
         fail slew/shift/TT: 63.731 ps (at most 60), u_weight.operand_tag[0]$_DFF_P_/CLK; 2 of 6172 pins over
   SIGNOFF FAIL dru (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: setup +5.2 ps at SS, hold +2.4 ps at FF, port
registers within 37.6 ps of their mean, IR drop 0.89%, 50,750 placed cells
and 7,000.0 um2 of cell area against R9's 56,783 and 7,440.3 um2, power on the
workload 48.43 mW.

The cause is in the layout. The leaf buffer ``clkbuf_3_1__f_u_weight.operand_clock``
drives eleven registers around (51, 126) and the two ``operand_tag``
registers at (74, 54), 80 um away; the clock-tree hook had placed the buffer
at the middle of all thirteen. The same two pins were the worst in R9 too:
at SS, on the routed SPEF in a session of the slow corner alone, they read
61.1 ps in R9 and 66.8 ps in R10, whose routes around them differ. R9's
57.68 ps at TT was a margin of 2.3 ps on these two pins.

Fix (commit 01ce63f): after moving the leaf buffers, the clock-tree hook
moves the registers that lie more than 40 um from their leaf buffer to a copy
of that buffer in their own middle, fed from the same net. On H4's placed
database this split three leaves of the weight unit, among them the
operand leaf. The run was stopped during the ECO configuration's sign-off to
start R11 at 01ce63f.

Also seen
---------

The mutant draw of the closed design changed with the netlist: the tool set
mutant 17 aside by rule, and mutant 34 (``beat_slot_b == slot`` stuck at 1 in
``u_linebuf.g_cost_ram[0].read_here``) survived; the mutants check passed at
93.3% and 90%. The testbench is locked, so no test was added; the survivor is
listed in the README.
