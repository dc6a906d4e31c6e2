import math
import random
import sys
from pathlib import Path

import txpc_model as txpc

CASE_ROOT = Path(__file__).resolve().parent.parent / "tests" / "cases"

SAMPLE_RATE = 122.88e6
FULL_SCALE = 32767
BACKOFF = 10 ** (-4 / 20)
UNUSED_START = 0xFFFFFF00
REGISTER_MASK = {
    txpc.BRIDGE_ADDRESS: 0x3,
    txpc.STATUS_ADDRESS: 0xF,
    txpc.SLOT_ADDRESS: 0x1010F,
}


# TERMS
def fixed(value, fraction_bits):
    number = round(value * (1 << fraction_bits))
    if not -(1 << 31) <= number < (1 << 31):
        raise ValueError(f"{value} does not fit 32 bits with {fraction_bits} fraction bits")
    return number


def delay_terms(value, slope=0.0, curve=0.0, cubic=0.0):
    # D(k) = value + slope k + curve k^2 + cubic k^3, as forward differences
    first = slope + curve + cubic
    second = 2 * curve + 6 * cubic
    third = 6 * cubic
    return [fixed(value, 20), fixed(first, 36), fixed(second, 52), fixed(third, 68)]


def frequency_terms(hertz, hertz_per_sample=0.0, hertz_per_sample2=0.0):
    # f(k) = f0 + f1 k + f2 k^2 in turns per sample
    f0 = hertz / SAMPLE_RATE
    f1 = hertz_per_sample / SAMPLE_RATE
    f2 = hertz_per_sample2 / SAMPLE_RATE
    return [fixed(f0, 32), fixed(f1 + f2, 48), fixed(2 * f2, 64)]


def turns_terms(turns):
    return [fixed(turns, 32), 0, 0]


# SAMPLES
LOWPASS_TAPS = 41


def lowpass(cutoff):
    half = LOWPASS_TAPS // 2
    taps = []
    for n in range(-half, half + 1):
        ideal = 2 * cutoff * (math.sin(2 * math.pi * cutoff * n) / (2 * math.pi * cutoff * n) if n else 1.0)
        window = 0.5 + 0.5 * math.cos(math.pi * n / (half + 1))
        taps.append(ideal * window)
    return taps


def scaled(values_i, values_q, level):
    peak = max(max(abs(v) for v in values_i), max(abs(v) for v in values_q))
    gain = level * FULL_SCALE / peak
    return [txpc.join_sample(round(i * gain), round(q * gain)) for i, q in zip(values_i, values_q)]


def band_limited(rng, count, cutoff=0.2, level=BACKOFF):
    taps = lowpass(cutoff)
    length = count + len(taps)
    noise_i = [rng.gauss(0.0, 1.0) for _ in range(length)]
    noise_q = [rng.gauss(0.0, 1.0) for _ in range(length)]
    values_i = [sum(t * noise_i[n + k] for k, t in enumerate(taps)) for n in range(count)]
    values_q = [sum(t * noise_q[n + k] for k, t in enumerate(taps)) for n in range(count)]
    return scaled(values_i, values_q, level)


def tone(count, frequency, level=BACKOFF, phase=0.0):
    angles = [2 * math.pi * (frequency * n + phase) for n in range(count)]
    return scaled([math.cos(a) for a in angles], [math.sin(a) for a in angles], level)


def constant(count, i, q):
    return [txpc.join_sample(i, q)] * count


# CASE BUILDER
class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.commands = []
        self.samples = []
        self.expected_strobes = {}
        self.burst_strobes = set()

    def write(self, address, data):
        self.commands.append(("write", address, data & 0xFFFFFFFF))

    def write_word(self, set_index, word_index, low, high):
        address = txpc.COEF_FIRST + 0x40 * set_index + 8 * word_index
        self.write(address, low)
        self.write(address + 4, high)

    def start_times(self):
        for set_index in range(txpc.SETS):
            self.write_word(set_index, 7, UNUSED_START + set_index, 0)

    def coefficient_set(self, set_index, start, delay, frequency, ue_delay=(0, 0, 0, 0),
                        ue_frequency=(0, 0, 0), enable=True, phase_reset=False):
        for k in range(4):
            self.write_word(set_index, k, delay[k], ue_delay[k])
        for k in range(3):
            self.write_word(set_index, 4 + k, frequency[k], ue_frequency[k])
        control = (txpc.ENABLE if enable else 0) | (txpc.PHASE_RESET if phase_reset else 0)
        self.write_word(set_index, 7, start, control)

    def read(self, address, mask=None):
        if mask is None:
            mask = REGISTER_MASK.get(address, 0xFFFFFFFF)
        self.commands.append(("read", address, mask))

    def error(self, address):
        self.commands.append(("error", address))

    def strobe(self, time_base, expect=None, with_sample=False):
        if expect is not None:
            self.expected_strobes[len(self.commands)] = expect
        if with_sample:
            self.burst_strobes.add(len(self.commands))
        self.commands.append(("strobe", time_base))

    def stream(self, values):
        self.samples.extend(values)
        self.commands.append(("samples", len(values)))

    def idle(self, cycles):
        self.commands.append(("idle", cycles))

    def drain(self):
        self.commands.append(("drain",))

    def core_reset(self, cycles):
        self.commands.append(("core_reset", cycles))

    def apb_reset(self, cycles):
        self.commands.append(("apb_reset", cycles))


# CASES
def workload():
    case = Case("workload", 101)
    case.start_times()
    case.coefficient_set(0, 0x00010000, delay_terms(12.4, 3e-4), frequency_terms(1800.0),
                         ue_delay=delay_terms(0.35), ue_frequency=frequency_terms(-150.0))
    case.coefficient_set(1, 0x00010100, delay_terms(12.48, 3e-4, 2e-9), frequency_terms(1800.0, 0.12),
                         ue_delay=delay_terms(0.35), ue_frequency=frequency_terms(-150.0))

    # warm-up slot so that the burst starts with the delay settled; the idle
    # cycles let the climb from E = 0 finish before the first sample, so the
    # latency figure is taken with an empty pipeline as the specification counts it
    case.strobe(0x00010000)
    case.idle(48)
    case.stream(band_limited(case.rng, 256))
    case.drain()

    case.strobe(0x00010100)
    case.stream(band_limited(case.rng, 4096))
    case.idle(2000)
    case.drain()
    case.read(txpc.SLOT_ADDRESS)
    return case


def reload():
    case = Case("reload", 102)
    case.start_times()
    slots = [
        (delay_terms(40.90, 2.4e-4), frequency_terms(1200.0)),
        (delay_terms(41.004, 1e-4), frequency_terms(1250.0, 0.05)),     # reload crosses 41 upward
        (delay_terms(40.99), frequency_terms(1300.0)),                   # reload crosses 41 downward
        (delay_terms(41.0), frequency_terms(1300.0)),                    # exactly on the integer
        (delay_terms(41.0 + 2 ** -20), frequency_terms(1300.0)),         # below the 16-bit fraction
        (delay_terms(41.0 - 2 ** -20), frequency_terms(1300.0)),         # one LSB of mu
        (delay_terms(44.6, -2e-4), frequency_terms(-900.0)),             # jump up by four
        (delay_terms(41.3, -1.2e-3), frequency_terms(-900.0, -0.05)),    # jump down, ramp through 40
        (delay_terms(-2.25, 5e-4, 1e-7), frequency_terms(2500.0)),       # negative delay, long jump down
        (delay_terms(3.5, -2e-3, 0.0, 1e-12), frequency_terms(-2500.0, 0.1, 1e-4)),
    ]
    for index, (delay, frequency) in enumerate(slots):
        case.coefficient_set(index, 0x00200000 + 0x100 * index, delay, frequency,
                             ue_delay=delay_terms(0.0, -1e-5))
    for index in range(len(slots)):
        case.strobe(0x00200000 + 0x100 * index)
        case.stream(band_limited(case.rng, 300))
        case.drain()
        case.stream(band_limited(case.rng, 100))
    case.drain()
    case.read(txpc.STATUS_ADDRESS)
    case.read(txpc.SLOT_ADDRESS)
    return case


def idle_load():
    case = Case("idle_load", 103)
    case.start_times()
    case.coefficient_set(0, 0x00300000, delay_terms(20.3, 2e-4), frequency_terms(700.0))
    case.strobe(0x00300000)
    case.stream(tone(300, 0.03))
    case.drain()

    # coefficient writes and read-back with the stream idle
    case.idle(400)
    case.coefficient_set(1, 0x00300100, delay_terms(20.1, -3e-4), frequency_terms(-1500.0, -0.2),
                         ue_delay=delay_terms(0.25))
    case.read(txpc.COEF_FIRST + 0x40 * 1)
    case.read(txpc.COEF_FIRST + 0x40 * 1 + 4)
    case.read(txpc.COEF_FIRST + 0x40 * 1 + 0x3C)

    # strobe with the stream idle, switch waits for the next sample
    case.idle(300)
    case.strobe(0x00300100)
    case.idle(300)
    case.read(txpc.SLOT_ADDRESS)
    case.stream(band_limited(case.rng, 600))
    case.drain()
    case.read(txpc.SLOT_ADDRESS)

    case.idle(500)
    case.coefficient_set(2, 0x00300200, delay_terms(19.7, 1e-4), frequency_terms(2100.0))
    case.idle(200)
    case.strobe(0x00300200)
    case.idle(200)
    case.stream(band_limited(case.rng, 400))
    case.drain()
    case.read(txpc.SLOT_ADDRESS)
    case.read(txpc.SLOT_TIME_ADDRESS)
    return case


def core_reset():
    case = Case("core_reset", 104)
    case.start_times()
    times = [0x00400000 + 0x100 * k for k in range(4)]
    case.coefficient_set(0, times[0], delay_terms(15.2, 1.5e-3), frequency_terms(900.0))
    case.coefficient_set(1, times[1], delay_terms(15.6, -1.5e-3), frequency_terms(950.0, 0.1))
    case.coefficient_set(2, times[2], delay_terms(14.95, 1.2e-3), frequency_terms(1000.0))
    case.coefficient_set(3, times[3], delay_terms(15.4, -1e-3), frequency_terms(1050.0))
    # Set 15 stays disabled and takes the commits made around resets, so their
    # outcome never reaches the outputs.
    case.write_word(15, 0, 0x11111111, 0x22222222)

    case.strobe(times[0])
    case.stream(band_limited(case.rng, 700))
    case.core_reset(24)

    # first access after the reset is on the APB side
    case.read(txpc.ID_ADDRESS)
    case.write(txpc.COEF_FIRST + 0x40 * 15, 0x33333333)
    case.idle(64)
    case.write(txpc.COEF_FIRST + 0x40 * 15 + 4, 0x44444444)
    case.read(txpc.STATUS_ADDRESS)
    case.read(txpc.SLOT_ADDRESS)
    case.read(txpc.SLOT_TIME_ADDRESS)
    case.read(txpc.COEF_FIRST + 0x40 * 1)

    # the next slot is found by its start time
    case.strobe(times[1])
    case.stream(band_limited(case.rng, 500))

    # doubled strobe, the second replaces the first
    case.strobe(times[2])
    case.strobe(times[2], expect="replaced")
    case.stream(band_limited(case.rng, 500))

    # stray repeat after samples restarts set 2 for this slot only
    case.strobe(times[2])
    case.stream(band_limited(case.rng, 400))
    case.drain()
    case.strobe(times[3])
    case.stream(band_limited(case.rng, 400))
    case.drain()
    case.read(txpc.SLOT_ADDRESS)

    case.stream(tone(300, 0.05))
    case.core_reset(10)
    case.idle(64)
    case.strobe(times[2])
    case.stream(band_limited(case.rng, 200))

    # a pulse shorter than one clock cycle resets the core like a long one
    case.core_reset(0)
    case.idle(64)
    case.read(txpc.SLOT_ADDRESS)
    case.strobe(times[3])
    case.stream(band_limited(case.rng, 300))
    case.drain()
    case.read(txpc.SLOT_ADDRESS)
    case.read(txpc.COEF_FIRST + 0x40 * 15)
    case.read(txpc.COEF_FIRST + 0x40 * 15 + 4)
    return case


def apb_reset():
    case = Case("apb_reset", 105)
    case.start_times()
    case.coefficient_set(0, 0x00500000, delay_terms(30.4, 1e-4), frequency_terms(-1800.0))
    case.coefficient_set(1, 0x00500100, delay_terms(30.45, -2e-4), frequency_terms(-1750.0, 0.05))

    case.strobe(0x00500000)
    case.stream(band_limited(case.rng, 600))
    case.apb_reset(4)
    case.read(txpc.ID_ADDRESS)
    case.stream(band_limited(case.rng, 600))

    # the staging register is rewritten before every high half
    case.coefficient_set(2, 0x00500200, delay_terms(30.3, 3e-4), frequency_terms(-1700.0))
    case.read(txpc.COEF_FIRST + 0x40 * 2)
    case.read(txpc.COEF_FIRST + 0x40 * 2 + 4)

    case.strobe(0x00500100)
    case.stream(band_limited(case.rng, 600))
    case.drain()
    case.apb_reset(8)
    case.read(txpc.ID_ADDRESS)
    case.read(txpc.SLOT_ADDRESS)
    case.read(txpc.STATUS_ADDRESS)

    case.strobe(0x00500200)
    case.stream(tone(400, -0.07))
    case.drain()
    case.read(txpc.SLOT_ADDRESS)
    return case


def latency():
    case = Case("latency", 106)
    case.start_times()
    case.coefficient_set(0, 0x00600000, delay_terms(0.0), frequency_terms(0.0))
    case.coefficient_set(1, 0x00600100, delay_terms(0.0), frequency_terms(1200.0, 0.02))
    case.coefficient_set(2, 0x00600200, delay_terms(0.5), frequency_terms(-600.0),
                         ue_delay=delay_terms(-0.5), ue_frequency=frequency_terms(600.0))
    case.coefficient_set(3, 0x00600300, delay_terms(-0.7, 1 / 48), frequency_terms(300.0))
    case.coefficient_set(4, 0x00600400, delay_terms(8.6, -1 / 40), frequency_terms(-300.0))

    case.strobe(0x00600000)
    bursts = [(1, 60), (3, 45), (17, 80), (2, 33), (255, 70), (1, 40), (64, 90), (5, 50)]
    for length, gap in bursts:
        case.stream(band_limited(case.rng, length))
        case.idle(gap)
    case.drain()

    case.strobe(0x00600100)
    for length, gap in [(7, 41), (1, 64), (33, 37), (129, 100), (511, 55), (2, 40)]:
        case.stream(band_limited(case.rng, length))
        case.idle(gap)
    case.drain()

    case.strobe(0x00600200)
    case.stream(tone(97, 0.11))
    case.idle(75)
    case.stream(tone(3, 0.11))
    case.drain()

    # Steep ramps slip every few dozen outputs, so that slips meet the cycles
    # in which the timing control waits for input.
    for time in (0x00600300, 0x00600400):
        case.strobe(time)
        for length, gap in [(150, 45), (9, 50), (230, 38), (1, 60), (120, 0)]:
            case.stream(band_limited(case.rng, length))
            if gap:
                case.idle(gap)
        case.drain()
    case.read(txpc.SLOT_ADDRESS)
    case.read(txpc.STATUS_ADDRESS)
    return case


def wrap():
    case = Case("wrap", 107)
    case.start_times()
    case.coefficient_set(0, 0x00700000, delay_terms(25.3, 4e-4), frequency_terms(2500.0, 0.05))
    case.coefficient_set(1, 0x00700100, delay_terms(26.5, -3e-4, 3e-9), frequency_terms(2650.0, -0.05))
    case.strobe(0x00700000)
    case.stream(band_limited(case.rng, 3000))
    case.strobe(0x00700100)
    case.stream(band_limited(case.rng, 3000))
    case.drain()
    case.read(txpc.SLOT_ADDRESS)
    return case


def stalls():
    case = Case("stalls", 108)
    case.start_times()
    case.coefficient_set(0, 0x00800000, delay_terms(8.2, 1e-3), frequency_terms(400.0))
    case.coefficient_set(1, 0x00800100, delay_terms(9.7, -1.4e-3), frequency_terms(450.0, 0.1))
    case.strobe(0x00800000)
    case.stream(band_limited(case.rng, 1000) + tone(500, 0.08))
    case.drain()
    case.strobe(0x00800100)
    case.stream(tone(500, -0.12) + band_limited(case.rng, 1000))
    case.drain()
    case.read(txpc.SLOT_ADDRESS)
    return case


def registers():
    case = Case("registers", 109)

    # APB-side registers and the unmapped space
    case.read(txpc.ID_ADDRESS)
    case.read(txpc.ID_ADDRESS | 3)
    case.write(txpc.ID_ADDRESS, 0x12345678)
    case.read(txpc.ID_ADDRESS)
    case.read(txpc.BRIDGE_ADDRESS)
    case.read(txpc.REVISION_ADDRESS)
    case.write(txpc.REVISION_ADDRESS, 0xFFFFFEFE)
    case.read(txpc.REVISION_ADDRESS)
    for address in (0x00C, 0x01C, 0x020, 0x100, 0x3FC, 0x800, 0x3FFC):
        case.error(address)
    case.error(0x4000)

    # core registers after reset
    case.read(txpc.STATUS_ADDRESS)
    case.read(txpc.SLOT_ADDRESS)
    case.read(txpc.SLOT_TIME_ADDRESS)

    # coefficient window
    case.start_times()
    case.coefficient_set(0, 0x00900000, delay_terms(4.6, 2e-4, -1e-8, 1e-12), frequency_terms(-3000.0, 0.3, 1e-4),
                         ue_delay=delay_terms(-0.1, 1e-5), ue_frequency=frequency_terms(250.0))
    for offset in range(0, 0x40, 4):
        case.read(txpc.COEF_FIRST + offset)
    case.read(txpc.COEF_FIRST + 0x40 * 9 + 0x38)
    case.read(txpc.COEF_FIRST + 0x40 * 15 + 0x3C)
    case.read(txpc.COEF_FIRST + 2)

    # the last low half before a high half is committed
    case.write_word(1, 3, 0x0A0B0C0D, 0x01020304)
    case.write(txpc.COEF_FIRST + 0x40 + 0x18, 0xDEADBEEF)
    case.write(txpc.COEF_FIRST + 0x40 + 0x18, 0x5A5A5A5A)
    case.write(txpc.COEF_FIRST + 0x40 + 0x1C, 0xA5A5A5A5)
    case.read(txpc.COEF_FIRST + 0x40 + 0x18)
    case.read(txpc.COEF_FIRST + 0x40 + 0x1C)

    # a low half alone leaves the store unchanged
    case.write_word(1, 4, 0x00000001, 0x00000002)
    case.write(txpc.COEF_FIRST + 0x40 + 0x20, 0x76543210)
    case.read(txpc.COEF_FIRST + 0x40 + 0x20)
    case.read(txpc.COEF_FIRST + 0x40 + 0x24)

    # STATUS write-one-to-clear, with NO_MATCH from an unmatched strobe
    case.strobe(0x0090FFFF)
    case.read(txpc.STATUS_ADDRESS)
    case.read(txpc.SLOT_TIME_ADDRESS)
    case.write(txpc.STATUS_ADDRESS, txpc.DELAY_JUMP)
    case.read(txpc.STATUS_ADDRESS)
    case.write(txpc.STATUS_ADDRESS, txpc.NO_MATCH)
    case.read(txpc.STATUS_ADDRESS)

    # read-only core registers ignore writes
    case.write(txpc.SLOT_ADDRESS, 0xFFFFFFFF)
    case.write(txpc.SLOT_TIME_ADDRESS, 0xFFFFFFFF)
    case.write(txpc.BRIDGE_ADDRESS, 0xFFFFFFFF)
    case.read(txpc.SLOT_ADDRESS)
    case.read(txpc.SLOT_TIME_ADDRESS)
    case.read(txpc.BRIDGE_ADDRESS)

    # SLOT after a set is applied
    case.strobe(0x00900000)
    case.stream(band_limited(case.rng, 64))
    case.drain()
    case.read(txpc.SLOT_ADDRESS)
    case.read(txpc.SLOT_TIME_ADDRESS)
    case.read(txpc.STATUS_ADDRESS)
    return case


def slots():
    case = Case("slots", 110)
    case.start_times()
    time = {name: 0x00A00000 + 0x100 * k for k, name in enumerate(
        ["first", "same_time", "replaced", "replacing", "disabled", "reset", "saturate",
         "climb", "queue_a", "queue_b", "queue_c", "pending", "burst"])}
    case.coefficient_set(0, time["first"], delay_terms(6.2, 1e-4), frequency_terms(1000.0))
    case.coefficient_set(1, time["same_time"], delay_terms(6.0), frequency_terms(-2000.0))
    case.coefficient_set(2, time["same_time"], delay_terms(9.0), frequency_terms(3000.0))
    case.coefficient_set(3, time["replaced"], delay_terms(5.9), frequency_terms(500.0))
    case.coefficient_set(4, time["replacing"], delay_terms(5.8, -1e-4), frequency_terms(-500.0))
    case.coefficient_set(5, time["disabled"], delay_terms(30.0), frequency_terms(0.0), enable=False)
    case.coefficient_set(6, time["reset"], delay_terms(5.75), frequency_terms(2900.0, 0.4), phase_reset=True)
    case.coefficient_set(7, time["saturate"], delay_terms(5.7), turns_terms(0.125))
    case.coefficient_set(8, time["pending"], delay_terms(5.6), frequency_terms(100.0))
    case.coefficient_set(9, time["climb"], delay_terms(405.5), frequency_terms(-700.0))
    case.coefficient_set(10, time["queue_a"], delay_terms(405.3), frequency_terms(-800.0))
    case.coefficient_set(11, time["queue_b"], delay_terms(405.1), frequency_terms(-900.0))
    case.coefficient_set(12, time["queue_c"], delay_terms(404.9), frequency_terms(-1000.0))
    case.coefficient_set(13, time["burst"], delay_terms(404.8, 2e-4), frequency_terms(-1100.0, 0.1))

    case.strobe(time["first"], expect="pending")
    case.stream(band_limited(case.rng, 400))
    case.drain()
    case.read(txpc.SLOT_ADDRESS)

    # Sets 1 and 2 share a start time and set 1, the lower, is taken.
    case.strobe(time["same_time"], expect="pending")
    case.stream(band_limited(case.rng, 300))
    case.drain()
    case.read(txpc.SLOT_ADDRESS)

    # A strobe with no sample after it leaves the switch pending, because set 8
    # does not raise the integer delay and so its first output needs a new sample.
    case.strobe(time["pending"], expect="pending")
    case.idle(100)
    case.read(txpc.SLOT_ADDRESS)
    case.stream(band_limited(case.rng, 200))
    case.drain()
    case.read(txpc.SLOT_ADDRESS)

    # Replace: two strobes with no sample between them have the same mark. Set 3
    # does not raise the integer delay, so its switch waits for a sample that is
    # sent only after the second strobe. The second always finds the first
    # pending and replaces it.
    case.strobe(time["replaced"], expect="pending")
    case.strobe(time["replacing"], expect="replaced")
    case.stream(band_limited(case.rng, 300))
    case.drain()
    case.read(txpc.SLOT_ADDRESS)

    # No match: set 5 has the time but is disabled, so set 4 goes on.
    case.strobe(time["disabled"], expect="no_match")
    case.stream(band_limited(case.rng, 200))
    case.drain()
    case.read(txpc.STATUS_ADDRESS)
    case.read(txpc.SLOT_ADDRESS)
    case.read(txpc.SLOT_TIME_ADDRESS)
    case.write(txpc.STATUS_ADDRESS, 0xF)
    case.read(txpc.STATUS_ADDRESS)

    # phase reset
    case.strobe(time["reset"], expect="pending")
    case.stream(tone(300, 0.02))
    case.drain()
    case.read(txpc.SLOT_ADDRESS)

    # Saturation: every other output is rotated by an odd multiple of 45
    # degrees, where near full-scale I and Q clamp.
    case.strobe(time["saturate"], expect="pending")
    case.stream(constant(48, 30000, 30000) + constant(48, -30000, 29000) + tone(100, 0.01))
    case.drain()
    case.read(txpc.STATUS_ADDRESS)
    case.write(txpc.STATUS_ADDRESS, txpc.SATURATED)
    case.read(txpc.STATUS_ADDRESS)
    case.stream(band_limited(case.rng, 50))
    case.idle(500)

    # Queued and lost. Set 9 raises the delay by 400 samples, so E climbs by
    # one per output for at least 400 cycles while the window stays just below
    # the mark of its strobe. The three strobes that follow are one sample
    # apart and come within about 200 cycles, far inside the climb. The first
    # finds set 9 applied (or is queued behind it, with the same outputs). The
    # second is queued, because the window cannot reach the first one's mark
    # during the climb. The third has yet another mark and is dropped with
    # STROBE_LOST, so set 12 is never applied. check() repeats the case with
    # four timings and refuses it if any outcome changes.
    case.strobe(time["climb"], expect="pending")
    case.stream(band_limited(case.rng, 1))
    case.idle(40)
    case.strobe(time["queue_a"], expect="pending")
    case.stream(band_limited(case.rng, 1))
    case.strobe(time["queue_b"], expect="queued")
    case.stream(band_limited(case.rng, 1))
    case.strobe(time["queue_c"], expect="lost")
    case.stream(band_limited(case.rng, 300))
    case.drain()
    case.read(txpc.STATUS_ADDRESS)
    case.read(txpc.SLOT_ADDRESS)
    case.read(txpc.SLOT_TIME_ADDRESS)

    # A strobe registered at the edge that transfers the first sample of a
    # burst marks that sample, and the first outputs wait for the load.
    case.idle(100)
    case.strobe(time["burst"], expect="pending", with_sample=True)
    case.stream(band_limited(case.rng, 200))
    case.drain()
    case.read(txpc.SLOT_ADDRESS)
    return case


def random_traffic():
    case = Case("random", 111)
    case.start_times()
    rng = case.rng
    delay = rng.uniform(5.0, 45.0)
    doppler = rng.uniform(-3000.0, 3000.0)
    slots = 7
    for index in range(slots):
        slope = rng.uniform(-1.5e-3, 1.5e-3)
        curve = rng.uniform(-2e-7, 2e-7)
        chirp = rng.uniform(-0.3, 0.3)
        case.coefficient_set(index, 0x00B00000 + 0x100 * index,
                             delay_terms(delay, slope, curve, rng.uniform(-1e-12, 1e-12)),
                             frequency_terms(doppler, chirp, rng.uniform(-1e-4, 1e-4)),
                             ue_delay=delay_terms(rng.uniform(-0.5, 0.5), rng.uniform(-1e-5, 1e-5)),
                             ue_frequency=frequency_terms(rng.uniform(-200.0, 200.0)))
        delay = min(48.0, max(0.5, delay + rng.uniform(-1.5, 1.5)))
        doppler = max(-3000.0, min(3000.0, doppler + rng.uniform(-400.0, 400.0)))

    for index in range(slots):
        case.strobe(0x00B00000 + 0x100 * index)
        for _ in range(rng.randint(2, 5)):
            length = rng.randint(50, 600)
            if rng.random() < 0.7:
                case.stream(band_limited(rng, length))
            else:
                case.stream(tone(length, rng.uniform(-0.2, 0.2), phase=rng.random()))
            if rng.random() < 0.5:
                case.idle(rng.randint(1, 120))
        case.drain()
        case.stream(band_limited(rng, rng.randint(20, 100)))
    case.drain()
    case.read(txpc.SLOT_ADDRESS)
    case.read(txpc.STATUS_ADDRESS)
    return case


CASES = [workload, reload, idle_load, core_reset, apb_reset, latency, wrap, stalls, registers, slots,
         random_traffic]


# CHECKS
def normalized(outcome):
    return "pending" if outcome == "queued" else outcome


def check(case):
    traces = {name: txpc.simulate(case.commands, case.samples, timing) for name, timing in txpc.TIMINGS.items()}
    reference = traces["nominal"]

    # Outputs and reads must not depend on timing. A strobe that is queued in
    # one timing and pending in another gives the same outputs.
    for name, trace in traces.items():
        if [[(o.data, o.window) for o in segment] for segment in trace.segments] != \
                [[(o.data, o.window) for o in segment] for segment in reference.segments]:
            raise txpc.CaseHazard(f"{case.name}: outputs differ with {name} timing")
        if trace.reads != reference.reads:
            raise txpc.CaseHazard(f"{case.name}: register reads differ with {name} timing")
        outcomes = [normalized(outcome) for _, outcome in trace.strobes]
        if outcomes != [normalized(outcome) for _, outcome in reference.strobes]:
            raise txpc.CaseHazard(f"{case.name}: strobe outcomes differ with {name} timing")
        for position, outcome in trace.strobes:
            expected = case.expected_strobes.get(position)
            if expected is not None and normalized(outcome) != normalized(expected):
                raise txpc.CaseHazard(f"{case.name}: strobe at command {position} is {outcome} "
                                      f"with {name} timing, {expected} intended")
    for position, expected in case.expected_strobes.items():
        outcome = dict(reference.strobes)[position]
        if outcome != expected:
            raise txpc.CaseHazard(f"{case.name}: strobe at command {position} is {outcome}, {expected} intended")

    # At a drain the bench can count on exactly the outputs whose window holds
    # only samples sent so far.
    for segment, fired, sent in reference.drains:
        outputs = reference.segments[segment]
        if fired < len(outputs) and outputs[fired].window < sent:
            raise txpc.CaseHazard(f"{case.name}: output {fired} of segment {segment} has W "
                                  f"{outputs[fired].window} below {sent} but comes after a drain")
    return reference


# FILES
def stim_lines(case, trace):
    lines = []
    for position, command in enumerate(case.commands):
        kind = command[0]
        if kind == "write":
            lines.append(f"write {command[1]:04x} {command[2]:08x}")
        elif kind == "read":
            value = trace.reads[position] & command[2]
            lines.append(f"read {command[1]:04x} {value:08x} {command[2]:08x}")
        elif kind == "error":
            lines.append(f"error {command[1]:04x}")
        elif kind == "strobe" and position in case.burst_strobes:
            lines.append(f"burst_strobe {command[1]:08x}")
        elif kind == "strobe":
            lines.append(f"strobe {command[1]:08x}")
        elif kind == "drain":
            lines.append("drain")
        else:
            lines.append(f"{kind} {command[1]}")
    return lines


def output_lines(trace):
    lines = []
    for number, segment in enumerate(trace.segments):
        if number:
            lines.append("seg")
        lines.extend(f"{output.data:08x} {output.window}" for output in segment)
    return lines


def write_case(case, trace):
    folder = CASE_ROOT / case.name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "stim.txt").write_text("\n".join(stim_lines(case, trace)) + "\n")
    (folder / "in.hex").write_text("".join(f"{word:08x}\n" for word in case.samples))
    (folder / "out.hex").write_text("\n".join(output_lines(trace)) + "\n")


def main():
    total = 0
    for build in CASES:
        case = build()
        trace = check(case)
        write_case(case, trace)
        outputs = sum(len(segment) for segment in trace.segments)
        total += len(case.samples)
        print(f"{case.name:12s} {len(case.samples):6d} samples {outputs:6d} outputs "
              f"{len(case.commands):5d} commands {len(trace.segments)} segments")
    print(f"{'total':12s} {total:6d} samples")
    return 0


if __name__ == "__main__":
    sys.exit(main())
