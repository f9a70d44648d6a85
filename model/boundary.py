"""Boundary table lookup"""

HUE_NODES = 32
INTENSITY_NODES = 16
HUE_FRACTION_BITS = 6
FIELD_MAX = 0xFFFF

# CORDIC gain for an unlimited number of iterations. Pass the unit's own value where it differs.
CORDIC_GAIN = 1.6467602581210654


def node_word(limit, reciprocal):
    return ((limit & FIELD_MAX) << 16) | (reciprocal & FIELD_MAX)


def node_fields(word):
    return (word >> 16) & FIELD_MAX, word & FIELD_MAX


def node_from_chroma(chroma_limit, cordic_gain=CORDIC_GAIN):
    # Round half up so that the table is the same on every host
    if chroma_limit <= 0.0:
        return node_word(0, FIELD_MAX)
    limit = min(FIELD_MAX, int(chroma_limit * 65536.0 + 0.5))
    reciprocal = min(FIELD_MAX, int(1024.0 / (cordic_gain * chroma_limit) + 0.5))
    return node_word(limit, reciprocal)


def table_address(hue_node, intensity_node):
    return 16 * hue_node + intensity_node


def load_target(address):
    # Return (macro, word address), macro 0 even hues, 1 odd hues
    hue_node = (address >> 4) & 31
    intensity_node = address & 15
    return hue_node & 1, 16 * (hue_node >> 1) + intensity_node


def fields(sample_bits, hue, intensity_index):
    fraction_bits = sample_bits - 4
    truncated_hue = (hue >> 5) & 0x7FF
    hue_node = truncated_hue >> HUE_FRACTION_BITS
    hue_fraction = truncated_hue & ((1 << HUE_FRACTION_BITS) - 1)
    intensity_node = (intensity_index >> fraction_bits) & 15
    intensity_fraction = intensity_index & ((1 << fraction_bits) - 1)
    return hue_node, hue_fraction, intensity_node, intensity_fraction


def read_addresses(sample_bits, hue, intensity_index):
    # Return ((even port 0, even port 1), (odd port 0, odd port 1))
    hue_node, _, intensity_node, _ = fields(sample_bits, hue, intensity_index)
    pair = hue_node >> 1
    parity = hue_node & 1
    next_intensity = (intensity_node + 1) % INTENSITY_NODES
    even_row = (pair + parity) % 16
    even = (16 * even_row + intensity_node, 16 * even_row + next_intensity)
    odd = (16 * pair + intensity_node, 16 * pair + next_intensity)
    return even, odd


def interpolate(sample_bits, corners, hue_fraction, intensity_fraction):
    # corners: v(j, i), v(j, i1), v(j1, i), v(j1, i1)
    fraction_bits = sample_bits - 4
    low_hue, high_hue = corners[0:2], corners[2:4]
    intensity_scale = 1 << fraction_bits
    hue_scale = 1 << HUE_FRACTION_BITS
    column_low = low_hue[0] * (intensity_scale - intensity_fraction) + low_hue[1] * intensity_fraction
    column_high = high_hue[0] * (intensity_scale - intensity_fraction) + high_hue[1] * intensity_fraction
    total = column_low * (hue_scale - hue_fraction) + column_high * hue_fraction
    return total >> (fraction_bits + HUE_FRACTION_BITS)


def lookup(sample_bits, read_node, hue, intensity_index):
    hue_node, hue_fraction, intensity_node, intensity_fraction = fields(sample_bits, hue, intensity_index)
    next_hue = (hue_node + 1) % HUE_NODES
    next_intensity = (intensity_node + 1) % INTENSITY_NODES
    words = (
        read_node(hue_node, intensity_node),
        read_node(hue_node, next_intensity),
        read_node(next_hue, intensity_node),
        read_node(next_hue, next_intensity),
    )
    limits = [node_fields(word)[0] for word in words]
    reciprocals = [node_fields(word)[1] for word in words]
    limit = interpolate(sample_bits, limits, hue_fraction, intensity_fraction)
    reciprocal = interpolate(sample_bits, reciprocals, hue_fraction, intensity_fraction)
    return limit, reciprocal
