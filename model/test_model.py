import cmath
import math
import random

import numpy as np
import pytest

import fir_design
import make_cases
import txpc_model as txpc

AMPLITUDE = 16000
SIGNAL_DELAY = (txpc.FIR_TAPS - 1) // 2 + 2


# HELPERS
def write_set(model, index, start, delay=(0, 0, 0, 0), frequency=(0, 0, 0), control=txpc.ENABLE):
    words = [term & 0xFFFFFFFF for term in delay] + [term & 0xFFFFFFFF for term in frequency]
    words.append(start | (control << 32))
    for k, word in enumerate(words):
        address = txpc.COEF_FIRST + 0x40 * index + 8 * k
        assert model.apb_write(address, word & 0xFFFFFFFF)
        assert model.apb_write(address + 4, word >> 32)


def fresh_model():
    model = txpc.TxpcModel()
    for index in range(txpc.SETS):
        write_set(model, index, 0xFFFF0000 + index, control=0)
    return model


def delay_set(value, slope=0.0):
    return (round(value * 2 ** 20), round(slope * 2 ** 36), 0, 0)


def collect(model):
    outputs = []
    while model.ready():
        outputs.append(model.fire())
    return outputs


def push(model, samples):
    outputs = []
    for sample in samples:
        model.transfer(sample)
        outputs.extend(collect(model))
    return outputs


def complex_tone(count, frequency, amplitude=AMPLITUDE):
    return [txpc.join_sample(round(amplitude * math.cos(2 * math.pi * frequency * n)),
                             round(amplitude * math.sin(2 * math.pi * frequency * n)))
            for n in range(count)]


def as_complex(word):
    i, q = txpc.split_sample(word)
    return complex(i, q)


def chain_gain(frequency):
    rotation = txpc.cordic(0)[0] / 32768
    return fir_design.response(txpc.FIR_COEFFICIENTS, frequency) * np.sinc(frequency) ** 4 * rotation


def tone_error(outputs, delays, frequency, first=40):
    gain = chain_gain(frequency)
    worst = 0.0
    for m, (output, delay) in enumerate(zip(outputs, delays)):
        if output.window < first:
            continue
        expected = AMPLITUDE * gain * cmath.exp(2j * math.pi * frequency * (m - SIGNAL_DELAY - delay))
        worst = max(worst, abs(as_complex(output.data) - expected))
    return worst


def quantized(value):
    return round(value * 2 ** 20) / 2 ** 20


# FIR
def test_fir_coefficients():
    assert txpc.FIR_COEFFICIENTS == fir_design.design(txpc.FIR_TAPS)
    assert txpc.FIR_COEFFICIENTS == txpc.FIR_COEFFICIENTS[::-1]
    assert sum(txpc.FIR_COEFFICIENTS) == 1 << 14


def test_fir_impulse_response():
    model = fresh_model()
    taps = txpc.FIR_TAPS
    for sample in [txpc.join_sample(16384, -16384)] + [0] * (taps + 1):
        model.transfer(sample)
    rail_i = [pair[0] for pair in model.core.samples]
    rail_q = [pair[1] for pair in model.core.samples]
    assert rail_i[:taps] == txpc.FIR_COEFFICIENTS
    assert rail_q[:taps] == [-h for h in txpc.FIR_COEFFICIENTS]
    assert rail_i[taps:] == [0, 0]


@pytest.mark.parametrize("frequency", [0.0, 0.05, 0.1, 0.2, 0.25])
def test_fir_tone_response(frequency):
    model = fresh_model()
    amplitude = 12000
    for sample in complex_tone(400, frequency, amplitude):
        model.transfer(sample)
    expected = amplitude * fir_design.response(txpc.FIR_COEFFICIENTS, frequency)
    for n in range(100, 400):
        i, q = model.core.samples[n]
        reference = expected * cmath.exp(2j * math.pi * frequency * (n - (txpc.FIR_TAPS - 1) // 2))
        assert abs(complex(i, q) - reference) < 1.5


# DELAY AND THE SENSE OF MU
@pytest.mark.parametrize("delay, target, mu", [
    (10.25, 11, 0xC000),
    (10.0, 10, 0),
    (0.75, 1, 0x4000),
    (-0.25, 0, 0x4000),
    (-1.0, -1, 0),
    (41.0 - 2 ** -16, 41, 1),
])
def test_delay_parts(delay, target, mu):
    a0 = txpc.load_delay([round(delay * 2 ** 20), 0, 0, 0])[0]
    assert txpc.delay_parts(a0) == (target, mu)


@pytest.mark.parametrize("delay", [0.0, 0.25, 0.5, 3.75, 10.25, 37.9, -2.4])
def test_interpolation_is_centred_on_delay(delay):
    frequency = 0.02
    model = fresh_model()
    write_set(model, 0, 0x100, delay_set(delay))
    model.strobe(0x100)
    outputs = collect(model) + push(model, complex_tone(600, frequency))
    assert tone_error(outputs, [quantized(delay)] * len(outputs), frequency) < 3.0

    # delay seen in the phase of the tone, against m - 2 - D after the FIR
    steady = [(m, as_complex(o.data)) for m, o in enumerate(outputs) if o.window >= 40]
    correlation = sum(value * cmath.exp(-2j * math.pi * frequency * m) for m, value in steady)
    measured = -cmath.phase(correlation) / (2 * math.pi * frequency)
    period = 1 / frequency
    offset = (measured - SIGNAL_DELAY - delay + period / 2) % period - period / 2
    assert offset == pytest.approx(0.0, abs=0.005)


@pytest.mark.parametrize("slope", [0.012, -0.012])
def test_slips_follow_a_ramp(slope):
    frequency = 0.03
    model = fresh_model()
    write_set(model, 0, 0x100, delay_set(20.0, slope))
    model.strobe(0x100)
    outputs = collect(model) + push(model, complex_tone(900, frequency))
    # outputs before the climb from E = 0 has finished are skipped
    delays = [quantized(20.0) + m * round(slope * 2 ** 36) / 2 ** 36 for m in range(len(outputs))]
    assert tone_error(outputs, delays, frequency, first=60) < 3.0
    slips = [o.slip for o in outputs if o.window >= 60]
    assert slips.count(1 if slope > 0 else -1) >= 9
    assert slips.count(-1 if slope > 0 else 1) == 0


@pytest.mark.parametrize("before, after, slip", [(40.997, 41.003, 1), (41.003, 40.997, -1)])
def test_reload_across_integer(before, after, slip):
    frequency = 0.025
    model = fresh_model()
    write_set(model, 0, 0x100, delay_set(before))
    write_set(model, 1, 0x200, delay_set(after))
    samples = complex_tone(600, frequency)
    model.strobe(0x100)
    outputs = collect(model) + push(model, samples[:300])
    model.core.status = 0
    model.strobe(0x200)
    outputs += collect(model) + push(model, samples[300:])

    switch = next(m for m, o in enumerate(outputs) if o.switched and m > 0)
    assert outputs[switch].slip == slip
    delays = [quantized(before) if m < switch else quantized(after) for m in range(len(outputs))]
    assert tone_error(outputs, delays, frequency) < 3.0
    assert not model.core.status & txpc.DELAY_JUMP
    jumps = [o.slip for o in outputs[60:]]
    assert jumps.count(slip) == 1 and jumps.count(-slip) == 0


def test_jump_is_applied_one_sample_per_output():
    model = fresh_model()
    write_set(model, 0, 0x100, delay_set(10.5))
    write_set(model, 1, 0x200, delay_set(14.5))
    model.strobe(0x100)
    push(model, complex_tone(100, 0.01))
    model.core.status = 0
    model.strobe(0x200)
    outputs = collect(model) + push(model, complex_tone(10, 0.01))
    assert [o.slip for o in outputs[:5]] == [1, 1, 1, 1, 0]
    assert len({o.window for o in outputs[:4]}) == 1
    assert model.core.status & txpc.DELAY_JUMP


# EVALUATORS
def test_forward_differences_match_polynomial():
    rng = random.Random(7)
    for _ in range(5):
        terms = [rng.randint(-2 ** 31, 2 ** 31 - 1) for _ in range(4)]
        terms[0] //= 64
        accumulators = txpc.load_delay(terms)
        loaded = list(accumulators)
        steps = 5000
        for _ in range(steps):
            a0, a1, a2, a3 = accumulators
            accumulators = [txpc.wrap(a0 + a1, 80), txpc.wrap(a1 + a2, 80), txpc.wrap(a2 + a3, 80), a3]
        k = steps
        exact = loaded[0] + k * loaded[1] + math.comb(k, 2) * loaded[2] + math.comb(k, 3) * loaded[3]
        assert accumulators[0] == txpc.wrap(exact, 80)

        value = [terms[0] / 2 ** 20, terms[1] / 2 ** 36, terms[2] / 2 ** 52, terms[3] / 2 ** 68]
        floating = value[0] + k * value[1] + k * (k - 1) / 2 * value[2] + k * (k - 1) * (k - 2) / 6 * value[3]
        assert accumulators[0] / 2 ** 68 == pytest.approx(floating, abs=1e-9)


def test_delay_evaluator_in_the_block():
    model = fresh_model()
    terms = make_cases.delay_terms(12.0, 1e-3, 1e-7, 1e-12)
    write_set(model, 0, 0x100, terms)
    model.strobe(0x100)
    outputs = collect(model) + push(model, [0] * 3000)
    m = len(outputs)
    expected = 12.0 + 1e-3 * m + 1e-7 * m * m + 1e-12 * m ** 3
    assert model.core.delay[0] / 2 ** 68 == pytest.approx(expected, abs=1e-6)


def test_frequency_evaluator_and_phase():
    model = fresh_model()
    terms = make_cases.frequency_terms(2500.0, 0.2, 1e-4)
    write_set(model, 0, 0x100, frequency=terms)
    model.strobe(0x100)
    steps = 4000
    push(model, [0] * steps)
    f0, f1, f2 = terms[0] / 2 ** 32, terms[1] / 2 ** 48, terms[2] / 2 ** 64
    phase = sum(f0 + k * f1 + k * (k - 1) / 2 * f2 for k in range(steps))
    assert (model.core.phase / 2 ** 64 - phase + 0.5) % 1.0 - 0.5 == pytest.approx(0.0, abs=1e-9)


# NCO AND ROTATOR
def test_cordic_accuracy():
    worst = 0.0
    for k in range(4096):
        phase = (k * 0x9E3779B97F4A7C15 + k) & ((1 << 64) - 1) if k % 2 else k << 52
        cos_value, sin_value = txpc.cordic(phase)
        angle = 2 * math.pi * (phase >> 46) / 2 ** 18
        worst = max(worst, abs(cos_value - 32760 * math.cos(angle)), abs(sin_value - 32760 * math.sin(angle)))
        assert cos_value * cos_value + sin_value * sin_value < 32767 ** 2
    assert worst <= 2.5


def test_rotator_rounds_and_saturates():
    cos_value, sin_value = txpc.cordic(1 << 61)
    assert cos_value == sin_value
    out_i, out_q, clamped = txpc.rotate(30000, 30000, cos_value, sin_value)
    assert (out_i, out_q, clamped) == (0, 32767, True)
    assert txpc.rotate(1000, -1000, 32760, 0) == (1000, -1000, False)


def test_interpolator_against_float():
    rng = random.Random(3)
    for _ in range(3000):
        window = [rng.randint(-32768, 32767) // 2 for _ in range(4)]
        mu = rng.randint(0, 65535)
        x0, x1, x2, x3 = window
        t = mu / 65536
        exact = ((x0 - 3 * x1 + 3 * x2 - x3) * t ** 3 + 3 * (x1 - 2 * x2 + x3) * t ** 2
                 + 3 * (x1 - x3) * t + x1 + 4 * x2 + x3) / 6
        assert abs(txpc.interpolate(x0, x1, x2, x3, mu) - exact) <= 1.0


# SLOT STROBES AND REGISTERS
def test_strobe_rules():
    model = fresh_model()
    for index in range(4):
        write_set(model, index, 0x100 * (index + 1), delay_set(0.0))
    assert model.strobe(0x100) == "pending"
    assert model.strobe(0x200) == "replaced"
    model.transfer(0)
    assert model.strobe(0x300) == "queued"
    model.transfer(0)
    assert model.strobe(0x400) == "lost"
    assert model.strobe(0x999) == "no_match"
    assert model.core.status == txpc.STROBE_LOST | txpc.NO_MATCH
    sets = [o for o in collect(model) if o.switched]
    assert len(sets) == 2 and model.core.set_in_use == 2


def test_register_map():
    model = fresh_model()
    assert model.apb_read(txpc.ID_ADDRESS) == (txpc.ID_VALUE, True)
    assert model.apb_read(txpc.REVISION_ADDRESS) == (0x0101, True)
    assert model.apb_write(txpc.REVISION_ADDRESS, 0xFFFFFFFF)
    assert model.apb_read(txpc.REVISION_ADDRESS | 3) == (0x0101, True)
    assert model.apb_read(0x00C) == (0, False)
    assert model.apb_read(0x4000) == (0, False)
    assert not model.apb_write(0x020, 1)
    model.core.status = 0xF
    assert model.apb_write(txpc.STATUS_ADDRESS, 0x5)
    assert model.apb_read(txpc.STATUS_ADDRESS) == (0xA, True)
    assert model.apb_write(txpc.COEF_FIRST + 0x10, 0x1234)
    assert model.apb_read(txpc.COEF_FIRST + 0x10) == (0, True)


def test_slots_case_is_timing_independent():
    case = make_cases.slots()
    trace = make_cases.check(case)
    outcomes = [outcome for _, outcome in trace.strobes]
    for outcome in ("replaced", "queued", "lost", "no_match"):
        assert outcome in outcomes
