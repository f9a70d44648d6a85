"""Curve stage evaluator"""

import numpy as np

LIN, PQE, PQD, OUT = 0, 1, 2, 3
KIND_NAMES = ("LIN", "PQE", "PQD", "OUT")
SEGMENTS = 256
RAISE_LIMIT = 14


def is_float_output(kind):
    return kind in (LIN, PQD)


def fraction_bits(kind, sample_bits):
    if kind == LIN:
        return 4
    if kind == PQD:
        return sample_bits - 8
    return sample_bits - 2


def layout(kind, sample_bits):
    """Field widths and weights of a table word.

    Each weight is the number of fraction bits that a coefficient carries in units of one output LSB:
    c0 counts in 2^-zero_shift, c1 * t in 2^-linear_shift and c2 * tsq in 2^-square_weight.
    """
    t_bits = fraction_bits(kind, sample_bits)
    if is_float_output(kind):
        fields = {
            "exponent_bits": 5,
            "c0_bits": sample_bits,
            "c1_bits": 23 - sample_bits,
            "c2_bits": 4,
            "c1_signed": True,
            "zero_shift": 0,
            "linear_shift": t_bits + 26 - 2 * sample_bits,
            "square_shift": 2 * t_bits + 9 - sample_bits,
            "square_input_drop": 0,
            "square_drop": 0,
        }
    else:
        fields = {
            "exponent_bits": 0,
            "c0_bits": sample_bits + 1,
            "c1_bits": 25 - sample_bits,
            "c2_bits": 6,
            "c1_signed": False,
            "zero_shift": 1,
            "linear_shift": t_bits + 29 - 2 * sample_bits,
            "square_shift": t_bits + 14 - sample_bits,
            "square_input_drop": 3,
            "square_drop": t_bits - 6,
        }
    fields["t_bits"] = t_bits
    fields["accumulator_fraction"] = max(fields["zero_shift"], fields["linear_shift"], fields["square_shift"])
    fields["accumulator_bits"] = fields["accumulator_fraction"] + sample_bits + 2
    return fields


# Split an input sample into segment index and fraction
def segment(kind, sample_bits, x):
    t_bits = fraction_bits(kind, sample_bits)
    t_mask = (1 << t_bits) - 1
    if kind in (LIN, PQD):
        return x >> t_bits, x & t_mask

    # normalize the matrix float {e, m}
    significand_bits = sample_bits + 2
    exponent = x >> significand_bits
    significand = x & ((1 << significand_bits) - 1)
    leading_zeros = significand_bits - significand.bit_length()
    subnormal = significand == 0 or leading_zeros > exponent
    if subnormal:
        shift = exponent
        segment_exponent = 0
    else:
        shift = leading_zeros
        segment_exponent = exponent - leading_zeros + 1

    # clamp values of 1.0 and above to the top of the table
    if segment_exponent > 31:
        return SEGMENTS - 1, t_mask

    shifted = (significand << shift) & ((1 << (sample_bits + 1)) - 1)
    index = (segment_exponent << 3) | (shifted >> t_bits)
    return index, shifted & t_mask


def _signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_word(kind, sample_bits, c0, c1, c2, exponent=0):
    fields = layout(kind, sample_bits)
    c0_bits, c1_bits, c2_bits = fields["c0_bits"], fields["c1_bits"], fields["c2_bits"]
    assert 0 <= c0 < 1 << c0_bits
    if fields["c1_signed"]:
        assert -(1 << (c1_bits - 1)) <= c1 < 1 << (c1_bits - 1)
    else:
        assert 0 <= c1 < 1 << c1_bits
    assert -(1 << (c2_bits - 1)) <= c2 < 1 << (c2_bits - 1)
    assert 0 <= exponent < 1 << fields["exponent_bits"] or exponent == 0
    word = exponent
    word = (word << c0_bits) | c0
    word = (word << c1_bits) | (c1 & ((1 << c1_bits) - 1))
    word = (word << c2_bits) | (c2 & ((1 << c2_bits) - 1))
    return word


def unpack_word(kind, sample_bits, word):
    fields = layout(kind, sample_bits)
    c0_bits, c1_bits, c2_bits = fields["c0_bits"], fields["c1_bits"], fields["c2_bits"]
    c2 = _signed(word & ((1 << c2_bits) - 1), c2_bits)
    word >>= c2_bits
    c1 = word & ((1 << c1_bits) - 1)
    if fields["c1_signed"]:
        c1 = _signed(c1, c1_bits)
    word >>= c1_bits
    c0 = word & ((1 << c0_bits) - 1)
    exponent = (word >> c0_bits) & ((1 << fields["exponent_bits"]) - 1)
    return c0, c1, c2, exponent


# Evaluate c0 + c1 t + c2 t^2 on ints or numpy arrays
def polynomial(fields, sample_bits, c0, c1, c2, t):
    fraction = fields["accumulator_fraction"]
    upper = t >> fields["square_input_drop"]
    square = (upper * upper) >> fields["square_drop"]
    accumulator = c0 << (fraction - fields["zero_shift"])
    accumulator = accumulator + ((c1 * t) << (fraction - fields["linear_shift"]))
    accumulator = accumulator + ((c2 * square) << (fraction - fields["square_shift"]))
    accumulator = accumulator + (1 << (fraction - 1))
    return np.clip(accumulator >> fraction, 0, (1 << sample_bits) - 1)


def evaluate(kind, sample_bits, word, x):
    fields = layout(kind, sample_bits)
    c0, c1, c2, exponent = unpack_word(kind, sample_bits, word)
    t = segment(kind, sample_bits, x)[1]
    y = int(polynomial(fields, sample_bits, c0, c1, c2, t))
    if is_float_output(kind):
        return (exponent << sample_bits) | y
    return y


# Real input value of each point of a segment
def segment_input(kind, sample_bits, index, t):
    t = np.asarray(t, dtype=np.float64)
    t_bits = fraction_bits(kind, sample_bits)
    if kind == LIN:
        return (index * 16 + t) / 4096
    if kind == PQD:
        return (index * 2.0**t_bits + t) / 2.0**sample_bits
    segment_exponent = index >> 3
    position = (index & 7) * 2.0**t_bits + t
    if segment_exponent == 0:
        return position * 2.0 ** (-31 - sample_bits)
    return (2.0 ** (sample_bits + 1) + position) * 2.0 ** (segment_exponent - 32 - sample_bits)


# Output LSB of a segment in real units
def output_scale(kind, sample_bits, exponent):
    if is_float_output(kind):
        return 2.0 ** (exponent - 31 - sample_bits)
    return 2.0**-sample_bits


def fit_points(kind, sample_bits):
    t_bits = fraction_bits(kind, sample_bits)
    if t_bits <= 8:
        return np.arange(1 << t_bits, dtype=np.int64)
    step = 1 << (t_bits - 8)
    return np.concatenate([np.arange(0, 1 << t_bits, step), [(1 << t_bits) - 1]]).astype(np.int64)


# Minimax quadratic in tau by Lawson's reweighting
def _minimax_quadratic(tau, target, importance):
    basis = np.stack([np.ones_like(tau), tau, tau * tau], axis=1) * importance[:, None]
    target = target * importance
    weight = np.full(len(tau), 1.0 / len(tau))
    coefficients = np.linalg.lstsq(basis, target, rcond=None)[0]
    for _ in range(60):
        root = np.sqrt(weight)
        coefficients = np.linalg.lstsq(basis * root[:, None], target * root, rcond=None)[0]
        error = np.abs(basis @ coefficients - target)
        weight = weight * (error + 1e-12)
        weight /= weight.sum()
    return coefficients


def _clamp_fields(fields, c0, c1, c2):
    c0 = min(max(c0, 0), (1 << fields["c0_bits"]) - 1)
    c1_bits = fields["c1_bits"]
    if fields["c1_signed"]:
        c1 = min(max(c1, -(1 << (c1_bits - 1))), (1 << (c1_bits - 1)) - 1)
    else:
        c1 = min(max(c1, 0), (1 << c1_bits) - 1)
    c2_bits = fields["c2_bits"]
    c2 = min(max(c2, -(1 << (c2_bits - 1))), (1 << (c2_bits - 1)) - 1)
    return c0, c1, c2


def _fit_segment(fields, sample_bits, t, target, importance):
    """Quantized coefficients with the least worst weighted error, clamped into their fields."""
    t_bits = fields["t_bits"]
    tau = t / 2.0**t_bits
    top = (1 << sample_bits) - 1

    # fit only points below the output clamp, which itself gives the right value above it
    inside = target <= top
    if not inside.any():
        return 0.0, *_clamp_fields(fields, 1 << fields["c0_bits"], 0, 0)
    real = _minimax_quadratic(tau[inside], target[inside], importance[inside])
    reachable = np.minimum(target, top)

    # express the real fit in field units
    c1_unit = 2.0 ** (t_bits - fields["linear_shift"])
    square_bits = 2 * (t_bits - fields["square_input_drop"]) - fields["square_drop"]
    c2_unit = 2.0 ** (square_bits - fields["square_shift"])
    c0_unit = 2.0 ** -fields["zero_shift"]
    upper = t >> fields["square_input_drop"]
    square = (upper * upper) >> fields["square_drop"]
    linear_weight = 2.0 ** -fields["linear_shift"]
    square_weight = 2.0 ** -fields["square_shift"]

    # search the quantized neighbourhood of the real fit
    best = None
    c2_centre = int(round(real[2] / c2_unit))
    for c2 in range(c2_centre - 2, c2_centre + 3):
        c1_real = real[1] + (real[2] - c2 * c2_unit)
        c1_centre = int(round(c1_real / c1_unit))
        for c1 in range(c1_centre - 2, c1_centre + 3):
            rest = (target - c1 * t * linear_weight - c2 * square * square_weight)[inside]
            middle = int(np.floor((rest.max() + rest.min()) / 2 / c0_unit))
            weighted = int(np.floor((real[0] + (real[1] - c1 * c1_unit) * 0.5 + (real[2] - c2 * c2_unit) * 0.5) / c0_unit))
            for c0 in range(min(middle, weighted) - 1, max(middle, weighted) + 3):
                candidate = _clamp_fields(fields, c0, c1, c2)
                y = polynomial(fields, sample_bits, *candidate, t)
                error = (np.abs(y - reachable) * importance).max()
                if best is None or error < best[0]:
                    best = (error, *candidate)
    return best


def fit_table(kind, sample_bits, function):
    """Fit 256 segment words to function, which maps the real stage input to the real stage output."""
    fields = layout(kind, sample_bits)
    t = fit_points(kind, sample_bits)
    words = []
    for index in range(SEGMENTS):
        x = segment_input(kind, sample_bits, index, t)
        value = np.asarray(function(x), dtype=np.float64)
        if is_float_output(kind):
            # weigh each point by the output step of one input LSB, so that errors count in input LSBs
            input_lsb = 2.0**-12 if kind == LIN else 2.0**-sample_bits
            step = np.asarray(function(x + input_lsb), dtype=np.float64) - value
            step = np.maximum(step, 1e-6 * max(step.max(), 1e-300))

            # try exponents upwards from the least that holds the segment, keep the least weighted error
            peak = value.max()
            least = 0
            while least < 31 and peak / output_scale(kind, sample_bits, least) > (1 << sample_bits) - 1:
                least += 1
            best = None
            for candidate in range(least, min(least + RAISE_LIMIT, 31) + 1):
                scale = output_scale(kind, sample_bits, candidate)
                fit = _fit_segment(fields, sample_bits, t, value / scale, scale / step)
                if best is None or fit[0] < best[0]:
                    best = fit
                    exponent = candidate
        else:
            exponent = 0
            target = value / output_scale(kind, sample_bits, 0)
            best = _fit_segment(fields, sample_bits, t, target, np.ones_like(target))
        if best is None:
            raise ValueError(f"{KIND_NAMES[kind]} segment {index} does not fit the word")
        words.append(pack_word(kind, sample_bits, best[1], best[2], best[3], exponent))
    return words
