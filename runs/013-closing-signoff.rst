Run 013: the closing make signoff, with the band-end RTL
========================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone with
build/ linked to an empty folder and its own kit copy. It started at commit
a177581, from the kit through placement. The clone took three later commits
of ``flow/cts.tcl`` before or at the clock stage (2a9bb3b: working-row gates
ahead; 325ad50: the scan chain trace follows buffers, after the stage failed
with 8,729 of 8,745 flops traced; 53b381e and e933d8c: gate moves limited to
nearby leaf nets, and leaf buffers moved to their registers, after clock-pin
slews of up to 97 ps at TT). Each time make went on from the placed
database, whose inputs those commits do not touch, so the run as a whole is
that of commit e933d8c. It took 177 minutes in its last invocation, 72 of
them in detailed routing.

.. code-block:: text

   route: global route overflow 0
   [INFO DRT-0199]   Number of violations = 16867.
   [INFO DRT-0199]   Number of violations = 2202.
   [INFO DRT-0199]   Number of violations = 1391.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   eco: 2 cells swapped to RVT, listed in build/xde/reports/eco_swaps.txt
   SCAN SHIFT PASS: 8 chains, 8745 flops, 2812 shift cycles
   FOUR-STATE PASS: no control output unknown from core_clk cycle 8 of the reset to cycle 1505
   SIGNOFF FAIL xde (not signed off): 24 passed; failed: rtl, ir, electrical;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The rtl and ir checks failed only on their pending rows: their items all
passed (rtl with 4 of 27,820 compare points on random cycles, VSS drop
1.33%), and sign-off asked for the rows to go. They are removed. The one
real miss is electrical: 21 SE pins of clock gate clones at 0.56 ns of slew
against Liberty's 0.32 ns. The clones share the scan_en net of the gate they
split, and the clock stage repaired slew only in func, where scan_en is held
at 0. Commit 4265b9b adds a repair in shift mode; a clock-stage trial on the
frozen placement then gave 201 ps at the worst SE pin, but that revision has
not been routed. The miss stands in signoff/pending. The lock check is not
applicable in a clone outside the project folder, and ``--record`` wrote
runs/signoff.csv.

================================  ==============================  ==============================
Figure                            Run 010 (frozen RTL)            Run 013 (band-end RTL)
================================  ==============================  ==============================
setup WNS, SS                     +27.7 ps                        +27.2 ps
hold WNS, FF (both modes)         +3.2 ps                         +4.5 ps
clock-pin slew, TT                not recorded                    41.3 ps (limit 60)
placed cells                      56,597                          56,474
utilization                       57%                             57.1% (8,238 um2 of cells)
power (workload)                  70.2 mW                         70.0 mW
IR drop VDD / VSS                 1.86% / 3.35%                   1.04% / 1.33%
DRC, LVS                          run 009: pass                   pass, pass
throughput                        0.945 cells/cycle/PE            0.905 cells/cycle/PE, band 504
================================  ==============================  ==============================

``make handoff`` then built its 14 files from this database, with the
sign-off report of this run.
