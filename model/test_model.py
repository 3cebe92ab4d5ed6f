import math
import os
import sys
import traceback

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import albacore_model as model  # noqa: E402
import make_vectors  # noqa: E402

ZERO = model.ZERO
ONE = 1 << 20                                   # 1.0 in Q4.20
FULL = (1 << 23) - 1                            # just under 1.0 in error units
P_START = 128 << 16                             # delta of 128.0 in Q16.16
P_BOUND = 256 << 16


# FAULT SWITCH
# MODEL_FAULT=name runs the checks with one deliberately wrong constant, to
# show that the checks that depend on it fail.
FAULT = os.environ.get('MODEL_FAULT', '')


def fault_wrong_restart():
    original = model.carrier_restart
    model.carrier_restart = lambda n_s: original(n_s) + 1


def fault_literal_sync():
    decimate, interpolate = model.decimate_channel, model.interpolate_band
    model.decimate_channel = lambda samples, ends, syncs: decimate(samples, ends, {min(syncs)})
    model.interpolate_band = lambda inputs, starts, *rest: interpolate(inputs, set(sorted(starts)[:1]), *rest)


def fault_unmatched_lambda():
    model.forgetting_factor = lambda m: round(2 ** 16 * (1 - 2.0 ** -m))


FAULTS = {
    'nco': lambda: setattr(model, 'NCO_TABLE', [round(32767 * math.sin(2 * math.pi * a / 1024)) for a in range(256)]),
    'input': lambda: setattr(model, 'BEAT_CYCLES', 5),
    'halfband': lambda: setattr(model, 'HALFBAND_FIRST', (3, -25, 150, 150, -25, 4)),
    'decimator': lambda: setattr(model, 'DECIMATOR_SHIFT', 11),
    'interpolator': lambda: setattr(model, 'INTERPOLATOR_SHIFT', 14),
    'obs': lambda: setattr(model, 'OBS_SHIFT', 10),
    'latency': lambda: setattr(model, 'ANTI_INSERT_DELAY', 100),
    'restart': fault_wrong_restart,
    'sync': fault_literal_sync,
    'lambda': fault_unmatched_lambda,
    'vectors': lambda: setattr(model, 'CARRIER_ALIGN', 202),
    'rls_sign': lambda: None,
    'bound': lambda: None,
    'apriori': lambda: None,
}
if FAULT in FAULTS:
    FAULTS[FAULT]()

LOOP_SIGN = -1 if FAULT == 'rls_sign' else 1     # -1 adds the anti-signal to the leakage


# HELPERS
def rms(samples):
    a = np.array(samples, dtype=float).reshape(len(samples), -1)
    return float(np.sqrt(np.mean(np.sum(a ** 2, axis=1))))


def beats_to_cycles(beats, lead=3):
    cycles = [(0, 0)] * lead
    for x0, x1 in beats:
        cycles += [(1, make_vectors.pack_beat(x0, x1))] + [(0, 0)] * (model.BEAT_CYCLES - 1)
    return cycles


def single_band_config(carrier_freq, product, k, weights, syncs=(0,), term_shift=0, enable=1):
    words = {'carrier_freq': tuple(carrier_freq), 'bands': [(product, k)]}
    return {'bands': [{'enable': enable, 'product': product, 'freq': k, 'term_shift': term_shift,
                       'weights': weights}],
            'syncs': [(n_s, words) for n_s in syncs]}


def tone(count, megahertz, amplitude, rate=250.0):
    n = np.arange(count)
    signal = amplitude * np.exp(2j * np.pi * megahertz / rate * n)
    return [(int(round(v.real)), int(round(v.imag))) for v in signal]


def narrowband(seed, count, rms_level, bandwidth):
    return make_vectors.carrier_samples(np.random.default_rng(seed), count, rms_level, bandwidth)


def applied_value(w, u):
    return model.crs(model.weighted_sum(w, u), 12, 24)


# BAND-RATE LOOP
def band_loop(basis, leakage, delay=0, a_priori=True, m=4, bound=P_BOUND):
    w, P = [ZERO] * model.TERMS, model.p_initial(P_START)
    applied, used, trace = {}, -1, []
    for t in range(len(basis)):
        applied[t] = applied_value(w, basis[t])
        j = (t - delay) // 8 * 8
        if j < 0 or j <= used:
            continue
        used = j
        error = tuple(model.sat(leakage[j][k] - LOOP_SIGN * applied[j][k], 24) for k in (0, 1))
        reference = applied[j] if a_priori else applied_value(w, basis[j])
        w, P, info = model.rls_update(w, P, basis[j], error, reference, (4096, 0), m, bound)
        residual = [leakage[t][k] - LOOP_SIGN * applied_value(w, basis[t])[k] for k in (0, 1)]
        trace.append({'w': w[0], 'residual': math.hypot(*residual) / FULL,
                      'diagonal': max(P[i][i][0] for i in range(model.TERMS)) / 65536.0, 'info': info})
    return trace


def random_basis(rng, count, silent=()):
    basis = []
    for _ in range(count):
        terms = []
        for t in range(model.TERMS):
            v = 0 if t in silent else 8000 * (rng.standard_normal() + 1j * rng.standard_normal())
            terms.append((int(np.clip(round(v.real), -32768, 32767)), int(np.clip(round(v.imag), -32768, 32767))))
        basis.append(terms)
    return basis


# TESTS
TESTS = []


def check(function):
    TESTS.append(function)
    return function


@check
def test_nco_folding():
    direct = [round(32767 * math.sin(2 * math.pi * (i + 0.5) / 1024)) for i in range(1024)]
    folded = [model.nco_sin(i) for i in range(1024)]
    wrong = sum(a != b for a, b in zip(direct, folded))
    cos_ok = all(model.phasor(i << 22)[0] == direct[(i + 256) % 1024] for i in range(1024))
    print('  folded table against the full sine: %d of 1024 entries differ' % wrong)
    assert wrong == 0 and cos_ok


@check
def test_nco_spur():
    worst = -200.0
    count = 1 << 14
    for multiple in (1, 3, 5, 17, 257, 1001, 4097):
        word = multiple << 18
        samples = np.array([complex(*model.phasor(n * word & model.MASK)) for n in range(count)])
        spectrum = np.abs(np.fft.fft(samples)) ** 2
        carrier = int(np.argmax(spectrum))
        spur = np.max(np.delete(spectrum, carrier))
        worst = max(worst, 10 * math.log10(spur / spectrum[carrier]))
    print('  worst spur over seven words: %.1f dBc' % worst)
    assert worst < -59.0


@check
def test_carrier_input():
    x0 = [(100 + n, -n) for n in range(12)]
    x1 = [(-300 - n, 7 * n) for n in range(12)]
    cycles = beats_to_cycles(list(zip(x0, x1)), lead=5)
    cycles[5 + 4 * 3] = (0, 0x0123456789ABCDEF)         # missing beat 3 with data on the bus
    cycles[5 + 4 * 7 + 2] = (1, 0x7FFF7FFF7FFF7FFF)     # extra beat between 7 and 8
    port = model.carrier_input(cycles)
    expected = [(a, b) if n != 3 else (ZERO, ZERO) for n, (a, b) in enumerate(zip(x0, x1))]
    print('  lock at cycle %d, missing beats %s, extra beat at cycle %s' % (port['lock'], port['missing'], port['extra']))
    assert port['lock'] == 5 and port['missing'] == [3] and port['extra'] == [35]
    assert port['beats'] == expected


@check
def test_halfband():
    count = 40
    impulse = [0] * count
    impulse[10] = 16384
    z = model.interpolate_carrier([(v, 0) for v in impulse])
    response = [s[0] for s in z]
    centre = 4 * 10 + model.halfband_centre()
    taps = response[centre - 13:centre + 14]
    first = np.array([3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3]) / 256.0
    second = np.array([-1, 0, 9, 16, 9, 0, -1]) / 16.0
    ideal = np.convolve(np.kron(first, [1, 0])[:-1], second) * 16384
    error = max(abs(a - b) for a, b in zip(taps, ideal))
    symmetric = all(taps[i] == taps[-1 - i] for i in range(len(taps)))
    constant = model.interpolate_carrier([(12345, -2222)] * 20)[-1]
    print('  impulse response centre %d, largest error against the ideal taps %.2f LSB, dc %s' %
          (response.index(max(response)) - 40, error, constant))
    assert response.index(max(response)) == centre and symmetric and error <= 1 and constant == (12345, -2222)


@check
def test_carrier_tone():
    beats, amplitude, offset, sync = 400, 16000.0, 50.0, 3
    x = tone(beats, 10.0, amplitude)
    word = make_vectors.frequency_word(offset)
    cm = model.carrier_path(x, [(sync, word)])
    restart = 4 * sync + 13
    errors = []
    for q in range(restart + 40, len(cm) - 40):
        phase = (q - restart) * word & model.MASK
        angle = 2 * math.pi * ((phase >> 22) + 0.5) / 1024
        ideal = amplitude * np.exp(1j * (2 * math.pi * 10.0 / 250 * (q - 13) / 4 + angle))
        errors.append(abs(complex(*cm[q]) - ideal))
    print('  tone through both half-bands and the mixer: rms error %.2f LSB, largest %.2f LSB' %
          (rms(errors), max(errors)))
    assert rms(errors) < 2.0 and max(errors) < 6.0


def boxcar_power(length, order=model.CIC_ORDER):
    h = np.array([1], dtype=np.int64)
    for _ in range(order):
        h = np.convolve(h, np.ones(length, dtype=np.int64))
    return h


@check
def test_decimator():
    count = 200
    ends = [(8 * j + 7, 0, j) for j in range(count // 8)]
    samples = [0] * count
    samples[83] = 1000
    out = model.decimate_channel(samples, ends, {0})
    h = boxcar_power(8)
    expected = [model.rs(1000 * int(h[n - 83]) if 0 <= n - 83 < len(h) else 0, model.DECIMATOR_SHIFT, 16)
                for n, _, _ in ends]
    constant = model.decimate_channel([-12345] * count, ends, {0})
    print('  gain %d, impulse response matches the order-4 boxcar: %s, dc out %d' %
          (int(h.sum()), out == expected, constant[-1]))
    assert int(h.sum()) == 1 << 12 and out == expected and constant[-1] == -12345


@check
def test_interpolator():
    combs, inputs = [0] * model.CIC_ORDER, {}
    for j in range(10):
        inputs[32 * j] = (model.cic_comb(1 if j == 2 else 0, combs, model.INTERPOLATOR_WIDTH), 0)
    registers = [0] * model.CIC_ORDER
    raw = model.cic_integrate([inputs.get(p, ZERO)[0] for p in range(320)], registers, model.INTERPOLATOR_WIDTH)
    h = boxcar_power(32)
    impulse_ok = raw[64:64 + len(h)] == [int(v) for v in h] and not any(raw[:64])
    combs, inputs = [[0] * 4, [0] * 4], {}
    for j in range(12):
        inputs[32 * j] = tuple(model.cic_comb(v, combs[k], model.INTERPOLATOR_WIDTH) for k, v in enumerate((1000, -777)))
    out = model.interpolate_band(inputs, {0}, 0, 384, [[0] * 4, [0] * 4])
    per_phase = {int(h[r::32].sum()) for r in range(32)}
    print('  gain per output phase %s, impulse response matches: %s, dc out %s, centre %d' %
          (sorted(per_phase), impulse_ok, out[-1], model.interpolator_centre()))
    assert per_phase == {1 << 15} and impulse_ok and out[-1] == (1000, -777)


@check
def test_obs_decimator():
    registers = model.obs_registers()
    full = model.obs_frontend([(8191, -8192)] * 400, 0, [(10, 0)], 0, registers)
    o = model.crs(model.cmul((8191 * 4, -8192 * 4), model.conj(model.phasor(0))))
    expected = tuple(model.rs(v * 24 ** 4, 11, 24) for v in o)
    gain = 24 ** 4 / 2 ** 11
    registers = model.obs_registers()
    impulse = [(0, 0)] * 300
    impulse[100] = (1000, 0)
    response = model.obs_frontend(impulse, 0, [(0, 0)], 0, registers)
    h = boxcar_power(24)
    xo = model.crs(model.cmul((4000, 0), model.conj(model.phasor(0))))[0]
    ideal = [model.rs(xo * int(h[24 * i + 23 - 100]) if 0 <= 24 * i + 23 - 100 < len(h) else 0, 11, 24)
             for i, _ in response]
    print('  gain %.0f, full-scale dc gives %s (%.3f of full scale), impulse response matches: %s' %
          (gain, full[-1][1], abs(full[-1][1][1]) / 2 ** 23, [e[0] for _, e in response] == ideal))
    assert gain == 162 and full[-1][1] == expected and abs(expected[1]) < 2 ** 23
    assert [e[0] for _, e in response] == ideal


def impulse_centre(signal):
    weights = np.array([s[0] for s in signal], dtype=float)
    return float(np.sum(np.arange(len(weights)) * weights) / np.sum(weights))


@check
def test_latency():
    carrier_terms, anti_terms = model.latency()
    print('  carrier path %s = %d, anti-signal path %s = %d cycles' % (' + '.join(map(str, carrier_terms)),
          sum(carrier_terms), ' + '.join(map(str, anti_terms)), sum(anti_terms)))

    # measured from impulses, port edge to the centre of the response
    beats = 200
    carrier_measured, anti_measured = [], []
    for n0 in range(40, 48):
        x0 = [(32767, 0) if n == n0 else ZERO for n in range(beats)]
        edge = model.COMPOSITE_DEPTH - model.BEAT_CYCLES * n0
        alone = single_band_config((0, 0), 0, 0, [ZERO] * 8, enable=0)
        out = model.simulate(alone, beats_to_cycles(list(zip(x0, [ZERO] * beats))), 4 * beats)['out']
        carrier_measured.append(impulse_centre(out) + edge)
        band = single_band_config((0, 0), 0, 0, [(-ONE, 0)] + [ZERO] * 7)
        anti = model.simulate(band, beats_to_cycles(list(zip(x0, [(32767, 0)] * beats))), 4 * beats)['anti'][0]
        anti_measured.append(impulse_centre(anti) + edge)
    carrier_mean, anti_mean = np.mean(carrier_measured), np.mean(anti_measured)
    print('  measured from impulses: carrier path %.3f, anti-signal path %.3f cycles' % (carrier_mean, anti_mean))
    assert sum(carrier_terms) == sum(anti_terms) == 230
    assert abs(carrier_mean - 230) < 0.05 and abs(anti_mean - 230) < 0.05


@check
def test_version():
    words = [model.version(2), model.version(2, metal_revision=1)]
    print('  VERSION on the base layers 0x%08x, on metal fix 1 0x%08x' % tuple(words))
    assert words == [0x00010002, 0x00010102]


def product_reference(carriers, p):
    q = p - model.CARRIER_ALIGN
    c0, c1 = complex(*carriers[0][q]), complex(*carriers[1][q])
    return c0 * c0 * c1.conjugate() / 2 ** 30


@check
def test_alignment():
    beats, second = 2400, 1205
    f0, f1 = 60.0, 40.0
    x0 = narrowband(11, beats, 0.3, 0.5)
    x1 = narrowband(12, beats, 0.3, 0.5)
    words = (make_vectors.frequency_word(f0), make_vectors.frequency_word(f1))
    k = make_vectors.band_word(2 * f0 - f1 - 1.0)
    config = single_band_config(words, 0, k, [(-ONE, 0)] + [ZERO] * 7, syncs=(0, second))
    result = model.simulate(config, beats_to_cycles(list(zip(x0, x1))), 4 * beats)
    anti, carriers = result['anti'][0], result['carriers']
    figures = []
    switch = model.band_restart(second)
    for first, stop in ((600, switch - 300), (switch + 400, 4 * beats - 100)):
        error = [abs(complex(*anti[p]) - product_reference(carriers, p)) for p in range(first, stop)]
        level = rms([abs(product_reference(carriers, p)) for p in range(first, stop)])
        figures.append(rms(error) / level)
    print('  anti-signal against the product of the composite: rms error %.2f%% before and %.2f%% after a sync at beat %d'
          % (100 * figures[0], 100 * figures[1], second))
    assert max(figures) < 0.03


@check
def test_sync_restart():
    beats, second = 1600, 805
    x0 = narrowband(21, beats, 0.3, 2.0)
    x1 = narrowband(22, beats, 0.3, 2.0)
    words = (make_vectors.frequency_word(31.0), make_vectors.frequency_word(-17.0))
    weights = [(ONE // 8, -ONE // 16)] * 8
    config = single_band_config(words, 0, make_vectors.band_word(78.0), weights, syncs=(0, second), term_shift=0x22222222)
    anti = model.simulate(config, beats_to_cycles(list(zip(x0, x1))), 4 * beats)['anti'][0]
    before = max(abs(complex(*s)) for s in anti[1000:4 * second])
    after = max(abs(complex(*s)) for s in anti[4 * second + 600:])
    print('  peak anti-signal %.0f before and %.0f after a sync at beat %d (offset %d in the frame)' %
          (before, after, second, second % 8))
    assert after < 2 * before


@check
def test_dr1_phases():
    rng = np.random.default_rng(5)
    phases = [0, 0.25, 0.5, 0.75] + list(rng.uniform(0, 1, 8))
    leakage = [(FULL, 0)] * 200
    worst, figures = 0.0, None
    for turn in phases:
        u = (int(round(32767 * math.cos(2 * math.pi * turn))), int(round(32767 * math.sin(2 * math.pi * turn))))
        trace = band_loop([[u] + [ZERO] * 7] * 200, leakage)
        residuals = [step['residual'] for step in trace]
        if turn == 0:
            figures = [residuals[i] for i in (0, 1, 2, 9)]
            first_weight = trace[0]['w'][0] / ONE
        worst = max(worst, residuals[9])
    print('  u = 1: w = %.3f after one update, residual %.4f, %.4f, %.4f after 1, 2, 3 and %.5f after 10 updates'
          % (first_weight, *figures))
    print('  worst residual after 10 updates over %d basis phases: %.5f' % (len(phases), worst))
    assert worst < 0.01


@check
def test_dr15_lambda():
    table = {4: 61681, 6: 64528, 8: 65281, 10: 65472, 12: 65520}
    table_ok = all(model.forgetting_factor(m) == v for m, v in table.items())
    worst = max(abs(model.forgetting_factor(m) * (1 + 2.0 ** -m) - 65536) for m in range(4, 13))

    # no excitation: P is divided by lambda with one shift and add
    rng = np.random.default_rng(15)
    P = [[None] * 8 for _ in range(8)]
    for i in range(8):
        for j in range(i, 8):
            P[i][j] = (int(rng.integers(1 << 20, 1 << 24)), 0 if i == j else int(rng.integers(-1 << 20, 1 << 20)))
            P[j][i] = model.conj(P[i][j], 32)
    shift_add = True
    for m in (4, 7, 12):
        _, updated, info = model.rls_update([ZERO] * 8, P, [ZERO] * 8, ZERO, ZERO, (4096, 0), m, 1 << 30)
        shift_add &= all(updated[i][j] == tuple(model.sat(v + (v >> m), 32) for v in P[i][j]) and
                         updated[j][i] == model.conj(updated[i][j], 32) for i in range(8) for j in range(i, 8))
        shift_add &= info['alpha'] == model.forgetting_factor(m)
    print('  lambda table matches: %s, largest |lambda (1 + 2^-m) - 1| over m = 4..12: %.2f LSB, '
          'P without excitation is P + (P >>> m): %s' % (table_ok, worst, shift_add))
    assert table_ok and worst <= 1.0 and shift_add


@check
def test_dr6_bound():
    rng = np.random.default_rng(6)
    bound = (1 << 31) - 1 if FAULT == 'bound' else P_BOUND
    w_true = [(int(rng.uniform(-0.5, 0.5) * ONE), int(rng.uniform(-0.5, 0.5) * ONE)) for _ in range(8)]
    quiet, active = random_basis(rng, 200 * 8, silent=(7,)), random_basis(rng, 100 * 8)
    basis = quiet + active
    leakage = [applied_value(w_true, u) for u in basis]
    figures = {}
    for name, limit in (('bounded', bound), ('unbounded', (1 << 31) - 1)):
        trace = band_loop(basis, leakage, bound=limit)
        figures[name] = (max(step['diagonal'] for step in trace[:200]), trace[-1]['residual'])
    print('  term 7 silent for 200 updates, then active for 100: largest diagonal %.1f with a bound of %.1f, '
          '%.1f without; final residual %.5f with, %.5f without' %
          (figures['bounded'][0], bound / 65536.0, figures['unbounded'][0], figures['bounded'][1],
           figures['unbounded'][1]))
    assert figures['bounded'][0] <= P_BOUND / 65536.0 * (1 + 2 ** -4) and figures['bounded'][1] < 0.01


@check
def test_long_loop_delay():
    delay = 64
    basis = [[(32767, 0)] + [ZERO] * 7] * 600
    leakage = [(FULL, 0)] * 600
    figures = {}
    for name, a_priori in (('with', FAULT != 'apriori'), ('without', False)):
        trace = band_loop(basis, leakage, delay=delay, a_priori=a_priori)
        weights = [step['w'][0] / ONE for step in trace]
        figures[name] = (max(weights), weights[-1])
    print('  loop delay %d band samples, an update every 8: peak weight %.3f with the a-priori correction, '
          '%.3f without (target 1.000)' % (delay, figures['with'][0], figures['without'][0]))
    assert figures['with'][0] < 1.02 and abs(figures['with'][1] - 1) < 0.01


# CLOSED LOOP OF THE WHOLE MODEL
# The transmitter is a memoryless odd-order amplifier at 1 GS/s. The
# observation receiver delays, scales and resamples its output to 750 MS/s
# and quantizes it to 14 bits. Carriers sit 62.5 and 125 MHz above the band,
# on nulls of the observation decimator.
AMPLIFIER = (-0.4 + 0.15j, 0.1 - 0.05j)
RECEIVER_GAIN = 0.8 * np.exp(0.9j)
ANALOG_DELAY = 20                               # tx cycles
OBS_START = 9                                   # obs sample that starts frame 0
BAND_MHZ = 40.0


def resampler_taps():
    cutoff, half = 0.35, 16
    taps = []
    for phase in range(3):
        x = phase / 3.0 - np.arange(-half + 1, half + 1)
        window = 0.42 + 0.5 * np.cos(np.pi * x / half) + 0.08 * np.cos(2 * np.pi * x / half)
        taps.append(2 * cutoff * np.sinc(2 * cutoff * x) * window)
    return taps, half


def loop_setup(beats):
    x0 = narrowband(31, beats, 0.25, 2.0)
    x1 = narrowband(32, beats, 0.25, 2.0)
    words = (make_vectors.frequency_word(BAND_MHZ + 62.5), make_vectors.frequency_word(BAND_MHZ + 125.0))
    k = make_vectors.band_word(BAND_MHZ)
    shifts = make_vectors.term_shift_word([3, 7, 7, 11] * 2)
    config = single_band_config(words, 0, k, [ZERO] * 8, term_shift=shifts, enable=0)
    result = model.simulate(config, beats_to_cycles(list(zip(x0, x1))), 4 * beats)
    carriers = result['out']

    # error index whose decimator window is centred on the response to y[0]
    centre = model.insert_index(7) + model.interpolator_centre() + ANALOG_DELAY
    delay = round((3 * centre / 4 - OBS_START + 23) / 24)
    return {'k': k, 'carriers': carriers, 'basis': result['bands'][0]['basis'], 'ends': result['ends'], 'delay': delay}


def run_loop(setup, weights, c=(4096, 0), rls=True, m=6, pairs=None):
    k, carriers, basis, delay = setup['k'], setup['carriers'], setup['basis'], setup['delay']
    taps, half = resampler_taps()
    restarts = [(model.band_restart(0), 3 * k & model.MASK)]
    combs, registers, obs = [[0] * 4, [0] * 4], [[0] * 4, [0] * 4], model.obs_registers()
    analog = np.zeros(len(carriers) + 64, dtype=complex)
    w, P = list(weights), model.p_initial(P_START)
    applied, errors, collected, trace = {}, {}, [], []
    produced, next_obs, used = 0, 0, -1
    for f, (n, _, j) in enumerate(setup['ends']):
        ya, applied[j] = model.anti_sample(w, basis[f])
        insert = model.insert_index(n)
        stop = min(insert + model.INTERPOLATION, len(carriers))
        if stop <= insert:
            break
        inputs = {insert: tuple(model.cic_comb(ya[i], combs[i], model.INTERPOLATOR_WIDTH) for i in (0, 1))}
        anti = model.band_mixer(model.interpolate_band(inputs, {insert} if j == 0 else set(), produced, stop,
                                                       registers), produced, restarts)
        for p in range(produced, stop):
            total = complex(*[model.sat(carriers[p][i] + anti[p - produced][i], 16) for i in (0, 1)]) / 32768
            analog[p] = total * (1 + AMPLIFIER[0] * abs(total) ** 2 + AMPLIFIER[1] * abs(total) ** 4)
        produced = stop

        # observation samples whose resampling window is complete
        samples, first = [], next_obs
        while (4 * next_obs) // 3 - ANALOG_DELAY + half < produced:
            index = np.arange(2 * half) + (4 * next_obs) // 3 - ANALOG_DELAY - half + 1
            window = np.where(index >= 0, analog[np.maximum(index, 0)], 0)
            value = RECEIVER_GAIN * np.dot(window, taps[next_obs % 3]) * 8192
            samples.append(tuple(int(np.clip(round(v), -8192, 8191)) for v in (value.real, value.imag)))
            next_obs += 1
        errors.update(model.obs_frontend(samples, first, [(OBS_START, 0)], k, obs))

        # newest unused pair
        pair = (max(errors, default=-1) - delay) // 8 * 8
        if pair < 8 or pair <= used or len(errors) < delay + 8:
            continue
        used = pair
        if not rls:
            collected.append((errors[pair + delay], applied[pair]))
            if len(collected) == pairs:
                break
            continue
        w, P, info = model.rls_update(w, P, basis[pair], errors[pair + delay], applied[pair], c, m, P_BOUND)
        trace.append(info)
    return {'errors': errors, 'pairs': collected, 'trace': trace, 'weights': w}


def error_power(errors, indices):
    return float(np.mean([errors[i][0] ** 2 + errors[i][1] ** 2 for i in indices])) / 2.0 ** 46


@check
def test_dr1_closed_loop():
    setup = loop_setup(14000)

    # loop probe with a test weight of +0.5 and -0.5 on term 0
    sums = []
    for sign in (1, -1):
        pairs = run_loop(setup, [(sign * ONE // 2, 0)] + [ZERO] * 7, rls=False, pairs=64)['pairs']
        sums.append((sum(complex(*e) * complex(*yr).conjugate() for e, yr in pairs),
                     sum(abs(complex(*yr)) ** 2 for _, yr in pairs)))
    gain = -(sums[0][0] + sums[1][0]) / (sums[0][1] + sums[1][1])
    correction = 4096 * LOOP_SIGN / gain
    c = (int(round(correction.real)), int(round(correction.imag)))

    leakage = run_loop(setup, [ZERO] * 8, rls=False)['errors']
    result = run_loop(setup, [ZERO] * 8, c=c)
    window = range(600, max(result['errors']) + 1)
    before, after = error_power(leakage, window), error_power(result['errors'], window)
    print('  loop delay %d, measured loop gain %.3f at %.1f degrees, correction word (%d, %d)' %
          (setup['delay'], abs(gain), math.degrees(np.angle(gain)), *c))
    print('  error power over band samples %d to %d: %.1f dBFS without cancellation, %.1f dBFS with the loop '
          'closed (%.1f dB lower, %d updates)' % (window[0], window[-1], 10 * math.log10(before),
                                                 10 * math.log10(after), 10 * math.log10(before / after),
                                                 len(result['trace'])))
    assert 10 * math.log10(before / after) > 20


@check
def test_vectors_current():
    stale = []
    for name in make_vectors.SCENARIOS:
        files, _ = make_vectors.build(name, 2048)
        for kind, words in files.items():
            path = os.path.join(os.path.dirname(__file__), '..', 'tests', 'cases', '%s.%s.hex' % (name, kind))
            lines = open(path).read().split('\n')[1:-1] if os.path.exists(path) else []
            if lines != ['%08x' % w for w in words]:
                stale.append(os.path.basename(path))
    print('  files that differ from the model: %s' % (', '.join(stale) or 'none'))
    assert not stale


def main():
    if FAULT and FAULT not in FAULTS:
        print('unknown MODEL_FAULT %s' % FAULT)
        return 2
    passed = failed = 0
    for test in TESTS:
        print(test.__name__[5:])
        try:
            test()
            passed += 1
        except AssertionError:
            print('  FAILED')
            failed += 1
        except Exception:
            traceback.print_exc()
            failed += 1
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
