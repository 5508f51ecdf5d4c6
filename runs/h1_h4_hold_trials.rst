H1 to H4: hold buffers read by class and fixed at their causes
===============================================================

Trials H1 to H4 each took the placed database of run R6 (the flow up to
placement has not changed since) and ran the clock-tree stage and global
routing with the scripts named below, at 4 threads, in a build folder of
their own. They were judged at global route; none was routed. The reference
is R8, whose stages up to the ECO's routing are those of R6.

The report is ``scripts/hold_report.tcl`` (``make hold-report``). It counts
the scan hops, from a flop's QN or a chain's scan input buffer to the next
flop's SI or the chain's scan output buffer, by whether both ends hang on the
same clock net, and it sorts the resizer's hold buffers (``hold<n>``) by
what they feed and what feeds them, both followed through buffers and
inverters. Run on a database whose chains are not yet stitched, it stops with
FLW-0984 (``make hold-report-bad``, in CI).

What the clock-tree database of R8 shows
----------------------------------------

.. code-block:: text

   Scan hops between flops: 6164, same clock net 1858 (0 with hold buffers), other clock net 4306 (2189 with hold buffers)
   Scan hops from or to a port buffer: 16 (6 with hold buffers); 4425 hold buffers on all scan hops
   Hold buffers: 7424
     BUFx2_ASAP7_75t_L          7422
     BUFx6f_ASAP7_75t_L            2
     feeding scan input                                     3479
     feeding register data input                            1554
     feeding SRAM input                                     1323
     feeding SRAM input and scan input                       662
     feeding register data input and scan input              179

(The report as committed also names what feeds each hold buffer: 1,427 of
these start at input ports.) Three causes stand out:

- **Scan order.** The chains were stitched by position before the tree, so
  70% of the hops crossed between leaves, and 4,425 hold buffers stood on
  scan hops. No hop between flops of one leaf carried any.
- **The cost RAMs' clock.** The clock-tree hook hangs each SRAM clock pin on
  the tree buffer within 40 um that arrives closest to 60 ps before the
  register mean, so that the SRAM's 50 ps input hold comes from skew. The log
  of R8 shows that no such buffer stood near the cost RAMs:

  .. code-block:: text

     Register mean clock arrival 394.1 ps at the slow corner
     Clocked u_linebuf.g_cost_ram\[0\].u_cost_ram.u_macro from clkbuf_4_6_0_clk_regs, arriving at 414.9 ps, 19.8 um away
     Clocked u_linebuf.g_cost_ram\[1\].u_cost_ram.u_macro from clkbuf_4_6_0_clk_regs, arriving at 414.9 ps, 27.2 um away
     Clocked u_linebuf.g_cost_ram\[2\].u_cost_ram.u_macro from clkbuf_4_15_0_clk_regs, arriving at 399.0 ps, 19.1 um away

  The cost RAMs were clocked 5 to 21 ps after the mean instead of 60 ps
  before it, and about 2,000 hold buffers padded their inputs.
- **The padding cell.** The flow's dont-use list removes every RVT cell, so
  hold repair padded with LVT BUFx2 alone.

The changes
-----------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change over the one before
   * - H1
     - After the tree, the chains are stitched again by clock leaf
       (``flow/dru/restitch.tcl``): the leaf groups are ordered by x and cut
       into eight strips balanced to within one flop, and each chain runs north
       through the west half of its strip and south through the east half,
       nearest flop first inside a group. The clock-tree hook counts the
       chains' first and last flops as port registers, as sign-off does.
   * - H2
     - Hold repair pads with ``BUFx2_ASAP7_75t_R``, freed for the hold repair
       only (``flow/lib/hold.tcl``), at the clock-tree stage, at global route
       and in the ECO.
   * - H3
     - An SRAM with no tree buffer within 40 um and 10 ps of the aim gets a
       BUFx6f of its own beside the macro, fed from the tree buffer within
       150 um whose arrival plus the new buffer's measured delay comes
       closest to the aim.
   * - H4
     - The far feeding buffer must drive no register; and a leaf whose port
       registers only capture input ports is delayed only from 35 ps early
       (20 ps before), while a leaf that launches to an output keeps 20 ps.

H3 placed the cost RAMs' clocks on the aim after one correction:

.. code-block:: text

   Clocked u_linebuf.g_cost_ram\[0\].u_cost_ram.u_macro through clkbuf_sram_0 from delaybuf_13_core_clk, 117.4 um away, tap at 309.6 ps, pin at 391.3 ps
   Clocked u_linebuf.g_cost_ram\[0\].u_cost_ram.u_macro through clkbuf_sram_0 from delaybuf_19_core_clk, 109.0 um away, tap at 249.8 ps, pin at 323.8 ps
   Clocked u_linebuf.g_cost_ram\[1\].u_cost_ram.u_macro through clkbuf_sram_1 from delaybuf_9_core_clk, 110.6 um away, tap at 258.1 ps, pin at 334.3 ps
   Clocked u_linebuf.g_cost_ram\[2\].u_cost_ram.u_macro through clkbuf_sram_2 from clkbuf_leaf_10_clk, 84.4 um away, tap at 268.4 ps, pin at 334.7 ps

against an aim of 334.2 ps. In H4 cost RAM 2 came out at 346.8 ps, since the
buffers that feed no register lie farther from it.

Figures
-------

Hold buffers are counted by ``make hold-report``; slack, cell count and area
are the flow's own metrics (``4_1_cts.log`` after repair, ``5_1_grt.json``),
setup at SS and hold over both corners.

.. list-table::
   :header-rows: 1

   * - Figure
     - R8
     - H1
     - H2
     - H3
     - H4
   * - Hold buffers after the clock-tree stage
     - 7,424
     - 4,162
     - 3,427
     - 1,965
     - 1,833
   * - Hold buffers after global route
     - 8,027
     - 4,574
     - 3,751
     - 2,069
     - 1,968
   * - Scan hops between leaves (of 6,164), with hold buffers
     - 4,306, 2,189
     - 579, 243
     - 579, 243
     - 579, 244
     - 579, 247
   * - Hold buffers on scan hops, clock-tree stage
     - 4,425
     - 504
     - 435
     - 412
     - 411
   * - Hold buffers on SRAM inputs, clock-tree stage
     - 1,985
     - 1,912
     - 1,517
     - 36
     - 71
   * - Hold buffers from input ports to register data inputs, clock-tree stage
     - 1,427
     - 1,427
     - 1,192
     - 1,192
     - 968
   * - Setup, hold after the clock-tree stage (ps)
     - -0.3, +2.4
     - -0.3, +2.4
     - -0.3, +2.6
     - -0.3, +4.8
     - -0.3, +4.8
   * - Setup WNS, TNS, hold at global route (ps)
     - -4.8, -23.1, -5.9
     - -2.2, -7.9, +4.4
     - -5.5, -7.3, +3.3
     - -5.6, -7.7, +5.0
     - -1.9, -10.4, +4.5
   * - Standard cells at global route
     - 59,078
     - 55,641
     - 54,810
     - 53,131
     - 53,021
   * - Standard-cell area at global route (um2)
     - 7,499.4
     - 7,249.0
     - 7,187.6
     - 7,065.5
     - 7,057.3

Global routing of H4 ended with no overflow, and its routing usage fell from
674,270 to 662,364 (1.8%). The scan shift simulation passed through all eight
chains of H4's global-route database. R8's hold figure at global route is the
flow's metric as recorded in R6.

What is left, and why
---------------------

The largest class left is the input ports: 968 hold buffers in H4 on paths
from the cost and guide inputs to their capture registers. Sign-off's budget
gives these inputs a minimum delay of 0 ps from the register mean, and the
hold check then compares the early arrival at the reference register with the
late arrival at the capture register, each with its 5% OCV and no pessimism
removed between them, plus the 8 ps hold uncertainty. For
``cost_tdata[100]`` at FF in H4 the reference register's clock arrives at
221.5 ps and the capture register's at 240.6 ps, and the path needs about
20 ps of padding. Only an earlier capture clock saves it, and the port
registers may lie only 44.45 ps from the mean, so H4 stops delaying those
leaves at 35 ps early and goes no further.

The scan hops left with hold buffers are those at leaf boundaries, 247 of
579. Ordering the groups by arrival along each chain would remove more, but
at the cost of the short scan wires; it was not tried.

Run R10 took H4's scripts to sign-off and missed the TT clock-pin slew (record
R10); release 1.1's figures come from run R11.
