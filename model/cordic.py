"""Hue and chroma CORDIC"""

import math

GUARD_BITS = 4
ANGLE_GUARD_BITS = 2
ITERATIONS = 12

# atan(2^-i) for i = 1 to 12, in units of 2^-18 of a full circle, rounded to nearest
ANGLES = (
    19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10,
)

GAIN = math.prod(math.sqrt(1.0 + 4.0 ** -i) for i in range(ITERATIONS + 1))


def angle_table():
    """The angle table computed from atan, for comparison with ANGLES."""
    scale = (1 << (16 + ANGLE_GUARD_BITS)) / (2.0 * math.pi)
    return tuple(round(math.atan(2.0 ** -i) * scale) for i in range(1, ITERATIONS + 1))


def intensity_index(intensity):
    return intensity - (intensity >> 4)


def cordic(sample_bits, ct, cp, intensity):
    """Return (hue, chroma, intensity_index) for signed ct, cp and unsigned intensity."""
    s = sample_bits
    half = 1 << (s - 1)
    assert -half <= ct < half and -half <= cp < half and 0 <= intensity < (1 << s)

    # rotate by the centre of the quadrant so that the angle lies in -45 to 45 degrees
    ct_negative = ct < 0
    cp_negative = cp < 0
    quadrant = (2 if cp_negative else 0) + (1 if ct_negative != cp_negative else 0)
    x = abs(ct) + abs(cp)
    if ct_negative == cp_negative:
        y = abs(cp) - abs(ct)
    else:
        y = abs(ct) - abs(cp)
    x <<= GUARD_BITS
    y <<= GUARD_BITS
    z = (2 * quadrant + 1) << (13 + ANGLE_GUARD_BITS)

    # drive y to zero
    for i in range(1, ITERATIONS + 1):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLES[i - 1]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLES[i - 1]
        assert 0 <= x < (1 << (s + GUARD_BITS + 1))
        assert -(1 << (s + GUARD_BITS)) <= y < (1 << (s + GUARD_BITS))

    hue = (z >> ANGLE_GUARD_BITS) & 0xFFFF
    chroma = x >> GUARD_BITS
    return hue, chroma, intensity_index(intensity)
