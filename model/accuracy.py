"""Model accuracy figures"""

import math
import random
import time
from pathlib import Path

import numpy as np

from model import boundary, colour, compress, control, cordic, curve, gmap, matrix, tables
from model.gmap import SAMPLE_BITS

S = SAMPLE_BITS
CODE_SCALE = 4096
WORKLOAD = Path(__file__).resolve().parent.parent / "tests" / "cases" / "workload.stim"

figures = []


def record(group, item, value):
    figures.append((group, item, value))
    print(f"  {item}: {value}", flush=True)


def settings_for(mode, compress_enable):
    rows = tables.matrix_coefficients(mode.primaries)
    return control.Settings(
        output_enable=1,
        compress_enable=int(compress_enable),
        matrix=tuple(value & 0xFFFF for row in rows for value in row),
        gain=tuple(compress.soft_knee_gains()),
    )


def data_path(mode):
    return gmap.DataPath(gmap.loaded_memories(tables.all_tables(mode)), control.READ_OFFSETS)


def node_reader(path):
    memory = path.memories[control.BND]
    return lambda hue_node, intensity_node: memory.current[boundary.table_address(hue_node, intensity_node)]


# Curve stages

CURVE_CASES = (
    (curve.LIN, "pq", colour.pq_inverse_eotf),
    (curve.LIN, "hlg", colour.linear_to_hlg),
    (curve.PQE, "pq", None),
    (curve.PQD, "pq", colour.pq_inverse_eotf),
    (curve.OUT, "pq", None),
    (curve.OUT, "hlg", None),
    (curve.OUT, "bt1886", None),
)


def curve_errors(kind, coding, inverse):
    """Worst error in 12-bit codes of segment 0 and of segments 1 to 255, over every stage input."""
    words = tables.curve_table(kind, coding)
    fields = curve.layout(kind, S)
    t = np.arange(1 << fields["t_bits"], dtype=np.int64)
    if kind in (curve.LIN, curve.PQD):
        function = colour.TO_LINEAR[coding]
    else:
        function = colour.FROM_LINEAR[coding]
    worst = [0.0, 0.0]
    for index, word in enumerate(words):
        c0, c1, c2, exponent = curve.unpack_word(kind, S, word)
        y = curve.polynomial(fields, S, c0, c1, c2, t)
        x = curve.segment_input(kind, S, index, t)

        # measure float outputs back through the inverse, coded outputs against the clamped function
        if curve.is_float_output(kind):
            error = np.abs(inverse(y * curve.output_scale(kind, S, exponent)) - x) * CODE_SCALE
        else:
            target = np.minimum(function(x) * 2.0**S, 2.0**S - 1)
            error = np.abs(y - target) * 2.0 ** (12 - S)
        group = 0 if index == 0 else 1
        worst[group] = max(worst[group], float(error.max()))
    return worst


def measure_curves():
    print(f"curve stages at SAMPLE_BITS {S}", flush=True)
    for kind, coding, inverse in CURVE_CASES:
        start = time.time()
        first, rest = curve_errors(kind, coding, inverse)
        name = f"{curve.KIND_NAMES[kind]} {coding}"
        record("curve", f"{name}, segment 0 (codes)", f"{first:.2f}")
        record("curve", f"{name}, segments 1 to 255 (codes)", f"{rest:.2f}")
        print(f"  {name} took {time.time() - start:.1f} s", flush=True)


# Constant and programmable matrices

def report_errors(group, item, errors):
    largest = max(abs(value) for value in errors)
    mean = sum(errors) / len(errors)
    record(group, f"{item}, largest (LSB)", f"{largest:.2f}")
    record(group, f"{item}, mean (LSB)", f"{mean:.2f}")


def exponent_spread(rng, top):
    return [top - rng.choice([0, 0, 1, 3]) for _ in range(3)]


def measure_matrices(samples=50000):
    print(f"matrices, {samples} samples each", flush=True)
    rng = random.Random(11)
    full = (1 << S) - 1
    half = 1 << (S - 1)

    # compare RGB to LMS with the exact product of the unaligned inputs
    same, spread = [], []
    for _ in range(samples):
        exponents = exponent_spread(rng, rng.randrange(5, 32))
        inputs = [(e, rng.randrange(1 << S)) for e in exponents]
        outputs = matrix.matrix_const(matrix.RGB_TO_LMS, S, inputs)
        unit = 2.0 ** (outputs[0][0] - 31 - S)
        values = [matrix.float_value(S, e, m) for e, m in inputs]
        for row, (_, significand) in zip(matrix.RGB_TO_LMS_MATRIX, outputs):
            exact = sum(c / 4096 * v for c, v in zip(row, values))
            (same if len(set(exponents)) == 1 else spread).append(significand - exact / unit)
    report_errors("matrix", "RGB to LMS, equal exponents", same)
    report_errors("matrix", "RGB to LMS, exponents up to 3 apart", spread)

    # compare LMS' to ICtCp before its clamp
    errors = []
    for _ in range(samples):
        inputs = [rng.randrange(1 << S) for _ in range(3)]
        outputs = matrix.matrix_const(matrix.LMS_TO_ICTCP, S, inputs)
        for row, value in zip(matrix.LMS_TO_ICTCP_MATRIX, outputs):
            exact = sum(c * v for c, v in zip(row, inputs)) / 4096
            if -half <= exact < half - 1 or row[2] == 0:
                errors.append(value - exact)
    report_errors("matrix", "LMS' to ICtCp", errors)

    # compare ICtCp to LMS' with the exact inverse, and the round trip with its input
    exact_inverse = np.linalg.inv(np.array(matrix.LMS_TO_ICTCP_MATRIX) / 4096)
    errors, round_trip = [], []
    for _ in range(samples):
        lms = [rng.randrange(1 << S) for _ in range(3)]
        ictcp = matrix.matrix_const(matrix.LMS_TO_ICTCP, S, lms)
        if not all(-half < value < half - 1 for value in ictcp[1:]):
            continue
        back = matrix.matrix_const(matrix.ICTCP_TO_LMS, S, ictcp)
        for row, value, original in zip(exact_inverse, back, lms):
            exact = float(row @ np.array(ictcp, dtype=np.float64))
            if 0 <= exact < full:
                errors.append(value - exact)
                round_trip.append(value - original)
    report_errors("matrix", "ICtCp to LMS'", errors)
    report_errors("matrix", "LMS' to ICtCp and back", round_trip)

    # compare the programmable matrix on sums that neither clamp nor saturate
    same, spread = [], []
    for _ in range(samples):
        coefficients = [rng.randrange(-6000, 9000) for _ in range(9)]
        exponents = exponent_spread(rng, rng.randrange(5, 28))
        inputs = [(e, rng.randrange(1 << S)) for e in exponents]
        outputs = matrix.matrix_prog(S, coefficients, inputs)
        unit = 2.0 ** (outputs[0][0] - 31 - S)
        values = [matrix.float_value(S, e, m) for e, m in inputs]
        for row in range(3):
            exact = sum(coefficients[3 * row + j] / 4096 * values[j] for j in range(3))
            if exact > 0 and outputs[row][1] < (1 << (S + 2)) - 1:
                (same if len(set(exponents)) == 1 else spread).append(outputs[row][1] - exact / unit)
    report_errors("matrix", "programmable, equal exponents", same)
    report_errors("matrix", "programmable, exponents up to 3 apart", spread)


# CORDIC

def measure_cordic(samples=200000):
    print(f"CORDIC, {samples} random Ct, Cp pairs", flush=True)
    rng = random.Random(7)
    half = 1 << (S - 1)
    bands = ((16, 256), (256, 2048), (2048, 1 << S))
    hue_errors = {band: [] for band in bands}
    chroma_errors = []
    for _ in range(samples):
        scale = rng.choice([64, 512, half])
        ct = rng.randrange(-scale, scale)
        cp = rng.randrange(-scale, scale)
        hue, chroma, _ = cordic.cordic(S, ct, cp, 0)
        radius = math.hypot(ct, cp)
        exact_hue = (math.atan2(cp, ct) * 65536 / (2 * math.pi)) % 65536
        hue_error = ((hue - exact_hue + 32768) % 65536) - 32768
        chroma_errors.append(chroma - cordic.GAIN * radius)
        for band in bands:
            if band[0] <= radius < band[1]:
                hue_errors[band].append(hue_error * 360 / 65536)

    # sort hue errors by radius, since small vectors have few guard bits
    for low, high in bands:
        errors = hue_errors[(low, high)]
        largest = max(abs(value) for value in errors)
        rms = math.sqrt(sum(value * value for value in errors) / len(errors))
        record("cordic", f"hue, radius {low} to {high} LSB, largest (degrees)", f"{largest:.3f}")
        record("cordic", f"hue, radius {low} to {high} LSB, RMS (degrees)", f"{rms:.3f}")
    record("cordic", "chroma, least (LSB)", f"{min(chroma_errors):.2f}")
    record("cordic", "chroma, largest (LSB)", f"{max(chroma_errors):.2f}")
    record("cordic", "chroma, mean (LSB)", f"{sum(chroma_errors) / len(chroma_errors):.2f}")


# Boundary lookup

def measure_boundary(mode_name, samples=20000):
    print(f"boundary lookup, {mode_name} table, {samples} random hues and intensities", flush=True)
    path = data_path(tables.MODES[mode_name])
    read_node = node_reader(path)
    rng = random.Random(5)
    fraction_bits = S - 4
    limit_errors, ratio_errors = [], []
    for _ in range(samples):
        hue = rng.randrange(1 << 16)
        index = rng.randrange(15 << fraction_bits)
        limit, reciprocal = boundary.lookup(S, read_node, hue, index)

        # interpolate the node fields in floating point at the same truncated fractions
        hue_node, hue_fraction, intensity_node, intensity_fraction = boundary.fields(S, hue, index)
        next_hue = (hue_node + 1) % boundary.HUE_NODES
        nodes = [
            boundary.node_fields(read_node(h, k))
            for h in (hue_node, next_hue)
            for k in (intensity_node, intensity_node + 1)
        ]
        across = intensity_fraction / (1 << fraction_bits)
        along = hue_fraction / 64
        weights = ((1 - along) * (1 - across), (1 - along) * across, along * (1 - across), along * across)
        exact_limit = sum(w * node[0] for w, node in zip(weights, nodes))
        limit_errors.append(limit - exact_limit)

        # judge the ratio only where no node has a saturated reciprocal
        if all(0 < node[1] < boundary.FIELD_MAX for node in nodes):
            wanted = 1024 * 65536 / (cordic.GAIN * exact_limit)
            ratio_errors.append(100 * (reciprocal / wanted - 1))

    record("boundary", f"{mode_name} limit field, least (LSB)", f"{min(limit_errors):.2f}")
    record("boundary", f"{mode_name} limit field, largest (LSB)", f"{max(limit_errors):.2f}")
    record("boundary", f"{mode_name} ratio from interpolated reciprocal, least (%)", f"{min(ratio_errors):.2f}")
    record("boundary", f"{mode_name} ratio from interpolated reciprocal, median (%)", f"{np.median(ratio_errors):.2f}")
    record("boundary", f"{mode_name} ratio from interpolated reciprocal, 99th percentile (%)", f"{np.percentile(ratio_errors, 99):.2f}")
    record("boundary", f"{mode_name} ratio from interpolated reciprocal, largest (%)", f"{max(ratio_errors):.2f}")
    record("boundary", f"{mode_name} ratio from interpolated reciprocal, samples", len(ratio_errors))


# Soft-knee compressor

def gamut_excursion(intensity, ct, cp, primaries, peak):
    rgb = colour.ictcp_to_target(np.array([intensity, ct, cp]) / 2.0**S, primaries)
    return max(-rgb.min(), rgb.max() - peak) / peak


def hue_shift(ct, cp, ct_out, cp_out):
    shift = math.degrees(math.atan2(cp_out, ct_out) - math.atan2(cp, ct))
    return abs((shift + 180) % 360 - 180)


def measure_compressor(mode_name, generator, samples=1500):
    """Compress out-of-gamut colours of moderate luminance and judge them in floating point."""
    mode = tables.MODES[mode_name]
    print(f"compressor, {mode_name}, {samples} colours outside the target gamut", flush=True)
    path = data_path(mode)
    read_node = node_reader(path)
    gains = compress.soft_knee_gains()
    peak = colour.OUTPUT_PEAK[mode.output]

    # draw input codes until enough lie outside the target gamut with a luminance of 0.1% to 50% of peak
    codes = generator.integers(0, CODE_SCALE, size=(20000, 3))
    target = colour.TO_LINEAR[mode.input](codes / CODE_SCALE) @ colour.rgb_to_rgb("bt2020", mode.primaries).T
    luminance = target @ colour.rgb_to_xyz(mode.primaries)[1]
    inside = np.all((target >= 0) & (target <= peak), axis=1)
    chosen = codes[~inside & (luminance < 0.5 * peak) & (luminance > 0.001 * peak)][:samples]
    if len(chosen) < samples:
        raise RuntimeError(f"{mode_name}: only {len(chosen)} out-of-gamut colours drawn")

    before, after, shifts, unclamped_shifts = [], [], [], []
    saturated, beyond_clamp = 0, 0
    scaled_over_limit, out_over_limit = [], []
    for code in chosen:
        intensity, ct, cp, hue, chroma, index = path.front(0, [int(value) for value in code])
        limit, reciprocal = boundary.lookup(S, read_node, hue, index)
        ratio = compress.ratio(S, chroma, reciprocal)
        saturated += ratio == compress.RATIO_MAX

        # follow the gain and the box clamp separately
        gain = compress.gain_at(gains, ratio)
        ct_scaled, cp_scaled = (ct * gain) >> 15, (cp * gain) >> 15
        ct_out, cp_out = compress.compress(S, 1, gains, chroma, ct, cp, limit, reciprocal)
        clamped = (ct_out, cp_out) != (ct_scaled, cp_scaled)
        beyond_clamp += clamped
        bound = limit >> (16 - S)
        if bound > 0:
            scaled_over_limit.append(math.hypot(ct_scaled, cp_scaled) / bound)
            out_over_limit.append(math.hypot(ct_out, cp_out) / bound)

        before.append(gamut_excursion(intensity, ct, cp, mode.primaries, peak))
        after.append(gamut_excursion(intensity, ct_out, cp_out, mode.primaries, peak))
        if ct_out or cp_out:
            shift = hue_shift(ct, cp, ct_out, cp_out)
            shifts.append(shift)
            if not clamped:
                unclamped_shifts.append(shift)

    before, after = np.array(before), np.array(after)
    group = "compressor"
    record(group, f"{mode_name} excursion before, median (% of peak)", f"{100 * np.median(before):.1f}")
    record(group, f"{mode_name} excursion before, worst (% of peak)", f"{100 * before.max():.0f}")
    record(group, f"{mode_name} excursion after, median (% of peak)", f"{100 * np.median(after):.1f}")
    record(group, f"{mode_name} excursion after, worst (% of peak)", f"{100 * after.max():.1f}")
    record(group, f"{mode_name} within 1% of the gamut after (%)", f"{100 * np.mean(after <= 0.01):.1f}")
    record(group, f"{mode_name} ratio saturated at 4 (colours)", int(saturated))
    record(group, f"{mode_name} changed by the box clamp (colours)", int(beyond_clamp))
    record(group, f"{mode_name} chroma over limit after gain, worst", f"{max(scaled_over_limit):.2f}")
    record(group, f"{mode_name} chroma over limit after clamp, worst", f"{max(out_over_limit):.2f}")
    record(group, f"{mode_name} hue shift, worst (degrees)", f"{max(shifts):.2f}")
    record(group, f"{mode_name} hue shift without clamp, worst (degrees)", f"{max(unclamped_shifts, default=0):.2f}")


def measure_workload():
    print(f"workload ratios, {WORKLOAD.name}, PQ BT.2020 in and out", flush=True)
    path = data_path(tables.MODES["pq_pq2020"])
    read_node = node_reader(path)
    ratios = []
    for row in gmap.read_hex(WORKLOAD):
        if row & gmap.STIM_END:
            break
        reset_released = (row >> 41) & 1
        valid = (row >> 40) & 1
        flagged = (row >> control.BLANKING_BIT) & 1 or (row >> control.PACKET_BIT) & 1
        if not (reset_released and valid) or flagged:
            continue
        codes = [(row >> 24) & 0xFFF, (row >> 12) & 0xFFF, row & 0xFFF]
        _, _, _, hue, chroma, index = path.front(0, codes)
        reciprocal = boundary.lookup(S, read_node, hue, index)[1]
        ratios.append(compress.ratio(S, chroma, reciprocal) / 2.0**13)
    if not ratios:
        raise RuntimeError(f"no active words in {WORKLOAD}")
    ratios = np.array(ratios)
    record("workload", "active words", len(ratios))
    record("workload", "above the knee at 0.8", int((ratios > 0.8).sum()))
    record("workload", "beyond the interpolated limit", int((ratios > 1.0).sum()))


# Whole chain

def reference(mode, codes):
    light = colour.TO_LINEAR[mode.input](np.asarray(codes) / CODE_SCALE)
    target = light @ colour.rgb_to_rgb("bt2020", mode.primaries).T
    return colour.FROM_LINEAR[mode.output](target) * CODE_SCALE, target


def itp(display_light, primaries):
    light_2020 = display_light @ colour.rgb_to_rgb(primaries, "bt2020").T
    return colour.rgb_to_ictcp(np.clip(light_2020, 0, 1)) * [1, 0.5, 1]


def delta_e_itp(first, second, primaries):
    return 720 * np.linalg.norm(itp(first, primaries) - itp(second, primaries), axis=-1)


def measure_ramp():
    print("grey ramp, PQ codes 0 to 1,000 through the whole chain, compressor off", flush=True)
    mode = tables.MODES["pq_pq2020"]
    path = data_path(mode)
    settings = settings_for(mode, False)
    codes = np.arange(1001)
    output = np.array([path.process(0, settings, [int(code)] * 3) for code in codes])
    error = output - codes[:, None]
    record("ramp", "worst error (codes)", int(np.abs(error).max()))
    record("ramp", "mean error (codes)", f"{np.abs(error).mean():.3f}")
    record("ramp", "monotonic", bool(np.all(np.diff(output, axis=0) >= 0)))
    record("ramp", "R, G and B equal", bool(np.all(output == output[:, :1])))
    counts = {int(value): int((error == value).sum()) for value in np.unique(error)}
    record("ramp", "channel values by error", ", ".join(f"{value:+d}: {count}" for value, count in counts.items()))


def measure_modes(generator, draws=1500):
    print(f"random in-gamut colours, {draws} draws a mode, compressor off", flush=True)
    for name, mode in tables.MODES.items():
        start = time.time()
        path = data_path(mode)
        settings = settings_for(mode, False)

        # draw in output code space and map back, so that every colour lies inside the target gamut
        output_codes = generator.integers(0, CODE_SCALE, size=(draws, 3)) / CODE_SCALE
        target = colour.TO_LINEAR[mode.output](output_codes)
        light = np.clip(target @ colour.rgb_to_rgb(mode.primaries, "bt2020").T, 0, 1)
        codes = np.floor(colour.FROM_LINEAR[mode.input](light) * CODE_SCALE + 0.5)
        codes = np.clip(codes, 0, CODE_SCALE - 1).astype(int)
        expected, expected_light = reference(mode, codes)
        peak = colour.OUTPUT_PEAK[mode.output]
        keep = np.all((expected_light >= 0) & (expected_light <= peak), axis=1)
        codes, expected, expected_light = codes[keep], expected[keep], expected_light[keep]

        output = np.array([path.process(0, settings, [int(value) for value in code]) for code in codes])
        error = np.abs(output - expected)
        output_light = colour.TO_LINEAR[mode.output](output / CODE_SCALE)
        delta = delta_e_itp(output_light, expected_light, mode.primaries)
        record("modes", f"{name} colours", len(codes))
        record("modes", f"{name} worst error (codes)", f"{error.max():.0f}")
        record("modes", f"{name} mean error (codes)", f"{error.mean():.1f}")
        record("modes", f"{name} worst delta E ITP", f"{delta.max():.2f}")
        record("modes", f"{name} 99th percentile delta E ITP", f"{np.percentile(delta, 99):.2f}")
        print(f"  {name} took {time.time() - start:.1f} s", flush=True)


def measure_ootf(generator, samples=20000):
    print(f"HLG per-channel OOTF against the full OOTF, {samples} random codes", flush=True)
    scene = colour.hlg_inverse_oetf(generator.integers(0, CODE_SCALE, size=(samples, 3)) / CODE_SCALE)
    full = colour.rgb_to_ictcp(colour.hlg_ootf(scene)) * [1, 0.5, 1]
    channel = colour.rgb_to_ictcp(colour.hlg_ootf_channel(scene)) * [1, 0.5, 1]
    delta = 720 * np.linalg.norm(full - channel, axis=1)
    record("ootf", "median delta E ITP", f"{np.median(delta):.1f}")
    record("ootf", "worst delta E ITP", f"{delta.max():.1f}")


def main():
    start = time.time()
    print(f"model accuracy at SAMPLE_BITS {S}", flush=True)
    generator = np.random.default_rng(12)

    measure_curves()
    measure_matrices()
    measure_cordic()
    measure_boundary("pq_sdr709")
    measure_boundary("hlg_pq709")
    measure_ramp()
    measure_modes(generator)
    measure_ootf(generator)
    measure_compressor("pq_sdr709", generator)
    measure_compressor("hlg_pq709", generator)
    measure_workload()

    # print every figure once more as one table
    width = max(len(item) for _, item, _ in figures)
    print()
    print(f"{'group':<11} {'figure':<{width}}  value")
    for group, item, value in figures:
        print(f"{group:<11} {item:<{width}}  {value}")
    print(f"model accuracy: {len(figures)} figures at SAMPLE_BITS {S} in {time.time() - start:.0f} s", flush=True)


if __name__ == "__main__":
    main()
