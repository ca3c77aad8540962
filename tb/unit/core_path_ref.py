#!/usr/bin/env python3
"""Core path stimulus and expected results

Usage: core_path_ref.py OUT_DIR [WINDOWS [SEED]]
"""

import math
import random
import sys

MASK16 = (1 << 16) - 1
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

ANGLES = [round(65536 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(16)]

OP_WORD = 0
OP_IDLE = 1
OP_CONFIG = 2
OP_RING_READ = 3
OP_RING_WRITE = 4
OP_WAIT = 5
OP_WRITER_DROP = 6
OP_RING_READ_BACKGROUND = 7
OP_RESET = 8
OP_RING_WRITE_BACKGROUND = 9


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def cordic(word_i, word_q):
    x = signed(signed(word_i, 31), 28)
    y = signed(word_q, 28)
    z = 0
    if x < 0:
        x, y, z = -x, -y, 0x8000
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLES[i]
        x, y, z = signed(x, 28), signed(y, 28), z & MASK16
    return z, x


class CoreModel:
    def __init__(self, windows):
        self.windows = windows
        self.reciprocal = round(65536 / windows)
        self.reset()
        self.records = []
        self.freq = []
        self.cordic = []
        self.ring = []
        self.sums = []

    def reset(self):
        self.count = 0
        self.results = []
        self.revolution = 0
        self.last = 255
        self.hist = [[0] * 256 for _ in range(4)]
        self.rpt = [0] * 256
        self.applied = [0] * 256
        self.integ = 0
        self.freq_word = 0
        self.learn = 0
        self.loop = 0
        self.kp = 0
        self.ki = 0
        self.base = 0

    def word(self, word_i, word_q):
        if word_i >> 31:
            aborted = (word_i >> 30) & 1
            written = (word_i >> 16) & 0x3F
            if not aborted and written == self.windows and self.count == self.windows:
                self.record(word_q & 0xFF, word_i & 0xFF)
            self.count = 0
            self.results = []
        else:
            result = cordic(word_i, word_q)
            self.cordic.append(result)
            self.results.append(result)
            self.count += 1

    def writer_drop(self):
        self.count = 0
        self.results = []

    def unwrap(self):
        # Step each window from the last one that was not weak
        diffs = []
        for phase, magnitude in self.results:
            if not diffs:
                anchor = (phase, 0, magnitude)
                diffs.append(0)
                continue
            anchor_phase, anchor_diff, anchor_magnitude = anchor
            diff = anchor_diff + signed(phase - anchor_phase, 16)
            diffs.append(diff)
            if 4 * magnitude >= anchor_magnitude - anchor_magnitude % 4:
                anchor = (phase, diff, magnitude)
        return diffs

    def loop_filter(self, timing):
        # Clamp the word to 32 bits and hold the integrator while it pushes out
        candidate = max(min(self.integ + timing * (1 << self.ki), (1 << 31) - 1), -(1 << 31))
        total = self.base + timing * (1 << self.kp) + candidate
        word = min(max(total, 0), MASK32)
        pushing_out = (total > MASK32 and timing > 0) or (total < 0 and timing < 0)
        if not pushing_out:
            self.integ = candidate
        self.freq_word = word
        self.freq.append(word)

    def record(self, spiral, crossing):
        phases = [p for p, _ in self.results]
        p0 = phases[0]
        diffs = self.unwrap()
        total = sum(diffs)
        position = diffs[-1]
        self.sums.append(total)
        common = (p0 + ((total * self.reciprocal) >> 16)) & MASK16
        amplitude = min(min(r for _, r in self.results) >> 8, 65535)

        if spiral <= self.last:
            self.revolution = (self.revolution + 1) % 4
        self.last = spiral
        v = self.revolution
        s = spiral

        prev = signed(self.hist[(v + 3) % 4][s], 32)
        unwrapped = signed(prev + signed(common - prev, 16), 32)
        new_sum = unwrapped + sum(signed(self.hist[(v + k) % 4][s], 32) for k in (1, 2, 3))
        if self.learn:
            applied = signed(signed(self.rpt[s], 64) >> 2, 32)
            self.applied[s] = applied & MASK32
        else:
            applied = signed(self.applied[s], 32)
        timing = signed(common - applied, 16)

        self.hist[v][s] = (amplitude << 48) | ((position & MASK16) << 32) | (unwrapped & MASK32)
        self.rpt[s] = new_sum & MASK64
        self.records.append((spiral << 56) | ((position & MASK16) << 40) | ((timing & MASK16) << 24)
                            | (amplitude << 8) | crossing)

        if self.loop:
            self.loop_filter(timing)

    def table_read(self, table, index):
        if table < 4:
            return self.hist[table][index]
        if table == 4:
            return self.rpt[index]
        return self.applied[index]

    def table_write(self, table, index, data):
        if table < 4:
            self.hist[table][index] = data & MASK64
        elif table == 4:
            self.rpt[index] = data & MASK64
        else:
            self.applied[index] = data & MASK32


class Scenario:
    def __init__(self, windows, seed):
        self.windows = windows
        self.rng = random.Random(seed)
        self.model = CoreModel(windows)
        self.ops = []
        self.crossing = 0

    def op(self, code, *args):
        fields = list(args) + [0] * (5 - len(args))
        self.ops.append((code, *fields))

    def word(self, word_i, word_q):
        self.op(OP_WORD, word_i & MASK32, word_q & MASK32)
        self.model.word(word_i & MASK32, word_q & MASK32)

    def gap(self, most):
        idle = self.rng.randint(0, most) if most else 0
        if idle:
            self.op(OP_IDLE, idle)

    def window(self, extreme=False):
        limit = 4095 * 32 * 127
        if extreme:
            word_i = self.rng.choice([limit, -limit, 0, 1, -1])
            word_q = self.rng.choice([limit, -limit, 0, 1, -1])
        else:
            magnitude = self.rng.choice([1 << 8, 1 << 14, 1 << 20, limit])
            word_i = self.rng.randint(-magnitude, magnitude)
            word_q = self.rng.randint(-magnitude, magnitude)
        self.word(word_i & 0x7FFFFFFF, word_q)

    def aimed_window(self, phase, magnitude=1 << 20, exact_magnitude=False):
        # Search the inputs whose CORDIC result is exactly the phase asked for,
        # and the magnitude too if asked. Every phase result has the parity of
        # the sum of the angles, so an odd target is moved up by one.
        phase += (phase - sum(ANGLES)) % 2
        angle = 2 * math.pi * phase / 65536
        size = magnitude / 1.6467602 if exact_magnitude else magnitude
        nudges = [(di, dq) for di in range(-4, 5) for dq in range(-4, 5)] if exact_magnitude else [(0, 0)]
        for offset in range(4000):
            for sign in (1, -1):
                trial = angle + sign * offset * 2 * math.pi / 65536 / 16
                for di, dq in nudges:
                    word_i = int(round(size * math.cos(trial))) + di
                    word_q = int(round(size * math.sin(trial))) + dq
                    result = cordic(word_i & 0x7FFFFFFF, word_q & MASK32)
                    if result[0] == phase & MASK16 and (not exact_magnitude or result[1] == magnitude):
                        self.word(word_i & 0x7FFFFFFF, word_q)
                        return
        raise RuntimeError(f"no window input for phase {phase} magnitude {magnitude}")

    def aimed_crossing(self, spiral, phases, magnitudes=None, exact=(), gap=1):
        if magnitudes is None:
            magnitudes = [1 << 20] * len(phases)
        for index, (phase, magnitude) in enumerate(zip(phases, magnitudes)):
            self.aimed_window(phase, magnitude, index in exact)
            self.gap(gap)
        self.header(spiral)
        self.gap(gap)

    def home_integrator(self, spiral):
        # Walk the integrator back near zero with the word held mid-range
        self.config(0, 1, 0, 15, 0x80000000)
        while abs(self.model.integ) >= 1 << 17:
            step = max(min(-(self.model.integ >> 15), 30000), -30000)
            self.aimed_crossing(spiral, [self.model.applied[spiral] + step] * self.windows)

    def header(self, spiral, aborted=False, written=None):
        if written is None:
            written = self.windows
        word_i = (1 << 31) | (int(aborted) << 30) | (3 << 22) | (written << 16) | self.crossing
        self.word(word_i, spiral & 0xFF)
        self.crossing = (self.crossing + 1) & MASK16

    def crossing_words(self, spiral, gap=2, count=None, extreme=False, **header):
        if count is None:
            count = self.windows
        for _ in range(count):
            self.window(extreme)
            self.gap(gap)
        self.header(spiral, **header)
        self.gap(gap)

    def config(self, learn, loop, kp, ki, base):
        self.op(OP_CONFIG, learn, loop, kp, ki, base & MASK32)
        m = self.model
        m.learn, m.loop, m.kp, m.ki, m.base = learn, loop, kp, ki, base & MASK32

    def ring_read(self, table, index, background=False):
        self.op(OP_RING_READ_BACKGROUND if background else OP_RING_READ, table, index)
        self.model.ring.append(self.model.table_read(table, index))

    def ring_write(self, table, index, data, background=False):
        self.op(OP_RING_WRITE_BACKGROUND if background else OP_RING_WRITE, table, index, data & MASK64)
        self.model.table_write(table, index, data)

    def wait(self, cycles):
        self.op(OP_WAIT, cycles)

    def build(self):
        rng = self.rng
        self.wait(300)

        # Run revolutions of 12 spirals without learning
        print("scenario: plain revolutions")
        for _ in range(3):
            for spiral in range(12):
                self.crossing_words(spiral, gap=2)
        self.wait(40)

        # Learn and close the loop
        print("scenario: learning and loop filter")
        self.config(1, 1, 2, 1, 0x40000000)
        for _ in range(5):
            for spiral in range(12):
                self.crossing_words(spiral, gap=1)
        self.wait(40)

        # Send crossings back to back
        print("scenario: back-to-back crossings")
        for _ in range(3):
            for spiral in range(12):
                self.crossing_words(spiral, gap=0, extreme=rng.random() < 0.3)

        # Repeat one spiral at the shortest spacing
        print("scenario: repeated spiral")
        for _ in range(6):
            self.crossing_words(7, gap=0)
        for spiral in (3, 3, 2, 2, 9, 9, 9):
            self.crossing_words(spiral, gap=0)
        self.wait(40)

        # Discard rules
        print("scenario: discarded crossings")
        self.crossing_words(20, aborted=True)
        self.crossing_words(21, written=self.windows - 1)
        self.crossing_words(22, count=self.windows - 1)
        self.crossing_words(23, count=self.windows + 1)
        self.crossing_words(24, count=0, written=0, aborted=True)
        self.crossing_words(25, gap=0)
        self.header(26, aborted=True, written=0)
        self.header(27, aborted=True, written=0)
        self.crossing_words(28, gap=0)
        self.wait(40)

        # Drop a partly read crossing when the writer's flag falls
        print("scenario: writer flag drop")
        for _ in range(3):
            self.window()
        self.op(OP_WRITER_DROP)
        self.model.writer_drop()
        self.crossing_words(30, gap=1)
        self.wait(40)

        # Ring accesses, including a previous phase near the 32-bit limit
        print("scenario: ring table accesses")
        self.ring_read(0, 5)
        self.ring_read(4, 5)
        self.ring_read(5, 5)
        for table in range(4):
            self.ring_write(table, 40, (table << 56) | 0x7FFF_FFF0)
            self.ring_write(table, 41, 0x1234_5678_8000_0010)
        self.ring_write(4, 40, 0x8000_0000_0000_0003)
        self.ring_write(5, 40, 0xDEAD_BEEF)
        self.ring_read(3, 40)
        self.ring_read(5, 40)
        for spiral in (40, 41):
            for _ in range(5):
                self.crossing_words(spiral, gap=1)
                self.wait(40)
                self.ring_read(4, spiral)
                self.ring_read(rng.randrange(4), spiral)

        # Saturate the integrator
        print("scenario: integrator saturation")
        self.config(0, 1, 15, 15, 0x7FFFFFFF)
        for spiral in range(50, 62):
            self.crossing_words(spiral, gap=1, extreme=True)
        self.wait(40)
        self.config(1, 1, 0, 15, 0)
        for spiral in range(62, 74):
            self.crossing_words(spiral, gap=1, extreme=True)
        self.wait(40)

        # Run the integrator to both limits with the word in range, then back to zero
        print("scenario: integrator limits")

        def steady(value, count):
            for k in range(count):
                spiral = 74 + k % 6
                self.aimed_crossing(spiral, [self.model.applied[spiral] + value] * self.windows)

        self.config(0, 1, 0, 15, 0)
        steady(30000, 8)
        self.config(0, 1, 0, 15, 0xFFFFFFFF)
        steady(-30000, 12)
        self.config(0, 1, 0, 15, 0x80000000)
        steady(16384, 4)
        self.wait(40)

        # Amplitudes around the saturation point
        print("scenario: amplitude saturation")
        for spiral, scale in ((80, 0.55), (81, 0.62), (82, 0.9), (83, 1.0), (84, 0.7)):
            for _ in range(self.windows):
                word_i = int(4095 * 32 * 127 * scale * rng.uniform(0.97, 1.0)) * rng.choice([1, -1])
                self.word(word_i & 0x7FFFFFFF, rng.randint(-3000, 3000))
            self.header(spiral)
        self.wait(40)

        # Window steps of about half a turn, at the widest sum first
        print("scenario: half-turn window steps")
        self.home_integrator(89)
        self.config(1, 1, 2, 1, 0x40000000)
        limit = 4095 * 32 * 127
        for spiral in (90, 91):
            for k in range(self.windows):
                self.word((limit if k % 2 == 0 else -limit) & 0x7FFFFFFF, 0)
            self.header(spiral)
            self.gap(2)
        for k in range(self.windows):
            self.word((-limit if k % 2 == 0 else limit) & 0x7FFFFFFF, 0)
        self.header(92)
        for spiral in range(93, 113):
            phase = rng.randrange(65536)
            phases = []
            for _ in range(self.windows):
                phases.append(phase)
                phase += rng.choice([0x8000, 0x7FFF, 0x8001]) + rng.randint(-200, 200)
            self.aimed_crossing(spiral, phases, gap=rng.choice([0, 1]))
        self.wait(40)

        # Positions swept across half a turn, both ways
        print("scenario: positions across half a turn")
        middle = 32768 // (self.windows - 1)
        for number, step in enumerate(range(middle - 400, middle + 400, 25)):
            for sign in (1, -1):
                start = rng.randrange(65536)
                phases = [start + sign * step * k for k in range(self.windows)]
                self.aimed_crossing(120 + number % 40, phases, gap=rng.choice([0, 1]))
        self.wait(40)

        # Weak windows against the window that the chain last took
        print("scenario: weak windows")
        clean = [2000 * k for k in range(self.windows)]
        strong = 1 << 22
        self.aimed_crossing(160, clean)
        weak_middle = [clean[0], -30000] + clean[2:]
        self.aimed_crossing(161, weak_middle, [strong, strong // 64] + [strong] * (self.windows - 2))
        self.aimed_crossing(162, weak_middle, [strong, strong // 4 - 1] + [strong] * (self.windows - 2), exact=(0, 1))
        self.aimed_crossing(163, weak_middle, [strong, strong // 4] + [strong] * (self.windows - 2), exact=(0, 1))
        self.aimed_crossing(164, weak_middle, [strong + 3, strong // 4] + [strong] * (self.windows - 2), exact=(0, 1))
        two_weak = [0, -30000, 31000] + clean[3:]
        self.aimed_crossing(165, two_weak, [strong, strong // 16, strong // 8] + [strong] * (self.windows - 3))
        falling = [max(strong >> k, 1 << 15) for k in range(self.windows)]
        self.aimed_crossing(166, [9000 * k for k in range(self.windows)], falling)
        rising = ([strong >> 3, strong >> 2, strong >> 1, strong] + [strong // 6, strong] * self.windows)[:self.windows]
        self.aimed_crossing(167, [-11000 * k for k in range(self.windows)], rising)
        stepped = [strong if k % 3 == 0 else strong // 5 for k in range(self.windows)]
        self.aimed_crossing(168, [15000 * k for k in range(self.windows)], stepped)
        last_weak = clean[:-1] + [-25000]
        self.aimed_crossing(169, last_weak, [strong] * (self.windows - 1) + [strong // 32])
        for spiral in range(170, 190):
            phases = [rng.randrange(65536) for _ in range(self.windows)]
            magnitudes = [rng.choice([strong, strong // 3, strong // 5, strong // 20]) for _ in range(self.windows)]
            self.aimed_crossing(spiral, phases, magnitudes, gap=rng.choice([0, 1]))
        self.wait(40)

        # Ring accesses to idle entries while records run
        print("scenario: ring accesses during records")
        self.config(1, 0, 0, 0, 0)
        for round_number in range(120):
            table = rng.randrange(6)
            index = rng.choice([50, 55, 60, 65, 70]) if round_number < 60 else 150 + rng.randrange(50)
            if rng.random() < 0.5:
                self.ring_read(table, index, background=True)
            else:
                data = rng.getrandbits(64) if table < 5 else rng.getrandbits(32)
                self.ring_write(table, 150 + rng.randrange(50), data, background=True)
            for _ in range(rng.randint(1, 3)):
                self.crossing_words(rng.randrange(12), gap=0)
        self.wait(400)

        # Random traffic over the whole spiral range
        print("scenario: random traffic")
        self.home_integrator(0)
        self.config(1, 1, 3, 2, 0x1000)
        spiral = 0
        for _ in range(300):
            spiral = (spiral + rng.choice([1, 1, 1, 2, 0, 255])) & 0xFF
            choice = rng.random()
            if choice < 0.85:
                self.crossing_words(spiral, gap=rng.choice([0, 0, 1, 3]))
            elif choice < 0.9:
                self.crossing_words(spiral, aborted=True)
            elif choice < 0.95:
                self.crossing_words(spiral, count=rng.randint(0, self.windows + 2))
            else:
                self.crossing_words(spiral, written=rng.randint(0, 63))
        self.wait(60)

        # Reset in the middle of a crossing, then run again
        print("scenario: core reset")
        for _ in range(2):
            self.window()
        self.op(OP_RESET)
        self.model.reset()
        self.ring_read(0, 1)
        for spiral in range(4):
            self.crossing_words(spiral, gap=1)
        self.wait(60)

        # Hold the frequency word at its limits, from the cleared integrator
        # and applied table
        print("scenario: frequency word limits")

        def send_errors(value, count):
            for k in range(count):
                self.aimed_crossing(200 + k % 12, [value] * self.windows, gap=rng.choice([0, 1]))

        self.config(0, 1, 8, 4, 0xFFF00000)
        send_errors(1000, 80)
        send_errors(-1000, 40)
        self.config(0, 1, 8, 4, 0x00100000)
        send_errors(-1000, 80)
        send_errors(1000, 40)
        self.config(0, 1, 8, 4, 0x80000000)
        send_errors(1000, 60)
        self.config(0, 1, 8, 4, 0xFFFF0000)
        send_errors(-10, 20)
        self.config(0, 1, 8, 4, 0x80000000)
        send_errors(-1000, 130)
        self.config(0, 1, 8, 4, 0x00001000)
        send_errors(10, 20)
        send_errors(0, 3)
        self.config(0, 1, 8, 4, 0x80000000)
        send_errors(0, 3)
        self.wait(60)


def write_lines(path, values, digits):
    with open(path, "w") as f:
        for value in values:
            f.write(f"{value:0{digits}x}\n")


def main():
    out_dir = sys.argv[1]
    windows = int(sys.argv[2]) if len(sys.argv) > 2 else 8
    seed = int(sys.argv[3]) if len(sys.argv) > 3 else 1
    scenario = Scenario(windows, seed)
    scenario.build()
    model = scenario.model

    with open(f"{out_dir}/ops.txt", "w") as f:
        for code, *fields in scenario.ops:
            f.write(" ".join(f"{v:x}" for v in [code] + fields) + "\n")
    write_lines(f"{out_dir}/records.txt", model.records, 16)
    write_lines(f"{out_dir}/freq.txt", model.freq, 8)
    write_lines(f"{out_dir}/cordic.txt", [(p << 28) | r for p, r in model.cordic], 11)
    write_lines(f"{out_dir}/ring.txt", model.ring, 16)
    tables = []
    for table in range(6):
        for index in range(256):
            tables.append(model.table_read(table, index))
    write_lines(f"{out_dir}/tables.txt", tables, 16)
    print(f"widest window difference sum: {max(model.sums)} and {min(model.sums)}")
    print(f"generated: {len(scenario.ops)} operations, {len(model.records)} records, "
          f"{len(model.freq)} frequency words, {len(model.cordic)} windows, W = {windows}")


if __name__ == "__main__":
    main()
