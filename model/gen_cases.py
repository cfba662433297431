import argparse
import math
import os

import numpy as np

import cqi_model as model

CHANNEL_RMS = 400         # LSB per complex element, about 5 sigma below full scale
SNR_RANGE = (-5.0, 30.0)  # dB per RB

# name: RBs, hypotheses, SB code, MOD code, LFSR seed, noise table seed, channel seed
CASES = {
    "workload": (273, 2, 2, 3, 0x5EED0001, 1, 11),
    "full": (273, 8, 3, 2, 0x5EED0002, 1, 12),
    "qpsk": (24, 2, 0, 0, 0x5EED0003, 1, 13),
    "qam16": (40, 1, 1, 1, 0x5EED0004, 1, 14),
    "qam64": (50, 2, 2, 2, 0x5EED0005, 1, 15),
    "qam256": (70, 1, 3, 3, 0x5EED0006, 1, 16),
    "small": (6, 1, 0, 1, 0x5EED0007, 1, 17),
    "small2": (8, 2, 0, 0, 0, 2, 18),
    "order": (64, 1, 0, 3, 0x5EED0009, 1, 19),
    "narrow": (1, 8, 0, 2, 0x5EED000A, 1, 20),
    "single": (20, 3, 3, 0, 0x5EED000B, 1, 21),
    "overflow": (4, 4, 0, 1, 0x5EED000C, 1, 22),
    "rotation": (4, 2, 0, 1, 0x5EED000D, 1, 23),
    "divisor": (4, 2, 0, 2, 0x5EED000E, 1, 24),
    "ramp": (8, 2, 0, 3, 0x5EED000F, 1, 25),
    "weak": (8, 8, 1, 2, 0x5EED0010, 1, 26),
    "highsnr": (16, 2, 0, 3, 0x5EED0011, 1, 27),
    "faint": (4, 1, 0, 1, 0x5EED0012, 1, 28),
    "unequal": (16, 2, 0, 3, 0x5EED0013, 1, 29),
}

KINDS = ["zero_col0", "zero_col1", "noise_zero", "deep_fade", "saturate"]

# Cases with other special samples, rank-one and near-zero channels among them
CASE_KINDS = {
    "narrow": ["tiny", "parallel", "plain", "rotated", "tiny", "plain", "parallel", "rotated"],
    "single": KINDS + ["tiny", "parallel", "rotated"],
    "overflow": ["overflow"],
    "rotation": ["rounding"],
    "divisor": ["near_parallel", "cross_low_a", "cross_low_b"],
    "weak": ["weak"] * 6 + ["plain"] * 2,
    "faint": ["g_low", "g_high", "g_mixed", "g_swapped"],
}

# Fixed samples, found with the model, as first column, second column and N.
# In "overflow" the second column gives D above N 2^17, so the noise floor
# raises N. In "rounding" one of the rotated noise sums of the sample's draws
# lies within two LSB below a rounding step of w. In "near_parallel" N r11B is
# small, so that every bit of that divisor moves r12B. In "cross_low_a" and
# "cross_low_b" one column is a unit on one antenna at N = 2500, so the other
# ordering's radicand UA or UB is 3 and its low bits move the divisor of r12,
# which the 0.7 |cos| to the other column makes visible. In the "g_" samples of
# "faint" the channel is a few LSB on one antenna at a high N, so r11B is 1
# and |r12A| 2, and each part of g saturates low or high.
FIXED_SAMPLES = {
    "overflow": ([(-474, -208), (-139, -484), (-356, 92), (-7, -195)],
                 [(528, -1475), (1110, -2042), (-1385, -1811), (451, 611)], 9),
    "rounding": ([(-113, -136), (421, 40), (189, -61), (-77, -78)],
                 [(-344, -166), (-72, 43), (240, -139), (-102, -281)], 4703),
    "near_parallel": ([(-256, 117), (-139, 229), (27, 312), (-220, 196)],
                      [(-254, 117), (-136, 228), (26, 309), (-216, 194)], 2),
    "cross_low_a": ([(1, 1)] + [(0, 0)] * 3, [(316, 316), (316, -316), (0, 0), (0, 0)], 2500),
    "cross_low_b": ([(316, 316), (316, -316), (0, 0), (0, 0)], [(1, 1)] + [(0, 0)] * 3, 2500),
    "g_low": ([(-4, -2)] + [(0, 0)] * 3, [(1, 4)] + [(0, 0)] * 3, 30000),
    "g_high": ([(-4, -2)] + [(0, 0)] * 3, [(-2, -4)] + [(0, 0)] * 3, 30000),
    "g_mixed": ([(-4, -2)] + [(0, 0)] * 3, [(-4, 1)] + [(0, 0)] * 3, 30000),
    "g_swapped": ([(-4, -2)] + [(0, 0)] * 3, [(4, -2)] + [(0, 0)] * 3, 30000),
}

# The ramp table gives LLR index e the entry 2e, so that every index, the
# clamped ones too, has an entry of its own.
RAMP_CASES = {"ramp"}

# Cases whose MI table holds random entries from this seed, so that every LLR
# index has a weight of its own, the top of the default table included
RANDOM_TABLE_SEEDS = {"weak": 23}

# Square-root spacing puts more CQI steps at low MI, unlike the default table
SMALL2_THRESHOLDS = [round(65535 * math.sqrt((k + 1) / 16)) for k in range(15)]


# CHANNELS

def noise_for(snr_db):
    return max(1, min(65535, round(CHANNEL_RMS ** 2 / (16 * 10 ** (snr_db / 10)))))


def rayleigh(rng, scale=1.0):
    values = rng.standard_normal((4, 2, 2)) * CHANNEL_RMS / math.sqrt(2) * scale
    values = np.clip(np.round(values), -2048, 2047).astype(int)
    return [[(int(values[r, l, 0]), int(values[r, l, 1])) for l in range(2)] for r in range(4)]


def special_sample(kind, rng):
    h = rayleigh(rng)
    noise = noise_for(rng.uniform(*SNR_RANGE))
    if kind == "zero_col0":
        h = [[(0, 0), h[r][1]] for r in range(4)]
    elif kind == "zero_col1":
        h = [[h[r][0], (0, 0)] for r in range(4)]
    elif kind == "noise_zero":
        noise = 0
    elif kind == "deep_fade":
        h = rayleigh(rng, 0.01)
        noise = noise_for(20.0)
    elif kind == "saturate":
        h = [[(2047, -2048), (-2048, 2047)] if r % 2 else [(-2048, -2048), (2047, 2047)]
             for r in range(4)]
        noise = 1
    elif kind == "tiny":
        # Unit values on one antenna keep N r11 below 128
        cells = [(int(rng.choice([-1, 1])), 0), (0, int(rng.choice([-1, 1])))]
        h = [[cells[0], cells[1]] if r == 0 else [(0, 0), (0, 0)] for r in range(4)]
        noise = int(rng.integers(0, 2))
    elif kind == "parallel":
        h = [[h[r][0], h[r][0]] for r in range(4)]
    elif kind == "rotated":
        h = [[h[r][0], (-h[r][0][1], h[r][0][0])] for r in range(4)]
    elif kind in FIXED_SAMPLES:
        first, second, noise = FIXED_SAMPLES[kind]
        h = [[first[r], second[r]] for r in range(4)]
    elif kind == "weak":
        # Channels of 8 to 32 LSB at N of 1 or 2 keep N r11 within a few thousand, where its low bits move r12
        h = rayleigh(rng, rng.uniform(0.02, 0.08))
        noise = int(rng.integers(1, 3))
    return h, noise


# The top of the input range: N from 64 down to 0 on orthogonal layers of 600
# LSB, then Rayleigh channels of 600 LSB RMS per part from 30 to 57 dB per
# antenna and layer; then full-scale channels at N of 1 to 4, where the noise
# floor sets the SNR: Rayleigh, correlated layers, a layer at 1/256 of the
# other's power, and every part at full scale with random signs.
HIGH_NOISE = [64, 32, 16, 8, 4, 2, 1, 0]
HIGH_SNR_DB = [30, 34, 36, 38, 42, 46, 50, 57]


def high_sample(hyp, rb, rng):
    if hyp == 0 and rb < 8:
        h = [[(600, 0), (0, -600 if r % 2 == 0 else 600)] for r in range(4)]
        return h, HIGH_NOISE[rb]
    if hyp == 0:
        h = rayleigh(rng, 600 * math.sqrt(2) / CHANNEL_RMS)
        return h, max(1, round(600 ** 2 * 2 / (16 * 10 ** (HIGH_SNR_DB[rb - 8] / 10))))
    noise = 1 + rb // 4
    if rb % 4 == 3:
        signs = rng.choice([-1, 1], size=(4, 2, 2))
        h = [[(int(2047 * signs[r, l, 0]), int(2047 * signs[r, l, 1])) for l in range(2)] for r in range(4)]
        return h, noise
    full = rayleigh(rng, 1600 / CHANNEL_RMS)
    if rb % 4 == 1:
        full = [[full[r][0], (round(0.9 * full[r][0][0] + 0.44 * full[r][1][0]),
                              round(0.9 * full[r][0][1] + 0.44 * full[r][1][1]))] for r in range(4)]
    elif rb % 4 == 2:
        full = [[(round(full[r][0][0] / 16), round(full[r][0][1] / 16)), full[r][1]] for r in range(4)]
    return full, noise


# Layers of unequal strength, where each column has its own noise floor. The
# first three RBs hold orthogonal layers of 1500 and 150 LSB at N of 90, 4 and
# 1. The others hold orthogonal (first hypothesis) or Rayleigh (second) layers
# 10, 20 or 30 dB apart, the stronger one 1900 LSB at its largest part, at N
# from 4096 down to 0, with the weaker layer first in every other RB. The
# strong column of the last RBs is at full scale, so that A 2^12 / N needs
# every cross shift.
UNEQUAL_NOISE = [4096, 1024, 256, 64, 16, 4, 2, 1, 0, 2, 1, 0, 1]
UNEQUAL_GAPS = [10, 20, 30]


def unequal_sample(hyp, rb, rng):
    if rb < 3:
        h = [[(0, 0), (0, 0)] for _ in range(4)]
        h[0][0], h[1][0] = (1500, 0), (0, 1500)
        h[2][1], h[3][1] = (150, 0), (0, 150)
        return h, [90, 4, 1][rb]
    gap = UNEQUAL_GAPS[rb % 3]
    first = rng.standard_normal(4) + 1j * rng.standard_normal(4)
    second = rng.standard_normal(4) + 1j * rng.standard_normal(4)
    if hyp == 0:
        second -= np.vdot(first, second) / np.vdot(first, first) * first
    second *= np.linalg.norm(first) / np.linalg.norm(second) * 10 ** (-gap / 20)
    cells = np.stack([first, second] if rb % 2 else [second, first], axis=1)
    top = 2047 if rb >= 12 else 1900
    cells *= top / max(np.abs(cells.real).max(), np.abs(cells.imag).max())
    if rb >= 12:
        strong = 0 if rb % 2 else 1
        cells[:, strong] = 2047 * (np.sign(cells[:, strong].real) + 1j * np.sign(cells[:, strong].imag))
    h = [[(int(round(cells[r, l].real)), int(round(cells[r, l].imag))) for l in range(2)] for r in range(4)]
    return h, UNEQUAL_NOISE[rb - 3]


def samples(name, nrb, nhyp, sb, rng):
    if name == "unequal":
        stream = []
        for hyp in range(nhyp):
            for rb in range(nrb):
                stream += model.pack_beats(*unequal_sample(hyp, rb, rng))
        return stream
    if name == "highsnr":
        stream = []
        for hyp in range(nhyp):
            for rb in range(nrb):
                stream += model.pack_beats(*high_sample(hyp, rb, rng))
        return stream
    kinds = CASE_KINDS.get(name, KINDS)
    stream = []
    for hyp in range(nhyp):
        specials = {}
        if name != "order":
            spots = rng.choice(nrb, size=min(nrb, len(kinds)), replace=False)
            specials = {int(rb): kinds[(n + hyp) % len(kinds)] for n, rb in enumerate(spots)}
        for rb in range(nrb):
            if rb in specials:
                h, noise = special_sample(specials[rb], rng)
            elif name == "order":
                h, noise = rayleigh(rng), noise_for(30.0 if (rb // sb) % 2 == 0 else -5.0)
            else:
                h, noise = rayleigh(rng), noise_for(rng.uniform(*SNR_RANGE))
            beats = model.pack_beats(h, noise)
            # Fill the unused top bits of beats 1 to 3, which the QR unit ignores
            beats = [beats[0]] + [b | int(rng.integers(0, 1 << 16)) << 48 for b in beats[1:]]
            stream += beats
    return stream


def ramp_table():
    return [model.pack([4 * w, 4 * w + 2], 16) for w in range(256)]


# FILES

def write_hex(path, values, digits):
    with open(path, "w") as out:
        out.write("// generated by model/gen_cases.py\n")
        for value in values:
            out.write("%0*x\n" % (digits, value))


def build(name, root):
    nrb, nhyp, sb_code, mod, seed, noise_seed, channel_seed = CASES[name]
    rng = np.random.default_rng(channel_seed)
    thresholds = SMALL2_THRESHOLDS if name == "small2" else model.DEFAULT_THRESHOLDS
    config = [model.make_config(nrb, nhyp, sb_code, mod), seed] + thresholds
    beats = samples(name, nrb, nhyp, 4 << sb_code, rng)
    noise = model.noise_table(noise_seed)
    if name in RAMP_CASES:
        mi = ramp_table()
    elif name in RANDOM_TABLE_SEEDS:
        entries = np.random.default_rng(RANDOM_TABLE_SEEDS[name]).integers(0, 1024, 512)
        mi = [int(entries[2 * w]) | int(entries[2 * w + 1]) << 16 for w in range(256)]
    else:
        mi = model.mi_table()
    expect = model.report(config, beats, noise, mi)

    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "config.hex"), config, 8)
    write_hex(os.path.join(folder, "chan.hex"), beats, 16)
    write_hex(os.path.join(folder, "noise.hex"), noise, 16)
    write_hex(os.path.join(folder, "mitab.hex"), mi, 8)
    write_hex(os.path.join(folder, "expect.hex"), expect, 8)
    write_hex(os.path.join(folder, "count.hex"), [len(expect)], 8)
    return expect


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("names", nargs="*", default=list(CASES))
    args = parser.parse_args()
    for name in args.names:
        expect = build(name, args.out)
        print("%-9s %3d words, status %08x" % (name, len(expect), expect[-1]))


if __name__ == "__main__":
    main()
