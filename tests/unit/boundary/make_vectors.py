"""Boundary lookup unit vectors"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import boundary  # noqa: E402

LATENCY = 4


def intensity_from_level(sample_bits, level):
    return level - (level >> 4)


def random_word(rng):
    choice = rng.random()
    if choice < 0.1:
        return rng.choice([0x00000000, 0xFFFFFFFF, 0xFFFF0000, 0x0000FFFF])
    if choice < 0.5:
        return boundary.node_from_chroma(rng.uniform(0.0, 0.72), boundary.CORDIC_GAIN)
    return rng.getrandbits(32)


def build(sample_bits, seed):
    rng = random.Random(seed)
    top_level = (1 << sample_bits) - 1
    lines = []

    def word(active=0, hue=0, intensity=0, load=None):
        lines.append((active, hue, intensity, load))

    # Load every node once, then leave a gap
    for address in range(512):
        word(load=(address, random_word(rng)))
    word()
    word()

    # Look up every edge hue at every edge intensity
    edge_hues = [0x0000, 0x07FF, 0x0800, 0xF7FF, 0xF800, 0xFFFF, 0xFFE0, 0x001F, 0x8000, 0x7FFF]
    edge_levels = [0, 1, 15, 16, top_level, top_level - 1, top_level - 16, 1 << (sample_bits - 1)]
    for hue in edge_hues:
        for level in edge_levels:
            word(1, hue, intensity_from_level(sample_bits, level))

    # Mix random lookups, gaps, reloads and collisions
    for _ in range(6000):
        choice = rng.random()
        hue = rng.getrandbits(16)
        intensity = intensity_from_level(sample_bits, rng.getrandbits(sample_bits))
        if choice < 0.6:
            word(1, hue, intensity)
        elif choice < 0.75:
            word(0, rng.getrandbits(16), rng.getrandbits(sample_bits), (rng.getrandbits(9), random_word(rng)))
        elif choice < 0.85:
            word(1, hue, intensity, (rng.getrandbits(9), random_word(rng)))
        else:
            word(0, rng.getrandbits(16), rng.getrandbits(sample_bits))
    for _ in range(LATENCY + 2):
        word()
    return lines


def expect(sample_bits, lines):
    memory = [[None] * 256, [None] * 256]
    results = [None] * (len(lines) + LATENCY)
    cancels = [0] * (len(lines) + LATENCY)
    pending = None
    writes = 0
    dropped = 0

    def read_node(hue_node, intensity_node):
        value = memory[hue_node & 1][16 * (hue_node >> 1) + intensity_node]
        if value is None:
            raise ValueError("read of an unloaded node")
        return value

    for cycle, (active, hue, intensity, load) in enumerate(lines):
        # The registered write enters the macro in this cycle unless an active word reads
        if pending is not None:
            if active:
                cancels[cycle] = 1
                dropped += 1
            else:
                macro, address = boundary.load_target(pending[0])
                memory[macro][address] = pending[1]
                writes += 1
        if active:
            results[cycle + LATENCY - 1] = boundary.lookup(sample_bits, read_node, hue, intensity)
        pending = load
    return results, cancels, writes, dropped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--sample-bits", type=int, default=14)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    lines = build(arguments.sample_bits, arguments.seed)
    results, cancels, writes, dropped = expect(arguments.sample_bits, lines)
    os.makedirs(arguments.out, exist_ok=True)

    # Write one stimulus line and one expected line per cycle
    with open(os.path.join(arguments.out, "boundary.stim"), "w") as stim:
        for active, hue, intensity, load in lines:
            load_valid = 0 if load is None else 1
            address, data = (0, 0) if load is None else load
            value = (hue << 64) | (intensity << 48) | (active << 47) | (load_valid << 46)
            value |= (address << 32) | data
            stim.write(f"{value:021x}\n")
        stim.write(f"{1 << 80:021x}\n")
    with open(os.path.join(arguments.out, "boundary.expect"), "w") as expected:
        for cycle in range(len(lines)):
            result = results[cycle]
            check = 0 if result is None else 1
            limit, reciprocal = (0, 0) if result is None else result
            value = (check << 40) | (cancels[cycle] << 36) | (limit << 16) | reciprocal
            expected.write(f"{value:012x}\n")

    lookups = sum(1 for result in results if result is not None)
    print(f"boundary vectors: {len(lines)} cycles, {lookups} lookups, {writes} writes, {dropped} dropped")


if __name__ == "__main__":
    main()
