"""Probe of the MI on correlated layers of unequal strength.

A probe, not a check: it prints figures and judges nothing. The bound that
the specification's section Range of the estimate gives for correlated layers
of unequal strength, and the figures beside it, come from its output (run
record Release 2.4, section Correlated layers of unequal strength).

At each point (modulation, gap between the layers, |cos| between the
columns) it draws 64 channels (or --channels): the stronger column Gaussian,
the weaker one GAP dB down, at |cos| COS along the stronger one's direction
at a random phase and the rest along an orthogonal one. The weaker column
comes first in every other channel, and the stronger column is 1900 LSB in
its largest part. Each channel takes 32 draws at each N from 4096 to 1
(7 values). The model's MI is compared with exhaustive max-log on the
channel as given (floating point, no floor, the same draws), as the model
check mi_range does. For each point it prints the largest distance below
exhaustive max-log of the mean over the channels, taken at the worst N, and
the largest of a single channel's mean over its 32 draws, at any N. The
channels of a point come from a seed of their own, so a run with fewer
channels takes the first of the same ones.

Usage: python3 probe_correlated.py [--jobs J] [--channels C]
"""
import argparse
import math
import multiprocessing

import numpy as np

import check_model as check
import cqi_model as model

MODULATIONS = (2, 3)
GAPS = (15, 20, 25, 30)
COSINES = (0.5, 0.6, 0.7, 0.75, 0.8, 0.85, 0.9, 0.95)
NOISE = (4096, 1024, 256, 64, 16, 4, 1)
CHANNELS = 64
DRAWS = 32


def channel(gap, cosine, weaker_first, rng):
    strong = rng.standard_normal(4) + 1j * rng.standard_normal(4)
    other = rng.standard_normal(4) + 1j * rng.standard_normal(4)
    unit = strong / np.linalg.norm(strong)
    other -= np.vdot(unit, other) * unit
    other /= np.linalg.norm(other)
    phase = np.exp(2j * math.pi * rng.uniform())
    weak = np.linalg.norm(strong) * 10 ** (-gap / 20) * (cosine * phase * unit + math.sqrt(1 - cosine ** 2) * other)
    cells = np.stack([weak, strong] if weaker_first else [strong, weak], axis=1)
    cells *= 1900 / max(np.abs(cells.real).max(), np.abs(cells.imag).max())
    return [[(int(round(cells[r, l].real)), int(round(cells[r, l].imag))) for l in range(2)] for r in range(4)]


def point(args):
    mod, gap, cosine, channels_per_point = args
    seed = 4100 + 1000 * mod + 10 * gap + int(round(100 * cosine))
    rng = np.random.default_rng(seed)
    channels = [channel(gap, cosine, trial % 2 == 0, rng) for trial in range(channels_per_point)]
    entries = model.mi_entries()
    noise = model.noise_table(1)
    worst_mean, worst_mean_n, worst_single, out_of_range = -1.0, None, -1.0, 0
    for value in NOISE:
        ours, theirs = [], []
        for trial, cells in enumerate(channels):
            beats = model.pack_beats(cells, value)
            lfsr = model.Lfsr(800 + trial)
            mine, reference = [], []
            for n in range(DRAWS):
                t16 = lfsr.draw()
                try:
                    word_a, word_b = model.qr_sample(beats)
                    idx = model.lane(model.draw(word_a, word_b, mod, t16, noise[n]), mod)
                except ValueError:
                    out_of_range += 1
                    continue
                mine.append(np.mean([entries[idx[p]] / 1024 for p in model.valid_positions(mod)]))
                reference.append(check.true_mi(cells, value, mod, t16, noise[n]))
            if mine:
                worst_single = max(worst_single, float(np.mean(reference) - np.mean(mine)))
            ours += mine
            theirs += reference
        below = float(np.mean(theirs) - np.mean(ours))
        if below > worst_mean:
            worst_mean, worst_mean_n = below, value
    return mod, gap, cosine, worst_mean, worst_mean_n, worst_single, out_of_range


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--channels", type=int, default=CHANNELS)
    args = parser.parse_args()
    points = [(mod, gap, cosine, args.channels) for mod in MODULATIONS for gap in GAPS for cosine in COSINES]
    with multiprocessing.Pool(args.jobs) as pool:
        rows = pool.map(point, points)
    print("%d channels a point, %d draws a channel and N, N from %d to %d; "
          "distance below exhaustive max-log (positive: the block reads lower)" % (args.channels, DRAWS, NOISE[0], NOISE[-1]))
    print("%-7s %4s %5s %10s %6s %10s %6s" % ("mod", "gap", "|cos|", "mean", "at N", "single", "out"))
    for mod, gap, cosine, mean, at_n, single, out in rows:
        print("%-7s %4d %5.2f %10.4f %6d %10.4f %6d" % (check.NAMES[mod], gap, cosine, mean, at_n, single, out))


if __name__ == "__main__":
    main()
