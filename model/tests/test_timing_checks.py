"""The model's timing checks fire when a start rule is weakened."""

import random

import pytest

import xde_model as m

A, C, N = 0, 1, 4


def exact_match(P, xdrop):
    rng = random.Random(11)
    seq = [m.N_CODE] + [rng.randrange(4) for _ in range(m.ROWS)]
    seq[400:] = [0] * (len(seq) - 400)
    reference = seq[:400] + [1] * (len(seq) - 400)
    return m.extend(P, m.Params(xdrop=xdrop), seq, reference, 0, 1)


def late_band_start():
    # A match shifted by 21 columns reaches column 2,048 near the end. The streams of
    # strips 83 and 84 end at 2,048 before the last PE reaches their band starts, so
    # strips 84 and 85 wait for the band start rule.
    rng = random.Random(7)
    reference = [rng.randrange(4) for _ in range(m.ROWS)]
    query = reference[21:] + [rng.randrange(4) for _ in range(21)]
    sub = tuple(10 if q == r and q < N else -10 for q in range(5) for r in range(5))
    params = m.Params(xdrop=60, gap_open=6, gap_extend=1, sub=sub)
    return m.extend(24, params, [N] + query, [N] + reference, 0, 1)


def test_margins_hold_with_the_rules_as_written():
    # X = 50 gives a band of about 70 where the stream rule binds. In the late band start
    # the slice word of lb is read two cycles after it is seen.
    wide = exact_match(32, 50)
    assert all(s.tau - s.bounds[0] in (0, 1) for s in wide.strips[1:])
    late = late_band_start()
    assert all(late.strips[s].bounds[1] > late.strips[s].bounds[0] for s in (84, 85))
    assert late.margins["slice_raw"] == m.SLICE_RAW_MARGIN


def test_short_stream_gap_is_caught(monkeypatch):
    monkeypatch.setattr(m, "STREAM_GAP", 1)
    with pytest.raises(m.TimingError, match="launches before the stream"):
        exact_match(32, 50)


def test_early_band_start_is_caught(monkeypatch):
    # Two cycles early, since one can be taken back by the parity rule
    monkeypatch.setattr(m, "BAND_START_READY", 6)
    with pytest.raises(m.TimingError, match="band start is known|slice RAW"):
        late_band_start()


def test_early_direction_end_is_caught(monkeypatch):
    monkeypatch.setattr(m, "DIRECTION_END", 8)
    with pytest.raises(m.TimingError, match="running best"):
        exact_match(32, 5)
