#!/usr/bin/env python3
"""Curve stage unit vectors"""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))

from model import curve  # noqa: E402

LATENCY = 3


def input_width(kind, sample_bits):
    if kind == curve.LIN:
        return 12
    if kind == curve.PQD:
        return sample_bits
    return sample_bits + 7


def output_width(kind, sample_bits):
    return sample_bits + 5 if curve.is_float_output(kind) else sample_bits


# pick words that reach the ends of every field
def table_words(kind, sample_bits, generator):
    fields = curve.layout(kind, sample_bits)
    words = [generator.getrandbits(32) for _ in range(curve.SEGMENTS)]
    c1_low = -(1 << (fields["c1_bits"] - 1)) if fields["c1_signed"] else 0
    c1_high = (1 << (fields["c1_bits"] - 1)) - 1 if fields["c1_signed"] else (1 << fields["c1_bits"]) - 1
    c2_low = -(1 << (fields["c2_bits"] - 1))
    c2_high = (1 << (fields["c2_bits"] - 1)) - 1
    c0_high = (1 << fields["c0_bits"]) - 1
    exponent_high = 31 if curve.is_float_output(kind) else 0
    extremes = [
        (0, 0, 0, 0),
        (c0_high, c1_high, c2_high, exponent_high),
        (0, c1_low, c2_low, 0),
        (c0_high, c1_low, c2_high, exponent_high),
        (0, c1_high, c2_low, exponent_high),
        (c0_high, 0, c2_low, 0),
    ]
    for position, (c0, c1, c2, exponent) in zip((0, 1, 2, 3, 254, 255), extremes):
        words[position] = curve.pack_word(kind, sample_bits, c0, c1, c2, exponent)
    return words


# inputs: random, ends of the range, and every exponent and leading-zero count
def sample_inputs(kind, sample_bits, generator, count):
    width = input_width(kind, sample_bits)
    samples = [generator.getrandbits(width) for _ in range(count)]
    samples += [0, (1 << width) - 1]
    if kind in (curve.PQE, curve.OUT):
        significand_bits = sample_bits + 2
        for exponent in range(32):
            for leading in range(significand_bits + 1):
                if leading == significand_bits:
                    significand = 0
                else:
                    top = significand_bits - 1 - leading
                    significand = (1 << top) | generator.getrandbits(top) if top else 1
                samples.append((exponent << significand_bits) | significand)
            samples.append((exponent << significand_bits) | ((1 << significand_bits) - 1))
    else:
        # every segment at both ends of its fraction
        t_bits = curve.fraction_bits(kind, sample_bits)
        for index in range(curve.SEGMENTS):
            samples.append(index << t_bits)
            samples.append((index << t_bits) | ((1 << t_bits) - 1))
    return samples


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kind", type=int, required=True)
    parser.add_argument("--sample-bits", type=int, default=14)
    parser.add_argument("--count", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    kind = arguments.kind
    sample_bits = arguments.sample_bits
    generator = random.Random(arguments.seed * 4 + kind)
    table = table_words(kind, sample_bits, generator)
    samples = sample_inputs(kind, sample_bits, generator, arguments.count)
    generator.shuffle(samples)

    # cycle records: load bus, active flag and three channel inputs
    cycles = []
    for address, word in enumerate(table):
        cycles.append({"load": (1, address, word), "active": 0, "rgb": (0, 0, 0)})
    cycles.append({"load": (0, 0, 0), "active": 0, "rgb": (0, 0, 0)})

    position = 0
    while position < len(samples):
        run = generator.randint(1, 40)
        for _ in range(run):
            rgb = tuple(samples[(position + offset) % len(samples)] for offset in range(3))
            position += 1
            load = (0, 0, 0)
            if generator.random() < 0.02:
                load = (1, generator.randrange(curve.SEGMENTS), generator.getrandbits(32))
            cycles.append({"load": load, "active": 1, "rgb": rgb})
        gap = generator.randint(0, 4)
        for _ in range(gap):
            load = (0, 0, 0)
            if generator.random() < 0.3:
                load = (1, generator.randrange(curve.SEGMENTS), generator.getrandbits(32))
            rgb = tuple(generator.getrandbits(input_width(kind, sample_bits)) for _ in range(3))
            cycles.append({"load": load, "active": 0, "rgb": rgb})
    for _ in range(LATENCY + 2):
        cycles.append({"load": (0, 0, 0), "active": 0, "rgb": (0, 0, 0)})

    # expected outputs, writes applied one cycle after the bus carries them
    memory = [None] * curve.SEGMENTS
    pending = None
    expected = [(0, 0, 0) for _ in cycles]
    cancels = 0
    checked = 0
    for number, cycle in enumerate(cycles):
        if pending is not None:
            if cycle["active"]:
                expected[number] = (expected[number][0], 1, expected[number][2])
                cancels += 1
            else:
                memory[pending[0]] = pending[1]
        pending = (cycle["load"][1], cycle["load"][2]) if cycle["load"][0] else None
        if cycle["active"]:
            outputs = []
            for sample in cycle["rgb"]:
                index = curve.segment(kind, sample_bits, sample)[0]
                outputs.append(curve.evaluate(kind, sample_bits, memory[index], sample))
            target = number + LATENCY
            expected[target] = (1, expected[target][1], tuple(outputs))
            checked += 1

    width = input_width(kind, sample_bits)
    out_bits = output_width(kind, sample_bits)
    arguments.output.mkdir(parents=True, exist_ok=True)
    with open(arguments.output / "stim.hex", "w") as stim:
        stim.write(f"// written by vectors.py, kind {curve.KIND_NAMES[kind]}, sample bits {sample_bits}\n")
        for cycle in cycles:
            valid, address, word = cycle["load"]
            value = (valid << 40) | (address << 32) | word
            value = (value << 1) | cycle["active"]
            for sample in cycle["rgb"]:
                value = (value << 24) | (sample & ((1 << width) - 1))
            stim.write(f"{value:032x}\n")
    with open(arguments.output / "expect.hex", "w") as expect:
        expect.write(f"// written by vectors.py, kind {curve.KIND_NAMES[kind]}, sample bits {sample_bits}\n")
        for check, cancel, outputs in expected:
            value = (check << 1) | cancel
            for output in (outputs if check else (0, 0, 0)):
                value = (value << 24) | (output & ((1 << out_bits) - 1))
            expect.write(f"{value:032x}\n")
        # mark the end of the case
        expect.write(f"{1 << 127:032x}\n")
    print(f"{curve.KIND_NAMES[kind]}: {len(cycles)} cycles, {checked} active words, {cancels} cancelled writes")


if __name__ == "__main__":
    main()
