#!/usr/bin/env python3
import argparse
import math
import os
import random

MASK = (1 << 32) - 1
TERMS = 8

# TESTBENCH TIMING, IN TX CYCLES
RESET_CYCLES = 10                # rst_n low in cycles 0 to 9
BEAT_ZERO = 24                   # edge E_0
BASIS_STAGE = 43                 # basis_valid after the port edge of the frame's last beat
VECTOR_START = 15                # weights of a vector are taken in this cycle after basis_valid
RING_WRITE = 31                  # ring entry readable from this cycle after basis_valid
CAPTURE_STAGE = 3                # captured words visible after the port edge of the sync beat
LATE_CAPTURE_STAGE = 6           # the latest capture that the product selection allows
FLUSH = 400

# OBSERVATION TIMING, IN OBS CYCLES
OBS_RESET_CYCLES = 10
OBS_WRITE = 16                   # last sample in the port register to the edge that writes it
OBS_COUNT = 17                   # to the edge that moves the Gray count


# ARITHMETIC
def sat(v, width):
    top = 1 << (width - 1)
    return max(-top, min(top - 1, v))


def rs(v, s, width):
    return sat((v + (1 << (s - 1))) >> s if s else v, width)


def wrap(v, width):
    v &= (1 << width) - 1
    return v - (1 << width) if v >> (width - 1) else v


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def crs(v, s=15, width=16):
    return (rs(v[0], s, width), rs(v[1], s, width))


def conj(a):
    return (a[0], sat(-a[1], 16))


def scale(g, a):
    return (rs(g * a[0], 15, 16), rs(g * a[1], 15, 16))


def pack(value, width):
    return value & ((1 << width) - 1)


def pack_complex(a, width=16):
    return pack(a[1], width) << width | pack(a[0], width)


# NCO
QUARTER = [round(32767 * math.sin(2 * math.pi * (a + 0.5) / 1024)) for a in range(256)]


def sine_of(i):
    a = i & 255
    value = QUARTER[255 - a] if (i >> 8) & 1 else QUARTER[a]
    return -value if (i >> 9) & 1 else value


def phasor(phase):
    i = phase >> 22
    return (sine_of((i + 256) & 1023), sine_of(i))


# CIC
class Integrators:
    def __init__(self, width):
        self.width = width
        self.state = [0] * 4

    def step(self, x):
        for k in range(4):
            x = self.state[k] = wrap(self.state[k] + x, self.width)
        return x


class Combs:
    def __init__(self, width):
        self.width = width
        self.state = [0] * 4

    def step(self, x):
        for k in range(4):
            x, self.state[k] = wrap(x - self.state[k], self.width), x
        return x


# BASIS
PRODUCTS = {0: (2, -1), 1: (-1, 2), 2: (3, -2), 3: (-2, 3)}


def shift_word(words):
    c0, c1, product, k = words
    m0, m1 = PRODUCTS[product]
    return 4 * (m0 * c0 + m1 * c1 - 3 * k) & MASK


def base_product(product, x0, x1):
    if product in (1, 3):
        x0, x1 = x1, x0
    t = crs(cmul(x0, x0))
    if product < 2:
        return crs(cmul(t, conj(x1)))
    t = crs(cmul(t, x0))
    s = crs(cmul(conj(x1), conj(x1)))
    return crs(cmul(t, s))


def beat_terms(x0, x1, product, phase):
    g0 = rs(x0[0] * x0[0] + x0[1] * x0[1], 15, 16)
    g1 = rs(x1[0] * x1[0] + x1[1] * x1[1], 15, 16)
    g01 = rs(g0 * g1, 15, 16)
    h = crs(cmul(base_product(product, x0, x1), phasor(phase)))
    return [h, scale(g0, h), scale(g1, h), scale(g01, h)]


def shifted(u, s):
    return (sat(u[0] << s, 16), sat(u[1] << s, 16))


# TX CASE
class TxCase:
    def __init__(self, name, beats, syncs, term_shift):
        self.name = name
        self.beats = beats
        self.syncs = syncs                       # [(n_s, (c0, c1, product, k))]
        self.term_shift = term_shift
        self.capture_stage = CAPTURE_STAGE
        self.cycles = BEAT_ZERO + 4 * len(beats) + FLUSH
        self.band_enable = [1] * self.cycles
        self.apb = {}                            # cycle: ('write', term, data) or ('commit',)
        self.rls = {}
        self.ring_index = [0] * self.cycles
        self.rls_read_term = [0] * self.cycles
        self.weight_read_term = [0] * self.cycles
        self.history = {}                        # cycle: address

    def sync_at(self, n):
        current = None
        for s, (n_s, words) in enumerate(self.syncs):
            if n_s <= n:
                current = s
        return current


def simulate_tx(case):
    beats, syncs = case.beats, case.syncs
    cycles = case.cycles
    port = {}

    # carrier input and captured words
    capture = [(0, 0, 0, 0, 0)] * cycles         # c0, c1, product, k, words_changed
    previous = (0, 0, 0, 0)
    for n_s, words in syncs:
        changed = int(words != previous)
        for c in range(BEAT_ZERO + 4 * n_s + case.capture_stage, cycles):
            capture[c] = words + (changed,)
        previous = words

    frame_starts = set()
    last_beats = []
    for n in range(len(beats)):
        s = case.sync_at(n)
        index = last = first = 0
        if s is not None:
            n_s = syncs[s][0]
            index = (n - n_s) // 8
            last = (n - n_s) % 8 == 7
            first = n == n_s
        if first:
            frame_starts.add(BEAT_ZERO + 4 * n + 2)
        if last:
            last_beats.append((n, index))
        port[BEAT_ZERO + 4 * n + 2] = (beats[n], int(first), int(last), index)

    # terms and decimation
    integrators = [[Integrators(28), Integrators(28)] for _ in range(TERMS)]
    combs = [[Combs(28), Combs(28)] for _ in range(TERMS)]
    shifts = [case.term_shift >> (4 * t) & 15 for t in range(TERMS)]
    earlier = [(0, 0)] * 4
    vectors = {}                                 # basis_valid cycle: (j, U, frame end beat)
    last_set = dict(last_beats)
    sync_beats = {n_s for n_s, _ in syncs}
    for n, (x0, x1) in enumerate(beats):
        if n in sync_beats:
            for t in range(TERMS):
                integrators[t] = [Integrators(28), Integrators(28)]
                combs[t] = [Combs(28), Combs(28)]
        s = case.sync_at(n)
        product, phase = 0, 0
        if s is not None:
            n_s, words = syncs[s]
            product = words[2]
            phase = (n - n_s) * shift_word(words) & MASK
        u = beat_terms(x0, x1, product, phase)
        us = [shifted(v, sh) for v, sh in zip(u + earlier, shifts)]
        earlier = u
        outputs = [tuple(integrators[t][k].step(us[t][k]) for k in (0, 1)) for t in range(TERMS)]
        if n in last_set:
            vector = [tuple(rs(combs[t][k].step(outputs[t][k]), 12, 16) for k in (0, 1)) for t in range(TERMS)]
            vectors[BEAT_ZERO + 4 * n + BASIS_STAGE] = (last_set[n], vector, n)

    # weight banks, ring and read ports, cycle by cycle
    bank = [[(0, 0)] * TERMS, [(0, 0)] * TERMS]
    active = pending = running = armed = 0
    vector_index = 0
    ring = [None] * 16
    expect = [dict() for _ in range(cycles + 1)]
    starts = {v + VECTOR_START: v for v in vectors}
    weighted = {}
    for c in range(cycles):
        nxt = expect[c + 1]
        if c >= RESET_CYCLES:
            nxt['rls_read_data'] = bank[active][case.rls_read_term[c]]
            nxt['weight_read_data'] = bank[active][case.weight_read_term[c]]
            index = case.ring_index[c]
            entry = ring[index >> 3 & 15]
            nxt['ring_hit'] = int(entry is not None and entry[0] == index >> 7 and index & 7 == 0)
            nxt['ring_data'] = entry[1] if entry is not None else (0, 0)
        start = c in starts
        swap = pending and (start or not running)
        nxt['weight_swapped'] = int(swap)
        clear = start and armed and vector_index == 0 and capture[c][4]
        apb, rls = case.apb.get(c), case.rls.get(c)
        if clear:
            bank = [[(0, 0)] * TERMS, [(0, 0)] * TERMS]
        else:
            write = rls if rls and rls[0] == 'write' else apb if apb and apb[0] == 'write' else None
            if write:
                bank[1 - active] = list(bank[1 - active])
                bank[1 - active][write[1]] = write[2]
        commit = (apb and apb[0] == 'commit') or (rls and rls[0] == 'commit')
        if swap:
            active ^= 1
        pending = int(bool(commit) or (pending and not swap))
        if start:
            if vector_index == 0:
                armed = 0
            weighted[starts[c]] = list(bank[active])
        if c in frame_starts:
            armed = running
            running = 1
        if c in vectors:
            vector_index = vectors[c][0]
        ring_write = c - RING_WRITE + 1
        if ring_write in vectors and ring_write in weighted:
            j, vector, _ = vectors[ring_write]
            if j == 0:
                ring = [None] * 16
            if j % 8 == 0:
                ring[j >> 3 & 15] = (j >> 7, applied_value(weighted[ring_write], vector)[1])

    # anti-signal
    inserts = {}
    starts = set()
    band_combs = [Combs(32), Combs(32)]
    for v in sorted(vectors):
        j, vector, n = vectors[v]
        if j == 0:
            band_combs = [Combs(32), Combs(32)]
            starts.add(4 * n + 96)
        ya, _ = applied_value(weighted[v], vector)
        inserts[4 * n + 96] = tuple(band_combs[k].step(ya[k]) for k in (0, 1))
    restarts = [(4 * n_s + 214, 3 * words[3] & MASK) for n_s, words in syncs]
    band_integrators = [Integrators(32), Integrators(32)]
    for c in range(cycles):
        expect[c].setdefault('anti', (0, 0))
    for p in range(cycles - BEAT_ZERO - 13):
        if p in starts:
            band_integrators = [Integrators(32), Integrators(32)]
        x = inserts.get(p, (0, 0))
        out = tuple(rs(band_integrators[k].step(x[k]), 15, 16) for k in (0, 1))
        phase = 0
        for start, word in restarts:
            if start <= p:
                phase = (p - start) * word & MASK
        a = crs(cmul(out, phasor(phase)))
        c = BEAT_ZERO + 13 + p
        expect[c]['anti'] = a if case.band_enable[c - 2] else (0, 0)

    # history reads
    writes = sorted(vectors)
    history = {}
    for r, address in case.history.items():
        read = r + 2 if (r + 1) in vectors else r + 1
        data = None
        for v in writes:
            if v < read and vectors[v][0] % 256 == address:
                data = vectors[v][1]
        history[r] = data

    return port, capture, vectors, expect, history


def applied_value(weights, vector):
    re = im = 0
    for (wr, wi), (ur, ui) in zip(weights, vector):
        re += wr * ur + wi * ui
        im += wr * ui - wi * ur
    ya = (rs(-re, 20, 16), rs(-im, 20, 16))
    yr = (rs(re, 12, 24), rs(im, 12, 24))
    return ya, yr


def write_tx(case, folder):
    port, capture, vectors, expect, history = simulate_tx(case)
    lines = []
    for c in range(case.cycles):
        beat = port.get(c)
        valid = beat is not None
        (x0, x1), first, last, index = beat if valid else (((0, 0), (0, 0)), 0, 0, 0)
        data = pack_complex(x1) << 32 | pack_complex(x0)
        c0, c1, product, k, changed = capture[c]
        apb = case.apb.get(c, ('none',))
        rls = case.rls.get(c, ('none',))
        apb_write, apb_term, apb_data = (1, apb[1], pack_complex(apb[2], 24)) if apb[0] == 'write' else (0, 0, 0)
        rls_write, rls_term, rls_data = (1, rls[1], pack_complex(rls[2], 24)) if rls[0] == 'write' else (0, 0, 0)
        e = expect[c]
        vector = vectors.get(c)
        request = c in history
        fields = [
            int(valid), f'{data:016x}', first, int(last), f'{index:04x}',
            f'{c0:08x}', f'{c1:08x}', product, f'{k:08x}', changed, f'{case.term_shift:08x}',
            case.band_enable[c],
            apb_write, apb_term, f'{apb_data:012x}', int(apb[0] == 'commit'),
            rls_write, rls_term, f'{rls_data:012x}', int(rls[0] == 'commit'),
            case.rls_read_term[c], case.weight_read_term[c], f'{case.ring_index[c]:04x}',
            int(request), f'{case.history.get(c, 0):02x}',
            f'{pack_complex(e["anti"]):08x}',
            int(vector is not None), f'{vector[0] if vector else 0:04x}',
            f'{sum(pack_complex(u) << (32 * t) for t, u in enumerate(vector[1])) if vector else 0:064x}',
            int('ring_hit' in e), e.get('ring_hit', 0), f'{pack_complex(e.get("ring_data", (0, 0)), 24):012x}',
            int('rls_read_data' in e),
            f'{pack_complex(e.get("rls_read_data", (0, 0)), 24):012x}',
            f'{pack_complex(e.get("weight_read_data", (0, 0)), 24):012x}',
            e.get('weight_swapped', 0),
            int(request and history[c] is not None),
            f'{sum(pack_complex(u) << (32 * t) for t, u in enumerate(history[c])) if request and history[c] else 0:064x}',
        ]
        lines.append(' '.join(str(f) for f in fields))
    with open(os.path.join(folder, f'tx_{case.name}.txt'), 'w') as out:
        out.write('\n'.join(lines) + '\n')
    return len(vectors)


# TX CASES
def random_sample(rng, extreme):
    if rng.random() < extreme:
        return rng.choice((-32768, 32767, -32767, 0))
    return rng.randint(-32768, 32767)


def random_weight(rng, extreme):
    if rng.random() < extreme:
        return (rng.choice((-(1 << 23), (1 << 23) - 1)), rng.choice((-(1 << 23), (1 << 23) - 1)))
    return (rng.randint(-(1 << 21), 1 << 21), rng.randint(-(1 << 21), 1 << 21))


def add_weights(case, rng, cycle, side, extreme=0.0, weights=None):
    table = case.apb if side == 'apb' else case.rls
    for t in range(TERMS):
        table[cycle + t] = ('write', t, weights[t] if weights else random_weight(rng, extreme))
    table[cycle + TERMS] = ('commit',)
    return cycle + TERMS + 1


def add_reads(case, rng):
    vectors = simulate_tx(case)[2]
    indices = sorted(j for j, _, _ in vectors.values())
    for c in range(case.cycles):
        case.rls_read_term[c] = rng.randrange(TERMS)
        case.weight_read_term[c] = rng.randrange(TERMS)
        if indices and rng.random() < 0.7:
            case.ring_index[c] = rng.choice(indices) & ~7
        else:
            case.ring_index[c] = rng.randrange(1 << 16)
    c = BEAT_ZERO + 200
    while c < case.cycles - 40:
        case.history[c] = rng.choice(indices) % 256 if indices else 0
        c += rng.randint(8, 40)


def impulse_case(rng):
    beats = []
    for n in range(420):
        x0 = (20000, -9000) if n == 150 else (0, 0)
        beats.append((x0, (16000, 5000)))
    words = (0x0a3d70a4, 0x051eb852, 0, 0x01234567)
    case = TxCase('impulse', beats, [(20, words)], 0x10012012)
    add_weights(case, rng, BEAT_ZERO + 4 * 60, 'apb', weights=[
        (1 << 20, 0), (0, 1 << 20), (-(1 << 19), 1 << 18), (3 << 19, -(1 << 20)),
        (1 << 18, 1 << 18), (-(1 << 20), 0), (0, -(1 << 19)), (1 << 21, 1 << 17)])
    add_reads(case, rng)
    return case


def random_case(rng, name, products, extreme, capture_stage=CAPTURE_STAGE, first_sync=13):
    count = 1400
    beats = [((random_sample(rng, extreme), random_sample(rng, extreme)),
              (random_sample(rng, extreme), random_sample(rng, extreme))) for _ in range(count)]
    syncs = []
    n_s = first_sync
    words = None
    for product in products:
        if words is not None and product == words[2]:
            pass
        elif words is None or rng.random() < 0.75:
            words = (rng.randrange(1 << 32), rng.randrange(1 << 32), product, rng.randrange(1 << 32))
        else:
            words = words[:2] + (product,) + words[3:]
        syncs.append((n_s, words))
        n_s += rng.randint(60, 300)
        if n_s > count - 80:
            break
    term_shift = rng.randrange(1 << 32) if extreme < 0.5 else 0xf0f0f0f0
    case = TxCase(name, beats, syncs, term_shift)
    case.capture_stage = capture_stage

    # weights: before the first sync they swap at once, later at a vector
    cycle = add_weights(case, rng, RESET_CYCLES + 5, 'apb', extreme)
    cycle += rng.randint(0, 60)
    while cycle < case.cycles - 200:
        side = rng.choice(('apb', 'rls'))
        cycle = add_weights(case, rng, cycle, side, extreme)
        cycle += rng.randint(0, 120)

    # band enable off for a stretch
    low = rng.randrange(case.cycles // 3, case.cycles // 2)
    for c in range(low, low + rng.randint(50, 400)):
        case.band_enable[c] = 0
    add_reads(case, rng)
    return case


# OBSERVATION CASE
def simulate_obs(seed, count=6000):
    rng = random.Random(seed)
    samples = [(rng.randint(-8192, 8191), rng.randint(-8192, 8191)) for _ in range(count)]
    for t in rng.sample(range(count), count // 20):
        samples[t] = (rng.choice((-8192, 8191)), rng.choice((-8192, 8191)))
    restarts = {}                                # cycle: (index, k)
    t = 300
    for _ in range(5):
        restarts[t] = (rng.randrange(1 << 16), rng.randrange(1 << 32))
        t += rng.randint(200, 1500)
    restarts[t] = (0xfff0, restarts[max(restarts)][1])

    integrators = [Integrators(35), Integrators(35)]
    combs = [Combs(35), Combs(35)]
    phase = word = 0
    aligned = False
    position = 0
    index = 0
    entries = []
    lines = []
    written = 0
    count_changes = {}
    k = 0
    frame_index = [0] * count
    for t in range(count):
        if t < OBS_RESET_CYCLES:
            sample, restart = (0, 0), None
        else:
            sample, restart = samples[t], restarts.get(t)
        if restart:
            phase, word = 0, 4 * restart[1] & MASK
            aligned, position, index = True, 0, restart[0]
            k = restart[1]
            integrators = [Integrators(35), Integrators(35)]
            combs = [Combs(35), Combs(35)]
        elif aligned:
            position += 1
            if position == 24:
                position, index = 0, index + 1 & 0xffff
        p = phasor(phase)
        o = crs(cmul((sample[0] << 2, sample[1] << 2), conj(p)))
        if t >= OBS_RESET_CYCLES:
            out = [integrators[c].step(o[c]) for c in (0, 1)]
            if aligned and position == 23:
                e = tuple(rs(combs[c].step(out[c]), 11, 24) for c in (0, 1))
                entries.append((t, index, e))
                written += 1
                count_changes[t + OBS_COUNT] = written & 255
            phase = phase + word & MASK if not restart else word
        frame_index[t] = index if (aligned or restart) else 0
        lines.append((sample, restart, k))

    out = []
    gray = 0
    for t in range(count):
        sample, restart, k = lines[t]
        if t in count_changes:
            value = count_changes[t]
            gray = value ^ (value >> 1)
        visible_index = frame_index[t - 1] if t >= 1 else 0
        out.append(' '.join(str(f) for f in [
            f'{pack(sample[1], 14) << 14 | pack(sample[0], 14):07x}',
            int(restart is not None), f'{restart[0] if restart else 0:04x}', f'{k:08x}',
            f'{visible_index:04x}', f'{gray:02x}',
        ]))
    return out, entries


def write_obs(folder, seed):
    lines, entries = simulate_obs(seed)
    with open(os.path.join(folder, 'obs_samples.txt'), 'w') as out:
        out.write('\n'.join(lines) + '\n')
    with open(os.path.join(folder, 'obs_entries.txt'), 'w') as out:
        for t, index, e in entries:
            out.write(f'{t + OBS_WRITE:05x} {index << 48 | pack_complex(e, 24):016x}\n')
    return len(entries)


def main():
    parser = argparse.ArgumentParser(description='Expected vectors for the band path unit tests.')
    parser.add_argument('folder')
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)
    rng = random.Random(args.seed)
    cases = [
        impulse_case(rng),
        random_case(rng, 'products', [0, 1, 1, 2, 3, 0], 0.05),
        random_case(rng, 'extremes', [2, 3, 1], 0.9),
        random_case(rng, 'late_capture', [1, 3, 0, 2], 0.05, LATE_CAPTURE_STAGE),
        random_case(rng, 'first_beat_sync', [3, 1], 0.05, first_sync=0),
    ]
    for case in cases:
        vectors = write_tx(case, args.folder)
        changed = sum(a[1] != b[1] for a, b in zip([(0, (0, 0, 0, 0))] + case.syncs, case.syncs))
        commits = sum(1 for table in (case.apb, case.rls) for action in table.values() if action[0] == 'commit')
        print(f'tx_{case.name}: {case.cycles} cycles, {vectors} basis vectors, {len(case.syncs)} syncs '
              f'({changed} with new words), {commits} commits')
    print(f'obs: {write_obs(args.folder, args.seed)} error entries')


if __name__ == '__main__':
    main()
