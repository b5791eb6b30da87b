Run 018: the release make signoff of 1.0 and 1.1
================================================

The release run of both configurations: release 1.0 built from empty, the
ECO of release 1.1 on its final database, the project's own checks on both,
and a sign-off run of each configuration.

How it was run
--------------

In a fresh clone of main beside the project folder (so that the lock check
compared the limits), with build/ linked to an empty folder under /var/cache,
the kit copy in its default place (up to date, so not rebuilt), and a clean
environment (``env -i`` with PATH, LANG=C.UTF-8, PYTHON_EXE, PDK_ROOT and an
empty HOME), at 8 threads:

.. code-block:: text

   19:44  make kit && make views finish THREADS=8               (commit 958565e)
   23:02  make signoff THREADS=8 ECO_SIGNOFF_FLAGS=--record     (commit 7732741)
   00:30  make eco-views eco-finish THREADS=8                   (commit 4808e6a)
   01:06  make eco-checks, by hand as far as it got             (commit 4808e6a)
   01:21  signoff run signoff/xde_eco.toml --out build/signoff/xde-eco -j 14 --record
                                                                (commit 73c73ae)

The first command is the first two steps of ``make signoff``; the second
found release 1.0's database and views built and went on from there. The
commits after 958565e change only eco/, the Makefile's signoff target, the
hand-off manifest script, signoff/xde_eco.toml and signoff/pending, none of
which release 1.0's build reads. ``make signoff`` ran release 1.0's checks
and its sign-off run to the end (``SIGNOFF PASS xde``, below); its ECO build
failed and was mended five times (below), so the ECO's stages and sign-off
run were then started by hand, with the commands that ``make signoff`` runs.

Release 1.0 rebuilt as run 016 built it
---------------------------------------

Every count that run 016 recorded came out the same (the make output of the
first command):

.. code-block:: text

   19:44 start, 19:46 floorplan, 20:07 placed, 20:24 clock tree, 20:45 global route
   cts: 19 clock pins over 40 um from their driver split by a buffer halfway
   cts: scan chains regrouped by clock leaf, 8745 flops, scan wiring 27613 um before, 43426 um after
   [INFO RSZ-0032] Inserted 5139 hold buffers.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   route: global route overflow 0
   [INFO RSZ-0038] Inserted 144 buffers in 74 nets.
   [INFO RSZ-0032] Inserted 324 hold buffers.
   [INFO RSZ-0032] Inserted 95 hold buffers.
   [INFO DRT-0199]   Number of violations = 16628.   (20:51 to 22:47)
   [INFO DRT-0199]   Number of violations = 2115.
   [INFO DRT-0199]   Number of violations = 1311.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   eco: shift round 0, 1 short paths, 0 cells swapped to RVT
   eco: func round 0, 1 short paths, 0 cells swapped to RVT
   22:54 final.odb; 23:01 the last view

   mode   corner  setup_wns    setup_tns   hold_wns     hold_tns     (final_timing.rpt, ps)
   func   SS          6.8          0.0       23.0          0.0
   func   FF        392.3          0.0        1.0          0.0
   shift  SS       3326.7          0.0       23.0          0.0
   shift  FF       4099.9          0.0        1.0          0.0

The layout picture that ``scripts/layout_png.py`` drew of this final
database is byte-identical to run 016's (doc/layout_final.png). Detailed
routing took 116 minutes here, the whole build 197 minutes.

Where run 017's rebuild parted from run 016: every stage up to the power
grid gave byte-identical databases in run 017 and here. Placement then
differed in one step, the detailed placer's mirroring:

.. code-block:: text

   run 017's rebuild (the session's own shell)       [INFO DPL-0020] Mirrored 15955 instances
   run 017's CI rehearsal (empty HOME)               [INFO DPL-0020] Mirrored 15954 instances
   this run (env -i, empty HOME)                     [INFO DPL-0020] Mirrored 15954 instances
   this run's CI rehearsal (env -i, empty HOME)      [INFO DPL-0020] Mirrored 15955 instances

and from there on run 017's rebuild parted from run 016: 102 against 95
hold buffers in shift mode at global route, 16,873 against 16,628 violations
after the first pass of detailed routing. So the step does not give the same
count in every process environment, even with the same thread count and an
empty HOME; what decides it (the environment's contents, the folder's path,
or something else) was not found. The builds with 15,954 matched run 016 at
every later count, so a release rebuild should find that count in
place.log before its hours of routing.

The ECO: what went wrong first, and the fixes
---------------------------------------------

``make signoff`` (23:02) ran release 1.0's checks (floorplan, pins and their
self-tests, scan shift through the eight chains and its self-test, four-state
simulation and its self-test: all pass) and then release 1.0's sign-off run
beside the ECO's build. The ECO's build needed five fixes before it gave a
clean result; each is a commit of its own between 958565e and the release
commit.

1. Fill. On release 1.0's filled database the filler placer puts a second
   full set over the first (tried on a filled copy of the rebuild's
   grt.odb: 407,345 fillers placed twice), because it takes fillers that
   are only PLACED as free space. ``eco/eco.tcl`` now fixes every filler
   before the gap fill, and they stay fixed, so that the release's own
   finishing step finds every row full. Written and tried before the
   release run.
2. Routing. With every other wire held, detailed routing of the 210 changed
   nets stalled at 13 violations (375, 57, 59, 25, 17, 17, 13, 13, 13, 13
   over ten iterations, 2 to 3 minutes each), all on M2 at the new cells:
   shorts and end-of-line spacing between a changed net and a held one,
   whose M2 wire ran over the spot where a filler had stood. The stage was
   stopped. ``eco/route.tcl`` now routes again, rather than holds, every net
   with an M1 or M2 shape over a new cell (156 nets), and a round of routing
   stops after its own number of iterations before the held nets that the
   markers name are freed too. The next route went 581, 71, 25, 1, 1, 0 in
   round 0.
3. Hold at a moved clock. The first finished database met setup (+4.1 ps at
   SS) but missed hold by 36.2 ps at SS and 26.3 ps at FF at one pin: the
   scan input of ``ending_last``, fed by ``above_from[6]`` QN. ``ending_last``
   left the gated ``above_from`` clock (its sink at 330.0 ps at SS) for the
   ungated register tree (412.8 ps), and the ECO's hold repair had looked at
   its D pin only. It now checks every data pin of a new register or of one
   whose clock moved.
4. The hold buffer itself. ``insert_buffer`` refused the cell as
   ``get_lib_cells`` gave it (one a corner, STA-0116), then refused a net and
   a load cell that the ECO holds as untouchable (RSZ-3017). It now takes the
   cell by name and releases the checked pin's net and cell. Tried on the
   trial database of run 017: one BUFx2 ahead of that SI gave -4.3 ps on
   placement estimates, four gave +24.1 ps, about 9.4 ps each.
5. The margin. With 10 ps of margin on placement estimates, three buffers
   took the pin to 14.7 ps, so about -13 ps before them by the 9.4 ps a
   buffer, where extraction had read -36.2 ps without them: the estimate
   reads some 23 ps high at that pin. Such a pin now gets 40 ps of margin.
   That run was stopped before routing.

The ECO as released
-------------------

``make eco-views eco-finish THREADS=8`` at commit 4808e6a (00:30 to 01:07),
from release 1.0's final database of this run. Stage times at 8 threads:
cones into the database, sweep, placement and repair 7 min 8 s
(``eco/eco.tcl``); routing of the changed nets 17 min 21 s
(``eco/route.tcl``); splice and load 32 s; fill check, GDS and extraction
4 min 41 s (``flow/finish.tcl``); views 6 min 37 s. ECO synthesis (1 min)
and cone extraction (seconds) ran once, before.

.. code-block:: text

   eco: clock gate _89123_ of u_sequencer.above_from[0] takes the new enable
   eco: 134 cells and 134 nets added, 20 roots
   eco: 19 cells and 19 nets of the old cones removed
   eco: u_sequencer.above_wait$_SDFFCE_PP0P_ clocked by clknet_leaf_1_core_clk_regs
   eco: u_sequencer.wait_strip$_DFFE_PP_ clocked by clknet_leaf_0_core_clk_regs
   eco: u_xdrop.band_strip$_DFFE_PP_ clocked by clknet_leaf_0_core_clk_regs
   eco: u_xdrop.bottom_strip$_DFF_P_ clocked by clknet_1_1__leaf__47052_
   eco: u_sequencer.ending_last$_DFF_P_ moved to clock net clknet_leaf_0_core_clk_regs
   eco: 5641 fillers gave way to 134 new cells
   eco: hold at u_sequencer.above_known$_DFF_P_/D 15.5 ps after 0 buffers
   eco: hold at u_sequencer.ending_last$_DFF_P_/SI 42.8 ps after 6 buffers
   eco: repair added 6 cells
   eco: 401720 fillers kept, 5223 placed in the gaps
   eco: 217 nets to route, 77 of them had wires
   eco: 57327 nets held as special wires (1107370 shapes), 217 to route and 160 more over new cells
   [INFO DRT-0199]   Number of violations = 601.  (then 71, 27, 1, 1, 0)
   eco: round 0, 0 violations after routing the changed nets
   finish: every row is full

(The lowest hold of the 20 checked pins on placement estimates was 15.5 ps
at ``above_known``; the 18 others not listed are between 17.2 and 57.6 ps.)

The delta, from ``reports/eco_cells.txt`` and the sign-off run's frozen
check:

- cells: 140 added (130 gates and 4 registers of the cones, 6 BUFx2 hold
  buffers ahead of ``ending_last``'s SI), 19 removed, 0 resized, 0 moved;
  frozen figures ``cells_added=140 cells_removed=19 cells_resized=0
  cells_moved=0 nets_rerouted=393``. Fillers are not counted: 5,641 gave way and
  5,223 new ones fill the gaps.
- nets: 217 changed nets routed (the cones' nets, the 73 boundary nets, the
  nets that lost a pin and the clock nets that gained or lost a sink) and
  160 more of release 1.0's routed again because their M1 or M2 wires crossed
  a new cell; every other wire is release 1.0's, shape for shape.
- timing, extracted (final_timing.rpt of each database, ps):

  .. code-block:: text

                      release 1.0   release 1.1
     setup, SS func         +6.8          +4.0
     setup, SS shift     +3326.7       +3331.9
     hold,  FF              +1.0          +0.8      (both modes)
     hold,  SS             +23.0         +23.0      (both modes)

  The worst setup path is release 1.0's (PE 0's ``h_reg[2]`` to the X-drop
  unit's ``stage1[0][20]``), 2.8 ps slower; the ECO's cones read X-drop
  signals, but the loss was not traced. The worst hold path is release 1.0's
  scan link between two slice-memory read registers, 0.2 ps less.

Sign-off
--------

Release 1.0, ``signoff run signoff/xde.toml`` from ``make signoff`` (at
``-j 6`` beside the ECO's build, 60 minutes):

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS xde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

setup +6.779 ps at SS, hold +1.043 ps at FF, IR 1.327%, 56,581 placed
cells, 0.9052 cells per cycle per PE: run 016's figures.

Release 1.1, ``signoff run signoff/xde_eco.toml --record`` (``-j 14``, 39
minutes), after a first start at 01:06 had failed power and ir on the
workload's name and was stopped (``test=workload,cases_dir=cases`` is how the tool spells the
bench run; fixed in 73c73ae):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 438 s
           note: placement: frozen.except allows 19 changes
           note: clock_tree: frozen.except allows 5 changes
   FAIL  drc          3 of 6 items passed, 1702 s
           fail rule/M1.A.1: 1 of 'Min. area of M1 : 504nm2' at (64.67, 74.44) in xde; stock blocks have none
           fail rule/M2.S.6: 5 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (65.84, 73.27) in xde, ...
           fail rule/M3.S.6: 17 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (61.73, 73.56) in xde, ...
           note: the deck ran on 65 of the die's 322 windows; --seed draws others
   PASS  gatesim      24 of 24 items passed, 1759 s
   PASS  mutants      2 of 2 items passed, 1872 s
   PASS  rtl          7 of 7 items passed, 1916 s
   FAIL  routing      4 of 8 items passed, 2305 s
           fail rules/Corner_Spacing/M2: 14 ..., _01962_ and net2287 at 62.258 72.999 um, ...
           fail rules/Corner_Spacing/M3: 36 ..., _00124_ and _07784_ at 61.731 73.565 um, ...
           fail rules/Corner_Spacing/M4: 1 ...: clknet_0__89117__clone_3_net and net9845 at 66.649 67.428 um
           fail rules/Min_Area/M1: 3 ...: _46770_ at 64.665 74.439 um, col_index[1] at 63.801 81.459 um, ...
   PASS  goals        7 of 7 items passed, 0 s
   figures: bench_r24_cycles=14413 ... setup_slack_ns=0.004032 hold_slack_ns=0.000793 ... eco_cells_changed=159
   SIGNOFF FAIL xde-eco (not signed off): 27 passed; failed: routing, drc; not applicable: antenna, rebuilt, levels, faults, record

The markers lie at the ECO's cells (51 to 67 x 67 to 82 um) and along
rerouted nets elsewhere. The ECO's detailed router ended at 0 violations,
with release 1.0's wires held as special wires; it did not weigh corner
spacing and minimum area between its new wires and those. That reading comes
from where the markers are, not from a test of the router. The two checks
are open in signoff/pending. What would close them, not yet tried: route the
ECO's nets on the routed database itself, with release 1.0's wires as
ordinary wires (``detailed_route`` on the routed block, as the sign-off
tool's notes on ECOs describe), or run the router's checker on the held
session and free the nets it names.

Goals: ``bench_r24_cycles`` 14,413 (the patched model's), ``eco_cells_changed``
159 against at most 392, throughput 0.9052 and band 504 as locked.
Throughput is the same as release 1.0's, since the workload's seeds never
reach column 2,048 early.

The project's own checks on the ECO's database (``make eco-checks``): the
withdrawn-shape check passes; the floorplan check fails on three items (the
four new registers are not scan flops; the DEF-loaded database has no
routing-layer setting; its utilization item counts fill, 96.5%), which
stopped make; the remaining steps, run by hand with the same commands, pass:

.. code-block:: text

   SCAN SHIFT PASS: 8 chains, 8745 flops, 2812 shift cycles
   SCAN SELFTEST PASS: the check failed on chain 3 alone and found its 916-cycle path
   FOUR-STATE PASS: no control output unknown from core_clk cycle 8 of the reset to cycle 1505
   FOUR-STATE FAIL: unknown after reset: res_valid, axil_rdata      (the self-test, as planted)

Not run: ``make eco-handoff``, since release 1.1's layout is not signed off.

The R24 seeds
-------------

Cycle counts at 24 PEs from the patched reference model, with release 1.1's
rule and with the fill turned off (release 1.0's rule), on the same seeds
(``tests/cases/r24`` of the patched copy; the model run with
``FILL_AFTER_ROW`` at 1 and at 10^9):

.. code-block:: text

   seed                      release 1.0   release 1.1
   r24_example                   353,391        14,413
   low_start_workload             66,560        40,032
   fill_near_column_2048          21,851        21,851

The third seed tests that a strip starting near column 2,009 loses no cell to
the fill; its count does not change. The bench prints the first as ``FIGURE
r24_cycles`` and the sign-off run's goal holds it at 14,413.
