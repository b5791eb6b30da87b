Run 022: one make signoff from empty for releases 1.0 and 1.1
==============================================================

The release run that runs 018 to 021 left open: one ``make signoff`` in a
fresh clone with an empty build folder, which builds release 1.0 from the
RTL, runs the project's own checks and release 1.0's sign-off run, builds
release 1.1's ECO on that database with the route rounds of run 021, runs
the project's checks on it, and then release 1.1's sign-off run. Nothing in
the repository changed for this run.

How it was run
--------------

A fresh clone of main at commit dc455ee beside the project folder (so that
the lock check compared the limits), build/ linked to an empty folder under
/var/cache, the kit copy in its default place (up to date, so not rebuilt),
and a clean environment (``env -i`` with PATH, PYTHON_EXE, FLOW_HOME,
PDK_ROOT and an empty HOME):

.. code-block:: text

   04:33:55  make signoff THREADS=8 ECO_SIGNOFF_FLAGS=--record      (commit dc455ee)

It ran without a stop to its end at 08:33 UTC (3 h 59 min). Release 1.0's
status file held 0, the ECO's run passed, and make printed no error; the
work tree stayed clean (``--record`` wrote runs/signoff.csv with the same
figures as run 021's record, so the file did not change).

Release 1.0 from empty
----------------------

.. code-block:: text

   04:35 synthesis, scan, floorplan; 04:36 power grid; 04:47 placed
   04:53 clock tree; 05:01 global route; 05:01 to 06:42 detailed route
   06:46 ECO stage; 06:47 final.odb; 06:52 the last view

   [INFO DPL-0020] Mirrored 15955 instances     (placement; run 016: 15,954)
   [INFO DPL-0020] Mirrored 19436 instances     (clock stage; run 016: 19,436)
   cts: 19 clock pins over 40 um from their driver split by a buffer halfway
   cts: scan chains regrouped by clock leaf, 8745 flops, scan wiring 27613 um before, 43426 um after
   [INFO RSZ-0032] Inserted 5139 hold buffers.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   route: global route overflow 0
   [INFO RSZ-0038] Inserted 144 buffers in 74 nets.
   [INFO RSZ-0032] Inserted 324 hold buffers.
   [INFO RSZ-0032] Inserted 95 hold buffers.
   [INFO DRT-0199]   Number of violations = 16628, 2115, 1311, 12, 5, 5, 0
   eco: shift round 0, 1 short paths, 0 cells swapped to RVT
   eco: func round 0, 1 short paths, 0 cells swapped to RVT

   mode   corner  setup_wns    setup_tns   hold_wns     hold_tns     (final_timing.rpt, ps)
   func   SS          6.8          0.0       23.0          0.0
   func   FF        392.3          0.0        1.0          0.0
   shift  SS       3326.7          0.0       23.0          0.0
   shift  FF       4099.9          0.0        1.0          0.0

Placement mirrored 15,955 cells, the count at which runs 017 and 018 saw a
rebuild part from run 016 (README, Open items). The placement log differs
from that of run 020's rebuild (run 016's database) in that count and in
the HPWL after it (0.1 um). The clock stage's mirroring then gave 19,436, as
in run 016, and the clock stage's log differs from that rebuild's only in
the HPWL that it starts from (0.2 um); the routing log equals that
rebuild's line for line apart from run times and memory.
The final DEF has the same checksum as that rebuild's (md5
2cabbd72...b6edada), and the layout picture is byte-identical to run 016's
(doc/layout_final.png). So a placement count of 15,955 does not by itself
part a rebuild from run 016; the clock stage's count is the one to read.
The whole build took 2 h 18 min, detailed routing 101 minutes.

Then make ran release 1.0's own checks (floorplan and pins, scan shift
through the eight chains, four-state simulation, each with its self-test:
all pass) and, from 06:57:40, release 1.0's sign-off run beside the ECO's
build (``signoff run signoff/xde.toml -j 6``, without ``--record``, so
``record`` compares the run with runs/signoff.csv). It ended at 07:42:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS xde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with run 016's figures: setup +6.779 ps at SS and hold +1.043 ps at FF (both
modes), 56,581 placed cells, 0 router violations, 441,774 um of wire, DRC 0
markers, IR drop 1.33% at 70.04 mW.

Release 1.1's ECO
-----------------

.. code-block:: text

   06:57 patched synthesis and cones; 07:01 check of release 1.0's final DEF (606 markers)
   07:08 ECO placed database
   07:09 to 07:35 route round 1 (keep list eco/r24.keep, 45 nets)
          [INFO DRT-0199]   Number of violations = 1134, 354, 304, 4, 1, 1, 0
          eco/patches.py: 158 nets got release 1.0's routing back, 168 patches taken out
          check: 31 markers that release 1.0 lacks, 27 within 40 nm of a tile edge;
                 2 held nets named (keep list 47)
   07:38 to 07:59 route round 2
          [INFO DRT-0199]   Number of violations = 1121, 396, 307, 5, 1, 1, 0
          check: 22 markers that release 1.0 lacks, 22 within 40 nm of a tile edge;
                 no new held net, so the rounds end
   08:02 final.odb, then views and the project's checks on the ECO's database

These are run 021's counts at every step. The project's checks on the ECO's
database and their self-tests passed (scan shift through 8 chains of 8,749
flops in 2,820 shift cycles; four-state simulation; floorplan and pins). The
largest process was the router's check (32.5 GB at 07:37, in round 1),
beside release 1.0's sign-off run and its tools (about 8 GB at that
reading); nothing was stopped for memory.

Release 1.1's sign-off run
--------------------------

``signoff run signoff/xde_eco.toml --out build/signoff/xde-eco -j 8
--record``, 08:08:55 to 08:33:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 362 s
   PASS  gatesim      24 of 24 items passed, 1269 s
   PASS  routing      5 of 5 items passed, 1312 s
   PASS  drc          3 of 3 items passed, 1365 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS xde-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures are run 021's: 154 cells added, 19 removed, none resized or
moved, 555 nets rerouted (frozen 7 of 7); routing 0 violations, 0 opens, 0
shorts, no wire above M7 (396 um on M7), 442,986 um of wire; DRC 0 markers
in the 65 of 322 windows that the deck ran (57,245 markers in the 17 rules
that stock blocks break too, not judged); setup +6.254 ps at SS and hold
+0.868 ps at FF (+11.8 ps at TT, +23.2 ps at SS); clock-pin slew 41.8 ps;
IR drop 1.33% at 70.06 mW; the R24 example 14,413 cycles; 0.90517 cells per
cycle per PE; goals 7 of 7 (eco_cells_changed 173, at most 392).

So both releases sign off from one ``make signoff`` in a fresh clone and an
empty build folder, at commit dc455ee.

Hand-off
--------

Then, in the same clone and environment, ``make handoff THREADS=8 && make
eco-handoff THREADS=8`` (08:36 to 08:50):

.. code-block:: text

   handoff_sdc: PASS, 36 worst slacks equal
   handoff: 13 files in build/xde/handoff, commit dc455ee, SIGNOFF PASS xde
   handoff_sdc: PASS, 36 worst slacks equal
   handoff: 13 files in build/eco/handoff, commit dc455ee, ECO eco/r24.patch, SIGNOFF PASS xde-eco

Both manifests name commit dc455ee with a clean work tree (no changed
file) and the sign-off run's verdict line and date (07:42:14 for release
1.0, 08:33:01 for release 1.1); release 1.1's also names ``eco/r24.patch``
(sha256 d13e2089...43408d8), its start (release 1.0's final database) and
its figures (154 cells added, 19 removed, 555 nets rerouted). The views are
not committed.

CI rehearsal
------------

``.ci/run`` in a fresh clone of commit 0344514 with an empty HOME passed in
11 min 13 s (the machine otherwise idle). The later commits change only the
README and this record.

What stays open
---------------

- The rebuild's database depends on the detailed placer's mirroring at the
  clock stage (README, Open items); this run gave run 016's.
- The router's checker still reports 22 markers of the ECO's at its tile
  edges, which sign-off's routing check and deck did not find; the deck ran
  on 65 of 322 windows, as in release 1.0's sign-off.
