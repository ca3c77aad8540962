#!/usr/bin/env python3
"""CORDIC stimulus and expected results

Usage: cordic_ref.py OUT_DIR [SEED]
"""

import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
from ssw_model import WindowWord, cordic  # noqa: E402

TAG_EMPTY = 0
TAG_WINDOW = 1
TAG_FIRST = 2
TAG_HEADER = 3

LOW = -(1 << 24)
HIGH = (1 << 24) - 1
MASK28 = (1 << 28) - 1

EDGE_VALUES = [LOW, LOW + 1, -(1 << 23), -2, -1, 0, 1, 2, 1 << 23, HIGH - 1, HIGH]


class Stimulus:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.rows = []
        self.expected = []

    def window(self, i_sum, q_sum, first=None):
        if not (LOW <= i_sum <= HIGH and LOW <= q_sum <= HIGH):
            raise ValueError(f"window sum out of the 25-bit range: {i_sum} {q_sum}")
        i_half, q_half = WindowWord(i_sum, q_sum, False).halves()
        phase, magnitude = cordic(i_half, q_half)
        if first is None:
            first = self.rng.random() < 0.15
        self.expected.append((len(self.rows), phase, magnitude))
        self.rows.append((TAG_FIRST if first else TAG_WINDOW, i_half & MASK28, q_half & MASK28))

    def header(self):
        self.rows.append((TAG_HEADER, self.rng.getrandbits(28), self.rng.getrandbits(28)))

    def empty(self, count=1):
        for _ in range(count):
            self.rows.append((TAG_EMPTY, self.rng.getrandbits(28), self.rng.getrandbits(28)))

    def traffic(self):
        # Fill the cycle after a window: nothing, a header, empty cycles or a mix
        choice = self.rng.random()
        if choice < 0.5:
            return
        if choice < 0.7:
            self.header()
        elif choice < 0.85:
            self.empty(self.rng.randint(1, 3))
        else:
            self.header()
            self.empty(self.rng.randint(0, 2))
            if self.rng.random() < 0.5:
                self.header()

    def sum_of_bits(self, bits):
        return self.rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1)

    def build(self):
        rng = self.rng
        self.empty(4)

        # Extremes back to back: every pair of edge values, axes and diagonals included
        print("cordic_ref: extremes")
        for i_sum in EDGE_VALUES:
            for q_sum in EDGE_VALUES:
                self.window(i_sum, q_sum)
        self.empty(3)

        # One-LSB values around zero
        print("cordic_ref: one-LSB values")
        for i_sum in range(-3, 4):
            for q_sum in range(-3, 4):
                self.window(i_sum, q_sum)
                self.traffic()

        # Most negative I with every sign of Q, and both axes at full scale
        print("cordic_ref: full-scale axes")
        for q_sum in (LOW, LOW + 1, -1, 0, 1, HIGH - 1, HIGH):
            self.window(LOW, q_sum, first=True)
            self.window(LOW, q_sum, first=False)
            self.header()
        for i_sum, q_sum in ((HIGH, 0), (LOW, 0), (0, HIGH), (0, LOW), (HIGH, HIGH), (LOW, LOW),
                             (HIGH, LOW), (LOW, HIGH)):
            self.window(i_sum, q_sum)
            self.traffic()

        # Full-scale corners, where X needs bit 25
        print("cordic_ref: full-scale corners")
        for _ in range(300):
            i_sum = rng.randint(int(0.86 * HIGH), HIGH) * rng.choice((1, -1))
            q_sum = rng.randint(int(0.86 * HIGH), HIGH) * rng.choice((1, -1))
            self.window(max(i_sum, LOW), max(q_sum, LOW))
            self.traffic()

        # Edges of the square: one axis at its limit, the other anywhere
        print("cordic_ref: edges of the range")
        for _ in range(400):
            limit = rng.choice((LOW, HIGH))
            other = rng.randint(LOW, HIGH)
            if rng.random() < 0.5:
                self.window(limit, other)
            else:
                self.window(other, limit)
            self.traffic()

        # Full-scale circle, two points in every 1/256 turn
        print("cordic_ref: full-scale circle")
        for step in range(512):
            angle = 2 * math.pi * (step + rng.random()) / 512
            radius = HIGH - rng.randrange(1 << 12)
            self.window(round(radius * math.cos(angle)), round(radius * math.sin(angle)))
            self.traffic()

        # Random windows over the whole range
        print("cordic_ref: uniform random")
        for _ in range(1200):
            self.window(rng.randint(LOW, HIGH), rng.randint(LOW, HIGH))
            self.traffic()

        # Random widths from one bit to 25 on each axis
        print("cordic_ref: random widths")
        for _ in range(800):
            self.window(self.sum_of_bits(rng.randint(1, 25)), self.sum_of_bits(rng.randint(1, 25)))
            self.traffic()

        # Headers between windows every other cycle, then a run of headers
        # longer than the pipeline
        print("cordic_ref: interleaved headers")
        for _ in range(200):
            self.window(rng.randint(LOW, HIGH), rng.randint(LOW, HIGH))
            self.header()
        for _ in range(20):
            self.header()
        for _ in range(40):
            self.window(rng.randint(LOW, HIGH), rng.randint(LOW, HIGH), first=True)
        self.empty(2)

        # Back-to-back windows every cycle
        print("cordic_ref: back-to-back run")
        for _ in range(400):
            self.window(rng.randint(LOW, HIGH), rng.randint(LOW, HIGH))
        self.header()
        self.empty(1)

    def check_coverage(self):
        phases = {phase >> 10 for _, phase, _ in self.expected}
        wide = sum(1 for _, _, magnitude in self.expected if magnitude >> 25)
        tags = [tag for tag, _, _ in self.rows]
        firsts = tags.count(TAG_FIRST)
        headers = tags.count(TAG_HEADER)
        empties = tags.count(TAG_EMPTY)
        windows = (TAG_WINDOW, TAG_FIRST)
        between = sum(1 for k in range(1, len(tags) - 1)
                      if tags[k] == TAG_HEADER and tags[k - 1] in windows and tags[k + 1] in windows)
        run = longest = 0
        for tag in tags:
            run = run + 1 if tag in windows else 0
            longest = max(longest, run)
        widest = max(magnitude for _, _, magnitude in self.expected)
        print(f"cordic_ref: {len(self.rows)} cycles, {len(self.expected)} windows ({firsts} first), "
              f"{headers} headers ({between} between two windows), {empties} empty")
        print(f"cordic_ref: phase sectors of 1/64 turn reached {len(phases)} of 64, "
              f"windows with magnitude above 2^25 {wide}, widest magnitude {widest:#x}, "
              f"longest window run {longest}")
        # Refuse a stimulus that misses a goal
        misses = []
        if len(phases) != 64:
            misses.append("not every phase sector reached")
        if wide < 50:
            misses.append("fewer than 50 windows with magnitude above 2^25")
        if between < 100 or firsts < 100 or longest < 400:
            misses.append("too few headers between windows, first windows or back-to-back windows")
        return misses


def main():
    out_dir = Path(sys.argv[1])
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    out_dir.mkdir(parents=True, exist_ok=True)

    stimulus = Stimulus(seed)
    stimulus.build()
    misses = stimulus.check_coverage()
    if misses:
        for miss in misses:
            print(f"FAIL: stimulus: {miss}")
        sys.exit(1)

    with open(out_dir / "stimulus.txt", "w") as f:
        for tag, i_half, q_half in stimulus.rows:
            f.write(f"{tag:x} {i_half:07x} {q_half:07x}\n")
    with open(out_dir / "expected.txt", "w") as f:
        for row, phase, magnitude in stimulus.expected:
            f.write(f"{row:x} {phase:04x} {magnitude:07x}\n")
    print(f"cordic_ref: wrote {out_dir}/stimulus.txt and {out_dir}/expected.txt, seed {seed}")


if __name__ == "__main__":
    main()
