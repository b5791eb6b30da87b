Orrisroot-XDE integration notes
===============================

The block is one hard macro, ``xde``, with twelve fakeram_256x64 memories
inside. The chip instantiates 64 copies next to the seed dispatcher. This page
lists what the chip must provide and what it can assume. Ports and registers
are in the interface document.

Clocks
------

``core_clk`` runs at 800 MHz. ``ctl_clk`` is ``core_clk`` divided by two
outside the block, with rising edges aligned, and enters on its own pin. The
block times every path between the two as a single-cycle path at the core
period. The chip must keep the skew between the two clocks at the block's pins
within 25 ps either way, at every corner. The constraints add those 25 ps to
the setup and hold uncertainty of every path between the clocks, on top of the
40 ps setup and 8 ps hold uncertainty of each clock.

In scan shift both clocks run at 10 ns, in phase.

The two clock trees inside the block are balanced to about the same mean
arrival at their registers, so the chip needs no offset between the clocks at
the pins. The Liberty views give each clock pin the earliest and the latest
arrival at the registers (its min and max clock tree paths), and the port
budgets count from the mean. The chip's clock tree should treat each clock pin
as a sink that already has this latency. The figures below are sign-off's
mean arrivals at the registers in run 016, the release run, extracted.

===========  ===========  ===========  ===========
Clock        SS           TT           FF
===========  ===========  ===========  ===========
core_clk     357 ps       271 ps       222 ps
ctl_clk      364 ps       268 ps       212 ps
===========  ===========  ===========  ===========

Port timing
-----------

The budgets are counted from the mean arrival of the clock at the block's
registers, the latency given above.

=====================  =====================================  ====================
Ports                  Budget in func (outside the block)     Clock
=====================  =====================================  ====================
``seed_*``, ``res_*``  inputs arrive by 500 ps, outputs are   ``core_clk``
                       needed 560 ps before the next edge
``axil_*``             1.25 ns in and out                     ``ctl_clk``
resets, scan           half the clock period                  their own clock
=====================  =====================================  ====================

Every input is assumed driven by a BUFx2_ASAP7_75t_L and every output loaded
with 5 fF. In shift every port is held to 40% of the 10 ns shift period.

Resets
------

Both resets are synchronous and active low, each sampled by its own clock and
registered once at its pin (interface document, section Resets). A reset
therefore acts only while its clock runs, and the chip must keep both clocks
running whenever a reset is low. Note that no flop of the block has an
asynchronous reset, so the block holds unknown values from power-up until
each domain has seen its reset.

At power-up, and after every scan test, the chip must assert both resets
together, hold them for at least ten ``core_clk`` cycles (five ``ctl_clk``
cycles) and release them in the same cycle, as the testbench does at
power-up. The control domain must have been reset before the core leaves its
reset, because the core copies the committed parameter set in every idle
cycle and would otherwise start extending with an unknown set.

Once both domains are running, either reset can be applied alone at any
time, for as little as one cycle of its clock:

- ``ctl_rst_n`` alone returns the staged and committed parameter sets to their
  reset values and drops any AXI4-Lite transaction in progress. The core
  domain carries on.
- ``core_rst_n`` alone drops every seed and result in the core and leaves the
  register port untouched. The dispatcher has a duty after it, described
  below.

Seed stream and core reset
--------------------------

The seed stream has no framing signal, so the block finds each seed's record
beat by counting beats, and after a core reset it takes the first beat it
accepts as a record (interface document, section Resets). A core reset
therefore ends the seed that the dispatcher was sending. The dispatcher must
withdraw that seed while ``core_rst_n`` is low and, once ``seed_ready`` rises
again, start over with a record beat. The ordinary valid/ready rule would have
it hold the interrupted window beat until it is taken. The block would then
read that beat as a record, and every later seed would be split at the wrong
beat, with wrong IDs and scores and no error at the ports.

The reset also drops every seed loaded or being extended and every result not
yet transferred, so the dispatcher must send those seeds again or give them
up. It can lower ``seed_valid`` at any point of the reset, since ``seed_ready``
stays low from the cycle after the first low sample of ``core_rst_n`` until at
least the second cycle after it rises.

Pins
----

The die is 222.534 x 139.05 um. All wide pins are on the north edge, in the
dispatcher's order from the west corner: ``seed_data[0]`` to
``seed_data[255]``, ``seed_valid``, ``seed_ready``, ``res_data[0]`` to
``res_data[127]``, ``res_valid``, ``res_ready``. The AXI4-Lite port (by channel,
AW, W, B, AR and R), clocks, resets and scan ports follow each other on the
west edge from the north corner. The south and east edges abut neighbours and
carry no pins.

=====  =====  =====  ==============================  ==========================
Edge   Pins   Layer  Centres                         Pitch
=====  =====  =====  ==============================  ==========================
north  388    M5     x = 4.044 to 208.380 um         0.528 um (11 M5 tracks)
west   127    M4     y = 135.036 down to 8.028 um    1.008 um (21 M4 tracks)
=====  =====  =====  ==============================  ==========================

Each pin is a 0.024 x 0.288 um shape reaching in from the die edge. The exact
place of every pin is in the pin table of the hand-off (``xde_pin_order.txt``),
one row a pin with its edge, index along the edge, name, layer and centre. The
floorplan writes the table as it places the pins, and the floorplan check
fails if the table and the placed database differ in any pin.

Power
-----

The block's grid has M1 and M2 rails, M5 and M6 straps (tighter over both
memory rows) and M7 straps. M8 and M9 straps on the chip grid's pitch are part
of the block and join the chip's straps. They are 1.8 um wide, M8 running east
to west and M9 north to south, both to the die edge. On both layers the VSS
straps are centred 4.16 um plus a multiple of 6 um from the south-west corner
and the VDD straps 3 um further on (37 VSS and 36 VDD straps on M9, 23 and 22
on M8). In the LEF these straps are the ports of ``VDD`` and ``VSS``, while M1
to M7 are blocked over the whole block. Signals stay on M1 to M7.

Over the block, M8 and M9 hold only these straps, so the chip's own straps
must not cross the block anywhere else. The die is not a multiple of 6 um in
either direction, so copies abutted along their south and east edges do not
share one 6 um grid. Across a shared edge the straps of the two copies meet
end to end (M8 across an east edge, M9 across a south edge), but those
parallel to the edge are off the neighbour's 6 um grid, by 0.534 um for a
copy to the east and 1.05 um for one to the south.

Static IR drop is analysed with this feed assumption: each rail is fed at the
bump footprints, 16 um pads on a 50 um pitch per rail, each feeding the M9
straps under it, and all twelve memories are counted as active. Sign-off
counts each memory at its Liberty power at the workload's activity (about
2.3 mW, from the typical view) plus the plan's 2.5 mW, about 4.8 mW in all;
the flow's own analysis (``make ir``) gives each memory the plan's 2.5 mW
instead of its Liberty power.
The VDD pads are centred 12.5 um in from the block's south-west corner and the
VSS pads 25 um further in both directions. A copy whose bumps sit elsewhere
has a different drop and must be analysed again.

The limit is 2% of the 0.7 V supply per rail, from the bumps to the cells. Run
016 gives the block 1.02% on VDD and 1.33% on VSS at 70.0 mW, worst at the
south-west slice memory on VSS. The chip's own drop down to the bumps adds to
the block's, so the chip must share out the 2% limit between the levels. This
leaves the chip 0.98% on VDD and 0.67% on VSS.

Estimated figures
-----------------

The fakeram_256x64 memories have only a typical Liberty view. Every corner
times them by it, with their cell delays derated by 10% instead of the 5% of
the other cells, and sign-off's power analysis adds the plan's 2.5 mW to each
memory's Liberty power. The figures below rest on these assumptions and are
estimates wherever a memory is involved.

==================================  ==========  ===============================================
Figure                              Run         Depends on the memory model through
==================================  ==========  ===============================================
setup slack +6.8 ps at SS           run 016     paths into and out of the memories (the worst path,
                                                from a PE to the X-drop unit, has no memory)
hold slack +1.0 ps at FF            run 016     paths into and out of the memories (the worst path, a
                                                scan link between two registers, has no memory)
power 70.0 mW                       run 016     57.4 mW of it in the memories: Liberty plus 2.5 mW
IR drop VDD 1.02%, VSS 1.33%        run 016     the power above
Liberty views at SS and FF          hand-off    memory timing from the typical view
==================================  ==========  ===============================================

Hand-off views
--------------

The hand-off is built from the final database by::

    make handoff

which makes whatever views are out of date through the flow's own rules,
collects them in ``build/xde/handoff`` and writes a manifest. It takes the
sign-off report from ``build/signoff/xde`` and refuses one whose run did not
read this layout, so ``make signoff`` must have run on the same database. It
also fails if any file is missing or empty, if the supply pins of the LEF are
not the M8 and M9 straps, or if its blockages are on other metal layers than
M1 to M7.

==============================================  ================================================================
File                                            Contents
==============================================  ================================================================
``xde.gds``                                     routed and filled layout
``xde.lef``                                     abstract with signal pins, ``VDD`` and ``VSS`` on the M8 and M9
                                                straps, and blockages on M1 to M7
``xde_SS.lib``, ``xde_TT.lib``, ``xde_FF.lib``  timing model of each corner in mode ``func``, from the extracted
                                                database with propagated clocks and without the port drivers
``xde.v``                                       netlist with scan, without fill and taps
``xde_scan_chains.txt``                         the eight chains in shift order, each with its clock port
``xde.spef``                                    parasitics of the final database
``xde_func.sdc``, ``xde_shift.sdc``             constraints of each mode, with the reference registers of the
                                                port budgets named for each corner; they source no other file
``xde_pin_order.txt``                           pin table
``kit_setup.sh``                                the script that builds the run-time ASAP7 kit the views use
``signoff/report.json``                         verdict, figures and checks of the sign-off run of this layout
``MANIFEST.json``                               SHA-256 of every file, the commit and whether the work tree
                                                was clean, and the run's verdict line and date
==============================================  ================================================================

The project's constraints count the port budgets from the register nearest
the mean clock arrival of each of the block's trees, which they find with
procedures of the sign-off tool. The hand-off SDC of each mode names those
registers instead, one for each corner as found on the final database with
that corner loaded, and sources nothing: set ``::xde_corner`` to ``SS``,
``TT`` or ``FF`` before reading it (``SS`` if unset). It sets both clocks
propagated. ``make handoff`` times the final database with the project's SDC
and with the hand-off SDC, each mode and corner in a session of its own, and
fails unless the worst setup and hold slacks of the block, of the paths from
its inputs and of those to its outputs are equal to 0.01 ps (36 figures);
the table is in ``build/xde/handoff_sdc/compared.txt``. A hand-off SDC that
referred the budgets to the ideal clock instead failed that comparison by up
to 340 ps (a one-off trial on the database of the run 013 record). The files
are meant for timing the block's netlist with its SPEF. The chip times the
block by its Liberty views.

Every figure and view in these notes is release 1.0's unless it says
otherwise. Release 1.1 (the R24 fix, an ECO on release 1.0's database)
changes no port, pin, pin order, outline, supply or clock port, and no result
field; only the extension cycles of seeds whose stream reaches column 2,048
early are shorter. Inside, it adds 154 cells (4 of them registers, on
existing clock leaves, and 20 hold buffers) and removes 19, and one register
moves from a clock gate's branch to the ungated tree (runs 019 and 021). The four new
registers are scan flops, each on the chain of the register whose clock leaf
it shares, just ahead of it, so the eight chains hold 8,749 flops instead
of 8,745 (8,749 in release 1.1, run 021); the chain file of the views lists them. Its views come from ``make eco-handoff``, into
``build/eco/handoff``, with the sign-off report of ``signoff/xde_eco.toml``;
the manifest names the ECO's patch and its checksum. Its timing figures, from
run 021, whose sign-off run printed ``SIGNOFF PASS xde-eco``: setup +6.3 ps
at SS and hold +0.9 ps at FF, extracted (release 1.0: +6.8 and +1.0).

``make handoff`` and ``make eco-handoff`` were last run in run 022, after
that run's ``make signoff`` from an empty build folder at commit dc455ee,
in the same clone: each passed the comparison (36 worst slacks equal) and
collected its 13 files, with a manifest that carries the sign-off run's
``SIGNOFF PASS`` line (``xde`` and ``xde-eco``), commit dc455ee and a clean
work tree; release 1.1's names ``eco/r24.patch`` and its checksum. Before
that, ``make handoff`` ran on run 016's database in the clone that made it
(commit 9da61d5), with the same comparison result.
