# Pinyon-PSCH model self-test

import math
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases
import psch_model as model

SLOT = model.SLOT


def feed(samples):
    """Run samples through the engine at positions 0, 1, 2, ... and keep every partial."""
    engine = model.Engine()
    partials, segments = [], []
    for n, (i, q) in enumerate(samples):
        segments.append(engine.take(i, q, n % SLOT))
        line = list(engine.line)
        partials.append(model.first_stage(line) if None not in line else None)
    return partials, segments


def test_first_stage():
    rng = random.Random(1)
    samples = [(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(1500)]
    partials, segments = feed(samples)
    code = model.psc_code()
    flat = [(2047, 0)] * 32
    for n in range(510, len(samples)):
        # first stage against its own formula
        for rail in range(2):
            direct = sum(model.A_CODE[i] * samples[n - 2 * (15 - i)][rail] for i in range(16))
            assert partials[n][rail] == direct
            assert -2042 <= direct <= 2038

        # store ages and the full correlation at zero frequency
        full = [sum(code[c] * samples[n - 510 + 2 * c][rail] for c in range(256)) for rail in range(2)]
        for rail in range(2):
            older = [partials[n - 32 * (15 - k)][rail] for k in range(16)]
            assert sum(model.B_SIGNS[k] * older[k] for k in range(16)) == full[rail]
            stored = [segments[n][k][rail] for k in range(16)]
            assert stored == [model.round_partial(p) for p in older]
            assert abs(8 * sum(model.B_SIGNS[k] * stored[k] for k in range(16)) - full[rail]) <= 64

        # lanes with a flat table give 2047 times the rounded correlation
        rounded = [sum(model.B_SIGNS[k] * segments[n][k][rail] for k in range(16)) for rail in range(2)]
        assert model.rotate(segments[n], flat) == [[2047 * rounded[0], 2047 * rounded[1]]] * 4
    print(f"  {len(samples) - 510} partials and correlations match")


def test_rounding_and_energy():
    assert [model.round_partial(p) for p in (-2042, -5, -4, -3, 3, 4, 2038)] == [-255, -1, 0, 0, 0, 1, 255]
    assert model.energy([[-1, 0], [-(1 << 24), 1 << 24], [100 << 4, 0], [0, 0]], 4) == [1, 65535, 10000, 0]
    assert model.energy([[-(1 << 24), 0]] * 4, 0) == [65535] * 4
    assert model.saturate(-(1 << 24), 16) == -32768


def test_fifo_bursts():
    for frame, longest in ((6, 10), (8, 10), (11, 9)):
        for length in (longest, longest + 1):
            _, takes = model.run_fifo([frame - 1] + [0] * (length - 1), frame)
            dropped = [n for n, t in enumerate(takes) if t is None]
            assert dropped == ([] if length == longest else [longest]), (frame, length, dropped)
        print(f"  F {frame}: a burst of {longest} fits, {longest + 1} drops the last")


def test_contract():
    # counterexample: 11 samples in 17 cycles meet the plan's bound and the 11th is dropped
    arrivals = [0, 2, 4, 5, 7, 8, 9, 11, 12, 14, 16]
    gaps = [0] + [b - a - 1 for a, b in zip(arrivals, arrivals[1:])]
    _, takes = model.run_fifo(gaps, 8)
    assert model.meets_contract(arrivals, 8) and not model.meets_contract(arrivals, 8, offset=1)
    assert takes[-1] is None and None not in takes[:-1]
    print(f"  plan's bound 8 + ceil(W / F): arrivals {arrivals} fit it and the last one is dropped")

    for frame in (6, 8, 11):
        tried, dropping = 0, 0
        for seed in range(60):
            for busy in (0.2, 0.5, 0.9, 1.0):
                for offset in (0, 1):
                    gaps = gen_cases.contract_traffic(400, seed, frame, offset, busy)
                    arrivals, takes = model.run_fifo(gaps, frame)
                    assert model.meets_contract(arrivals, frame, offset)
                    if offset:
                        assert None not in takes, (frame, seed, busy)
                    else:
                        tried += 1
                        dropping += None in takes
        print(f"  F {frame}: {dropping} of {tried} random runs within the plan's bound drop a sample;"
              f" none of {tried} within 8 + ceil((W - 1) / F) does")


def reference_search(bins, fa):
    """Walk all candidates by falling energy and keep each one at least 2 from those kept."""
    total = sum(map(sum, bins))
    cand = [(max(w), min(h for h in range(4) if w[h] == max(w)), p) for p, w in enumerate(bins)]
    kept = []
    for e, h, p in sorted(cand, key=lambda c: (-c[0], c[2])):
        if len(kept) == model.PEAKS or not e * 20480 * 256 > total * fa:
            break
        if all(min(abs(p - k), SLOT - abs(p - k)) >= 2 for k, _, _ in kept):
            kept.append((p, h, e))
    return kept


def floor_bins(peaks, floor=10):
    bins = [[floor] * 4 for _ in range(SLOT)]
    for pos, h, e in peaks:
        bins[pos][h] = e
    return bins


def check_greedy(peaks, fa, expected):
    bins = floor_bins(peaks)
    found = [p for p, _, _ in model.search(bins, fa)[0]]
    assert found == expected, (found, expected)
    assert found == [p for p, _, _ in reference_search(bins, fa)]


def test_greedy_wrap():
    check_greedy([(0, 2, 40000), (5118, 0, 38000), (5119, 1, 36000)], 512, [0, 5118])
    check_greedy([(0, 2, 40000), (5119, 1, 39000), (5118, 0, 36000)], 512, [0, 5118])
    check_greedy([(5119, 1, 40000), (0, 2, 39000), (1, 0, 38000)], 512, [5119, 1])


def test_greedy_slope():
    check_greedy([(100, 0, 300), (101, 0, 400), (102, 0, 500)], 512, [102, 100])
    spots = [(300 + 500 * n, n % 4, 30000 - 1000 * n) for n in range(10)]
    check_greedy(spots, 512, [p for p, _, _ in spots[:8]])


def test_greedy_random():
    rng = random.Random(2)
    for trial in range(150):
        bins = [[rng.choice((0, 5, 9, 9, 40)) for _ in range(4)] for _ in range(SLOT)]
        for _ in range(12):
            pos = rng.choice((rng.randrange(SLOT), rng.randrange(4), SLOT - 1 - rng.randrange(4)))
            bins[pos][rng.randrange(4)] = rng.choice((700, 800, 800, 65535))
        fa = rng.choice((256, 4096, 20000, 65535))
        peaks, total, _ = model.search(bins, fa)
        assert peaks == reference_search(bins, fa) and total == sum(map(sum, bins))
        words = model.report_words(peaks)
        assert [w >> 31 for w in words] == [0] * (len(words) - 1) + [1]
        assert words == [0x80000000] or len(words) == len(peaks)
    assert model.report_words([(5119, 3, 65535)]) == [0xF3FFFFFF]
    assert model.report_words([(1, 1, 2), (2, 2, 3)]) == [0x20010002, 0xC0020003]
    print("  150 random stores agree with a sorted walk")


def test_clamp():
    table = model.standard_table()
    step = 2 * math.pi * 16 / 3.84e6
    for m, f in enumerate((1500.0, 4500.0)):
        for k in range(16):
            c = int(np.clip(np.round(2048 * math.cos(step * f * k)), -2048, 2047))
            d = int(np.clip(np.round(2048 * math.sin(step * f * k)), -2048, 2047))
            assert table[16 * m + k] == (c, d)
    assert table[0] == table[16] == (2047, 0)

    regs = model.Registers()
    assert regs.table == [(2047, 0)] * 32
    for addr, data in model.register_writes(3, 9, 0x1234, table):
        regs.write(addr, data)
    assert (regs.dwell_len, regs.shift, regs.fa, regs.table) == (3, 9, 0x1234, table)
    assert model.table_word(-2048, 2047) == 0x07FF0800

    # segment 0 alone shows the clamped entry in every hypothesis
    segments = [(100, -30, 0)] + [(0, 0, 0)] * 15
    acc = model.rotate(segments, table)
    assert acc == [[204700, -61410]] * 4
    print(f"  table matches, cos 0 is {table[0][0]}")


def main():
    tests = [(name, item) for name, item in globals().items() if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        print(f"{name} ...", flush=True)
        try:
            test()
            print(f"{name} ok")
        except AssertionError as error:
            failed += 1
            print(f"{name} FAILED {error!r}")
    print(f"{len(tests) - failed} of {len(tests)} tests passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
