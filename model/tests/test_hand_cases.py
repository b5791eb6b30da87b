"""Small cases worked by hand from the specification."""

import random

import pytest

import xde_model as m

A, C, G, T, N = 0, 1, 2, 3, 4

# Ten bases of G and T only. Rows beyond them are A and columns beyond them
# are C, so no cell outside the 10 x 10 block can match and the main
# diagonal is the only path with ten matches.
BLOCK = [G, T, T, G, G, T, G, T, T, G]


def offsets(bases, tail):
    """Offsets 0 to 2,048: the given bases, then the tail base."""
    return [N] + list(bases) + [tail] * (m.ROWS - len(bases))


def matrix(match=2, mismatch=-3, n_score=-1):
    return tuple(n_score if q == N or r == N else (match if q == r else mismatch)
                 for q in range(5) for r in range(5))


def strip_shapes(direction):
    return [(s.tau, s.first, s.last, s.lb, s.hi, s.width) for s in direction.strips]


# Arithmetic

def test_add_saturates_and_dead_absorbs():
    assert m.sat_add(32767, 2) == 32767
    assert m.sat_add(32760, 5) == 32765
    assert m.sat_add(-32767, -3) == -32767
    assert m.sat_add(-32760, -6) == -32766
    # R13: dead plus a match of 5 stays dead, never -32,763
    assert m.sat_add(m.DEAD, 5) == m.DEAD


def test_start_score_field():
    assert m.start_score(0x8000) == -32767
    assert m.start_score(0x8001) == -32767
    assert m.start_score(0x7FFF) == 32767
    assert m.start_score(0xFFFF) == -1


# Row 0

def test_row_zero_reset_parameters():
    # T0 = -50, H(0,j) = -6 - (j-1): live while -5 - j >= -50, so up to 45
    row, l0 = m.row_zero(0, m.Params())
    assert row[0] == 0
    assert row[1] == -6
    assert row[2] == -7
    assert row[45] == -50
    assert row[46] == m.DEAD
    assert l0 == 45


def test_row_zero_cases():
    # H(0,1) = 100 - 6 = 94 < T0 = 95
    assert m.row_zero(100, m.Params(xdrop=5))[1] == 0
    # T0 clamps at -32,767 and H(0,1) = -32,773 is dead
    row, l0 = m.row_zero(-32767, m.Params())
    assert (row[1], l0) == (m.DEAD, 0)
    # no gap cost and X = 0: every column equals H00
    row, l0 = m.row_zero(10, m.Params(xdrop=0, gap_open=0, gap_extend=0))
    assert (row[2048], l0) == (10, 2048)


# Short exact match

def test_short_exact_match():
    # X = 10: best 20 at (10,10), thr 10 from then on, so the vertical gap
    # from (10,10) lives to row 15 only and strip 0's bottom row (32) is empty.
    # L0 = 5 (-6 - 4 = -10). The horizontal gap from (10,10) reaches (10,15) = 10,
    # the last live cell right of the block, so every row is dead from column 16:
    # e_0 = 16, J_0 = 16 + 37 = 53, tau_0 = 33, last issue 33 + 53 = 86,
    # E_right = 86 + 32 + 9 = 127. Left from 128: tau_0 = 160, last issue
    # 213, E_left = 254, R = 255.
    q = offsets(BLOCK, A)[1:]
    r = offsets(BLOCK, C)[1:]
    seed = m.Seed.from_offsets(0x123456, 0, 0, q, r, q, r)
    result = m.run_seed(32, m.Params(xdrop=10), seed)
    right, left = result.right, result.left
    assert (right.best, right.query_end, right.reference_end) == (20, 10, 10)
    assert (right.stop, right.l0, right.end) == (1, 5, 127)
    assert right.strips[0].tail == 16
    assert strip_shapes(right) == [(33, 0, 53, None, None, 0)]
    assert (left.best, left.query_end, left.reference_end, left.end) == (20, 10, 10, 254)
    assert result.count == 255
    assert (result.cells, result.strip_count) == (0, 2)
    expected = (0x123456 | 20 << 24 | 20 << 40 | 10 << 56 | 10 << 68 | 10 << 80 | 10 << 92
                | 1 << 104 | 1 << 106 | 255 << 108)
    assert result.word == expected


# Saturation

def test_saturation_high():
    # H00 = 32,767: a match clamps at 32,767, which is not strictly greater,
    # so the best stays at (0,0)
    trace = {}
    d = m.extend(32, m.Params(), offsets(BLOCK, A), offsets(BLOCK, C), 32767, 1, trace)
    assert trace[(1, 1)][0] == 32767
    assert trace[(10, 10)][0] == 32767
    assert trace[(11, 11)][0] == 32764
    assert (d.best, d.query_end, d.reference_end) == (32767, 0, 0)


def test_saturation_low_and_dead_diagonal():
    # Matches score +5. H00 = -32,767 (record -32,768), L0 = 0.
    # (1,1): -32,767 - 3 clamps to -32,767 and survives thr = -32,767.
    # (1,2): the diagonal (0,1) is dead, so the match gives nothing and
    # H = E = -32,767 - 6 clamped = -32,767 (R13: not -32,763).
    # (i,i) for i = 2..16 then climbs by 5 to -32,692.
    block = [A, A, G, T, G, G, T, T, G, T, G, T, T, G, G, T]
    params = m.Params(sub=matrix(match=5))
    trace = {}
    d = m.extend(32, params, offsets(block, A), offsets([C] + block[1:], C),
                 m.start_score(0x8000), 1, trace)
    assert trace[(1, 0)][0] == -32767
    assert trace[(1, 1)][0] == -32767
    assert trace[(1, 2)][0] == -32767
    assert trace[(2, 2)][0] == -32762
    assert (d.best, d.query_end, d.reference_end) == (-32692, 16, 16)


# Prune lag

def test_prune_lag_keeps_a_cell():
    # X = 9, open 6, extend 1, query = reference = A C G T C G T C G T then A.
    # Row 1 is PE 0 in strip 0 (b = 0, tau = 33), so (1,c) is computed in
    # cycle 37 + c. Row 1 runs 2, -4, -5, -6, -7, -8 along its E gap.
    # (1,6) = -8 in cycle 43 uses best(37) = 0, thr = -9, and survives.
    # With a lag of 5 it would use best(38) = 2 from (1,1), thr = -7.
    seq = [N, A, C, G, T, C, G, T, C, G, T] + [A] * (m.ROWS - 10)
    trace = {}
    m.extend(32, m.Params(xdrop=9), seq, seq, 0, 1, trace)
    assert [trace[(1, c)][0] for c in range(7)] == [-6, 2, -4, -5, -6, -7, -8]
    assert trace[(1, 6)][3:] == (43, -9)
    assert trace[(1, 7)][0] == m.DEAD


def test_prune_lag_of_five_would_prune(monkeypatch):
    seq = [N, A, C, G, T, C, G, T, C, G, T] + [A] * (m.ROWS - 10)
    monkeypatch.setattr(m, "PRUNE_LAG", 5)
    trace = {}
    m.extend(32, m.Params(xdrop=9), seq, seq, 0, 1, trace)
    assert trace[(1, 6)][0] == m.DEAD
    assert trace[(1, 6)][4] == -7


# Cycle timing

def test_timing_example_of_the_specification():
    # P = 32, X = 50, open 6, extend 2, query all A, reference all C. L0 = 23 and
    # no cell lives past column 23, so e_0 = 24 and strip 0 streams 0 to 61 from
    # S + 33. Its last column is issued in S + 94 and the direction ends in S + 135.
    # A left extension of the same shape runs from S + 136 to S + 270.
    q, r = [A] * m.ROWS, [C] * m.ROWS
    result = m.run_seed(32, m.Params(gap_extend=2), m.Seed.from_offsets(1, 0, 0, q, r, q, r))
    right, left = result.right, result.left
    assert (right.l0, right.strips[0].tail, right.strips[0].last) == (23, 24, 61)
    assert right.strips[0].issue(61) == 94
    assert right.end == 135
    assert (left.t_d, left.end) == (136, 270)
    assert result.count == 271


@pytest.mark.parametrize("params, count", [
    # extend 2: L0 = 23, e_0 = 24, J_0 = 61, E_right = 33 + 61 + 41 = 135, R = 271
    (m.Params(gap_extend=2), 271),
    # X = 20: L0 = 15, e_0 = 16, J_0 = 53, E_right = 127, R = 255
    (m.Params(xdrop=20), 255),
])
def test_empty_first_strip_both_ways(params, count):
    # Query all A, reference all C: every diagonal step costs 3, and no path
    # of 32 rows stays within X of 0.
    q, r = [A] * m.ROWS, [C] * m.ROWS
    result = m.run_seed(32, params, m.Seed.from_offsets(1, 0, 0, q, r, q, r))
    assert (result.right.stop, len(result.right.strips)) == (1, 1)
    assert (result.left.stop, len(result.left.strips)) == (1, 1)
    assert result.count == count


def test_band_start_rounding():
    assert [m.band_start(lb) for lb in (0, 1, 2, 23, 24, 25)] == [0, 1, 1, 23, 23, 25]


def test_band_start_rounding_in_a_strip():
    # A scores +2 against A and -100 against anything else. The reference
    # starts with four C, so the best path leaves (0,4) = -9 along the
    # diagonal j = i + 4 (2i - 9). X = 23, L0 = 18, J_0 = 50.
    # Row 32 at column c < 36 needs a vertical gap of 36 - c: H = 3c - 58.
    # It is computed in cycle 33 + c + 35 and sees best(c + 62) from the
    # diagonal cell (i, i+4) computed in cycle 2i + 40. For c = 24 that is
    # i = 23, best 37, thr 14, and H = 14 survives. For c = 23 thr = 12 and
    # H = 11 is pruned. Right of the diagonal, (32, c) = 91 - c against
    # thr = min(c - 10, 32) holds up to c = 50. The best reaches 55 at (32,36), and
    # the horizontal gap of row 32 then runs 35, 34, 33, 32 in columns 51 to 54,
    # with 31 pruned at column 55. Every row is dead from 55, so e_0 = 55, J_0 = 92.
    # So lb = 24, hi = 54, W = 31 and b_1 = 23 (odd).
    # tau_1 = max(33 + 93 + 4, 33 + 24 + 32 + 8, 33 + 64) = 130, moved to 131 by parity.
    sub = [-100] * 25
    sub[0] = 2
    params = m.Params(xdrop=23, sub=tuple(sub))
    trace = {}
    d = m.extend(32, params, offsets([], A), [N, C, C, C, C] + [A] * (m.ROWS - 4), 0, 1, trace)
    assert [trace[(32, c)][0] for c in (50, 51, 54, 55)] == [41, 35, 32, m.DEAD]
    assert d.strips[0].tail == 55
    assert strip_shapes(d)[:2] == [(33, 0, 92, 24, 54, 31), (131, 23, 124, 56, 86, 31)]
    assert d.strips[1].bounds == (130, 97, 97)


# Column 2,048 and the last strip

def flat_gap_run(P):
    # Open 6, extend 0, X = 10, query all A, reference all C. The best stays
    # 0 and thr stays -10. Row 0 is -6 to column 2,048, so PE 0 of strip 0
    # never sees a dead row above and the stream runs to 2,048. Column 0
    # carries -6 down every row and column 1 carries -9 (diagonal from
    # column 0), while column 2 is -12 from row 4 on. So every bottom row
    # holds columns 0 and 1 (W = 2), every later strip has b = 0, and the
    # direction runs to the last strip. No strip gets a tail flag from the
    # one before, so every stream runs to 2,048.
    q, r = [A] * m.ROWS, [C] * m.ROWS
    seed = m.Seed.from_offsets(2, 0, 0, q, r, q, r)
    return m.run_seed(P, m.Params(xdrop=10, gap_extend=0), seed)


def test_stream_to_column_2048_carries_on():
    # P = 32: tau_0 = 33, n_0 = 2049, tau_1 = 33 + 2049 + 4 = 2086 (odd
    # offset 2085 for b = 0), then tau_{s+1} = tau_s + 2049 + 4 + 1 (parity).
    # tau_63 = 2086 + 62 * 2054 = 129434, E = 129434 + 2048 + 41 = 131523.
    # Left: t_d = 131524, E = 263046, R = 263047.
    result = flat_gap_run(32)
    right = result.right
    assert strip_shapes(right)[:3] == [(33, 0, 2048, 0, 1, 2), (2086, 0, 2048, 0, 1, 2),
                                       (4140, 0, 2048, 0, 1, 2)]
    assert all(s.tail is None and s.above_tail is None for s in right.strips)
    assert (len(right.strips), right.stop, right.end) == (64, 2, 131523)
    assert (right.best, right.query_end, right.reference_end) == (0, 0, 0)
    assert result.count == 263047
    assert (result.cells, result.strip_count) == (2 * 64 * 32 * 2, 128)


def test_rows_past_2048_with_36_pe():
    # S_last = 56 holds rows 2,017 to 2,052. tau_1 = 37 + 2053 = 2090,
    # then +2054 a strip: tau_56 = 2090 + 55 * 2054 = 115060,
    # E = 115060 + 2048 + 45 = 117153. Row 2,052 is dead, so W_56 = 0.
    # R = 117154 + 117152 + 1 = 234307.
    result = flat_gap_run(36)
    right = result.right
    assert (len(right.strips), right.stop, right.end) == (57, 2, 117153)
    assert strip_shapes(right)[-1] == (115060, 0, 2048, None, None, 0)
    assert result.count == 234307
    assert result.cells == 2 * 56 * 36 * 2


def test_rows_past_2048_with_35_pe():
    # tau_0 = 36 (offset 35). tau_1 = 36 + 2053 = 2089 has offset 2088,
    # even, but b_1 = 0 needs odd, so tau_1 = 2090. Then +2054 a strip:
    # tau_58 = 2090 + 57 * 2054 = 119168, E = 119168 + 2048 + 44 = 121260.
    # Strip 58 holds rows 2,031 to 2,065. R = 121261 + 121259 + 1 = 242521.
    trace = {}
    q, r = [N] + [A] * m.ROWS, [N] + [C] * m.ROWS
    d = m.extend(35, m.Params(xdrop=10, gap_extend=0), q, r, 0, 1, trace)
    assert (len(d.strips), d.stop, d.end) == (59, 2, 121260)
    assert strip_shapes(d)[-1] == (119168, 0, 2048, None, None, 0)
    assert d.strips[1].tau == 2090
    assert trace[(2048, 0)][0] == -6
    assert max(i for i, _ in trace) == 2048
    result = flat_gap_run(35)
    assert result.count == 242521
    assert result.cells == 2 * 58 * 35 * 2


def test_rows_past_2048_never_win():
    # P = 40: the last strip holds rows 2,041 to 2,080. The query is the
    # reference moved down 12 rows, and N pairs score +3, so rows past
    # 2,048 (query N) would keep climbing along the diagonal if computed.
    # The best path is a vertical gap of 12 (6 + 11) and 2,036 matches:
    # 4,072 - 17 = 4,055 at (2048, 2036). The last strip streams 2,017 to
    # 2,048, fewer columns than PEs.
    rng = random.Random(9)
    reference = [rng.randrange(4) for _ in range(m.ROWS)]
    query = [rng.randrange(4) for _ in range(12)] + reference[:m.ROWS - 12]
    params = m.Params(xdrop=20, sub=matrix(n_score=3))
    d = m.extend(40, params, [N] + query, [N] + reference, 0, 1)
    assert (d.best, d.query_end, d.reference_end) == (4055, 2048, 2036)
    assert strip_shapes(d)[-1][1:] == (2017, 2048, None, None, 0)
    assert d.stop == 2


# Directions and codes

def test_left_start_ignores_right_best():
    # Right: 100 matches of G and T then A against C, best 200 at (100,100).
    # Left: 10 matches, best 20 at (10,10). Had the left threshold started
    # from the right best, thr = 150 would prune (1,1) and report 0 at (0,0).
    rng = random.Random(3)
    block = [rng.choice([G, T]) for _ in range(100)]
    seed = m.Seed.from_offsets(7, 0, 0,
                               block + [A] * 1948, block + [C] * 1948,
                               BLOCK + [A] * 2038, BLOCK + [C] * 2038)
    result = m.run_seed(32, m.Params(), seed)
    assert (result.right.best, result.right.query_end, result.right.reference_end) == (200, 100, 100)
    assert (result.left.best, result.left.query_end, result.left.reference_end) == (20, 10, 10)


def test_codes_five_to_seven_score_as_n():
    # N pairs score +1 here. Query codes 5, 6, 7 and nibble 13 (code 5)
    # against A C G T give +1 each: best 10 at (10,10).
    query = [5, 6, 7, 5, 6, 7, 5, 6, 7, 13]
    reference = [A, C, G, T, A, C, G, T, A, C]
    d = m.extend(32, m.Params(sub=matrix(n_score=1)),
                 offsets(query, A), offsets(reference, C), 0, 1)
    assert (d.best, d.query_end, d.reference_end) == (10, 10, 10)


def test_nibble_bit_three_is_ignored():
    # Nibbles 10 and 11 are G and T: ten matches, best 20 at (10,10)
    d = m.extend(32, m.Params(), offsets([8 + b for b in BLOCK], A), offsets(BLOCK, C), 0, 1)
    assert (d.best, d.query_end, d.reference_end) == (20, 10, 10)
