import argparse
import os
import sys

import numpy as np

import albacore_model as model

LEAD_CYCLES = 6                                 # idle cycles before beat 0
NO_SYNC = 0xFFFFFFFF
SCENARIOS = ('carriers_only', 'products_0_2', 'products_1_3', 'second_sync', 'lock_sync')
SHORT_SCENARIOS = {'lock_sync': 4}             # a quarter of the beats


def frequency_word(megahertz):
    return round(megahertz * 1e6 / 1e9 * 2 ** 32) & model.MASK


def band_word(megahertz):
    return round(megahertz * 1e6 / 3e9 * 2 ** 32) & model.MASK


def term_shift_word(shifts):
    return sum(s << (4 * t) for t, s in enumerate(shifts))


def carrier_samples(rng, count, rms, bandwidth):
    frequencies = np.fft.fftfreq(count, 1 / 250.0)
    spectrum = (rng.standard_normal(count) + 1j * rng.standard_normal(count)) * (np.abs(frequencies) < bandwidth / 2)
    signal = np.fft.ifft(spectrum)
    signal *= rms * 32768 / np.sqrt(np.mean(np.abs(signal) ** 2))
    parts = [np.clip(np.round(v), -32768, 32767).astype(int) for v in (signal.real, signal.imag)]
    return [(int(i), int(q)) for i, q in zip(*parts)]


def random_weights(rng, largest):
    scale = largest * 2 ** 20
    return [(int(rng.uniform(-scale, scale)), int(rng.uniform(-scale, scale))) for _ in range(model.TERMS)]


# SCENARIOS
def scenario(name, beats, rng):
    base = {'carriers_only': (37.5, -121.3), 'products_0_2': (61.7, 143.9),
            'products_1_3': (-88.2, 23.4), 'second_sync': (-47.3, 70.6)}[name]
    products = {'carriers_only': (0, 2), 'products_0_2': (0, 2),
                'products_1_3': (1, 3), 'second_sync': (0, 3)}[name]
    carrier_freq = [frequency_word(f) for f in base]
    bands = []
    for b, product in enumerate(products):
        # band centre a few MHz off the product, so the basis NCO turns
        m0, m1 = model.PRODUCTS[product]
        centre = m0 * base[0] + m1 * base[1] + (4.1 if b else -2.7)
        shifts = [4, 7, 7, 10] if product < 2 else [9, 12, 12, 15]
        bands.append({'enable': int(name != 'carriers_only'), 'product': product, 'freq': band_word(centre),
                      'term_shift': term_shift_word(shifts + [s - 1 for s in shifts]),
                      'weights': random_weights(rng, 0.25 if b else 0.4)})

    words = {'carrier_freq': tuple(carrier_freq), 'bands': [(b['product'], b['freq']) for b in bands]}
    syncs = [(0, words)]
    if name == 'second_sync':
        later = dict(words, bands=[words['bands'][0], (products[1], band_word(-180.2))])
        syncs.append((beats // 2 + 5, later))
    config = {'bands': bands, 'syncs': syncs}

    # beats with a few holes and one beat out of phase
    x0 = carrier_samples(rng, beats, 0.2, 3.0)
    x1 = carrier_samples(rng, beats, 0.2, 5.0)
    for n in (301, 302, 900):
        x0[n], x1[n] = (-32768, -32768), (32767, -32768)
    missing = sorted(int(n) for n in rng.choice(np.arange(50, beats - 50), 3, replace=False))
    extra = int(rng.integers(beats // 4, beats // 2)) * model.BEAT_CYCLES + LEAD_CYCLES + 2
    cycles = []
    for c in range(LEAD_CYCLES + model.BEAT_CYCLES * beats):
        filler = int(rng.integers(0, 2 ** 64, dtype=np.uint64))
        n, slot = divmod(c - LEAD_CYCLES, model.BEAT_CYCLES)
        if c < LEAD_CYCLES or (slot and c != extra) or (not slot and n in missing):
            cycles.append((0, filler))
        elif c == extra:
            cycles.append((1, filler))
        else:
            cycles.append((1, pack_beat(x0[n], x1[n])))
    return config, cycles


# The lock_sync run enables the input and requests the sync in one write while beats
# already run, so the file starts with the locking beat and has no holes.
def lock_sync_scenario(beats, rng):
    base = (29.3, -63.8)
    m0, m1 = model.PRODUCTS[0]
    weights = [model.ZERO] * model.TERMS
    weights[4] = (1 << 20, 0)
    bands = [{'enable': 1, 'product': 0, 'freq': band_word(m0 * base[0] + m1 * base[1] + 3.3),
              'term_shift': term_shift_word([4, 7, 7, 10, 1, 7, 7, 10]), 'weights': weights},
             {'enable': 0, 'product': 0, 'freq': 0, 'term_shift': 0, 'weights': [model.ZERO] * model.TERMS}]
    words = {'carrier_freq': tuple(frequency_word(f) for f in base),
             'bands': [(b['product'], b['freq']) for b in bands]}
    config = {'bands': bands, 'syncs': [(0, words)]}

    x0 = carrier_samples(rng, beats, 0.25, 3.0)
    x1 = carrier_samples(rng, beats, 0.25, 5.0)
    cycles = []
    for c in range(LEAD_CYCLES + model.BEAT_CYCLES * beats):
        n, slot = divmod(c - LEAD_CYCLES, model.BEAT_CYCLES)
        if c < LEAD_CYCLES or slot:
            cycles.append((0, int(rng.integers(0, 2 ** 64, dtype=np.uint64))))
        else:
            cycles.append((1, pack_beat(x0[n], x1[n])))
    return config, cycles


def pack_beat(x0, x1):
    return sum((v & 0xFFFF) << (16 * k) for k, v in enumerate(x0 + x1))


# FILES
def config_words(config):
    first, later = config['syncs'][0][1], config['syncs'][-1]
    words = list(first['carrier_freq'])
    for band in config['bands']:
        words += [band['enable'], band['product'], band['freq'], band['term_shift']]
        for wi, wq in band['weights']:
            words += [wi & model.MASK, wq & model.MASK]
    words.append(later[0] if len(config['syncs']) > 1 else NO_SYNC)
    words += list(later[1]['carrier_freq'])
    for product, k in later[1]['bands']:
        words += [product, k]
    return words


def beat_words(cycles):
    words = []
    for valid, data in cycles:
        words += [valid, data & model.MASK, data >> 32]
    return words


def expected_words(out):
    return [(q & 0xFFFF) << 16 | (i & 0xFFFF) for i, q in out]


def render(words, header):
    return '// ' + header + '\n' + ''.join('%08x\n' % w for w in words)


def build(name, beats):
    rng = np.random.default_rng(SCENARIOS.index(name) + 1)
    beats //= SHORT_SCENARIOS.get(name, 1)
    if name == 'lock_sync':
        config, cycles = lock_sync_scenario(beats, rng)
    else:
        config, cycles = scenario(name, beats, rng)
    result = model.simulate(config, cycles, model.BEAT_CYCLES * beats)
    files = {'config': config_words(config), 'beats': beat_words(cycles), 'expected': expected_words(result['out'])}
    return files, result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--beats', type=int, default=2048)
    parser.add_argument('--out', default='tests/cases')
    parser.add_argument('--check', action='store_true', help='compare with the files instead of writing them')
    args = parser.parse_args()

    arguments = '--beats %d --out %s' % (args.beats, args.out)
    stale = 0
    for name in SCENARIOS:
        files, result = build(name, args.beats)
        port = result['port']
        clipped = sum(1 for i, q in result['out'] if 32767 in (abs(i), abs(q)) or -32768 in (i, q))
        print('%-14s missing beats %s, extra beat at cycle %s, %d clipped samples' %
              (name, port['missing'], port['extra'], clipped))
        for kind, words in files.items():
            path = os.path.join(args.out, '%s.%s.hex' % (name, kind))
            text = render(words, 'generated by model/make_vectors.py %s: %s %s' % (arguments, name, kind))
            if args.check:
                current = open(path).read() if os.path.exists(path) else ''
                if current != text:
                    print('stale:', path)
                    stale += 1
            else:
                with open(path, 'w') as handle:
                    handle.write(text)
    return 1 if stale else 0


if __name__ == '__main__':
    sys.exit(main())
