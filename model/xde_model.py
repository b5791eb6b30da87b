"""Cycle-exact reference model of one Orrisroot-XDE seed extension."""

from collections import deque
from dataclasses import dataclass, field

import numpy as np

# Scores
DEAD = -32768
SCORE_MIN = -32767
SCORE_MAX = 32767
ROWS = 2048
COLUMNS = 2048
WINDOW = 4096
N_CODE = 4

# Cycle timing, all in core_clk cycles
RIGHT_START = 1           # t_d = S + 1
LEFT_START = 1            # t_d = E_right + 1
RESULT_LOAD = 1           # R = E_left + 1
SLICE_READ = 4            # PE k computes column c in iota(c) + 4 + k
PRUNE_LAG = 6             # thr(t) = max(best(t - 6) - X, SCORE_MIN)
BOTTOM_SEEN = 6           # last PE's column c known from iota(c) + P + 6
TAIL_SEEN = 6             # last PE's tail flag for column c seen in iota(c) + P + 6
STREAM_GAP = 4            # tau_{s+1} >= tau_s + n_s + 4
LAUNCH_AFTER_END = 1      # launch in tau - 1 at least a cycle after the stream's end cycle
BAND_START_READY = 8      # tau_{s+1} >= iota_s(lb) + P + 8
ROW_LOAD_STRIPS = 2       # tau_{s+1} >= tau_s + 2P
DIRECTION_END = 9         # E = iota_s(J_s) + P + 9
SLICE_RAW_MARGIN = 2      # re-read of a column at least 2 cycles after it was seen

STOP_EMPTY = 1
STOP_QUERY_END = 2
COUNT_MAX = (1 << 20) - 1


class TimingError(AssertionError):
    """A timing fact of the specification does not hold."""


# Parameter set

RESET_SUB = tuple(
    -1 if q == N_CODE or r == N_CODE else (2 if q == r else -3)
    for q in range(5) for r in range(5))


@dataclass(frozen=True)
class Params:
    xdrop: int = 50
    gap_open: int = 6
    gap_extend: int = 1
    sub: tuple = RESET_SUB

    def __post_init__(self):
        if not 0 <= self.xdrop < 1 << 15:
            raise ValueError(f"X {self.xdrop} does not fit 15 bits")
        if not (0 <= self.gap_open < 256 and 0 <= self.gap_extend < 256):
            raise ValueError("gap parameters are 8-bit unsigned")
        if len(self.sub) != 25 or any(not -128 <= v < 128 for v in self.sub):
            raise ValueError("substitution matrix is 25 signed bytes")

    def registers(self):
        """XDROP, GAP and SUB0 to SUB6 as written over AXI."""
        words = [self.xdrop, self.gap_open | self.gap_extend << 8]
        raw = [v & 0xFF for v in self.sub] + [0, 0, 0]
        for n in range(7):
            words.append(sum(raw[4 * n + b] << 8 * b for b in range(4)))
        return words

    @classmethod
    def from_registers(cls, words):
        xdrop, gap = words[0] & 0x7FFF, words[1]
        raw = [(words[2 + b // 4] >> 8 * (b % 4)) & 0xFF for b in range(25)]
        sub = tuple(v - 256 if v > 127 else v for v in raw)
        return cls(xdrop, gap & 0xFF, gap >> 8 & 0xFF, sub)


# Score arithmetic

def sat_add(a, b):
    if a == DEAD:
        return DEAD
    return min(max(a + b, SCORE_MIN), SCORE_MAX)


def start_score(field16):
    """Start score as read from the record: -32,768 counts as -32,767."""
    value = field16 - (1 << 16) if field16 & 0x8000 else field16
    return max(value, SCORE_MIN)


def row_zero(h00, params):
    """Row 0 (H for columns 0 to 2,048) and L0."""
    floor = max(h00 - params.xdrop, SCORE_MIN)
    row = [DEAD] * (COLUMNS + 1)
    row[0] = h00
    last = 0
    for j in range(1, COLUMNS + 1):
        value = h00 - params.gap_open - (j - 1) * params.gap_extend
        if value < floor:
            break
        row[j] = value
        last = j
    return row, last


# Sequencer rules

def band_start(lb):
    return lb if lb == 0 or lb % 2 else lb - 1


def last_strip(pe_count):
    return -(-ROWS // pe_count) - 1


@dataclass
class Strip:
    index: int
    tau: int
    first: int                  # b_s
    last: int = None            # J_s, None while the stream runs
    lb: int = None              # first live column of this strip's bottom row
    hi: int = None              # last live column of this strip's bottom row
    lb_seen: int = None
    row_seen: int = None
    bounds: tuple = None        # the three start bounds that gave tau
    tail: int = None            # first column with the last PE's tail flag set
    tail_seen: int = None
    stream_end: int = None      # cycle after the last issue
    above_tail: int = None      # e_prev, from which PE 0 sees a dead row above; None for never

    @property
    def columns(self):
        return self.last - self.first + 1

    @property
    def width(self):
        return 0 if self.lb is None else self.hi - self.lb + 1

    def issue(self, column):
        return self.tau + column - self.first


def start_bounds(pe_count, strip, lb):
    """Lower bounds on tau_{s+1} from the stream, band start and query-row rules."""
    return (strip.tau + strip.columns + STREAM_GAP,
            strip.issue(lb) + pe_count + BAND_START_READY,
            strip.tau + ROW_LOAD_STRIPS * pe_count)


def next_strip_start(t_d, pe_count, strip, lb):
    """tau_{s+1}: the first cycle that meets all four start rules."""
    tau = max(start_bounds(pe_count, strip, lb))
    want_odd = band_start(lb) == 0
    if ((tau - t_d) % 2 == 1) != want_odd:
        tau += 1
    return tau


def direction_end(pe_count, strip):
    return strip.issue(strip.last) + pe_count + DIRECTION_END


# One direction

@dataclass
class Direction:
    start: int
    t_d: int
    best: int = None
    query_end: int = 0
    reference_end: int = 0
    stop: int = 0
    end: int = None
    strips: list = field(default_factory=list)
    l0: int = 0
    margins: dict = field(default_factory=dict)

    @property
    def width_sum(self):
        return sum(s.width for s in self.strips)


def _codes(bases):
    codes = np.asarray(bases, dtype=np.int64) & 7
    return np.minimum(codes, N_CODE)


# Inside the cycle loop a dead score is NEG, so far below any live value
# that adds keep it dead without a mask. Only H is clamped. D, E and F reach
# a result only through the max into H or through the subtraction of a gap
# penalty, and both give the same result on clamped and unclamped values.
NEG = -(1 << 40)
LIVE_FLOOR = -(1 << 30)


def _export(value):
    value = int(value)
    return DEAD if value < LIVE_FLOOR else max(value, SCORE_MIN)


def extend(pe_count, params, query, reference, start, t_d, trace=None):
    """Extend one direction from cycle t_d.

    query and reference hold the base codes of offsets 1 to 2,048 (index 0
    is unused). trace, when a dict, receives (H, E, F, cycle, thr) for every
    computed cell keyed by (i, j).
    """
    P = pe_count
    if not 1 <= P <= ROWS:
        raise ValueError("bad PE count")
    s_last = last_strip(P)
    first_dead_pe = ROWS - s_last * P
    go, ge, xdrop = params.gap_open, params.gap_extend, params.xdrop
    h00 = max(start, SCORE_MIN)
    result = Direction(start=h00, t_d=t_d, best=h00)

    # Substitution score of PE k for every strip and reference code
    sub = np.array(params.sub, dtype=np.int64).reshape(5, 5)
    q_codes = np.full(P * (s_last + 1), N_CODE, dtype=np.int64)
    q_codes[:ROWS] = _codes(query[1:ROWS + 1])
    strip_sub = sub[q_codes.reshape(s_last + 1, P)]
    strip_sub = strip_sub.transpose(0, 2, 1).reshape(-1).copy()
    r_codes = np.full(COLUMNS + 1, N_CODE, dtype=np.int64)
    r_codes[1:] = _codes(reference[1:COLUMNS + 1])

    # Row 0 and strip 0
    row0, l0 = row_zero(h00, params)
    result.l0 = l0
    bottom_h = {-1: np.array([NEG if v == DEAD else v for v in row0], dtype=np.int64)}
    bottom_f = {-1: np.full(COLUMNS + 1, NEG, dtype=np.int64)}
    strips = result.strips
    strips.append(Strip(0, t_d + P, 0))

    # Issue log by cycle - base. Idle slots are marked first so that a PE
    # fed by one sees dead left and diagonal inputs and computes dead cells.
    per_strip = COLUMNS + 2 * P + STREAM_GAP + BAND_START_READY + 2
    horizon = 3 * P + 32 + (s_last + 1) * per_strip
    base = t_d - P - SLICE_READ
    log_strip = np.full(horizon, -1, dtype=np.int64)
    log_col = np.zeros(horizon, dtype=np.int64)
    log_first = np.ones(horizon, dtype=bool)
    log_sub = np.zeros(horizon, dtype=np.int64)
    pe = np.arange(P, dtype=np.int64)

    # PE outputs of the previous two cycles
    h1 = np.full(P, NEG, dtype=np.int64)
    e1 = h1.copy()
    f1 = h1.copy()
    h2 = h1.copy()
    tail1 = np.zeros(P, dtype=bool)
    chain_dead = True
    e = np.empty(P, dtype=np.int64)
    f = np.empty(P, dtype=np.int64)
    d = np.empty(P, dtype=np.int64)
    scratch = np.empty(P, dtype=np.int64)

    best, best_pos = h00, (0, 0)
    best_at = deque([h00] * PRUNE_LAG, maxlen=PRUNE_LAG)
    events = deque()
    issuing = 0
    last_issue = None
    last_compute = None
    margins = {"slice_raw": None}
    end = None

    def follow(strip, t):
        # The next strip is placed once its band start is seen and this stream has ended.
        tau = next_strip_start(t_d, P, strip, strip.lb)
        if tau <= t:
            raise TimingError(f"strip {strip.index + 1} would start before its band start is known")
        if tau - 1 < strip.stream_end + LAUNCH_AFTER_END:
            raise TimingError(f"strip {strip.index + 1} launches before the stream of strip {strip.index} has ended")
        following = Strip(strip.index + 1, tau, band_start(strip.lb), bounds=start_bounds(P, strip, strip.lb),
                          above_tail=strip.tail if strip.tail_seen is not None
                          and strip.tail_seen <= strip.stream_end else None)
        raw = following.issue(following.first) - (strip.issue(following.first) + P + BOTTOM_SEEN)
        if raw < SLICE_RAW_MARGIN:
            raise TimingError(f"slice RAW margin {raw} in strip {strip.index + 1}")
        margins["slice_raw"] = raw if margins["slice_raw"] is None else min(raw, margins["slice_raw"])
        strips.append(following)

    t = strips[0].tau
    while end is None or t <= end - PRUNE_LAG:
        # Sequencer: facts that become known in this cycle
        while events and events[0][0] <= t:
            _, kind, s = events.popleft()
            strip = strips[s]
            if kind == "lb" and s < s_last and strip.stream_end is not None:
                follow(strip, t)
            elif kind == "row":
                if s == s_last:
                    result.stop = STOP_QUERY_END
                elif strip.lb is None:
                    result.stop = STOP_EMPTY
                if result.stop:
                    end = direction_end(P, strip)
                    if end - PRUNE_LAG < last_compute:
                        raise TimingError("direction ends before the running best holds every cell")

        # Sequencer: column issue. The stream ends in the cycle in which the last PE's
        # tail flag is seen, or after column 2,048.
        if issuing < len(strips) and strips[issuing].tau <= t:
            strip = strips[issuing]
            column = strip.first + t - strip.tau
            tail_seen = strip.tail_seen is not None and strip.tail_seen <= t
            if tail_seen or column > COLUMNS:
                strip.last = column - 1
                strip.stream_end = t
                issuing += 1
                if strip.lb_seen is not None and strip.lb_seen <= t and strip.index < s_last:
                    follow(strip, t)
            else:
                slot = t - base
                log_strip[slot] = strip.index
                log_col[slot] = column
                log_first[slot] = column == strip.first
                log_sub[slot] = (strip.index * 5 + r_codes[column]) * P
                last_issue = t

        # PE array: PE k computes what was issued in cycle t - 4 - k
        top = t - SLICE_READ - base
        if last_issue is not None and last_issue - base >= top - P + 1:
            low = top - P + 1
            first = log_first[low: top + 1][::-1]
            score = strip_sub[log_sub[low: top + 1][::-1] + pe]

            # PE 0 reads the previous bottom row
            s0 = log_strip[top]
            if s0 >= 0:
                c0 = log_col[top]
                above_h = bottom_h[s0 - 1][c0]
                above_f = bottom_f[s0 - 1][c0]
                corner = NEG if first[0] else bottom_h[s0 - 1][c0 - 1]
                if s0 == 0:
                    above_tail = above_h < LIVE_FLOOR
                else:
                    from_column = strips[s0].above_tail
                    above_tail = from_column is not None and c0 >= from_column
            else:
                above_h = above_f = corner = NEG
                above_tail = False

            np.subtract(h1, go, out=e)
            np.subtract(e1, ge, out=scratch)
            np.maximum(e, scratch, out=e)
            e[first] = NEG
            f[0] = max(above_h - go, above_f - ge)
            np.subtract(h1[:-1], go, out=f[1:])
            np.subtract(f1[:-1], ge, out=scratch[1:])
            np.maximum(f[1:], scratch[1:], out=f[1:])
            d[0] = corner
            d[1:] = h2[:-1]
            d[first] = NEG
            d += score
            h = np.maximum(d, e)
            np.maximum(h, f, out=h)
            np.minimum(h, SCORE_MAX, out=h)

            # Prune against the threshold of this cycle
            thr = max(best_at[0] - xdrop, SCORE_MIN)
            kill = h < (thr if thr > SCORE_MIN else LIVE_FLOOR)
            if first_dead_pe < P and len(strips) > s_last and t >= strips[s_last].tau + SLICE_READ:
                kill |= (log_strip[low: top + 1][::-1] == s_last) & (pe >= first_dead_pe)
            np.maximum(h, SCORE_MIN, out=h)
            h[kill] = NEG
            e_out = e.copy()
            f_out = f.copy()
            e_out[kill] = NEG
            f_out[kill] = NEG

            # Tail flags: this row and every row above are dead from here on
            dead = h < LIVE_FLOOR
            tail = tail1 & ~first
            tail[0] |= dead[0] & above_tail
            tail[1:] |= dead[1:] & tail1[:-1]

            # Max tree: lowest PE wins a tie, the running best only rises
            k = int(np.argmax(h))
            if h[k] > best:
                best = int(h[k])
                best_pos = (int(log_strip[top - k]) * P + k + 1, int(log_col[top - k]))

            if trace is not None:
                for kk in range(P):
                    slot = top - kk
                    row = int(log_strip[slot]) * P + kk + 1
                    if log_strip[slot] >= 0 and row <= ROWS:
                        trace[(row, int(log_col[slot]))] = (
                            _export(h[kk]), _export(e_out[kk]), _export(f_out[kk]), t, thr)

            # Band tracker on the last PE
            s = int(log_strip[low])
            if s >= 0:
                c = int(log_col[low])
                strip = strips[s]
                if s not in bottom_h:
                    bottom_h[s] = np.full(COLUMNS + 1, NEG, dtype=np.int64)
                    bottom_f[s] = np.full(COLUMNS + 1, NEG, dtype=np.int64)
                    bottom_h.pop(s - 2, None)
                    bottom_f.pop(s - 2, None)
                bottom_h[s][c] = h[-1]
                bottom_f[s][c] = f_out[-1]
                seen = t - SLICE_READ - (P - 1) + P + BOTTOM_SEEN
                if h[-1] > LIVE_FLOOR:
                    if strip.lb is None:
                        strip.lb = c
                        strip.lb_seen = seen
                        events.append((seen, "lb", s))
                    strip.hi = c
                if tail[-1] and strip.tail is None:
                    strip.tail = c
                    strip.tail_seen = t - SLICE_READ - (P - 1) + P + TAIL_SEEN
                if c == strip.last:
                    strip.row_seen = seen
                    events.append((seen, "row", s))
                last_compute = t

            h2 = h1
            h1, e1, f1 = h, e_out, f_out
            tail1 = tail
            chain_dead = False
        elif not chain_dead:
            h1 = e1 = f1 = h2 = np.full(P, NEG, dtype=np.int64)
            tail1 = np.zeros(P, dtype=bool)
            chain_dead = True

        best_at.append(best)
        t += 1

    result.best = best
    result.query_end, result.reference_end = best_pos
    result.end = end
    result.margins = margins
    return result


# Seed and result

def _signed16(value):
    return value & 0xFFFF


@dataclass
class Seed:
    seed_id: int
    right_start: int             # 16-bit record fields, signed
    left_start: int
    reference: list              # 4,096 nibbles in genome order
    query: list

    def record(self):
        return (self.seed_id & 0xFFFFFF
                | _signed16(self.right_start) << 24
                | _signed16(self.left_start) << 40)

    def beats(self):
        """129 stream beats as integers: record, then reference and query alternately."""
        out = [self.record()]
        for k in range(64):
            for window in (self.reference, self.query):
                word = 0
                for m in range(64):
                    word |= (window[64 * k + m] & 0xF) << 4 * m
                out.append(word)
        return out

    def offsets(self, window, direction):
        """Bases of offsets 0 to 2,048 for one direction (offset 0 unused)."""
        if direction == "right":
            return [N_CODE] + list(window[COLUMNS:])
        return [N_CODE] + list(window[COLUMNS - 1::-1])

    @classmethod
    def from_offsets(cls, seed_id, right_start, left_start,
                     right_query, right_reference, left_query, left_reference, fill=N_CODE):
        """Build the windows from per-direction offset lists (offset 1 first)."""
        reference = [fill] * WINDOW
        query = [fill] * WINDOW
        for window, right, left in ((reference, right_reference, left_reference),
                                    (query, right_query, left_query)):
            for i, base in enumerate(right[:ROWS], start=1):
                window[COLUMNS - 1 + i] = base
            for i, base in enumerate(left[:ROWS], start=1):
                window[COLUMNS - i] = base
        return cls(seed_id, right_start, left_start, reference, query)


@dataclass
class SeedResult:
    seed_id: int
    right: Direction
    left: Direction
    count: int
    pe_count: int

    @property
    def cells(self):
        return self.pe_count * (self.right.width_sum + self.left.width_sum)

    @property
    def strip_count(self):
        return len(self.right.strips) + len(self.left.strips)

    @property
    def word(self):
        return pack_result(self.seed_id, self.right, self.left, self.count)


def pack_result(seed_id, right, left, count):
    return (seed_id & 0xFFFFFF
            | _signed16(right.best) << 24
            | _signed16(left.best) << 40
            | right.query_end << 56
            | right.reference_end << 68
            | left.query_end << 80
            | left.reference_end << 92
            | right.stop << 104
            | left.stop << 106
            | min(count, COUNT_MAX) << 108)


def run_seed(pe_count, params, seed, trace_right=None, trace_left=None):
    """Extend both directions of a seed that starts in cycle S = 0."""
    s_start = 0
    right = extend(pe_count, params,
                   seed.offsets(seed.query, "right"), seed.offsets(seed.reference, "right"),
                   start_score(seed.right_start & 0xFFFF), s_start + RIGHT_START, trace_right)
    left = extend(pe_count, params,
                  seed.offsets(seed.query, "left"), seed.offsets(seed.reference, "left"),
                  start_score(seed.left_start & 0xFFFF), right.end + LEFT_START, trace_left)
    count = left.end + RESULT_LOAD - s_start
    return SeedResult(seed.seed_id, right, left, count, pe_count)
