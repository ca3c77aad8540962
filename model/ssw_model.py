# Gallego-SSW reference model

import math

MASK16 = 0xFFFF
MASK24 = 0xFFFFFF
MASK32 = 0xFFFFFFFF
MASK64 = 0xFFFFFFFFFFFFFFFF

COS = [int(round(127 * math.cos(2 * math.pi * k / 256))) for k in range(256)]
SIN = [int(round(127 * math.sin(2 * math.pi * k / 256))) for k in range(256)]
ATAN = [int(round(65536 * math.atan(2.0 ** -i) / (2 * math.pi))) for i in range(16)]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap16(value):
    return signed(value, 16)


def sat32(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


def window_chain(phases, mags):
    """Window differences d(i), unwrapped from window to window.

    Window 0 starts the chain. A window whose magnitude is below a quarter of
    the magnitude of the last window that the chain took is weak: its
    difference is taken from that window, and the chain goes on from there.
    """
    d = [0]
    ref_phase = phases[0]
    ref_d = 0
    ref_mag = mags[0]
    for phase, mag in zip(phases[1:], mags[1:]):
        value = ref_d + wrap16(phase - ref_phase)
        d.append(value)
        if mag >= (ref_mag >> 2):
            ref_phase, ref_d, ref_mag = phase, value, mag
    return d


def loop_step(config, integ, timing):
    """One record through the loop filter: the new integrator and frequency word.

    The sum is taken in full and held to 0 .. 2^32 - 1. The integrator keeps
    its value on a record where the sum is held and the error pushes further
    out.
    """
    candidate = sat32(integ + (timing << config.ki))
    total = config.freq_base + (timing << config.kp) + candidate
    if total > MASK32:
        return (integ if timing > 0 else candidate), MASK32
    if total < 0:
        return (integ if timing < 0 else candidate), 0
    return candidate, total


class SampleConfig:
    """Sample set as the sample domain holds it after an apply."""

    def __init__(self, enable=0, pattern=0, threshold=0x1FF, holdoff=2,
                 window_length=64, osc_step=0, spiral_next=0):
        self.enable = enable
        self.pattern = pattern & 0xFFFF
        self.threshold = threshold & 0x3FF
        self.holdoff = holdoff & 0xFF
        self.window_length = window_length & 0xFFF
        self.osc_step = osc_step & MASK24
        self.spiral_next = spiral_next & 0xFF

    def copy(self):
        return SampleConfig(self.enable, self.pattern, self.threshold, self.holdoff,
                            self.window_length, self.osc_step, self.spiral_next)


class CoreConfig:
    """Core set as the core domain holds it after an apply."""

    def __init__(self, learn=0, loop=0, kp=0, ki=0, freq_base=0):
        self.learn = learn
        self.loop = loop
        self.kp = kp & 0xF
        self.ki = ki & 0xF
        self.freq_base = freq_base & MASK32

    def copy(self):
        return CoreConfig(self.learn, self.loop, self.kp, self.ki, self.freq_base)


# Burst buffer words

class WindowWord:
    def __init__(self, i_acc, q_acc, close_word):
        self.i_acc = i_acc & MASK32
        self.q_acc = q_acc & MASK32
        self.close_word = close_word

    def halves(self):
        return (self.i_acc & 0x7FFFFFFF, self.q_acc)


class HeaderWord:
    def __init__(self, aborted, drops, windows, number, spiral):
        self.aborted = aborted
        self.drops = drops
        self.windows = windows
        self.number = number & 0xFFFF
        self.spiral = spiral & 0xFF

    def halves(self):
        i_half = ((1 << 31) | (self.aborted << 30) | ((self.drops & 0xFF) << 22)
                  | ((self.windows & 0x3F) << 16) | self.number)
        return (i_half, self.spiral)


class FrontEnd:
    """Sync mark detector, window sequencing and correlator of the sample domain.

    Words are fed as (samples, gate) for taken words only. Admission is decided
    by the caller through the admit argument of take_word, because it depends
    on the core and on the burst buffer fill.
    """

    def __init__(self, num_windows):
        self.num_windows = num_windows
        self.config = SampleConfig()
        self.reset()

    def reset(self):
        self.config = SampleConfig()
        self.history = [0] * 15
        self.prev_gate = 0
        self.armed = 0
        self.spiral = 0
        self.admitted = 0
        self.dropped = 0
        self.aborted_count = 0
        self.drops_since_header = 0
        self.crossing = None
        self.mark_log = []
        self.last_admitted = False

    def apply(self, config):
        self.config = config.copy()
        self.armed = 1
        self.spiral = self.config.spiral_next

    def stop(self):
        """Stop request seen: abort an open crossing and disarm."""
        out = []
        if self.crossing is not None:
            out = self._abort()
        self.armed = 0
        return out

    def metric(self, samples):
        """Metric M for the eight positions of a word, given the history."""
        seq = self.history + list(samples)
        values = []
        for j in range(8):
            window = seq[j:j + 16]
            total = 0
            for k in range(16):
                coeff = 1 if (self.config.pattern >> k) & 1 else -1
                total += coeff * window[k]
            values.append(total)
        return values

    def _abort(self):
        crossing = self.crossing
        self.crossing = None
        if not crossing['admitted']:
            return []
        self.aborted_count += 1
        header = HeaderWord(1, crossing['drops'], crossing['written'],
                            crossing['number'], crossing['spiral'])
        return [header]

    def take_word(self, samples, gate, admit=True):
        """Process one taken word. Returns the burst words written for it."""
        cfg = self.config
        out = []
        start = False
        if gate and not self.prev_gate and self.armed and cfg.enable and self.crossing is None:
            start = True
        if not gate and self.crossing is not None:
            out += self._abort()

        threshold = signed(cfg.threshold, 10)
        metrics = self.metric(samples)
        self.history = (self.history + list(samples))[-15:]
        self.prev_gate = gate

        if start:
            spiral = self.spiral
            self.spiral = (self.spiral + 1) & 0xFF
            if callable(admit):
                admit = admit()
            self.last_admitted = bool(admit)
            if admit:
                self.crossing = {
                    'admitted': True, 'spiral': spiral, 'number': self.admitted,
                    'drops': min(self.drops_since_header, 255), 't': 0,
                    'windows': [], 'opened': 0, 'written': 0, 'holdoff_until': -1,
                    'samples': []}
                self.admitted = (self.admitted + 1) & 0xFFFF
                self.drops_since_header = 0
            else:
                self.dropped = (self.dropped + 1) & 0xFFFF
                self.drops_since_header += 1
                self.crossing = {'admitted': False, 't': 0}

        crossing = self.crossing
        if crossing is None or not gate:
            return out
        if not crossing['admitted']:
            crossing['t'] += 1
            return out

        holdoff = max(cfg.holdoff, 2)
        length = max(cfg.window_length, 1)
        t = crossing['t']

        # Open a window on the first mark of the word
        if crossing['opened'] < self.num_windows and t > crossing['holdoff_until']:
            for j in range(8):
                if metrics[j] >= threshold:
                    n = 8 * t + j
                    crossing['windows'].append({'lo': n + 1, 'hi': n + length,
                                                'i': 0, 'q': 0,
                                                'index': crossing['opened']})
                    crossing['opened'] += 1
                    crossing['holdoff_until'] = t + holdoff
                    self.mark_log.append(n)
                    break

        # Accumulate and close
        for window in list(crossing['windows']):
            for j in range(8):
                n = 8 * t + j
                if window['lo'] <= n <= window['hi']:
                    k = (((8 * t + j) * cfg.osc_step) & MASK24) >> 16
                    window['i'] += samples[j] * COS[k]
                    window['q'] -= samples[j] * SIN[k]
            if window['hi'] < 8 * t + 8:
                crossing['windows'].remove(window)
                out.append(WindowWord(window['i'], window['q'], t))
                crossing['written'] += 1
                if window['index'] == self.num_windows - 1:
                    header = HeaderWord(0, crossing['drops'], crossing['written'],
                                        crossing['number'], crossing['spiral'])
                    out.append(header)
                    self.crossing = {'admitted': False, 't': t + 1, 'done': True}
                    return out
        crossing['t'] += 1
        return out


def cordic(i_half, q_half):
    """Vectoring CORDIC on a window word. Returns (phase, magnitude)."""
    x = signed(i_half, 31)
    y = signed(q_half, 32)
    x = signed(x, 28)
    y = signed(y, 28)
    z = 0
    if x < 0:
        x, y, z = -x, -y, 0x8000
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        x = signed(x, 28)
        y = signed(y, 28)
        z &= MASK16
    return z, x


class Core:
    """Core domain: crossing assembly, tables, learning and the loop filter."""

    def __init__(self, num_windows):
        self.num_windows = num_windows
        self.reset()

    def reset(self):
        self.config = CoreConfig()
        self.hist = [[0] * 256 for _ in range(4)]
        self.rpt = [0] * 256
        self.applied = [0] * 256
        self.revolution = 0
        self.last_spiral = 255
        self.integ = 0
        self.freq_word = 0
        self.records = 0
        self.pending = []

    def apply(self, config):
        self.config = config.copy()

    def drop_partial(self):
        self.pending = []

    def take_word(self, word):
        """Process one burst buffer word. Returns (record, freq_word or None) or None."""
        if isinstance(word, WindowWord):
            self.pending.append(word)
            return None
        windows = self.pending
        self.pending = []
        if word.aborted or word.windows != self.num_windows or len(windows) != self.num_windows:
            return None
        return self.crossing(windows, word.spiral, word.number)

    def crossing(self, windows, spiral, number):
        num = self.num_windows
        phases = []
        mags = []
        for window in windows:
            phase, mag = cordic(*window.halves())
            phases.append(phase)
            mags.append(mag)
        d = window_chain(phases, mags)
        total = sum(d)
        ratio = int(round(65536 / num))
        position = d[num - 1] & MASK16
        common = (phases[0] + ((total * ratio) >> 16)) & MASK16
        amplitude = min(min(mags) >> 8, 65535)
        return self.learn(spiral, number, position, common, amplitude)

    def learn(self, spiral, number, position, common, amplitude):
        s = spiral
        if s <= self.last_spiral:
            self.revolution = (self.revolution + 1) & 3
        self.last_spiral = s
        v = self.revolution
        hist = self.hist
        prev = signed(hist[(v + 3) & 3][s], 32)
        unwrapped = signed(prev + wrap16(common - prev), 32)
        total = unwrapped
        for offset in (1, 2, 3):
            total += signed(hist[(v + offset) & 3][s], 32)
        total &= MASK64
        if self.config.learn:
            applied = (signed(self.rpt[s], 64) >> 2) & MASK32
            self.applied[s] = applied
        else:
            applied = self.applied[s]
        timing = wrap16(common - applied)
        hist[v][s] = (((amplitude & MASK16) << 48) | ((position & MASK16) << 32)
                      | (unwrapped & MASK32))
        self.rpt[s] = total
        self.records += 1
        record = (((s & 0xFF) << 56) | ((position & MASK16) << 40)
                  | ((timing & MASK16) << 24) | ((amplitude & MASK16) << 8)
                  | (number & 0xFF))
        freq = None
        if self.config.loop:
            self.integ, self.freq_word = loop_step(self.config, self.integ, timing)
            freq = self.freq_word
        return record, freq

    def table_read(self, table, spiral):
        if table < 4:
            return self.hist[table][spiral]
        if table == 4:
            return self.rpt[spiral]
        return self.applied[spiral]

    def table_write(self, table, spiral, value):
        if table < 4:
            self.hist[table][spiral] = value & MASK64
        elif table == 4:
            self.rpt[spiral] = value & MASK64
        else:
            self.applied[spiral] = value & MASK32


# Stimulus synthesis shared with the testbench

def xorshift32(state):
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state & MASK32


class Crossing:
    """Per-crossing stimulus descriptor, synthesized the same way by the testbench."""

    FIELDS = 8

    def __init__(self, seed, gap_words, gate_words, mark0, spacing, marks,
                 sync_amp, burst_amp, noise_bits, theta, fstep, hole, pattern,
                 jitter=0, expect=0, close_word=0):
        self.seed = seed & MASK32 or 1
        self.gap_words = gap_words
        self.gate_words = gate_words
        self.mark0 = mark0
        self.spacing = spacing
        self.marks = marks
        self.sync_amp = sync_amp
        self.burst_amp = burst_amp
        self.noise_bits = noise_bits
        self.theta = theta & MASK24
        self.fstep = fstep & MASK24
        self.hole = hole
        self.pattern = pattern & 0xFFFF
        self.jitter = jitter & MASK32
        self.expect = expect
        self.close_word = close_word

    def mark_positions(self):
        return [self.mark0 + i * self.spacing + ((self.jitter >> (2 * (i % 16))) & 3)
                for i in range(self.marks)]

    def words(self):
        """List of (samples, gate) for the gap and gate words, in order."""
        marks = self.mark_positions()
        state = self.seed
        out = []
        for word in range(-self.gap_words, self.gate_words):
            samples = []
            for j in range(8):
                n = 8 * word + j
                state = xorshift32(state)
                base = 0
                hit = False
                for m in marks:
                    if m - 15 <= n <= m:
                        bit = (self.pattern >> (n - m + 15)) & 1
                        base = self.sync_amp if bit else -self.sync_amp
                        hit = True
                        break
                if not hit and n >= 0:
                    k = (((self.theta + n * self.fstep) & MASK24) >> 16)
                    base = (self.burst_amp * COS[k]) >> 7
                noise = 0
                if self.noise_bits:
                    noise = (state & ((1 << self.noise_bits) - 1)) - (1 << (self.noise_bits - 1))
                samples.append(max(-32, min(31, base + noise)))
            out.append((samples, 1 if word >= 0 else 0))
        return out

    def fields(self):
        return [
            self.seed,
            (self.gap_words & 0xFFFF) | ((self.gate_words & 0xFFFF) << 16),
            (self.mark0 & 0xFFFF) | ((self.spacing & 0xFFFF) << 16),
            (self.marks & 0xFF) | ((self.sync_amp & 0xFF) << 8)
            | ((self.burst_amp & 0xFF) << 16) | ((self.noise_bits & 0xF) << 24)
            | ((self.expect & 1) << 28),
            self.theta | ((self.hole & 0xFF) << 24),
            self.fstep,
            (self.close_word & 0xFFFF) | (self.pattern << 16),
            self.jitter,
        ]


def pack_word(samples):
    value = 0
    for j, x in enumerate(samples):
        value |= (x & 0x3F) << (6 * j)
    return value


def record_fields(record):
    return {
        'spiral': record >> 56,
        'position': signed(record >> 40, 16),
        'timing': signed(record >> 24, 16),
        'amplitude': (record >> 8) & MASK16,
        'crossing': record & 0xFF,
    }
