#!/usr/bin/env python3
"""Sample path stimulus and expected burst words."""

import json
import math
import random
import sys
from pathlib import Path

COS = [int(math.floor(127 * math.cos(2 * math.pi * k / 256) + 0.5)) for k in range(256)]
SIN = [int(math.floor(127 * math.sin(2 * math.pi * k / 256) + 0.5)) for k in range(256)]


def signed6(value):
    return value - 64 if value >= 32 else value


def word_of(samples):
    value = 0
    for j, s in enumerate(samples):
        value |= (s & 63) << (6 * j)
    return value


class Stimulus:
    """Cycle-by-cycle pin values and test controls."""

    def __init__(self, rng, case):
        self.rng = rng
        self.case = case
        self.rows = []
        self.noise = case.get("noise", 6)
        self.signal = case.get("signal", 10)
        self.valid_gaps = case.get("valid_gaps", 0.0)
        self.step = case["sets"][0]["step"]

    def add(self, samples, gate, valid=True, stop=0, ready=1, apply=0):
        self.rows.append(dict(valid=int(valid), gate=int(gate), stop=stop, ready=ready,
                              apply=apply, data=word_of(samples)))

    def random_samples(self, t):
        out = []
        for j in range(8):
            phase = ((8 * t + j) * self.step) % (1 << 24)
            ref = math.cos(2 * math.pi * phase / (1 << 24))
            value = int(round(self.signal * ref)) + self.rng.randint(-self.noise, self.noise)
            out.append(max(-32, min(31, value)))
        return out

    def idle(self, words, ready=1, apply=0, stop=0, gate=0):
        for i in range(words):
            self.add(self.random_samples(i), gate, stop=stop, ready=ready,
                     apply=apply if i == 0 else 0)

    def crossing(self, words, marks, pattern, amplitude, ready=1, glitch_at=None,
                 constant=None):
        """Gate-high words with the sync pattern placed at sample offsets."""
        samples = []
        for t in range(words):
            samples.extend(self.random_samples(t) if constant is None else [constant] * 8)
        for start in marks:
            for k in range(16):
                if start + k < len(samples):
                    samples[start + k] = amplitude if (pattern >> k) & 1 else -amplitude
        t = 0
        while t < words:
            if self.valid_gaps and self.rng.random() < self.valid_gaps:
                self.add(self.random_samples(t), 1, valid=False, ready=ready)
                continue
            gate = 0 if glitch_at is not None and t == glitch_at else 1
            self.add(samples[8 * t:8 * t + 8], gate, ready=ready)
            t += 1


def build(case, num_windows):
    rng = random.Random(case["seed"])
    stim = Stimulus(rng, case)
    sets = case["sets"]
    pattern = sets[0]["pattern"]
    stim.idle(6)
    stim.idle(20, apply=1)
    holdoff = max(sets[0]["holdoff"], 2)
    length = max(sets[0]["length"], 1)
    amplitude = case.get("amplitude", 24)
    for n in range(case["crossings"]):
        kind = case.get("kinds", ["normal"])[n % len(case.get("kinds", ["normal"]))]
        gap = rng.randint(case.get("gap_min", 12), case.get("gap_max", 40))
        if kind == "stop_unarmed":
            # A crossing after a stop is not read until the next apply
            stim.idle(4)
            stim.idle(28, stop=1)
            stim.idle(gap)
            stim.crossing(12, [3], pattern, amplitude)
            stim.idle(20, apply=1)
            continue
        if kind == "stop_between":
            stim.idle(4)
            stim.idle(28, stop=1)
            stim.idle(6)
            stim.idle(20, apply=2 if len(sets) > 1 else 1)
            continue
        stim.idle(gap)
        marks = []
        position = rng.randint(0, 30)
        for w in range(num_windows + case.get("extra_marks", 1)):
            marks.append(position)
            position += 8 * (holdoff + 1) + rng.randint(0, case.get("mark_spread", 20))
        words = (marks[num_windows - 1] + length + 16) // 8 + 3
        ready = 0 if kind == "not_ready" else 1
        glitch = None
        if kind == "glitch":
            glitch = rng.randint(1, max(2, words // 2))
        if kind == "quick_abort":
            # An aborted crossing, a one-word crossing and another abort
            stim.crossing(5, [2], pattern, amplitude)
            stim.add(stim.random_samples(0), 0)
            stim.crossing(1, [0], pattern, amplitude)
            stim.add(stim.random_samples(0), 0)
            stim.crossing(words, marks, pattern, amplitude)
            continue
        if kind == "stop_inside":
            cut = rng.randint(2, max(3, words // 2))
            stim.crossing(cut, marks, pattern, amplitude)
            stim.idle(30, stop=1, gate=1)
            stim.idle(6)
            stim.idle(20, apply=2 if len(sets) > 1 else 1)
            continue
        constant = case.get("constant")
        stim.crossing(words, marks, pattern, amplitude, ready=ready, glitch_at=glitch,
                      constant=constant)
    stim.idle(60)
    return stim.rows


class Model:
    def __init__(self, sets, num_windows):
        self.sets = sets
        self.W = num_windows
        self.cfg = dict(enable=0, pattern=0, threshold=0x1FF, holdoff=2, length=64,
                        step=0, spiral=0)
        self.history = [0] * 16
        self.prev_gate = 0
        self.armed = False
        self.spiral = 0
        self.open = False
        self.admitted = 0
        self.dropped = 0
        self.aborted = 0
        self.drops_since = 0
        self.words = []
        self.spans = []

    def metric(self, n_index, samples16):
        total = 0
        for k in range(16):
            c = 1 if (self.cfg["pattern"] >> k) & 1 else -1
            total += c * samples16[k]
        threshold = self.cfg["threshold"]
        if threshold >= 512:
            threshold -= 1024
        return total >= threshold

    def apply(self, index):
        s = self.sets[index]
        self.cfg = dict(s)
        self.spiral = s["spiral"] & 255
        self.armed = True

    def stop(self, cycle):
        self.armed = False
        if self.open:
            self.end(aborted=True, last=cycle - 1)

    def end(self, aborted, last, cycle=-1):
        # Keep the pins cycles of the first and the last word of the crossing
        self.spans.append((self.start_cycle, last))
        header_i = (1 << 31) | (int(aborted) << 30) | (self.drops_since << 22) \
            | (self.closed << 16) | (self.number & 0xFFFF)
        self.words.append((header_i, self.cross_spiral, cycle if not aborted else -1))
        self.drops_since = 0
        if aborted:
            self.aborted += 1
        self.open = False

    def take(self, cycle, row, ready):
        samples = [signed6((row["data"] >> (6 * j)) & 63) for j in range(8)]
        gate = row["gate"]
        window = self.history + samples
        self.history = window[8:]
        marks = [self.metric(j, window[j + 1:j + 17]) for j in range(8)]
        mark = next((j for j in range(8) if marks[j]), None)
        rise = gate and not self.prev_gate
        self.prev_gate = gate

        if self.open and not gate:
            self.end(aborted=True, last=cycle)
            return
        live = self.open and gate
        if rise and self.armed and self.cfg["enable"]:
            self.cross_spiral = self.spiral
            self.spiral = (self.spiral + 1) & 255
            if ready:
                self.open = True
                self.start_cycle = cycle
                live = True
                self.number = self.admitted
                self.admitted += 1
                self.t = 0
                self.windows = []
                self.opened = 0
                self.closed = 0
                self.holdoff = 0
            else:
                self.dropped += 1
                self.drops_since = min(255, self.drops_since + 1)
        if not live:
            return

        step = self.cfg["step"]
        length = max(self.cfg["length"], 1)
        hold = max(self.cfg["holdoff"], 2)
        if self.holdoff == 0 and self.opened < self.W and mark is not None:
            self.windows.append(dict(first=mark + 1, left=length, i=0, q=0))
            self.opened += 1
            self.holdoff = hold
        elif self.holdoff > 0:
            self.holdoff -= 1
        for w in self.windows:
            if w["left"] == 0:
                continue
            for j in range(w["first"], 8):
                if w["left"] == 0:
                    break
                k = (((8 * self.t + j) * step) % (1 << 24)) >> 16
                w["i"] += samples[j] * COS[k]
                w["q"] -= samples[j] * SIN[k]
                w["left"] -= 1
            w["first"] = 0
            if w["left"] == 0:
                self.closed += 1
                self.words.append((w["i"] & 0x7FFFFFFF, w["q"] & 0xFFFFFFFF, -1))
        self.t += 1
        if self.closed == self.W:
            self.end(aborted=False, last=cycle, cycle=cycle)


def run_model(rows, sets, num_windows):
    model = Model(sets, num_windows)
    stop_seen_prev = 1
    for cycle, row in enumerate(rows):
        stop_seen = 1 if cycle == 0 else (rows[cycle - 2]["stop"] if cycle >= 2 else 0)
        # An apply requested in cycle a is taken at the next edge and
        # counts for the words on the pins from cycle a + 1 on. A stop seen
        # in the same cycle disarms after it.
        if cycle >= 1 and rows[cycle - 1]["apply"]:
            model.apply(rows[cycle - 1]["apply"] - 1)
        if stop_seen and not stop_seen_prev:
            model.stop(cycle)
        stop_seen_prev = stop_seen
        if row["valid"] and not stop_seen:
            model.take(cycle, row, row["ready"])
    return model


def main():
    cases = json.loads(Path(sys.argv[1]).read_text())
    case = next(c for c in cases if c["name"] == sys.argv[2])
    num_windows = int(sys.argv[3])
    out = Path(sys.argv[4])
    out.mkdir(parents=True, exist_ok=True)
    sets = [dict(enable=s.get("enable", 1), pattern=s["pattern"], threshold=s["threshold"],
                 holdoff=s["holdoff"], length=s["length"], step=s["step"],
                 spiral=s["spiral"]) for s in case["sets"]]
    rows = build(case, num_windows)
    model = run_model(rows, sets, num_windows)

    with open(out / "config.txt", "w") as f:
        f.write(f"{len(sets)} {case.get('read_pace', 1)} {int(case.get('exact', True))}\n")
        for s in sets:
            f.write(f"{s['enable']} {s['pattern']:x} {s['threshold'] & 0x3FF:x} {s['holdoff']:x} "
                    f"{s['length']:x} {s['step']:x} {s['spiral']:x}\n")
    with open(out / "stimulus.txt", "w") as f:
        f.write(f"{len(rows)}\n")
        for r in rows:
            f.write(f"{r['valid']} {r['gate']} {r['stop']} {r['ready']} {r['apply']} "
                    f"{r['data']:012x}\n")
    with open(out / "expected.txt", "w") as f:
        f.write(f"{len(model.words)}\n")
        for i_word, q_word, cycle in model.words:
            f.write(f"{i_word:08x} {q_word:08x} {cycle}\n")
        f.write(f"{model.admitted & 0xFFFF:x} {model.dropped & 0xFFFF:x} "
                f"{model.aborted & 0xFFFF:x} {model.spiral:x} {int(model.armed)}\n")
    with open(out / "crossings.txt", "w") as f:
        f.write(f"{len(model.spans)}\n")
        for first, last in model.spans:
            f.write(f"{first} {last}\n")
    windows = sum(1 for w in model.words if not w[0] >> 31)
    headers = len(model.words) - windows
    print(f"{case['name']}: {len(rows)} cycles, {windows} window words, {headers} headers, "
          f"{model.admitted} admitted, {model.dropped} dropped, {model.aborted} aborted")


if __name__ == "__main__":
    main()
