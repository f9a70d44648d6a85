"""Tables, settings and packets for each mode"""

import functools
from dataclasses import dataclass

import numpy as np

from model import boundary, colour, compress, control, curve
from model.gmap import SAMPLE_BITS

REGISTER_CONTROL = 0
REGISTER_BLANK = 1
REGISTER_MATRIX = 4
REGISTER_GAIN = 16


@dataclass(frozen=True)
class Mode:
    input: str
    output: str
    primaries: str


MODES = {
    "pq_pq2020": Mode("pq", "pq", "bt2020"),
    "hlg_hlg2020": Mode("hlg", "hlg", "bt2020"),
    "pq_sdr709": Mode("pq", "bt1886", "bt709"),
    "hlg_pq709": Mode("hlg", "pq", "bt709"),
    "pq_hlg2020": Mode("pq", "hlg", "bt2020"),
}


# Continue an output curve past its peak inside the segment that holds the peak. A quadratic cannot
# follow the corner at the peak, so the segment is fitted to a straight extension and the evaluator's
# clamp at full scale makes the corner.
def output_function(coding, sample_bits):
    function = colour.FROM_LINEAR[coding]
    peak = colour.OUTPUT_PEAK[coding]
    if peak >= 1.0:
        return function

    # find the end of the segment that holds the peak
    t_end = 1 << curve.fraction_bits(curve.OUT, sample_bits)
    segment_end = 1.0
    for index in range(curve.SEGMENTS):
        start, end = curve.segment_input(curve.OUT, sample_bits, index, [0, t_end])
        if start <= peak < end:
            segment_end = float(end)
            break

    step = peak * 1e-6
    slope = (function(peak) - function(peak - step)) / step

    def extended(light):
        light = np.asarray(light, dtype=np.float64)
        straight = 1.0 + slope * (light - peak)
        return np.where(light <= peak, function(light), np.where(light < segment_end, straight, 1.0))

    return extended


# Fit curve tables, each once per process
@functools.lru_cache(maxsize=None)
def curve_table(kind, coding, sample_bits=SAMPLE_BITS):
    if kind in (curve.LIN, curve.PQD):
        function = colour.TO_LINEAR[coding]
    elif kind == curve.OUT:
        function = output_function(coding, sample_bits)
    else:
        function = colour.FROM_LINEAR[coding]
    return tuple(curve.fit_table(kind, sample_bits, function))


def curve_tables(mode, sample_bits=SAMPLE_BITS):
    return [
        list(curve_table(curve.LIN, mode.input, sample_bits)),
        list(curve_table(curve.PQE, "pq", sample_bits)),
        list(curve_table(curve.PQD, "pq", sample_bits)),
        list(curve_table(curve.OUT, mode.output, sample_bits)),
    ]


# Test colours of one intensity and hue against the target gamut at the output peak
def in_gamut(intensity, chroma, angle, primaries, peak):
    ictcp = np.stack([np.full_like(chroma, intensity), chroma * np.cos(angle), chroma * np.sin(angle)], axis=-1)
    rgb = colour.ictcp_to_target(ictcp, primaries)
    tolerance = 1e-9
    return np.all((rgb >= -tolerance) & (rgb <= peak + tolerance), axis=-1)


# Find the largest in-gamut chroma along each hue, bisecting after the first coarse step out of gamut
@functools.lru_cache(maxsize=None)
def boundary_chroma(output, primaries):
    peak = colour.OUTPUT_PEAK[output]
    coarse = np.linspace(0.0, 0.75, 1501)
    limits = np.zeros((boundary.HUE_NODES, boundary.INTENSITY_NODES))
    for hue_node in range(boundary.HUE_NODES):
        angle = 2 * np.pi * hue_node / boundary.HUE_NODES
        for intensity_node in range(boundary.INTENSITY_NODES):
            intensity = intensity_node / 15
            inside = in_gamut(intensity, coarse, angle, primaries, peak)
            if not inside[0]:
                continue
            first_out = int(np.argmin(inside)) if not inside.all() else len(coarse) - 1
            low, high = coarse[max(first_out - 1, 0)], coarse[first_out]
            for _ in range(40):
                middle = (low + high) / 2
                if in_gamut(intensity, np.array([middle]), angle, primaries, peak)[0]:
                    low = middle
                else:
                    high = middle
            limits[hue_node, intensity_node] = low
    return limits


def boundary_table(mode):
    limits = boundary_chroma(mode.output, mode.primaries)
    words = [0] * control.TABLE_SIZES[control.BND]
    for hue_node in range(boundary.HUE_NODES):
        for intensity_node in range(boundary.INTENSITY_NODES):
            address = boundary.table_address(hue_node, intensity_node)
            words[address] = boundary.node_from_chroma(float(limits[hue_node, intensity_node]))
    return words


def all_tables(mode, sample_bits=SAMPLE_BITS):
    return curve_tables(mode, sample_bits) + [boundary_table(mode)]


# Quantize the LMS to target matrix, keeping every row sum at exactly 1.0 so that greys stay grey
def matrix_coefficients(primaries):
    real = colour.lms_to_target(primaries)
    rows = []
    for row in real:
        quantized = [int(np.floor(value * control.MATRIX_ONE + 0.5)) for value in row]
        largest = int(np.argmax(np.abs(row)))
        quantized[largest] += control.MATRIX_ONE - sum(quantized)
        rows.append(quantized)
    return rows


def matrix_registers(rows):
    flat = [value & 0xFFFF for row in rows for value in row] + [0]
    return [flat[2 * index] | (flat[2 * index + 1] << 16) for index in range(5)]


def control_register(output_enable=True, compress_enable=False, round_enable=False):
    return int(output_enable) | (int(compress_enable) << 1) | (int(round_enable) << 2)


def blank_registers(red, green, blue):
    return [red | (green << 16), blue]


# Packets as header, payload and CRC words
def settings_packet(register, values):
    return control.packet_words(control.KIND_SETTINGS, 0, register, values)


def table_packets(target, words, first=0, last=None):
    last = len(words) if last is None else last
    packets = []
    for address in range(first, last, control.PAYLOAD_WORDS):
        payload = words[address:min(address + control.PAYLOAD_WORDS, last)]
        packets.append(control.packet_words(control.KIND_TABLE, target, address, payload))
    return packets


def commit_packet(counts):
    return control.packet_words(control.KIND_COMMIT, 0, 0, list(counts))


# Settings for a mode, as a list of packets
def mode_settings(mode, output_enable=True, compress_enable=True, blank=(0, 0, 0), gains=None):
    gains = compress.soft_knee_gains() if gains is None else gains
    first_registers = [control_register(output_enable, compress_enable)] + blank_registers(*blank)
    return [
        settings_packet(REGISTER_CONTROL, first_registers),
        settings_packet(REGISTER_MATRIX, matrix_registers(matrix_coefficients(mode.primaries))),
        settings_packet(REGISTER_GAIN, compress.gain_settings(gains)),
    ]


# Full load of every table followed by its commit
def full_load(mode, sample_bits=SAMPLE_BITS):
    table_list = all_tables(mode, sample_bits)
    packets = []
    for target, words in enumerate(table_list):
        packets.extend(table_packets(target, words))
    packets.append(commit_packet([len(words) for words in table_list]))
    return packets
