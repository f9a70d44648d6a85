"""Colour matrices"""

RGB_TO_LMS = 0
LMS_TO_ICTCP = 1
ICTCP_TO_LMS = 2

# Recommendation ITU-R BT.2100, Table 6, in units of 1/4096
RGB_TO_LMS_MATRIX = (
    (1688, 2146, 262),
    (683, 2951, 462),
    (99, 309, 3688),
)
LMS_TO_ICTCP_MATRIX = (
    (2048, 2048, 0),
    (6610, -13613, 7003),
    (17933, -17390, -543),
)

# Inverse of LMS_TO_ICTCP_MATRIX, rounded to 16 fraction bits. The I column is exactly 1.
ICTCP_TO_LMS_FRACTION_BITS = 16
ICTCP_TO_LMS_MATRIX = (
    (65536, 564, 7276),
    (65536, -564, -7276),
    (65536, 36702, -21013),
)

# Alignment exponent never falls below this, so the output exponent stays non-negative
ALIGN_FLOOR = 2
EXPONENT_MAX = 31


def clamp(value, low, high):
    return max(low, min(high, value))


def align(sample_bits, inputs):
    """Align curve floats (e, m) to the largest exponent, at least ALIGN_FLOOR."""
    exponent = max([e for e, _ in inputs] + [ALIGN_FLOOR])
    aligned = []
    for e, m in inputs:
        assert 0 <= e <= EXPONENT_MAX and 0 <= m < (1 << sample_bits)
        aligned.append(m >> (exponent - e))
    return exponent, aligned


def matrix_const(kind, sample_bits, inputs):
    """Apply one of the constant matrices.

    RGB_TO_LMS takes and returns (e, m) pairs, the outputs sharing e. LMS_TO_ICTCP takes coded L', M',
    S' and returns I, Ct, Cp with Ct and Cp as signed ints. ICTCP_TO_LMS is the reverse.
    """
    s = sample_bits
    if kind == RGB_TO_LMS:
        exponent, aligned = align(s, inputs)
        outputs = []
        for row in RGB_TO_LMS_MATRIX:
            total = sum(c * a for c, a in zip(row, aligned))
            outputs.append((exponent - 2, total >> 10))
        return outputs
    if kind == LMS_TO_ICTCP:
        for value in inputs:
            assert 0 <= value < (1 << s)
        sums = [sum(c * v for c, v in zip(row, inputs)) >> 12 for row in LMS_TO_ICTCP_MATRIX]
        half = 1 << (s - 1)
        return [sums[0], clamp(sums[1], -half, half - 1), clamp(sums[2], -half, half - 1)]
    if kind == ICTCP_TO_LMS:
        half = 1 << (s - 1)
        assert 0 <= inputs[0] < (1 << s)
        assert -half <= inputs[1] < half and -half <= inputs[2] < half
        outputs = []
        for row in ICTCP_TO_LMS_MATRIX:
            total = sum(c * v for c, v in zip(row, inputs)) >> ICTCP_TO_LMS_FRACTION_BITS
            outputs.append(clamp(total, 0, (1 << s) - 1))
        return outputs
    raise ValueError(f"unknown matrix kind {kind}")


def matrix_prog(sample_bits, coefficients, inputs):
    """Programmable matrix: nine signed Q3.12 coefficients, row by row, on three curve floats.

    Returns three (e, m) pairs sharing e, with m below 2^(S+2).
    """
    s = sample_bits
    for c in coefficients:
        assert -(1 << 15) <= c < (1 << 15)
    exponent, aligned = align(s, inputs)
    sums = []
    for row in range(3):
        total = sum(coefficients[3 * row + j] * aligned[j] for j in range(3))
        sums.append(max(total, 0))

    # least raise that brings every significand below 2^(S+2), then saturate the exponent
    largest = max(sums)
    raise_by = 0
    while largest >= (1 << (s + 12 + raise_by)):
        raise_by += 1
    raise_by = min(raise_by, EXPONENT_MAX + 2 - exponent)
    limit = (1 << (s + 2)) - 1
    return [(exponent - 2 + raise_by, min(total >> (10 + raise_by), limit)) for total in sums]


def float_value(sample_bits, exponent, significand):
    """Value of a linear float (e, m) as a Python float."""
    return significand * 2.0 ** (exponent - 31 - sample_bits)
