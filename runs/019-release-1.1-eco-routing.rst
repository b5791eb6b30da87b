Run 019: release 1.1's ECO routed among ordinary wires, its new registers on the scan chains
=========================================================================================

Run 018 left release 1.1 with two sign-off misses and three floorplan-check
items. Its routing (54 markers of the router's own rules) and DRC (23
markers) failed at the ECO's wires: each corner-spacing marker of the routing
check lies between a net that the ECO routed and one that it held as special
wires (read from run 018's report, below). The ECO's four new registers were
plain flops on no scan chain, the database loaded from the spliced DEF had no
routing-layer setting, and the floorplan check's utilization item counted fill.

This run changes the ECO's scripts only; release 1.0's RTL, constraints, flow
and sign-off configuration are as they were.

Where run 018's markers lie
---------------------------

Run 018's routing report (``violations.txt`` of the routing check) against the
nets that its ECO routed (those whose DEF entry differs between
``eco_placed.def`` and ``eco_spliced.def``, 374 nets): each of the 51
corner-spacing markers names one routed net and one held net, none two routed
or two held nets; the three minimum-area markers name one net each. The
router, which had reported 0 violations, had held those neighbours as special
wires.

Route attempts
--------------

All at 8 threads, on the ECO's placed database of this run, which has the same
cells as run 018's plus the scan changes below.

1. The detailed router on the whole routed database (the ECO notes of the
   sign-off tool's closing guide): the global router routed exactly the 406
   nets without wires; the detailed router, which routes only those in its
   first three iterations while any net has wires, took 3 min 35 s for the
   first tenth of its first iteration and 8 min 20 s for the second, at 18.9
   GB and growing, beside a release 1.0 rebuild. Stopped: three such
   iterations would have taken over an hour and more memory than the machine
   had beside the rebuild.
2. The same on the database loaded from run 018's spliced DEF: the global
   router routed 0 nets (every net has wires, and a DEF carries no guides), and
   the detailed router stopped with ``[ERROR DRT-0626] Guide loading failed``.
3. The routing session of run 018, with release 1.0's nets near the changed
   ones kept as ordinary wires with their guides and the rest held as special
   wires. A window from the pins of the changed nets spanned 9 to 124 um by 35
   to 138 um and kept 26,549 nets, so it was stopped before routing. A window
   from the changed nets' guides widened by 3 um kept 16,509 nets; the router
   then stopped with ``[ERROR DRT-0218] Guide is not connected to design`` on
   over a thousand nets, since it reads a special net's guides too. With those
   guides removed, from the placed database, its first tenth took 3 min 30 s;
   with a 0.5 um widening (9,907 nets), 2 min 57 s. Both stopped.
4. Only the nets that lie wholly in the window (guides widened by 1 um, 0.5 um
   bins) kept as ordinary wires: 6,759 nets, from the placed database. The
   router went 988, 300, 282, 6, 1, 0 violations in 24 minutes, then crashed
   as it wrote its access points back to the database
   (``odb::dbITerm::setAccessPoint``, signal 11), which its routing session of
   run 018, read from the DEF, had not.
5. The same session read from the DEF with the placed database's guides
   (``eco/eco.tcl`` writes them beside the DEF), in the project folder's build
   at commit 6e9fc92's scripts: 169 of release 1.0's nets over new cells lost
   their wires, 406 nets were routed, the window covered 3,417 um2, 50,604
   nets were held as special wires and 6,708 kept as ordinary wires. The
   router went 1,053, 329, 275, 4 and 0 violations in 26 minutes, and the
   splice put 7,114 nets into the placed DEF. Finished there, the extracted
   timing read setup +6.1 ps at SS and hold +0.9 ps at FF, and
   ``signoff run signoff/xde_eco.toml --only routing,drc`` on it printed
   routing FAIL (39 corner-spacing markers: M2 3, M3 35, M4 1) and drc FAIL.

The scan chains
---------------

``eco/eco.tcl`` makes each new register the SDFH twin of the flop that the
patched synthesis gives (SDFHx1 for DFFHQNx1; both have QN only), as release
1.0's scan stage does for every flop, and puts it on the chain of its clock
sibling (the nearest register that shares its clock in the patched netlist),
just ahead of it: it takes the sibling's scan input and scan enable net, and
its QN feeds the sibling's SI. Hold is checked at both scan inputs with the
40 ps margin of a register that changed clock:

.. code-block:: text

   eco: u_sequencer.above_wait$_SDFFCE_PP0P_ clocked by clknet_leaf_1_core_clk_regs, on the scan chain ahead of u_sequencer.s1_valid$_SDFF_PP0_
   eco: u_sequencer.wait_strip$_DFFE_PP_ clocked by clknet_leaf_0_core_clk_regs, on the scan chain ahead of u_sequencer.first_pending$_SDFFCE_PP0P_
   eco: u_xdrop.band_strip$_DFFE_PP_ clocked by clknet_leaf_0_core_clk_regs, on the scan chain ahead of u_sequencer.phase$_SDFF_PP0_
   eco: u_xdrop.bottom_strip$_DFF_P_ clocked by clknet_1_1__leaf__47052_, on the scan chain ahead of u_xdrop.bottom_col\[1\]$_DFF_P_
   eco: repair added 20 cells

Run 018's repair added 6 cells (hold buffers at ``ending_last``'s SI); the 14
more are hold buffers at the eight new scan links. The first build with them
stopped at ``[ERROR ODB-0362] Attempt to destroy dont_touch instance``: the
fillers were to give way to the repair's cells while every cell was still held
untouchable for the repair. The second stopped at ``ODB-0372`` (a filler's
supply pin on the held VSS net). The fillers now give way once the repair
has released what it held.

Release 1.0 rebuilt again
-------------------------

A fresh clone of main (commit ec18515), build/ linked to an empty folder, the
same clean environment as run 018, ``make kit && make views finish
THREADS=8``: the placement stage mirrored 15,954 cells, as run 016, but the
clock stage's detailed placement mirrored 19,437 (run 016 and run 018:
19,436), and from there it went as run 017's rebuild did: 102 hold buffers in
the second round at global route (run 016: 95) and 16,873 violations after the
router's first iteration (16,628). It was stopped there to free the machine.
So a rebuild from empty gives one of at least two databases, and which one
is not decided by the first mirroring count alone.

The release run
---------------

Release 1.0 rebuilt in a fresh clone of main at commit 6e9fc92, build/
linked to an empty folder, clean environment with an empty HOME: `make kit
&& make views finish THREADS=8` (99 minutes). This time the placement stage
mirrored 15,954 cells and the clock stage 19,436, as run 016, and the
router's first iteration left 16,628 violations, as run 016. Then, in the
same clone and build, `make signoff THREADS=8 ECO_SIGNOFF_FLAGS=--record`
(78 minutes: release 1.0's checks, its sign-off run beside the ECO's build,
the ECO's checks, the ECO's sign-off run). It printed

.. code-block:: text

   SIGNOFF PASS xde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL xde-eco (not signed off): 27 passed; failed: routing, drc; not applicable: antenna, rebuilt, levels, faults, record

Release 1.0: record 19 of 19, setup +6.779 ps at SS, hold +1.043 ps at FF,
56,581 placed cells. Release 1.1: 154 cells added, 19 removed, 0 resized, 0
moved, 726 nets rerouted, setup +6.1 ps at SS, hold +0.9 ps at FF (both
modes), R24 seed 14,413 cycles at 24 PEs (release 1.0: 353,391), 0.905 cells
per cycle per PE, IR drop 1.33%, 8,749 flops on the chains, frozen 7 of 7,
goals 7 of 7 (eco_cells_changed 173, at most 392). Routing: 39
corner-spacing markers (M2 3, M3 35, M4 1); drc: M2.S.6 1, M3.S.6 6. Both
are in signoff/pending. The project's own checks (scan shift through all
eight chains, four-state simulation, floorplan and pin checks, with their
self-tests) passed on the ECO's final database.

A repair step, not in make
--------------------------

The router's own check (``drt::check_drc``) read from release 1.0's final
DEF finds 606 markers (36 corner-spacing, 409 end-of-line keep-out, 99 metal
spacing, 18 minimum width), where sign-off's routing check passes; on the
ECO's spliced DEF it finds 650. The 53 that are not at a place of release
1.0's markers are 40 corner-spacing (M2 4, M3 35, M4 1), close to sign-off's
39, and 13 others, on 82 nets. Routing those 82 nets again with every other
net held was started; the session ended before it finished, so whether such
rounds converge is not known, and the step is not in the committed scripts.
