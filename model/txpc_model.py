import math
from collections import deque
from dataclasses import dataclass

import fir_design

# FORMATS
FIR_TAPS = 15
FIR_COEFFICIENTS = fir_design.design(FIR_TAPS)
FIR_SCALE_BITS = 14

DELAY_BITS = 80
FREQUENCY_BITS = 64
RECIPROCAL_96 = 174763
CORDIC_START = 159148
CORDIC_ANGLES = [round(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << 20)) for i in range(16)]

# REGISTERS
ID_VALUE = 0x54585043
REVISION_VALUE = 0x0101  # major 1, minor 1
ID_ADDRESS = 0x000
BRIDGE_ADDRESS = 0x004
REVISION_ADDRESS = 0x008
STATUS_ADDRESS = 0x010
SLOT_ADDRESS = 0x014
SLOT_TIME_ADDRESS = 0x018
COEF_FIRST = 0x400
COEF_LAST = 0x7FC

DELAY_JUMP = 1 << 0
NO_MATCH = 1 << 1
SATURATED = 1 << 2
STROBE_LOST = 1 << 3

ENABLE = 1 << 0
PHASE_RESET = 1 << 1

SETS = 16
WORDS = 8
INPUT_CAPACITY = 2048 + 16


class CaseHazard(Exception):
    """Raised where the outcome at the ports would depend on timing or unknown state."""


# ARITHMETIC
def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value):
    return max(-32768, min(32767, value))


def signed_difference16(a, b):
    return wrap(a - b, 16)


def split_sample(word):
    return wrap(word, 16), wrap(word >> 16, 16)


def join_sample(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def fir_rail(history):
    total = sum(h * x for h, x in zip(FIR_COEFFICIENTS, history))
    return saturate((total + (1 << (FIR_SCALE_BITS - 1))) >> FIR_SCALE_BITS)


def delay_parts(a0):
    quantized = a0 >> 52
    target = (quantized + 0xFFFF) >> 16
    mu = (target << 16) - quantized
    return target, mu


def interpolate(x0, x1, x2, x3, mu):
    c3 = x0 - 3 * x1 + 3 * x2 - x3
    c2 = 3 * (x1 - 2 * x2 + x3)
    c1 = 3 * (x1 - x3)
    c0 = x1 + 4 * x2 + x3
    s2 = ((c3 * mu) >> 12) + (c2 << 4)
    s1 = ((s2 * mu) >> 16) + (c1 << 4)
    s0 = ((s1 * mu) >> 16) + (c0 << 4)
    return saturate((s0 * RECIPROCAL_96 + (1 << 23)) >> 24)


def cordic(phase):
    angle = phase >> 46
    quadrant = angle >> 16
    z = (angle & 0xFFFF) << 2
    x = CORDIC_START
    y = 0
    for i, step in enumerate(CORDIC_ANGLES):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        x, y, z = wrap(x, 20), wrap(y, 20), wrap(z, 20)
    c = (x + 4) >> 3
    s = (y + 4) >> 3
    return [(c, s), (-s, c), (-c, -s), (s, -c)][quadrant]


def rotate(yi, yq, cos_value, sin_value):
    wide_i = (yi * cos_value - yq * sin_value + (1 << 14)) >> 15
    wide_q = (yi * sin_value + yq * cos_value + (1 << 14)) >> 15
    out_i = saturate(wide_i)
    out_q = saturate(wide_q)
    return out_i, out_q, out_i != wide_i or out_q != wide_q


def load_delay(sums):
    shifts = (48, 32, 16, 0)
    return [wrap(value << shift, DELAY_BITS) for value, shift in zip(sums, shifts)]


def load_frequency(sums):
    shifts = (32, 16, 0)
    return [wrap(value << shift, FREQUENCY_BITS) for value, shift in zip(sums, shifts)]


@dataclass
class Switch:
    mark: int
    set_index: int
    delay: list
    frequency: list
    phase_reset: bool
    start: int = 0  # cycle at which the loader starts on this set


@dataclass
class Output:
    data: int
    window: int
    slip: int
    mu: int
    switched: bool


# CORE DOMAIN
class Core:
    def __init__(self):
        self.fir_i = deque([0] * FIR_TAPS, maxlen=FIR_TAPS)
        self.fir_q = deque([0] * FIR_TAPS, maxlen=FIR_TAPS)
        self.samples = []
        self.applied_delay = 0
        self.window = -1
        self.delay = [0, 0, 0, 0]
        self.frequency = [0, 0, 0]
        self.phase = 0
        self.status = 0
        self.set_in_use = 0
        self.loaded = False
        self.slot_time = 0
        self.pending = None
        self.queued = None

    @property
    def count(self):
        return len(self.samples)

    def sample(self, index):
        if index < 0:
            return 0, 0
        return self.samples[index]


class TxpcModel:
    def __init__(self):
        self.store = [[None] * WORDS for _ in range(SETS)]
        self.shadow = [None] * SETS
        self.staging = None
        self.core = Core()

    # RESETS
    def core_reset(self):
        self.core = Core()

    def apb_reset(self):
        self.staging = None

    # SAMPLE INPUT
    def transfer(self, word):
        core = self.core
        i, q = split_sample(word)
        core.fir_i.appendleft(i)
        core.fir_q.appendleft(q)
        core.samples.append((fir_rail(core.fir_i), fir_rail(core.fir_q)))

    # SLOT STROBE
    def match(self, time_base):
        for index, entry in enumerate(self.shadow):
            if entry is None:
                raise CaseHazard(f"start time of set {index} was never written")
            start, control = entry
            if control & ENABLE and start == time_base:
                return index
        return None

    def load(self, set_index, mark):
        words = self.store[set_index]
        if any(word is None for word in words):
            raise CaseHazard(f"set {set_index} is selected but not fully written")
        sums = [wrap(word, 32) + wrap(word >> 32, 32) for word in words[:7]]
        return Switch(mark=mark,
                      set_index=set_index,
                      delay=load_delay(sums[:4]),
                      frequency=load_frequency(sums[4:]),
                      phase_reset=bool((words[7] >> 32) & PHASE_RESET))

    def strobe(self, time_base, cycle=0):
        core = self.core
        core.slot_time = time_base
        mark = core.count
        set_index = self.match(time_base)
        if set_index is None:
            core.status |= NO_MATCH
            return "no_match"
        switch = self.load(set_index, mark)
        switch.start = cycle
        if core.pending is None:
            core.pending = switch
            return "pending"
        if core.queued is None:
            if core.pending.mark == mark:
                core.pending = switch
                return "replaced"
            core.queued = switch
            return "queued"
        if core.queued.mark == mark:
            core.queued = switch
            return "replaced"
        core.status |= STROBE_LOST
        return "lost"

    # TIMING CONTROL
    def switch_due(self):
        core = self.core
        if core.pending is None:
            return False
        return signed_difference16(core.window + 1, core.pending.mark) >= 0

    def plan(self):
        core = self.core
        due = self.switch_due()
        a0 = core.pending.delay[0] if due else core.delay[0]
        target, _ = delay_parts(a0)
        slip = max(-1, min(1, target - core.applied_delay))
        return due, core.window + 1 - slip

    def ready(self):
        _, window = self.plan()
        return window < self.core.count

    def fire(self):
        core = self.core
        due = self.switch_due()
        if due:
            switch = core.pending
            core.delay = list(switch.delay)
            core.frequency = list(switch.frequency)
            if switch.phase_reset:
                core.phase = 0
            core.set_in_use = switch.set_index
            core.loaded = True
            core.pending = core.queued
            core.queued = None

        target, mu = delay_parts(core.delay[0])
        step = target - core.applied_delay
        slip = max(-1, min(1, step))
        if abs(step) > 1:
            core.status |= DELAY_JUMP
        core.applied_delay += slip
        core.window += 1 - slip

        window = [core.sample(core.window - k) for k in range(4)]
        yi = interpolate(*(pair[0] for pair in window), mu)
        yq = interpolate(*(pair[1] for pair in window), mu)
        cos_value, sin_value = cordic(core.phase)
        out_i, out_q, clamped = rotate(yi, yq, cos_value, sin_value)
        if clamped:
            core.status |= SATURATED

        a0, a1, a2, a3 = core.delay
        core.delay = [wrap(a0 + a1, DELAY_BITS), wrap(a1 + a2, DELAY_BITS), wrap(a2 + a3, DELAY_BITS), a3]
        f0, f1, f2 = core.frequency
        core.phase = (core.phase + f0) & ((1 << FREQUENCY_BITS) - 1)
        core.frequency = [wrap(f0 + f1, FREQUENCY_BITS), wrap(f1 + f2, FREQUENCY_BITS), f2]
        return Output(join_sample(out_i, out_q), core.window, slip, mu, due)

    # APB
    def apb_write(self, address, data):
        if address >> 14:
            return False
        address &= 0x3FFC
        if address in (ID_ADDRESS, BRIDGE_ADDRESS, REVISION_ADDRESS, SLOT_ADDRESS, SLOT_TIME_ADDRESS):
            return True
        if address == STATUS_ADDRESS:
            self.core.status &= ~data
            return True
        if COEF_FIRST <= address <= COEF_LAST:
            set_index = (address - COEF_FIRST) >> 6
            word_index = (address >> 3) & 7
            if not address & 4:
                self.staging = data
                return True
            if self.staging is None:
                raise CaseHazard("high half written with no low half staged")
            self.commit(set_index, word_index, (data << 32) | self.staging)
            return True
        return False

    def commit(self, set_index, word_index, word):
        core = self.core
        for switch in (core.pending, core.queued):
            if switch is not None and (switch.set_index == set_index or word_index == 7):
                raise CaseHazard(f"commit to set {set_index} word {word_index} while a switch is pending")
        self.store[set_index][word_index] = word
        if word_index == 7:
            self.shadow[set_index] = (word & 0xFFFFFFFF, word >> 32)

    def apb_read(self, address):
        if address >> 14:
            return 0, False
        address &= 0x3FFC
        core = self.core
        if address == ID_ADDRESS:
            return ID_VALUE, True
        if address == BRIDGE_ADDRESS:
            return 0, True
        if address == REVISION_ADDRESS:
            return REVISION_VALUE, True
        if address == STATUS_ADDRESS:
            return core.status, True
        if address == SLOT_ADDRESS:
            return core.set_in_use | (core.loaded << 8) | ((core.pending is not None) << 16), True
        if address == SLOT_TIME_ADDRESS:
            return core.slot_time, True
        if COEF_FIRST <= address <= COEF_LAST:
            word = self.store[(address - COEF_FIRST) >> 6][(address >> 3) & 7]
            if word is None:
                raise CaseHazard(f"read of unwritten coefficient word at {address:#x}")
            return (word >> 32) if address & 4 else word & 0xFFFFFFFF, True
        return 0, False


# PORT TIMING
@dataclass(frozen=True)
class Timing:
    sample_interval: int  # cycles between input transfers
    sample_latency: int   # input transfer to window FIFO
    fire_interval: int    # cycles between outputs
    load_cycles: int      # registered strobe to loaded set
    strobe_delay: int     # previous command to registered strobe
    strobe_gap: int       # registered strobe to next input transfer
    access_cycles: int    # one APB access


# The block itself runs close to NOMINAL. The others bracket what the bench can
# provoke with gaps and stalls: a strobe that lands long after the last fire,
# and a window that lags the input by a full buffer.
TIMINGS = {
    "nominal": Timing(1, 8, 1, 14, 1, 16, 40),
    "eager": Timing(3, 8, 1, 14, 12, 40, 80),
    "lagging": Timing(1, 24, 3, 30, 1, 16, 40),
    "stalled": Timing(1, 40, 8, 30, 1, 16, 40),
}


@dataclass
class Trace:
    segments: list
    reads: dict
    drains: list
    strobes: list


def simulate(commands, samples, timing=TIMINGS["nominal"], model=None):
    model = model or TxpcModel()
    segments = [[]]
    reads = {}
    drains = []
    strobes = []
    arrival = []
    feed = iter(samples)
    now = 0
    last_fire = -1
    next_sample = 0

    def fire_one(limit):
        nonlocal last_fire
        if not model.ready():
            return False
        due, window = model.plan()
        when = last_fire + timing.fire_interval
        if window >= 0:
            when = max(when, arrival[window])
        if due:
            when = max(when, model.core.pending.start + timing.load_cycles)
        if when >= limit:
            return False
        output = model.fire()
        last_fire = when
        if output.switched and model.core.pending is not None:
            model.core.pending.start = max(model.core.pending.start, when)
        segments[-1].append(output)
        return True

    def advance(limit):
        while fire_one(limit):
            pass

    for position, command in enumerate(commands):
        kind = command[0]
        if kind == "samples":
            for _ in range(command[1]):
                when = max(now, next_sample)
                while model.core.count - (model.core.window + 1) >= INPUT_CAPACITY:
                    if not fire_one(math.inf):
                        raise CaseHazard("input buffer full with no output possible")
                    when = max(when, last_fire + 1)
                model.transfer(next(feed))
                arrival.append(when + timing.sample_latency)
                now = when + timing.sample_interval
        elif kind == "strobe":
            when = now + timing.strobe_delay
            advance(when)
            outcome = model.strobe(command[1], when)
            strobes.append((position, outcome))
            next_sample = when + timing.strobe_gap
            now = when + 1
        elif kind == "idle":
            now += command[1]
        elif kind == "drain":
            advance(math.inf)
            drains.append((len(segments) - 1, len(segments[-1]), model.core.count))
            now = max(now, last_fire + 20)
        elif kind in ("write", "read", "error"):
            now += timing.access_cycles
            advance(now)
            if kind == "write":
                if not model.apb_write(command[1], command[2]):
                    raise CaseHazard(f"write to {command[1]:#x} would end with an error")
            else:
                value, okay = model.apb_read(command[1])
                if okay != (kind == "read"):
                    raise CaseHazard(f"{kind} of {command[1]:#x} gives the other response")
                reads[position] = value
        elif kind == "core_reset":
            advance(math.inf)
            model.core_reset()
            segments.append([])
            arrival = []
            now = max(now, last_fire) + command[1] + 8
            last_fire = now
            next_sample = now
        elif kind == "apb_reset":
            model.apb_reset()
            now += command[1] * 6
        else:
            raise ValueError(f"unknown command {kind}")

    advance(math.inf)
    return Trace(segments, reads, drains, strobes)
