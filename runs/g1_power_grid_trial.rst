G1: power grid trial
====================

Run S1 failed static IR drop on VDD (8.77%, at guide RAM 0) and DRC on
M6.W.2 (maximum M6 width, 71 markers). Both came from the same part of the
grid. M8 ran parallel to M6, so the grid dropped from M8 straight onto the M5
straps through stacked vias. Each stack left an M6 pad as tall as the 1.6 um
M8 strap, over the deck's 640 nm limit, and pdngen left out every stack whose
M6 pad would have crossed an M6 strap of the other net. A count of the supply
shapes in R1's database showed the imbalance:

.. list-table::
   :header-rows: 1

   * - Vias of the routed R1 database
     - VDD
     - VSS
   * - M5 to M6
     - 1,148
     - 1,232
   * - M5 to M8 stacks (through M6 and M7)
     - 92
     - 176
   * - M8 to M9
     - 76
     - 81

The new grid adds M7 straps (0.544 um wide, a VDD and VSS pair every 10.8 um)
and connects each layer only to the next one up, M6 to M7 with the cut pitch
spread to 0.078 um against the V6 spacing rule. The trial rebuilt both grids on
R1's placed database and ran the flow's own static analysis
(``analyze_power_grid``) on each, with the same cell powers and the M9 pins as
sources:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
   * - M5 to M8 stacks (R1)
     - 10.59% (74.1 mV)
     - 3.86% (27.0 mV)
   * - M7 straps
     - 1.46% (10.2 mV)
     - 1.28% (8.9 mV)

The flow's analysis counts the SRAMs at their Liberty power, not the 3 mW,
1.2 mW and 0.8 mW that the specification gives for IR analysis, so these
figures only compare the two grids. Sign-off's figure on the routed design is
the one that counts (run S2).
