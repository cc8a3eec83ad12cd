"""Writes the unit-test vectors of the cross-power, peak and estimate output units from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import pcs_cross_power as model  # noqa: E402


def hex_word(value, bits):
    return format(value & ((1 << bits) - 1), "0{}x".format((bits + 3) // 4))


def write(path, words, bits):
    with open(path, "w") as handle:
        handle.write(hex_word(len(words), bits) + "\n")
        for word in words:
            handle.write(hex_word(word, bits) + "\n")


# CROSS-POWER

def cross_power_vectors(count, seed):
    bins = model.corner_bins() + model.random_bins(count, seed)
    words = []
    for a_re, a_im, b_re, b_im in bins:
        r_re, r_im = model.cross_power((a_re, a_im), (b_re, b_im))
        word = 0
        for value in (a_re, a_im, b_re, b_im):
            word = (word << 16) | (value & 0xFFFF)
        word = (word << 8) | (r_re & 0xFF)
        word = (word << 8) | (r_im & 0xFF)
        words.append(word)
    return words


# PEAK AND PACKET

def random_surface(generator, kind):
    size = model.SIZE
    if kind == "flat":
        level = generator.randint(-40, 40)
        return [[level] * size for _ in range(size)]
    if kind == "ties":
        surface = [[generator.randint(-500, 100) for _ in range(size)] for _ in range(size)]
        top = generator.randint(-20, 300)
        for _ in range(generator.randint(2, 6)):
            surface[generator.randrange(size)][generator.randrange(size)] = top
        return surface
    if kind == "extreme":
        low = generator.choice((-32768, 32767))
        surface = [[low] * size for _ in range(size)]
        surface[generator.randrange(size)][generator.randrange(size)] = generator.choice((-32768, 32767, 0))
        return surface
    surface = [[generator.randint(-2000, 2000) for _ in range(size)] for _ in range(size)]
    row, col = generator.randrange(size), generator.randrange(size)
    surface[row][col] = generator.randint(2000, 32767)
    return surface


def peak_vectors(count, seed):
    """Per surface: 1024 values row-major, then row, column, the nine values and the packet."""
    generator = random.Random(seed)
    kinds = ("normal", "ties", "flat", "extreme")
    edges = [(0, 0), (0, 31), (31, 0), (31, 31), (15, 16), (16, 15), (8, 7), (24, 9)]
    words = []
    for n in range(count):
        surface = random_surface(generator, kinds[n % len(kinds)])
        if n < len(edges):
            row, col = edges[n]
            surface[row][col] = 30000 + n
        result = model.peak_result(surface)
        row, col, _ = model.peak_search(surface)
        for line in surface:
            words.extend(line)
        words.append((row << 5) | col)
        words.extend(result["values"])
        words.extend(model.estimate_packet(n, result))
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--bins", type=int, default=20000)
    parser.add_argument("--surfaces", type=int, default=24)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--corrupt", action="store_true", help="spoil one expected value")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    bins = cross_power_vectors(args.bins, args.seed)
    surfaces = peak_vectors(args.surfaces, args.seed + 1)
    if args.corrupt:
        bins[len(bins) // 2] ^= 1
        surfaces[1034 + 4] ^= 1
    write(os.path.join(args.out, "cross_power.hex"), bins, 80)
    write(os.path.join(args.out, "peak.hex"), surfaces, 32)
    return 0


if __name__ == "__main__":
    sys.exit(main())
