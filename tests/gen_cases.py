#!/usr/bin/env python3
# =============================================================================
# gen_cases.py : generator of the testbench commands and expectations
# =============================================================================

import argparse
import os
import random
import sys
from collections import defaultdict, deque

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import ec_model as ec  # noqa: E402

PERIOD = ec.PERIOD
IDCODE = 0x1EC00001

# Timeline operations
OP_CYCLE = 1
OP_IDLE = 2
OP_TAP = 3
OP_TAP_WAIT = 4
OP_BIST_UPDATE = 5
OP_BIST_WAIT = 6
OP_WAIT_ANSWERS = 7
OP_FLAGS = 8
OP_REPEAT = 9
OP_HEADER = 10
OP_BIST_START = 11
OP_BIST_ALIGN = 12
OP_END = 15

# TAP operations
TAP_RESET = 0
TAP_IR = 1
TAP_DR = 2
TAP_DR_PAUSE = 3
TAP_IDLE = 4
TAP_POLL = 5
TAP_TRST = 6
TAP_SEQUENCE = 8
TAP_CHECK = 9

# Instructions
EXTEST = 0b0000
IDCODE_IR = 0b0001
SAMPLE = 0b0010
MBIST = 0b1000
BYPASS = 0b1111

# Ready expectation
READY_LOW = 0
READY_HIGH = 1
READY_ANY = 2
READY_BIST = 3

# Samples offered after a BIST start in traffic, of which the first are
# accepted before ref_ready falls
BIST_WINDOW = 64
BIST_OFFSETS = (0, 21, 24, 40)

# MBIST register bits above busy and done. The TAP may show a run's result
# in them while it still reads busy, so a poll judges them then only where
# the final value is zero.
RESULT_BITS = 0xFFFC

# ref_ready stays low on this many edges after the release of rst_n
RESET_READY_EDGES = 3

# Watchdog allowances in clk cycles
CLK_PER_TCK = 8
BIST_ALLOWANCE = 8000


def signed(rng, bits):
    return ec.to_signed(rng.getrandbits(bits), bits)


def reference_bits(x):
    return ((x[0] & 0x3FF) << 10) | (x[1] & 0x3FF)


def bypass_expect(value, length):
    return (value << 1) & ((1 << length) - 1)


# -----------------------------------------------------------------------------
# Data sources
# -----------------------------------------------------------------------------

class RandomSource:
    """Full-scale uncorrelated references and receive samples."""

    def __init__(self, seed):
        self.rng = random.Random(seed)

    def next(self):
        return ((signed(self.rng, 10), signed(self.rng, 10)),
                (signed(self.rng, 14), signed(self.rng, 14)))


class EchoSource:
    """Receive samples holding a linear echo and a compressive term of the references."""

    def __init__(self, seed, length=24, noise=6):
        self.rng = random.Random(seed)
        self.taps = []
        for index in range(length):
            scale = 9 - min(index // 3, 7)
            self.taps.append((signed(self.rng, scale), signed(self.rng, scale)))
        self.cubic = signed(self.rng, 6)
        self.noise = noise
        self.history = deque(maxlen=length)

    def next(self):
        total = (0, 0)
        for tap, x in zip(self.taps, self.history):
            total = ec.cadd(total, ec.cmul(tap, x))
        d = (total[0] >> 6, total[1] >> 6)
        if self.history:
            b3, _ = ec.basis(self.history[0])
            d = ec.cadd(d, ((b3[0] * self.cubic) >> 8, (b3[1] * self.cubic) >> 8))
        d = ec.cadd(d, (signed(self.rng, self.noise), signed(self.rng, self.noise)))
        d = (max(-8192, min(8191, d[0])), max(-8192, min(8191, d[1])))
        x = (signed(self.rng, 10), signed(self.rng, 10))
        self.history.appendleft(x)
        return x, d


class PatternSource:
    """Fixed references and receive samples from two functions of the index."""

    def __init__(self, reference, receive):
        self.reference = reference
        self.receive = receive
        self.index = 0

    def next(self):
        pair = (self.reference(self.index), self.receive(self.index))
        self.index += 1
        return pair


# -----------------------------------------------------------------------------
# Scenario
# -----------------------------------------------------------------------------

class North:
    def __init__(self, kind, channel, bits, hold=False, min_latency=1):
        self.kind = kind
        self.channel = channel
        self.bits = bits
        self.hold = hold
        self.min_latency = min_latency
        self.request = None


class Scenario:
    def __init__(self, name, title):
        self.name = name
        self.title = title
        self.north = {}
        self.west = {}
        self.optional = set()
        self.reset_low = set()
        self.ops = defaultdict(list)
        self.modes = {}
        self.end = 0
        self.tck_steps = 0
        self.blocking = 0
        self.model = None
        self.ready = []
        self.junk = True
        self.last_ready = {}
        self.reset(0, 10)
        self.modes[0] = READY_ANY
        self.modes[1] = READY_ANY

    def _touch(self, cycle):
        self.end = max(self.end, cycle + 1)

    # Port activity
    def _north(self, cycle, word):
        if cycle in self.north:
            raise ValueError("%s: north port already used at cycle %d" % (self.name, cycle))
        if cycle < 0:
            raise ValueError("%s: negative cycle" % self.name)
        self.north[cycle] = word
        self._touch(cycle)
        return word

    def free(self, cycle):
        while cycle in self.north:
            cycle += 1
        return cycle

    def ref(self, cycle, channel, x, hold=False):
        return self._north(cycle, North(0, channel, reference_bits(x), hold))

    def config(self, cycle, channel, bits):
        return self._north(cycle, North(1, channel, bits))

    def read(self, cycle, channel, index, slow=False):
        """slow: a READ of tap 250 or more on the edge of its channel's sample, which waits
        for that tap's update in the sweep, at least 58 cycles later."""
        if slow:
            assert index >= 250 and self.west.get(cycle, (None,))[0] == channel, "slow READ needs its sample"
        return self._north(cycle, North(1, channel, ec.read_word(index), min_latency=58 if slow else 1))

    def status(self, cycle, channel):
        return self._north(cycle, North(1, channel, ec.read_status_word()))

    def rx(self, cycle, channel, d, optional=False):
        """optional: offered while BIST may take ref_ready low, so it may be ignored."""
        if cycle in self.west:
            raise ValueError("%s: west port already used at cycle %d" % (self.name, cycle))
        self.west[cycle] = (channel, d)
        if optional:
            self.optional.add(cycle)
        self._touch(cycle)

    def reset(self, cycle, length):
        for offset in range(length):
            self.reset_low.add(cycle + offset)
        self._touch(cycle + length + RESET_READY_EDGES)

    def first_ready(self, cycle, length):
        """The first edge that can take a transfer after reset(cycle, length)."""
        return cycle + length + RESET_READY_EDGES

    def mode(self, start, stop, mode):
        for cycle in range(start, stop):
            self.modes[cycle] = mode
        self._touch(stop)

    # Timeline operations
    def op(self, cycle, code, mode=READY_HIGH, a=0, b=0, c=0):
        self.ops[cycle].append((code, mode, a, b, c))
        self._touch(cycle)

    def tap(self, cycle, kind, length=0, value=0, expect=0, check=False, steps=0, flags=0):
        a = (kind << 20) | (length & 0xFF) | (0x100 if check else 0) | flags
        self.op(cycle, OP_TAP, a=a, b=value, c=expect)
        self.tck_steps += steps

    def tap_reset(self, cycle):
        self.tap(cycle, TAP_RESET, steps=6)

    def tap_ir(self, cycle, code):
        self.tap(cycle, TAP_IR, value=code, steps=10)

    def tap_dr(self, cycle, length, value, expect=None):
        self.tap(cycle, TAP_DR, length, value, expect or 0, check=expect is not None, steps=length + 5)

    def tap_dr_pause(self, cycle, length, value):
        self.tap(cycle, TAP_DR_PAUSE, length, value, steps=length + 4)

    def tap_idle(self, cycle, tck_cycles):
        self.tap(cycle, TAP_IDLE, value=tck_cycles, steps=tck_cycles)

    def tap_trst(self, cycle, tck_cycles=4, rising=False):
        """rising: asserted just after a rising edge of tck instead of on a falling edge."""
        self.tap(cycle, TAP_TRST, value=tck_cycles, steps=tck_cycles + 4, flags=0x200 if rising else 0)

    def tap_poll(self, cycle, final, busy_value=0x0000, busy_mask=0xFFFF):
        busy_mask &= ~(final & RESULT_BITS)
        self.tap(cycle, TAP_POLL, value=(busy_mask << 16) | busy_value, expect=final, steps=40)

    def tap_sequence(self, cycle, steps):
        """steps: (tms, tdi, expected tdo or None), at most 32."""
        assert len(steps) <= 32
        tms = sum(step[0] << index for index, step in enumerate(steps))
        tdi = sum(step[1] << index for index, step in enumerate(steps))
        expect = sum((step[2] or 0) << index for index, step in enumerate(steps))
        mask = sum((step[2] is not None) << index for index, step in enumerate(steps))
        self.tap(cycle, TAP_SEQUENCE, len(steps), tms, tdi, steps=len(steps))
        if mask:
            self.tap(cycle, TAP_CHECK, value=expect, expect=mask)

    def tap_wait(self, cycle, mode=READY_HIGH):
        self.op(cycle, OP_TAP_WAIT, mode=mode)

    def bist_update(self, cycle):
        self.op(cycle, OP_BIST_UPDATE)
        self.tck_steps += 4

    def bist_start(self, cycle):
        """Update-DR of a parked start while the timeline goes on."""
        self.op(cycle, OP_BIST_START)
        self.tck_steps += 4

    def bist_timed(self, cycle, last_ready):
        """Update-DR of a parked start, timed by the bench so that `last_ready` is the
        last edge with ref_ready high. The bench idles the ports for up to a tck cycle
        at `cycle`, so that nothing between the two may block the timeline. The run is
        waited for on the next edge."""
        self.op(cycle, OP_BIST_ALIGN, c=last_ready - cycle)
        self.last_ready[cycle] = last_ready
        self.bist_wait(last_ready + 1, 0x0002)
        self.blocking += 2 * CLK_PER_TCK
        self.tck_steps += (last_ready - cycle) // CLK_PER_TCK + 8

    def request_burst(self, cycle, channel, bits):
        """A request word on every edge until the first of four outstanding answers is loaded."""
        word = (1 << 23) | (1 << 22) | (channel << 20) | (bits & 0xFFFFF)
        self.op(cycle, OP_REPEAT, a=word)
        self.blocking += ec.ANSWER_BOUND

    def bist_wait(self, cycle, final, busy_value=0x0001, busy_mask=0xFFFF, start_while_busy=False):
        a = 0x400 if start_while_busy else 0
        busy_mask &= ~(final & RESULT_BITS)
        self.op(cycle, OP_BIST_WAIT, a=a, b=(busy_mask << 16) | busy_value, c=final)
        self.blocking += BIST_ALLOWANCE

    def wait_answers(self, cycle):
        self.op(cycle, OP_WAIT_ANSWERS)
        self.blocking += 256

    def flags(self, cycle, bound=True, measure=False):
        self.op(cycle, OP_FLAGS, c=(1 if bound else 0) | (2 if measure else 0))

    # Traffic
    def stream(self, start, periods, sources, leads, phases=(0, 1, 2, 3), channels=(0, 1, 2, 3),
               skip_ref=(), skip_rx=(), first=0):
        for k in range(first, first + periods):
            for channel in channels:
                x, d = sources[channel].next()
                t = start + (k - first) * PERIOD + phases[channel]
                if (k, channel) not in skip_rx:
                    self.rx(t, channel, d)
                if (k, channel) not in skip_ref:
                    self.ref(t - leads[channel], channel, x)

    def configure(self, cycle, channels, linear, linear_step, residual, residual_step):
        for channel in channels:
            self.config(self.free(cycle), channel, ec.set_linear(linear, linear_step))
            self.config(self.free(cycle), channel, ec.set_residual(residual, residual_step))

    # Ready expectation from the resets and the overrides
    def _compute_ready(self):
        self.ready = []
        for cycle in range(self.end):
            released = range(cycle - RESET_READY_EDGES, cycle + 1)
            if any(earlier in self.reset_low for earlier in released):
                value = READY_LOW
            else:
                value = self.modes.get(cycle, READY_HIGH)
            if cycle in self.modes and self.modes[cycle] == READY_ANY:
                value = READY_ANY
            self.ready.append(value)

    # Held north words stay offered until ref_ready is high
    def _expand_holds(self):
        for cycle in sorted(self.north):
            word = self.north[cycle]
            if not word.hold or self.ready[cycle] == READY_HIGH:
                continue
            span = cycle + 1
            while self.ready[span] != READY_HIGH:
                span += 1
            for later in range(cycle + 1, span + 1):
                if later in self.north:
                    raise ValueError("%s: held word at %d meets cycle %d" % (self.name, cycle, later))
            for later in range(cycle + 1, span + 1):
                copy = North(word.kind, word.channel, word.bits)
                self.north[later] = copy
            self.north[cycle].hold = False

    # Model
    def simulate(self):
        self._compute_ready()
        self._expand_holds()
        model = ec.EchoCanceller()
        starting = False
        last_ready = None
        for cycle in range(self.end):
            for code, _, a, _, _ in self.ops.get(cycle, []):
                if code == OP_BIST_UPDATE:
                    model.bist(cycle)
                elif code == OP_BIST_START:
                    starting = True
                elif code == OP_BIST_ALIGN:
                    last_ready = self.last_ready[cycle]
                    if self.ready[last_ready] != READY_HIGH:
                        raise ValueError("%s: ref_ready is not high on the last ready edge %d"
                                         % (self.name, last_ready))
                    if any(later in self.ops for later in range(cycle + 1, last_ready + 1)):
                        raise ValueError("%s: the timeline blocks before the last ready edge %d"
                                         % (self.name, last_ready))
                    if last_ready not in self.north and last_ready not in self.west:
                        raise ValueError("%s: no transfer on the last ready edge %d" % (self.name, last_ready))
                elif code in (OP_BIST_WAIT, OP_TAP_WAIT) and starting:
                    # The run ends, or is aborted by trst_n before the TAP is idle
                    model.bist(cycle)
                    starting = False
                elif code == OP_WAIT_ANSWERS:
                    model.answers_drained()
                elif code == OP_REPEAT:
                    model.boundary(cycle, (a >> 20) & 3, a & 0xFFFFF)
            if cycle in self.reset_low and (cycle - 1) not in self.reset_low:
                model.reset(cycle)
            word = self.north.get(cycle)
            sample = self.west.get(cycle)
            ready = self.ready[cycle]
            optional = cycle in self.optional and word is None
            if cycle in self.optional and not (starting and ready == READY_BIST):
                raise ValueError("%s: optional sample at cycle %d outside a BIST start" % (self.name, cycle))
            if ready in (READY_ANY, READY_BIST) and (word or sample) and not optional:
                raise ValueError("%s: port activity at cycle %d while ref_ready is open" % (self.name, cycle))
            if ready != READY_HIGH and not optional:
                continue
            north = (word.kind, word.channel, word.bits) if word else None
            receive = sample
            if optional:
                status = model.status(sample[0])
            request = model.edge(cycle, north, receive, word.min_latency if word else 1)
            if word:
                word.request = request
            # Whether an optional sample is accepted must change nothing but its output
            if optional and (model.outputs[-1].kind == "underrun" or not model.outputs[-1].defined
                             or model.status(sample[0])[0] & 0xF != status[0] & 0xF):
                raise ValueError("%s: optional sample at cycle %d changes the status" % (self.name, cycle))

            # A timed BIST run starts after the transfers of its last ready edge
            if cycle == last_ready:
                model.bist(cycle)
                last_ready = None
        self.model = model
        return model

    # Files
    def emit(self, directory):
        model = self.model
        lines = []
        expectations = []
        for output in model.outputs:
            mask = 0xFFFFFFFF if output.defined else 0
            expectations.append((mask, 0, output.channel, output.value))
        for request in model.requests:
            if request.answered:
                mask = (request.mask[0] << 16) | request.mask[1]
                expectations.append((mask, 1, request.channel, request.value))

        idle_mode = None
        idle_reset = None
        idle_count = 0

        def flush():
            nonlocal idle_count
            if idle_count:
                lines.append(encode(OP_IDLE, idle_mode, idle_reset, c=idle_count))
            idle_count = 0

        for cycle in range(self.end):
            if cycle in self.ops:
                flush()
                for code, mode, a, b, c in self.ops[cycle]:
                    lines.append(encode(code, mode, 1, a=a, b=b, c=c))
            rst = 0 if cycle in self.reset_low else 1
            mode = self.ready[cycle]
            word = self.north.get(cycle)
            sample = self.west.get(cycle)
            if word or sample:
                flush()
                a = 0
                answer = 0
                if word:
                    a = (1 << 23) | (word.kind << 22) | (word.channel << 20) | (word.bits & 0xFFFFF)
                    if word.request is not None and word.request.answered:
                        answer = 1
                b = 0
                if sample:
                    channel, d = sample
                    b = (1 << 31) | (channel << 29) | ((d[0] & 0x3FFF) << 15) | ((d[1] & 0x3FFF) << 1)
                flags = (1 if cycle in self.optional else 0) | (2 if cycle in self.last_ready.values() else 0)
                lines.append(encode(OP_CYCLE, mode, rst, answer, a, b, flags))
            else:
                if idle_count and (mode != idle_mode or rst != idle_reset):
                    flush()
                idle_mode = mode
                idle_reset = rst
                idle_count += 1
        flush()
        lines.append(encode(OP_END, READY_HIGH, 1))

        watchdog = int((self.end + self.blocking + self.tck_steps * CLK_PER_TCK + 3 * ec.ANSWER_BOUND)
                       * 1.25) + 2000
        header = encode(OP_HEADER, READY_HIGH, 1, a=1 if self.junk else 0, b=watchdog, c=len(expectations))

        banner = ("// " + "=" * 76 + "\n"
                  "// %s : %s, generated by tests/gen_cases.py\n"
                  "// " + "=" * 76 + "\n")
        with open(os.path.join(directory, self.name + ".cmd"), "w") as handle:
            handle.write(banner % (self.name + ".cmd", "bench commands"))
            handle.write(header + "\n")
            for line in lines:
                handle.write(line + "\n")
        with open(os.path.join(directory, self.name + ".exp"), "w") as handle:
            handle.write(banner % (self.name + ".exp", "expected east words"))
            for mask, tag, channel, value in expectations:
                word = ((mask << 36) | (1 << 35) | (tag << 34) | (channel << 32)
                        | ((value[0] & 0xFFFF) << 16) | (value[1] & 0xFFFF))
                handle.write("%017x\n" % word)
        return len(lines), len(expectations), watchdog

    def statistics(self):
        model = self.model
        kinds = defaultdict(int)
        for output in model.outputs:
            kinds[output.kind if output.defined else "undefined"] += 1
        requests = model.requests
        resets = sum(1 for cycle in self.reset_low if cycle - 1 not in self.reset_low) - 1
        bists = sum(1 for ops in self.ops.values() for op in ops if op[0] in (OP_BIST_UPDATE, OP_BIST_START, OP_BIST_ALIGN))
        return ("paired %d, pass-through %d, underrun %d, undefined %d, answers %d, "
                "discarded %d, dropped %d, resets %d, BIST %d"
                % (kinds["paired"], kinds["through"], kinds["underrun"], kinds["undefined"],
                   sum(1 for r in requests if r.answered), sum(1 for r in requests if r.discarded),
                   sum(1 for r in requests if r.dropped), resets, bists))


def encode(op, mode, rst, answer=0, a=0, b=0, c=0):
    word = ((op << 92) | (mode << 90) | (rst << 89) | (answer << 88)
            | ((a & 0xFFFFFF) << 64) | ((b & 0xFFFFFFFF) << 32) | (c & 0xFFFFFFFF))
    return "%024x" % word


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

def workload():
    scenario = Scenario("workload", "all channels at full rate and full step")
    # Idle ports stay at zero, so that the activity of this run is that of the traffic
    scenario.junk = False
    scenario.configure(16, range(4), 1, 0, 1, 0)
    start = 2 * PERIOD

    # Every lane sweeps over a full history from sample 256 of a channel on,
    # and sign-off's power window takes the 40 periods from there
    periods = 256 + 40
    sources = [RandomSource(100 + channel) for channel in range(4)]
    scenario.stream(start, periods, sources, leads=(100, 100, 100, 100))
    scenario.flags(start + 2 * PERIOD - 16, measure=True)
    stop = start + periods * PERIOD
    scenario.flags(stop, measure=False)
    for channel in range(4):
        scenario.status(stop + 300 + channel, channel)
    dump(scenario, stop + 400)
    return scenario


def dump(scenario, cycle, channels=range(4)):
    """Every index of every channel, four requests at a time."""
    indices = list(range(288)) + [288, 300, 511]
    for channel in channels:
        for first in range(0, len(indices), 4):
            scenario.wait_answers(cycle)
            for index in indices[first:first + 4]:
                scenario.read(cycle, channel, index)
                cycle += 1
            cycle += 1
    return cycle


def reset_core():
    scenario = Scenario("reset_core", "rst_n alone in traffic")
    scenario.tap_reset(12)
    scenario.tap_ir(12, BYPASS)
    scenario.configure(16, range(4), 1, 1, 1, 2)
    base = 2 * PERIOD
    leads = (60, 120, 180, 0)

    def period(k):
        return base + k * PERIOD

    sources = [EchoSource(200 + channel) for channel in range(4)]

    # Adaptation with an overflow lag on channel 0
    scenario.stream(base, 13, sources, leads)
    scenario.ref(period(5) + 100, 0, (11, -11))
    scenario.ref(period(5) + 101, 0, (-7, 7))
    scenario.status(period(6) + 50, 0)

    # Reset A: channel 1 holds its reference across the reset and meets its sample at
    # the first ready edge, channel 0 is left with two queued references
    scenario.wait_answers(period(12) + 90)
    low_first = period(12) + 100
    low_last = period(13) - 3
    scenario.reset(low_first, low_last - low_first + 1)
    assert scenario.first_ready(low_first, low_last - low_first + 1) == period(13) + 1
    scenario.rx(period(12) + 150, 2, (1000, -1000))
    scenario.rx(low_last + 1, 3, (2000, 2000))
    scenario.rx(low_last + 2, 0, (-2000, 1500))
    for channel in range(4):
        x, d = sources[channel].next()
        t = period(12 + 1) + channel
        if channel == 0:
            scenario.rx(t, 0, d)
            scenario.ref(t + 2, 0, x)
        elif channel == 1:
            scenario.ref(period(12) + 137, 1, x, hold=True)
            scenario.rx(t, 1, d)
        elif channel == 2:
            scenario.ref(period(12) + 78, 2, x)
            scenario.rx(t, 2, d)
        else:
            scenario.ref(t, 3, x)
            scenario.rx(t, 3, d)
    scenario.configure(period(13) + 4, range(4), 1, 1, 1, 2)
    scenario.stream(period(14), 10, sources, leads, first=14, skip_ref={(22, 3)})

    # TAP kept its instruction through rst_n
    scenario.tap_dr(period(14), 8, 0xA5, bypass_expect(0xA5, 8))
    scenario.tap_ir(period(14), IDCODE_IR)
    scenario.tap_dr(period(14), 32, 0, IDCODE)

    # Status and taps after reset A
    for channel in range(4):
        scenario.status(period(15) + 40 + channel, channel)
    scenario.wait_answers(period(15) + 45)
    scenario.read(period(15) + 50, 0, 0)
    scenario.read(period(15) + 51, 1, 256)
    scenario.read(period(15) + 52, 2, 255)

    # Reset B: a pending read-back, an underrun and four samples in flight are cleared
    scenario.stream(period(24), 1, sources, leads, first=24)
    scenario.read(period(24) + 2, 2, 250, slow=True)
    scenario.reset(period(24) + 4, 8)
    ready = scenario.first_ready(period(24) + 4, 8)
    scenario.status(ready, 0)
    scenario.status(ready + 1, 3)
    scenario.stream(period(25), 4, sources, leads, first=25)
    scenario.wait_answers(period(28) + 10)
    scenario.read(period(28) + 20, 0, 0)
    scenario.read(period(28) + 21, 1, 256)
    scenario.status(period(28) + 22, 1)
    scenario.configure(period(28) + 30, range(4), 1, 0, 1, 0)
    scenario.stream(period(29), 4, sources, leads, first=29)
    scenario.wait_answers(period(33) + 10)
    for channel in range(4):
        scenario.status(period(33) + 20 + channel, channel)

    # After each reset, a READ of channel 1 that waits in every queue position
    # while channel 1's first enabled sweep runs and ends
    cycle = period(33) + 40
    for position in (1, 2, 3, 0):
        cycle = first_sweep_behind_read(scenario, cycle, position)
    return scenario


def first_sweep_behind_read(scenario, cycle, position):
    """rst_n, then a READ of channel 1's tap 0, which still reads as zero, in queue
    position `position` behind a READ of channel 0 that waits for back-to-back sweeps
    of channels 2, 3, 1 and 0. The sweep of channel 1 is its first enabled one and
    ends before the answer leaves, and its bank still holds the taps of before the
    reset. Full-scale traffic afterwards refills those taps."""
    sources = [RandomSource(cycle + channel) for channel in range(4)]
    scenario.wait_answers(cycle)
    scenario.reset(cycle, 4)
    start = cycle + 10
    scenario.configure(start, range(4), 1, 1, 1, 2)

    # Channels 0, 2 and 3 synchronized, channel 1 with one reference queued
    first = start + 30
    for channel in (0, 2, 3):
        x, d = sources[channel].next()
        scenario.ref(first - 10 + channel, channel, x)
        scenario.rx(first + channel, channel, d)
    x1, d1 = sources[1].next()
    scenario.ref(first - 9, 1, x1)

    # Requests that move the queue head
    scenario.wait_answers(first + 10)
    for index in range((position - 1) % 4):
        scenario.status(first + 20 + index, 0)
    scenario.wait_answers(first + 30)

    # Sweeps of channels 2 and 3 keep the tap port busy from before the READs
    t = first + 340
    for channel, offset in ((2, -40), (3, -39), (0, 3)):
        x, d = sources[channel].next()
        scenario.ref(t + offset - 5, channel, x)
        scenario.rx(t + offset, channel, d)
    scenario.read(t, 0, 255)
    scenario.read(t + 1, 1, 0)
    scenario.rx(t + 2, 1, d1)
    scenario.wait_answers(t + 400)

    # Full-scale traffic so that channel 1's taps are not zero at the next reset
    scenario.stream(t + 300, 2, sources, (100, 100, 100, 100))
    return t + 300 + 2 * PERIOD + 10


def tap_run():
    scenario = Scenario("tap", "trst_n alone in traffic and the TAP instructions")

    # First access after the power-on trst_n reads IDCODE without an instruction scan
    scenario.tap_dr(12, 32, 0, IDCODE)
    scenario.tap_ir(12, IDCODE_IR)
    scenario.tap_dr(12, 32, 0xFFFFFFFF, IDCODE)
    for code in (EXTEST, SAMPLE, BYPASS, 0b0101, 0b1110, 0b0011, 0b1001):
        scenario.tap_ir(12, code)
        scenario.tap_dr(12, 8, 0x5A ^ code, bypass_expect(0x5A ^ code, 8))
    scenario.tap_ir(12, MBIST)
    scenario.tap_dr(12, 16, 0, 0x0000)
    scenario.tap_ir(12, BYPASS)
    tap_paths(scenario, 12)

    scenario.configure(16, range(4), 1, 1, 1, 1)
    base = 2 * PERIOD
    leads = (90, 90, 90, 90)
    sources = [RandomSource(300 + channel) for channel in range(4)]
    scenario.stream(base, 10, sources, leads)

    # trst_n in traffic, then IDCODE at once
    scenario.tap_trst(base + 6 * PERIOD + 10, 3)
    scenario.tap_dr(base + 6 * PERIOD + 10, 32, 0, IDCODE)
    scenario.tap_ir(base + 6 * PERIOD + 10, MBIST)
    scenario.tap_dr(base + 6 * PERIOD + 10, 16, 0, 0x0000)
    scenario.wait_answers(base + 6 * PERIOD)
    for channel in range(4):
        scenario.status(base + 9 * PERIOD + 40 + channel, channel)

    # BIST aborted by trst_n: the channels restart, configuration and status stay
    start = base + 10 * PERIOD + 16
    scenario.wait_answers(start - 20)
    scenario.ref(start - 8, 2, (100, 100))
    scenario.ref(start - 7, 2, (101, 101))
    scenario.ref(start - 6, 2, (102, 102))
    scenario.tap_dr_pause(start, 16, 0x0001)
    scenario.tap_wait(start)
    scenario.bist_update(start + 1)
    scenario.mode(start + 1, start + 1001, READY_BIST)
    scenario.tap_trst(start + 1001, 3)
    scenario.tap_wait(start + 1001, READY_ANY)
    scenario.mode(start + 1001, start + 1065, READY_ANY)
    scenario.tap_ir(start + 1070, MBIST)
    scenario.tap_dr(start + 1070, 16, 0, 0x0000)
    for channel in range(4):
        scenario.status(start + 1080 + channel, channel)
    restart = start + 1100 + PERIOD
    scenario.stream(restart, 6, sources, leads, first=10, skip_ref={(10, 1)})
    scenario.wait_answers(restart + 5 * PERIOD)
    scenario.read(restart + 5 * PERIOD + 100, 0, 0)
    scenario.read(restart + 5 * PERIOD + 101, 1, 200)
    scenario.read(restart + 5 * PERIOD + 102, 2, 257)
    scenario.read(restart + 5 * PERIOD + 103, 3, 287)

    # trst_n half a tck cycle, one and one and a half after a start, while the
    # core stops its accesses, while the banks enter BIST and in the March;
    # traffic after the first two restarts
    quick = restart + 7 * PERIOD
    for run, gap in enumerate((0, 1, 2)):
        scenario.wait_answers(quick - 20)
        scenario.tap_ir(quick - 10, MBIST)
        scenario.tap_dr_pause(quick - 10, 16, 0x0001)
        scenario.tap_wait(quick - 10)
        start = quick
        scenario.bist_start(start)
        if gap == 2:
            scenario.tap_idle(start, 1)
        scenario.tap_trst(start, 3, rising=gap == 1)
        scenario.tap_wait(start, READY_ANY)
        scenario.mode(start, start + 40, READY_ANY)
        scenario.tap_ir(start + 50, MBIST)
        scenario.tap_dr(start + 50, 16, 0, 0x0000)
        if run < 2:
            scenario.stream(start + PERIOD, 3, sources, leads, first=16 + 3 * run)
            for channel in range(4):
                scenario.status(start + 4 * PERIOD + 10 + channel, channel)
            quick += 5 * PERIOD
        else:
            quick += PERIOD
    return scenario


def tap_paths(scenario, cycle):
    """Controller paths beyond plain scans, starting and ending in Run-Test/Idle."""
    # Instruction scan paused after two bits loads IDCODE over BYPASS
    code = IDCODE_IR
    steps = [(1, 0, None), (1, 0, None), (0, 0, None), (0, 0, None),
             (0, code & 1, 1), (1, (code >> 1) & 1, 0),
             (0, 0, None), (0, 0, None), (1, 0, None), (0, 0, None),
             (0, (code >> 2) & 1, 0), (1, (code >> 3) & 1, 0),
             (1, 0, None), (0, 0, None)]
    scenario.tap_sequence(cycle, steps)

    # IDCODE shifted in two halves around Pause-DR
    steps = [(1, 0, None), (0, 0, None), (0, 0, None)]
    steps += [(int(index == 15), 1, (IDCODE >> index) & 1) for index in range(16)]
    steps += [(0, 0, None), (0, 0, None)]
    scenario.tap_sequence(cycle, steps)
    steps = [(1, 0, None), (0, 0, None)]
    steps += [(int(index == 31), 0, (IDCODE >> index) & 1) for index in range(16, 32)]
    steps += [(1, 0, None), (0, 0, None)]
    scenario.tap_sequence(cycle, steps)

    # Capture straight to Exit1 and Update, then Update to Select-DR and a scan
    scenario.tap_ir(cycle, BYPASS)
    steps = [(1, 0, None), (0, 0, None), (1, 0, None), (1, 0, None),
             (1, 0, None), (0, 0, None), (0, 0, None)]
    steps += [(int(index == 7), (0xC3 >> index) & 1, (bypass_expect(0xC3, 8) >> index) & 1)
              for index in range(8)]
    steps += [(0, 0, None), (1, 0, None), (0, 0, None),
              (0, 1, 1), (0, 0, 1), (1, 1, 0), (1, 0, None), (0, 0, None)]
    scenario.tap_sequence(cycle, steps)

    # Capture-IR straight to Exit1-IR and Update-IR loads the captured 0001
    scenario.tap_ir(cycle, BYPASS)
    scenario.tap_sequence(cycle, [(1, 0, None), (1, 0, None), (0, 0, None), (1, 0, None),
                                  (1, 0, None), (0, 0, None)])
    scenario.tap_dr(cycle, 32, 0, IDCODE)

    # Test-Logic-Reset through Select-IR restores IDCODE
    scenario.tap_sequence(cycle, [(1, 0, None), (1, 0, None), (1, 0, None), (0, 0, None)])
    scenario.tap_dr(cycle, 32, 0, IDCODE)

    # Instruction register paused and resumed through Exit2-IR
    code = BYPASS
    steps = [(1, 0, None), (1, 0, None), (0, 0, None), (0, 0, None),
             (1, code & 1, 1), (0, 0, None), (1, 0, None), (0, 0, None),
             (0, (code >> 1) & 1, 0), (0, (code >> 2) & 1, 0), (1, (code >> 3) & 1, 0),
             (1, 0, None), (0, 0, None)]
    scenario.tap_sequence(cycle, steps)
    scenario.tap_dr(cycle, 8, 0x3C, bypass_expect(0x3C, 8))


def bist_run():
    scenario = Scenario("bist", "memory BIST through the TAP in traffic")
    scenario.tap_reset(12)
    scenario.tap_ir(12, MBIST)
    scenario.tap_dr(12, 16, 0, 0x0000)
    scenario.configure(16, range(4), 1, 2, 1, 1)
    base = 2 * PERIOD
    leads = (250, 250, 250, 250)
    sources = [EchoSource(400 + channel) for channel in range(4)]

    def period(k):
        return base + k * PERIOD

    # Traffic with an overflow on channel 1 that the status keeps through BIST
    scenario.stream(base, 8, sources, leads)
    scenario.ref(period(3) + 100, 1, (1, 2))
    scenario.ref(period(3) + 101, 1, (3, 4))
    scenario.tap_dr_pause(period(5), 16, 0x0001)
    scenario.tap_wait(period(5))

    # Start: the references for period 8 are queued and a read-back is pending
    for channel in range(4):
        x, _ = sources[channel].next()
        scenario.ref(period(8) + channel - leads[channel], channel, x)
    scenario.read(period(7) + 3, 3, 255, slow=True)
    scenario.bist_update(period(7) + 12)
    scenario.bist_wait(period(7) + 12, 0x0002, 0x0001, 0xFFFF, start_while_busy=True)

    # After BIST: configuration and status kept, channels restart
    after = period(7) + 40
    scenario.status(after, 1)
    scenario.read(after + 1, 0, 10)
    scenario.read(after + 2, 1, 260)
    resume = after + 300
    scenario.stream(resume, 6, sources, leads, first=9, skip_ref={(9, 0)})
    scenario.wait_answers(resume + 6 * PERIOD)
    for channel in range(4):
        scenario.status(resume + 6 * PERIOD + 10 + channel, channel)
    scenario.wait_answers(resume + 6 * PERIOD + 20)

    # Injected fail, started while done is still high from the passing run and
    # while receive samples of every channel arrive around the fall of ref_ready
    inject = resume + 6 * PERIOD + 30
    scenario.tap_dr(inject, 16, 0, 0x0002)
    scenario.tap_dr_pause(inject, 16, 0x0003)
    scenario.tap_wait(inject)
    start = inject + 1
    scenario.bist_start(start)
    scenario.mode(start, start + BIST_WINDOW, READY_BIST)
    for channel in range(4):
        x, d = sources[channel].next()
        t = start + BIST_OFFSETS[channel]
        scenario.ref(t - leads[channel], channel, x)
        scenario.rx(t, channel, d, optional=True)
    scenario.bist_wait(start + BIST_WINDOW, 0xFFDA, 0x0001, 0xFFFF)
    resume = inject + 330
    scenario.stream(resume, 4, sources, leads, first=15)

    # rst_n keeps the MBIST register
    scenario.wait_answers(resume + 4 * PERIOD)
    scenario.reset(resume + 4 * PERIOD + 10, 3)
    scenario.tap_dr(resume + 4 * PERIOD + 20, 16, 0, 0xFFDA)
    scenario.tap_wait(resume + 4 * PERIOD + 20)

    # Start over the failed run's register, which it clears, then an abort by
    # rst_n and a functional access at the first ready edge
    abort = resume + 4 * PERIOD + 40
    scenario.wait_answers(abort - 1)
    scenario.tap_ir(abort, MBIST)
    scenario.tap_dr_pause(abort, 16, 0x0001)
    scenario.tap_wait(abort)
    scenario.bist_update(abort + 1)
    scenario.mode(abort + 1, abort + 1001, READY_BIST)
    scenario.tap_dr(abort + 300, 16, 0, 0x0001)
    scenario.reset(abort + 1001, 1)
    ready = scenario.first_ready(abort + 1001, 1)
    x, d = sources[0].next()
    scenario.ref(ready, 0, x)
    scenario.rx(ready, 0, d)
    scenario.configure(ready + 1, range(4), 1, 0, 1, 0)
    scenario.tap_poll(ready + 1, 0x0006, busy_value=0x0001, busy_mask=0xFFFF)
    resume = ready + PERIOD + 20
    scenario.stream(resume, 26, sources, leads, first=20)
    scenario.wait_answers(resume + 26 * PERIOD)
    for channel in range(4):
        scenario.status(resume + 26 * PERIOD + 10 + channel, channel)
    scenario.tap_dr(resume + 26 * PERIOD + 10, 16, 0, 0x0006)

    # Transfers on the last edge with ref_ready high before a run
    cycle = resume + 26 * PERIOD + 40
    for case in (last_ready_read, last_ready_status, last_ready_underrun, last_ready_late):
        cycle = case(scenario, cycle, sources)
    return scenario


def park_start(scenario, cycle):
    """Answers drained and an MBIST start shifted in and parked in Pause-DR."""
    scenario.wait_answers(cycle)
    scenario.tap_dr_pause(cycle, 16, 0x0001)
    scenario.tap_wait(cycle)


def overflow_and_four_reads(scenario, cycle, sources):
    """Channel 3 overflows, readback_overflow is cleared, channel 0 is synchronized
    and four READs of channel 0 wait for the sweep of its next sample. Returns the
    edge of that sample."""
    for index in range(3):
        scenario.ref(cycle + 10 + index, 3, (50 * index - 60, 40 - 30 * index))
    scenario.status(cycle + 14, 0)
    scenario.wait_answers(cycle + 15)
    x, d = sources[0].next()
    scenario.ref(cycle + 20, 0, x)
    scenario.rx(cycle + 30, 0, d)
    sample = cycle + 30 + PERIOD
    x, d = sources[0].next()
    scenario.ref(sample - 40, 0, x)
    scenario.rx(sample, 0, d)
    scenario.read(sample, 0, 255, slow=True)
    for offset, index in ((1, 254), (2, 0), (3, 287)):
        scenario.read(sample + offset, 0, index)
    return sample


def last_ready_read(scenario, cycle, sources):
    """A READ on the last ready edge with four outstanding is discarded and sets
    readback_overflow, which the status after the run keeps beside channel 3's
    ref_overflow."""
    park_start(scenario, cycle)
    sample = overflow_and_four_reads(scenario, cycle, sources)
    last = sample + 8
    scenario.bist_timed(sample - 60, last)
    scenario.read(last, 0, 300)
    scenario.status(last + 20, 3)
    return last + 30


def last_ready_status(scenario, cycle, sources):
    """A READ_STATUS of channel 3 on the last ready edge with four outstanding is
    discarded, so it clears nothing and sets readback_overflow."""
    park_start(scenario, cycle)
    sample = overflow_and_four_reads(scenario, cycle, sources)
    last = sample + 8
    scenario.bist_timed(sample - 60, last)
    scenario.status(last, 3)
    scenario.status(last + 20, 3)
    return last + 30


def last_ready_underrun(scenario, cycle, sources):
    """A receive sample of synchronized channel 0 with an empty queue on the last
    ready edge is an underrun. Its cancelled sample leaves with the estimate from
    three pairings a period apart, and ref_underrun is kept through the run."""
    park_start(scenario, cycle)
    scenario.status(cycle + 5, 0)
    scenario.wait_answers(cycle + 6)
    first = cycle + 60
    for k in range(3):
        x, d = sources[0].next()
        scenario.ref(first + k * PERIOD - 40, 0, x)
        scenario.rx(first + k * PERIOD, 0, d)
    last = first + 3 * PERIOD
    _, d = sources[0].next()
    scenario.bist_timed(last - 60, last)
    scenario.rx(last, 0, d)
    scenario.status(last + 20, 0)
    return last + 30


def last_ready_late(scenario, cycle, sources):
    """Channel 1 breaks rule R2 with samples 63 and 1 cycles before the last ready
    edge and one on it. The sample on that edge meets the sweep of the sample two
    before it unfinished and sets estimate_late, which the run keeps."""
    park_start(scenario, cycle)
    scenario.status(cycle + 5, 1)
    scenario.wait_answers(cycle + 6)
    x, d = sources[1].next()
    scenario.ref(cycle + 20, 1, x)
    scenario.rx(cycle + 30, 1, d)
    first = cycle + 30 + PERIOD
    last = first + 63
    scenario.bist_timed(first - 60, last)
    for t, lead in ((first, 40), (last - 1, 20), (last, 10)):
        x, d = sources[1].next()
        scenario.ref(t - lead, 1, x)
        scenario.rx(t, 1, d)
    scenario.status(last + 20, 1)
    return last + 30


def config_run():
    scenario = Scenario("config", "settings and read-back under two traffic patterns")
    scenario.tap_reset(12)

    def channel_script(seed):
        """Channel 1 events in stream order: (kind, payload)."""
        source = EchoSource(seed)
        pairs = [source.next() for _ in range(18)]
        x = [pair[0] for pair in pairs]
        d = [pair[1] for pair in pairs]
        events = [("cfg", ec.set_linear(1, 3)), ("cfg", ec.set_residual(1, 4))]
        for k in range(18):
            if k == 1:
                events += [("ref", x[k]), ("cfg", ec.set_linear(1, 0)), ("rx", d[k])]
            elif k == 2:
                events += [("ref", x[k]), ("rx_read", (d[k], 0))]
            elif k == 3:
                events += [("cfg", ec.set_residual(0, 2)), ("ref", x[k]), ("rx", d[k]), ("read", 256)]
            elif k == 4:
                events += [("ref", x[k]), ("cfg", ec.set_residual(1, 1)), ("rx", d[k])]
            elif k == 5:
                events += [("ref", x[k]), ("rx_read", (d[k], 256 + 14))]
            elif k == 6:
                events += [("cfg", ec.config_bits(0, 0x7FFF)), ("cfg", ec.config_bits(5, 0x4C00)),
                           ("cfg", ec.config_bits(15, 0xFFFF)), ("ref", x[k]), ("rx", d[k]), ("status", None)]
            elif k == 7:
                events += [("ref", x[k]), ("rx", d[k]), ("cfg", ec.set_linear(1, 7))]
            elif k == 8:
                # x[9] is queued before d[8], so the setting after it waits for x[10]
                events += [("ref", x[k]), ("ref", x[k + 1]), ("cfg", ec.set_linear(1, 1)), ("rx", d[k])]
            elif k == 9:
                events += [("rx", d[k])]
            elif k == 11:
                events += [("ref", x[k]), ("cfg", ec.set_residual(1, 0)), ("rx_cfg", (d[k], ec.set_linear(1, 2)))]
            elif k == 14:
                events += [("ref", x[k]), ("rx", d[k]), ("read", 255), ("read", 256 + 16 + 14)]
            elif k == 17:
                events += [("ref", x[k]), ("rx", d[k]), ("read", 128), ("status", None)]
            else:
                events += [("ref", x[k]), ("rx", d[k])]
        return events

    def place(first_rx, rx_period, others):
        """Channel 1 on its own slots; other channels from (channel, phase, lead, source)."""
        start = first_rx - 200
        for channel, phase, lead, source, periods in others:
            scenario.stream(first_rx - 1 + phase, periods, {channel: source}, {channel: lead},
                      phases={channel: 0}, channels=(channel,))
        events = channel_script(500)
        rx_index = 0
        cursor = start
        for kind, payload in events:
            if kind in ("rx", "rx_read", "rx_cfg"):
                t = first_rx + rx_index * rx_period
                assert t > cursor
                d = payload[0] if kind != "rx" else payload
                scenario.rx(t, 1, d)
                if kind == "rx_read":
                    scenario.read(t, 1, payload[1])
                elif kind == "rx_cfg":
                    scenario.config(t, 1, payload[1])
                rx_index += 1
                cursor = t + 3
                continue
            t = scenario.free(cursor)
            if kind == "ref":
                scenario.ref(t, 1, payload)
            elif kind == "cfg":
                scenario.config(t, 1, payload)
            elif kind == "read":
                scenario.read(t, 1, payload)
            elif kind == "status":
                scenario.status(t, 1)
            cursor = t + 1
        return first_rx + rx_index * rx_period

    # Pattern A: all channels on consecutive cycles
    base = 2 * PERIOD
    scenario.configure(16, (0, 2, 3), 1, 0, 1, 1)
    others = [(0, 0, 40, RandomSource(510), 18), (2, 2, 130, RandomSource(512), 18),
              (3, 3, 170, RandomSource(513), 18)]
    end_a = place(base + 1, PERIOD, others)
    scenario.wait_answers(end_a + 100)
    scenario.reset(end_a + 110, 5)
    scenario.split = end_a + 110

    # Pattern B: channel 0 silent, the others on other phases and leads
    base = end_a + 300
    scenario.configure(base - 150, (2, 3), 1, 2, 0, 15)
    others = [(2, 63, 60, RandomSource(522), 18), (3, 143, 0, RandomSource(523), 18)]
    place(base + 37, PERIOD, others)
    scenario.check = check_patterns
    return scenario


def check_patterns(scenario):
    """Channel 1 must see the same results under both traffic patterns."""
    halves = []
    for first, last in ((0, scenario.split), (scenario.split, scenario.end)):
        outputs = [o.value for o in scenario.model.outputs if o.channel == 1 and first <= o.cycle < last]
        answers = [r.value for r in scenario.model.requests
                   if r.channel == 1 and r.answered and first <= r.cycle < last]
        halves.append((outputs, answers))
    if halves[0] != halves[1]:
        raise AssertionError("config: channel 1 differs between the two traffic patterns")
    if len(halves[0][0]) != 18 or len(halves[0][1]) != 8:
        raise AssertionError("config: channel 1 has %d outputs and %d answers"
                             % (len(halves[0][0]), len(halves[0][1])))


def readback_run():
    scenario = Scenario("readback", "read-back in traffic, request limit, full dumps")
    scenario.tap_reset(12)
    steps = [(2, 1), (3, 2), (1, 0), (4, 3)]
    for channel, (linear_step, residual_step) in enumerate(steps):
        scenario.config(16 + 2 * channel, channel, ec.set_linear(1, linear_step))
        scenario.config(17 + 2 * channel, channel, ec.set_residual(1, residual_step))
    base = 2 * PERIOD
    leads = (100, 100, 100, 100)
    sources = [EchoSource(600 + channel) for channel in range(4)]

    def period(k):
        return base + k * PERIOD

    scenario.stream(base, 30, sources, leads, skip_ref={(20, 3)})

    # Bursts at the full rate
    scenario.read(period(8) + 20, 0, 255)
    scenario.read(period(8) + 21, 1, 256 + 14)
    scenario.read(period(8) + 22, 2, 256 + 16 + 14)
    scenario.read(period(8) + 23, 3, 256 + 15)
    scenario.read(period(17) + 1, 1, 128)
    scenario.read(period(17) + 2, 2, 256 + 16 + 15)
    scenario.read(period(17) + 3, 0, 0)
    scenario.read(period(17) + 4, 3, 64)

    # READs of channel 1's last coefficient while its sweep runs and the sweep
    # of channel 0 before it ends, one in each queue position
    for k in range(18, 22):
        offset = 70 + 4 * (k - 18)
        scenario.wait_answers(period(k) - 40)
        scenario.read(period(k) + offset, 1, 287)

    # Four outstanding, then a READ_STATUS of channel 3 (underrun in period 20)
    # on every edge: those before the edge after the first answer's load are
    # discarded and clear nothing, the one on that edge is admitted
    scenario.wait_answers(period(22) - 20)
    scenario.read(period(22) + 1, 1, 255, slow=True)
    scenario.read(period(22) + 2, 2, 100)
    scenario.read(period(22) + 3, 3, 256 + 16 + 3)
    scenario.read(period(22) + 4, 0, 40)
    scenario.request_burst(period(22) + 5, 3, ec.read_status_word())
    scenario.wait_answers(period(22) + 6)

    # Four outstanding and a fifth, while references keep flowing
    scenario.read(period(26) + 3, 3, 255, slow=True)
    scenario.read(period(26) + 4, 0, 63)
    scenario.read(period(26) + 5, 1, 191)
    scenario.read(period(26) + 6, 2, 192)
    scenario.read(period(26) + 7, 0, 1)
    scenario.wait_answers(period(30) + 50)
    scenario.status(period(30) + 60, 2)
    scenario.status(period(30) + 61, 2)

    # Bursts swept over every phase of the sample slots, so that some answer
    # is ready in the cycle of a cancelled sample for any answer latency
    sweep = period(31)
    scenario.stream(sweep, 33, sources, leads, first=30)
    for k in range(32):
        offset = (8 * k + 3) % PERIOD
        cycle = sweep + k * PERIOD + offset
        scenario.wait_answers(cycle)
        for index in range(4):
            scenario.read(scenario.free(cycle + index), index, (37 * k + 61 * index) % 288)
    return scenario


def violations_run():
    scenario = Scenario("violations", "rules R1 to R3 broken, stopped streams, long leads")
    scenario.tap_reset(12)
    scenario.configure(16, range(4), 1, 2, 1, 2)
    base = 2 * PERIOD
    sources = [EchoSource(700 + channel) for channel in range(4)]

    def period(k):
        return base + k * PERIOD

    # References well before the first receive samples
    scenario.stream(base, 8, sources, (100, 100, 100, 100), skip_rx={(k, c) for k in range(8) for c in range(4)})
    scenario.stream(period(8), 2, sources, (100, 100, 100, 100), first=8)
    scenario.status(period(9) + 50, 0)
    scenario.status(period(9) + 51, 2)

    # Long leads on channels 1 and 2, the same edge on channel 3, all loaded;
    # channel 2 stops after period 32 and the others go on at the full rate
    leads = (60, 509, 512, 0)
    last_ref = {1: period(8) + 157, 2: period(8) + 158}
    for k in range(10, 42):
        for channel in range(4):
            x, d = sources[channel].next()
            t = period(k) + channel
            if channel == 2 and k > 32:
                continue
            stopped = channel == 2 and 23 <= k <= 26
            if not stopped:
                scenario.rx(t, channel, d)
            if channel == 0 and k == 18:
                continue
            if channel == 3 and k == 19:
                scenario.ref(t + 1, 3, x)
                continue
            ref_cycle = t - leads[channel]
            if channel in last_ref:
                ref_cycle = scenario.free(max(ref_cycle, last_ref[channel] + 1))
                last_ref[channel] = ref_cycle
            scenario.ref(ref_cycle, channel, x)

    # Underrun with a status request on the same edge, then the next status
    scenario.status(period(18), 0)
    scenario.status(period(19) + 50, 0)
    scenario.status(period(20) + 50, 3)

    # Overflow on channel 1 under load
    scenario.ref(period(21) + 50, 1, (7, 7))
    scenario.ref(period(21) + 51, 1, (-7, -7))
    scenario.status(period(22) + 60, 1)
    scenario.status(period(28) + 60, 2)
    scenario.status(period(32) + 60, 2)

    # R2 broken on channel 2 while the others run at the full rate: three
    # samples on consecutive edges, a flood of 200, then samples 100 apart
    late = period(34) + 100
    scenario.flags(late - 10, bound=False)
    broken = [late + offset for offset in range(3)]
    broken += [period(35) + 8 + offset for offset in range(200)]
    broken += [period(37) + 60, period(37) + 160, period(38) + 60]
    for t in broken:
        x, d = sources[2].next()
        if t not in scenario.north:
            scenario.ref(t, 2, x)
        scenario.rx(t, 2, d)
    scenario.wait_answers(period(38) + 70)
    for channel in range(4):
        scenario.status(period(38) + 80 + channel, channel)
    scenario.wait_answers(period(38) + 90)
    for index, channel in enumerate((0, 1, 3, 2)):
        scenario.read(period(39) + 60 + index, channel, (0, 255, 256, 1)[index])
    scenario.wait_answers(period(39) + 70)
    scenario.read(period(40) + 60, 3, 287)
    scenario.read(period(40) + 61, 1, 64)
    scenario.wait_answers(period(41) + 10)
    for channel in range(4):
        scenario.status(period(41) + 20 + channel, channel)
    scenario.wait_answers(period(41) + 30)
    scenario.reset(period(41) + 40, 6)
    scenario.flags(period(41) + 50, bound=True)

    # Recovery after the reset
    again = period(41) + 240
    scenario.configure(again - 100, range(4), 1, 1, 1, 1)
    scenario.stream(again, 5, sources, (70, 70, 70, 70), first=40)
    scenario.wait_answers(again + 5 * PERIOD)
    for channel in range(4):
        scenario.status(again + 5 * PERIOD + 10 + channel, channel)

    # R2 broken on channel 0 while channels 1 and 2 go on. The flood spans two
    # of their samples, so that their pairings meet channel 0's basis requests.
    more = again + 5 * PERIOD
    scenario.stream(more, 4, sources, (70, 70, 70, 70), channels=(1, 2), first=45)
    late = more + 100
    scenario.flags(late - 10, bound=False)
    for t in range(late, late + 600):
        x, d = sources[0].next()
        if t not in scenario.north:
            scenario.ref(t, 0, x)
        if t not in scenario.west:
            scenario.rx(t, 0, d)
    scenario.wait_answers(more + 4 * PERIOD + 10)
    for channel in range(4):
        scenario.status(more + 4 * PERIOD + 20 + channel, channel)
    scenario.wait_answers(more + 4 * PERIOD + 30)
    for index, channel in enumerate((1, 2, 1)):
        scenario.read(more + 4 * PERIOD + 40 + index, channel, (0, 256, 255)[index])

    # R2 broken on channel 0 while channels 1, 2 and 3 all run at the full
    # rate, with the flood start stepped over one period
    cycle = more + 4 * PERIOD + 60
    for start in range(0, PERIOD, 8):
        cycle = full_rate_flood(scenario, cycle, start, sources)
    return scenario


def full_rate_flood(scenario, cycle, start, sources):
    """rst_n, then all channels on consecutive cycles for two periods, then a flood
    of channel 0 from `start` cycles into the third period. The flood is longer than
    a period, so that every other channel has a sample inside it."""
    length = 300
    scenario.wait_answers(cycle)
    scenario.reset(cycle, 4)
    scenario.flags(cycle + 8, bound=True)
    scenario.configure(cycle + 10, range(4), 1, 2, 1, 2)
    base = cycle + 150
    leads = (100, 100, 100, 100)
    scenario.stream(base, 2, sources, leads)

    # Flood while the others go on for two periods after it
    flood = base + 2 * PERIOD + start
    scenario.flags(flood - 10, bound=False)
    periods = (start + length) // PERIOD + 3
    scenario.stream(base + 2 * PERIOD, periods, sources, leads, channels=(1, 2, 3))
    for t in range(flood, flood + length):
        x, d = sources[0].next()
        if t not in scenario.north:
            scenario.ref(t, 0, x)
        if t not in scenario.west:
            scenario.rx(t, 0, d)

    # Status of every channel, estimate_late of channel 0 aside
    stop = base + (2 + periods) * PERIOD
    scenario.wait_answers(stop)
    for channel in range(4):
        scenario.status(stop + 10 + channel, channel)
    return stop + 20


def enables_run():
    scenario = Scenario("enables", "stage enables apart and restarted")
    scenario.tap_reset(12)
    steps = [(3, 1), (5, 0), (0, 3), (9, 15)]
    for channel, (linear_step, _) in enumerate(steps):
        scenario.config(16 + channel, channel, ec.set_linear(1, linear_step))
    base = 2 * PERIOD
    sources = [EchoSource(800 + channel) for channel in range(4)]

    def period(k):
        return base + k * PERIOD

    # From period 2 on, each reference arrives on the edge of the previous
    # sample of its channel, which takes the one queued before
    scenario.stream(base, 1, sources, (100, 100, 100, 100))
    scenario.stream(period(1), 1, sources, (156, 156, 156, 156), first=1)
    scenario.stream(period(2), 38, sources, (256, 256, 256, 256), first=2)

    # Linear stage alone, then the residual stage joins from zero
    scenario.read(period(18) + 20, 0, 0)
    scenario.read(period(18) + 21, 0, 1)
    scenario.read(period(18) + 22, 0, 256)
    scenario.read(period(18) + 23, 1, 5)
    for channel, (_, residual_step) in enumerate(steps):
        scenario.config(period(20) + 20 + channel, channel, ec.set_residual(1, residual_step))
    scenario.wait_answers(period(21))
    scenario.read(period(21) + 20, 0, 256)
    scenario.read(period(21) + 21, 0, 0)
    scenario.read(period(21) + 22, 1, 272)
    scenario.wait_answers(period(22))
    scenario.read(period(22) + 20, 0, 256)
    scenario.read(period(22) + 21, 0, 0)
    scenario.read(period(22) + 22, 2, 271)
    scenario.read(period(22) + 23, 3, 287)

    # Linear stage of channel 1 off and on, residual stage of channel 2 off and on
    scenario.config(period(28) + 20, 1, ec.set_linear(0, 5))
    scenario.config(period(31) + 20, 1, ec.set_linear(1, 5))
    scenario.config(period(30) + 20, 2, ec.set_residual(0, 3))
    scenario.config(period(33) + 20, 2, ec.set_residual(1, 3))
    scenario.read(period(31) + 30, 1, 0)
    scenario.read(period(31) + 31, 1, 256)
    scenario.read(period(33) + 30, 2, 256)
    scenario.read(period(33) + 31, 2, 0)
    scenario.wait_answers(period(34))
    scenario.read(period(34) + 30, 1, 0)
    scenario.read(period(34) + 31, 2, 256)
    scenario.read(period(34) + 32, 1, 256)
    scenario.read(period(34) + 33, 3, 255)
    return scenario


def endurance_run():
    scenario = Scenario("endurance", "one channel sustained over 530 samples")
    scenario.tap_reset(12)
    scenario.configure(16, range(4), 1, 4, 1, 4)
    base = 2 * PERIOD
    periods = 530
    sources = [EchoSource(1100 + channel) for channel in range(4)]

    # Every estimate sums the full history, however long the channel has run
    scenario.stream(base, periods, sources, (100, 100, 100, 100), channels=(1,))
    stop = base + periods * PERIOD
    scenario.status(stop + 20, 1)
    for index, tap in enumerate((0, 255, 287)):
        scenario.read(stop + 21 + index, 1, tap)
    return scenario


def saturation_run():
    scenario = Scenario("saturation", "full-scale saturation of outputs and taps")
    scenario.tap_reset(12)
    scenario.configure(16, range(4), 1, 0, 1, 0)
    base = 2 * PERIOD
    leads = (100, 100, 100, 100)
    sources = [
        PatternSource(lambda k: (511, 511), lambda k: (8191, 8191) if k < 12 else (-8192, -8192)),
        PatternSource(lambda k: (-512, -512), lambda k: (-8192, 8191) if (k // 6) % 2 else (8191, -8192)),
        RandomSource(923),
        RandomSource(931),
    ]

    def period(k):
        return base + k * PERIOD

    # All channels on consecutive cycles, then channels 2 and 3 alone half a
    # period apart, so that each sweep runs alone once lane 1 holds references
    scenario.stream(base, 60, sources, leads)
    scenario.stream(period(61), 100, sources, leads, phases={2: 0, 3: 128}, channels=(2, 3), first=61)
    scenario.read(period(10) + 20, 0, 0)
    scenario.read(period(10) + 21, 0, 255)
    scenario.read(period(10) + 22, 1, 256)
    scenario.read(period(10) + 23, 1, 272)
    scenario.wait_answers(period(20))
    scenario.read(period(20) + 20, 0, 0)
    scenario.read(period(20) + 21, 3, 0)
    scenario.read(period(20) + 22, 3, 1)
    scenario.read(period(20) + 23, 1, 271)
    scenario.wait_answers(period(60))
    scenario.read(period(60) + 20, 0, 100)
    scenario.read(period(60) + 21, 2, 0)
    scenario.read(period(60) + 22, 3, 2)
    scenario.read(period(60) + 23, 1, 287)

    # READs of the last taps and coefficients that a sweep running alone
    # updates, on the edge of the sample and early in its sweep
    last = (287, 255, 191, 127, 63, 271, 286, 254)
    for k in range(70, 78):
        scenario.wait_answers(period(k) - 40)
        scenario.read(period(k), 2, last[k - 70])
        scenario.read(scenario.free(period(k) + 128 + 4 * (k - 70)), 3, last[(k - 69) % 8])
    dump(scenario, period(161) + 40, channels=(2, 3))
    scenario.check = check_saturation
    return scenario


def check_saturation(scenario):
    """Outputs reach both rails in both parts, and read-back shows saturated taps."""
    values = [part for output in scenario.model.outputs for part in output.value]
    rails = {32767, -32768}
    if not rails <= set(values):
        raise AssertionError("saturation: outputs miss a rail")
    parts_i = {output.value[0] for output in scenario.model.outputs}
    parts_q = {output.value[1] for output in scenario.model.outputs}
    if not (rails <= parts_i and rails <= parts_q):
        raise AssertionError("saturation: a part misses a rail")
    answers = [part for request in scenario.model.requests for part in request.value]
    if not rails <= set(answers):
        raise AssertionError("saturation: read-back shows no tap on both rails")


def random_run(name, seed, segments):
    scenario = Scenario(name, "constrained-random traffic, settings and requests")
    rng = random.Random(seed)
    scenario.tap_reset(12)
    cycle = 2 * PERIOD
    last_ref = {channel: 0 for channel in range(4)}
    sources = [EchoSource(seed * 10 + channel) if channel % 2 else RandomSource(seed * 10 + channel)
               for channel in range(4)]
    for segment in range(segments):
        periods = rng.randint(4, 9)
        active = [channel for channel in range(4) if rng.random() < 0.85] or [0]
        phases = dict(zip(range(4), rng.sample(range(PERIOD), 4)))
        leads = {channel: rng.choice([0, 0, 1, 40, 130, 255, 256, 300, 509, 511, 512]) for channel in range(4)}

        # Settings at the start of the segment
        for channel in range(4):
            if rng.random() < 0.6:
                scenario.config(scenario.free(cycle), channel, ec.set_linear(int(rng.random() < 0.8), rng.randrange(16)))
            if rng.random() < 0.6:
                scenario.config(scenario.free(cycle), channel, ec.set_residual(int(rng.random() < 0.7), rng.randrange(16)))
            if rng.random() < 0.1:
                scenario.config(scenario.free(cycle), channel, ec.config_bits(rng.choice([0, 5, 9, 15]), rng.getrandbits(16)))
        base = cycle + PERIOD

        for k in range(periods):
            for channel in active:
                x, d = sources[channel].next()
                t = base + k * PERIOD + phases[channel]
                if rng.random() > 0.03:
                    scenario.rx(t, channel, d)
                if rng.random() < 0.04:
                    continue
                want = max(t - leads[channel], last_ref[channel] + 1)
                ref_cycle = scenario.free(want)
                last_ref[channel] = ref_cycle
                scenario.ref(ref_cycle, channel, x)
                if rng.random() < 0.04:
                    extra = scenario.free(ref_cycle + rng.randint(1, 200))
                    scenario.ref(extra, channel, (signed(rng, 10), signed(rng, 10)))
                    last_ref[channel] = max(last_ref[channel], extra)

            # A burst of requests, some on the edge of a receive sample
            if rng.random() < 0.5:
                at = base + k * PERIOD + rng.randrange(PERIOD)
                scenario.wait_answers(at)
                for _ in range(rng.randint(1, 4)):
                    channel = rng.randrange(4)
                    edge = base + k * PERIOD + phases[channel]
                    same_edge = rng.random() < 0.3 and edge >= at and edge not in scenario.north
                    at = edge if same_edge else scenario.free(at)
                    if rng.random() < 0.2 and not same_edge:
                        scenario.status(at, channel)
                    else:
                        scenario.read(at, channel, rng.choice([rng.randrange(288), rng.randrange(512), 255, 270, 286]))
                    at += 1

        cycle = base + periods * PERIOD + PERIOD
        scenario.wait_answers(cycle)
        if rng.random() < 0.35:
            # rst_n with a reference held across it
            low = rng.randint(1, 20)
            holder = rng.randrange(4)
            scenario.ref(cycle + 6, holder, (signed(rng, 10), signed(rng, 10)), hold=True)
            scenario.reset(cycle + 5, low)
            last_ref[holder] = scenario.first_ready(cycle + 5, low)
            cycle = last_ref[holder] + 1
            if rng.random() < 0.5:
                x, d = sources[holder].next()
                scenario.rx(cycle - 1, holder, d)
            cycle += PERIOD
        for channel in range(4):
            last_ref[channel] = max(last_ref[channel], cycle)
        cycle += 8
    scenario.wait_answers(cycle)
    for channel in range(4):
        scenario.status(cycle + 10 + channel, channel)
    return scenario


def build_all():
    return [workload(), reset_core(), tap_run(), bist_run(), config_run(), readback_run(),
            violations_run(), enables_run(), endurance_run(), saturation_run(),
            random_run("random_a", 11, 12), random_run("random_b", 12, 12)]


def main():
    parser = argparse.ArgumentParser(description="Write the bench commands and expectations.")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--stats", action="store_true", help="print what each run exercises")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for scenario in build_all():
        if arguments.only and scenario.name not in arguments.only:
            continue
        scenario.simulate()
        if hasattr(scenario, "check"):
            scenario.check(scenario)
        lines, words, watchdog = scenario.emit(arguments.out)
        print("%-12s %6d cycles %5d commands %6d expected words, watchdog %d"
              % (scenario.name, scenario.end, lines, words, watchdog))
        if arguments.stats:
            print("             %s: %s" % (scenario.title, scenario.statistics()))


if __name__ == "__main__":
    main()
