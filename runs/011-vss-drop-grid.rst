Run 011: static drop on VSS, and the M8/M9 grid
===============================================

Sign-off read 3.35% of drop on VSS in runs 008 to 010, against a limit of 2%,
worst at the south-west slice memory. The VSS bumps nearest the south edge
sit at y = 37.5 um, so the south 37 um of the die, which holds 8 of the 12
memories, is fed only from the north through the M9 straps. ``make ir`` had
reported 1.3% on the same grid, because it fed each rail over the whole
16 um pad area, while sign-off feeds one point on each M9 strap under a pad.

We first made the flow's analysis agree with sign-off. ``flow/ir.tcl`` now
feeds the same strap points that it writes for the sign-off configuration,
each as a 1 um square. On run 005's floorplan with the frozen RTL, placed
again with the synthesis of commit 0ed8a61, it read VSS 3.23% and VDD 2.39%
(sign-off on run 010: 3.35% and 1.86%), so it is close on VSS and
pessimistic on VDD. The map below (the worst drop in each 14 um square, mV,
north up, zero where a memory leaves no cell) shows that the south is the
worst part, but also that the drop is high everywhere, about 13 to 16 mV in
the middle of the die:

.. code-block:: text

   VSS, M8/M9 straps 1.6 um every 10 um a rail (runs 005 to 010)
           0   14   28   42   56   70   84   98  112  126  140  154  168  182  196  210
    126 13.2 12.1 10.7  8.3  8.8  8.7  6.4  6.6  6.7  6.0  6.4  6.6  6.4  5.8  6.0  6.6
     98 16.6 12.5 12.9 12.6 11.2 11.4  9.2 10.0 10.2  9.8 10.6 11.1 11.0 10.7 11.2 11.2
     70 16.1 15.6 14.5 13.7 13.3 13.7 12.9 14.0 13.7 14.2 14.3 15.1 15.1 15.2 15.0 15.0
     42 18.5 17.0 16.6 15.2 15.2 15.2 14.2 15.1 15.5 15.4 15.3 16.5 16.3 15.1 16.1 16.5
     14 22.6 20.6 20.4 19.6 18.0 18.2 15.8 16.3 16.3 16.5 17.9 20.5  0.0 19.7 19.8 22.1

The cause is the top of the grid. M9 is about 0.36 ohm a square and M8
about 0.34, and with 1.6 um straps every 10 um of each rail the two layers
act as a sheet of about 2.2 ohm a square in each direction, fed at points
50 um apart. Each 16 um bump also lands on only two straps of its rail.
The M5 to M7 straps lie below that sheet and carry the current only over a
few microns, so straps added there would cost routing tracks and gain
little. The fix is on M8 and M9 only, where no signal routes: 1.8 um straps
every 6 um a rail (1.2 um apart, within the deck's 1 um rule for wide
metal and its 2 um width limit), so each bump lands on three straps and the
sheet has about twice the metal. The bump assumption of the integration
notes is unchanged.

==========================  ===================  ===================  ===================
Grid (M8 and M9)            VSS worst drop       VDD worst drop       Worst place
==========================  ===================  ===================  ===================
1.6 um every 10 um          22.6 mV (3.23%)      16.7 mV (2.39%)      slice memory 0, south-west
1.6 um every 6 um           11.0 mV (1.57%)      10.2 mV (1.46%)      slice memory 7, south-east
1.8 um every 6 um (chosen)  9.3 mV (1.32%)       9.6 mV (1.38%)       slice memory 7, south-east
==========================  ===================  ===================  ===================

.. code-block:: text

   VSS, M8/M9 straps 1.8 um every 6 um a rail
           0   14   28   42   56   70   84   98  112  126  140  154  168  182  196  210
    126  4.2  3.8  3.2  2.8  2.8  2.7  1.7  1.8  2.0  1.8  2.1  2.1  2.0  1.9  2.1  2.4
     98  6.4  4.1  4.7  4.9  3.5  3.8  3.0  3.4  3.6  3.9  4.6  4.8  4.8  4.7  4.8  4.8
     70  5.3  4.7  4.1  3.8  3.8  4.7  4.0  5.2  4.6  5.2  5.3  6.2  6.2  6.1  6.1  6.1
     42  5.9  5.3  5.0  5.2  5.1  4.9  4.8  4.8  5.7  5.6  5.7  6.4  6.1  5.6  6.0  6.0
     14  8.8  7.3  7.2  7.3  5.7  5.9  4.7  5.2  5.1  5.3  6.1  8.0  0.0  7.4  7.5  9.3

These figures come from the flow's analysis of the placed database at TT,
with vectorless activity (66.2 mW), with each grid rebuilt by pdngen on the
same placement. A run of the kit's KLayout deck on a GDS of that placed
database was stopped after an hour without a result. The closing run
(run 013, band-end RTL, this grid) gave the sign-off figures: VSS 1.33%
(9.29 mV at slice memory 0) and VDD 1.04% at 70.0 mW, global-route overflow
0, and DRC and LVS passing. Since the grid adds nothing on M5 to M7, global
routing saw the same tracks as before.

Not covered here: the chip's drop down to the bumps, and the memories'
current, which is the plan's 2.5 mW each and not a model's.
