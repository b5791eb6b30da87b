Run 012: hold buffers of the clock stage, by endpoint class
===========================================================

Run 007 left the clock stage with about 5,500 hold buffers, a tenth of the
placed cells. ``make hold-classes`` (``flow/hold_classes.tcl``) now sorts
them. A chain of hold buffers starts at a buffer that no hold buffer
drives. The worst hold path through its first buffer names the launch and
the capture, and the chain counts as one of these classes:

- memory: the capture is a memory input;
- scan: the capture is an SI pin;
- crossing: launch and capture are on different clocks;
- input: the launch is an input port;
- other: the rest, split by whether the launching and capturing flops sit
  behind a clock gate.

The first five trials ran the clock stage on the same placement (the frozen
RTL, synthesised at commit 0ed8a61, placed at 8 threads). The last row is
the closing run's clock stage, with the band-end RTL of commit 6b1a1c5, in
its own clean build at commit e933d8c.

===========================================================  ======  ====  ========  =====  =====  =====  ========  ========  ====
Clock stage                                                  memory  scan  crossing  input  other  total  setup SS  hold FF   area
===========================================================  ======  ====  ========  =====  =====  =====  ========  ========  ====
as built (run 007's stage)                                   19      582   1,109     901    3,252  5,865  +13.0 ps  +10.1 ps  57%
gates balanced                                               20      631   1,395     1,166  2,542  5,757  +20.1 ps  +3.9 ps   57%
gates split, then balanced                                   9       642   1,487     940    2,113  5,194  +11.8 ps  +9.4 ps   57%
split, balanced, row gates ahead                             8       728   1,517     959    1,699  4,914  +18.8 ps  +9.2 ps   57%
same, moves only to nearby leaf nets                                                               4,870  +12.4 ps  +9.3 ps   57%
closing run (band-end RTL, leaf buffers at their registers)  0       744   1,612     983    1,795  5,137  +12.8 ps  +9.9 ps   57%
===========================================================  ======  ====  ========  =====  =====  =====  ========  ========  ====

Totals count the functional and shift passes. In each trial two or three
buffers had no hold path through them and count in no class. Slack is after the stage's
repair, on placement parasitics, in mode func. The classes of the fifth trial
were not counted. The closing run's classes are
from ``make hold-classes`` on that run's clock stage. The limited moves
came from clock-pin slews of up to 97 ps at TT when a gate hung on a trunk or
a net 40 um away; the closing run also moves leaf buffers that stood up to
60 um from their registers.

The largest class was "other", and 2,977 of its buffers sat on paths
between two flops that are both behind clock gates. The flow's clock gates
are inferred by synthesis, one for each enable. The gate of the query rows'
shadow registers drives 1,272 flops spread over all 24 PEs, and the tree
builder gave it one subtree whose registers arrived over 80 ps (440 to
520 ps at SS), while the registers of all 164 gates had means from 430 to
511 ps against 439 ps for all core_clk registers. Traced by name, 1,239
chains ran from a PE's ``row_shadow_sub`` to its ``row_sub`` and 514 from
``row_shadow_index`` to ``row_index``: the copy of the shadow row into the
working row, which has no logic between the flops.

The clock stage now does four things about it (``flow/cts.tcl``):

1. Before the tree, a gate with more than 64 registers is split by location
   into clones that share its enable (9 gates, 51 clones), so no gate's
   subtree crosses the array.
2. After the tree, a leaf buffer that drives only registers and gates
   moves to their centre when it stands more than 15 um from it.
3. Then each gate whose registers' mean arrival is more than 12 ps off its
   clock's mean is delayed by BUFx4 stages or takes its clock from a tree
   net of at most 16 pins within 20 um that is earlier by the difference.
4. The gates of each PE's working row (``row_sub``, ``row_index``,
   ``row_valid``) aim 15 ps ahead of that mean, because the copy into them
   needs the 8 ps of hold uncertainty and the 12 ps repair margin from the
   clocks alone. Starting the row earlier only adds setup slack to its
   paths into the PE's loop.

.. code-block:: text

   cts: 9 clock gates split into 51 more clones of at most 64 registers
   cts: 106 leaf buffers moved to their registers
   cts: 3 clock gates delayed by 3 buffers, 141 moved to earlier nets
   cts: mean arrival at SS core_clk 373.0 ps, ctl_clk 227.9 ps
   cts: 6 buffers at the roots for balance
   [INFO RSZ-0032] Inserted 5130 hold buffers.        (closing run)

In the fourth trial the row copies fell from about 1,750 chains to 697
buffers (403 on ``row_sub``, 294 on ``row_index``), and the stage as a whole
lost 16% of its hold buffers, while setup gained 6 ps. Balancing
the gates moved the register tree's mean from 439 to 372 ps, and the port
budgets count from that mean, so the input and crossing classes grew while
"other" shrank. What stays has causes that the clock stage cannot remove:

- input: the interface gives every input a minimum delay of 0 from the
  clock's mean arrival, so an input captured by a register that is clocked
  later than the mean needs delay inside the block.
- crossing: the integration notes allow the two clock pins 25 ps of skew
  either way, which the constraints add to the hold uncertainty of every
  path between the clocks (33 ps in all), so a register-to-register
  crossing with little logic needs delay however well the trees match.
- other: the shift paths of the query rows through the 24 PEs and the
  other direct copies need the 20 ps of uncertainty and margin, as the row
  copy did, and the gates of the rest are now within 12 ps of each other.

Not done: a useful-skew step for the remaining direct copies, and a hold
margin below 12 ps, which would trade buffers for the risk that extraction
moves hold by more than the margin (run 010 lost up to 10 ps on the
crossings between global route and extraction).
