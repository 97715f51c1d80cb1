#!/usr/bin/env python3
"""Cases for the covariance unit benches, with pixels or line sums in and line sums and beats out."""
import argparse
import os
import random

PAIRS = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]


def line_sums(pixels):
    sums = [0] * 16
    for samples in pixels:
        real = [i for i, _ in samples]
        imag = [q for _, q in samples]
        for p in range(4):
            sums[p] += real[p] * real[p] + imag[p] * imag[p]
        for n, (p, q) in enumerate(PAIRS):
            sums[4 + 2 * n] += real[p] * real[q] + imag[p] * imag[q]
            sums[5 + 2 * n] += imag[p] * real[q] - real[p] * imag[q]
    return sums


def fits(values, bits=32):
    return all(-(1 << (bits - 1)) <= v < (1 << (bits - 1)) for v in values)


def line_float(sums):
    exponent = next(e for e in range(11) if fits([s >> e for s in sums]))
    return [s >> exponent for s in sums], exponent


def window_float(lines):
    largest = max(exponent for _, exponent in lines)
    sums = [sum(m[k] >> (largest - e) for m, e in lines) for k in range(16)]
    assert fits(sums, 35)
    shift = next(f for f in range(4) if fits([w >> f for w in sums]))
    return [w >> shift for w in sums]


def pixel_line(rng, kind):
    def sample(kind_now):
        if kind_now == "full":
            return rng.randint(-32768, 32767)
        if kind_now == "small":
            return rng.randint(-8, 7)
        if kind_now == "zero":
            return 0
        if kind_now == "extreme":
            return rng.choice([-32768, 32767])
        if kind_now == "scaled":
            return rng.randint(-32768, 32767) >> rng.randint(0, 15)
        raise ValueError(kind_now)

    pixels = []
    scale = rng.randint(0, 14)
    for _ in range(256):
        if kind == "minimum":
            samples = [(-32768, -32768)] * 4
        elif kind == "imaginary":
            samples = [(-32768, 32767), (32767, -32768), (-32768, 32767), (32767, -32768)]
        elif kind == "band":
            samples = [(rng.randint(-32768, 32767) >> scale, rng.randint(-32768, 32767) >> scale) for _ in range(4)]
        else:
            samples = [(sample(kind), sample(kind)) for _ in range(4)]
        pixels.append(samples)
    return pixels


def sum_line(rng, kind):
    top = 1 << 41
    if kind == "random":
        return [rng.randint(-top, top - 1) for _ in range(16)]
    if kind == "edge":
        exponent = rng.randint(0, 10)
        bound = 1 << (31 + exponent)
        choices = [bound - 1, -bound, bound >> 1, -(bound >> 1) - 1, 0, -1]
        if exponent < 10:
            choices += [bound, -bound - 1]
        return [rng.choice(choices) if rng.random() < 0.5 else rng.randint(-bound, bound - 1) for _ in range(16)]
    if kind == "scaled":
        bound = 1 << (31 + rng.randint(0, 10))
        return [rng.randint(-bound, bound - 1) for _ in range(16)]
    if kind == "small":
        return [rng.randint(-1000, 1000) for _ in range(16)]
    if kind == "zero":
        return [0] * 16
    if kind == "full_positive":
        return [(1 << 31) - 1 - rng.randint(0, 3) for _ in range(16)]
    if kind == "full_negative":
        return [-(1 << 31) + rng.randint(0, 3) for _ in range(16)]
    if kind == "single":
        sums = [rng.randint(-100, 100) for _ in range(16)]
        sums[rng.randint(0, 15)] = rng.choice([1, -1]) * rng.randint(1 << 35, 1 << 39)
        return sums
    raise ValueError(kind)


def frame_lines(rng, count):
    numbers = []
    while len(numbers) < count:
        size = rng.choice([5, 6, 7, 9, 12])
        numbers += list(range(size))
    return numbers[:count]


def write_hex(path, values, digits):
    mask = (1 << (4 * digits)) - 1
    with open(path, "w") as handle:
        for value in values:
            handle.write(format(value & mask, "0{}x".format(digits)) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["pixels", "sums"])
    parser.add_argument("out")
    parser.add_argument("--lines", type=int, default=24)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    numbers = frame_lines(rng, args.lines)
    pixels = []
    all_sums = []
    if args.mode == "pixels":
        kinds = ["minimum", "imaginary", "full", "small", "zero", "extreme", "scaled", "band"]
        for index in range(args.lines):
            kind = kinds[index] if index < len(kinds) else rng.choice(kinds)
            line = pixel_line(rng, kind)
            pixels += line
            all_sums.append(line_sums(line))
    else:
        kinds = ["full_positive"] * 5 + ["full_negative"] * 5 + ["random", "edge", "small", "zero", "single"]
        for index in range(args.lines):
            kind = kinds[index] if index < len(kinds) else rng.choice(kinds[10:] + ["edge", "scaled", "scaled", "scaled"])
            all_sums.append(sum_line(rng, kind))
    if args.mode == "sums":
        numbers = list(range(5)) + list(range(5)) + frame_lines(rng, args.lines - 10)

    floats = [line_float(sums) for sums in all_sums]
    beats = []
    windows = 0
    for index, number in enumerate(numbers):
        if number >= 4:
            beats += window_float(floats[index - 4:index + 1])
            windows += 1

    if pixels:
        words = []
        for samples in pixels:
            word = 0
            for b, (i, q) in enumerate(samples):
                word |= (((i & 0xFFFF) << 16) | (q & 0xFFFF)) << (32 * b)
            words.append(word)
        write_hex(os.path.join(args.out, "pixels.hex"), words, 32)
    write_hex(os.path.join(args.out, "numbers.hex"), numbers, 3)
    write_hex(os.path.join(args.out, "sums.hex"), [s for sums in all_sums for s in sums], 11)
    write_hex(os.path.join(args.out, "beats.hex"), beats, 8)
    write_hex(os.path.join(args.out, "counts.hex"), [args.lines, windows], 8)
    exponents = sorted(set(e for _, e in floats))
    spreads = set()
    for index, number in enumerate(numbers):
        if number >= 4:
            window = [e for _, e in floats[index - 4:index + 1]]
            spreads.add(max(window) - min(window))
    print("{} lines, {} windows, line exponents {}, exponent spreads in a window {}".format(
        args.lines, windows, exponents, sorted(spreads)))


if __name__ == "__main__":
    main()
