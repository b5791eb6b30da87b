Run 017: release 1.1, the R24 ECO
==================================

Release 1.1 fixes finding R24 of the design review record as a functional
ECO on release 1.0's database. The frozen design (rtl/, constraints/, flow/
and signoff/xde.toml) is unchanged. The RTL, model and testbench change is
eco/r24.patch, which make applies to a copy in build/eco/src, and the ECO
itself is a script on release 1.0's final database.

The change
----------

After a stream that ends at column 2,048 before its last PE's tail flag is
seen, the sequencer waits until the band tracker shows the whole bottom row
of that strip, found by the strip parity that the row's columns carried
through the chain, and loads ``lb + W`` (``hi + 1``) as the tail column for
the next strip's PE 0 (specification, section Strips and bands). The patch
adds four registers (``above_wait`` and ``wait_strip`` in the sequencer,
``bottom_strip`` and ``band_strip`` in the X-drop unit) and changes the next
state of ``above_known`` and ``above_from``.

Synthesis of the patched RTL with the frozen settings gives 50,928 standard
cells and 8,749 flops (release 1.0: 50,966 and 8,745). ``eco/cones.py``
compares it with release 1.0's netlist:

.. code-block:: text

   cones: u_sequencer.ending_last changes clock group with u_sequencer.above_from[0], so its cone is taken too
   changed registers  14: u_sequencer.above_from[0..11] u_sequencer.above_known u_sequencer.ending_last
   new registers      4: u_sequencer.above_wait u_sequencer.wait_strip u_xdrop.band_strip u_xdrop.bottom_strip
   cone roots         20: 18 D, 1 clock gate enables, 1 clocks moved
   cone cells         192 in the patched synthesis (62 of them buffers), with the new registers 196
   cells to add       130 and 4 registers (synthesis buffers are not copied)
   boundary nets      73: 0 ports

In release 1.0, ``ending_last`` shared the clock gate of ``above_from`` (both
load at the stream end). The patched gate also opens for the fill, so
``ending_last`` leaves it for the ungated clock with an enable mux, as the
patched netlist has it. The cell budget of the ECO's sign-off configuration
is therefore 2 x 196 = 392 cells added and removed.

Function
--------

On the patched copy, all at 24 PEs:

- ``python3 -m pytest -q model/tests``: 103 passed (418 s). Release 1.0's
  three hand-derived counts of the flat-gap seed became release 1.1's
  (13,821 at 32 PEs, 13,669 at 36, 13,769 at 35).
- ``signoff run signoff/xde_eco.toml --only lock,design,bench,coverage,mutants``:
  lock, design, bench (12 runs, all ``BENCH PASS``), coverage (100% lines,
  98.99% branches) and mutants (30 of 30, 16 of 20 control) pass.
  ``bench_r24_cycles`` is 14,413, the patched model's count for the
  specification's R24 example at 24 PEs (353,391 under release 1.0). The four
  survivors are release 1.0's four; the testbench description traces
  ``above_known`` stuck at 1, which cannot change a port in release 1.1
  either.
- The four-state simulation on the patched RTL passes.

Trials of the ECO scripts
-------------------------

Release 1.0's final database was not ready in this session (below), so the
two halves of the physical ECO were tried apart:

- ``eco/eco.tcl`` on release 1.0's placed database (place.odb of the rebuild,
  no clock tree, no fill), at 4 threads: the 130 cone cells and 4 registers
  went in, the enable of clock gate ``_89123_`` moved to the new cone,
  ``ending_last`` moved to the ungated clock, 19 cells of the old cones were
  swept, and detailed placement legalised the new cells with every other
  cell locked.
- The same on the rebuild's grt.odb (clock tree built and repaired, globally
  routed, no fill). The new registers took the clocks of their nearest
  siblings (``clknet_leaf_0_core_clk_regs`` and ``clknet_leaf_1_core_clk_regs``
  for the ungated ones, ``clknet_1_1__leaf__47052_`` under the ``out_valid``
  gate for ``bottom_strip``). Hold repair failed at first: ``repair_timing
  -hold`` works on every endpoint of the block (1,169 under the margin on
  placement estimates) and stopped on a held net:

  .. code-block:: text

     [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_core_reset.rst$_DFF_P_/QN'.

  The script now checks only the ECO's 19 endpoints (the new and changed
  registers' D pins and the gate's enable) and puts BUFx2 ahead of any that
  is under 10 ps. On placement estimates the worst of them had 14.9 ps at
  ``above_known`` and 19.0 ps at ``above_from[4]``, so none was buffered;
  210 nets were listed for routing. Setup at SS on placement estimates was
  +13.6 ps, the same as before the edit.
- ``eco/route.tcl``, ``eco/splice.py`` and ``eco/load.tcl`` on the routed
  database of OpenROAD-flow-scripts' own sample design gcd on the same
  platform, with the wires of 10 of its 431 routed nets destroyed: 421 nets
  were held as special wires (5,063 shapes), the 10 nets routed with 0
  violations in 8 s, and in the spliced DEF every held net's routing is
  identical to the original's. The router's own check cannot be run on the
  loaded database (DRT-0626, it has no guides), so the DRC of a spliced
  layout rests on the sign-off run's deck, which has not run yet.
- The sign-off tool on that trial database (a scratch configuration equal to
  ``signoff/xde_eco.toml`` but for ``files.odb``, not committed):
  ``signoff run --only equiv,rtl`` and then ``--only gatesim,structure``
  passed. gatesim ran the 12 bench runs on the patched synthesis and on the
  trial database's netlist (24 of 24, the R24 seeds at the model's cycle
  counts), and structure found no latch, loop or badly driven net. equiv
  proved all 171 outputs and
  the next state, clock and reset of all 8,749 registers equal to the patched
  synthesis (scan held off, as ``[[inserted]]`` says), and rtl matched the
  patched RTL (4 of 27,832 compare points on 20,000 random cycles, as in
  release 1.0). So the cones, the moved enable and clock, and the sweep give
  the patched function; the trial database is not the final one, since it
  has neither fill nor detailed routing.
- The held-net conversion at this block's size: on the rebuild's grt.odb,
  with a made-up two-segment wire per pin on each of the 57,079 signal nets,
  the loop of ``eco/route.tcl`` turned 442,935 shapes into special wires in
  10 s at one thread.

Release 1.0 on this machine
---------------------------

The ECO starts from release 1.0's final database, which ``make signoff``
builds first. A clean build of commit e15d208 at 8 threads (the release 1.0
record) gave the same synthesis (50,966 standard cells), the same clock
stage (5,139 and 6 hold buffers, 19 far clock pins split, scan wiring 27,613
to 43,426 um) and the same 324 hold buffers and 144 slew buffers at global
route in functional mode as run 016, but 102 hold buffers in shift mode
against run 016's 95:

.. code-block:: text

   [INFO RSZ-0032] Inserted 324 hold buffers.
   [INFO RSZ-0032] Inserted 102 hold buffers.      (run 016: 95)
   [INFO DRT-0199]   Number of violations = 16873.  (run 016: 16628)

The route stage was run again from the same cts.odb with nothing else on the
machine and gave 102 again, so the difference is repeatable here; its cause
was not found (the machine's image is Debian 13, and run 016's is not
recorded). Detailed routing then converges more slowly than run 016's: the
first pass was at 8,980 violations 60% into its second iteration after
about 85 minutes of routing, where run 016 had ended that iteration at 2,115.

The second route stage was stopped at 18:18 UTC, 60% into its second
iteration at 8,980 violations, the same count as the first pass at the same
point, so that the session could end between runs.

The scripts' own checks, each on a bad input: ``eco/cones.py`` with a
register list that names no register of the patched netlist stops
(``u_sequencer\.no_such_register$ matches no register``); ``eco/splice.py``
stops on a changed net that the placed DEF lacks and on one that is routed
there already.

What remains
------------

- Release 1.0's final database on this machine, from a finished detailed
  route (about two hours of it at 8 threads, or more at the pace seen here).
- The ECO stage on it, from ``eco/eco.tcl`` to the views, and the first run
  of ``signoff/xde_eco.toml``. The ``except`` list of its ``[frozen]`` table
  (the swept gates and the fillers that give way) and the check of the goal
  ``eco_cells_changed`` come from that run.
- Hand-off and the README's targets table for release 1.1.
