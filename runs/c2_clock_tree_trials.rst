C2: clock tree trials
=====================

Run S1 failed the clock-pin slew limit at TT (95.9 ps against 60 ps on 42 of
6,172 pins). The extracted wires of R1 showed the cause. The worst leaf,
``clknet_3_2__leaf_u_weight.operand_clock``, drives 14 flops and a dummy load
spread over 73.5 x 32.9 um from one BUFx24, through 3,373 ohm of wire and
24.5 fF. The tree builder stops its H-tree for this gated net at 15 sinks a
branch and adds no leaf buffers, and the net's 108 flops lie up to 100 um from
its gate (average sink wire length 101 um in the tree builder's report).

Four settings of the tree builder were run from R1's placed database, each
with the flow's post-tree hook and repair, at 4 threads:

.. list-table::
   :header-rows: 1

   * - Setting
     - Delay buffers
     - Register mean arrival, SS (ps)
     - Setup before repair (ps)
     - Hold before repair (ps)
   * - stock (as R1)
     - 42
     - 401.3
     - -118.2
     - -110.2
   * - sink clusters of 10 within 20 um, gate clusters of 4 within 40 um
     - 35
     - 427.8
     - -114.3
     - -108.3
   * - sink buffer capacitance derate 0.002
     - 42
     - 401.3
     - -118.2
     - -110.2
   * - ``-apply_ndr full``
     - 42
     - 401.3
     - -118.2
     - -110.2

Neither clustering setting changed the operand clock's tree (still no leaf
buffers, 101 um average), and the derate changed nothing at all. The smaller
clusters only raised the insertion delay. ``-apply_ndr full`` builds the same
tree and gives every clock net double width and spacing, which about halves
the leaf resistance. It ran through repair without ODB-0445, so the first
start of run R2 used it.

Global routing then showed its cost. On R2's clock-tree database the global
router took ``clknet_2_0_0_u_weight.divide_clock`` onto M2 to M4 (253 um), and
the leaf's wire delay rose to 157 ps. The same database, global-routed once
with the rules and once with them removed, read:

.. list-table::
   :header-rows: 1

   * - Clock nets at global route
     - Hold, FF (ps)
     - Setup, SS (ps)
     - TNS (ps)
   * - double width and spacing (200 nets)
     - -130.0
     - -158.8
     - -5,923
   * - no rule on any clock net
     - -14.3
     - -68.0
     - -2,990

Hold repair on the global routes had added 804 buffers against -235 ps after
150 iterations when that start of R2 was stopped. R2 was started again from
the placed database with the stock rule, so the clock-pin slew stays open.
