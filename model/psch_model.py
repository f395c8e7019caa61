# Pinyon-PSCH datapath model

import os
import re
import math
from collections import deque
from dataclasses import dataclass, field

A_CODE = (1, 1, 1, 1, 1, 1, -1, -1, 1, -1, 1, -1, 1, -1, -1, 1)
B_SIGNS = (1, 1, 1, -1, -1, 1, -1, -1, 1, 1, 1, -1, 1, -1, 1, 1)

SLOT = 5120
PHASES = 32
AGES = 15
LINE = 31
FIFO_DEPTH = 8
WARM_SAMPLES = 512
PEAKS = 8
BINS = SLOT * 4
F_HZ = (1500.0, 4500.0)
SEGMENT_TIME = 16 / 3.84e6

# hypotheses fed by each magnitude m as (row c - jd, row c + jd)
ROWS = ((2, 1), (3, 0))

# The search's own latency is not specified, so a START is kept this many
# cycles clear of the estimated end of the previous search and reports.
START_MARGIN = 2048
PIPE_CYCLES = 64

ADDR_CONFIG = 0x008
ADDR_FA = 0x00C
ADDR_TABLE = 0x100


def package_lanes(path=None):
    """LANES as the RTL package sets it."""
    path = path or os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "psch_pkg.sv")
    with open(path) as package:
        found = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", package.read())
    if not found:
        raise ValueError(f"no LANES in {path}")
    return int(found.group(1))


def longest_burst(frame, depth=FIFO_DEPTH):
    """The longest run of samples on consecutive cycles into an empty FIFO that drops none."""
    length = 1
    while True:
        _, takes = run_fifo([frame - 1] + [0] * length, frame, depth)
        if None in takes:
            return length
        length += 1


def frame_cycles(lanes):
    return -(-32 // lanes)


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def psc_code():
    return [B_SIGNS[k] * A_CODE[i] for k in range(16) for i in range(16)]


# rotation table and registers

def clamp12(value):
    return max(-2048, min(2047, value))


def round_half_up(value):
    return math.floor(value + 0.5)


def standard_table():
    table = []
    for f in F_HZ:
        for k in range(16):
            theta = 2 * math.pi * f * k * SEGMENT_TIME
            table.append((clamp12(round_half_up(2048 * math.cos(theta))),
                          clamp12(round_half_up(2048 * math.sin(theta)))))
    return table


def table_word(c, d):
    return (c & 0xFFF) | ((d & 0xFFF) << 16)


def config_word(dwell_len, shift):
    return (dwell_len & 0x3F) | ((shift & 0x1F) << 8)


def register_writes(dwell_len, shift, fa, table):
    writes = [(ADDR_CONFIG, config_word(dwell_len, shift)), (ADDR_FA, fa & 0xFFFF)]
    writes += [(ADDR_TABLE + 4 * j, table_word(c, d)) for j, (c, d) in enumerate(table)]
    return writes


@dataclass
class Registers:
    dwell_len: int = 1
    shift: int = 16
    fa: int = 0x400
    table: list = field(default_factory=lambda: [(2047, 0)] * 32)

    def write(self, addr, data):
        if addr == ADDR_CONFIG:
            self.dwell_len = data & 0x3F
            self.shift = (data >> 8) & 0x1F
        elif addr == ADDR_FA:
            self.fa = data & 0xFFFF
        elif ADDR_TABLE <= addr < ADDR_TABLE + 128:
            self.table = list(self.table)
            self.table[(addr - ADDR_TABLE) >> 2] = (signed(data, 12), signed(data >> 16, 12))
        else:
            raise ValueError(f"no model of a write to {addr:#05x}")


# sample input: position counter, FIFO and frame timer

def run_fifo(gaps, frame, depth=FIFO_DEPTH):
    """Return the arrival cycle and the take cycle (None if dropped) of every sample."""
    arrivals = []
    cycle = -1
    for gap in gaps:
        cycle += gap + 1
        arrivals.append(cycle)

    takes = [None] * len(gaps)
    waiting = deque()
    last_take = -frame
    cycle = arrivals[0] if arrivals else 0
    index = 0
    while index < len(arrivals) or waiting:
        take = bool(waiting) and waiting[0][1] < cycle and cycle >= last_take + frame
        if take:
            takes[waiting.popleft()[0]] = cycle
            last_take = cycle
        if index < len(arrivals) and arrivals[index] == cycle:
            if len(waiting) < depth:
                waiting.append((index, cycle))
            index += 1
        if not waiting and index < len(arrivals):
            cycle = max(cycle + 1, arrivals[index])
        else:
            cycle += 1
    return arrivals, takes


def meets_contract(arrivals, frame, offset=0, depth=FIFO_DEPTH):
    """True if any W cycles hold at most depth + ceil((W - offset) / F) samples."""
    # F n - cycle of sample n may rise at most depth F - offset above its lowest value
    lowest = None
    for n, cycle in enumerate(arrivals):
        level = frame * n - cycle
        lowest = level if lowest is None else min(lowest, level)
        if level - lowest > depth * frame - offset:
            return False
    return True


# first stage and segment store

def first_stage(line):
    p_i = sum(A_CODE[i] * line[2 * (15 - i)][0] for i in range(16))
    p_q = sum(A_CODE[i] * line[2 * (15 - i)][1] for i in range(16))
    return p_i, p_q


def round_partial(p):
    return saturate((p + 4) >> 3, 9)


class Engine:
    """Delay line and segment store as the engine sees them, one taken sample at a time."""

    def __init__(self):
        self.line = deque([None] * LINE, maxlen=LINE)
        self.store = [[None] * AGES for _ in range(PHASES)]
        self.epoch = 0

    def take(self, i, q, pos):
        self.line.appendleft((i, q, self.epoch))
        fresh = all(x is not None and x[2] == self.epoch for x in self.line)
        partial = None
        if all(x is not None for x in self.line):
            p_i, p_q = first_stage(self.line)
            partial = (round_partial(p_i), round_partial(p_q), self.epoch if fresh else -1)

        # shift the word at this phase by one age
        word = self.store[pos % PHASES]
        segments = [word[AGES - 1 - k] for k in range(AGES)] + [partial]
        self.store[pos % PHASES] = [partial] + word[:AGES - 1]
        return segments

    def clean(self, segments):
        return all(s is not None and s[2] == self.epoch for s in segments)


# rotation lanes and energy

def rotate(segments, table):
    acc = [[0, 0] for _ in range(4)]
    for k in range(16):
        s_i = B_SIGNS[k] * segments[k][0]
        s_q = B_SIGNS[k] * segments[k][1]
        for m, (minus, plus) in enumerate(ROWS):
            c, d = table[16 * m + k]
            acc[minus][0] += s_i * c + s_q * d
            acc[minus][1] += s_q * c - s_i * d
            acc[plus][0] += s_i * c - s_q * d
            acc[plus][1] += s_q * c + s_i * d
    return acc


def energy(acc, shift):
    out = []
    for c_i, c_q in acc:
        assert abs(c_i) <= 1 << 24 and abs(c_q) <= 1 << 24
        v_i = saturate(c_i >> shift, 16)
        v_q = saturate(c_q >> shift, 16)
        out.append(min(v_i * v_i + v_q * v_q, 65535))
    return out


# peak search and reports

def distance(a, b):
    step = (a - b) % SLOT
    return min(step, SLOT - step)


def candidates(bins):
    out = []
    for word in bins:
        best = max(range(4), key=lambda h: (word[h], -h))
        out.append((word[best], best))
    return out


def passes_threshold(e, noise_sum, fa):
    return e * BINS * 256 > noise_sum * fa


def search(bins, fa, spacing=distance):
    """Greedy search. Returns peaks as (pos, h, E), the noise sum and a trace of each pass."""
    noise_sum = sum(sum(word) for word in bins)
    assert noise_sum < 1 << 31
    cand = candidates(bins)
    peaks, trace = [], []
    while len(peaks) < PEAKS:
        best = None
        for pos, (e, h) in enumerate(cand):
            if all(spacing(pos, p[0]) >= 2 for p in peaks) and (best is None or e > best[2]):
                best = (pos, h, e)
        passed = passes_threshold(best[2], noise_sum, fa)
        trace.append((best, passed))
        if not passed:
            break
        peaks.append(best)
    return peaks, noise_sum, trace


def report_words(peaks):
    if not peaks:
        return [0x80000000]
    words = [(h << 29) | (pos << 16) | e for pos, h, e in peaks]
    words[-1] |= 1 << 31
    return words


# whole block

@dataclass
class Dwell:
    start_index: int
    first_index: int = None
    bins: list = None
    peaks: list = None
    noise_sum: int = None
    trace: list = None
    reports: list = None
    end_cycle: int = None


@dataclass
class Result:
    arrivals: list
    takes: list
    positions: list
    drops: list
    dwells: list


def run(samples, gaps, writes, starts, lanes=4, count_dropped=True, table=None):
    """Run a case: samples (i, q), gaps, register writes and START sample indices.

    count_dropped and table change the block for what-if runs only.
    """
    regs = Registers()
    for addr, data in writes:
        regs.write(addr, data)
    if table is not None:
        regs.table = table
    if not 1 <= regs.dwell_len <= 60:
        raise ValueError("DWELL_LEN out of range")

    frame = frame_cycles(lanes)
    arrivals, takes = run_fifo(gaps, frame)
    drops = [n for n, t in enumerate(takes) if t is None]

    # positions are counted ahead of the FIFO
    positions, count = [], 0
    for t in takes:
        positions.append(count % SLOT)
        if t is not None or count_dropped:
            count += 1

    engine = Engine()
    dwells = [Dwell(s) for s in starts]
    pending = deque(dwells)
    armed = active = None
    warm = slot = 0
    idle_from = 0
    for n, (i, q) in enumerate(samples):
        if takes[n] is None:
            # drop: restart warm-up and cancel an unfinished dwell
            engine.epoch += 1
            warm = 0
            if active is not None or armed is not None:
                raise ValueError(f"sample {n} is dropped while a dwell is armed or running")
        else:
            warm += 1
            pos = positions[n]
            segments = engine.take(i, q, pos)

            # arm on the first position 0 after START
            if armed is not None and pos == 0:
                active, armed = armed, None
                active.first_index = n
                active.bins = [[0] * 4 for _ in range(SLOT)]
                slot = 0
            if active is not None:
                if not engine.clean(segments):
                    raise ValueError(f"stale or unset store word reaches the bins at sample {n}")
                e = energy(rotate(segments, regs.table), regs.shift)
                word = active.bins[pos]
                for h in range(4):
                    word[h] = min((word[h] if slot else 0) + e[h], 65535)
                if pos == SLOT - 1:
                    slot += 1
                if slot == regs.dwell_len:
                    active.peaks, active.noise_sum, active.trace = search(active.bins, regs.fa)
                    active.reports = report_words(active.peaks)
                    active.end_cycle = (takes[n] + PIPE_CYCLES + SLOT * len(active.trace)
                                        + len(active.reports))
                    idle_from = active.end_cycle + START_MARGIN
                    active = None

        # START after this sample
        if pending and pending[0].start_index == n:
            dwell = pending.popleft()
            if armed is not None or active is not None or arrivals[n] < idle_from:
                raise ValueError(f"START after sample {n} finds the block busy")
            if warm < WARM_SAMPLES:
                raise ValueError(f"START after sample {n} finds the block cold ({warm} samples)")
            armed = dwell

    for dwell in dwells:
        if dwell.reports is None:
            raise ValueError(f"the dwell of START {dwell.start_index} does not finish")
    return Result(arrivals, takes, positions, drops, dwells)
