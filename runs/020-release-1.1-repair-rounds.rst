Run 020: release 1.0 rebuilt again, and repair rounds for release 1.1's routing
==============================================================================

Run 019 left release 1.1 with two sign-off misses, routing (39 corner-spacing
markers of the router's own rules) and drc (7 corner-to-corner markers), each
between a net that the ECO's routing session rerouted and one of release
1.0's nets that it held as special wires. The router's own check read from a
DEF matched sign-off's markers once release 1.0's own markers were taken out
(run 019, section A repair step, not in make). This run put that check into
make and tried to route the markers' nets again in rounds. Release 1.0's RTL,
constraints, flow and sign-off configuration are as they were.

Release 1.0 rebuilt
-------------------

A fresh clone of main at commit 382fcac, build/ linked to an empty folder, a
clean environment with an empty HOME, ``make kit && make views finish
THREADS=8``. The placement stage mirrored 15,954 cells, as run 016; the
clock stage's last detailed placement mirrored 19,437 (run 016: 19,436), so
the build was stopped as routing began, and the clock stage was run again on
the same placed database, in that clone and in three more clones whose build
folders were copies of it, all at 8 threads:

.. list-table::
   :header-rows: 1

   * - Clock stage run
     - Environment
     - Mirrored
   * - release clone, first
     - clean, empty HOME
     - 19,437 (stopped)
   * - release clone, second
     - the interactive shell's (HOME=/root); a ``make -d`` meant as a dry run
       ran the whole stage
     - 19,436 (kept)
   * - clone a
     - clean
     - 19,437
   * - clone b
     - clean
     - 19,436
   * - clone a again
     - clean, address-space randomisation off (``setarch -R``)
     - 19,437
   * - clone b again
     - clean, address-space randomisation off
     - 19,436
   * - clone a, third
     - clean, one more variable (PAD=1)
     - 19,436
   * - clone c
     - clean
     - 19,436

The logs of clones a and b are equal line for line, times aside, up to the
stage's last ``optimize_mirroring``; that step alone parts them. The same
clone in the same environment gave the same count twice, with and without
address-space randomisation, and one more environment variable changed a
clone's count; which property of the environment or path decides it was not
found. The kept stage then went on in the clean environment with ``make
views finish THREADS=8``: 324 and 95 hold buffers at global route, 16,628
router violations after the first iteration, and a layout picture
byte-identical to run 016's (``cmp`` against doc/layout_final.png). Synthesis
to the end of finishing took from 18:09 to 20:10, with the clock stage runs
and the stopped route in between.

Release 1.1's ECO
-----------------

In the same clone, at each commit below in turn, ``make build/eco/eco.odb
THREADS=8``. The placement and routing session gave the same counts as run
019 (169 of release 1.0's nets over new cells freed, 406 nets routed, the
window 3,417 um2, 50,604 nets held and 6,708 kept as wires, router
violations 1,053, 329, 275, 4, 0) and the splice put 7,114 nets into the
placed DEF.

The router's check, ``drt::check_drc`` in a session that reads only the
DEF, found 606 markers on release 1.0's final DEF and, on the spliced DEF, 53
that release 1.0's lacks (type, layer and box equal): corner spacing M3 35,
M2 4, M4 1; end-of-line keep-out M2 6, M5 3; metal spacing M2 2, M5 1;
end-of-line spacing M5 1; on 82 nets, clock nets among them. The 13 that are
not corner spacing lie at three places on three nets, at y = 75.6 to 75.8 um,
where release 1.0's report has a row of metal-spacing markers too (a tile
edge, by their look; sign-off reported none of them in run 019).

Repair rounds
-------------

Each round routes the markers' nets again in a session like the ECO's
routing session: they lose their wires, the global router gives them guides,
the nets that lie wholly in the window (their guides widened by 1 um) keep
their wires as ordinary wires and the rest are held as special wires.

1. Check and route in one session (commit 09f9970): the window covered
   4,203 um2, 47,249 nets held and 10,387 kept as wires; the router stopped
   in its first iteration with ``[ERROR DRT-1231] Pin
   u_strip_loader.row_nibble_s1\[1\]$_DFF_P_/SE does not have access
   point``, at 32.5 GB, much of it the check's.
2. Check and route in sessions of their own (commit c5231e8): the same
   window; the router stopped 40% into its first iteration (12 GB) with
   DRT-1231 at ``u_sequencer.work_sub\[175\]$_DFF_P_/SI`` and
   ``u_pe_array.g_pe\[2\].u_pe.row_shadow_valid$_DFF_P_/D``.
3. Freeing the nets whose M1 or M2 shapes lie over the cells of the nets to
   route, three steps out (commit d36ce42): 2,454, 11,134 and 17,433 nets,
   31,103 to route in all, a re-route of most of the block; stopped before
   routing.
4. Keeping as ordinary wires the nets whose M1 or M2 shapes lie over the
   pins to be routed (commit ef28a86): 887 nets, a window of 8,037 um2,
   38,298 held and 19,338 kept; the router stopped with DRT-1231 at
   ``row_nibble_s1\[1\]$_DFF_P_/SE`` again, 3 minutes in.

Read from the spliced DEF, that SE pin is on ``net4047`` (56 pins), one of the
window's ordinary nets, not one of the markers' nets; over it lie V2 vias of
``_04512_`` and ``net6232`` and M3 to M6 wires of six held nets. The SI pin's
net, ``_07402_`` (3 pins), has only M3 and M4 shapes of other nets over it
(``_02119_``, ``net1781``), and the D pin's only an M3 wire (``net8929``).
So the router rips up wires of ordinary nets next to its markers and then
finds their pins without access, with held wires on M2 and M3 over them; the
first ECO routing session, whose ordinary nets lie near new cells, met none.
Keeping every net over every ordinary net's pins grows like attempt 3. The
rounds stay in the scripts with ``ECO_REPAIR_ROUNDS`` (default 0, commit
97f740e); with 0, make runs the check alone and writes its count to
``build/eco/reports/eco_repair.txt``.

A fifth build of the check was killed by the kernel for memory (the check
took 32 GB beside release 1.0's sign-off run and two investigation sessions);
the next, alone beside the sign-off run, passed.

The release run
---------------

In the release clone, after release 1.0's views (above) and with the ECO
built at commit 97f740e (repair rounds off, the check alone):

- ``make check-flow check-selftest check-kit-selftest``, ``make check-scan
  check-scan-selftest`` on the final database with the views' chains, ``make
  check-fourstate check-fourstate-selftest`` and ``make signoff-release``
  (6 jobs), started at commit c5231e8 (the later commits changed only
  files under eco/, which these steps do not read): 21:22 to 22:10, ``SIGNOFF PASS xde: 29 passed; not applicable:
  frozen, antenna, rebuilt, levels, faults``, record 19 of 19 (routing 1,784
  s, drc 2,426 s).
- ``make eco-build THREADS=8`` (finishing, views and the project's own checks
  on the ECO's database, each with its self-test): passed, 8 minutes.
- ``signoff run signoff/xde_eco.toml --out build/signoff/xde-eco -j 8
  --record``: 22:00 to 22:40,

.. code-block:: text

   SIGNOFF OPEN xde-eco (not signed off): 27 passed; open: routing, drc; not applicable: antenna, rebuilt, levels, faults, record

These are the steps of ``make signoff``, run as separate make invocations at
the commits named above, not one ``make signoff``; release 1.0's part ran
beside the ECO's repair attempts. The ECO's figures equal run 019's, and
``--record`` left runs/signoff.csv unchanged: 154 cells added, 19 removed,
none resized or moved, 726 nets rerouted, setup +6.126 ps at SS and hold
+0.855 ps at FF (release 1.0: +6.779 and +1.043), R24 seed 14,413 cycles
(release 1.0: 353,391), 0.905 cells per cycle per PE, frozen 7 of 7, goals 7
of 7 (eco_cells_changed 173, at most 392), gatesim 24 of 24, routing 39
corner-spacing markers (M2 3, M3 35, M4 1), drc M2.S.6 1 and M3.S.6 6. The
layout picture is byte-identical to run 019's (doc/layout_eco.png). Stage
times at 8 threads: the ECO's placement 8 minutes, its routing session 20,
the check of the spliced and of release 1.0's DEF 3 minutes each.

A CI rehearsal of commit 97f740e (``.ci/run`` in a fresh clone, empty HOME)
passed in 18 min 46 s, beside the two sign-off runs.

After the release run, two more tries in the development build, not
committed (12 threads): the nets with M1, M2 or M3 shapes over the pins to
be routed and over the three pins that DRT-1231 had named kept as ordinary
wires (1,634 nets, window 9,874 um2, 23,832 ordinary); then the same with
those nets ordinary whatever the window, from the SE pin alone (1,632 nets,
10,783 ordinary). Both stopped with DRT-1231 at the same SE pin, within 6
minutes. So that pin's access is not blocked by the M1 to M3 wires of other
nets; what blocks it (the held wires on M5 and M6 over it, the power grid,
or the router's reuse of one instance's access pattern for its like) was not
found.

Open
----

Both misses stay in signoff/pending. The repair rounds fail on pin access,
not on the markers: the router rips up ordinary wires next to its markers
and then finds their pins without access point under held wires. What was
not tried: holding no wires near the markers' nets (the router's time and
memory grow with the ordinary nets' area: the first ECO session's note), and
releasing the held wires over the pins that DRT-1231 names, round by round,
which needs the router's log read after a failed session.
