import math

# SIZES AND RATES
MASK = (1 << 32) - 1
TERMS = 8
BEAT_CYCLES = 4
DECIMATION = 8
INTERPOLATION = 32
OBS_DECIMATION = 24
CIC_ORDER = 4

# FILTERS
HALFBAND_FIRST = (3, -25, 150, 150, -25, 3)     # x[n] .. x[n-5]
HALFBAND_FIRST_SHIFT = 8
HALFBAND_SECOND = (-1, 9, 9, -1)                # v[m] .. v[m-3]
HALFBAND_SECOND_SHIFT = 4
DECIMATOR_WIDTH = 28
DECIMATOR_SHIFT = 12
INTERPOLATOR_WIDTH = 32
INTERPOLATOR_SHIFT = 15
OBS_WIDTH = 35
OBS_SHIFT = 11

# PATH TIMING, IN TX CYCLES
ANTI_INSERT_DELAY = 96                          # frame end to interpolator input
COMPOSITE_DEPTH = 16                            # composite index to DAC register
CARRIER_ALIGN = 201

# PRODUCTS AS (m0, m1)
PRODUCTS = {0: (2, -1), 1: (-1, 2), 2: (3, -2), 3: (-2, 3)}

ZERO = (0, 0)


# ARITHMETIC
def sat(v, width):
    top = 1 << (width - 1)
    return -top if v < -top else top - 1 if v >= top else v


def rs(v, s, width):
    return sat((v + (1 << (s - 1))) >> s if s else v, width)


def wrap(v, width):
    v &= (1 << width) - 1
    return v - (1 << width) if v >> (width - 1) else v


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def crs(v, s=15, width=16):
    return (rs(v[0], s, width), rs(v[1], s, width))


def conj(a, width=16):
    return (a[0], sat(-a[1], width))


def exact_conj(a):
    return (a[0], -a[1])


def real_times(r, a):
    return (r * a[0], r * a[1])


# NCO
def nco_table():
    return [round(32767 * math.sin(2 * math.pi * (a + 0.5) / 1024)) for a in range(256)]


NCO_TABLE = nco_table()


def nco_sin(i):
    quadrant, a = i >> 8, i & 255
    value = NCO_TABLE[255 - a if quadrant & 1 else a]
    return -value if quadrant & 2 else value


# Phase zero gives 32767 + j101, because the table is offset by half an entry.
def phasor(phase):
    i = phase >> 22
    return (nco_sin((i + 256) & 1023), nco_sin(i))


def nco_phase(index, restarts):
    phase = 0
    for start, word in restarts:
        if start <= index:
            phase = (index - start) * word & MASK
    return phase


# LATENCY
def halfband_centre():
    return (BEAT_CYCLES * (len(HALFBAND_FIRST) - 1) + 2 * (len(HALFBAND_SECOND) - 1)) // 2


def decimator_centre():
    return BEAT_CYCLES * CIC_ORDER * (DECIMATION - 1) // 2


def interpolator_centre():
    return CIC_ORDER * (INTERPOLATION - 1) // 2


def latency():
    carrier = (CARRIER_ALIGN, halfband_centre(), COMPOSITE_DEPTH)
    anti = (decimator_centre(), ANTI_INSERT_DELAY, interpolator_centre(), COMPOSITE_DEPTH)
    return carrier, anti


# IDENTIFICATION
# METAL_REVISION is 0 on the base layers and counts the metal fixes made over them.
VERSION_MAJOR = 1


def version(num_bands, metal_revision=0):
    return VERSION_MAJOR << 16 | metal_revision << 8 | num_bands


def carrier_restart(n_s):
    return BEAT_CYCLES * n_s + halfband_centre()


def insert_index(frame_end):
    return BEAT_CYCLES * frame_end + ANTI_INSERT_DELAY


def band_restart(n_s):
    return BEAT_CYCLES * n_s + decimator_centre() + ANTI_INSERT_DELAY + interpolator_centre()


# CARRIER INPUT
def unpack_beat(data):
    parts = [wrap(data >> (16 * k), 16) for k in range(4)]
    return (parts[0], parts[1]), (parts[2], parts[3])


def carrier_input(cycles):
    lock = next(c for c, (valid, _) in enumerate(cycles) if valid)
    beats, missing, extra = [], [], []
    for c in range(lock, len(cycles)):
        valid, data = cycles[c]
        if (c - lock) % BEAT_CYCLES:
            if valid:
                extra.append(c)
            continue
        if not valid:
            missing.append(len(beats))
        beats.append(unpack_beat(data) if valid else (ZERO, ZERO))
    return {'beats': beats, 'lock': lock, 'missing': missing, 'extra': extra}


# CARRIER PATH
def past(samples, index):
    return samples[index] if index >= 0 else 0


def halfband_first(x):
    v = []
    for n in range(len(x)):
        taps = sum(c * past(x, n - k) for k, c in enumerate(HALFBAND_FIRST))
        v += [rs(taps, HALFBAND_FIRST_SHIFT, 16), past(x, n - 2)]
    return v


def halfband_second(v):
    z = []
    for m in range(len(v)):
        taps = sum(c * past(v, m - k) for k, c in enumerate(HALFBAND_SECOND))
        z += [rs(taps, HALFBAND_SECOND_SHIFT, 16), past(v, m - 1)]
    return z


def interpolate_carrier(x):
    zi = halfband_second(halfband_first([s[0] for s in x]))
    zq = halfband_second(halfband_first([s[1] for s in x]))
    return list(zip(zi, zq))


def carrier_path(x, captures):
    restarts = [(carrier_restart(n_s), word) for n_s, word in captures]
    z = interpolate_carrier(x)
    return [crs(cmul(z[q], phasor(nco_phase(q, restarts)))) for q in range(len(z))]


# BASIS GENERATOR
def magnitude(x):
    return rs(x[0] * x[0] + x[1] * x[1], 15, 16)


def base_product(product, x0, x1):
    if product in (1, 3):
        x0, x1 = x1, x0
    square = crs(cmul(x0, x0))
    if product < 2:
        return crs(cmul(square, conj(x1)))
    cube = crs(cmul(square, x0))
    other = crs(cmul(conj(x1), conj(x1)))
    return crs(cmul(cube, other))


def shift_word(product, w0, w1, k):
    m0, m1 = PRODUCTS[product]
    return BEAT_CYCLES * (m0 * w0 + m1 * w1 - 3 * k) & MASK


def captured(index, captures, default):
    value = default
    for start, item in captures:
        if start <= index:
            value = item
    return value


def basis_terms(beats, captures, term_shift):
    shifts = [term_shift >> (4 * t) & 15 for t in range(TERMS)]
    products = [(n_s, product) for n_s, product, _ in captures]
    restarts = [(n_s, word) for n_s, _, word in captures]
    previous = [ZERO] * 4
    terms = []
    for n, (x0, x1) in enumerate(beats):
        g0, g1 = magnitude(x0), magnitude(x1)
        g01 = rs(g0 * g1, 15, 16)
        b = base_product(captured(n, products, 0), x0, x1)
        h = crs(cmul(b, phasor(nco_phase(n, restarts))))
        u = [h, crs(real_times(g0, h)), crs(real_times(g1, h)), crs(real_times(g01, h))]
        terms.append([(sat(v[0] << s, 16), sat(v[1] << s, 16)) for v, s in zip(u + previous, shifts)])
        previous = u
    return terms


# CIC STAGES
def cic_integrate(samples, registers, width):
    out = []
    for x in samples:
        for k in range(CIC_ORDER):
            x = registers[k] = wrap(registers[k] + x, width)
        out.append(x)
    return out


def cic_comb(value, registers, width):
    for k in range(CIC_ORDER):
        value, registers[k] = wrap(value - registers[k], width), value
    return value


def frame_ends(sync_beats, count):
    ends = []
    for s, n_s in enumerate(sync_beats):
        stop = sync_beats[s + 1] if s + 1 < len(sync_beats) else count
        j = 0
        while n_s + DECIMATION * j + DECIMATION - 1 < min(stop, count):
            ends.append((n_s + DECIMATION * j + DECIMATION - 1, s, j))
            j += 1
    return ends


def decimate_channel(samples, ends, sync_beats):
    outputs = {n for n, _, _ in ends}
    integrators, combs, out = [0] * CIC_ORDER, [0] * CIC_ORDER, []
    for n, x in enumerate(samples):
        # A sync restarts the decimator as a reset does. Integrators and combs
        # kept across a sync off the old frame grid give four outputs of
        # arbitrary size.
        if n in sync_beats:
            integrators, combs = [0] * CIC_ORDER, [0] * CIC_ORDER
        value = cic_integrate([x], integrators, DECIMATOR_WIDTH)[0]
        if n in outputs:
            out.append(rs(cic_comb(value, combs, DECIMATOR_WIDTH), DECIMATOR_SHIFT, 16))
    return out


def decimate_terms(terms, ends, sync_beats):
    channels = [[decimate_channel([u[t][part] for u in terms], ends, set(sync_beats)) for part in (0, 1)]
                for t in range(TERMS)]
    return [[(channels[t][0][f], channels[t][1][f]) for t in range(TERMS)] for f in range(len(ends))]


# CANCELLATION SYNTHESIZER
def weighted_sum(weights, terms):
    re = im = 0
    for (wr, wi), (ur, ui) in zip(weights, terms):
        re += wr * ur + wi * ui
        im += wr * ui - wi * ur
    return (re, im)


def anti_sample(weights, terms):
    y = weighted_sum(weights, terms)
    return crs((-y[0], -y[1]), 20, 16), crs(y, 12, 24)


def interpolate_band(inputs, starts, first, stop, registers):
    out = []
    for p in range(first, stop):
        # The first input of a frame clears the integrators. After an uneven
        # input spacing they would keep a residue that grows without end.
        if p in starts:
            registers[:] = [[0] * CIC_ORDER, [0] * CIC_ORDER]
        x = inputs.get(p, ZERO)
        out.append(tuple(rs(cic_integrate([x[k]], registers[k], INTERPOLATOR_WIDTH)[0], INTERPOLATOR_SHIFT, 16)
                         for k in (0, 1)))
    return out


def band_mixer(samples, first, restarts):
    return [crs(cmul(s, phasor(nco_phase(p, restarts)))) for p, s in enumerate(samples, first)]


def synthesizer(basis, ends, weights, restarts, count, enable):
    inputs, starts, applied = {}, set(), []
    for f, (n, _, j) in enumerate(ends):
        if j == 0:
            combs = [[0] * CIC_ORDER, [0] * CIC_ORDER]
            starts.add(insert_index(n))
        ya, yr = anti_sample(weights[f], basis[f])
        inputs[insert_index(n)] = tuple(cic_comb(ya[k], combs[k], INTERPOLATOR_WIDTH) for k in (0, 1))
        applied.append(yr)
    samples = interpolate_band(inputs, starts, 0, count, [[0] * CIC_ORDER, [0] * CIC_ORDER])
    anti = band_mixer(samples, 0, restarts) if enable else [ZERO] * count
    return anti, applied


# OBSERVATION FRONT END
def obs_frontend(samples, start, restarts, k, registers):
    words = [(t_r, 4 * k & MASK) for t_r, _ in restarts]
    frames = [(t_r, (t_r, first)) for t_r, first in restarts]
    mixed = []
    for t, (di, dq) in enumerate(samples, start):
        mixed.append(crs(cmul((di << 2, dq << 2), conj(phasor(nco_phase(t, words))))))
    integrated = [cic_integrate([m[part] for m in mixed], registers['integrators'][part], OBS_WIDTH)
                  for part in (0, 1)]
    errors = []
    for offset, t in enumerate(range(start, start + len(samples))):
        t_r, first = captured(t, frames, (None, None))
        if t_r is None or (t - t_r) % OBS_DECIMATION != OBS_DECIMATION - 1:
            continue
        e = tuple(rs(cic_comb(integrated[part][offset], registers['combs'][part], OBS_WIDTH), OBS_SHIFT, 24)
                  for part in (0, 1))
        errors.append((first + (t - t_r) // OBS_DECIMATION, e))
    return errors


def obs_registers():
    return {'integrators': [[0] * CIC_ORDER, [0] * CIC_ORDER], 'combs': [[0] * CIC_ORDER, [0] * CIC_ORDER]}


# RLS UPDATE
def forgetting_factor(m):
    return (2 ** (17 + m) + 2 ** m + 1) // (2 ** (m + 1) + 2)


def p_initial(delta):
    return [[(delta, 0) if i == j else ZERO for j in range(TERMS)] for i in range(TERMS)]


def accumulate(acc, value):
    return sat(acc + value, 40)


def rls_update(w, P, u, e, yr, c, m, p_bound):
    ec = crs(cmul(c, e), 12, 24)
    yn = crs(weighted_sum(w, u), 12, 24)
    ea = (sat(ec[0] + yr[0] - yn[0], 24), sat(ec[1] + yr[1] - yn[1], 24))
    info = {'ea': ea, 'power': rs(ea[0] ** 2 + ea[1] ** 2, 16, 32), 'skipped': False}

    # gain vector
    pi = []
    for i in range(TERMS):
        acc = [0, 0]
        for t in range(TERMS):
            product = cmul(P[i][t], u[t])
            acc = [accumulate(acc[k], product[k] >> 8) for k in (0, 1)]
        pi.append((rs(acc[0], 7, 32), rs(acc[1], 7, 32)))
    acc = 0
    for i in range(TERMS):
        acc = accumulate(acc, (u[i][0] * pi[i][0] + u[i][1] * pi[i][1]) >> 8)
    alpha = info['alpha'] = forgetting_factor(m) + rs(acc, 7, 32)
    if alpha <= 0:
        info['skipped'] = True
        return w, P, info
    r = min((1 << 46) // alpha, (1 << 31) - 1)
    gain = [(rs(p[0] * r, 30, 32), rs(p[1] * r, 30, 32)) for p in pi]

    # weights
    step = [crs(cmul(g, exact_conj(ea)), 19, 25) for g in gain]
    w = [(sat(a[0] + d[0], 24), sat(a[1] + d[1], 24)) for a, d in zip(w, step)]

    # correlation matrix
    forget = max(P[i][i][0] for i in range(TERMS)) <= p_bound
    updated = [[None] * TERMS for _ in range(TERMS)]
    for i in range(TERMS):
        for j in range(i, TERMS):
            d = crs(cmul(gain[i], exact_conj(pi[j])), 16, 33)
            q = [P[i][j][k] - d[k] for k in (0, 1)]
            if forget:
                q = [v + (v >> m) for v in q]
            updated[i][j] = (sat(q[0], 32), 0 if i == j else sat(q[1], 32))
            updated[j][i] = conj(updated[i][j], 32)
    return w, updated, info


# WHOLE OPEN-LOOP DATAPATH
def words_changed(before, after, band):
    return before['carrier_freq'] != after['carrier_freq'] or before['bands'][band] != after['bands'][band]


def simulate(config, cycles, count):
    port = carrier_input(cycles)
    beats = port['beats']
    sync_beats = [n_s for n_s, _ in config['syncs']]
    words = [w for _, w in config['syncs']]

    carriers = []
    for c in (0, 1):
        captures = [(n_s, w['carrier_freq'][c]) for n_s, w in config['syncs']]
        carriers.append(carrier_path([b[c] for b in beats], captures))

    ends = frame_ends(sync_beats, len(beats))
    anti, bands = [], []
    for band, settings in enumerate(config['bands']):
        captures = []
        for n_s, w in config['syncs']:
            product, k = w['bands'][band]
            captures.append((n_s, product, shift_word(product, *w['carrier_freq'], k)))
        terms = basis_terms(beats, captures, settings['term_shift'])
        basis = decimate_terms(terms, ends, sync_beats)

        # A later sync that changes this band's words clears both banks from
        # its first sample on. The first capture after reset has nothing to
        # compare with, so the weights written before it stand.
        bank, banks = settings['weights'], []
        for s in range(len(words)):
            if s and words_changed(words[s - 1], words[s], band):
                bank = [ZERO] * TERMS
            banks.append(bank)
        weights = [banks[s] for _, s, _ in ends]

        restarts = [(band_restart(n_s), 3 * w['bands'][band][1] & MASK) for n_s, w in config['syncs']]
        a, applied = synthesizer(basis, ends, weights, restarts, count, settings['enable'])
        anti.append(a)
        bands.append({'terms': terms, 'basis': basis, 'applied': applied})

    out = []
    for p in range(count):
        q = p - CARRIER_ALIGN
        total = [0, 0]
        for cm in carriers:
            if 0 <= q < len(cm):
                total = [total[k] + cm[q][k] for k in (0, 1)]
        for a in anti:
            total = [total[k] + a[p][k] for k in (0, 1)]
        out.append((sat(total[0], 16), sat(total[1], 16)))
    return {'out': out, 'port': port, 'carriers': carriers, 'anti': anti, 'bands': bands, 'ends': ends}


if __name__ == '__main__':
    carrier, anti = latency()
    print('carrier path latency', ' + '.join(map(str, carrier)), '=', sum(carrier), 'cycles')
    print('anti-signal path latency', ' + '.join(map(str, anti)), '=', sum(anti), 'cycles')
