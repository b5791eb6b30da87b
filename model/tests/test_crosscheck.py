"""The vectorised model against a plain cell-by-cell simulation of the same rules."""

import random

import pytest

import xde_model as m

DEAD = m.DEAD


def add(a, b):
    return DEAD if a == DEAD else min(max(a + b, -32767), 32767)


def plain_extend(P, params, query, reference, h00, t_d):
    """Every cell looked up by (i, j): anything never computed is dead."""
    s_last = -(-2048 // P) - 1
    x, go, ge = params.xdrop, params.gap_open, params.gap_extend
    floor = max(h00 - x, -32767)
    cells = {(0, 0): (h00, DEAD, DEAD)}
    l0 = 0
    for j in range(1, 2049):
        value = h00 - go - (j - 1) * ge
        if value < floor:
            break
        cells[(0, j)] = (value, DEAD, DEAD)
        l0 = j

    def cell(i, j):
        return cells.get((i, j), (DEAD, DEAD, DEAD))

    def code(base):
        return min(base & 7, 4)

    strips = [dict(tau=t_d + P, b=0, J=None, lb=None, hi=None, lb_seen=None,
                   tail=None, tail_seen=None, end=None, above=None)]
    tails = {}
    best, pos = h00, (0, 0)
    history = {}
    end = None
    stop = 0
    streaming = 0
    t = t_d + P

    def place_next(s):
        # once the band start is seen and the stream has ended
        strip = strips[s]
        lb = strip["lb"]
        b = lb if lb == 0 or lb % 2 else lb - 1
        tau = max(strip["end"] + 4,
                  strip["tau"] + lb - strip["b"] + P + 8,
                  strip["tau"] + 2 * P)
        if (tau - t_d) % 2 != (1 if b == 0 else 0):
            tau += 1
        above = strip["tail"] if strip["tail_seen"] is not None and strip["tail_seen"] <= strip["end"] else None
        strips.append(dict(tau=tau, b=b, J=None, lb=None, hi=None, lb_seen=None,
                           tail=None, tail_seen=None, end=None, above=above))

    while end is None or t <= end - 6:
        # the stream ends when the last PE's tail flag is seen, or past column 2,048
        if streaming < len(strips) and strips[streaming]["tau"] <= t:
            strip = strips[streaming]
            c = t - strip["tau"] + strip["b"]
            if (strip["tail_seen"] is not None and strip["tail_seen"] <= t) or c > 2048:
                strip["J"], strip["end"] = c - 1, t
                if strip["lb_seen"] is not None and streaming < s_last:
                    place_next(streaming)
                streaming += 1
        thr = max(history.get(t - 6, h00) - x, -32767)
        computed = []
        for s, strip in enumerate(strips):
            issued = strip["J"] if strip["J"] is not None else t - strip["tau"] + strip["b"]
            for k in range(P):
                c = t - 4 - k - strip["tau"] + strip["b"]
                if not strip["b"] <= c <= issued:
                    continue
                i = s * P + k + 1
                if i <= 2048:
                    left, up, diag = cell(i, c - 1), cell(i - 1, c), cell(i - 1, c - 1)
                    if c == strip["b"]:
                        left, diag = (DEAD, DEAD, DEAD), (DEAD, DEAD, DEAD)
                    e = max(add(left[0], -go), add(left[1], -ge))
                    f = max(add(up[0], -go), add(up[2], -ge))
                    d = add(diag[0], params.sub[5 * code(query[i]) + code(reference[c])])
                    h = max(d, e, f)
                    if h < thr:
                        h = e = f = DEAD
                else:
                    h = e = f = DEAD
                computed.append((k, i, c, h, e, f, s))
        for k, i, c, h, e, f, s in computed:
            if i <= 2048:
                cells[(i, c)] = (h, e, f)
        for k, i, c, h, e, f, s in sorted(computed):
            if h > best:
                best, pos = h, (i, c)
        history[t] = best

        # tail flags: row i and every row of the strip above it are dead from column c on
        for k, i, c, h, e, f, s in sorted(computed):
            strip = strips[s]
            if k == 0:
                above = cell(0, c)[0] == DEAD if s == 0 else strip["above"] is not None and c >= strip["above"]
            else:
                above = tails.get((s, k - 1, c), False)
            flag = (c > strip["b"] and tails.get((s, k, c - 1), False)) or (h == DEAD and above)
            tails[(s, k, c)] = flag
            if k == P - 1 and flag and strip["tail"] is None:
                strip["tail"], strip["tail_seen"] = c, t + 3

        # the bottom row of each strip, seen three cycles later
        for s, strip in enumerate(strips):
            row = (s + 1) * P
            c = t - P - 6 - strip["tau"] + strip["b"]
            if strip["b"] <= c <= (strip["J"] if strip["J"] is not None else 2048):
                if row <= 2048 and cell(row, c)[0] != DEAD:
                    if strip["lb"] is None:
                        strip["lb"], strip["lb_seen"] = c, t
                        if s < s_last and strip["end"] is not None:
                            place_next(s)
                    strip["hi"] = c
                if c == strip["J"]:
                    if s == s_last or strip["lb"] is None:
                        stop = 2 if s == s_last else 1
                        end = strip["tau"] + strip["J"] - strip["b"] + P + 9
        t += 1

    shapes = [(st["tau"], st["b"], st["J"], st["lb"], st["hi"]) for st in strips]
    live = {key: v[0] for key, v in cells.items() if key[0] > 0}
    return best, pos, stop, end, shapes, live


def random_case(rng):
    P = rng.randint(24, 40)
    sub = [rng.randint(-8, -1) for _ in range(25)]
    for b in range(4):
        sub[6 * b] = rng.randint(1, 6)
    params = m.Params(xdrop=rng.randint(0, 60), gap_open=rng.randint(0, 12),
                      gap_extend=rng.randint(1, 4), sub=tuple(sub))
    length = rng.randint(30, 300)
    reference = [rng.randrange(16) for _ in range(2049)]
    query = list(reference)
    for i in range(1, 2049):
        if i > length or rng.random() < 0.15:
            query[i] = rng.randrange(16)
    h00 = rng.choice([0, 100, -32767, 32767, rng.randint(-500, 500)])
    return P, params, query, reference, h00


def full_length_case(rng):
    # narrow exact match to the last strip, with rows past 2,048 at P = 36
    reference = [rng.randrange(4) for _ in range(2049)]
    return 36, m.Params(xdrop=8), list(reference), reference, rng.randint(-50, 50)


@pytest.mark.parametrize("case", range(9))
def test_model_matches_plain_simulation(case):
    rng = random.Random(1000 + case)
    P, params, query, reference, h00 = (full_length_case if case == 8 else random_case)(rng)
    t_d = rng.randint(1, 50)
    trace = {}
    d = m.extend(P, params, query, reference, h00, t_d, trace)
    best, pos, stop, end, shapes, live = plain_extend(P, params, query, reference, h00, t_d)
    assert (d.best, (d.query_end, d.reference_end), d.stop, d.end) == (best, pos, stop, end)
    assert [(s.tau, s.first, s.last, s.lb, s.hi) for s in d.strips] == shapes
    assert {key: v[0] for key, v in trace.items()} == live
