"""No live cell is lost at a band edge: the model against a DP over the whole matrix."""

import random

import numpy as np
import pytest

import xde_model as m

A, C, G, T, N = 0, 1, 2, 3, 4
NEG = m.NEG
LIVE = m.LIVE_FLOOR
SIZE = m.COLUMNS + 1


def full_matrix(params, query, reference, start, trace):
    """H, E and F of every cell of rows 0 to 2,048 and columns 0 to 2,048.

    A cell that the model computed is pruned against the threshold it met there. Every other
    cell is pruned only when dead, the most lenient threshold there is, so it can only come
    out dead if nothing live leads to it.
    """
    h00 = max(start, m.SCORE_MIN)
    go, ge = params.gap_open, params.gap_extend
    sub = np.array(params.sub, dtype=np.int64)
    q = np.minimum(np.asarray(query[:SIZE], dtype=np.int64) & 7, N)
    r = np.minimum(np.asarray(reference[:SIZE], dtype=np.int64) & 7, N)

    thr = np.full((SIZE, SIZE), m.SCORE_MIN, dtype=np.int64)
    for (i, j), cell in trace.items():
        thr[i, j] = cell[4]

    h = np.full((SIZE, SIZE), NEG, dtype=np.int64)
    e = np.full((SIZE, SIZE), NEG, dtype=np.int64)
    f = np.full((SIZE, SIZE), NEG, dtype=np.int64)
    row0, _ = m.row_zero(h00, params)
    h[0] = [NEG if v == m.DEAD else v for v in row0]

    def add(a, b):
        return np.where(a < LIVE, NEG, np.clip(a + b, m.SCORE_MIN, m.SCORE_MAX))

    # One anti-diagonal i + j = d at a time
    for d in range(1, 2 * m.COLUMNS + 1):
        i = np.arange(max(1, d - m.COLUMNS), min(m.ROWS, d) + 1)
        j = d - i
        inner = j > 0
        left = np.where(inner, j - 1, 0)
        left_h = np.where(inner, h[i, left], NEG)
        left_e = np.where(inner, e[i, left], NEG)
        diag_h = np.where(inner, h[i - 1, left], NEG)
        ee = np.maximum(add(left_h, -go), add(left_e, -ge))
        ff = np.maximum(add(h[i - 1, j], -go), add(f[i - 1, j], -ge))
        dd = add(diag_h, sub[5 * q[i] + r[j]])
        hh = np.maximum(np.maximum(dd, ee), ff)
        kill = (hh < LIVE) | (hh < thr[i, j])
        h[i, j] = np.where(kill, NEG, hh)
        e[i, j] = np.where(kill, NEG, ee)
        f[i, j] = np.where(kill, NEG, ff)
    return h, e, f


def export(array):
    return np.where(array < LIVE, m.DEAD, array)


def check_no_cut(P, params, query, reference, start):
    trace = {}
    d = m.extend(P, params, query, reference, start, 1, trace)
    h, e, f = full_matrix(params, query, reference, start, trace)
    computed = np.zeros((SIZE, SIZE), dtype=bool)
    for (i, j), (th, te, tf, _, _) in trace.items():
        computed[i, j] = True
        assert (int(export(h[i, j])), int(export(e[i, j])), int(export(f[i, j]))) == (th, te, tf), (i, j)
    outside = ~computed
    outside[0] = False
    lost = np.argwhere(outside & (h > LIVE))
    assert len(lost) == 0, f"live cells outside the streamed band, first {tuple(lost[0])}"
    assert d.best == max(int(h.max()), max(start, m.SCORE_MIN))
    return d


def homolog(rng, identity, indel, bias=0.5):
    """A query that follows the reference with substitutions and indels. bias is the share
    of indels that are deletions from the query, which drift the alignment right."""
    reference = [rng.randrange(4) for _ in range(m.ROWS + 400)]
    query = []
    n = 0
    while len(query) < m.ROWS:
        roll = rng.random()
        if roll < indel * bias:
            n += rng.randint(1, 3)
        elif roll < indel:
            query.append(rng.randrange(4))
        else:
            base = reference[n]
            query.append(base if rng.random() < identity else rng.randrange(4))
            n += 1
    return [N] + query, [N] + reference[:m.ROWS]


@pytest.mark.parametrize("P, case", [(24, 0), (24, 1), (28, 2), (32, 3), (36, 4), (40, 5)])
def test_random_homologs_lose_no_live_cell(P, case):
    rng = random.Random(500 + case)
    xdrop = rng.choice((30, 50, 80, 120))
    params = m.Params(xdrop=xdrop, gap_open=rng.randint(3, 8), gap_extend=rng.randint(1, 2))
    query, reference = homolog(rng, rng.choice((0.85, 0.9, 0.95)), rng.choice((0.02, 0.05)),
                               bias=rng.choice((0.5, 0.8)))
    check_no_cut(P, params, query, reference, rng.choice((0, 50, -200)))


@pytest.mark.parametrize("P", [24, 32, 40])
def test_long_horizontal_gaps_lose_no_live_cell(P):
    # X = 127 with extend 1 lets a horizontal gap run more than a strip's width past the
    # last live column of the bottom row.
    params = m.Params(xdrop=127, gap_open=4, gap_extend=1, sub=tuple(
        14 if q == r and q < N else -14 for q in range(5) for r in range(5)))
    rng = random.Random(P)
    query, reference = homolog(rng, 0.97, 0.01, bias=0.9)
    check_no_cut(P, params, query, reference, 0)


def drifting(seed):
    """The reference holds two extra bases after every 30 query bases."""
    rng = random.Random(seed)
    query = [rng.randrange(4) for _ in range(m.ROWS + 60)]
    reference = []
    for i, base in enumerate(query):
        reference.append(base)
        if (i + 1) % 30 == 0:
            reference += [rng.randrange(4), rng.randrange(4)]
    return [N] + query[:m.ROWS], [N] + reference[:m.ROWS]


def test_rightward_drift_is_kept(monkeypatch):
    # The alignment gains 1.6 columns a strip on the diagonal. A band end of hi + P wore its
    # live tail away by row 809 (best 1,303). The dead-tail end keeps every live cell, and
    # the result equals the whole matrix's and a run that streams every strip to 2,048.
    query, reference = drifting(7)
    d = check_no_cut(24, m.Params(), query, reference, 0)
    assert (d.best, d.query_end, d.reference_end, d.stop) == (3399, 1920, 2046, m.STOP_EMPTY)
    monkeypatch.setattr(m, "TAIL_SEEN", 1 << 20)
    uncut = m.extend(24, m.Params(), query, reference, 0, 1)
    assert all(s.last == m.COLUMNS for s in uncut.strips)
    assert (uncut.best, uncut.query_end, uncut.reference_end) == (3399, 1920, 2046)


def test_a_lost_cell_is_caught(monkeypatch):
    # The same seed with every band start moved two columns right of lb: the first rows of
    # each strip miss live cells, and the whole matrix shows them.
    monkeypatch.setattr(m, "band_start", lambda lb: lb + 2)
    query, reference = drifting(7)
    with pytest.raises(AssertionError):
        check_no_cut(24, m.Params(), query, reference, 0)
