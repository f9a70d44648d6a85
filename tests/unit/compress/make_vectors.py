"""Soft-knee compressor unit vectors"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import compress  # noqa: E402

LATENCY = 5


def curves(rng):
    flat = [compress.GAIN_ONE] * compress.GAIN_ENTRIES
    steep = [rng.getrandbits(16) for _ in range(compress.GAIN_ENTRIES)]
    steep[0] = 0xFFFF
    steep[31] = 0xFFFF
    return [compress.soft_knee_gains(0.8), compress.soft_knee_gains(0.5), steep, flat]


def random_word(sample_bits, rng):
    # Return (chroma, ct, cp, limit, reciprocal) with edge values mixed in
    top = 1 << (sample_bits - 1)
    ct = rng.choice([-top, top - 1, 0, -1, 1]) if rng.random() < 0.15 else rng.randrange(-top, top)
    cp = rng.choice([-top, top - 1, 0, -1, 1]) if rng.random() < 0.15 else rng.randrange(-top, top)
    chroma = rng.choice([0, 1, (1 << (sample_bits + 1)) - 1]) if rng.random() < 0.1 else rng.getrandbits(sample_bits + 1)
    limit = rng.choice([0, 1, 0xFFFF, 0x8000]) if rng.random() < 0.1 else rng.getrandbits(16)
    choice = rng.random()
    if choice < 0.1:
        reciprocal = rng.choice([0, 1, 0xFFFF])
    elif choice < 0.6 and chroma:
        # Aim the ratio at 0 to 4.5 so that every segment is used
        target = rng.uniform(0.0, 4.5)
        reciprocal = min(0xFFFF, int(target * (1 << (sample_bits + 10)) / chroma))
    else:
        reciprocal = rng.getrandbits(16)
    return chroma, ct, cp, limit, reciprocal


def build(sample_bits, seed):
    rng = random.Random(seed)
    gain_curves = curves(rng)
    lines = []

    # Ratios exactly at 4 and one step below
    edge_words = [
        (1 << sample_bits, 100, -100, 0x4000, 4096),
        (1 << sample_bits, 100, -100, 0x4000, 4095),
        ((1 << sample_bits) - 1, 5000, 3000, 0xFFFF, 4096),
        (0, (1 << (sample_bits - 1)) - 1, -(1 << (sample_bits - 1)), 0, 0xFFFF),
    ]

    # Run each curve with and without compression, and drain the pipeline before settings change
    for curve_index in range(len(gain_curves)):
        for enable in (1, 0):
            for word in edge_words:
                lines.append((1, enable, curve_index, word))
            for _ in range(1500):
                active = 1 if rng.random() < 0.8 else 0
                lines.append((active, enable, curve_index, random_word(sample_bits, rng)))
            for _ in range(LATENCY + 1):
                lines.append((0, enable, curve_index, None))
    return gain_curves, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--sample-bits", type=int, default=14)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    sample_bits = arguments.sample_bits
    mask = (1 << sample_bits) - 1

    gain_curves, lines = build(sample_bits, arguments.seed)
    os.makedirs(arguments.out, exist_ok=True)

    # Write the curves as 512-bit words, G[0] in the low bits
    with open(os.path.join(arguments.out, "compress.gain"), "w") as gain_file:
        for curve in gain_curves:
            packed = 0
            for index, entry in enumerate(curve):
                packed |= entry << (16 * index)
            gain_file.write(f"{packed:0128x}\n")

    # Write one stimulus line and one expected line per cycle
    results = [None] * (len(lines) + LATENCY)
    clamped = 0
    with open(os.path.join(arguments.out, "compress.stim"), "w") as stim:
        for cycle, (active, enable, curve_index, word) in enumerate(lines):
            chroma, ct, cp, limit, reciprocal = (0, 0, 0, 0, 0) if word is None else word
            value = (active << 100) | (enable << 99) | (curve_index << 96) | (chroma << 80)
            value |= ((ct & mask) << 64) | ((cp & mask) << 48) | (limit << 32) | (reciprocal << 16)
            stim.write(f"{value:026x}\n")
            if active:
                result = compress.compress(sample_bits, enable, gain_curves[curve_index], chroma, ct, cp, limit, reciprocal)
                results[cycle + LATENCY - 1] = result
                if compress.ratio(sample_bits, chroma, reciprocal) == compress.RATIO_MAX:
                    clamped += 1
        stim.write(f"{1 << 102:026x}\n")
    with open(os.path.join(arguments.out, "compress.expect"), "w") as expected:
        for cycle in range(len(lines)):
            result = results[cycle]
            check = 0 if result is None else 1
            ct_out, cp_out = (0, 0) if result is None else result
            expected.write(f"{(check << 32) | ((ct_out & mask) << 16) | (cp_out & mask):09x}\n")

    words = sum(1 for result in results if result is not None)
    print(f"compress vectors: {len(lines)} cycles, {words} words, {clamped} with the ratio held below 4")


if __name__ == "__main__":
    main()
