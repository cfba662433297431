import argparse
import math
import sys

import numpy as np

import cqi_model as model

NAMES = {0: "QPSK", 1: "16QAM", 2: "64QAM", 3: "256QAM"}
results = {}


def report(check, passed, text):
    passed = bool(passed)
    results[check] = results.get(check, True) and passed
    print("%s %s: %s" % ("PASS" if passed else "FAIL", check, text))


# CHANNELS AND DRAWS

def beats_from_r(r, noise, rng):
    # H = Q R with a random orthonormal Q, in LSB for noise power 16 N
    q, _ = np.linalg.qr(rng.standard_normal((4, 2)) + 1j * rng.standard_normal((4, 2)))
    h = math.sqrt(16 * noise) * q @ r
    cells = [[(int(round(h[a, l].real)), int(round(h[a, l].imag))) for l in range(2)] for a in range(4)]
    return model.pack_beats(cells, noise)


def orthonormal(snr_db):
    return math.sqrt(10 ** (snr_db / 10)) * np.eye(2)


def ill_conditioned(snr_db, rng):
    rho = 0.95 * np.exp(2j * math.pi * rng.uniform())
    return math.sqrt(10 ** (snr_db / 10)) * np.array([[1, rho], [0, math.sqrt(1 - abs(rho) ** 2)]])


def rayleigh(snr_db, rng):
    h = (rng.standard_normal((4, 2)) + 1j * rng.standard_normal((4, 2))) / math.sqrt(2)
    return np.linalg.qr(h)[1] * math.sqrt(10 ** (snr_db / 10))


def make_draws(beats, mod, count, seed, noise_seed=1):
    word_a, word_b = model.qr_sample(beats)
    lfsr = model.Lfsr(seed)
    noise = model.noise_table(noise_seed)
    return [model.draw(word_a, word_b, mod, lfsr.draw(), noise[n % 256]) for n in range(count)]


# EXHAUSTIVE MAX-LOG

def exhaustive(word, mod):
    # Float search over every symbol pair of ordering A's received vector
    f = model.unpack_draw(word)
    bits = model.MODULATIONS[mod][0]
    size = 1 << bits
    index_i, index_q = np.meshgrid(np.arange(size), np.arange(size), indexing="ij")
    index_i, index_q = index_i.ravel(), index_q.ravel()
    points = (2 * index_i - size + 1) + 1j * (2 * index_q - size + 1)
    labels = (index_i ^ (index_i >> 1), index_q ^ (index_q >> 1))

    z1 = complex(f["z1_i_a"], f["z1_q_a"]) / 256
    z2 = complex(f["z2_i_a"], f["z2_q_a"]) / 256
    r11, r22 = f["r11_a"] / 256, f["r22_a"] / 256
    r12 = complex(f["r12_i_a"], f["r12_q_a"]) / 256

    t = z1 - r12 * points
    metric = np.abs(t[:, None] - r11 * points[None, :]) ** 2 + (np.abs(z2 - r22 * points) ** 2)[:, None]
    per_layer = (metric.min(axis=0), metric.min(axis=1))

    minima = np.full(32, np.inf)
    llr = {}
    for p in model.valid_positions(mod):
        layer, dim, k = p >> 3, (p >> 2) & 1, p & 3
        bit = (labels[dim] >> k) & 1
        minima[2 * p] = per_layer[layer][bit == 0].min()
        minima[2 * p + 1] = per_layer[layer][bit == 1].min()
        value = minima[2 * p + 1] - minima[2 * p]
        llr[p] = -value if model.transmitted_bit(f["t"], p, mod) else value
    return minima, llr


def model_llr(idx):
    return (idx - 256) / 16


def reference_idx(llr):
    return min(255, max(-256, math.floor(llr * 16 + 0.5))) + 256


# CHECKS

def check_llr():
    # Within one index step: metrics are rounded to 1/256, so the model's LLR can
    # cross an index boundary that the float LLR does not.
    rng = np.random.default_rng(101)
    for mod in range(4):
        for shape in ("orthonormal", "ill-conditioned"):
            worst, far, total = 0, 0, 0
            for trial in range(12):
                snr = 5.0 * (trial % 7)
                r = orthonormal(snr) if shape == "orthonormal" else ill_conditioned(snr, rng)
                for word in make_draws(beats_from_r(r, 64, rng), mod, 16, 1000 + trial):
                    idx = model.lane(word, mod)
                    _, llr = exhaustive(word, mod)
                    for p, value in llr.items():
                        worst = max(worst, abs(idx[p] - reference_idx(value)))
                        clipped = max(-16.0, min(16.0, value))
                        far += abs(model_llr(idx[p]) - clipped) > 1.0
                        total += 1
            fraction = far / total
            if shape == "orthonormal" and mod < 2:
                report("llr_exhaustive", worst <= 1,
                       "%s %s, largest index difference %d (limit 1)" % (NAMES[mod], shape, worst))
            else:
                # 16 layer-2 candidates miss the best point of some bits once the
                # layers are strongly correlated (|rho| = 0.95 here)
                limit = 0.01 if shape == "orthonormal" else 0.10
                report("llr_exhaustive", fraction <= limit,
                       "%s %s, %.4f of %d bits differ by more than 1.0 (limit %.2f)"
                       % (NAMES[mod], shape, fraction, total, limit))


def check_minima():
    rng = np.random.default_rng(202)
    cases = []

    # 256QAM, r12 = 0, r11 = r22 = sqrt(10), both layers' I at level 8
    cells = [[(0, 0), (0, 0)] for _ in range(4)]
    cells[0][0] = (40, 0)
    cells[1][1] = (40, 0)
    beats = model.pack_beats(cells, 10)
    word_a, word_b = model.qr_sample(beats)
    noise = model.noise_table(1)
    lfsr = model.Lfsr(7)
    for n in range(64):
        t16 = lfsr.draw()
        t16 = (t16 & 0xF0F0) | model.gray(8) | model.gray(8) << 8
        cases.append((model.draw(word_a, word_b, 3, t16, noise[n]), 3))

    for mod in range(4):
        for trial in range(8):
            r = rayleigh(rng.uniform(0, 30), rng)
            cases += [(word, mod) for word in make_draws(beats_from_r(r, 64, rng), mod, 8, 300 + trial)]

    for label, group in (("256QAM r12 = 0, layer-2 I at level 8", cases[:64]),
                         ("Rayleigh, all modulations", cases[64:])):
        missed, reached = 0, 0
        for word, mod in group:
            minima = model.lane_minima(word, mod)
            reference, _ = exhaustive(word, mod)
            for slot in range(32):
                if reference[slot] < (model.METRIC_MAX - 256) / 256:
                    reached += 1
                    missed += minima[slot] == model.METRIC_MAX
        report("minima", missed == 0, "%s, %d of %d reachable minima left at the start value"
               % (label, missed, reached))


def bit_mi(llr):
    return 1 - np.logaddexp(0, -np.asarray(llr)) / math.log(2)


def check_mi():
    # Mean per-bit MI over 96 draws per point. Both sides see the same draws, so
    # the limit covers only the lane's approximations and the table's rounding.
    rng = np.random.default_rng(303)
    entries = model.mi_entries()
    limit = 0.02
    for mod in range(4):
        worst = 0.0
        for snr in range(0, 31, 5):
            ours, theirs = [], []
            for trial in range(12):
                r = rayleigh(snr, rng)
                for word in make_draws(beats_from_r(r, 64, rng), mod, 8, 500 + trial):
                    idx = model.lane(word, mod)
                    _, llr = exhaustive(word, mod)
                    ours += [entries[idx[p]] / 1024 for p in llr]
                    theirs += list(llr.values())
            worst = max(worst, abs(np.mean(ours) - np.mean(bit_mi(theirs))))
        report("mi_exhaustive", worst <= limit,
               "%s, largest MI difference over 0 to 30 dB %.4f (limit %.2f)" % (NAMES[mod], worst, limit))


# TOP OF THE INPUT RANGE

ENERGY = {0: 2, 1: 10, 2: 42, 3: 170}
RANGE_NOISE = [65535, 16384, 4096, 1024, 256, 64, 16, 4, 1]


def range_channel(shape, rng):
    if shape == "|cos| 0.95":
        # Second column 0.95 of the way to the first, in direction
        first = rng.standard_normal(4) + 1j * rng.standard_normal(4)
        other = rng.standard_normal(4) + 1j * rng.standard_normal(4)
        first /= np.linalg.norm(first)
        other -= np.vdot(first, other) * first
        other /= np.linalg.norm(other)
        second = 0.95 * first + math.sqrt(1 - 0.95 ** 2) * other
        cells = np.stack([first, second], axis=1) * 1900 / max(np.abs(first.real).max(), np.abs(first.imag).max(),
                                                               np.abs(second.real).max(), np.abs(second.imag).max())
        return [[(int(round(cells[r, l].real)), int(round(cells[r, l].imag))) for l in range(2)] for r in range(4)]
    if shape.startswith(("orthogonal", "Rayleigh ")):
        # Layers of unequal strength, the weaker one GAP dB below the other,
        # which is the first column in every other channel
        gap = float(shape.split()[1])
        first = rng.standard_normal(4) + 1j * rng.standard_normal(4)
        second = rng.standard_normal(4) + 1j * rng.standard_normal(4)
        if shape.startswith("orthogonal"):
            second -= np.vdot(first, second) / np.vdot(first, first) * first
        second *= np.linalg.norm(first) / np.linalg.norm(second) * 10 ** (-gap / 20)
        pair = [first, second] if range_channel.weaker_second else [second, first]
        range_channel.weaker_second = not range_channel.weaker_second
        cells = np.stack(pair, axis=1)
        cells *= 1900 / max(np.abs(cells.real).max(), np.abs(cells.imag).max())
        return [[(int(round(cells[r, l].real)), int(round(cells[r, l].imag))) for l in range(2)] for r in range(4)]
    if shape == "full scale":
        signs = rng.choice([-1, 1], size=(4, 2, 2))
        return [[(int(2047 * signs[r, l, 0]), int(2047 * signs[r, l, 1])) for l in range(2)] for r in range(4)]
    values = rng.standard_normal((4, 2, 2))
    values = np.round(values * 1900 / np.abs(values).max()).astype(int)
    return [[(int(values[r, l, 0]), int(values[r, l, 1])) for l in range(2)] for r in range(4)]


range_channel.weaker_second = True


def true_mi(cells, noise, mod, t16, noise_word):
    # Exhaustive max-log on the channel as given, in floating point: no noise
    # floor, no rounding of R and no number formats
    h = np.array([[complex(*cells[r][l]) for l in range(2)] for r in range(4)]) / math.sqrt(16 * (noise or 1))
    r11 = np.linalg.norm(h[:, 0])
    r12 = np.vdot(h[:, 0], h[:, 1]) / r11 if r11 else 0j
    r22 = math.sqrt(max(0.0, np.linalg.norm(h[:, 1]) ** 2 - abs(r12) ** 2))
    k = 1 / math.sqrt(ENERGY[mod])

    bits = model.MODULATIONS[mod][0]
    size = 1 << bits
    index_i, index_q = np.meshgrid(np.arange(size), np.arange(size), indexing="ij")
    index_i, index_q = index_i.ravel(), index_q.ravel()
    points = k * ((2 * index_i - size + 1) + 1j * (2 * index_q - size + 1))
    labels = (index_i ^ (index_i >> 1), index_q ^ (index_q >> 1))

    sent = [complex(*(model.amplitude(i, mod) for i in model.symbol_indices(t16 >> (8 * l) & 0xFF, mod))) * k
            for l in range(2)]
    n1, n2 = (complex(*part) / 4096 for part in model.unpack_noise(noise_word))
    z1 = r11 * sent[0] + r12 * sent[1] + n1
    z2 = r22 * sent[1] + n2
    t = z1 - r12 * points
    metric = np.abs(t[:, None] - r11 * points[None, :]) ** 2 + (np.abs(z2 - r22 * points) ** 2)[:, None]
    per_layer = (metric.min(axis=0), metric.min(axis=1))
    llr = []
    for p in model.valid_positions(mod):
        layer, dim, bit_k = p >> 3, (p >> 2) & 1, p & 3
        bit = (labels[dim] >> bit_k) & 1
        value = per_layer[layer][bit == 1].min() - per_layer[layer][bit == 0].min()
        llr.append(-value if model.transmitted_bit(t16, p, mod) else value)
    return float(np.mean(bit_mi(llr)))


UNEQUAL = tuple("%s %d dB" % (kind, gap) for kind in ("orthogonal", "Rayleigh") for gap in (10, 20, 30))


def check_range():
    # From N = 65535 down to N = 1 on Rayleigh channels of 1900 LSB at the
    # largest part, on channels with every part at full scale (57 dB per
    # antenna and layer at N = 1), on correlated columns and on layers of
    # unequal strength. The model must follow exhaustive max-log on the
    # channel as given, and its MI must not fall as N falls. The unequal
    # layers draw from a generator of their own, so that the other shapes
    # keep their channels.
    rng = np.random.default_rng(606)
    unequal = np.random.default_rng(608)
    entries = model.mi_entries()
    noise = model.noise_table(1)
    # Columns at |cos| 0.95 are held to no fall and a wider limit, since the
    # lane's 16 candidates start to miss pairs there (specification, Range of
    # the estimate).
    slack = 0.005
    for mod in range(4):
        for shape in ("Rayleigh", "full scale", "|cos| 0.95") + UNEQUAL:
            limit = 0.04 if shape == "|cos| 0.95" else 0.02
            channels = [range_channel(shape, unequal if shape in UNEQUAL else rng) for _ in range(8)]
            ours, theirs, failed = [], [], 0
            for value in RANGE_NOISE:
                mine, reference = [], []
                for trial, cells in enumerate(channels):
                    beats = model.pack_beats(cells, value)
                    lfsr = model.Lfsr(800 + trial)
                    for n in range(8):
                        t16 = lfsr.draw()
                        try:
                            word_a, word_b = model.qr_sample(beats)
                            idx = model.lane(model.draw(word_a, word_b, mod, t16, noise[n]), mod)
                        except ValueError:
                            failed += 1
                            continue
                        mine.append(np.mean([entries[idx[p]] / 1024 for p in model.valid_positions(mod)]))
                        reference.append(true_mi(cells, value, mod, t16, noise[n]))
                ours.append(float(np.mean(mine)) if mine else -1.0)
                theirs.append(float(np.mean(reference)) if reference else 1.0)
            worst = max(abs(a - b) for a, b in zip(ours, theirs))
            fall = max([0.0] + [ours[j] - ours[j + 1] for j in range(len(ours) - 1)])
            report("mi_range", failed == 0 and worst <= limit and fall <= slack,
                   "%s %s, N 65535 to 1: MI %.3f to %.3f, largest difference %.4f (limit %.2f), "
                   "largest fall %.4f (limit %.3f), %d draws out of range"
                   % (NAMES[mod], shape, ours[0], ours[-1], worst, limit, fall, slack, failed))


def check_formats():
    # Every saturation from the QR unit's r12 to the lane's sat18(t) is
    # watched over channels at the edges of the input range: full scale,
    # parallel, one column near zero, at N of 0 to 8. None may bind.
    rng = np.random.default_rng(707)
    plain_sat = model.sat
    bound = {}

    def watched(x, bits):
        value = plain_sat(x, bits)
        if value != x:
            bound[bits] = bound.get(bits, 0) + 1
        return value

    model.sat = watched
    noise = model.noise_table(2)
    draws, failed = 0, 0
    try:
        for trial in range(64):
            cells = range_channel("full scale" if trial % 2 else "Rayleigh", rng)
            if trial % 8 == 1:
                cells = [[cells[r][0], cells[r][0]] for r in range(4)]
            elif trial % 8 == 3:
                cells = [[(int(rng.integers(-2, 3)), int(rng.integers(-2, 3))), cells[r][1]] for r in range(4)]
            elif trial % 8 == 5:
                cells = [[cells[r][1], (int(rng.integers(-2, 3)), int(rng.integers(-2, 3)))] for r in range(4)]
            beats = model.pack_beats(cells, trial % 9)
            for mod in range(4):
                lfsr = model.Lfsr(900 + trial)
                for n in range(8):
                    draws += 1
                    try:
                        word_a, word_b = model.qr_sample(beats)
                        model.lane(model.draw(word_a, word_b, mod, lfsr.draw(), noise[(8 * trial + n) % 256]), mod)
                    except ValueError:
                        failed += 1
    finally:
        model.sat = plain_sat
    report("formats", not bound and failed == 0,
           "%d draws at the edges of the input range: %s, %d with z outside 18 bits"
           % (draws, ", ".join("sat%d bound %d times" % item for item in sorted(bound.items())) or "no saturation bound",
              failed))


def qpsk_closed_form(snr):
    # Per-dimension LLR is N(2 snr, 4 snr) for unit-energy QPSK and CN(0, 1) noise
    mean = 2 * snr
    x = np.linspace(-12, 12, 4001)
    weight = np.exp(-x * x / 2) / math.sqrt(2 * math.pi)
    return float(np.trapezoid(weight * bit_mi(mean + math.sqrt(2 * mean) * x), x))


def negated(noise_word):
    return model.pack([min(32767, -model.field(noise_word, 16 * j, 16, True)) for j in range(4)], 16)


def check_qpsk():
    # 32 noise tables, each word used as drawn and negated (antithetic pairs),
    # leave about 0.002 of statistical error. The limit is far below the MI
    # change of one 1/16 LLR step of the table.
    entries = model.mi_entries()
    limit = 0.01
    for snr_db in (0, 5, 10):
        amplitude = round(128 * math.sqrt(10 ** (snr_db / 10)))
        cells = [[(0, 0), (0, 0)] for _ in range(4)]
        cells[0][0] = (amplitude, 0)
        cells[1][1] = (amplitude, 0)
        beats = model.pack_beats(cells, 1024)
        word_a, word_b = model.qr_sample(beats)
        snr = (model.unpack_r(word_a)["r11"] / 256) ** 2

        lfsr = model.Lfsr(11)
        values = []
        for table in range(32):
            for noise_word in model.noise_table(900 + table):
                t16 = lfsr.draw()
                for word in (noise_word, negated(noise_word)):
                    idx = model.lane(model.draw(word_a, word_b, 0, t16, word), 0)
                    values += [entries[idx[p]] / 1024 for p in model.valid_positions(0)]
        measured = float(np.mean(values))
        expected = qpsk_closed_form(snr)
        report("qpsk_awgn", abs(measured - expected) <= limit,
               "%d dB, model %.4f, closed form %.4f (limit %.2f)" % (snr_db, measured, expected, limit))


def check_rotation():
    rng = np.random.default_rng(404)
    worst_unitary, worst_rotation = 0.0, 0.0
    for trial in range(200):
        mod = trial % 4
        r = rayleigh(rng.uniform(0, 30), rng)
        beats = beats_from_r(r, 64, rng)
        word_a, word_b = model.qr_sample(beats)
        fields_a, fields_b = model.unpack_r(word_a), model.unpack_r(word_b)
        if fields_b["r11"] < 256:
            continue
        g = complex(fields_a["rot_i"], fields_a["rot_q"]) / 2 ** 14
        c = fields_b["rot_i"] / 2 ** 14

        # R values carry half an LSB each, so |g|^2 + c^2 is off by up to about 2 / r11B
        epsilon = 2.5 / fields_b["r11"] + 2 ** -12
        worst_unitary = max(worst_unitary, abs(abs(g) ** 2 + c * c - 1) / epsilon)

        rotation = np.array([[g.conjugate(), c], [c, -g]])
        k = model.MODULATIONS[mod][1] / 2 ** 16
        top = (1 << model.MODULATIONS[mod][0]) - 1
        for word in make_draws(beats, mod, 8, 700 + trial):
            f = model.unpack_draw(word)
            z_a = np.array([complex(f["z1_i_a"], f["z1_q_a"]), complex(f["z2_i_a"], f["z2_q_a"])]) / 256
            z_b = np.array([complex(f["z1_i_b"], f["z1_q_b"]), complex(f["z2_i_b"], f["z2_q_b"])]) / 256

            # Rounded R' terms times the largest amplitude, the rounded noise and G's own error
            tolerance = (8 * top * k + 8) / 256 + 3 * epsilon * np.abs(z_a).max()
            worst_rotation = max(worst_rotation, np.abs(z_b - rotation @ z_a).max() / tolerance)
    report("g_unitary", worst_unitary <= 1.0,
           "largest ||g|^2 + c^2 - 1| is %.2f of its rounding bound" % worst_unitary)
    report("zb_rotation", worst_rotation <= 1.0,
           "largest |zB - G zA| is %.2f of its rounding bound" % worst_rotation)


# FAULTS

def window_candidates(mod, centre_i, centre_q):
    top = (1 << model.MODULATIONS[mod][0]) - 1
    if mod < 2:
        return good_candidates(mod, centre_i, centre_q)
    start_i = max(0, min(top - 3, centre_i - 1))
    start_q = max(0, min(top - 3, centre_q - 1))
    return [(start_i + j % 4, start_q + j // 4) for j in range(16)]


def unconjugated_rotation(g, c, n1, n2):
    return good_rotation((g[0], -g[1]), c, n1, n2)


def binary_labels(layer_indices, mod):
    bits = model.MODULATIONS[mod][0]
    return {8 * layer + 4 * dim + k: layer_indices[layer][dim] >> k & 1
            for layer in range(2) for dim in range(2) for k in range(bits)}


def saturated_received(scaled, x1, x2, w1, w2):
    # Release 2.0's formats: z saturated to 16 bits, no noise floor
    prod = model.cmul((scaled["r12_i"], scaled["r12_q"]), x2)
    z1 = tuple(model.sat16(scaled["r11"] * x1[d] + prod[d] + w1[d]) for d in range(2))
    z2 = tuple(model.sat16(scaled["r22"] * x2[d] + w2[d]) for d in range(2))
    return z1, z2


def saturated_formats():
    model.received = saturated_received
    model.noise_floor = lambda energy: 1


def shared_floor(beats):
    # Release 2.2's floor: N raised for both columns by the stronger one
    h, noise = model.unpack_beats(beats)
    a_sum = sum(h[r][0][0] ** 2 + h[r][0][1] ** 2 for r in range(4))
    d_sum = sum(h[r][1][0] ** 2 + h[r][1][1] ** 2 for r in range(4))
    return good_qr(model.pack_beats(h, max(noise, model.noise_floor(max(a_sum, d_sum)))))


def halved_c(beats):
    word_a, word_b = good_qr(beats)
    c = model.field(word_b, 96, 16, True)
    return word_a, (word_b & ~(0xFFFF << 96)) | ((c // 2) & 0xFFFF) << 96


# CQI CAP

def read_case(name):
    def words(file):
        with open("tests/cases/%s/%s" % (name, file)) as handle:
            return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]
    return words("config.hex"), words("chan.hex"), words("noise.hex"), words("mitab.hex")


def capped_words(words, cap):
    # The testbench's rule: each CQI field at most cap, cap 0 leaves the report
    if cap == 0:
        return list(words)
    out = []
    for word in words:
        if word >> 28 == 0x2:
            fields = [min((word >> (4 * j)) & 0xF, cap) for j in range(6)]
            word = word & ~0xFFFFFF | model.pack(fields, 4)
        elif word >> 28 == 0x1:
            word = word & ~(0xF << 20) | min((word >> 20) & 0xF, cap) << 20
        out.append(word)
    return out


def check_cap():
    for name in ("small", "order"):
        config, beats, noise, mi = read_case(name)
        plain = model.report(config, beats, noise, mi)
        misses = []
        for cap in range(16):
            capped = model.report([config[0] | cap << 16] + config[1:], beats, noise, mi)
            if capped != capped_words(plain, cap):
                misses.append(cap)
        report("cqi_cap", not misses and model.config_fields(config[0] | 5 << 16)["cap"] == 5,
               "%s: %d words at caps 0 to 15, %s" % (name, len(plain), "misses at %s" % misses if misses else "every cap as derived"))


def zero_cap(avg, thresholds, cap=0):
    return min(sum(avg >= thr for thr in thresholds), cap)


good_cqi = model.cqi
good_candidates = model.candidates
good_rotation = model.rotate_noise
good_qr = model.qr_sample
good_noise = model.noise_table

FAULTS = {
    "window": ("minima", lambda: setattr(model, "candidates", window_candidates)),
    "noise1": ("qpsk_awgn", lambda: setattr(model, "noise_table", lambda seed: good_noise(seed, 1.0))),
    "gconj": ("zb_rotation", lambda: setattr(model, "rotate_noise", unconjugated_rotation)),
    "chalf": ("g_unitary", lambda: setattr(model, "qr_sample", halved_c)),
    "labels": ("llr_exhaustive", lambda: setattr(model, "label_bits", binary_labels)),
    "cap0": ("cqi_cap", lambda: setattr(model, "cqi", zero_cap)),
    "sat16": ("mi_range", saturated_formats),
    "nofloor": ("formats", lambda: setattr(model, "noise_floor", lambda energy: 1)),
    "onefloor": ("mi_range", lambda: setattr(model, "qr_sample", shared_floor)),
}

CHECKS = {
    "llr_exhaustive": check_llr,
    "minima": check_minima,
    "mi_exhaustive": check_mi,
    "qpsk_awgn": check_qpsk,
    "rotation": check_rotation,
    "cqi_cap": check_cap,
    "mi_range": check_range,
    "formats": check_formats,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", choices=sorted(FAULTS))
    parser.add_argument("checks", nargs="*", default=list(CHECKS))
    args = parser.parse_args()

    if args.fault:
        target, plant = FAULTS[args.fault]
        plant()
    for name in args.checks:
        CHECKS[name]()

    if args.fault:
        caught = results.get(target) is False
        print("%s fault %s %s by %s" % ("PASS" if caught else "FAIL", args.fault,
                                         "caught" if caught else "not caught", target))
        return 0 if caught else 1
    return 0 if all(results.values()) else 1


if __name__ == "__main__":
    sys.exit(main())
