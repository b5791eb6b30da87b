Run 014: the release make signoff
=================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit b64a6b3 beside the project folder, so that the lock check compared
the limits, with build/ linked to an empty folder and its own kit copy. It
ran in two passes.

First pass: the whole flow from empty
-------------------------------------

The kit, synthesis, scan, floorplan, grid, placement, clock tree, routing,
ECO, finishing, views, the project's own checks and the sign-off run took
223 minutes, 116 of them in detailed routing.

.. code-block:: text

   cts: [INFO RSZ-0032] Inserted 5130 hold buffers.   (and 7 more after slew repair)
   route: global route overflow 0; 472 hold buffers at global route
   [INFO DRT-0199]   Number of violations = 16176.
   [INFO DRT-0199]   Number of violations = 2198.
   [INFO DRT-0199]   Number of violations = 1399.
   [INFO DRT-0199]   Number of violations = 34.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   eco: 0 cells swapped to RVT
   SCAN SHIFT PASS: 8 chains, 8745 flops, 2812 shift cycles
   FOUR-STATE PASS: no control output unknown from core_clk cycle 8 of the reset to cycle 1505
   PASS  lock         2 of 2 items passed
   FAIL  electrical   13 of 14 items passed
           fail pending/slew/*: nothing fails under the pending row xde:electrical:slew/*: remove the row
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 67.158 ps (at most 60), u_pe_array.g_pe[23].u_pe.row_valid$_DFF_P_/CLK; 1 of 8745 pins over
           fail slew/shift/TT: 67.158 ps (at most 60), u_pe_array.g_pe[23].u_pe.row_valid$_DFF_P_/CLK; 1 of 8745 pins over
   SIGNOFF FAIL xde (not signed off): 26 passed; failed: clocks, electrical

Every electrical item passed: the slew repair in shift mode (commit 4265b9b)
keeps the SE pins of the clock gate clones within Liberty's limit, and the
check failed only on its stale pending row, which commit 73d9300 removes.

The clock-pin slew miss was new. One register of PE 23, ``row_valid``, was
placed at (124.5, 41.0) um, 57 um west of its leaf buffer at (182.0, 48.3) um,
near which the other 17 registers of that leaf net sit. Its wire gave 72.1 ps
at SS and 67.2 ps at TT; the next worst register clock pin had 53.5 ps at SS.
The paths through that register had 25 ps of hold slack into D and 44 ps out
of it at FF, and over 690 ps of setup slack at SS, so a buffer on its clock
could not cost a timing miss. Commits bf3dee1 and 38117e5 add a clock step to
the ECO stage: every register clock pin over 58 ps at SS (which bounds the
TT limit of 60 ps) gets a BUFx4 halfway between its leaf buffer and the pin,
legalised with every other cell held, and the changed nets are routed again
(incremental global route, then the detailed router).

Second pass: from the ECO stage
-------------------------------

The clone took commits fd71bd7 (hand-off SDC), 73d9300, bf3dee1, 38117e5
and baac0eb in turn. None of them changes an input of the stages up to
routing, so each time make went on from route.odb of the first pass, at the
ECO stage.

.. code-block:: text

   eco: 1 register clock pins over 58.0 ps at SS, listed in build/xde/reports/eco_clock_splits.txt
   eco: u_pe_array.g_pe\[23\].u_pe.row_valid$_DFF_P_/CLK (72.1 ps at SS) split from clknet_2_3__leaf__47005_ by eco_clock_split_0
   [ERROR DRT-1231] Pin u_window_loader.qry_buffer\[228\]$_DFF_P_/SE does not have access point
   eco: attempt 1 stopped at u_window_loader.qry_buffer\[228\]$_DFF_P_/SE without an access point; net net4042 routed again
   [INFO DRT-0199]   Number of violations = 1236.
   [INFO DRT-0199]   Number of violations = 1173.
   [INFO DRT-0195] Start 2nd optimization iteration.

The split itself legalised with 0.6 um of displacement. At commit bf3dee1
the stage failed to find the instance (its name needs escaped brackets;
fixed in 38117e5). At 38117e5 the detailed router stopped with DRT-1231 at
an SE pin far from the new buffer, on a net the ECO had not touched. Commit
baac0eb destroys that net's wires and runs the router again. The net,
net4042, is a scan enable branch with many pins, and routing it again left
1,236 violations after the first pass of the router, against none before,
and its next iteration, 26 minutes long, left 1,173. At that pace
the stage would have needed more than the session had left for the
remaining iterations, finishing, views and sign-off, so the run was stopped
at 23:41 UTC in the second iteration, before the ECO stage ended. The second pass produced no
figures.

The first pass's database is the last complete one. ``make handoff`` was not
run on it. What follows from this run:

- The pending row for the SE slew was stale and is removed; a row for the
  clock-pin slew miss stands in signoff/pending.
- The ECO clock step is committed but has not completed a run. Destroying a
  large net's wires to get past DRT-1231 costs a long reroute; leaving the
  register near its leaf buffer at the clock stage, or a split before
  routing, would avoid the routed-database ECO.
