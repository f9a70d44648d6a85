"""CORDIC unit test vectors"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import cordic  # noqa: E402

SAMPLE_BITS = 14


def edge_cases(s):
    """Zero, the axes, every octant boundary, the hue wrap and the extremes of Ct, Cp and I."""
    half = 1 << (s - 1)
    full = (1 << s) - 1
    cases = [(0, 0, 0), (0, 0, full)]
    for magnitude in (1, 2, 3, 100, half - 1):
        for ct, cp in ((magnitude, 0), (-magnitude, 0), (0, magnitude), (0, -magnitude)):
            cases.append((ct, cp, magnitude))
        for ct_sign in (1, -1):
            for cp_sign in (1, -1):
                cases.append((ct_sign * magnitude, cp_sign * magnitude, full - magnitude))
                cases.append((ct_sign * magnitude, cp_sign * (magnitude - 1), magnitude))
                cases.append((ct_sign * (magnitude - 1), cp_sign * magnitude, magnitude))
    for ct, cp in ((-half, -half), (-half, 0), (0, -half), (-half, half - 1), (half - 1, -half), (half - 1, half - 1)):
        cases.append((ct, cp, full))
    for cp in (-1, -2, -17):
        cases.append((half - 1, cp, 0))
        cases.append((5, cp, 0))
    for intensity in (0, 1, 15, 16, 17, full - 1, full):
        cases.append((1000, -2000, intensity))
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=2100)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    rng = random.Random(arguments.seed)
    s = SAMPLE_BITS
    half = 1 << (s - 1)
    mask = (1 << s) - 1

    cases = edge_cases(s)
    while len(cases) < 6000:
        scale = rng.choice([4, 64, half])
        cases.append((rng.randrange(-scale, scale), rng.randrange(-scale, scale), rng.randrange(1 << s)))

    # stimulus {active, intensity, cp, ct}, expected {checked, index, chroma, hue}
    stimulus = []
    expected = []
    for ct, cp, intensity in cases:
        while rng.random() < 0.25:
            junk = rng.randrange(1 << (3 * s))
            stimulus.append(junk)
            expected.append(0)
        hue, chroma, index = cordic.cordic(s, ct, cp, intensity)
        stimulus.append((1 << (3 * s)) | (intensity << (2 * s)) | ((cp & mask) << s) | (ct & mask))
        expected.append((1 << 63) | (index << (16 + s + 1)) | (chroma << 16) | hue)

    for suffix, words in (("stim", stimulus), ("expect", expected)):
        with open(os.path.join(arguments.out, "cordic." + suffix), "w") as handle:
            for word in words:
                handle.write(f"{word:x}\n")
    with open(os.path.join(arguments.out, "cordic.count"), "w") as handle:
        handle.write(f"{len(stimulus)}\n")
    print(f"cordic vectors: {len(stimulus)} cycles, {len(cases)} active")


if __name__ == "__main__":
    main()
