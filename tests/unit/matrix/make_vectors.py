"""Matrix unit test vectors"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import matrix  # noqa: E402

SAMPLE_BITS = 14
LATENCY_GAP = 3


def pack(fields):
    """Pack (value, width) pairs, first pair in the lowest bits."""
    word = 0
    shift = 0
    for value, width in fields:
        assert 0 <= value < (1 << width), (value, width)
        word |= value << shift
        shift += width
    return word


def signed_field(value, width):
    return value & ((1 << width) - 1)


def curve_float(rng, s, exponent=None):
    if exponent is None:
        exponent = rng.randrange(32)
    return exponent, rng.randrange(1 << s)


def rgb_inputs(rng, s):
    """Curve-float triples: edge cases first, then random ones."""
    full = (1 << s) - 1
    cases = [
        [(0, 0)] * 3,
        [(31, full)] * 3,
        [(31, full), (0, full), (15, full)],
        [(0, 1), (1, full), (0, 0)],
        [(2, 5), (2, 7), (2, 9)],
        [(31, 0), (31 - s, full), (31 - s - 1, full)],
        [(20, full), (20 - s + 1, full), (3, full)],
        [(31, 1 << (s - 1)), (31, 0), (31, 0)],
        [(31, 0), (31, 1 << (s - 1)), (31, 0)],
        [(31, 0), (31, 0), (31, 1 << (s - 1))],
    ]
    for exponent in range(32):
        cases.append([(exponent, full), (exponent, full // 3), (exponent, 1)])
    while len(cases) < 3000:
        spread = rng.choice([0, 2, 8, 31])
        top = rng.randrange(32)
        cases.append([curve_float(rng, s, max(0, top - rng.randrange(spread + 1))) for _ in range(3)])
    return cases


def coded_inputs(rng, s):
    full = (1 << s) - 1
    cases = [
        [0, 0, 0],
        [full, full, full],
        [full, 0, full],
        [0, full, 0],
        [full, 0, 0],
        [0, 0, full],
        [0, full, full],
        [full, full, 0],
        [1 << (s - 1)] * 3,
    ]
    while len(cases) < 3000:
        if rng.random() < 0.3:
            base = rng.randrange(1 << s)
            cases.append([min(full, max(0, base + rng.randrange(-64, 65))) for _ in range(3)])
        else:
            cases.append([rng.randrange(1 << s) for _ in range(3)])
    return cases


def ictcp_inputs(rng, s):
    full = (1 << s) - 1
    half = 1 << (s - 1)
    cases = [
        [0, 0, 0],
        [full, 0, 0],
        [0, -half, -half],
        [0, half - 1, half - 1],
        [full, half - 1, half - 1],
        [full, -half, -half],
        [0, half - 1, -half],
        [full, -half, half - 1],
        [half, 0, 0],
    ]
    while len(cases) < 3000:
        if rng.random() < 0.5:
            cases.append([rng.randrange(1 << s), rng.randrange(-half, half), rng.randrange(-half, half)])
        else:
            cases.append([rng.randrange(1 << s), rng.randrange(-half // 8, half // 8), rng.randrange(-half // 8, half // 8)])
    return cases


def write(directory, name, stimulus, expected):
    with open(os.path.join(directory, name + ".stim"), "w") as handle:
        for word in stimulus:
            handle.write(f"{word:x}\n")
    with open(os.path.join(directory, name + ".expect"), "w") as handle:
        for word in expected:
            handle.write(f"{word:x}\n")
    with open(os.path.join(directory, name + ".count"), "w") as handle:
        handle.write(f"{len(stimulus)}\n")
    print(f"matrix vectors: {name}, {len(stimulus)} cycles, {sum(1 for w in expected if w >> 200)} active")


def const_vectors(rng, kind, s):
    """Stimulus {active, in_2, in_1, in_0} and expected {checked, out_2, out_1, out_0} per cycle."""
    if kind == matrix.RGB_TO_LMS:
        in_width, out_width = s + 5, s + 7
        cases = rgb_inputs(rng, s)
    elif kind == matrix.LMS_TO_ICTCP:
        in_width, out_width = s, s
        cases = coded_inputs(rng, s)
    else:
        in_width, out_width = s, s
        cases = ictcp_inputs(rng, s)

    stimulus = []
    expected = []
    for inputs in cases:
        # idle cycles in between exercise the clock gates
        while rng.random() < 0.25:
            junk = [rng.randrange(1 << in_width) for _ in range(3)]
            stimulus.append(pack([(junk[0], in_width), (junk[1], in_width), (junk[2], in_width), (0, 1)]))
            expected.append(0)

        outputs = matrix.matrix_const(kind, s, inputs)
        if kind == matrix.RGB_TO_LMS:
            words_in = [(e << s) | m for e, m in inputs]
            words_out = [(e << (s + 2)) | m for e, m in outputs]
        elif kind == matrix.LMS_TO_ICTCP:
            words_in = inputs
            words_out = [outputs[0], signed_field(outputs[1], s), signed_field(outputs[2], s)]
        else:
            words_in = [inputs[0], signed_field(inputs[1], s), signed_field(inputs[2], s)]
            words_out = outputs
        stimulus.append(pack([(words_in[0], in_width), (words_in[1], in_width), (words_in[2], in_width), (1, 1)]))
        expected.append(pack([(words_out[0], out_width), (words_out[1], out_width), (words_out[2], out_width), (0, 200 - 3 * out_width), (1, 1)]))
    return stimulus, expected


def prog_coefficients(rng):
    """Coefficient sets: identity, extremes, BT.2020 to BT.709 style and random ones."""
    identity = [4096, 0, 0, 0, 4096, 0, 0, 0, 4096]
    sets = [
        identity,
        [32767] * 9,
        [-32768] * 9,
        [-32768, 32767, -1, 1, -2, 2, 12345, -12345, 0],
        [6793, -2407, -290, -511, 4694, -87, -75, -413, 4584],
        [32767, 0, 0, 0, 32767, 0, 0, 0, 32767],
        [-4096, 0, 0, 0, -4096, 0, 0, 0, -4096],
    ]
    while len(sets) < 24:
        if rng.random() < 0.5:
            sets.append([rng.randrange(-32768, 32768) for _ in range(9)])
        else:
            sets.append([rng.randrange(-6000, 9000) for _ in range(9)])
    return sets


def prog_vectors(rng, s):
    """Stimulus {coefficients, active, in_2, in_1, in_0} and expected {checked, out_2, out_1, out_0}."""
    in_width, out_width = s + 5, s + 7
    stimulus = []
    expected = []
    cases = rgb_inputs(rng, s)
    sets = prog_coefficients(rng)
    per_set = len(cases) // len(sets) + 1
    packed_coefficients = 0
    for index, inputs in enumerate(cases):
        coefficients = sets[index // per_set]

        # the coefficients change only after the words in flight have left
        gap = LATENCY_GAP if index % per_set == 0 else 0
        while gap > 0 or rng.random() < 0.25:
            junk = [rng.randrange(1 << in_width) for _ in range(3)]
            stimulus.append(pack([(junk[0], in_width), (junk[1], in_width), (junk[2], in_width), (0, 1), (packed_coefficients, 144)]))
            expected.append(0)
            gap -= 1
        packed_coefficients = pack([(c & 0xFFFF, 16) for c in coefficients])

        outputs = matrix.matrix_prog(s, coefficients, inputs)
        words_in = [(e << s) | m for e, m in inputs]
        words_out = [(e << (s + 2)) | m for e, m in outputs]
        stimulus.append(pack([(words_in[0], in_width), (words_in[1], in_width), (words_in[2], in_width), (1, 1), (packed_coefficients, 144)]))
        expected.append(pack([(words_out[0], out_width), (words_out[1], out_width), (words_out[2], out_width), (0, 200 - 3 * out_width), (1, 1)]))
    return stimulus, expected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=2100)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    rng = random.Random(arguments.seed)
    for kind, name in ((matrix.RGB_TO_LMS, "rgb_to_lms"), (matrix.LMS_TO_ICTCP, "lms_to_ictcp"), (matrix.ICTCP_TO_LMS, "ictcp_to_lms")):
        write(arguments.out, name, *const_vectors(rng, kind, SAMPLE_BITS))
    write(arguments.out, "prog", *prog_vectors(rng, SAMPLE_BITS))


if __name__ == "__main__":
    main()
