R19: spare stage miss over the notch
====================================

Run R19 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
26b9fee, the first layout of the RTL with the bank hold, at the pinned 8
threads, from 14:30:20 to 14:39:41 UTC on 25 December. It stopped in the
spare stage, which runs at the end of global placement, so no step of
``make signoff`` ran. CI on commit 31df5c5 stopped at the same point in its
placement:

.. code-block:: text

   Spare clusters on the grid: 20 of 35 points
   [ERROR FLW-0942] No room for a spare cluster within 22.0 um of the register at (153.0, 112.3)
   Error: global_place.tcl, 78 FLW-0942

A start of the same run at commit 4578adf, nine minutes earlier, had been
stopped by hand during floorplanning, so that the release would carry the
cases of ``err_config_13``. It would have met the same stop.

Cause
-----

The cost pins lie on the notch's inner edge, and global placement, which
sees no rows but no blockage either in the notch, left nine cost port
registers over it. A copy of the stage that printed their names showed
``u_cost_skid.capture_data[71]`` at (153.0, 112.3), 15.9 um above the
notch's lower edge and 18.1 um right of its inner edge, and eight more
between (141.5, 103.8) and (178.9, 99.9). Detailed placement moves such a
register onto the rows beside the notch, but the stage measured reach from
where global placement left it. No cluster may stand within 8 um of the
notch, so nothing fits within 22 um of that point. Runs R17 and R18, on
the RTL before the hold, passed the stage; how many registers their global
placement left over the notch was not printed then.

Fix
---

Commit 923e2dd takes a register over the notch at the nearer of the notch's
edges, where legalization puts it, and counts them. The final check of reach
is unchanged: ``make spare-report`` measures it on the final databases. On
CI's clone at 31df5c5 with the fix, placement went on:

.. code-block:: text

   Registers over the notch, taken at its nearer edge: 9
   Spare clusters on the grid: 20 of 35 points
   Spare clusters added for registers out of reach: 3
   Spare clusters: 23 of 25 cells each in 5 rows, 460 spare cells and 115 tie cells, 71.1 um2, 1.08% of the standard-cell area

The release run R20 repeats the run at 923e2dd.
