import math

import numpy as np

# MOD code: bits per dimension, k (UQ0.16), 1/k (UQ4.12)
MODULATIONS = {
    0: (1, 46341, 5793),
    1: (2, 20724, 12953),
    2: (3, 10112, 26545),
    3: (4, 5026, 53405),
}

METRIC_MAX = 16383
LFSR_MASK = 0x80200003

# Offsets tried after the centre and the bit neighbours, in this order
RING_OFFSETS = [(1, 1), (-1, -1), (1, -1), (-1, 1), (2, 0), (-2, 0), (0, 2), (0, -2), (2, 2)]

# CQI k + 1 needs a mean per-bit MI of (k + 1) / 16. Per-bit MI is already
# normalised over the modulation, so even steps use the whole 4-bit range.
DEFAULT_THRESHOLDS = [4096 * (k + 1) for k in range(15)]


# ARITHMETIC

def rnd(x, k):
    return (x + (1 << (k - 1))) >> k


def div_r(n, d):
    if d <= 0:
        return 0
    return (2 * n + d) // (2 * d)


def sqrt_r(x):
    s = math.isqrt(x)
    return s + (x - s * s > s)


def sat(x, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, x))


def sat16(x):
    return sat(x, 16)


def field(word, low, bits, signed=False):
    value = (word >> low) & ((1 << bits) - 1)
    if signed and value >> (bits - 1):
        value -= 1 << bits
    return value


def pack(values, bits):
    word = 0
    for position, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << (bits * position)
    return word


# CONSTELLATION

def levels(mod):
    return 1 << MODULATIONS[mod][0]


def gray(index):
    return index ^ (index >> 1)


def ungray(label):
    index = 0
    while label:
        index ^= label
        label >>= 1
    return index


def amplitude(index, mod):
    return 2 * index - (levels(mod) - 1)


def slice_index(u, shift, mod):
    # u / 2^shift is the value in amplitude units
    top = levels(mod) - 1
    a = 2 * (u >> (shift + 1)) + 1
    a = max(-top, min(top, a))
    return (a + top) // 2


def symbol_indices(symbol, mod):
    bits = MODULATIONS[mod][0]
    mask = (1 << bits) - 1
    return ungray(symbol & mask), ungray((symbol >> bits) & mask)


def valid_positions(mod):
    bits = MODULATIONS[mod][0]
    return [8 * layer + 4 * dim + k for layer in range(2) for dim in range(2) for k in range(bits)]


def transmitted_bit(t16, position, mod):
    bits = MODULATIONS[mod][0]
    layer, dim, k = position >> 3, (position >> 2) & 1, position & 3
    return (t16 >> (8 * layer + bits * dim + k)) & 1


# QR UNIT

def unpack_beats(beats):
    h = [[None, None] for _ in range(4)]
    for r, beat in enumerate(beats):
        h[r][0] = (field(beat, 0, 12, True), field(beat, 12, 12, True))
        h[r][1] = (field(beat, 24, 12, True), field(beat, 36, 12, True))
    return h, field(beats[0], 48, 16)


def pack_beats(h, noise):
    beats = []
    for r in range(4):
        beat = pack([h[r][0][0], h[r][0][1], h[r][1][0], h[r][1][1]], 12)
        beats.append(beat | ((noise if r == 0 else 0) << 48))
    return beats


def inverse(x):
    if x == 0:
        return 65535
    return min(div_r(1 << 20, x), 65535)


def noise_floor(energy):
    # Smallest noise variance used for a column: keeps its P or Q below 2^29
    return (energy >> 17) + 1


def cross_divisor(energy, noise):
    # N sqrt_r(energy 2^12 / N) for the other column's N, with the radicand
    # brought below 2^32 by a power of 4 and the root scaled back
    shift = 0
    while ((energy << 12) >> (2 * shift)) // noise >= 1 << 32:
        shift += 1
    return noise * min(sqrt_r(((energy << 12) >> (2 * shift)) // noise), 65535) << shift


def qr_sample(beats):
    h, noise = unpack_beats(beats)

    a_sum = sum(h[r][0][0] ** 2 + h[r][0][1] ** 2 for r in range(4))
    d_sum = sum(h[r][1][0] ** 2 + h[r][1][1] ** 2 for r in range(4))
    noise_a = max(noise, noise_floor(a_sum))
    noise_d = max(noise, noise_floor(d_sum))
    b_re = sum(h[r][0][0] * h[r][1][0] + h[r][0][1] * h[r][1][1] for r in range(4))
    b_im = sum(h[r][0][0] * h[r][1][1] - h[r][0][1] * h[r][1][0] for r in range(4))

    p = min((a_sum << 12) // noise_a, (1 << 32) - 1)
    q = min((d_sum << 12) // noise_d, (1 << 32) - 1)

    r11a = min(sqrt_r(p), 65535)
    r11b = min(sqrt_r(q), 65535)
    divisor_a = cross_divisor(a_sum, noise_d)
    divisor_b = cross_divisor(d_sum, noise_a)
    r12a = (sat16(div_r(b_re << 12, divisor_a)), sat16(div_r(b_im << 12, divisor_a)))
    r12b = (sat16(div_r(b_re << 12, divisor_b)), sat16(div_r(-b_im << 12, divisor_b)))
    r22a = min(sqrt_r(max(0, q - r12a[0] ** 2 - r12a[1] ** 2)), 65535)
    r22b = min(sqrt_r(max(0, p - r12b[0] ** 2 - r12b[1] ** 2)), 65535)

    g = (sat16(div_r(r12a[0] << 14, r11b)), sat16(div_r(r12a[1] << 14, r11b)))
    c = sat16(div_r(r22a << 14, r11b))

    word_a = pack([r11a, r12a[0], r12a[1], r22a, inverse(r11a), inverse(r22a), g[0], g[1]], 16)
    word_b = pack([r11b, r12b[0], r12b[1], r22b, inverse(r11b), inverse(r22b), c, 0], 16)
    return word_a, word_b


def unpack_r(word):
    names = ["r11", "r12_i", "r12_q", "r22", "inv11", "inv22", "rot_i", "rot_q"]
    signed = {"r12_i", "r12_q", "rot_i", "rot_q"}
    return {name: field(word, 16 * n, 16, name in signed) for n, name in enumerate(names)}


# DRAW GENERATOR

class Lfsr:
    def __init__(self, seed):
        self.state = seed & 0xFFFFFFFF or 1

    def draw(self):
        t16 = 0
        for j in range(16):
            bit = self.state & 1
            self.state >>= 1
            if bit:
                self.state ^= LFSR_MASK
            t16 |= bit << j
        return t16


def scale_r(word, mod):
    _, k, kinv = MODULATIONS[mod]
    r = unpack_r(word)
    return {
        "r11": sat16(rnd(r["r11"] * k, 16)),
        "r12_i": sat16(rnd(r["r12_i"] * k, 16)),
        "r12_q": sat16(rnd(r["r12_q"] * k, 16)),
        "r22": sat16(rnd(r["r22"] * k, 16)),
        "i11": min(rnd(r["inv11"] * kinv, 16), 65535),
        "i22": min(rnd(r["inv22"] * kinv, 16), 65535),
    }


def unpack_noise(noise_word):
    n = [field(noise_word, 16 * j, 16, True) for j in range(4)]
    return (n[0], n[1]), (n[2], n[3])


def rotate_noise(g, c, n1, n2):
    w1 = (rnd(g[0] * n1[0] + g[1] * n1[1] + c * n2[0], 18),
          rnd(g[0] * n1[1] - g[1] * n1[0] + c * n2[1], 18))
    w2 = (rnd(c * n1[0] - g[0] * n2[0] + g[1] * n2[1], 18),
          rnd(c * n1[1] - g[0] * n2[1] - g[1] * n2[0], 18))
    return w1, w2


def cmul(r, a):
    return r[0] * a[0] - r[1] * a[1], r[0] * a[1] + r[1] * a[0]


Z_BITS = 18


def exact(x, bits):
    # A value that the specification's bounds keep inside the field
    if not -(1 << (bits - 1)) <= x < 1 << (bits - 1):
        raise ValueError("%d does not fit %d bits" % (x, bits))
    return x


def received(scaled, x1, x2, w1, w2):
    r12 = (scaled["r12_i"], scaled["r12_q"])
    prod = cmul(r12, x2)
    z1 = tuple(exact(scaled["r11"] * x1[d] + prod[d] + w1[d], Z_BITS) for d in range(2))
    z2 = tuple(exact(scaled["r22"] * x2[d] + w2[d], Z_BITS) for d in range(2))
    return z1, z2


ORDERING_BITS = 4 * Z_BITS + 5 * 16 + 8


def ordering_fields(scaled, z1, z2, mod):
    centre = [slice_index(z2[d] * scaled["i22"], 16, mod) for d in range(2)]
    values = [scaled["r11"], scaled["r12_i"], scaled["r12_q"], scaled["r22"], scaled["i11"]]
    word = pack([z1[0], z1[1], z2[0], z2[1]], Z_BITS)
    word |= pack(values, 16) << 4 * Z_BITS
    return word | pack(centre, 4) << 4 * Z_BITS + 80


def draw(word_a, word_b, mod, t16, noise_word):
    scaled_a = scale_r(word_a, mod)
    scaled_b = scale_r(word_b, mod)
    rot = unpack_r(word_a)
    g = (rot["rot_i"], rot["rot_q"])
    c = unpack_r(word_b)["rot_i"]

    x1 = tuple(amplitude(i, mod) for i in symbol_indices(t16 & 0xFF, mod))
    x2 = tuple(amplitude(i, mod) for i in symbol_indices(t16 >> 8, mod))
    n1, n2 = unpack_noise(noise_word)

    n1_q8 = (rnd(n1[0], 4), rnd(n1[1], 4))
    n2_q8 = (rnd(n2[0], 4), rnd(n2[1], 4))
    za1, za2 = received(scaled_a, x1, x2, n1_q8, n2_q8)

    w1, w2 = rotate_noise(g, c, n1, n2)
    zb1, zb2 = received(scaled_b, x2, x1, w1, w2)

    word = ordering_fields(scaled_a, za1, za2, mod)
    word |= ordering_fields(scaled_b, zb1, zb2, mod) << ORDERING_BITS
    return word | (t16 & 0xFFFF) << 2 * ORDERING_BITS


def unpack_draw(word):
    fields = {}
    for tag, base in (("a", 0), ("b", ORDERING_BITS)):
        for n, name in enumerate(["z1_i", "z1_q", "z2_i", "z2_q"]):
            fields[name + "_" + tag] = field(word, base + Z_BITS * n, Z_BITS, True)
        base += 4 * Z_BITS
        for n, name in enumerate(["r11", "r12_i", "r12_q", "r22"]):
            fields[name + "_" + tag] = field(word, base + 16 * n, 16, True)
        fields["i11_" + tag] = field(word, base + 64, 16)
        fields["centre_i_" + tag] = field(word, base + 80, 4)
        fields["centre_q_" + tag] = field(word, base + 84, 4)
    fields["t"] = field(word, 2 * ORDERING_BITS, 16)
    return fields


# CANDIDATE LANE

def neighbour(index, k, mod):
    best = None
    for other in range(levels(mod)):
        if (gray(other) ^ gray(index)) >> k & 1:
            if best is None or abs(other - index) < abs(best - index):
                best = other
    return best


def candidates(mod, centre_i, centre_q):
    bits = MODULATIONS[mod][0]
    top = levels(mod) - 1
    if mod == 0:
        return [(j % 2, (j // 2) % 2) for j in range(16)]
    if mod == 1:
        return [(j % 4, j // 4) for j in range(16)]

    points = [(centre_i, centre_q)]
    points += [(neighbour(centre_i, k, mod), centre_q) for k in range(bits)]
    points += [(centre_i, neighbour(centre_q, k, mod)) for k in range(bits)]
    for di, dq in RING_OFFSETS[:15 - 2 * bits]:
        points.append((max(0, min(top, centre_i + di)), max(0, min(top, centre_q + dq))))
    return points


def label_bits(layer_indices, mod):
    # Label bit v at position p, for the two layers' (I, Q) level indices
    bits = MODULATIONS[mod][0]
    labels = {}
    for layer in range(2):
        for dim in range(2):
            label = gray(layer_indices[layer][dim])
            for k in range(bits):
                labels[8 * layer + 4 * dim + k] = label >> k & 1
    return labels


def lane_minima(draw_word, mod):
    f = unpack_draw(draw_word)
    positions = valid_positions(mod)
    minima = [METRIC_MAX] * 32

    for tag in ("a", "b"):
        z1 = (f["z1_i_" + tag], f["z1_q_" + tag])
        z2 = (f["z2_i_" + tag], f["z2_q_" + tag])
        r12 = (f["r12_i_" + tag], f["r12_q_" + tag])
        r11, r22, i11 = f["r11_" + tag], f["r22_" + tag], f["i11_" + tag]

        for pair in candidates(mod, f["centre_i_" + tag], f["centre_q_" + tag]):
            a2 = tuple(amplitude(i, mod) for i in pair)
            prod = cmul(r12, a2)
            t = (z1[0] - prod[0], z1[1] - prod[1])
            first = tuple(slice_index(sat(t[d], 18) * i11, 16, mod) for d in range(2))
            e1 = [t[d] - r11 * amplitude(first[d], mod) for d in range(2)]
            e2 = [z2[d] - r22 * a2[d] for d in range(2)]
            energy = sum(max(-2047, min(2047, e)) ** 2 for e in e1 + e2)
            metric = min(METRIC_MAX, rnd(energy, 8))

            layers = (first, pair) if tag == "a" else (pair, first)
            labels = label_bits(layers, mod)
            for p in positions:
                slot = 2 * p + labels[p]
                if metric < minima[slot]:
                    minima[slot] = metric
    return minima


def llr_index(llr, bit):
    flipped = -llr if bit else llr
    return max(-256, min(255, (flipped + 8) >> 4)) + 256


def lane(draw_word, mod, minima=None):
    if minima is None:
        minima = lane_minima(draw_word, mod)
    t16 = field(draw_word, 2 * ORDERING_BITS, 16)
    idx = [256] * 16
    for p in valid_positions(mod):
        idx[p] = llr_index(minima[2 * p + 1] - minima[2 * p], transmitted_bit(t16, p, mod))
    return idx


# TABLES

def mi_entries():
    entries = []
    for e in range(512):
        llr = (e - 256) / 16
        entries.append(math.floor(1024 * (1 - math.log2(1 + math.exp(-llr))) + 0.5))
    return entries


def mi_table():
    entries = mi_entries()
    return [(entries[2 * w] & 0xFFFF) | (entries[2 * w + 1] & 0xFFFF) << 16 for w in range(256)]


def unpack_mi(mi_words):
    entries = []
    for word in mi_words:
        entries += [field(word, 0, 16, True), field(word, 16, 16, True)]
    return entries


def noise_table(seed, variance=0.5):
    rng = np.random.default_rng(seed)
    deviates = rng.standard_normal((256, 4)) * math.sqrt(variance) * 4096
    deviates = np.clip(np.floor(deviates + 0.5), -32768, 32767).astype(int)
    return [pack([int(v) for v in row], 16) for row in deviates]


# MI AND CQI UNIT

def config_fields(config):
    return {
        "nrb": config & 0x1FF,
        "nhyp": ((config >> 9) & 7) + 1,
        "sb": 4 << ((config >> 12) & 3),
        "mod": (config >> 14) & 3,
        "cap": (config >> 16) & 0xF,
    }


def make_config(nrb, nhyp, sb_code, mod, cap=0):
    return nrb | (nhyp - 1) << 9 | sb_code << 12 | mod << 14 | cap << 16


def average(total, count):
    if total < 0:
        return 0
    return min(65535, (total * 128 + count) // (2 * count))


def cqi(avg, thresholds, cap=0):
    mapped = sum(avg >= thr for thr in thresholds)
    return min(mapped, cap) if cap else mapped


def sample_draws(config, seed, beats):
    # Yields (hypothesis, RB, draw number, word A, word B, T) in issue order
    fields = config_fields(config)
    lfsr = Lfsr(seed)
    n = 0
    for hyp in range(fields["nhyp"]):
        for rb in range(fields["nrb"]):
            sample = beats[4 * (hyp * fields["nrb"] + rb):][:4]
            word_a, word_b = qr_sample(sample)
            for _ in range(8):
                yield hyp, rb, n, word_a, word_b, lfsr.draw()
                n += 1


def report(config, beats, noise_words, mi_words):
    # config holds the CONFIG register, SEED and THR[0..14], as in config.hex
    fields = config_fields(config[0])
    seed = config[1]
    thresholds = [thr & 0xFFFF for thr in config[2:17]]
    mod, nrb, sb = fields["mod"], fields["nrb"], fields["sb"]
    entries = unpack_mi(mi_words)
    positions = valid_positions(mod)
    per_rb = 8 * len(positions)
    subbands = -(-nrb // sb)

    sums = [[0] * subbands for _ in range(fields["nhyp"])]
    for hyp, rb, n, word_a, word_b, t16 in sample_draws(config[0], seed, beats):
        idx = lane(draw(word_a, word_b, mod, t16, noise_words[n % 256]), mod)
        sums[hyp][rb // sb] += sum(entries[idx[p]] for p in positions)

    words = []
    for hyp in range(fields["nhyp"]):
        codes = []
        for s in range(subbands):
            count = per_rb * (min(nrb, (s + 1) * sb) - s * sb)
            codes.append(cqi(average(sums[hyp][s], count), thresholds, fields["cap"]))
        for w in range(-(-subbands // 6)):
            word = 0x2 << 28 | hyp << 24
            for j, code in enumerate(codes[6 * w:6 * w + 6]):
                word |= code << (4 * j)
            words.append(word)
        wide = average(sum(sums[hyp]), per_rb * nrb)
        words.append(0x1 << 28 | hyp << 24 | cqi(wide, thresholds, fields["cap"]) << 20 | wide)

    words.append(0xF << 28 | fields["nhyp"] << 24)
    return words
