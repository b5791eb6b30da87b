Run 021: release 1.1's routing in rounds, with the markers' held nets kept as ordinary wires
============================================================================================

Runs 019 and 020 left release 1.1 with two sign-off misses, routing (39
corner-spacing markers) and drc (7 corner-to-corner markers), each between a
net that the ECO's routing session changed and one of release 1.0's nets that
it held as special wires. Run 020's repair rounds, which routed the markers'
nets again, stopped with DRT-1231 each time. This run reads where the markers
come from, changes the ECO's routing into rounds, and runs the ECO and its
sign-off again. Release 1.0's RTL, constraints, flow, sign-off configuration
and database (run 020's rebuild, signed off there) are as they were.

Where the markers come from
---------------------------

Read from run 020's files (the release clone's build): its 53 markers of the
router's checker that release 1.0 lacks, against each net's DEF entry in
release 1.0's final DEF and in the spliced DEF.

- 178 nets of the spliced DEF differ from release 1.0's only by patches
  (``RECT`` shapes, 185 in all) that the routing session added: ordinary
  nets of the window that it did not route again. Example: ``net7922`` got
  ``M3 ( 7281 63225 ) RECT ( -9 14 9 34 )``, which reaches y = 63.259 um,
  18 nm beside the end of held net ``net4057`` on the next M3 track (corner
  spacing 20 nm). With those 178 nets given release 1.0's routing back, the
  checker found 25 of the 53 markers and no other: 28 of the 40
  corner-spacing markers were at such patches.
- The other 12 (M2 4, M3 7, M4 1) name a net that the session routed again
  and a held one. Taking out the session's patches near those 12 markers (7
  patches) moved the markers by a few nanometres and left all 12.
- The router's checker works in tiles of 7 by 7 global routing cells
  (3.99 um): 603 of its 606 markers on release 1.0's final DEF, which sign-off
  passes, lie within 40 nm of a tile edge. Of run 020's 40 corner-spacing
  markers, 2 do; sign-off's routing check reported one of those two
  (``_15145_`` and ``net3072``) and not the other (``_01717_`` and
  ``_21371_``, at y = 75.8 um, on a tile edge).

So the router weighs no corner spacing (nor, below, some end-of-line rules)
against a held net's wires, and its patches on the window's nets answer
markers of its own on release 1.0's wires read from a DEF, which sign-off
does not find.

The changes
-----------

- ``eco/patches.py`` gives release 1.0's routing back to each net whose
  spliced routing is its placed routing plus patches. On run 020's spliced
  DEF it restored 178 nets, and the checker's markers that release 1.0 lacks
  fell from 53 to 25 (corner spacing 12: M2 4, M3 7, M4 1).
- ``eco/route.tcl`` reads a keep list: those of release 1.0's nets stay
  ordinary wires with their guides, wherever they run, so that the router
  weighs every rule against them and may move them.
- ``eco/check.tcl`` (the check part of run 020's ``eco/repair.tcl``) runs the
  checker on a round's DEF, lists the markers that release 1.0 lacks, marks
  those within 40 nm of a tile edge, and adds the held nets that they name to
  the keep list for the next round.
- ``eco/eco.mk`` routes in rounds from the placed DEF (route, splice, patches,
  check) until a check names no new held net or after four rounds
  (``ECO_ROUTE_ROUNDS``). The first round starts from ``eco/r24.keep``, the
  list that the trials below ended with. The repair rounds and
  ``eco/repair.tcl`` are gone; ``make eco-repair`` with them.

Trials
------

In scratch folders, on run 020's ECO placed DEF and guides (the release
clone's build at commit 97f740e), each routing session at 8 threads, as make
runs it:

.. list-table::
   :header-rows: 1

   * - Trial
     - Kept
     - Router violations
     - Patched nets restored
     - ECO's markers (corner spacing, not at a tile edge)
     - Held nets named
   * - 1: held nets of run 020's 53 markers
     - 38
     - 1,143, 355, 320, 5, 1, 1, 0
     - 154
     - 20 (3)
     - 4
   * - 2
     - 42
     - 1,147, 374, 309, 4, 1, 1, 0
     - 156
     - 31 (1)
     - 1
   * - 3
     - 43
     - 1,184, 387, 312, 3, 1, 1, 0
     - 155
     - 32 (2)
     - 2

Each routing session took about 19 minutes and each check 2 to 4 (32 GB).
The corner-spacing markers left in each trial name a net that the router
moved because it was kept (``net1799``, ``net1781``, ``net4026``) and a held
neighbour of it, which the next trial keeps. The first try of trial 3 stopped
at once (``can't read "tute"``): ``eco/route.tcl`` had been edited while the
session ran, and OpenROAD reads a script as it goes; it ran again unchanged.
``eco/r24.keep`` is trial 3's list for the next round (45 nets).

Release run
-----------

In the release clone of run 020 (release 1.0 rebuilt there as run 016 and
signed off, ``SIGNOFF PASS xde``, record 19 of 19), updated to commit
86372c3, with the clean environment and empty HOME of run 020:

- ``make eco-build THREADS=8``, 01:06 to 02:17 UTC. It started from the ECO's
  placed database of run 020 (``eco/eco.tcl`` and its inputs unchanged), ran
  the check of release 1.0's final DEF (606 markers), and then two route
  rounds:

  .. list-table::
     :header-rows: 1

     * - Round
       - Kept
       - Router violations
       - Patched nets restored
       - ECO's markers (at tile edges)
       - Held nets named
     * - 1
       - 45 (``eco/r24.keep``)
       - 1,134, 354, 304, 4, 1, 1, 0
       - 158 (168 patches)
       - 31 (27)
       - 2: ``clknet_0__47052_``, ``delaynet_33_core_clk``
     * - 2
       - 47
       - 1,121, 396, 307, 5, 1, 1, 0
       - 159 (169 patches)
       - 22 (22)
       - 0

  Round 1's four markers away from a tile edge were end-of-line keep-out and
  end-of-line spacing on M4 between the held clock net
  ``delaynet_33_core_clk`` and ``net3487``: the router does not weigh those
  rules against held wires either. Round 2 kept that net too; its check named
  no new held net, so the rounds ended. Each routing session held 50,557 to
  50,559 nets as special wires and kept 6,753 to 6,755 as ordinary wires; the
  rounds took 25 and 24 minutes, each check 3 to 4. Then loading, finishing,
  views and the project's own checks on the ECO's database with their
  self-tests (floorplan and pins, scan shift through all eight chains, the
  four-state simulation) passed.
- ``signoff run signoff/xde_eco.toml --out build/signoff/xde-eco -j 8
  --record``, 02:17 to 02:54: 27 passed, and routing and drc failed only on
  ``nothing fails under the pending row ...: remove the row``. The routing
  check found 0 violations and the deck 0 markers. Commit 9544e99 emptied
  signoff/pending (commit b040332 then removed the empty file, as release
  1.0 has none), and the same command ran again, 02:58 to 03:34:

  .. code-block:: text

     PASS  frozen       7 of 7 items passed, 482 s
     PASS  routing      5 of 5 items passed, 1716 s
     PASS  drc          3 of 3 items passed, 2015 s
     PASS  goals        7 of 7 items passed, 0 s
     SIGNOFF PASS xde-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures of that run: 154 cells added, 19 removed, none resized or moved,
555 nets rerouted (run 020: 726); routing 0 violations, 0 opens, 0 shorts,
no wire above M7, 442,986 um of wire; DRC 0 markers in the 65 of the die's
322 windows that the deck ran (57,245 markers in the 17 rules that stock
blocks break too, not judged); setup +6.254 ps at SS and hold +0.868 ps at
FF (both modes; +11.8 ps at TT, +23.2 ps at SS); clock-pin slew 41.8 ps at
TT; IR drop 1.33% (VSS) at 70.06 mW; R24 seed 14,413 cycles; frozen 7 of 7;
goals 7 of 7 (eco_cells_changed 173, at most 392); gatesim 24 of 24; LVS 7
of 7. ``--record`` wrote runs/signoff.csv (setup, hold and wire length
changed from run 019's record). The first run printed the same figures line.
The layout picture is byte-identical to run 019's (doc/layout_eco.png; it
draws no wires).

The ECO's delta against release 1.0 (run 020's sign-off run of its
rebuild, the same database as run 016):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1 (run 021)
   * - setup, func, SS / FF
     - +6.779 / +392.04 ps
     - +6.254 / +392.33 ps
   * - hold, func, SS / FF
     - +22.736 / +1.043 ps
     - +23.232 / +0.868 ps
   * - R24 example at 24 PEs
     - 353,391 cycles
     - 14,413 cycles
   * - workload throughput
     - 0.9052 cells per cycle per PE
     - 0.9052 (0.90517)
   * - placed cells
     - 56,581
     - 56,716 (154 added, 19 removed, 0 resized, 0 moved)
   * - nets rerouted
     - not applicable
     - 555

Shift mode gives the same hold slacks. The ECO's stages at 8 threads in this
run: the route rounds 25 and 24 minutes with checks of 3 to 4 minutes each,
the whole ``make eco-build`` 71 minutes (the placement stage was run 020's:
8 minutes there).

These are the ECO's steps of ``make signoff`` (``make eco-build`` and the
ECO's sign-off run), as separate invocations in one clone; release 1.0's
part is run 020's, in the same clone, on the same database. A single ``make
signoff`` from an empty build folder was not run for release 1.1.

Hand-off
--------

Then, in the same clone, ``make eco-handoff THREADS=8`` (03:35 to 03:47): the
project's SDC and the hand-off SDC gave the same 36 worst slacks
(``handoff_sdc: PASS, 36 worst slacks equal``), and it collected 13 files in
``build/eco/handoff``:

.. code-block:: text

   handoff: 13 files in build/eco/handoff, commit 9544e99 (dirty), ECO eco/r24.patch, SIGNOFF PASS xde-eco

Its MANIFEST.json carries the sign-off run's verdict line and date
(2026-12-23T03:33:17+00:00), the ECO's patch ``eco/r24.patch`` (sha256
d13e2089...43408d8), its start (release 1.0's final database) and figures
(154 cells added, 19 removed, 555 nets rerouted), and the work tree's one
change, runs/signoff.csv as the run wrote it (committed with this record).
The views are not committed.

CI rehearsals
-------------

``.ci/run`` in a fresh clone with an empty HOME: commit 9544e99 passed in
17 min 20 s, and commit 1be6200 (signoff/pending removed) in 17 min 27 s.
The later commits change only this record and the README.

What stays open
---------------

- The router's checker still reports 22 markers of the ECO's at its tile
  edges (corner spacing M2 3 and M3 2 among them, at y = 75.8 um and one at
  y = 71.8 um); sign-off's routing check and the deck found none. The deck
  ran on 65 of 322 windows, as in release 1.0's sign-off.
- The rounds depend on the router's order of work: a rebuild at another
  thread count routes differently and may need more rounds than four.
