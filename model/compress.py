"""Soft-knee compressor"""

GAIN_ENTRIES = 32
GAIN_ONE = 0x8000
RATIO_BITS = 15
RATIO_MAX = (1 << RATIO_BITS) - 1
SEGMENT_FRACTION_BITS = 10


def ratio(sample_bits, chroma, reciprocal):
    product = chroma * reciprocal
    if product >= 1 << (sample_bits + 12):
        return RATIO_MAX
    return product >> (sample_bits - 3)


def gain_at(gain_list, ratio_value):
    segment = ratio_value >> SEGMENT_FRACTION_BITS
    fraction = ratio_value & ((1 << SEGMENT_FRACTION_BITS) - 1)
    low = gain_list[segment]
    high = gain_list[min(segment + 1, GAIN_ENTRIES - 1)]
    scale = 1 << SEGMENT_FRACTION_BITS
    return (low * (scale - fraction) + high * fraction) >> SEGMENT_FRACTION_BITS


def clamp_component(sample_bits, value, bound):
    upper = min(bound, (1 << (sample_bits - 1)) - 1)
    lower = -min(bound, 1 << (sample_bits - 1))
    return max(lower, min(upper, value))


def compress(sample_bits, enable, gain_list, chroma, ct, cp, limit, reciprocal):
    # ct and cp are signed Python ints; the results are signed too
    if enable:
        gain = gain_at(gain_list, ratio(sample_bits, chroma, reciprocal))
        bound = limit >> (16 - sample_bits)
    else:
        gain = GAIN_ONE
        bound = (1 << sample_bits) - 1
    ct_scaled = (ct * gain) >> 15
    cp_scaled = (cp * gain) >> 15
    return clamp_component(sample_bits, ct_scaled, bound), clamp_component(sample_bits, cp_scaled, bound)


def knee_curve(knee, ratio_value):
    # Linear up to the knee, then a rational shoulder with slope 1 at the knee and 1.0 as its limit
    if ratio_value <= knee:
        return ratio_value
    excess = (ratio_value - knee) / (1.0 - knee)
    return knee + (1.0 - knee) * excess / (1.0 + excess)


def soft_knee_gains(knee=0.8):
    gains = []
    for entry in range(GAIN_ENTRIES):
        position = entry / 8.0

        # Take the last entry at ratio 4, because it holds across the whole last segment
        if entry == GAIN_ENTRIES - 1:
            position = 4.0
        if position <= knee:
            gains.append(GAIN_ONE)
        else:
            gains.append(int(knee_curve(knee, position) / position * GAIN_ONE))

    # Lower any segment whose interpolated output would pass 1.0 at some ratio below 4
    while True:
        worst = None
        for ratio_value in range(RATIO_MAX + 1):
            if ratio_value * gain_at(gains, ratio_value) > 1 << 28:
                worst = ratio_value >> SEGMENT_FRACTION_BITS
                break
        if worst is None:
            return gains
        gains[worst] -= 1
        gains[min(worst + 1, GAIN_ENTRIES - 1)] -= 1


def gain_settings(gains):
    # Pack the curve into registers 16 to 31, G[2j] in bits 15:0
    return [gains[2 * index] | (gains[2 * index + 1] << 16) for index in range(GAIN_ENTRIES // 2)]
