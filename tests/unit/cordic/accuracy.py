"""CORDIC accuracy against floating point"""

import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import cordic  # noqa: E402


def main():
    s = int(sys.argv[1]) if len(sys.argv) > 1 else 14
    samples = 200000
    rng = random.Random(7)
    half = 1 << (s - 1)
    print(f"cordic accuracy: SAMPLE_BITS {s}, {samples} random Ct, Cp pairs, gain {cordic.GAIN:.6f}")

    # sort the errors by the chroma radius in LSB
    bands = [(16, 256), (256, 2048), (2048, 1 << s)]
    hue_errors = {band: [] for band in bands}
    chroma_errors = []
    for _ in range(samples):
        scale = rng.choice([64, 512, half])
        ct = rng.randrange(-scale, scale)
        cp = rng.randrange(-scale, scale)
        hue, chroma, _ = cordic.cordic(s, ct, cp, 0)
        radius = math.hypot(ct, cp)
        exact_hue = (math.atan2(cp, ct) * 65536 / (2 * math.pi)) % 65536
        hue_error = ((hue - exact_hue + 32768) % 65536) - 32768
        chroma_errors.append(chroma - cordic.GAIN * radius)
        for band in bands:
            if band[0] <= radius < band[1]:
                hue_errors[band].append(hue_error * 360 / 65536)

    for band in bands:
        errors = hue_errors[band]
        largest = max(abs(e) for e in errors)
        rms = math.sqrt(sum(e * e for e in errors) / len(errors))
        print(f"hue error, radius {band[0]} to {band[1]} LSB: max {largest:.4f} deg, rms {rms:.4f} deg, {len(errors)} samples")
    mean = sum(chroma_errors) / len(chroma_errors)
    print(f"chroma error: min {min(chroma_errors):.3f} LSB, max {max(chroma_errors):.3f} LSB, mean {mean:.3f} LSB")

    # the table entries must be the rounded arctangents
    if cordic.angle_table() != cordic.ANGLES:
        print("FAIL cordic accuracy: angle table does not match atan")
        sys.exit(1)
    print("cordic accuracy: angle table matches atan")


if __name__ == "__main__":
    main()
