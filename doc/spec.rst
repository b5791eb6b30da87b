Orrisroot-XDE specification
===========================

Orrisroot-XDE extends one seed hit at a time, first to the right and then to
the left, with affine-gap X-drop scoring, and returns the best score and its
end coordinates for each direction. A genomic search accelerator holds 64 of
these units. The block is one flat level, ``xde``, on ASAP7 at 800 MHz with
twelve fakeram_256x64 memories. There is no traceback: the unit only scores.

The ports, the seed record, the result layout and the registers are given in
the interface document. This document gives the algorithm to the cycle, the
architecture that carries it out, and the floorplan and clocking. The
reference model implements this document and is the arbiter of every cycle
count.

In what follows ``P`` stands for the number of PEs, ``NUM_PE`` in the RTL
package. It lies between 24 and 40.

Scoring
-------

A cell ``(i, j)`` pairs query base ``i`` with reference base ``j``, both
counted from the seed point, 1 to 2,048. Row 0 and column 0 are the seed
point's row and column. Each cell has three scores: ``H`` (best alignment
ending at the cell), ``E`` (ending in a gap along the reference, entered from
the left) and ``F`` (ending in a gap along the query, entered from above).

Scores are 16-bit two's complement. The value -32,768 marks a dead score. Live
scores saturate at -32,767 and +32,767. Two operations are used:

- ``add(a, b)`` is dead when ``a`` is dead, otherwise ``a + b`` clamped to
  [-32,767, 32,767].
- ``max`` is the ordinary signed maximum, so a dead score loses every
  comparison.

With ``open`` and ``extend`` the unsigned gap parameters (a gap of ``k`` bases
costs ``open + (k-1) * extend``) and ``sub(q, r)`` the signed substitution
score, a computed cell takes::

    E(i,j) = max(add(H(i,j-1), -open), add(E(i,j-1), -extend))
    F(i,j) = max(add(H(i-1,j), -open), add(F(i-1,j), -extend))
    D(i,j) = add(H(i-1,j-1), sub(q_i, r_j))
    H(i,j) = max(D(i,j), E(i,j), F(i,j))

and is then pruned: if ``H(i,j)`` is below the threshold of the cycle in which
the cell is computed, ``H``, ``E`` and ``F`` all become dead. A cell that is
not pruned keeps its ``E`` and ``F`` as computed. A dead ``H`` is always
pruned, since every threshold is live.

Every cell that is not computed is dead. This covers the cells outside a
strip's band, the rows past 2,048 and the columns past 2,048. In particular
the first column of every strip sees dead left and diagonal neighbours.

Row 0 is generated, not computed. With ``H00`` the direction's start score and
``T0 = max(H00 - X, -32,767)``::

    H(0,0) = H00                       F(0,0) = dead
    H(0,j) = H00 - open - (j-1)*extend  when that is at least T0, else dead
    F(0,j) = dead                       for j = 1 to 2,048

The arithmetic of row 0 is exact (no clamping is needed, since a live value is
at least ``T0``). ``L0`` is the last live column of row 0, 0 when ``H(0,1)`` is
dead.

Column 0 is computed like any other column when a strip's band starts at 0.
Its cells have dead left and diagonal neighbours, so ``H(i,0) = F(i,0)``
carries the vertical gap from the origin, and it is pruned like every cell.

Query base ``q_i`` and reference base ``r_j`` are the 3-bit codes of the
direction's windows (the interface document, section Windows). Codes 4 to 7
all score as N. The substitution score is byte ``5q + r`` of the working set,
with ``q`` and ``r`` limited to 4.

Prune threshold
~~~~~~~~~~~~~~~

The running best of a direction is the largest ``H`` over every cell computed
so far in that direction, and ``H00``. It starts at ``H00`` for each direction
of each seed, so the left extension never inherits the right one's best. The
threshold used by every PE in cycle ``t`` is::

    thr(t) = max(best(t-6) - X, -32,767)

where ``best(t')`` is the running best over the cells computed in cycles up to
and including ``t'``. Until cells computed six cycles earlier exist this is
``max(H00 - X, -32,767)``. The difference is taken in full before the clamp, so
a best of -20,000 with ``X = 20,000`` gives -32,767 and never wraps to a
positive threshold. The lag of 6 is exact: the RTL's max tree, best
register and threshold broadcast together take six cycles, at every accepted
``P``.

The best position is the cell ``(i, j)`` that holds the running best. It
starts at ``(0, 0)``. It moves only when a cell's ``H`` is strictly greater than
the running best. When several cells in one cycle hold the same maximum, the
one in the lowest-numbered PE wins.

A cell that reaches +32,767 is clamped there, and later cells of the same
value do not move the best. With a start score of 0 and matches of +100 along
the diagonal, for example, ``H(327,327)`` is 32,700, ``H(328,328)`` clamps to
32,767, and the direction reports 32,767 at (328, 328) however far the match
runs. The direction goes on as usual, and no stop reason marks the clamp.

Strips and bands
----------------

Rows are processed in strips of ``P`` rows. Strip ``s`` (from 0) holds rows
``sP+1`` to ``sP+P``, and PE ``k`` (from 0) computes row ``sP+k+1``. The last
strip is ``S_last = ceil(2048/P) - 1``. Its rows past 2,048 are dead and count
nowhere: they never win the max tree and their PEs' outputs are dead.

Each strip streams a run of columns ``b_s`` to ``J_s``, its band, through the PE
chain. The band starts from the previous strip's bottom row, which for strip 0
is row 0, and ends where the strip's own cells show that nothing further right
can be live.

- ``lb`` is the first live column of the previous bottom row (lower-bound
  tracking). For strip 0, ``lb = 0``.
- ``b_s`` is ``lb`` rounded down to an odd column: ``lb`` itself when ``lb`` is 0 or
  odd, ``lb - 1`` when ``lb`` is even. The extra column then computes dead cells
  only, and is streamed so that slice words are read whole.
- The stream goes on until the last PE's tail flag is seen (below), so
  ``J_s = min(2048, e_s + P + 5)``, where ``e_s`` is the first column at which
  the last PE raises its flag, and ``J_s = 2048`` when it raises none. Column
  2,048 ends a strip's stream and never a direction. Cells beyond ``J_s`` are
  not computed and count as dead, and they are dead in any case.

The tail flag of PE ``k`` at column ``c``, ``tail_k(c)``, states that row
``i = sP + k + 1`` is dead at every column from ``c`` on. Each PE raises it from
its own cell and the flag of the row above::

    tail_k(c) = tail_k(c-1) or (cell (i,c) is dead and tail_{k-1}(c))

with ``tail_k(b_s - 1)`` false. The rule is exact because dead scores never
revive. If ``(i,c)`` is dead and row ``i-1`` is dead from ``c`` on, then
``(i,c+1)`` has dead left ``H`` and ``E``, a dead diagonal and a dead ``H`` and
``F`` above, so it is dead too, and so is every later cell of the row. The flag
of the last PE therefore means that the whole strip is dead from that column on.
Rows past 2,048 are dead, so their PEs pass the flag on.

PE 0 takes the flag of the row above from the previous bottom row:

- In strip 0 the row above is row 0, which never revives, so
  ``tail_{-1}(c)`` is true where ``H(0,c)`` is dead, that is for ``c >= L0 + 1``.
- In a later strip ``tail_{-1}(c)`` is true for ``c >= e_{s-1}``, the column at
  which the previous strip's last PE raised its flag.
- When the previous strip's stream reached column 2,048 before its last PE's
  flag was seen (``e_{s-1} + P + 5 > 2048``, or no flag at all), the two
  releases differ. A stream with ``e_{s-1} + P + 5 = 2048`` ends on its flag.

  - Release 1.0: PE 0 never raises its flag, and the strip streams to 2,048.
    This is safe, since it only computes dead cells, but it carries on: every
    later strip of the direction then streams to 2,048 as well (design review
    record, finding R24).
  - Release 1.1: PE 0 takes the flag from the previous bottom row's band once
    the band tracker has seen that whole row. With ``hi_{s-1}`` its last live
    column and ``rho_{s-1} = iota_{s-1}(J_{s-1}) + P + 6`` the cycle from which
    the sequencer knows the row's last column, ``tail_{-1}(c)`` is true for
    ``c >= hi_{s-1} + 1`` in every column issued in cycle ``rho_{s-1} + 1`` or
    later, and false in the columns issued before. The strip then ends by its
    own tail flag like any other.

Why the release 1.1 rule never loses a live cell. The previous strip streamed
every column up to 2,048, so its bottom row is known at every column, and it
is dead at every column after ``hi_{s-1}``, which is what ``tail_{-1}(c)`` for
``c >= hi_{s-1} + 1`` states; the flag rule above is then exact by the same
argument as before. A column issued before ``rho_{s-1} + 1`` sees the flag
false, which declares nothing dead: it can only lengthen the stream. The
cases:

- The band tracker finishes after the strip starts. This is the usual case,
  since ``rho_{s-1}`` lies ``P + 6`` cycles after the previous strip's last
  issue and the stream rule puts the strip's start only 5 cycles after it. The
  early columns compute as in release 1.0 and the flag appears from the first
  column issued after ``rho_{s-1}``. The flag of a row is monotone in ``c`` in
  both parts, so the tail rule sees a flag that rises once and stays.
- The band tracker finishes before the strip starts. The query-row rule or the
  band start rule can hold the start back past ``rho_{s-1}`` when the previous
  stream was short (``n_{s-1} <= P - 6``, a band that starts within ``P`` of
  column 2,048). Every column then takes the exact flag. Such a strip streams
  to 2,048 anyway, since ``e_s >= hi_{s-1} + 1 > b_{s-1} >= 2055 - P``. In the
  regression seed ``band_at_column_2048`` at 24 PEs, strip 7 streams columns
  2,045 to 2,048 from cycle 9,725, so ``rho_7 = 9758``, and strip 8 starts in
  cycle 9,773 by the query-row rule.
- The bottom row's only live cell is column 0 (``lb = hi = 0``): the flag is
  true from column 1. Column 0 is streamed (``b_s = 0``), so the vertical gap
  from the origin goes on into the strip's rows as before.
- ``hi_{s-1} = 2048``: the flag would start at 2,049, which is never issued,
  so the strip streams to 2,048 as in release 1.0. The live cell at 2,048 is
  computed in every row below it.
- The last strip, when ``P`` does not divide 2,048: its rows past 2,048 are
  dead and pass the flag on, as before. The last strip has no successor, so
  its own bottom row (empty in this case) gives no flag; the strip before it
  has a bottom row of real cells, and the rule treats it like any other.
- Left extensions: the rules are those of the right extension. Strip 0 of
  either direction takes its flag from row 0, and its own stream end loads the
  tail column for strip 1, so nothing of the right extension's last strip
  reaches the left one. The wait is filled before the direction ends in any
  case (``rho = E - 3``), and the sequencer also drops it at each direction
  start.
- An empty previous bottom row ends the direction (stop reason 1), so no
  strip follows it.

A strip's bottom row is the output of the last PE. Its live band width is
``W_s = hi - lb + 1`` over its first and last live columns, or 0 when it has
none (always 0 in the last strip when ``P`` does not divide 2,048). Column 0
is part of every bottom row. When ``H(i,0)`` is the only live cell of a bottom
row, ``lb = hi = 0`` and ``W = 1``, and the next strip streams from column 0,
so that the vertical gap from the origin goes on into the next rows.

A direction ends after strip ``s`` when ``s = S_last`` (stop reason 2, query
end) or when the bottom row of strip ``s`` has no live cell (stop reason 1,
empty band). The last strip gives reason 2 even when its bottom row is empty,
as it always is when ``P`` does not divide 2,048. The result of the direction is its running best and best position
once every cell has been counted.

Cycle timing
------------

Times below are cycles of ``core_clk``. Each definition is a rule of the
design, and the RTL meets every one of them exactly.

Extension start
~~~~~~~~~~~~~~~

The extension of a seed starts in cycle ``S``, the first cycle in which the
sequencer is idle, the bank that holds the next seed is fully loaded (from
cycle ``c + 5`` when its last beat is accepted at the end of cycle ``c``), the
result register is empty and the core is not starting up after a reset. At
the end of ``S`` the core latches the seed ID and both start scores and copies
the committed parameter set into its working set.

The right extension starts in cycle ``t_d = S + 1``. The left one starts in
cycle ``t_d = E_right + 1``, where ``E_right`` is the end cycle of the right
extension. At the end of cycle ``t_d`` every stage of the prune loop is loaded
with the direction's start score.

Columns
~~~~~~~

Column ``c`` of strip ``s`` is issued in cycle ``iota_s(c) = tau_s + (c - b_s)``,
one column a cycle with no gaps, from ``b_s`` to ``J_s``. ``tau_s`` is the strip's
start. The strip has ``n_s = J_s - b_s + 1`` columns. PE ``k`` computes the cell
of column ``c`` in cycle ``iota_s(c) + 4 + k``. The 4 cycles cover the slice read
from address register to PE 0's input register, bank select included.

The bottom row is observed by the band tracker. What the last PE computes for
column ``c`` is known to the sequencer from cycle ``iota_s(c) + P + 6``.

A PE updates its tail flag for column ``c`` from its registered cell, one cycle
after computing it, so PE ``k`` holds ``tail_k(c)`` from cycle
``iota_s(c) + 6 + k``. The last PE's flag is registered next to the bottom row,
and the sequencer sees ``tail_{P-1}(c)`` in cycle ``iota_s(c) + P + 6``. It
issues no column in the first cycle in which it sees the flag set, so the stream
ends after column ``e_s + P + 5``. The flag of strip ``s`` is seen from cycle
``tau_s + P + 6`` on, so a stream that does not reach 2,048 has at least
``P + 6`` columns.

Release 1.1 adds the wait for a stream that ends at 2,048 without the flag.
At the stream's end the sequencer notes that it waits and the strip's parity.
The band tracker registers, beside the band, the strip parity that the bottom
row's columns carried through the PE chain. The first cycle in which the
tracker shows a whole row (``band_done``) of the noted parity is
``rho_{s-1}``; at its end the sequencer loads ``lb + W`` of that row, which is
``hi_{s-1} + 1``, as the tail column, and the columns issued from the next
cycle on compare with it. The row of the same parity two strips back cannot be
mistaken for it. The wait for strip ``s-1`` starts at its stream end, and strip
``s-1`` launched only once strip ``s-2``'s band start had been seen, so by then
the tracker had left strip ``s-2``'s row for good. The next stream end replaces
the wait, and a direction start drops it.

Strip starts
~~~~~~~~~~~~

Strip 0 starts at ``tau_0 = t_d + P``. The ``P`` cycles load strip 0's query rows
into the PEs.

Strip ``s+1`` exists when strip ``s`` is not the last and its bottom row holds
a live cell. It starts at ``tau_{s+1}``, the first cycle that meets all of:

- ``tau_{s+1} >= tau_s + n_s + 4``. Four idle cycles follow a stream. The
  sequencer launches a strip only once its issue stage has stopped, and the end
  of a stream, and with it ``e_s``, is then known.
- ``tau_{s+1} >= iota_s(lb) + P + 8``, where ``lb`` is the first live column of
  strip ``s``'s bottom row: the band start is known two cycles before, and the
  slice word that holds it has been written.
- ``tau_{s+1} >= tau_s + 2P``: the query rows of strip ``s+1`` load into the
  PEs in the ``P`` cycles from ``tau_s + P + 4``, after every PE has taken strip
  ``s``'s rows.
- ``tau_{s+1} - t_d`` is even when ``b_{s+1}`` is odd, and odd when ``b_{s+1}``
  is 0, so that slice words are read in the read cycles of the slice.

The sequencer acts only on what the band tracker has seen. Strip ``s+1``
starts once ``lb`` is known, and an empty band is declared only when the last
PE's output for ``J_s`` is known, in cycle ``iota_s(J_s) + P + 6``. A stream
that ends on the tail flag has issued ``lb`` at least ``P + 6`` columns
earlier, since ``e_s`` lies past the last live column of the bottom row, so the
stream rule covers the band start rule. In a narrow band whose stream ends at
column 2,048 the last PE can reach ``lb`` after the stream rule's bound, and the
band start rule then holds the next strip back.

In a wide band the first rule binds, and a strip costs ``n_s + 4`` or ``n_s + 5``
cycles. Strip ``s+1`` then starts while the later PEs still work on strip
``s``: the strips overlap in the chain.

End of a direction and of the seed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A direction that ends after strip ``s`` ends in cycle
``E = iota_s(J_s) + P + 9``, six cycles after the last PE computed its last
cell, so that the running best holds every cell. The seed's result is loaded
into the result register at the end of cycle ``R = E_left + 1``. The
seed-to-result cycle count, which the result carries, is ``R - S``.

Example. Take ``P = 32``, ``X = 50``, ``open = 6``, ``extend = 2``, a query of
all ``A`` and a reference of all ``C``, so that strip 0's bottom row is empty
(a vertical gap stays live for 23 rows only). Row 0 is live up to ``L0 = 23``
(``6 + 2 x 22 = 50``), and no cell of the strip lives past column 23, so the
last PE raises its flag at ``e_0 = 24`` and strip 0 streams columns 0 to
``J_0 = 24 + 37 = 61``, 62 columns from ``tau_0 = S + 33``. Its last column is
issued in cycle ``S + 94``, and the direction ends in ``E_right = S + 135``. A
left extension with the same shape starts at ``S + 136`` and ends at
``S + 270``, so ``R = S + 271`` and the result carries 271.

Worked examples
---------------

Every number below was produced by the reference model.
The extension starts in cycle ``S = 0``, so the right extension has ``t_d = 1``.

A small case: coordinates, row 0, column 0 and the prune lag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We take ``P = 32``, ``X = 9``, ``open = 6``, ``extend = 1`` and the reset
substitution matrix (+2 for a match, -3 for a mismatch). The right query and
reference are the same: offsets 1 to 10 are ``A C G T C G T C G T`` and every
later offset is ``A``.

Offset 1 of the right extension is window base 2,048. That base lies in window
beat 32, bits ``[3:0]``, which is stream beat 2 + 2 x 32 = 66 for the query.
Offset 2 is in bits ``[7:4]`` of the same beat. Offset 1 of the left extension
is base 2,047, in bits ``[255:252]`` of window beat 31 (query stream beat 64).

Row 0 has ``T0 = -9``, so ``H(0,j) = -6 - (j-1)`` is live up to column 4:

=====  =====  =====  =====  =====  =====
j      0      1      2      3      4
=====  =====  =====  =====  =====  =====
H      0      -6     -7     -8     -9
=====  =====  =====  =====  =====  =====

``L0 = 4``, and strip 0 streams from column 0 in cycle ``tau_0 = 33``. PE ``k``
computes column ``c`` in cycle ``33 + c + 4 + k``. The match runs along the whole
diagonal, and the last PE raises its tail flag at ``e_0 = 38``, so the stream
ends at ``J_0 = 75``.

Column 0 only has the vertical gap from the origin. ``H(i,0) = F(i,0)`` is -6,
-7, -8 and -9 for rows 1 to 4, computed in cycles 37 to 40. ``H(5,0) = -10`` is
below the threshold of -9 and is pruned.

Row 1 is PE 0. Its cells, with the cycle in which each is computed and the
threshold of that cycle:

=====  =====  =====  =====  =====  =====  =====  =====  =====
j      0      1      2      3      4      5      6      7
=====  =====  =====  =====  =====  =====  =====  =====  =====
cycle  37     38     39     40     41     42     43     44
thr    -9     -9     -9     -9     -9     -9     -9     -7
H      -6     2      -4     -5     -6     -7     -8     dead
=====  =====  =====  =====  =====  =====  =====  =====  =====

``H(1,1) = 2`` is the first cell above the start score and is computed in
cycle 38. The threshold moves six cycles later, in cycle 44. ``H(1,6) = -8``
is computed in cycle 43 and still sees ``best(37) = 0``, so it survives. With
a lag of five it would see ``best(38) = 2``, a threshold of -7, and be pruned.
The main diagonal ``(i,i)`` holds 2, 4, 6, 8, 10 and is computed in cycles 38,
40, 42, 44, 46.

Band start and end with rounding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Here ``P = 32`` and ``X = 23``, and the substitution matrix scores +2 for A
against A and -100 for every other pair. The query is all ``A``. The reference
starts with four ``C`` and is ``A`` from offset 5 on. Row 0 is live to
``L0 = 18`` (``-6 - 17 = -23``).

The best path leaves ``(0,4) = -9`` along the diagonal ``j = i + 4``. In the
bottom row of strip 0 (row 32), column 24 is reached by a vertical gap of 12
from the diagonal and holds 14. It is computed in cycle 92 against
``best(86) = 37``, a threshold of 14, so it survives. Column 23 holds 11
against a threshold of 12 and is pruned.

The diagonal ends the strip at ``(32,36) = 55``. Right of it, row 32 holds
``91 - c`` up to column 50 against a threshold of ``min(c - 10, 32)``, and its
horizontal gap then falls from 35 at column 51 to 32 at column 54, which equals
the threshold set by the best of 55. Column 55 holds 31 and is pruned. Every
row of the strip is dead from column 55 on, so the last PE raises its flag at
``e_0 = 55`` and the stream ends at ``J_0 = 55 + 37 = 92``.

=======================  =====
Strip 0 bottom row
=======================  =====
``lb``                   24
``hi``                   54
``W_0``                  31
``e_0``                  55
=======================  =====

Strip 1 therefore starts at ``b_1 = 23``, because 24 is even and is rounded
down to an odd column. The extra column 23 computes dead cells only. The start
rules give:

- stream: ``tau_0 + n_0 + 4 = 33 + 93 + 4 = 130``
- band start: ``iota_0(24) + P + 8 = 57 + 32 + 8 = 97``
- query rows: ``tau_0 + 2P = 33 + 64 = 97``
- parity: ``b_1`` is odd, so ``tau_1 - t_d`` must be even, and 130 - 1 = 129 is
  not.

So ``tau_1 = 131``. The bottom row of strip 1 again spans 31 columns, 56 to 86,
and its stream ends at ``J_1 = 87 + 37 = 124``.

Strip overlap
~~~~~~~~~~~~~

With the reset parameters (``X = 50``) and a query equal to the reference for
all 2,048 offsets, the band is 71 columns wide and the stream rule binds.

=====  =========  =======  =======  =======  ======  ======  =======  =================
Strip  ``tau_s``  ``b_s``  ``J_s``  ``n_s``  ``lb``  ``hi``  ``e_s``  bounds
=====  =========  =======  =======  =======  ======  ======  =======  =================
0      33         0        115      116      7       77      78       none
1      153        7        147      141      39      109     110      153, 80, 97
2      299        39       179      141      71      141     142      298, 225, 217
=====  =========  =======  =======  =======  ======  ======  =======  =================

The bounds are those of the stream, band start and query row rules, in that
order.

Strip 0 issues its last column, 115, in cycle 148, and the last PE computes it
in cycle 148 + 4 + 31 = 183. Strip 1 starts in cycle 153, the stream bound,
and its first column reaches PE 0 in cycle 157. From cycle 157 to cycle 183
the early PEs work on strip 1 while the late PEs finish strip 0. For strip 2
the stream bound is 298, but ``b_2 = 39`` is odd and 298 - 1 is odd, so the
parity rule moves the start to 299.

The right extension reaches query offset 2,048 after 64 strips, with a best of
4,096 at (2048, 2048), and ends in cycle 9,231.

The last strip and rows past 2,048
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We take ``P = 36``, ``X = 10``, ``open = 6``, ``extend = 0`` and the reset
matrix, with the query all ``A`` and the reference all ``C``. The best stays at
the start score 0 and the threshold stays at -10. Row 0 is -6 in every column,
so ``L0 = 2048``, PE 0 never sees a dead row above, and strip 0 streams 2,049
columns from ``tau_0 = 37``. From row 4 on only columns 0 (-6, the vertical gap)
and 1 (-9) stay live, so every later strip has ``b = 0`` and ``W = 2``. Strip 0's
stream reached 2,048 without a tail flag.

``tau_1 = 37 + 2049 + 4 = 2090`` (stream bound). Its offset from ``t_d`` is
2,089, odd, as ``b_1 = 0`` requires.

Release 1.1. The sequencer knows strip 0's whole bottom row from
``rho_0 = iota_0(2048) + P + 6 = 2085 + 42 = 2127``, so the columns of strip 1
issued from cycle 2,128 on, column 38 and later, see the flag of the row above
from ``hi_0 + 1 = 2``. Every row of strip 1 is dead at column 38, so the last
PE raises its flag at ``e_1 = 38`` and the stream ends at
``J_1 = 38 + 36 + 5 = 79``. Every later strip takes ``e_{s-1} = 38`` from the strip
before, streams columns 0 to 79 and starts 84 cycles after the one before (the
stream bound, 80 + 4, whose offset keeps the parity): ``tau_2 = 2174`` and
``tau_56 = 2174 + 54 x 84 = 6710``.

The last strip is ``S_last = ceil(2048/36) - 1 = 56``. It holds rows 2,017 to
2,052. PEs 0 to 31 compute rows 2,017 to 2,048, and row 2,048 ends with -6 and
-9 in columns 0 and 1. PEs 32 to 35 hold rows 2,049 to 2,052, which are dead,
so the bottom row of strip 56 is empty and ``W_56 = 0``. The direction stops
with reason 2 (query end) in cycle ``iota_56(79) + P + 9 = 6789 + 45 = 6834``.
The left extension repeats it from ``t_d = 6835`` and ends in cycle 13,668.
Over both directions the seed counts 56 x 2 strips of ``W = 2`` for
``2 x 56 x 36 x 2 = 8064`` cells, 114 strips, and the result carries 13,669
cycles.

Release 1.0. Every later strip streams to 2,048 as well, although only its
first two columns hold live cells. Each strip then starts 2,054 cycles after
the one before, the stream bound plus one cycle for the parity rule; strip 56
starts in cycle 115,060, the direction stops in cycle
``iota_56(2048) + P + 9 = 117108 + 45 = 117153``, and the result carries
234,307 cycles for the same cells and strips.

With ``P = 35`` the same case shows the parity rule at the first strip start.
``tau_0 = 36`` and the stream bound for strip 1 is 2,089, whose offset 2,088 is
even. Since ``b_1 = 0`` needs an odd offset, strip 1 starts in cycle 2,090.

Architecture
------------

Data flow
~~~~~~~~~

Seeds arrive on the 256-bit stream. The window loader writes the record into
one of two record registers and the windows into that bank's reference and
query memories. The sequencer takes loaded banks in order. For each strip, the
strip loader shifts the query bases' substitution rows into the PEs and streams
the reference bases into PE 0, one per cycle, reversed for a left extension.
The PEs form a systolic chain that computes one anti-diagonal per cycle. The
X-drop unit reduces every cycle's ``H`` values to the best and its position,
keeps the running best and broadcasts the threshold, and tracks the band and
the tail flag of the last PE's output, which end each strip's stream. The last
PE writes each bottom row into the score-slice
store, and PE 0 reads it back during the next strip. The result unit sends the
result once both directions have finished.

==================  =====================  ==============================================
Unit                Module                 Contents
==================  =====================  ==============================================
Window loader       ``xde_window_loader``  record registers, beat buffers, two banks of {reference, query} memories
Strip loader        ``xde_strip_loader``   reference stream, query rows, row 0
PE array            ``xde_pe_array``       ``P`` instances of ``xde_pe``
X-drop unit         ``xde_xdrop``          max tree with position, running best, threshold, band tracker, tail flag
Score-slice store   ``xde_slice_store``    2 slices of 4 banks, pair packing, range check
Sequencer           ``xde_sequencer``      seed, direction and strip control, cycle count
Result              ``xde_result``         result and output registers
Control             ``xde_control``        AXI4-Lite, staged and committed sets, counters
Wrappers            ``xde_sram_256x64``,   the only places that name kit cells or memories
                    ``xde_clock_gate``,
                    ``xde_reset_sync``
==================  =====================  ==============================================

PE
~~

A serial chain of subtract, E and F update, three-way maximum and prune compare
does not fit 1.25 ns in LVT. The PE therefore forms its five candidates in
parallel (diagonal plus substitution, left H minus open, left E minus extend,
upper H minus open, upper F minus extend). The two pairs of equal cost (left H
against upper H, left E against upper F) are compared straight from the
registered operands and the rest one adder later, which costs about 400 fewer
cells a PE than comparing every pair from the registers at the same delay.
Pruning is tested against bounds prepared a cycle earlier from the threshold
(threshold plus the gap costs, threshold minus the substitution score), so no
compare waits for a subtraction. It holds one query row (five substitution
scores) active and one in a shadow register, and swaps them when the first
column of a new strip reaches it, so strips can overlap in the chain.

Each PE also keeps its tail flag in one flop. The flag is updated a cycle after
the cell from the PE's registered live bit and the flag of the PE above, so
the prune loop carries no extra logic. PE 0 takes the flag of the row above
from the sequencer, which registers it with each column: the dead bit of the
row-0 generator in strip 0, and a compare of the column with ``e_{s-1}`` in
later strips (in release 1.1, with ``hi_{s-1} + 1`` after a stream that ended
at 2,048 without the flag, once the tracker has seen that row).

Prune loop
~~~~~~~~~~

A cell's ``H`` is registered at the end of its cycle ``u``. The max tree always
has six levels of two-input compare-select (64 leaves, dead at the unused
ones), two levels a stage, registered at the end of ``u+1``, ``u+2`` and
``u+3``. The running best and the threshold are registered at the end of
``u+4``, the prune bounds of each group of four PEs at the end of ``u+5``, and
the cells of cycle ``u+6`` use them. The lag is therefore 6 at every ``P`` up
to 64. The tree carries each cell's row and column, and the lower index wins a
tie at every level.

Memories
~~~~~~~~

All twelve memories are fakeram_256x64, each behind ``xde_sram_256x64``, which
registers the read word at the memory output.

Windows. A seed's reference window is 4,096 nibbles, exactly one memory, and so
is its query window. Two banks make four memories. Nibble ``n`` lies in word
``n[11:4]`` at bits ``[4*n[3:0]+3 : 4*n[3:0]]``.

Slices. Each slice holds one bottom row, 2,048 positions of 32 bits (``H`` in
the low half, ``F`` in the high half). Column ``c`` (1 to 2,048) is stored at
position ``p = c-1``: bank ``p[10:9]``, word ``p[8:1]``, half ``p[0]``. Column 0 is
held in a register. Strip ``s`` writes slice ``s mod 2`` and strip ``s+1`` reads
it. The memories have no write mask, so the bottom row is written in column
pairs, one word every other cycle, and a half outside the band is written dead.
Reads also take one word every other cycle. Since strips overlap, one slice is
read and written in the same stretch of time, so each slice reads in the
cycles where ``t - t_d`` is odd and writes in the others. This holds for every
strip of the direction, strip 0 included, whose start has no parity rule since
it reads nothing. Columns outside the
written range of the previous strip read as dead, never as older data.

Throughput
~~~~~~~~~~

Throughput counts ``P * W_s`` cells for each strip and divides by the cycles
from the first strip's start to the result-register load, over back-to-back
seeds whose windows were loaded during the previous seed. For one seed the
cycles are ``R - tau_0`` of the right extension, that is the result's cycle
count less ``P + 1``. In a wide band a strip streams ``W + 2P + 6`` columns, one
more when ``b_s`` is rounded down, and then waits 4 cycles, 5 when the parity
rule moves its successor. It costs ``W + 2P + 10`` to ``W + 2P + 12`` cycles for
``P * W`` cells, so a 512-base band gives about 21.5 cells a cycle at 24 PEs.
The requirement is 0.875 cells per cycle per PE.

A seed needs at least 257 stream cycles to load, so seeds that die in their
first strip (about 300 cycles each way) are bound by the extension, and seeds
shorter still by the load.

Strip-time budget
~~~~~~~~~~~~~~~~~

The requirement for a 512-wide band is ``28 x P / 32`` cells a cycle, so a
strip of ``P x 512`` cells may take at most 512 / 0.875 = 585 cycles. We derive
the strip time from the start rules. In a band that follows the diagonal, the
band start moves about ``P`` columns a strip and the last PE raises its flag
one column past its last live one, ``e_s = hi_s + 1``. Strip ``s`` then streams
from ``b_s`` (about ``lb_{s-1}``) to ``J_s = hi_s + P + 6``, which is
``n_s = W + 2P + 6`` columns, one more when ``lb`` is even. Its successor starts
4 cycles after the last one, 5 when the parity rule moves it, and the band
start and query row rules do not bind. A strip therefore takes ``W + 2P + 10``
to ``W + 2P + 12`` cycles, at most ``524 + 2P`` for ``W = 512``. That fits 585
for every ``P`` up to 30, so the 24 PEs of the design meet the requirement with
13 cycles a strip to spare. From 32 PEs up the requirement is not met.

The ``P + 6`` columns past the last live one are the cost of an exact band end.
The last PE's flag for a column reaches the sequencer ``P + 6`` cycles after the
column's issue: 4 cycles to PE 0, ``P - 1`` down the chain, one for the flag
behind its cell and one for the register next to the bottom row. The rest of
the chain's delay does not add to the strip time, because the next strip starts
while the later PEs finish the current one (section Strip overlap).

The reference model gives these figures for an exact match over 14 strips with
``X`` set for a steady band of 512 or 513 columns. At 31 PEs the parity rule
alternates, the strips cost 584 and 586 cycles, and a band of 512 gives 27.132
cells a cycle against 27.125.

=====  =====  ================  ===============  ==============
``P``  ``W``  cycles a strip    cells a cycle    requirement
=====  =====  ================  ===============  ==============
24     513    572               21.52            21.00
28     513    580               24.77            24.50
30     513    584               26.35            26.25
32     513    588               27.92            28.00
36     513    596               30.99            31.50
40     513    604               33.97            35.00
=====  =====  ================  ===============  ==============

The testbench's workload run at ``P = 24`` (``signoff run signoff/xde.toml
--only bench``) measures 21.72 cells a cycle (0.905 a PE) over a mean band of
504.0 columns, including the start and end of every direction.

Clocks and resets
-----------------

``core_clk`` (1.25 ns) clocks everything but the register port. ``ctl_clk`` is
``core_clk`` divided by two outside the block, with rising edges aligned. Every
path between the domains is timed as a single-cycle path. STATUS and the
counters are read straight from core_clk registers, which can change at any
core edge, and a read samples them at its ctl_clk edge. The committed parameter
set changes only at a ctl_clk edge and is then stable for at least two core
cycles, so the core copies a consistent set at any edge.

Each reset is registered once next to its pin, and that copy resets its domain.
Ready outputs are cleared from the pin a cycle ahead of the logic.

Every flop is a scan flop, and ASAP7 has no scan flop with an asynchronous
reset, so all resets are synchronous. Clock gates are ICG cells whose test
enable is ``scan_en``. A gated register with a reset has its gate opened by its
enable or by the reset.

Floorplan and clocking
----------------------

.. image:: layout_final.png

The picture shows the routed block of run 016, the release run: the
slice memories along the south edge, the window memories under the west part
of the north pins, and the PEs, the max tree and the control between them
(blue memories, orange flops, red clock gates, green buffers, grey logic).

Outline
~~~~~~~

The die is 222.534 x 139.050 um (30,943 um2), 1.6 wide for 1 high with the
long edge north. It was sized at RTL freeze so that the placed cells and the
memories fill 54% of the core, and it stays fixed for later netlists. The
core is inset 2.16 um on every side, which gives 218.214 x 134.730 um, or 499
rows of 0.27 um and 4,041 sites of 0.054 um. Taps stand 25 um apart in a
checkerboard.

Memories
~~~~~~~~

Each fakeram_256x64 is 16.72 x 42.0 um with its pins on one side edge, and
the twelve take 8,427 um2, 29% of the core. They stand in pairs facing each
other across a 10.82 um channel (8.64 um of rows and a 1.08 um halo on each
side), which holds the read registers and the hold buffers of both. Pairs sit
back to back. A soft blockage 2.16 um wide along each pin edge keeps global
placement clear for the hold buffers.

==============  ======================  ==========================================
Memories        Rows (y, um)            Columns (x, um)
==============  ======================  ==========================================
8 slice banks   2.16 to 44.16           2.16 to 90.70 (banks 0, 1) and
                                        131.65 to 220.19 (banks 2, 3)
4 window banks  84.24 to 126.24         2.16 to 90.70
==============  ======================  ==========================================

The 40.95 um gap between the two halves of the slice row holds the bank
select and the read registers of the slice store. The window row ends
12.81 um below the north edge, where the seed stream's beat registers sit
under their pins. The pins themselves, 388 on the north edge (M5, 0.528 um
apart) and 127 on the west edge (M4, 1.008 um apart), are listed in the
integration notes.

Power grid
~~~~~~~~~~

======  ==========  ====================  ==============================
Layer   Width (um)  Pitch a rail (um)     Role
======  ==========  ====================  ==============================
M1, M2  0.018       0.54                  rails along the rows
M5      0.12        5.4                   vertical straps
M6      0.288       5.4                   horizontal straps
M7      0.544       10.8                  vertical straps
M8      1.8         6.0                   horizontal, to the die edge
M9      1.8         6.0                   vertical, to the die edge, pins
======  ==========  ====================  ==============================

Over the memories, M5 and M6 run at half the pitch (2.7 um) from the
memories' M4 supply pins up to M7. The M8 and M9 straps are dense because M9
is thin (about 0.36 ohm a square), and the chip's bumps, 16 um pads on a
50 um pitch for each rail, feed the block only at points on the M9 straps
under them. At 6 um each pad lands on three straps of its rail.

Clock trees
~~~~~~~~~~~

Each clock enters through a BUFx12f beside its pin. The trees are LVT
buffers (BUFx4 to BUFx16f), built with wires estimated on M5 and clusters of
at most 20 clock pins within 30 um. The clock gates come from synthesis, one
for each enable; a gate with more than 64 registers is split by location
before the tree is built, which gives 215 gates. After the tree, each gate
whose registers' mean arrival is more than 12 ps from its clock's mean is
delayed or takes its clock from a nearby earlier net, and the gates of each
PE's working query row aim 15 ps early, so that the copy from the shadow row
meets hold. Each memory's clock pin hangs on the register tree through a
BUFx8 of its own, about 80 ps ahead of the registers' mean, which covers most
of the memories' 50 ps input hold. The ctl_clk tree, with about 500
registers, gets six BUFx4 stages at its root to meet core_clk's mean
arrival. Leaf buffers that drive only registers stand among them, and a
clock pin more than 40 um from its driver gets a BUFx4 of its own halfway
along (19 pins in run 016).

In run 016 the clock stage (placement parasitics) gave
these latencies from the clock pins to the registers:

========  =========  ======================  ======================
Clock     Registers  Mean at SS              Mean at FF
========  =========  ======================  ======================
core_clk  8,244      372 ps (spread 120 ps)  228 ps (spread 78 ps)
ctl_clk   501        373 ps (spread 29 ps)   216 ps (spread 17 ps)
========  =========  ======================  ======================

In run 014 one register of PE 23 was placed 64 um from its leaf buffer,
which gave its clock pin 67.2 ps of slew at TT against the limit of 60 ps.
The split of far clock pins fixes that at the clock stage: in run 016 the
worst register clock pin had 40.5 ps at TT, and the core_clk spread at SS
at the clock stage rose from 103 ps (run 014) to 120 ps. The ECO stage still
lists every register clock pin over 58 ps at SS on the routed database, to
buffer it there; it listed none in runs 015 and 016, and that step has not completed
a run with a split. The Liberty views of the hand-off give each clock pin
its latency from the routed and extracted database.

What was run
------------

The rules of sections Scoring to End of a direction and section Cycle timing
are those of the cycle-exact reference model. Release 1.0's model has 89
tests and release 1.1's, in the ECO's patched copy, 103 (pytest, both in CI).
They check the worked examples and other small cases worked by hand, the
model against a plain cell-by-cell simulation of the same rules, the band end
against a matrix computed in full at 24 to 40 PEs (finding R23 of the design
review record), the strip-time budget and the timing rules' margins, and in
release 1.1 the R24 fill against a run without it and against the whole
matrix. The RTL is compared with the model, result for result and cycle count
for cycle count, by the testbench on the regression, directed and workload
seeds, and in release 1.1 on the R24 seeds, at 24 PEs only; other PE counts
were run in the model alone. The throughput and band figures are from the
workload run, which release 1.1 does not change. The figures of section
Floorplan and clocking are from run 016, the signed-off release run of 1.0
(the README's section Release 1.0); release 1.1 changes no port, no pin and
no clock buffer: its ECO puts four new registers on existing clock leaves and
scan chains and moves one register from a clock gate's branch to the ungated
tree (run 019).

Not run: the RTL at any PE count other than 24.
