"""Score limits, column 0, late band starts near column 2,048 and the strip-time budget."""

import random

import pytest

import xde_model as m

A, C, G, T, N = 0, 1, 2, 3, 4


def matrix(match, mismatch, n_score=None):
    n_score = mismatch if n_score is None else n_score
    return tuple(n_score if q == N or r == N else (match if q == r else mismatch)
                 for q in range(5) for r in range(5))


def shifted(seed, shift):
    """The query matches the reference from column shift + 1 on."""
    rng = random.Random(seed)
    reference = [rng.randrange(4) for _ in range(m.ROWS)]
    query = reference[shift:] + [rng.randrange(4) for _ in range(shift)]
    return [N] + query, [N] + reference


def live_columns(trace, row):
    columns = [j for (i, j), cell in trace.items() if i == row and cell[0] != m.DEAD]
    return (min(columns), max(columns)) if columns else None


def late_band_start(P, strip):
    """The last PE reaches the first live bottom-row column after the stream rule's bound."""
    seen = strip.issue(strip.lb) + m.SLICE_READ + P - 1
    return seen >= strip.issue(strip.last) + 1 + m.STREAM_GAP


# Upper clamp

@pytest.mark.parametrize("P", [24, 32])
def test_score_ceiling_keeps_the_first_clamped_cell(P):
    # A match scores 100. (327,327) holds 32,700, (328,328) would be 32,800 and clamps to
    # 32,767. Later diagonal cells also hold 32,767, which is not strictly greater, so the
    # best stays at (328,328). Wrapping would give -32,736 there and end the direction early.
    rng = random.Random(21)
    sequence = [N] + [rng.randrange(4) for _ in range(m.ROWS)]
    params = m.Params(xdrop=300, gap_open=100, gap_extend=50, sub=matrix(100, -100))
    trace = {}
    d = m.extend(P, params, sequence, sequence, 0, 1, trace)
    assert trace[(327, 327)][0] == 32700
    assert trace[(328, 328)][0] == 32767
    assert trace[(2048, 2048)][0] == 32767
    assert (d.best, d.query_end, d.reference_end, d.stop) == (32767, 328, 328, m.STOP_QUERY_END)


# Threshold floor

@pytest.mark.parametrize("P", [24, 32])
def test_threshold_clamps_instead_of_wrapping(P):
    # H00 = -20,000 and X = 20,000: the threshold is -32,767, not +25,536, so (1,1) lives.
    # Cells clamped at -32,767 equal the threshold and live too, until 100 matches of G
    # and T lift the best to -10,000. Then A against C ends the band.
    rng = random.Random(22)
    block = [rng.choice((G, T)) for _ in range(100)]
    query = [N] + block + [A] * (m.ROWS - 100)
    reference = [N] + block + [C] * (m.ROWS - 100)
    params = m.Params(xdrop=20000, gap_open=100, gap_extend=50, sub=matrix(100, -100))
    trace = {}
    d = m.extend(P, params, query, reference, -20000, 1, trace)
    assert trace[(1, 1)][0] == -19900
    assert trace[(1, 1)][4] == -32767
    assert (d.best, d.query_end, d.reference_end, d.stop) == (-10000, 100, 100, m.STOP_EMPTY)


# Column 0 in a bottom row

def insertion_at_start(rows, seed=1):
    """Query rows 1 to rows match nothing; the query then follows the reference."""
    rng = random.Random(seed)
    reference = [rng.choice((A, G, T)) for _ in range(m.ROWS)]
    query = [C] * rows + reference[:m.ROWS - rows]
    return [N] + query, [N] + reference


def test_column_zero_alone_carries_the_band_at_32_pe():
    # Start 0, match +1, mismatch -4, open 5, extend 1, X 37. H(32,0) = -36 is the only
    # live cell of row 32 (H(32,1) = -35 - 4 = -39), so strip 0's band is column 0 alone.
    # Strip 1 starts at column 0 and (33,1) = -35 carries the match to 1,980.
    params = m.Params(xdrop=37, gap_open=5, gap_extend=1, sub=matrix(1, -4))
    query, reference = insertion_at_start(32)
    trace = {}
    d = m.extend(32, params, query, reference, 0, 1, trace)
    assert trace[(32, 0)][0] == -36
    assert trace[(32, 1)][0] == m.DEAD
    assert live_columns(trace, 32) == (0, 0)
    assert (d.strips[0].lb, d.strips[0].hi, d.strips[0].width) == (0, 0, 1)
    assert (d.strips[1].first, trace[(33, 1)][0]) == (0, -35)
    assert (d.best, d.query_end, d.reference_end, d.stop) == (1980, 2048, 2016, m.STOP_QUERY_END)


def test_column_zero_alone_carries_the_band_at_24_pe():
    # The same shape with NUM_PE = 24 and X = 29: H(24,0) = -28 is live against -29.
    params = m.Params(xdrop=29, gap_open=5, gap_extend=1, sub=matrix(1, -4))
    query, reference = insertion_at_start(24)
    trace = {}
    d = m.extend(24, params, query, reference, 0, 1, trace)
    assert live_columns(trace, 24) == (0, 0)
    assert (d.strips[1].first, trace[(25, 1)][0]) == (0, -27)
    assert (d.best, d.query_end, d.reference_end) == (1996, 2048, 2024)


@pytest.mark.parametrize("P", [24, 28, 32, 36, 40])
def test_column_zero_result_does_not_depend_on_the_pe_count(P):
    # With X = 37 the insertion of 32 rows ends inside a strip at some P and on a strip
    # bottom at 32. The result is the same at every P.
    params = m.Params(xdrop=37, gap_open=5, gap_extend=1, sub=matrix(1, -4))
    query, reference = insertion_at_start(32)
    d = m.extend(P, params, query, reference, 0, 1)
    assert (d.best, d.query_end, d.reference_end) == (1980, 2048, 2016)


# Late band start near column 2,048

def test_late_band_start_at_column_2048_with_24_pe():
    # X = 60, open 6, extend 1, match +10. The match starts at (0,30), so it reaches
    # column 2,048 in row 2,018, in strip 84. Strip 83 streams 2,007 to 2,048 and its
    # bottom row (2,016) is live from 2,031 only. The last PE computes (2016, 2031) in
    # cycle iota(2031) + 27, five cycles after the stream bound of strip 84, so strip 84
    # must wait for the band-start rule and the best lies in it.
    P = 24
    params = m.Params(xdrop=60, gap_open=6, gap_extend=1, sub=matrix(10, -10))
    query, reference = shifted(7, 30)
    trace = {}
    d = m.extend(P, params, query, reference, 0, 1, trace)
    late, following = d.strips[83], d.strips[84]
    assert (late.first, late.last, late.lb, late.hi) == (2007, 2048, 2031, 2048)
    assert late_band_start(P, late)
    assert late.issue(late.lb) + m.SLICE_READ + P - 1 - following.bounds[0] == 5
    assert following.bounds[1] > following.bounds[0]
    assert following.tau - following.bounds[1] in (0, 1)
    assert live_columns(trace, 2016) == (2031, 2048)
    assert (d.query_end - 1) // P == 84
    assert (d.query_end, d.reference_end, d.stop) == (2018, 2048, m.STOP_QUERY_END)
    assert d.margins["slice_raw"] >= m.SLICE_RAW_MARGIN


def test_late_band_start_at_32_pe():
    # X = 127, open 4, extend 1, match +14, and the match starts at (0,124). Row 1,888
    # (bottom of strip 58) is live in 1,991 to 2,048, its horizontal gap reaching the last
    # column. Strip 59 streams 1,991 to 2,048 and its bottom row (1,920) is live from 2,023
    # only, which the last PE reaches after the stream bound. Strip 60 then holds the rest
    # of the match, to (1924, 2048).
    P = 32
    params = m.Params(xdrop=127, gap_open=4, gap_extend=1, sub=matrix(14, -14))
    query, reference = shifted(7, 124)
    trace = {}
    d = m.extend(P, params, query, reference, 0, 1, trace)
    assert live_columns(trace, 1888) == (1991, 2048)
    late, following = d.strips[59], d.strips[60]
    assert (late.first, late.last, late.lb) == (1991, 2048, 2023)
    assert late_band_start(P, late)
    assert following.bounds[1] > following.bounds[0]
    assert (d.query_end, d.reference_end, d.stop) == (1924, 2048, m.STOP_QUERY_END)
    assert (d.query_end - 1) // P == 60


# Strip-time budget

REQUIRED_PER_PE = 28 / 32


@pytest.mark.parametrize("P", range(24, 41))
def test_strip_time_budget(P):
    # An exact match of 14 strips with X chosen for a band of 512 or 513 columns. Every
    # steady strip costs W + 2P + 10 to W + 2P + 12 cycles for P x W cells, which meets the
    # requirement up to 30 PEs.
    rows = 14 * P
    rng = random.Random(12)
    reference = [rng.randrange(4) for _ in range(rows)] + [C] * (m.ROWS - rows)
    query = reference[:rows] + [A] * (m.ROWS - rows)
    xdrop = 376 - (P - 25) // 2
    d = m.extend(P, m.Params(xdrop=xdrop), [N] + query, [N] + reference, 0, 1)
    steady = range(6, 12)
    widths = {d.strips[s].width for s in range(5, 12)}
    assert widths <= {512, 513}
    for s in steady:
        assert d.strips[s].tail == d.strips[s].hi + 1
        cost = d.strips[s + 1].tau - d.strips[s].tau
        assert 10 <= cost - d.strips[s - 1].width - 2 * P <= 12
    cells = sum(P * d.strips[s].width for s in steady)
    cycles = d.strips[steady[-1] + 1].tau - d.strips[steady[0]].tau
    assert (cells / cycles >= REQUIRED_PER_PE * P) == (P <= 31)


def budget_met(P, width=512, overhead=12):
    return P * width / (width + 2 * P + overhead) >= REQUIRED_PER_PE * P


def test_strip_time_budget_bound():
    assert all(budget_met(P) for P in range(24, 31))
    assert not budget_met(31)
    assert budget_met(31, overhead=11)
