#!/usr/bin/env python3
# Testbench case generator

import argparse
import math
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ssw_model as m  # noqa: E402

# Register addresses
ID, CONTROL, APPLY, SYNC_PATTERN, SYNC_THRESHOLD, SYNC_HOLDOFF = 0x0, 0x1, 0x2, 0x3, 0x4, 0x5
WINDOW_LENGTH, OSC_STEP, SPIRAL_NEXT, LOOP_GAIN, FREQ_BASE = 0x6, 0x7, 0x8, 0x9, 0xA
SMP_STATUS, SMP_DROPS, CORE_STATUS, CORE_FREQ, SNAPSHOTS = 0x10, 0x11, 0x12, 0x13, 0x14

RING_RESET = {CONTROL: 0, APPLY: 0, SYNC_PATTERN: 0, SYNC_THRESHOLD: 0x1FF, SYNC_HOLDOFF: 2,
              WINDOW_LENGTH: 64, OSC_STEP: 0, SPIRAL_NEXT: 0, LOOP_GAIN: 0, FREQ_BASE: 0}
RING_MASK = {CONTROL: 0x7, APPLY: 0x3, SYNC_PATTERN: 0xFFFF, SYNC_THRESHOLD: 0x3FF,
             SYNC_HOLDOFF: 0xFF, WINDOW_LENGTH: 0xFFF, OSC_STEP: 0xFFFFFF, SPIRAL_NEXT: 0xFF,
             LOOP_GAIN: 0xFF, FREQ_BASE: 0xFFFFFFFF}

DONE, BUSY, ERROR = 1, 2, 3

# Opcodes shared with the testbench (tb/ssw_ops.svh)
OP = dict(
    END=0x00, XING=0x01, IDLE=0x02, STOP_BEGIN=0x03, STOP_END=0x04, SIG=0x05, WAIT=0x06,
    PERIOD=0x07, ARG=0x0F,
    DELAY=0x10, GATE=0x11, CLOCK=0x12, RESET=0x13, LATENCY=0x14, GATEREC=0x15,
    WR=0x20, RD=0x21, APPLY=0x22, POLL=0x23, WREC=0x24, FRAME=0x25, PARTIAL=0x26,
    BURST=0x27, SNAPCHK=0x28, RDELAY=0x29, RFRAME=0x2A, RALIGN=0x2B, CASE=0x2C,
    CANCEL=0x2D, EITHER=0x2E, RCASE=0x2F,
)

FLAG_RETRY = 0x10
FLAG_FIRST_BUSY = 0x20

TABLE_BASE = 0x1000


def table_address(table, spiral, half):
    return TABLE_BASE + 0x200 * table + 2 * spiral + half


class Scenario:
    """Builds the three op streams of one run and the expected results with the model."""

    def __init__(self, name, num_windows, seed):
        self.name = name
        self.num_windows = num_windows
        self.rng = random.Random(seed)
        self.fe = m.FrontEnd(num_windows)
        self.core = m.Core(num_windows)
        self.ring = dict(RING_RESET)
        self.ops = {'smp': [], 'core': [], 'ring': []}
        self.descs = []
        self.records = []
        self.rec_flags = []
        self.freqs = []
        self.events = 0
        self.words_written = 0

    # Op streams

    def op(self, thread, name, a=0, b=0, c=0):
        self.ops[thread].append(((OP[name] & 0xFF) << 56) | ((a & 0xFF) << 48)
                                | ((b & 0xFFFF) << 32) | (c & 0xFFFFFFFF))

    def new_event(self):
        self.events += 1
        assert self.events < 4096
        return self.events

    def sync(self, source, *targets):
        event = self.new_event()
        self.op(source, 'SIG', b=event)
        for target in targets:
            self.op(target, 'WAIT', b=event)
        return event

    def delay(self, thread, ns):
        self.op(thread, 'DELAY', c=int(ns))

    # Ring accesses

    def write(self, reg, value, status=DONE, retry=False, first_busy=False):
        self.op('ring', 'WR', a=status | (FLAG_RETRY if retry else 0)
                | (FLAG_FIRST_BUSY if first_busy else 0), b=reg, c=value)
        if status == DONE and reg in RING_MASK:
            self.ring[reg] = value & RING_MASK[reg]

    def read(self, reg, expect, mask=0xFFFFFFFF, status=DONE, retry=False, first_busy=False):
        self.op('ring', 'RD', a=status | (FLAG_RETRY if retry else 0)
                | (FLAG_FIRST_BUSY if first_busy else 0), b=reg)
        self.op('ring', 'ARG', c=expect & 0xFFFFFFFF)
        self.op('ring', 'ARG', c=mask & 0xFFFFFFFF)

    def poll(self, reg, expect, mask, timeout_us=200):
        self.op('ring', 'POLL', b=reg, c=timeout_us)
        self.op('ring', 'ARG', c=expect & 0xFFFFFFFF)
        self.op('ring', 'ARG', c=mask & 0xFFFFFFFF)

    def frame(self, address, write, data, status, expect=0, node=0x53, passbits=0):
        self.op('ring', 'FRAME', a=(write & 1) | ((passbits & 7) << 1) | ((status & 0xF) << 4),
                b=address, c=data)
        self.op('ring', 'ARG', b=node, c=expect & 0xFFFFFFFF)

    def wait_records(self, count=None):
        self.op('ring', 'WREC', c=len(self.records) if count is None else count)

    def sample_config(self):
        r = self.ring
        return m.SampleConfig(r[CONTROL] & 1, r[SYNC_PATTERN], r[SYNC_THRESHOLD],
                              r[SYNC_HOLDOFF], r[WINDOW_LENGTH], r[OSC_STEP], r[SPIRAL_NEXT])

    def core_config(self):
        r = self.ring
        return m.CoreConfig((r[CONTROL] >> 1) & 1, (r[CONTROL] >> 2) & 1, r[LOOP_GAIN] & 0xF,
                            (r[LOOP_GAIN] >> 4) & 0xF, r[FREQ_BASE])

    def apply(self, bits, smp_waits=True):
        """Apply over the ring; the sample stream waits for it before the next crossing."""
        if bits & 2:
            self.wait_records()
        self.op('ring', 'APPLY', c=bits)
        if bits & 1:
            self.fe.apply(self.sample_config())
        if bits & 2:
            self.core.apply(self.core_config())
        if smp_waits:
            self.sync('ring', 'smp')

    def table_write(self, table, spiral, value):
        if table < 5:
            self.write(table_address(table, spiral, 0), value & 0xFFFFFFFF)
            self.write(table_address(table, spiral, 1), value >> 32, retry=True, first_busy=True)
        else:
            self.write(table_address(table, spiral, 0), value & 0xFFFFFFFF, retry=True,
                       first_busy=True)
        self.core.table_write(table, spiral, value)

    def table_read(self, table, spiral, half=None):
        value = self.core.table_read(table, spiral)
        halves = [0, 1] if half is None else [half]
        if table == 5:
            halves = [0]
        for h in halves:
            self.read(table_address(table, spiral, h), (value >> (32 * h)) & 0xFFFFFFFF, retry=True,
                      first_busy=True)

    def check_status(self, smp=True, core=True, settle_ns=3000):
        """Quiescent status check; the caller makes sure nothing is in flight."""
        self.wait_records()
        self.op('ring', 'DELAY', c=settle_ns)
        if smp:
            fe = self.fe
            expect = (fe.armed | (0 << 1) | (0 << 2) | (1 << 3)
                      | (fe.spiral << 8) | (fe.admitted << 16))
            self.read(SMP_STATUS, expect)
            self.read(SMP_DROPS, (fe.dropped & 0xFFFF) | ((fe.aborted_count & 0xFFFF) << 16))
        if core:
            c = self.core
            expect = (1 | (0 << 1) | (1 << 2) | (c.revolution << 4) | (c.last_spiral << 8)
                      | ((c.records & 0xFFFF) << 16))
            self.read(CORE_STATUS, expect)
            self.read(CORE_FREQ, c.freq_word)

    # Sample stream

    def crossing(self, desc, admit=True, event=None, event_word=0, stop=None,
                 stop_reset_ns=0, sample_reset=False, expect=None, core_skip=False,
                 optional=False, check_marks=True):
        """Send one crossing. event is signalled when word event_word is driven.

        stop gives the stopped time in ns of a stop that starts at event_word, and
        sample_reset means that another thread resets the sample domain there.
        """
        words = desc.words()
        length = max(self.fe.config.window_length, 1)
        cut = None
        if stop is not None or sample_reset:
            cut = desc.gap_words + event_word
        before = len(self.records)
        self.fe.mark_log = []
        self.fe.last_admitted = False
        close = None
        for index, (samples, gate) in enumerate(words):
            if cut is not None and index >= cut:
                break
            burst = self.fe.take_word(samples, gate, admit=admit)
            self.words_written += len(burst)
            for word in burst:
                if core_skip:
                    continue
                result = self.core.take_word(word)
                if isinstance(word, m.WindowWord):
                    close = word.close_word
                if result is not None:
                    record, freq = result
                    self.records.append(record)
                    self.rec_flags.append((0 if freq is None else 1) | (2 if optional else 0))
                    if freq is not None:
                        self.freqs.append(freq)
        if stop is not None:
            for word in self.fe.stop():
                self.words_written += 1
                self.core.take_word(word)
        if sample_reset:
            self.fe.reset()
            self.core.drop_partial()
        produced = len(self.records) - before
        if (desc.marks == self.num_windows and cut is None and self.fe.last_admitted
                and check_marks):
            assert self.fe.mark_log == desc.mark_positions(), (
                self.name, len(self.descs), self.fe.mark_log, desc.mark_positions())
        if expect is not None:
            assert produced == expect, (self.name, len(self.descs), produced, expect)
        desc.expect = 1 if produced else 0
        desc.close_word = close if produced else 0
        if cut is not None:
            final = (desc.mark_positions()[-1] + length) // 8
            assert event_word <= final - 8, 'stop or reset too close to the end of the crossing'
        index = len(self.descs)
        self.descs.append(desc)
        flags = 0
        if event is not None:
            flags |= 1
        if stop is not None:
            flags |= 2
        self.op('smp', 'XING', a=flags, b=event_word, c=index | ((event or 0) << 16))
        if stop is not None:
            self.op('smp', 'ARG', a=1 if stop_reset_ns else 0, b=stop_reset_ns, c=stop)
        return produced

    def idle(self, words):
        self.op('smp', 'IDLE', c=words)
        burst = self.fe.take_word([0] * 8, 0)
        self.words_written += len(burst)
        for word in burst:
            self.core.take_word(word)

    def stop_between(self, stopped_ns, reset_ns=0):
        """Stop handshake between crossings, clock stopped, then restart."""
        self.op('smp', 'STOP_BEGIN', a=1 if reset_ns else 0, b=reset_ns, c=stopped_ns)
        self.op('smp', 'STOP_END')
        for word in self.fe.stop():
            self.words_written += 1
            self.core.take_word(word)
        if reset_ns:
            self.fe.reset()
            self.core.drop_partial()

    def finish(self, out_dir, watchdog_us=3000):
        for thread in self.ops:
            self.op(thread, 'END')
        base = os.path.join(out_dir, self.name)
        note = '// Generated by model/gen_cases.py (%s); do not edit\n' % COMMAND
        for thread, ops in self.ops.items():
            with open('%s_%s.hex' % (base, thread), 'w') as f:
                f.write(note)
                for value in ops:
                    f.write('%016x\n' % value)
        with open(base + '_desc.hex', 'w') as f:
            f.write(note)
            for desc in self.descs:
                f.write(''.join('%08x' % v for v in reversed(desc.fields())) + '\n')
        with open(base + '_rec.hex', 'w') as f:
            f.write(note)
            f.write('%016x\n' % ((self.num_windows << 48) | (watchdog_us << 32)
                                  | len(self.records)))
            for record, flag in zip(self.records, self.rec_flags):
                f.write('%x%016x\n' % (flag, record))
        with open(base + '_freq.hex', 'w') as f:
            f.write(note)
            f.write('%08x\n' % len(self.freqs))
            for freq in self.freqs:
                f.write('%08x\n' % freq)
        print('%-14s %5d records %5d freq %5d crossings %5d/%d/%d ops' % (
            self.name, len(self.records), len(self.freqs), len(self.descs),
            len(self.ops['smp']), len(self.ops['core']), len(self.ops['ring'])))


# Clock periods

# The 133 MHz grade, the default. The ring runs at 25 MHz in every grade, and the
# zones run sweeps clk_smp from 80 MHz up to the grade's clock.
DEFAULT_PERIOD_PS = 7518
RING_PS = 40000
SLOWEST_SMP_PS = 12500

COMMAND = 'python3 model/gen_cases.py'


def use_periods(core_ps, smp_ps, zone_ps=None):
    """Set the grade's periods in ps and the times that follow from them.

    Swept phases after a clk_core edge lie within PHASE_SPAN_PS, the period
    rounded down to 100 ps, so that the latest one keeps clear of the next edge.
    """
    global CORE_PS, SMP_PS, T_SMP, ZONE_PS, PHASE_SPAN_PS, GATE_PHASES
    CORE_PS = core_ps
    SMP_PS = smp_ps
    T_SMP = smp_ps / 1000
    ZONE_PS = tuple(zone_ps) if zone_ps else (SLOWEST_SMP_PS, smp_ps)
    PHASE_SPAN_PS = core_ps // 100 * 100
    GATE_PHASES = (1200, core_ps // 2, PHASE_SPAN_PS - 1200)
    assert GATE_PHASES[0] < GATE_PHASES[1] < GATE_PHASES[2], core_ps


use_periods(DEFAULT_PERIOD_PS, DEFAULT_PERIOD_PS)


# Crossing geometry

PATTERN = 0xB38F
THRESHOLD = 360
SYNC_AMP = 28
HOLDOFF = 2
LENGTH = 16
SPACING = 36
MARK0 = 12
OSC = 0x0A3D71
OSC_LEARN = 0x301357


def make_desc(sc, theta, gap=3, burst_amp=18, noise_bits=2, fstep=None, marks=None,
              mark0=MARK0, spacing=SPACING, hole=0, extra_words=2, gate_words=None,
              jitter=None, pattern=PATTERN):
    """A crossing whose W marks are placed SPACING samples apart."""
    num = sc.num_windows
    marks = num if marks is None else marks
    if jitter is None:
        jitter = sc.rng.getrandbits(32)
    if fstep is None:
        fstep = sc.ring[OSC_STEP]
    last_mark = mark0 + (num - 1) * spacing + 3
    if gate_words is None:
        gate_words = (last_mark + sc.ring[WINDOW_LENGTH]) // 8 + 1 + extra_words
    return m.Crossing(sc.rng.getrandbits(32), gap, gate_words, mark0, spacing, marks, SYNC_AMP,
                      burst_amp, noise_bits, theta, fstep, hole, pattern, jitter)


def setup(sc, learn=1, loop=1, spiral=0, kp=2, ki=0, freq_base=0x40000000, osc=OSC):
    """Power-up configuration."""
    sc.read(ID, 0x53530100 + sc.num_windows)
    sc.write(SYNC_PATTERN, PATTERN)
    sc.write(SYNC_THRESHOLD, THRESHOLD)
    sc.write(SYNC_HOLDOFF, HOLDOFF)
    sc.write(WINDOW_LENGTH, LENGTH)
    sc.write(OSC_STEP, osc)
    sc.write(SPIRAL_NEXT, spiral)
    sc.write(LOOP_GAIN, kp | (ki << 4))
    sc.write(FREQ_BASE, freq_base)
    sc.write(CONTROL, 1 | (learn << 1) | (loop << 2))
    sc.poll(CORE_STATUS, 0x5, 0x7)
    sc.apply(3)
    sc.poll(SMP_STATUS, 0x9, 0x9)
    sc.sync('ring', 'smp')


def revolution_offsets(sc, count=256, scale=2000):
    return [sc.rng.randint(-scale, scale) for _ in range(count)]


def theta_for(phase16):
    """Burst phase offset in 24-bit units for a 16-bit phase."""
    return (phase16 & 0xFFFF) << 8


# Runs

# The ring thread of the workload run sends a table read and a burst in every
# 130 clk_ring cycles of crossings, which the ring keeps up with. A faster clk_smp
# spaces them over more crossings, so that the ring thread stays within the
# testbench's 40 records of the stream.
WORKLOAD_RING_NS = 130 * RING_PS / 1000


def run_workload(num, out):
    sc = Scenario('workload', num, 101)
    sc.op('smp', 'LATENCY', a=1)
    setup(sc, kp=3, ki=1)
    offsets = revolution_offsets(sc, scale=3000)
    crossing_words = (MARK0 + (num - 1) * SPACING + 3 + LENGTH) // 8 + 1 + 2
    every = math.ceil(WORKLOAD_RING_NS / (crossing_words * T_SMP))
    total = 640
    for k in range(total):
        s = k & 0xFF
        phase = offsets[s] + sc.rng.randint(-200, 200)
        desc = make_desc(sc, theta_for(phase), gap=2, burst_amp=sc.rng.randint(12, 20),
                         fstep=sc.ring[OSC_STEP] + sc.rng.randint(-2000, 2000), extra_words=0)
        if k % 97 == 5:
            desc.gap_words = 3
        sc.crossing(desc, expect=1)
        if k % every == 6:
            sc.wait_records(len(sc.records) - 1)
            sc.table_read(sc.rng.randint(0, 4), (s + 128) & 0xFF, half=sc.rng.randint(0, 1))
        if k % every == 12:
            sc.op('ring', 'BURST', c=4)
        if k % (2 * every) == 18:
            sc.read(SMP_STATUS, 0x9, 0xB)
            sc.read(CORE_STATUS, 0x5, 0x7)
            sc.read(ID, 0x53530100 + num)
    sc.idle(40)
    sc.check_status()
    for s in (3, 77, 200):
        sc.table_read(5, s)
        sc.table_read(4, s)
    sc.sync('ring', 'smp')
    sc.finish(out)


def reset_op(sc, thread, domain, level, align=0, phase_ps=0):
    sc.op(thread, 'RESET', a=domain, b=level, c=(align << 28) | (phase_ps & 0xFFFFFFF))


def pulse(sc, thread, domain, low_ns, align=0, phase_ps=0, release_align=None,
          release_phase_ps=0):
    reset_op(sc, thread, domain, 0, align, phase_ps)
    sc.delay(thread, low_ns)
    if release_align is None:
        reset_op(sc, thread, domain, 1)
    else:
        reset_op(sc, thread, domain, 1, release_align, release_phase_ps)


def gate(sc, thread, closed_ns, align=0, phase_ps=0):
    sc.op(thread, 'GATE', b=0, c=(align << 28) | phase_ps)
    sc.delay(thread, closed_ns)
    sc.op(thread, 'GATE', b=1)


def core_clock(sc, run):
    sc.op('core', 'CLOCK', a=0, b=run)


def stream(sc, count, offsets=None, spiral_noise=150, **kwargs):
    """Plain crossings that each give a record."""
    for _ in range(count):
        s = sc.fe.spiral
        phase = (offsets[s] if offsets else 0) + sc.rng.randint(-spiral_noise, spiral_noise)
        desc = make_desc(sc, theta_for(phase), fstep=sc.ring[OSC_STEP] + sc.rng.randint(-1500, 1500), **kwargs)
        sc.crossing(desc, expect=1)


def after_sample_reset(sc, spiral):
    """Restore the sample set after a sample reset; the crossing count restarts."""
    sc.write(SPIRAL_NEXT, spiral)
    sc.apply(1, smp_waits=False)
    sc.poll(SMP_STATUS, 0x9 | (spiral << 8), 0xFF09)
    sc.sync('ring', 'smp')


def after_core_reset(sc, apply_core=True):
    """Wait for the table clear and restore the core set."""
    sc.op('ring', 'DELAY', c=3500)
    sc.poll(CORE_STATUS, 0x5, 0x7)
    if apply_core:
        sc.apply(2, smp_waits=False)
    sc.poll(SMP_STATUS, 0x8, 0x8)
    sc.sync('ring', 'smp')


def stopped_sample_clock(sc, stopped_ns=100):
    """Stop clk_smp and hold it until the ring thread signals; returns the resume event."""
    sc.op('smp', 'STOP_BEGIN', c=stopped_ns)
    sc.fe.stop()
    stopped = sc.new_event()
    resume = sc.new_event()
    sc.op('smp', 'SIG', b=stopped)
    sc.op('smp', 'WAIT', b=resume)
    sc.op('smp', 'STOP_END')
    return stopped, resume


LONG_SPACING = 88


def stop_word(sc, desc, closed):
    """First word at which a stop leaves exactly closed windows written."""
    length = max(sc.fe.config.window_length, 1)
    ends = [(mark + length) // 8 for mark in desc.mark_positions()]
    first = ends[closed - 1] + 1 if closed else 1
    assert closed < len(ends) and first <= min(ends[closed], ends[-1] - 8), (closed, ends)
    return first


def rearm(sc, skip=1):
    """Apply the next spiral index after a stop."""
    sc.sync('smp', 'ring')
    sc.write(SPIRAL_NEXT, (sc.fe.spiral + skip) & 0xFF)
    sc.apply(1)


STOP_RESTART_STOPS = 200
STOP_RESTART_GATES = 50


def run_stop_restart(num, out, stop_count=STOP_RESTART_STOPS):
    sc = Scenario('stop_restart', num, 202)
    setup(sc, kp=1, ki=2, spiral=10)
    offsets = revolution_offsets(sc, scale=4000)
    gates = 0
    stops = 0
    episodes = 0
    kinds = {'inside': 0, 'drain': 0, 'between': 0, 'near': 0, 'inside unread': 0, 'reset': 0}

    def crossing_desc(**kwargs):
        s = sc.fe.spiral
        return make_desc(sc, theta_for(offsets[s] + sc.rng.randint(-150, 150)), **kwargs)

    def stopped_ns():
        return sc.rng.choice((sc.rng.randint(10, 60), sc.rng.randint(30, 400)))

    def stop(where, signal=None):
        """One stop at a random point of the traffic; signal is set as stop_req rises."""
        kinds[where if sc.fe.armed or where != 'inside' else 'inside unread'] += 1
        if signal is not None and where != 'inside':
            sc.op('smp', 'SIG', b=signal)
        if where == 'inside':
            desc = crossing_desc()
            close = (desc.mark_positions()[-1] + LENGTH) // 8
            sc.crossing(desc, stop=stopped_ns(), event=signal,
                        event_word=sc.rng.randint(1, close - 8), expect=0)
            return
        if where == 'between':
            sc.idle(sc.rng.randint(1, 20))
        elif where == 'near':
            sc.idle(sc.rng.randint(0, 6))
        sc.stop_between(stopped_ns())

    # Go on until the gates are in as well. A gate is due only once there are four
    # stops for each earlier one, so a draw can reach the stops one gate short.
    gate_count = min(STOP_RESTART_GATES, stop_count // 4)
    while stops < stop_count or gates < gate_count:
        episodes += 1
        reset_episode = episodes % 14 == 7
        gate_due = (gates < STOP_RESTART_GATES and stops >= 4 * gates and not reset_episode
                    and episodes % 14 != 6)

        # Write the next spiral index while the crossings run. Retry a busy answer,
        # which comes while the last apply is still pending.
        sc.sync('smp', 'ring')
        reads = sc.rng.randint(1, 4)
        sc.write(SPIRAL_NEXT, (sc.fe.spiral + reads + sc.rng.randint(1, 40)) & 0xFF, retry=True)

        # Send crossings that are read, and start a gate before one of them
        gate_at = sc.rng.randint(0, reads - 1) if gate_due else -1
        where = None
        for k in range(reads):
            if k == gate_at:
                gates += 1
                sc.sync('smp', 'core')
                if gates % 2:
                    sc.delay('core', sc.rng.randint(0, 200))
                    gate(sc, 'core', sc.rng.randint(20, 900), align=2,
                         phase_ps=sc.rng.randint(0, PHASE_SPAN_PS - 500))
                else:
                    # Close the gate a swept number of edges after a record
                    sc.op('core', 'GATEREC', a=24 + gates % 26, c=sc.rng.randint(30, 300))
            last = k == reads - 1
            if last and reset_episode:
                sc.crossing(crossing_desc(), expect=1)
            elif last and sc.rng.random() < 0.3:
                # Stop while the last windows and the header drain
                sc.crossing(crossing_desc(extra_words=0), expect=1)
                where = 'drain'
            else:
                sc.crossing(crossing_desc(), expect=1)

        if reset_episode:
            # Sample reset pulsed while clk_smp is stopped: one acknowledge. The core
            # must be ungated before the reset, or the reset discards words it has not
            # read. Wait for it after the crossing, because a gate closed after a
            # record (GATEREC) may be waiting for this crossing's record. No gate starts
            # in this episode or the one before, so none can wait for a later record.
            sc.sync('core', 'smp')
            sc.idle(30)
            sc.stop_between(stopped_ns() + 300, reset_ns=sc.rng.randint(20, 200))
            stops += 1
            kinds['reset'] += 1
            sc.sync('smp', 'ring')
            sc.apply(1)
            continue

        # Place the first stop inside a crossing, after the last one or between them,
        # and any further ones near the restart while the front end is disarmed
        plan = [where or sc.rng.choice(('inside', 'inside', 'between'))]
        stops += 1
        for _ in range(sc.rng.choice((0, 1, 1, 2))):
            if sc.rng.random() < 0.2:
                plan.append('unread')
            plan.append(sc.rng.choice(('near', 'near', 'inside')))
            stops += 1

        # Write the apply once the last stop is requested. The stop disarms the front
        # end as it is seen, and the apply, pending while clk_smp is stopped, arms it
        # again. Once clk_smp has run through the restart and the write is answered,
        # the set is taken, so the sample stream waits for the answer and not for a
        # read of APPLY.
        applied = sc.new_event()
        requested = sc.new_event()
        for index, step in enumerate(plan):
            signal = requested if index == len(plan) - 1 else None
            if step == 'unread':
                sc.crossing(crossing_desc(), expect=0, check_marks=False)
            else:
                stop(step, signal)
        sc.op('ring', 'WAIT', b=requested)
        sc.op('ring', 'WR', a=DONE, b=APPLY, c=1)
        sc.fe.apply(sc.sample_config())
        sc.op('ring', 'SIG', b=applied)
        sc.op('smp', 'WAIT', b=applied)

        if episodes % 30 == 0:
            sc.idle(20)
            sc.check_status()
            sc.sync('ring', 'smp')

    # Stops right after the fourth or the fifth window has closed
    for closed in (4, 5, 4, 5):
        s = sc.fe.spiral
        desc = make_desc(sc, theta_for(offsets[s] + sc.rng.randint(-150, 150)),
                         spacing=LONG_SPACING)
        word = stop_word(sc, desc, closed)
        sc.crossing(desc, stop=sc.rng.randint(30, 400), event_word=word, expect=0)
        stops += 1
        rearm(sc, sc.rng.randint(1, 40))
        stream(sc, 1, offsets)
    stream(sc, 4, offsets)
    sc.idle(30)
    sc.check_status()
    print('  stop_restart: %d stops (%s, 4 after a window), %d gates in %d episodes' % (
        stops, ', '.join('%d %s' % (count, kind) for kind, count in kinds.items()), gates,
        episodes))
    sc.finish(out)


def run_reset_smp(num, out):
    sc = Scenario('reset_smp', num, 303)
    setup(sc, kp=2, ki=1, spiral=200)
    offsets = revolution_offsets(sc, scale=5000)
    stream(sc, 6, offsets)

    # Sample reset inside a crossing at many phases of clk_core, clocks running
    step = PHASE_SPAN_PS // 120 * 10
    for k in range(12):
        sc.idle(30)
        s = sc.fe.spiral
        desc = make_desc(sc, theta_for(offsets[s]))
        close = (desc.mark_positions()[-1] + LENGTH) // 8
        event = sc.new_event()
        word = sc.rng.randint(2, close - 10)
        sc.crossing(desc, event=event, event_word=word, sample_reset=True, expect=0)
        sc.op('core', 'WAIT', b=event)
        pulse(sc, 'core', 0, sc.rng.randint(10, 120), align=2, phase_ps=k * step,
              release_align=2, release_phase_ps=(k * 1370) % PHASE_SPAN_PS)
        sc.sync('core', 'ring')
        after_sample_reset(sc, (s + 5 + k) & 0xFF)
        stream(sc, 3, offsets)
        if k % 4 == 3:
            sc.idle(10)
            sc.check_status()
            sc.sync('ring', 'smp')

    # Sample reset between crossings at phases of clk_core. The release steps 26 ps
    # less than the assertion, so that the two sweeps pair different phases.
    step = PHASE_SPAN_PS // 8
    for k in range(8):
        sc.idle(30)
        sc.sync('smp', 'core')
        pulse(sc, 'core', 0, 30 + 7 * k, align=2, phase_ps=k * step + 100, release_align=2,
              release_phase_ps=PHASE_SPAN_PS - 100 - k * (step - 26))
        sc.fe.reset()
        sc.sync('core', 'ring')
        after_sample_reset(sc, sc.rng.randint(0, 255))
        stream(sc, 2, offsets)

    # Sample reset with clk_core stopped, then with clk_core gated (mid crossing)
    for mode in ('stop', 'gate', 'stop', 'gate'):
        s = sc.fe.spiral
        desc = make_desc(sc, theta_for(offsets[s]))
        close = (desc.mark_positions()[-1] + LENGTH) // 8
        event = sc.new_event()
        sc.crossing(desc, event=event, event_word=close - 8, sample_reset=True, expect=0)
        sc.op('core', 'WAIT', b=event)
        if mode == 'stop':
            core_clock(sc, 0)
        else:
            sc.op('core', 'GATE', b=0)
        sc.delay('core', 40)
        pulse(sc, 'core', 0, 60)
        sc.delay('core', 600)
        if mode == 'stop':
            core_clock(sc, 1)
        else:
            sc.op('core', 'GATE', b=1)
        sc.sync('core', 'ring')
        after_sample_reset(sc, (s + 77) & 0xFF)
        stream(sc, 3, offsets)

    # Sample reset while clk_smp is stopped in a stop handshake, one acknowledge
    for k in range(4):
        s = sc.fe.spiral
        stream(sc, 1, offsets)
        sc.idle(30)
        sc.stop_between(300 + 50 * k, reset_ns=40 + 20 * k)
        sc.sync('smp', 'ring')
        after_sample_reset(sc, (s + 30 + k) & 0xFF)
        stream(sc, 2, offsets)

    # Sample reset asserted while clk_smp is stopped, released after the restart
    s = sc.fe.spiral
    stream(sc, 1, offsets)
    sc.idle(30)
    sc.op('smp', 'STOP_BEGIN', c=200)
    reset_op(sc, 'smp', 0, 0)
    sc.delay('smp', 100)
    sc.op('smp', 'CLOCK', b=1)
    sc.op('smp', 'IDLE', c=3)
    reset_op(sc, 'smp', 0, 1, align=1, phase_ps=2000)
    sc.op('smp', 'IDLE', c=6)
    sc.op('smp', 'STOP_END')
    sc.fe.stop()
    sc.fe.reset()
    sc.sync('smp', 'ring')
    after_sample_reset(sc, (s + 9) & 0xFF)
    stream(sc, 4, offsets)
    sc.idle(20)
    sc.check_status()
    sc.finish(out)


def run_reset_core(num, out):
    sc = Scenario('reset_core', num, 404)
    setup(sc, kp=2, ki=3)
    offsets = revolution_offsets(sc, scale=5000)
    stream(sc, 8, offsets)
    long_spacing = 88

    # Core reset at each window index: long pulses past the header lose the crossing
    for index in range(num):
        sc.idle(60)
        s = sc.fe.spiral
        desc = make_desc(sc, theta_for(offsets[s]), mark0=MARK0 + 80)
        marks = desc.mark_positions()
        close = (marks[-1] + LENGTH) // 8
        word = marks[index] // 8 + 1
        event = sc.new_event()
        sc.crossing(desc, event=event, event_word=word, core_skip=True, expect=0)
        sc.op('core', 'WAIT', b=event)
        pulse(sc, 'core', 1, (close - word + 30) * T_SMP, align=1,
              phase_ps=(index * 900) % PHASE_SPAN_PS)
        sc.core.reset()
        sc.sync('core', 'ring')
        after_core_reset(sc)
        stream(sc, 2, offsets)

    # Short pulses early in long crossings keep the crossing
    for index in range(4):
        sc.idle(60)
        s = sc.fe.spiral
        desc = make_desc(sc, theta_for(offsets[s]), spacing=long_spacing, mark0=MARK0 + 80)
        marks = desc.mark_positions()
        word = marks[index] // 8 + 1
        event = sc.new_event()
        sc.core.reset()
        sc.crossing(desc, event=event, event_word=word, expect=1)
        sc.op('core', 'WAIT', b=event)
        pulse(sc, 'core', 1, 25 + 5 * index, align=1,
              phase_ps=1000 + index * (PHASE_SPAN_PS // 5))
        sc.sync('core', 'ring')
        after_core_reset(sc)
        stream(sc, 2, offsets)

    # Table accesses during a core reset: busy, then served after the clear
    sc.idle(60)
    sc.sync('smp', 'core', 'ring')
    event = sc.new_event()
    reset_op(sc, 'core', 1, 0)
    sc.op('core', 'SIG', b=event)
    sc.op('ring', 'WAIT', b=event)
    sc.frame(table_address(0, 9, 0), 0, 0, BUSY)
    sc.frame(table_address(0, 9, 0), 0, 0, BUSY)
    sc.write(table_address(5, 44, 0), 0x12345678, status=BUSY)
    sc.sync('ring', 'core')
    reset_op(sc, 'core', 1, 1, align=3, phase_ps=3000)
    sc.core.reset()
    sc.op('core', 'SIG', b=sc.new_event())
    last = sc.events
    sc.op('ring', 'WAIT', b=last)
    sc.write(table_address(5, 44, 0), 0x12345678, status=DONE, retry=True)
    sc.core.table_write(5, 44, 0x12345678)
    sc.table_read(5, 44)
    sc.table_read(0, 9)
    after_core_reset(sc)

    # Table write started while gated, core reset, then served after the clear
    sc.idle(60)
    sc.sync('smp', 'core')
    sc.op('core', 'GATE', b=0)
    sc.delay('core', 100)
    sc.sync('core', 'ring')
    sc.write(table_address(3, 45, 0), 0xCAFEF00D)
    sc.write(table_address(3, 45, 1), 0x0BADBEEF, status=BUSY)
    sc.write(table_address(3, 45, 1), 0x0BADBEEF, status=BUSY)
    sc.sync('ring', 'core')
    pulse(sc, 'core', 1, 200)
    sc.delay('core', 300)
    sc.op('core', 'GATE', b=1)
    sc.core.reset()
    sc.sync('core', 'ring')
    sc.write(table_address(3, 45, 1), 0x0BADBEEF, status=DONE, retry=True)
    sc.core.table_write(3, 45, 0x0BADBEEFCAFEF00D)
    sc.table_read(3, 45)
    after_core_reset(sc)
    stream(sc, 3, offsets)

    # Core reset with clk_smp stopped, and with clk_core itself stopped or gated
    for mode in ('smp_stop', 'core_stop', 'core_gate'):
        stream(sc, 1, offsets)
        sc.idle(60)
        s = sc.fe.spiral
        if mode == 'smp_stop':
            stopped, resume = stopped_sample_clock(sc)
            sc.op('core', 'WAIT', b=stopped)
            sc.delay('core', 300)
            pulse(sc, 'core', 1, 100)
            sc.delay('core', 300)
            sc.op('core', 'SIG', b=resume)
        else:
            sc.sync('smp', 'core')
            if mode == 'core_stop':
                core_clock(sc, 0)
            else:
                sc.op('core', 'GATE', b=0)
            sc.delay('core', 50)
            pulse(sc, 'core', 1, 80)
            sc.delay('core', 400)
            if mode == 'core_stop':
                core_clock(sc, 1)
            else:
                sc.op('core', 'GATE', b=1)
        sc.core.reset()
        sc.sync('core', 'ring')
        if mode == 'smp_stop':
            sc.sync('smp', 'ring')
            sc.write(SPIRAL_NEXT, (s + 3) & 0xFF)
            sc.apply(1, smp_waits=False)
        after_core_reset(sc)
        stream(sc, 3, offsets)
    sc.idle(20)
    sc.check_status()
    sc.sync('ring', 'smp')

    # Core reset released around a header write: that record is optional. Each
    # case lengthens the pulse by two clk_smp cycles and a twentieth of one (on a
    # 10 ps grid), and the DELAY op then cuts it to whole ns.
    release_step = SMP_PS // 200 * 10 / 1000
    for k in range(16):
        sc.idle(60)
        s = sc.fe.spiral
        desc = make_desc(sc, theta_for(offsets[s]))
        marks = desc.mark_positions()
        close = (marks[-1] + LENGTH) // 8
        event = sc.new_event()
        sc.core.reset()
        sc.crossing(desc, event=event, event_word=10, optional=True, expect=1)
        sc.op('core', 'WAIT', b=event)
        low = (close - 10 - 15 + 2 * k) * T_SMP + release_step * k
        pulse(sc, 'core', 1, low)
        sc.sync('core', 'ring')
        after_core_reset(sc, apply_core=False)
    stream(sc, 3, offsets)
    sc.finish(out)


def run_reset_ring(num, out):
    sc = Scenario('reset_ring', num, 505)
    setup(sc, kp=1, ki=1)
    offsets = revolution_offsets(sc, scale=3000)

    def restore():
        sc.ring = dict(RING_RESET)
        sc.read(CONTROL, 0)
        sc.read(SYNC_THRESHOLD, 0x1FF)
        sc.read(SYNC_HOLDOFF, 2)
        sc.read(WINDOW_LENGTH, 64)
        sc.read(APPLY, 0)
        sc.read(FREQ_BASE, 0)
        cfg = sc.fe.config
        core = sc.core.config
        sc.write(SYNC_PATTERN, cfg.pattern)
        sc.write(SYNC_THRESHOLD, cfg.threshold)
        sc.write(SYNC_HOLDOFF, cfg.holdoff)
        sc.write(WINDOW_LENGTH, cfg.window_length)
        sc.write(OSC_STEP, cfg.osc_step)
        sc.write(SPIRAL_NEXT, sc.fe.spiral)
        sc.write(LOOP_GAIN, core.kp | (core.ki << 4))
        sc.write(FREQ_BASE, core.freq_base)
        sc.write(CONTROL, cfg.enable | (core.learn << 1) | (core.loop << 2))

    # Ring reset in mid traffic, frame in the first cycle after the synchronizer releases
    for k in range(6):
        event = sc.new_event()
        sc.op('smp', 'SIG', b=event)
        stream(sc, 12, offsets)
        sc.op('ring', 'WAIT', b=event)
        sc.op('ring', 'DELAY', c=300 + 97 * k)
        reset_op(sc, 'ring', 2, 0, align=3, phase_ps=3000 + 5000 * k)
        sc.op('ring', 'DELAY', c=50 + 13 * k)
        reset_op(sc, 'ring', 2, 1, align=3, phase_ps=1000)
        sc.op('ring', 'RDELAY', c=1)
        sc.frame(ID, 0, 0, DONE, expect=0x53530100 + num)
        restore()
    sc.idle(10)
    sc.check_status()
    sc.sync('ring', 'smp')

    # Frame inside the node at the reset is discarded
    for cycles in (0, 3, 8):
        sc.op('ring', 'RFRAME', b=CONTROL, c=cycles)
        restore()

    # Outstanding table read discarded by a ring reset while clk_core is gated
    stream(sc, 2, offsets)
    sc.idle(10)
    sc.sync('smp', 'core')
    sc.op('core', 'GATE', b=0)
    sc.delay('core', 100)
    sc.sync('core', 'ring')
    sc.frame(table_address(1, 17, 0), 0, 0, BUSY)
    sc.frame(table_address(2, 18, 1), 0, 0, BUSY)
    pulse(sc, 'ring', 2, 120, align=3, phase_ps=9000)
    sc.op('ring', 'RDELAY', c=3)
    sc.sync('ring', 'core')
    sc.delay('core', 200)
    sc.op('core', 'GATE', b=1)
    sc.table_read(2, 18)
    sc.table_read(1, 17)
    restore()

    # Ring reset while clk_smp is stopped and while clk_core is gated
    stopped, resume = stopped_sample_clock(sc)
    sc.op('ring', 'WAIT', b=stopped)
    sc.op('ring', 'DELAY', c=600)
    sc.op('ring', 'SNAPCHK', a=0, b=0, c=1500)
    pulse(sc, 'ring', 2, 100)
    sc.op('ring', 'RDELAY', c=3)
    restore()
    sc.op('ring', 'SIG', b=resume)
    sc.sync('smp', 'ring')
    sc.op('ring', 'SNAPCHK', a=0, b=1, c=1500)
    sc.apply(1)
    stream(sc, 3, offsets)
    sc.idle(5)
    sc.sync('smp', 'core')
    sc.op('core', 'GATE', b=0)
    sc.delay('core', 600)
    sc.sync('core', 'ring')
    sc.op('ring', 'SNAPCHK', a=1, b=0, c=1500)
    pulse(sc, 'ring', 2, 100)
    sc.op('ring', 'RDELAY', c=3)
    restore()
    sc.sync('ring', 'core')
    sc.op('core', 'GATE', b=1)
    sc.op('ring', 'DELAY', c=500)
    sc.op('ring', 'SNAPCHK', a=1, b=1, c=1500)
    stream(sc, 4, offsets)
    sc.idle(10)
    sc.check_status()
    sc.finish(out)


# Table access against a ring reset while clk_core is gated (times in ps). The
# request of the second access comes early, midway or late in a clk_core cycle
# (GATE_PHASES, set with the periods).
PHASE_WINDOW = 600

# A frame sent from an aligned clk_ring edge has its byte 7 taken on edge 9, and
# the node raises tbl_req on edge 10. core_clk_en passes a two-flop synchronizer
# and a register, so the gate follows it on the third clk_core edge.
REQUEST_EDGE = 10
ENABLE_EDGES = 3


def ring_align(sc, phase):
    """Wait for the clk_ring edge from which a frame raises tbl_req phase ps after a
    clk_core edge; return the clk_core edges from the next one up to that request."""
    after_core = (phase - REQUEST_EDGE * RING_PS) % CORE_PS
    assert PHASE_WINDOW // 2 < after_core < CORE_PS - PHASE_WINDOW // 2, phase
    sc.op('ring', 'RALIGN', b=PHASE_WINDOW, c=after_core - PHASE_WINDOW // 2)
    return (REQUEST_EDGE * RING_PS - CORE_PS + after_core) // CORE_PS + 1


def run_table_gate(num, out):
    sc = Scenario('table_gate', num, 1212)
    sc.poll(CORE_STATUS, 0x1, 0x3)

    # Give every entry that a stale answer can come from its own value
    used = {0}

    def fresh(bits):
        while True:
            value = sc.rng.getrandbits(bits)
            halves = {value & 0xFFFFFFFF, value >> 32} if bits == 64 else {value}
            if not halves & used and len(halves) == bits // 32:
                used.update(halves)
                return value

    def width(table):
        return 64 if table < 5 else 32

    read_entries = (16, 17)
    fills = [(0, 0)] + [(table, 240 + table) for table in range(6)]
    fills += [(table, entry) for table in range(6) for entry in read_entries]
    for table, entry in fills:
        sc.table_write(table, entry, fresh(width(table)))

    # Sweep the gate close and the next request, each read and write of each table
    accesses = [(table, write) for table in range(6) for write in (0, 1)]
    written = [0] * 6
    number = 0
    for offset in range(5):
        for repeat in range(2):
            for slot, (table, write) in enumerate(accesses):
                number += 1
                pattern = (repeat * len(accesses) + slot + 7 * offset) % 15
                phase = GATE_PHASES[pattern % 3]
                close = pattern // 3 + 1
                if write:
                    entry = 32 + written[table]
                    written[table] += 1
                    half = 1 if table < 5 else 0
                else:
                    entry = read_entries[repeat]
                    half = (slot // 2 + offset) % 2 if table < 5 else 0
                address = table_address(table, entry, half)
                sc.op('ring', 'CASE', a=offset | (close << 3) | (write << 6), b=address,
                      c=(number << 16) | phase)

                # Start a first access and close the gate on edge close after its request
                first = number % 6
                first_half = number % 2 if first < 5 else 0
                started, closed, reopen = sc.new_event(), sc.new_event(), sc.new_event()
                edges = ring_align(sc, CORE_PS // 2)
                sc.op('ring', 'SIG', b=started)
                sc.op('core', 'WAIT', b=started)
                sc.op('core', 'GATE', b=0,
                      c=(2 << 28) | ((edges + close - ENABLE_EDGES - 1) * CORE_PS
                                     + CORE_PS // 2))
                sc.op('core', 'SIG', b=closed)
                sc.frame(table_address(first, 240 + first, first_half), 0, 0, BUSY)

                # Pulse the ring reset while the gate is closed
                sc.op('ring', 'WAIT', b=closed)
                pulse(sc, 'ring', 2, 100, align=3, phase_ps=10000)
                sc.op('ring', 'RDELAY', c=3)

                # Open the gate offset edges before the request of the second access
                value = fresh(width(table)) if write else 0
                if write and table < 5:
                    sc.write(table_address(table, entry, 0), value & 0xFFFFFFFF)
                edges = ring_align(sc, phase)
                sc.op('ring', 'SIG', b=reopen)
                sc.op('core', 'WAIT', b=reopen)
                sc.op('core', 'GATE', b=1,
                      c=(2 << 28) | ((edges - offset - ENABLE_EDGES - 1) * CORE_PS
                                     + CORE_PS // 2))
                if write:
                    sc.write(address, value >> (32 * half), retry=True, first_busy=True)
                    sc.core.table_write(table, entry, value)
                    sc.table_read(table, entry)
                else:
                    sc.read(address, sc.core.table_read(table, entry) >> (32 * half),
                            retry=True, first_busy=True)
                sc.op('ring', 'CASE')

    # Register frames while an access waits for the gated core leave its fields
    for table, write in ((1, 0), (4, 1), (5, 1), (3, 0), (0, 1), (2, 0)):
        number += 1
        if write:
            entry = 48 + table
            half = 1 if table < 5 else 0
            value = fresh(width(table))
            data = value >> (32 * half)
        else:
            entry = read_entries[number % 2]
            half = number % 2 if table < 5 else 0
        address = table_address(table, entry, half)
        sc.op('ring', 'CASE', a=write << 6, b=address, c=(number << 16) | 1)
        sc.sync('ring', 'core')
        sc.op('core', 'GATE', b=0)
        sc.delay('core', 100)
        sc.sync('core', 'ring')
        if write:
            if table < 5:
                sc.write(table_address(table, entry, 0), value & 0xFFFFFFFF)
            sc.frame(address, 1, data, BUSY)
        else:
            sc.frame(address, 0, 0, BUSY)
        sc.frame(ID, 0, 0, DONE, expect=0x53530100 + num)
        sc.frame(CONTROL, 0, 0, DONE, expect=0)
        sc.frame(SYNC_THRESHOLD, 1, 0x155, DONE)
        sc.sync('ring', 'core')
        sc.delay('core', 200)
        sc.op('core', 'GATE', b=1)
        if write:
            sc.write(address, data, retry=True)
            sc.core.table_write(table, entry, value)
            sc.table_read(table, entry)
        else:
            sc.read(address, sc.core.table_read(table, entry) >> (32 * half), retry=True)
        sc.op('ring', 'CASE')
    number = cancelled_access_cases(sc, number, fresh, width)
    print('  table_gate: %d cases' % number)
    sc.finish(out, watchdog_us=3000)


# Ring reset against a table access. The core grants an access on the third
# clk_core edge after tbl_req rises, when the request has passed its two
# synchronizer stages, and acknowledges it on the third edge after the grant.
GRANT_EDGES = 3
ACK_EDGES = 3
RESET_LOW_NS = 5 * RING_PS // 2000
GATE_OPEN_NS = 5 * RING_PS // 1000
CANCEL_ENTRIES = (112, 113)


def cancelled_access(sc, number, fresh, width, table, write, reset_edge, phase, gate_edge=0):
    """Start an access to table, pulse rst_ring_n phase ps after clk_core edge
    G + reset_edge (G is the grant edge) and, with gate_edge, close the gate after
    edge G + gate_edge. Then check with normal accesses that no stale result shows."""
    # A reset in the cycle of the request itself must fall after the request
    assert reset_edge > -GRANT_EDGES or phase > CORE_PS // 2 + PHASE_WINDOW // 2, phase

    entry = CANCEL_ENTRIES[write]
    if table == 5:
        half = 0
    elif write:
        half = 1
    else:
        half = number % 2
    address = table_address(table, entry, half)
    sc.op('ring', 'RCASE', a=(reset_edge + 4) | (gate_edge << 3) | (write << 6)
          | (0x80 if gate_edge == ACK_EDGES else 0), b=address, c=(number << 16) | phase)

    # Stage the low half of a write
    data = 0
    if write:
        old = sc.core.table_read(table, entry)
        value = fresh(width(table))
        data = value >> (32 * half)
        if table < 5:
            sc.write(table_address(table, entry, 0), value & 0xFFFFFFFF)

    # Start the access, with the reset and the gate counted from the same clk_core edge
    grant = ring_align(sc, CORE_PS // 2) + GRANT_EDGES
    if gate_edge:
        started, closed = sc.new_event(), sc.new_event()
        sc.op('ring', 'SIG', b=started)
        sc.op('core', 'WAIT', b=started)
        sc.op('core', 'GATE', b=0,
              c=(2 << 28) | ((grant + gate_edge - ENABLE_EDGES - 1) * CORE_PS + CORE_PS // 2))
        sc.op('core', 'SIG', b=closed)
    sc.op('ring', 'CANCEL', a=write, b=address, c=data)
    sc.op('ring', 'ARG', b=RESET_LOW_NS, c=(2 << 28) | ((grant + reset_edge - 1) * CORE_PS + phase))

    # Read another entry first, as the access most likely to take a stale result.
    # After a write it is entry 0 of the same table, which a cleared index selects.
    if write:
        other_table, other_entry = table, 0
    else:
        other_table, other_entry = (table + 3) % 6, CANCEL_ENTRIES[0]
    other = table_address(other_table, other_entry, 0)
    other_value = sc.core.table_read(other_table, other_entry) & 0xFFFFFFFF
    if gate_edge:
        sc.op('ring', 'WAIT', b=closed)
        sc.frame(other, 0, 0, BUSY)
        sc.sync('ring', 'core')
        sc.delay('core', GATE_OPEN_NS)
        sc.op('core', 'GATE', b=1)
        sc.read(other, other_value, retry=True)
    else:
        sc.read(other, other_value, retry=True, first_busy=True)

    # Accept only the old or the whole new value of a cancelled write
    if write:
        sc.op('ring', 'EITHER', a=DONE | FLAG_RETRY | FLAG_FIRST_BUSY,
              b=table_address(table, entry, 0))
        for word in (old, old >> 32, value, value >> 32):
            sc.op('ring', 'ARG', c=word & 0xFFFFFFFF)
    else:
        sc.table_read(table, entry)

    # Write the entry again and read it back
    sc.table_write(table, entry, fresh(width(table)))
    sc.table_read(table, entry)
    sc.op('ring', 'CASE')


def cancelled_access_cases(sc, number, fresh, width):
    """Ring reset 0 to 2 clk_core edges before and after the grant with the core
    running, then the gate closing on the acknowledge edge of the cancelled access
    and one edge either side of it."""
    for table in range(6):
        for entry in (0,) + CANCEL_ENTRIES:
            sc.table_write(table, entry, fresh(width(table)))

    late_phases = [phase for phase in GATE_PHASES if phase > CORE_PS // 2 + PHASE_WINDOW // 2]
    assert late_phases, 'no phase of GATE_PHASES falls after the request'
    for reset_edge in range(-GRANT_EDGES, GRANT_EDGES):
        phases = late_phases if reset_edge == -GRANT_EDGES else GATE_PHASES
        for slot, (table, write) in enumerate((t, w) for t in range(6) for w in (0, 1)):
            number += 1
            phase = phases[(slot + reset_edge) % len(phases)]
            cancelled_access(sc, number, fresh, width, table, write, reset_edge, phase)

    for reset_edge in range(3):
        for gate_edge in range(ACK_EDGES - 1, ACK_EDGES + 2):
            for slot in range(4):
                number += 1
                table = (slot + 2 * reset_edge + gate_edge) % 6
                phase = GATE_PHASES[(slot + reset_edge + gate_edge) % len(GATE_PHASES)]
                cancelled_access(sc, number, fresh, width, table, slot % 2, reset_edge, phase,
                                 gate_edge)
    return number


def run_ring(num, out):
    sc = Scenario('ring', num, 606)

    # Reset values
    sc.read(ID, 0x53530100 + num)
    for reg, value in RING_RESET.items():
        sc.read(reg, value)
    sc.read(CORE_FREQ, 0)
    sc.read(SMP_DROPS, 0)

    # Masks and errors
    for reg in RING_MASK:
        if reg == APPLY:
            continue
        sc.write(reg, 0xFFFFFFFF)
        sc.read(reg, RING_MASK[reg])
        sc.write(reg, 0x5A5A5A5A)
        sc.read(reg, 0x5A5A5A5A & RING_MASK[reg])
    sc.write(CONTROL, 0)
    for reg in (ID, SMP_STATUS, SMP_DROPS, CORE_STATUS, CORE_FREQ, SNAPSHOTS):
        sc.write(reg, 0x1, status=ERROR)
    for address in (0x000B, 0x000F, 0x0015, 0x0100, 0x0FFF, 0x1C00, 0xFFFF,
                    table_address(5, 3, 1)):
        sc.read(address, 0, status=ERROR)
        sc.write(address, 0x77, status=ERROR)
    sc.frame(ID, 0, 0, DONE, expect=0x53530100 + num, passbits=5)
    sc.frame(CONTROL, 1, 0x6, DONE, passbits=2)
    sc.ring[CONTROL] = 0x6
    sc.frame(ID, 0, 0, 0, node=0x00)
    sc.frame(CONTROL, 1, 0x1, 0, node=0x35)
    sc.frame(CONTROL, 1, 0x1, 0, node=0xD3)
    sc.read(CONTROL, 0x6)
    for count in (1, 3, 7):
        sc.op('ring', 'PARTIAL', b=CONTROL, c=count)
        sc.op('ring', 'PARTIAL', b=APPLY, c=count)
    sc.read(CONTROL, 0x6)
    sc.op('ring', 'BURST', c=16)
    sc.op('ring', 'BURST', c=5)
    sc.read(CONTROL, 0x6)
    sc.write(CONTROL, 0)

    setup(sc, kp=4, ki=2, learn=0, loop=1)
    offsets = revolution_offsets(sc, scale=2000)
    stream(sc, 6, offsets)

    # Table staging and access
    sc.idle(10)
    sc.sync('smp', 'ring')
    for table in range(6):
        value = sc.rng.getrandbits(64 if table < 5 else 32)
        sc.table_write(table, 100 + table, value)
        sc.table_read(table, 100 + table)
    sc.write(table_address(0, 200, 0), 0x11111111)
    sc.write(table_address(0, 200, 0), 0x22222222)
    sc.write(table_address(0, 200, 1), 0x33333333, retry=True, first_busy=True)
    sc.core.table_write(0, 200, 0x3333333322222222)
    sc.read(table_address(0, 200, 1), 0x33333333, retry=True, first_busy=True)
    sc.read(table_address(0, 200, 0), 0x22222222, retry=True, first_busy=True)

    # Accesses to other tables do not disturb an entry
    for table, other in ((0, 4), (4, 5), (5, 4), (2, 3), (4, 1)):
        value = sc.rng.getrandbits(64 if table < 5 else 32)
        sc.table_write(table, 150, value)
        sc.table_read(other, 151)
        sc.table_read(other, 150)
        sc.table_read(table, 150)
        sc.table_read(4, 150)

    # A started write is performed even if its frame is never sent again
    sc.write(table_address(5, 201, 0), 0x0F0F0F0F, status=BUSY)
    sc.core.table_write(5, 201, 0x0F0F0F0F)
    sc.table_read(4, 201)
    sc.table_read(5, 201)

    # Core set apply pending while clk_core is stopped
    sc.sync('ring', 'core')
    core_clock(sc, 0)
    sc.sync('core', 'ring')
    sc.frame(table_address(4, 5, 0), 0, 0, BUSY)
    sc.frame(table_address(4, 5, 0), 0, 0, BUSY)
    sc.write(LOOP_GAIN, 0x21)
    sc.write(APPLY, 2)
    sc.op('ring', 'DELAY', c=1000)
    sc.read(APPLY, 2)
    sc.write(FREQ_BASE, 0x1234, status=BUSY)
    sc.write(LOOP_GAIN, 0x55, status=BUSY)
    sc.write(APPLY, 2, status=BUSY)
    sc.read(LOOP_GAIN, 0x21)
    sc.read(FREQ_BASE, sc.ring[FREQ_BASE])
    sc.frame(table_address(4, 5, 0), 0, 0, BUSY)
    sc.sync('ring', 'core')
    core_clock(sc, 1)
    sc.sync('core', 'ring')
    sc.poll(APPLY, 0, 2)
    sc.core.apply(sc.core_config())
    sc.read(table_address(4, 5, 0), sc.core.rpt[5] & 0xFFFFFFFF, retry=True)

    # Sample set apply pending while clk_smp is stopped
    s = sc.fe.spiral
    sc.idle(10)
    stopped, resume = stopped_sample_clock(sc)
    sc.op('ring', 'WAIT', b=stopped)
    sc.write(SYNC_HOLDOFF, 3)
    sc.write(APPLY, 1)
    sc.op('ring', 'DELAY', c=800)
    sc.read(APPLY, 1)
    sc.write(SYNC_HOLDOFF, 9, status=BUSY)
    sc.write(SPIRAL_NEXT, 9, status=BUSY)
    sc.write(APPLY, 3, status=BUSY)
    sc.read(SYNC_HOLDOFF, 3)
    sc.op('ring', 'SNAPCHK', a=0, b=0, c=1000)
    sc.op('ring', 'SIG', b=resume)
    sc.sync('smp', 'ring')
    sc.poll(APPLY, 0, 1)
    sc.write(SYNC_HOLDOFF, HOLDOFF)
    sc.write(SPIRAL_NEXT, (s + 50) & 0xFF)
    sc.apply(1)
    stream(sc, 4, offsets)

    # Table read answered busy, clk_core gated before the core serves it, then another entry
    for mode in ('gate', 'stop', 'gate'):
        sc.idle(5)
        sc.sync('smp', 'core')
        if mode == 'gate':
            sc.op('core', 'GATE', b=0)
        else:
            core_clock(sc, 0)
        sc.delay('core', 60)
        sc.sync('core', 'ring')
        a_entry = sc.rng.randint(0, 255)
        b_entry = (a_entry + 1) & 0xFF
        sc.frame(table_address(4, a_entry, 0), 0, 0, BUSY)
        sc.frame(table_address(4, a_entry, 0), 0, 0, BUSY)
        sc.frame(table_address(4, b_entry, 1), 0, 0, BUSY)
        sc.sync('ring', 'core')
        sc.frame(table_address(4, b_entry, 1), 0, 0, BUSY)
        if mode == 'gate':
            sc.op('core', 'GATE', b=1)
        else:
            core_clock(sc, 1)
        value_b = sc.core.table_read(4, b_entry)
        sc.read(table_address(4, b_entry, 1), value_b >> 32, retry=True)
        sc.table_read(4, a_entry, half=0)
        sc.sync('ring', 'smp')
        stream(sc, 2, offsets)

    # Writes on the same entry as records: either order, so use an entry no record touches
    sc.idle(10)
    sc.check_status()
    sc.sync('ring', 'smp')
    sc.op('ring', 'SNAPCHK', a=0, b=1, c=1500)
    sc.op('ring', 'SNAPCHK', a=1, b=1, c=1500)
    stream(sc, 2, offsets)
    sc.finish(out)


def latency_desc(sc, theta, last_word=True):
    """Crossing whose last window ends on sample 7 of the last gate word."""
    num = sc.num_windows
    jitter = sc.rng.getrandbits(32)
    last_jit = (jitter >> (2 * ((num - 1) % 16))) & 3
    end = MARK0 + (num - 1) * SPACING + last_jit + LENGTH
    mark0 = MARK0 + (7 - end % 8)
    desc = make_desc(sc, theta, mark0=mark0, jitter=jitter, gap=2)
    close = (desc.mark_positions()[-1] + LENGTH) // 8
    assert (desc.mark_positions()[-1] + LENGTH) % 8 == 7
    if last_word:
        desc.gate_words = close + 1
    return desc


def run_zones(num, out):
    sc = Scenario('zones', num, 707)
    sc.op('smp', 'LATENCY', a=1)
    setup(sc, kp=2, ki=1)
    offsets = revolution_offsets(sc, scale=3000)
    for zone in range(6):
        period = ZONE_PS[zone % len(ZONE_PS)]
        s = sc.fe.spiral
        if zone == 4:
            sc.idle(10)
            sc.op('smp', 'PERIOD', c=period)
            sc.idle(10)
        else:
            sc.op('smp', 'STOP_BEGIN', c=500)
            sc.op('smp', 'PERIOD', c=period)
            sc.op('smp', 'STOP_END')
            sc.fe.stop()
            sc.sync('smp', 'ring')
            sc.write(SPIRAL_NEXT, (s + 17) & 0xFF)
            sc.apply(1)
        for k in range(40):
            s = sc.fe.spiral
            desc = latency_desc(sc, theta_for(offsets[s] + sc.rng.randint(-100, 100)),
                                last_word=(k % 2 == 0))
            sc.crossing(desc, expect=1)
        sc.idle(10)
        sc.check_status()
        sc.sync('ring', 'smp')
    sc.finish(out)


def run_overflow(num, out):
    sc = Scenario('overflow', num, 808)
    setup(sc, kp=15, ki=15, learn=0, spiral=100, freq_base=0x89ABCDEF)
    offsets = [sc.rng.randint(4000, 9000) if s < 128 else -sc.rng.randint(4000, 9000)
               for s in range(256)]
    stream(sc, 5, offsets)
    capacity = 256
    for round_index in range(2):
        sc.idle(10)
        sc.sync('smp', 'core')
        sc.op('core', 'GATE', b=0)
        sc.delay('core', 100)
        sc.sync('core', 'smp')
        base = sc.words_written
        for k in range(44):
            s = sc.fe.spiral
            incomplete = round_index == 1 and k % 3 == 1
            desc = make_desc(sc, theta_for(offsets[s] + sc.rng.randint(-100, 100)), gap=12,
                             marks=sc.rng.randint(0, num - 1) if incomplete else None)
            sc.crossing(desc, check_marks=not incomplete,
                        admit=lambda: capacity - (sc.words_written - base) >= num + 1)
        sc.idle(10)
        sc.sync('smp', 'core')
        sc.op('core', 'GATE', b=1)
        sc.idle(200)
        sc.check_status()
        sc.sync('ring', 'smp')
        stream(sc, 5, offsets)

    # Crossings aborted after four and after five windows, then a full buffer.
    # An aborted crossing owes only the windows it wrote and its header, so the
    # admission count is exact: the last crossing admitted finds W + 1 free
    # words beyond those owed, and the next one finds W.
    for aborts in (((4, 'gate'), (5, 'stop')), ((5, 'gate'), (4, 'stop'), (4, 'gate'))):
        sc.idle(40)
        sc.sync('smp', 'core')
        sc.op('core', 'GATE', b=0)
        sc.delay('core', 100)
        sc.sync('core', 'smp')
        base = sc.words_written
        seen = []

        def admit():
            free = capacity - (sc.words_written - base)
            seen.append(free)
            return free >= num + 1

        # Header-only and short aborts bring the free words to a multiple of W + 1
        written = sum(closed + 1 for closed, _ in aborts)
        pad = (capacity - written) % (num + 1)
        fillers = [4] * (pad // 4) + ([pad % 4] if pad % 4 else [])
        plan = list(aborts) + [(words - 1, 'gate') for words in fillers]
        complete = (capacity - written - pad) // (num + 1) - 1
        plan += [(num, 'gate')] * complete + [(0, 'gate')] + [(num, 'gate')] * 2
        for closed, mode in plan:
            s = sc.fe.spiral
            theta = theta_for(offsets[s] + sc.rng.randint(-100, 100))
            if mode == 'stop':
                desc = make_desc(sc, theta, gap=12, spacing=LONG_SPACING)
                word = stop_word(sc, desc, closed)
                sc.crossing(desc, stop=sc.rng.randint(50, 300), event_word=word, admit=admit,
                            expect=0)
                rearm(sc)
            else:
                desc = make_desc(sc, theta, gap=12, marks=closed)
                sc.crossing(desc, check_marks=closed == num, admit=admit)
        assert seen[-3:] == [num + 1, num, num] and min(seen) == num, seen

        # Counts while the buffer is still full
        sc.idle(10)
        sc.sync('smp', 'ring')
        sc.op('ring', 'DELAY', c=3000)
        sc.read(SMP_STATUS, sc.fe.armed | (1 << 3) | (sc.fe.spiral << 8) | (sc.fe.admitted << 16))
        sc.read(SMP_DROPS, sc.fe.dropped | (sc.fe.aborted_count << 16))
        sc.sync('ring', 'core')
        sc.op('core', 'GATE', b=1)
        sc.idle(200)
        sc.check_status()
        sc.sync('ring', 'smp')
        stream(sc, 3, offsets)

    # Crossings that start while the core clears its tables are dropped
    sc.idle(60)
    event = sc.new_event()
    sc.op('smp', 'SIG', b=event)
    sc.op('core', 'WAIT', b=event)
    pulse(sc, 'core', 1, 40)
    sc.core.reset()
    sc.idle(20)
    for k in range(4):
        desc = make_desc(sc, theta_for(0))
        sc.crossing(desc, admit=False, expect=0)
    sc.sync('smp', 'ring')
    after_core_reset(sc)
    stream(sc, 5, offsets)
    sc.idle(10)
    sc.check_status()
    sc.finish(out)


def learning_run(sc, revolutions, offsets, special, noise=120, table_writes=None):
    """Full revolutions with constant per-spiral offsets; returns the records per revolution."""
    per_rev = []
    for rev in range(revolutions):
        start = len(sc.records)
        for s in range(256):
            assert sc.fe.spiral == s
            if s == special:
                phase = 32768 + sc.rng.randint(-360, 360)
            else:
                phase = offsets[s] + sc.rng.randint(-noise, noise)
            desc = make_desc(sc, theta_for(phase), gap=2, extra_words=0, noise_bits=1,
                             fstep=sc.ring[OSC_STEP] + sc.rng.randint(-100, 100))
            sc.crossing(desc, expect=1)
            if table_writes and (rev, s) in table_writes:
                table_writes[(rev, s)]()
        per_rev.append(sc.records[start:])
    return per_rev


def check_learning(per_rev, special, label):
    worst = []
    for rev, records in enumerate(per_rev):
        timings = [m.record_fields(r)['timing'] for r in records
                   if m.record_fields(r)['spiral'] != special]
        worst.append(max(abs(t) for t in timings))
    print('  %s: largest timing per revolution %s' % (label, worst))
    return worst


def run_learning(num, out):
    sc = Scenario('learning', num, 909)
    setup(sc, kp=0, ki=0, learn=1, loop=1, osc=OSC_LEARN)
    offsets = revolution_offsets(sc, scale=9000)
    special = 37
    per_rev = learning_run(sc, 8, offsets, special)
    worst = check_learning(per_rev, special, 'learning')
    assert worst[0] > 4000 and all(w < 400 for w in worst[4:]), worst
    applied = sc.core.applied[special]
    error = m.wrap16(applied - 32768)
    print('  spiral %d applied %08x, %.2f degrees from 180' % (special, applied,
                                                             error * 360 / 65536))
    assert abs(error) <= 364
    sc.idle(10)
    sc.check_status()
    for s in (special, 0, 1, 128, 255):
        sc.table_read(5, s)
        sc.table_read(4, s)
        sc.table_read(sc.core.revolution, s)
    sc.finish(out)


def run_tables(num, out):
    sc = Scenario('tables', num, 1010)
    setup(sc, kp=1, ki=0, learn=1, loop=1, osc=OSC_LEARN)
    offsets = revolution_offsets(sc, scale=6000)
    special = 200

    def randomize(spiral):
        for table in range(6):
            value = sc.rng.getrandbits(64 if table < 5 else 32)
            if table < 5 and sc.rng.random() < 0.5:
                value = (sc.rng.randint(-40000, 40000) & 0xFFFFFFFF) | (value & (0xFFFFFFFF << 32))
            sc.table_write(table, spiral, value)

    # Random entries before the first revolution, stream paused
    sc.idle(4)
    sc.sync('smp', 'ring')
    chosen = sc.rng.sample(range(256), 8)
    for spiral in chosen:
        randomize(spiral)
    sc.sync('ring', 'smp')

    # More random entries far ahead of the current spiral while crossings run
    writes = {}
    for rev in range(4):
        for s in (20, 100, 180):
            target = (s + 60 + rev * 7) & 0xFF

            def action(target=target):
                sc.wait_records()
                randomize(target)
            writes[(rev, s)] = action
    per_rev = learning_run(sc, 5, offsets, special, table_writes=writes)
    check_learning(per_rev, special, 'tables')
    sc.idle(10)
    sc.check_status()
    for spiral in chosen[:4]:
        for table in range(6):
            sc.table_read(table, spiral)
    sc.finish(out)


def run_config(num, out):
    sc = Scenario('config', num, 1111)
    setup(sc, kp=5, ki=4, learn=1, loop=1, spiral=250)
    offsets = revolution_offsets(sc, scale=7000)
    stream(sc, 3, offsets)

    def configure(**regs):
        sc.idle(10)
        sc.sync('smp', 'ring')
        for reg, value in regs.items():
            sc.write(globals()[reg], value)
        sc.apply(1)

    def crossings(count, check=True, **kwargs):
        for _ in range(count):
            s = sc.fe.spiral
            desc = make_desc(sc, theta_for(offsets[s] + sc.rng.randint(-200, 200)), **kwargs)
            sc.crossing(desc, check_marks=check)

    # Holdoff and window length limits
    for holdoff, length, spacing in ((0, 0, 36), (1, 1, 30), (2, 7, 36), (2, 8, 36),
                                     (2, 9, 36), (3, 23, 48), (5, 40, 64), (9, 16, 90),
                                     (2, 200, 36), (4, 1500, 48), (255, 16, 36)):
        configure(SYNC_HOLDOFF=holdoff, WINDOW_LENGTH=length)
        crossings(3, spacing=spacing, check=holdoff < 255)
    configure(SYNC_HOLDOFF=HOLDOFF, WINDOW_LENGTH=LENGTH)

    # Marks inside the holdoff are skipped, extra marks after W windows are ignored
    configure(SYNC_HOLDOFF=6)
    crossings(3, spacing=36, marks=num + 4, check=False)
    configure(SYNC_HOLDOFF=HOLDOFF)
    crossings(3, marks=num + 3, check=False)
    crossings(2, marks=num - 1, check=False)

    # Crossings that end after four and after five windows
    crossings(2, marks=4, check=False)
    crossings(1, marks=5, check=False)

    # Thresholds at both ends and patterns
    configure(SYNC_THRESHOLD=0x200)
    crossings(3, check=False)
    configure(SYNC_THRESHOLD=0x1FF)
    crossings(2, check=False)
    configure(SYNC_THRESHOLD=448 - 20)
    crossings(3, noise_bits=0, check=False)
    for pattern, threshold in ((0x0000, 300), (0xFFFF, 300), (0x8001, 380), (0x2C6B, 340)):
        configure(SYNC_PATTERN=pattern, SYNC_THRESHOLD=threshold)
        crossings(3, pattern=pattern, check=False)
    configure(SYNC_PATTERN=PATTERN, SYNC_THRESHOLD=THRESHOLD)

    # Longest windows at full scale saturate the amplitude
    configure(WINDOW_LENGTH=4095, OSC_STEP=0x800000, SYNC_THRESHOLD=440)
    before = len(sc.records)
    crossings(1, burst_amp=255, noise_bits=0, fstep=0x800000, check=False)
    assert (sc.records[before] >> 8) & 0xFFFF == 0xFFFF, hex(sc.records[before])
    configure(WINDOW_LENGTH=LENGTH, SYNC_THRESHOLD=THRESHOLD)

    # Oscillator steps
    for step in (0x000000, 0x000001, 0x7FFFFF, 0x800000, 0xFFFFFF, 0x123456, 0xABCDEF):
        configure(OSC_STEP=step)
        crossings(2, fstep=step ^ 0x35)
    configure(OSC_STEP=OSC)

    # Sample words with smp_valid low inside crossings
    for hole in (1, 2, 5, 13):
        crossings(2, hole=hole)

    # Crossings are not read with SMP_ENABLE low
    sc.idle(10)
    sc.sync('smp', 'ring')
    sc.write(CONTROL, 0x6)
    sc.apply(1)
    crossings(3, check=False)
    sc.write(CONTROL, 0x7)
    sc.apply(1)
    crossings(3)

    # Loop gains at the extremes
    for kp, ki, base in ((15, 15, 0x7FFFFFFF), (0, 15, 0x80000000), (15, 0, 0xFFFFFFFF),
                         (7, 9, 0)):
        sc.write(LOOP_GAIN, kp | (ki << 4))
        sc.write(FREQ_BASE, base)
        sc.apply(2)
        crossings(6)
    sc.idle(20)
    sc.check_status()
    sc.finish(out)


RUNS = [
    ('workload', run_workload),
    ('stop_restart', run_stop_restart),
    ('reset_smp', run_reset_smp),
    ('reset_core', run_reset_core),
    ('reset_ring', run_reset_ring),
    ('ring', run_ring),
    ('zones', run_zones),
    ('overflow', run_overflow),
    ('learning', run_learning),
    ('tables', run_tables),
    ('config', run_config),
    ('table_gate', run_table_gate),
]


ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))
DEFAULT_OUT = os.path.join(ROOT, 'tests', 'cases')


def design_windows():
    """NUM_WINDOWS as the top level sets it."""
    with open(os.path.join(ROOT, 'rtl', 'gallego_ssw.sv')) as f:
        found = re.search(r'parameter\s+int\s+NUM_WINDOWS\s*=\s*(\d+)', f.read())
    if not found:
        sys.exit('gen_cases: no NUM_WINDOWS parameter in rtl/gallego_ssw.sv')
    return int(found.group(1))


def command_line(args, windows):
    """The command that writes this set, with the arguments that differ from the defaults."""
    words = [COMMAND]
    if args.windows != windows:
        words += ['--windows', str(args.windows)]
    if args.core_ps != DEFAULT_PERIOD_PS or args.smp_ps != DEFAULT_PERIOD_PS:
        words += ['--core-ps', str(args.core_ps), '--smp-ps', str(args.smp_ps)]
    if ZONE_PS != (SLOWEST_SMP_PS, args.smp_ps):
        words += ['--zone-ps', ','.join(str(period) for period in ZONE_PS)]
    if args.stops != STOP_RESTART_STOPS:
        words += ['--stops', str(args.stops)]
    out = os.path.abspath(args.out)
    if out != DEFAULT_OUT:
        words += ['--out', os.path.relpath(out, ROOT) if out.startswith(ROOT + os.sep) else out]
    return ' '.join(words)


def main():
    global COMMAND
    windows = design_windows()
    parser = argparse.ArgumentParser(description='Write the testbench cases of one speed grade')
    parser.add_argument('--windows', type=int, default=windows,
                        help='burst windows per crossing (default: NUM_WINDOWS of the RTL, %d)'
                        % windows)
    parser.add_argument('--core-ps', type=int, default=DEFAULT_PERIOD_PS,
                        help='clk_core period in ps (default %d)' % DEFAULT_PERIOD_PS)
    parser.add_argument('--smp-ps', type=int, default=None,
                        help='clk_smp period in ps (default: the clk_core period)')
    parser.add_argument('--zone-ps', default=None,
                        help='clk_smp periods of the zones run in ps, in turn, comma separated '
                        '(default: %d and the clk_smp period)' % SLOWEST_SMP_PS)
    parser.add_argument('--out', default=DEFAULT_OUT,
                        help='folder of the set (default tests/cases, the 133 MHz grade)')
    parser.add_argument('--only', default=None)
    parser.add_argument('--stops', type=int, default=STOP_RESTART_STOPS,
                        help='clk_smp stops of the stop_restart run before its last four')
    args = parser.parse_args()
    if args.smp_ps is None:
        args.smp_ps = args.core_ps
    zone_ps = [int(period) for period in args.zone_ps.split(',')] if args.zone_ps else None
    use_periods(args.core_ps, args.smp_ps, zone_ps)
    COMMAND = command_line(args, windows)
    print('cases for clk_core %d ps, clk_smp %d ps, zones %s ps, W = %d, in %s' % (
        CORE_PS, SMP_PS, '/'.join(str(period) for period in ZONE_PS), args.windows, args.out))

    os.makedirs(args.out, exist_ok=True)
    write_tables(args.out)
    write_periods(args.out)
    for name, func in RUNS:
        if args.only and name != args.only:
            continue
        if name == 'stop_restart':
            func(args.windows, args.out, stop_count=args.stops)
        else:
            func(args.windows, args.out)


def write_tables(out):
    with open(os.path.join(out, 'cos.hex'), 'w') as f:
        f.write('// Generated by model/gen_cases.py (%s); do not edit\n' % COMMAND)
        for value in m.COS:
            f.write('%02x\n' % (value & 0xFF))


def write_periods(out):
    """The clk_core and clk_smp periods of the set in ps, which the testbench checks."""
    with open(os.path.join(out, 'periods.hex'), 'w') as f:
        f.write('// Generated by model/gen_cases.py (%s); do not edit\n' % COMMAND)
        f.write('%08x\n%08x\n' % (CORE_PS, SMP_PS))


if __name__ == '__main__':
    main()
