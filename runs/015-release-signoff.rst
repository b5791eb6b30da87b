Run 015: the release make signoff
=================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit debd59e beside the project folder, so that the lock check compared
the limits, with build/ linked to an empty folder and its own kit copy. It
ran in two passes.

First pass: the whole flow from empty
-------------------------------------

Commit debd59e adds a step to the clock stage: a register or clock gate
clock pin more than 40 um from its driver gets a BUFx4 halfway along, ahead
of the tree's balance and of timing repair. Run 014 had failed on one such
pin (67.2 ps of slew at TT, 64 um from its leaf buffer). The same commit
removes that row from signoff/pending, since the run was to clear it.

Before the release run, the clock stage alone was run on run 014's placed
database (same netlist and placement) with the new step. It split 19 pins
(40.5 to 65.6 um out, listed in reports/cts_far_sinks.txt), and the worst
register clock pin slew on placement parasitics at SS fell from 47.6 ps to
45.3 ps; the timing after repair was within 3 ps of run 014's clock stage.

The kit, synthesis, scan, floorplan, grid, placement, clock tree, routing,
ECO, finishing, views, the project's own checks and the sign-off run took
202 minutes (00:05 to 03:27 UTC), about 110 of them in detailed routing.

.. code-block:: text

   cts: 19 clock pins over 40 um from their driver split by a buffer halfway
   [INFO RSZ-0032] Inserted 5139 hold buffers.   (and 6 more in shift mode)
   route: global route overflow 0; 318 and 94 hold buffers at global route
   [INFO DRT-0199]   Number of violations = 16820.
   [INFO DRT-0199]   Number of violations = 2156.
   [INFO DRT-0199]   Number of violations = 1333.
   [INFO DRT-0199]   Number of violations = 48.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   eco: 0 register clock pins over 58.0 ps at SS
   eco: 0 cells swapped to RVT
   SCAN SHIFT PASS: 8 chains, 8745 flops, 2812 shift cycles
   FOUR-STATE PASS: no control output unknown from core_clk cycle 8 of the reset to cycle 1505
   PASS  clocks       16 of 16 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 6 pins over; worst u_slice_store.low_pair[4]$_DFF_P_/SI 0.3755 ns (at most 0.32), _80254_/A2 0.3632 ns (at most 0.32)
           fail slew/shift/SS: 6 pins over; (the same pins)
   SIGNOFF FAIL xde (not signed off): 27 passed; failed: electrical

The clocks check passed: the worst register clock pin had 40.6 ps (run 014:
67.2 ps at TT). Every other check passed but electrical. Its six pins are
the output and both loads of two nets, each driven by the QN output of an
SDFHx1 over a long wire:

==========================================================  ==========  ===========================================
Driver                                                      Worst (ps)  Loads
==========================================================  ==========  ===========================================
u_slice_store.g_bank[7].u_sram.rdata[50] QN                 375.5       low_pair[4] SI, an AO21 input
u_pe_array.g_pe[22].u_pe.cell_live QN                       330.9       g_bank[0] read_pending SI, a BUFx2 input
==========================================================  ==========  ===========================================

Global-route repair aims 10% under Liberty's 320 ps on
global-route parasitics; routing took these nets further. In run 014 the
worst such pin had 313.6 ps.

First-pass figures (report.json of that pass, kept outside the repository):
setup +18.4 ps at SS; hold +1.7 ps at FF, +8.8 at TT, +18.7 at SS, in both
modes; 56,445 placed cells, 57.1% utilization; IR VDD 1.00% and VSS 1.33%
at 70.0 mW.

Second pass: from the ECO stage
-------------------------------

Commit a3e9898 adds a step to the ECO stage. On the routed database, with
extracted parasitics, every data net with a pin over 300 ps of slew at SS in
either mode is listed by its driver, and the second step puts a BUFx4 beside
that driver, which takes over the net and its loads. The new buffers alone are
legalised with every other cell held, and the changed nets are routed again
(incremental global route, then the detailed router). The clone took the
commit; none of the stages up to routing has an input that it changes, so make
went on from route.odb of the first pass.

.. code-block:: text

   eco: _80254_/A2 363.2 ps at SS in func; net _05198_ listed by its driver u_slice_store.g_bank\[7\].u_sram.rdata\[50\]$_DFF_P_/QN
   eco: place3491/A 324.0 ps at SS in func; net _00115_ listed by its driver u_pe_array.g_pe\[22\].u_pe.cell_live$_SDFF_PP0_/QN
   eco: u_result.res_data[90]$_DFF_P_/SI 305.7 ps at SS in func; net _03688_ listed by its driver u_window_loader.qry_buffer\[170\]$_DFF_P_/QN
   eco: u_slice_store.g_bank[5].u_sram.rdata[39]$_DFF_P_/SI 301.4 ps at SS in func; net _04885_ listed by its driver u_slice_store.g_bank\[2\].u_sram.rdata\[46\]$_DFF_P_/QN
   eco: u_slice_store.low_pair[3]$_DFF_P_/SI 305.2 ps at SS in func; net _04998_ listed by its driver u_slice_store.g_bank\[4\].u_sram.rdata\[59\]$_DFF_P_/QN
   eco: 5 nets over 300.0 ps at SS, listed in build/xde/reports/eco_slew_buffers.txt

The ECO stage's extraction gave the same slews as sign-off's on these pins
(363.2 ps at the AO21 input on both). The five buffers legalised, and the
detailed router then took the whole block again:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1241.    (0th iteration, 28.5 minutes)
   [INFO DRT-0199]   Number of violations = 1172.    (1st iteration, about 30 minutes)
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_strip_loader.row_in_index\[0\]$_DFF_P_/SI does not have access point
   eco: attempt 1 stopped at u_strip_loader.row_in_index\[0\]$_DFF_P_/SI without an access point; net _04515_ routed again
   [INFO DRT-0195] Start 0th optimization iteration.

As in run 014's ECO pass, the router stopped with DRT-1231 on a pin that the
ECO had not touched (here an SI pin), an hour in, and its retry started again
from the 0th iteration. At about 30 minutes an iteration the stage, and then
finishing, views and sign-off, would have ended after the session, so the
run was stopped at 05:05 UTC, 22 minutes into the retry's 0th iteration. The second pass produced no
figures.

Two things were measured on the first pass's databases:

- The SLVT twin of each of the five driving flops (same layout, no routing)
  was tried in a timing session on the final database and extraction: the
  worst pin fell from 375.5 ps to 329.4 ps, still over 320 ps, and the plan
  keeps SLVT off flops, so it was not used.
- The worst pin, ``u_slice_store.low_pair[4]`` SI, had 264 ps on placement
  parasitics (route.odb, SS) against 375.5 ps extracted. Its net joins a
  memory read register's QN to an AO21 input and, as a scan link, to the SI
  pin of a register in another group of its chain: the clock stage orders
  each chain by clock leaf, which lengthened the chains' scan wiring from
  27.6 mm to 43.4 mm, and repair at global route, which aims 10% under the
  limit, did not reach it.

What follows from this run:

- The clock-pin miss of run 014 is fixed at the clock stage.
- The slew miss stands in signoff/pending. A detailed route on the routed
  database takes the whole block (1,241 violations in its 0th iteration from
  five buffers) and stops on DRT-1231 at untouched pins, so a fix belongs
  before detailed routing: a larger slew margin for repair at global route,
  or a buffer on each scan link that the regrouping makes long.

A last trial after the pass was stopped: the ECO stage's routing commands
(incremental global route, then ``detailed_route -droute_end_iter 1``) on
the first pass's route.odb with no edit at all, at 8 threads. Its 0th
iteration took 28 minutes and ended with 1,168 violations, against 0 when
route.odb was written. The router's work on a routed database therefore
does not come from the ECO's edits: it takes the whole block again whatever
changed, so on this block any change after detailed routing costs a detailed
route of its own. The trial was stopped there; why the written routing
reads back with violations was not found.
- ``make handoff`` was run on the first pass's database (section Hand-off
  on the first pass).

Hand-off on the first pass
--------------------------

``make -j3 handoff THREADS=1`` ran at commit debd59e in a copy of the
first pass's build folder (the copy's checkout was dated before the build,
so that make took the routed stages as up to date; it made the corner-free
views (netlist, scan chains, SPEF, LEF) again from final.odb, kept the run's
Liberty views, made the hand-off SDCs and collected the files).

.. code-block:: text

   handoff_sdc: shift SS min         project     18.70 ps  hand-off     18.70 ps  same
   handoff_sdc: shift FF min         project      1.66 ps  hand-off      1.66 ps  same
   handoff_sdc: PASS, 36 worst slacks equal
   handoff: 13 files in build/xde/handoff, commit debd59e, SIGNOFF FAIL xde (not signed off)
