"""Matrix accuracy against floating point"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import matrix  # noqa: E402


def inverse(rows):
    """Inverse of a 3x3 matrix of floats."""
    (a, b, c), (d, e, f), (g, h, i) = rows
    determinant = a * (e * i - f * h) - b * (d * i - f * g) + c * (d * h - e * g)
    return [
        [(e * i - f * h) / determinant, (c * h - b * i) / determinant, (b * f - c * e) / determinant],
        [(f * g - d * i) / determinant, (a * i - c * g) / determinant, (c * d - a * f) / determinant],
        [(d * h - e * g) / determinant, (b * g - a * h) / determinant, (a * e - b * d) / determinant],
    ]


def report(name, errors):
    largest = max(abs(e) for e in errors)
    mean = sum(errors) / len(errors)
    print(f"{name}: max {largest:.3f} LSB, mean {mean:.3f} LSB, {len(errors)} samples")


def main():
    s = int(sys.argv[1]) if len(sys.argv) > 1 else 14
    samples = 50000
    rng = random.Random(11)
    full = (1 << s) - 1
    half = 1 << (s - 1)
    print(f"matrix accuracy: SAMPLE_BITS {s}, {samples} samples a matrix, errors in output LSB")

    # RGB to LMS, errors against the unaligned inputs
    same = []
    spread = []
    for _ in range(samples):
        top = rng.randrange(5, 32)
        exponents = [top - rng.choice([0, 0, 1, 3]) for _ in range(3)]
        inputs = [(e, rng.randrange(1 << s)) for e in exponents]
        outputs = matrix.matrix_const(matrix.RGB_TO_LMS, s, inputs)
        unit = 2.0 ** (outputs[0][0] - 31 - s)
        values = [matrix.float_value(s, e, m) for e, m in inputs]
        for row, (_, m) in zip(matrix.RGB_TO_LMS_MATRIX, outputs):
            exact = sum(c / 4096 * v for c, v in zip(row, values))
            (same if len(set(exponents)) == 1 else spread).append(m - exact / unit)
    report("RGB to LMS, equal exponents", same)
    report("RGB to LMS, exponents up to 3 apart", spread)

    # LMS' to ICtCp, errors before clamping
    errors = []
    for _ in range(samples):
        inputs = [rng.randrange(1 << s) for _ in range(3)]
        outputs = matrix.matrix_const(matrix.LMS_TO_ICTCP, s, inputs)
        for row, value in zip(matrix.LMS_TO_ICTCP_MATRIX, outputs):
            exact = sum(c * v for c, v in zip(row, inputs)) / 4096
            if -half <= exact < half - 1 or row[2] == 0:
                errors.append(value - exact)
    report("LMS' to ICtCp", errors)

    # ICtCp to LMS' against the exact inverse
    exact_inverse = inverse([[c / 4096 for c in row] for row in matrix.LMS_TO_ICTCP_MATRIX])
    errors = []
    round_trip = []
    for _ in range(samples):
        lms = [rng.randrange(1 << s) for _ in range(3)]
        ictcp = matrix.matrix_const(matrix.LMS_TO_ICTCP, s, lms)
        if not all(-half < v < half - 1 for v in ictcp[1:]):
            continue
        back = matrix.matrix_const(matrix.ICTCP_TO_LMS, s, ictcp)
        for row, value, original in zip(exact_inverse, back, lms):
            exact = sum(c * v for c, v in zip(row, ictcp))
            if 0 <= exact < full:
                errors.append(value - exact)
                round_trip.append(value - original)
    report("ICtCp to LMS'", errors)
    report("LMS' to ICtCp to LMS' round trip", round_trip)

    # programmable matrix, errors on results that neither clamp nor saturate
    same = []
    spread = []
    for _ in range(samples):
        coefficients = [rng.randrange(-6000, 9000) for _ in range(9)]
        top = rng.randrange(5, 28)
        inputs = [(top - rng.choice([0, 0, 1, 3]), rng.randrange(1 << s)) for _ in range(3)]
        outputs = matrix.matrix_prog(s, coefficients, inputs)
        unit = 2.0 ** (outputs[0][0] - 31 - s)
        values = [matrix.float_value(s, e, m) for e, m in inputs]
        for row in range(3):
            exact = sum(coefficients[3 * row + j] / 4096 * values[j] for j in range(3))
            if exact > 0:
                (same if len(set(e for e, _ in inputs)) == 1 else spread).append(outputs[row][1] - exact / unit)
    report("programmable matrix, equal exponents", same)
    report("programmable matrix, exponents up to 3 apart", spread)

    # the inverse coefficients must be the exact inverse rounded to 16 fraction bits
    scale = 1 << matrix.ICTCP_TO_LMS_FRACTION_BITS
    rounded = tuple(tuple(round(c * scale) for c in row) for row in exact_inverse)
    if rounded != matrix.ICTCP_TO_LMS_MATRIX:
        print(f"FAIL matrix accuracy: inverse coefficients {rounded} differ from the model")
        sys.exit(1)
    print("matrix accuracy: inverse coefficients match the rounded exact inverse")


if __name__ == "__main__":
    main()
