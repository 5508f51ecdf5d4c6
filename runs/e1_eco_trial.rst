E1: timing ECO trials on the routed database of R1
==================================================

The ECO stage (``make eco``) reads the routed database, extracts it with the
platform's RCX rules, annotates both corners, repairs slew, setup and hold on
the extracted wires, legalizes the new cells and routes again. Two trials ran
it on a copy of run R1's routed database at 4 threads.

The repair itself worked in both trials:

.. code-block:: text

   ECO before repair
   worst slack max -134.1
   worst slack min -29.5
   tns max -1907.1
   [INFO RSZ-0034] Found 41 slew violations.
   [INFO RSZ-0038] Inserted 27 buffers in 41 nets.
   [INFO RSZ-0094] Found 79 endpoints with setup violations.
       final |  0 |  131 |  3 |  2 |  16 | +0.0% |  5.140 | ... |  0 | u_regress.second_remainder\[5\]$_DFF_P_/D
   [INFO RSZ-0046] Found 569 endpoints with hold violations.
       final |  0 |  849 |  0 | +0.4% | -6.370 | -11.192 | u_config.g_bank[1].range_high[166]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 849 hold buffers.

Resizing the long bank-select buffer tree of the range lookups cured the
setup path that S1 reported (``u_weight.index_bank`` to ``range_site``), so no
RTL change is needed for it. Hold stopped 6.4 ps short on one scan input of the
configuration bank, with 560 iterations spent on it.

The first trial then removed the wires of the 6,326 nets whose pins had
changed or moved, and routed only those. The router diverged in its first
pass (616,487 violations at 30%, 987,350 at 60%), and the trial was stopped.
The second trial removes every signal wire and routes again from the kept
global guides. Its first pass ended with 18,325 violations, against 14,467
for R1's own detailed route, and converged to 0 violations. The new routes
gave back much of the repair, though, since every net took another path:

.. code-block:: text

   ECO after repair
   worst slack max -49.6
   worst slack min -8.0
   tns max -432.8

Seven pins were still over the slew limit, the worst at 430 ps on the input
of a placement buffer.

A third trial, on run R2's routed database, kept every unchanged cell LOCKED
while the new and resized cells were legalized, so that only 830 of 56,897
nets had to be routed again (389 hold buffers, 10 slew buffers, setup +6.7 ps
and hold +5.0 ps after repair). The router still diverged (658,424
violations at 50%, 1,485,077 at 80%) and the trial was stopped. Routing only
the changed nets fails on this database whatever their number, and the cause
was not found.

Decision: the ECO stage routes every signal net again, and hold repair also
runs on the global routes (capped at 800 iterations) so that the ECO has less
to change.
