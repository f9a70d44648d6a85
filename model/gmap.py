"""Top-level reference model"""

import sys
from pathlib import Path

from model import boundary, compress, control, cordic, curve, matrix

# SAMPLE_BITS of the RTL top, chosen by trial synthesis
SAMPLE_BITS = 12
LATENCY = control.LATENCY
OUTPUT_EDGE = LATENCY - 1
CODE_BITS = 12

LIN, PQE, PQD, OUT, BND = control.LIN, control.PQE, control.PQD, control.OUT, control.BND

# Edge after sampling at which the compressor and the programmable matrix have read their settings.
# Settings only change while no active word is in flight, so one edge serves every unit.
SETTINGS_EDGE = 20

STIM_END = 1 << 47


class TableMemory:
    """Contents of one table with the history of its writes, so that a read can be served as of any edge."""

    def __init__(self, size):
        self.current = [None] * size
        self.history = {}

    def write(self, edge, address, data):
        self.history.setdefault(address, []).append((edge, self.current[address]))
        self.current[address] = data

    # A write that lands at edge e is seen by reads registered after e
    def read(self, address, edge):
        for write_edge, old in self.history.get(address, ()):
            if write_edge >= edge:
                return old
        return self.current[address]


def loaded_memories(table_list):
    memories = [TableMemory(size) for size in control.TABLE_SIZES]
    for memory, words in zip(memories, table_list):
        memory.current = list(words)
    return memories


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def split_float(value, sample_bits):
    return value >> sample_bits, value & ((1 << sample_bits) - 1)


def join_float(exponent, significand, significand_bits):
    return (exponent << significand_bits) | significand


class DataPath:
    """Bit-exact data path of one active word, reading each table as of the edge of its read."""

    def __init__(self, memories, read_offsets, sample_bits=SAMPLE_BITS):
        self.memories = memories
        self.read_offsets = read_offsets
        self.sample_bits = sample_bits

    def _curve(self, kind, sample_edge, values):
        edge = sample_edge + self.read_offsets[kind]
        memory = self.memories[kind]
        results = []
        for value in values:
            index = curve.segment(kind, self.sample_bits, value)[0]
            word = memory.read(index, edge)
            if word is None:
                raise RuntimeError(f"{control.TABLE_NAMES[kind]} segment {index} read before it was written")
            results.append(curve.evaluate(kind, self.sample_bits, word, value))
        return results

    def front(self, sample_edge, codes):
        bits = self.sample_bits

        # linearize and convert to LMS
        linear = self._curve(LIN, sample_edge, codes)
        lms = matrix.matrix_const(matrix.RGB_TO_LMS, bits, [split_float(value, bits) for value in linear])

        # PQ-encode and convert to ICtCp
        coded = self._curve(PQE, sample_edge, [join_float(e, m, bits + 2) for e, m in lms])
        intensity, ct, cp = matrix.matrix_const(matrix.LMS_TO_ICTCP, bits, coded)

        hue, chroma, intensity_index = cordic.cordic(bits, ct, cp, intensity)
        return intensity, ct, cp, hue, chroma, intensity_index

    def process(self, sample_edge, settings, codes):
        bits = self.sample_bits
        matrix_bits = bits + 2
        intensity, ct, cp, hue, chroma, intensity_index = self.front(sample_edge, codes)

        # boundary lookup and compressor
        boundary_edge = sample_edge + self.read_offsets[BND]
        memory = self.memories[BND]

        def read_node(hue_node, intensity_node):
            word = memory.read(boundary.table_address(hue_node, intensity_node), boundary_edge)
            if word is None:
                raise RuntimeError(f"boundary node ({hue_node}, {intensity_node}) read before it was written")
            return word

        limit, reciprocal = boundary.lookup(bits, read_node, hue, intensity_index)
        ct, cp = compress.compress(
            bits, settings.compress_enable, list(settings.gain), chroma, ct, cp, limit, reciprocal
        )

        # back to LMS and linear light
        coded = matrix.matrix_const(matrix.ICTCP_TO_LMS, bits, [intensity, ct, cp])
        linear = self._curve(PQD, sample_edge, coded)

        # target primaries and output coding
        coefficients = [signed(value, 16) for value in settings.matrix]
        target = matrix.matrix_prog(bits, coefficients, [split_float(value, bits) for value in linear])
        coded = self._curve(OUT, sample_edge, [join_float(e, m, matrix_bits) for e, m in target])
        return [value >> (bits - CODE_BITS) for value in coded]


def expect_word(compared, status, valid, data):
    word = (int(compared) << 63) | (status.ready << 60) | (status.error << 57)
    word |= (status.applied << 49) | (status.dropped << 41)
    return word | (int(valid) << 40) | data


def run(rows, sample_bits=SAMPLE_BITS, read_offsets=control.READ_OFFSETS, trace=None):
    """Return the expected output words, one a cycle, for stimulus words of the case file layout."""
    unit = control.Control(read_offsets)
    memories = [TableMemory(size) for size in control.TABLE_SIZES]
    path = DataPath(memories, read_offsets, sample_bits)

    inputs = []
    settings = []
    ready = []
    last_reset = -1
    expect = []

    for edge, row in enumerate(rows):
        if row & STIM_END:
            break
        rst_n = (row >> 41) & 1
        in_valid = (row >> 40) & 1
        in_data = row & ((1 << 40) - 1)

        # step the control path and land its table writes
        cycle = unit.step(rst_n, in_valid, in_data)
        for write in cycle.writes:
            memories[write.target].write(edge, write.address, write.data)
        if trace is not None:
            trace(edge, cycle)

        if cycle.reset:
            last_reset = edge
        inputs.append((in_valid, in_data, cycle.active))
        settings.append(cycle.settings)
        ready.append(cycle.ready)

        # outputs are known from the first reset on
        compared = last_reset >= 0
        sample_edge = edge - OUTPUT_EDGE
        if cycle.reset or sample_edge <= last_reset or sample_edge < 0:
            expect.append(expect_word(compared, cycle.status_out, 0, 0))
            continue

        # form the output register from the word sampled at edge - OUTPUT_EDGE
        in_valid, in_data, active = inputs[sample_edge]
        current = settings[edge - 1]
        if not in_valid:
            expect.append(expect_word(compared, cycle.status_out, 0, current.blank_code))
            continue
        flags = in_data & (0xF << 36)
        if active and ready[edge - 1]:
            red, green, blue = path.process(
                sample_edge,
                settings[sample_edge + SETTINGS_EDGE],
                [(in_data >> 24) & 0xFFF, (in_data >> 12) & 0xFFF, in_data & 0xFFF],
            )
            data = (red << 24) | (green << 12) | blue
        else:
            data = current.blank_code
        expect.append(expect_word(compared, cycle.status_out, 1, flags | data))

    return expect


def read_hex(path):
    rows = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            rows.append(int(line, 16))
    return rows


def main(names):
    if not names:
        sys.exit("usage: python3 -m model.gmap NAME ...")
    directory = Path(__file__).resolve().parent.parent / "tests" / "cases"
    for name in names:
        rows = read_hex(directory / f"{name}.stim")
        print(f"model: {name}, {len(rows)} stimulus lines", flush=True)
        expect = run(rows)
        first_line = f"// generated by model/gmap.py from {name}.stim, do not edit\n"
        (directory / f"{name}.expect").write_text(first_line + "".join(f"{word:016x}\n" for word in expect))
        print(f"model: {name}, {len(expect)} expected lines", flush=True)


if __name__ == "__main__":
    main(sys.argv[1:])
