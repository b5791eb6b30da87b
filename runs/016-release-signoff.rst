Run 016: the release make signoff
=================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit 9da61d5 beside the project folder, so that the lock check compared
the limits, with build/ linked to an empty folder and its own kit copy. It
ran from 06:29 to 09:42 UTC (193 minutes) and printed SIGNOFF PASS. This is
the release run of 1.0.

The change: slew repair at global route
---------------------------------------

Run 015 failed only on the slew of two data nets at SS (375.5 ps and 330.9
ps against 320 ps), each driven by an SDFHx1 QN over a long wire. Repair at
global route aimed 10% under the limit (288 ps) on global-route parasitics.
``scripts/slew_estimates.tcl`` lists every pin over 150 ps at SS in func
mode three ways on a finished build folder: from global-route estimates (the
global route run again on grt.odb with the route stage's layers), from
placement estimates, and from the routed extraction that the ECO stage wrote
(eco_routed.spef). ``scripts/slew_ratio.py`` compares the lists. On run
015's first pass, at 8 threads:

.. code-block:: text

   pin                                                          extracted     grt placement
   u_slice_store.low_pair[4]$_DFF_P_/SI                             375.5   261.0     263.9
   _80254_/A2                                                       363.2   257.9     249.5
   u_slice_store.g_bank[7].u_sram.rdata[50]$_DFF_P_/QN              363.1   257.9     249.5
   u_slice_store.g_bank[0].u_sram.read_pending$_DFF_P_/SI           330.9   243.5     243.1
   place3491/A                                                      324.0   241.2     231.6
   u_pe_array.g_pe[22].u_pe.cell_live$_SDFF_PP0_/QN                 324.0   241.2     231.6
   4303 pins estimated above 180 ps at global route: extracted/estimated median 0.97, largest 1.44

So the estimate is right on the median but reads up to 1.44 times low, and
the failing pins were estimated at 241 to 261 ps, under the repair's 288 ps.
Commit 9da61d5 sets the margin at global route to 35% (208 ps; 208 x 1.44 =
300 ps) and removes the electrical row from signoff/pending. Placement and
the clock stage keep 10%.

Before the release run, the route stage's steps up to grt.odb were run with
the new margin on run 015's cts.odb (same netlist and clock tree), at 4
threads: repair found 139 slew violations, resized 74 cells and put 144
buffers on 74 nets; the worst setup at SS on global-route parasitics was
+0.8 ps after repair (run 015: +0.2 ps) and hold at FF +10.0 ps in both.
Among the resized drivers, the QN outputs of run 015's two failing nets
became SDFHx2. The release run, at 8 threads, repaired the same counts and
ended global route with +0.9 ps at SS and +10.0 ps at FF.

The release run
---------------

.. code-block:: text

   cts: 19 clock pins over 40 um from their driver split by a buffer halfway
   cts: scan chains regrouped by clock leaf, 8745 flops, scan wiring 27613 um before, 43426 um after
   [INFO RSZ-0032] Inserted 5139 hold buffers.   (and 6 more in shift mode)
   route: global route overflow 0
   [INFO RSZ-0038] Inserted 144 buffers in 74 nets.
   [INFO RSZ-0032] Inserted 324 hold buffers.    (and 95 more in shift mode)
   [INFO DRT-0199]   Number of violations = 16628.
   [INFO DRT-0199]   Number of violations = 2115.
   [INFO DRT-0199]   Number of violations = 1311.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   eco: shift round 0, 1 short paths, 0 cells swapped to RVT
   eco: func round 0, 1 short paths, 0 cells swapped to RVT
   eco: 0 register clock pins over 58.0 ps at SS
   SCAN SHIFT PASS: 8 chains, 8745 flops, 2812 shift cycles
   FOUR-STATE PASS: no control output unknown from core_clk cycle 8 of the reset to cycle 1505
   PASS  electrical   13 of 13 items passed
           pass slew/func/SS 0 pins over; worst u_slice_store.write_word[3]$_DFF_P_/SI 0.2713 ns (at most 0.32)
           pass slew/func/TT 0 pins over; worst _89074_/SE 0.2532 ns (at most 0.32)
           pass slew/func/FF 0 pins over; worst _89074_/SE 0.2616 ns (at most 0.32)
   PASS  clocks       16 of 16 items passed
           pass slew/func/TT 40.452 ps (at most 60), u_sequencer.since[3]$_SDFFCE_PP1P_/CLK; 0 of 8745 pins over
   PASS  ir           2 of 2 items passed
           pass drop/VDD 1.02 % (at most 2), 7.14 mV at delaybuf_22_core_clk (72.198, 103.95)
           pass drop/VSS 1.327 % (at most 2), 9.29 mV at u_slice_store.g_bank[0].u_sram.u_macro (10.52, 22.944)
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS xde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures (report.json of the run, kept outside the repository; runs/signoff.csv
holds the 17 that it records):

- setup +6.8 ps at SS (run 015: +18.4), worst path from PE 0's h_reg to the
  X-drop unit's first stage; shift +3,324.7 ps
- hold +1.0 ps at FF, +12.1 at TT, +22.7 at SS, in both modes; the worst
  path at FF is a scan link (QN to SI) between two slice-memory read
  registers under different clock gates, which the ECO stage listed and
  could not swap (two flops)
- 56,581 placed cells, 8,254 um2 of cells, 57.1% utilization
- power 70.0 mW at TT on the workload, 57.4 mW of it in the memories
  (Liberty plus 2.5 mW each)
- clock latency means core_clk 357, 271 and 222 ps and ctl_clk 364, 268 and
  212 ps at SS, TT and FF; port skew at most 39.8 ps (core_clk, SS) against
  62.5 ps
- 0.905 cells per cycle per PE, band 504; coverage 100% lines and 98.97%
  branches; mutants 30 of 30 and 16 of 20 control; gatesim 22 of 22
- DRC, LVS, equiv, rtl, routing (397 um on M7) and lock pass

The slew estimates on this run's databases, the same way (4 threads):

.. code-block:: text

   pin                                                          extracted     grt placement
   u_slice_store.write_word[3]$_DFF_P_/SI                           271.3   192.7     188.9
   _80255_/A2                                                       267.3   191.5     183.7
   u_slice_store.g_bank[3].u_sram.rdata[50]$_DFF_P_/QN              267.3   191.5     183.7
   _80068_/A3                                                       265.5   201.9     172.8
   u_slice_store.low_pair[4]$_DFF_P_/SI                             263.3   197.7     191.9
   3454 pins estimated above 180 ps at global route: extracted/estimated median 0.97, largest 1.41

The worst pins are again scan links between slice-memory read registers
and the chains' next flops. The clock gates' SE pins (``_89074_`` and
others, 253 to 262 ps) are on scan_en, which is constant in func, so
repair at global route, which runs in func, leaves them; they had up to
254.8 ps in run 015 (SS) and are under the limit by 58 ps or more here.

What was not found: why extraction reads up to 1.4 times the global-route
estimate on these nets while the median is 0.97. The margin covers the
ratio seen in two runs, not a bound.

Hand-off
--------

``make -j6 handoff THREADS=1`` ran in the same clone right after the run
(09:46 to 09:48 UTC). It made the corner-free views again from final.odb,
kept the run's Liberty views, timed the final database with the project's
SDC and with the hand-off SDC in a session for each mode and corner, and
collected the files:

.. code-block:: text

   handoff_sdc: shift TT min         project     12.06 ps  hand-off     12.06 ps  same
   handoff_sdc: PASS, 36 worst slacks equal
   handoff: 13 files in build/xde/handoff, commit 9da61d5 (dirty), SIGNOFF PASS xde

The manifest calls the work tree dirty because its one change is
runs/signoff.csv, which the sign-off run wrote (``--record``); that file is
committed on main with this record.
