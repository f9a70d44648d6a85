"""Control path unit test"""

import os
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import control  # noqa: E402
from model.control import (  # noqa: E402
    BND, KIND_COMMIT, KIND_SETTINGS, KIND_TABLE, LIN, OUT, PQD, PQE, TABLE_SIZES,
    header_word, packet_data, packet_words,
)

BUILD = ROOT / "build" / "unit" / "control"
RTL = ["gmap_reset_sync.v", "gmap_icg.v", "gmap_input.v", "gmap_crc32.v", "gmap_packet.v", "gmap_settings.v", "gmap_output.v"]
CELLS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "verilog"
SEED = int(os.environ.get("SEED", "1"))
RANDOM_FRAMES = int(os.environ.get("FRAMES", "400"))

FRAME = 1 << control.FRAME_BIT
LINE = 1 << control.LINE_BIT
BLANKING = 1 << control.BLANKING_BIT
FIELDS = ("landing", "target", "address", "data", "dropped", "applied", "error", "ready_out", "ready",
          "output_enable", "compress_enable", "blank_r", "blank_g", "blank_b", "coefficient", "gain",
          "load_valid", "settings_valid", "load_address", "load_data")


class Stream:
    """Stimulus rows, stepped through the model as they are added."""

    def __init__(self, rng):
        self.rng = rng
        self.rows = []
        self.expect = []
        self.model = control.Control()
        self.events = {}
        self.failures = []

    def add(self, rst_n, valid, data):
        self.rows.append((rst_n << 41) | (valid << 40) | data)
        cycle = self.model.step(rst_n, valid, data)
        self.expect.append(expect_line(cycle, self.model.bus))
        self.note(cycle)

    def note(self, cycle):
        if cycle.cancelled:
            self.count("cancelled writes")
        if cycle.writes:
            self.count("landed writes")
        status = self.model.status
        previous = getattr(self, "previous", None)
        if previous is not None and status.dropped > previous.dropped:
            self.count(f"drop code {status.error}")
        if previous is not None and status.applied != previous.applied:
            self.count("packets applied")
        if previous is not None and status.ready != previous.ready:
            self.count("ready changes")
        self.previous = status

    def count(self, name):
        self.events[name] = self.events.get(name, 0) + 1

    def check(self, label, condition):
        if not condition:
            self.failures.append(f"edge {len(self.rows) - 1}: {label}")

    def reset(self, length=4):
        for _ in range(length):
            self.add(0, self.rng.getrandbits(1), self.rng.getrandbits(40))

        # words during the two release edges are ignored
        for _ in range(control.RESET_RELEASE_EDGES):
            self.add(1, 1, self.rng.choice((FRAME | BLANKING, 0)) | self.rng.getrandbits(36))

    def idle(self, length):
        for _ in range(length):
            self.add(1, 0, self.rng.getrandbits(40))

    def blank(self, length, frame=False):
        for index in range(length):
            flag = FRAME if frame and index == 0 else 0
            self.add(1, 1, BLANKING | flag | self.rng.getrandbits(36))

    def frame(self, quiet=45):
        self.blank(1, frame=True)
        self.blank(quiet)

    def active(self, length, gaps=0.0):
        for index in range(length):
            while gaps and self.rng.random() < gaps:
                self.add(1, 0, self.rng.getrandbits(40))
            self.add(1, 1, (LINE if index == 0 else 0) | self.rng.getrandbits(36))

    def words(self, words, gaps=0.0):
        for word in words:
            while gaps and self.rng.random() < gaps:
                self.add(1, 0, self.rng.getrandbits(40))
            self.add(1, 1, packet_data(word) | (self.rng.getrandbits(7) << 32))

    def packet(self, kind, target, address, payload, gaps=0.0):
        self.words(packet_words(kind, target, address, payload), gaps)

    def table(self, target, address, count):
        self.packet(KIND_TABLE, target, address, [self.rng.getrandbits(32) for _ in range(count)])

    def commit(self, counts=None):
        if counts is None:
            counts = self.model.counts
        self.packet(KIND_COMMIT, 0, 0, list(counts))


def expect_line(cycle, bus):
    landing, target, address, data = 0, 7, 0, 0
    if cycle.writes or cycle.cancelled:
        write = (cycle.writes or cycle.cancelled)[0]
        landing = 1 if cycle.writes else 2
        target, address, data = write.target, write.address, write.data
    status = cycle.status_out
    settings = cycle.settings
    load_valid, settings_valid, load_address, load_data = 0, 0, 0, 0
    if bus is not None:
        settings_valid = int(bus.target is None)
        load_valid = 0 if bus.target is None else 1 << bus.target
        load_address, load_data = bus.address, bus.data
    return (f"{landing} {target} {address:03x} {data:08x} "
            f"{status.dropped:02x} {status.applied:02x} {status.error} {status.ready} {cycle.ready} "
            f"{settings.output_enable} {settings.compress_enable} {settings.blank_r:03x} {settings.blank_g:03x} "
            f"{settings.blank_b:03x} {settings.coefficient_bus:036x} {settings.gain_bus:0128x} "
            f"{load_valid:02x} {settings_valid} {load_address:03x} {load_data:08x}")


def full_load(stream):
    for target in (LIN, PQE, PQD, OUT, BND):
        for address in range(0, TABLE_SIZES[target], 16):
            stream.table(target, address, 16)
            stream.blank(17)


def directed(stream):
    rng = stream.rng

    # start from reset and take a frame in the first cycle after it
    stream.reset(5)
    stream.blank(1, frame=True)
    stream.blank(45)
    print("  settings, refused first commit, full load, commit", flush=True)
    stream.packet(KIND_SETTINGS, 0, 0, [0x7, 0x0123_0456])
    stream.blank(4)
    stream.packet(KIND_SETTINGS, 0, 4, [0x0200_0F00, 0xFFFF_1234, 0x0000_1000])
    stream.blank(5)
    stream.commit([0, 0, 0, 0, 0])
    stream.blank(4)
    full_load(stream)
    stream.check("first commit refused before full loads", stream.model.status.dropped == 1 and stream.model.status.error == 7)
    stream.commit([256, 256, 256, 256, 500])
    stream.blank(8)
    stream.check("commit with a wrong count refused", stream.model.status.dropped == 2 and stream.model.counts == [0] * 5)
    full_load(stream)
    stream.blank(8)
    stream.commit()
    stream.blank(8)
    stream.check("commit after a reload", stream.model.ready == 1 and stream.model.status.dropped == 2)
    stream.packet(KIND_SETTINGS, 16, 16, [rng.getrandbits(32) for _ in range(16)])
    stream.blank(20)
    stream.active(30)

    print("  CRC, truncation, outside blanking, bad headers", flush=True)
    stream.frame()
    words = packet_words(KIND_TABLE, PQE, 8, [1, 2, 3])
    words[-1] ^= 1 << rng.randrange(32)
    stream.words(words)
    stream.blank(3)
    stream.words(packet_words(KIND_TABLE, PQE, 8, [1, 2, 3])[:3])
    stream.blank(3)
    stream.words(packet_words(KIND_SETTINGS, 0, 1, [0x5])[:2])
    stream.idle(2)
    stream.active(1)
    stream.idle(2)
    bad_headers = [
        (0, 0, 0, 1), (4, 0, 0, 1), (15, 0, 0, 1), (KIND_TABLE, LIN, 0, 0), (KIND_TABLE, LIN, 0, 17),
        (KIND_TABLE, 5, 0, 1), (KIND_TABLE, 7, 0, 1), (KIND_TABLE, LIN, 250, 7), (KIND_TABLE, OUT, 255, 2),
        (KIND_TABLE, BND, 500, 13), (KIND_SETTINGS, 0, 20, 13), (KIND_SETTINGS, 0, 31, 2), (KIND_COMMIT, 0, 0, 4),
        (KIND_COMMIT, 0, 0, 6),
    ]
    stream.blank(10)
    for kind, target, address, count in bad_headers:
        header = header_word(kind, target, address, count)
        stream.words([header] + [rng.getrandbits(32) for _ in range(count)] + [rng.getrandbits(32)])
        stream.blank(2)
    stream.frame()
    stream.table(LIN, 250, 6)
    stream.blank(10)
    stream.table(BND, 496, 16)
    stream.blank(20)
    stream.packet(KIND_SETTINGS, 0, 31, [0x1234_5678])
    stream.blank(5)
    stream.active(3)
    print("  outside blanking with a packet in the line blanking", flush=True)
    stream.blank(4)
    stream.table(PQD, 0, 2)
    stream.active(3)

    print("  back-to-back packets and the least spacing", flush=True)
    stream.blank(1, frame=True)
    stream.table(PQD, 16, 4)
    stream.table(PQD, 32, 4)
    stream.table(OUT, 32, 2)
    stream.blank(60)
    for count in (1, 2, 5, 16):
        before = stream.model.status
        stream.packet(KIND_SETTINGS, 0, 16, [rng.getrandbits(32) for _ in range(count)])
        stream.blank(count)
        stream.table(PQE, 100, count)
        stream.blank(count - 1)
        stream.table(PQE, 120, 3)
        stream.blank(30)
        after = stream.model.status
        spaced = after.applied == (before.applied + 2) & 0xFF and after.dropped == before.dropped + 1
        stream.check(f"spacing of {count} words", spaced and after.error == control.ERROR_BUSY)
    stream.commit()
    stream.blank(3)
    stream.commit()
    stream.blank(5)
    stream.active(5)

    print("  packets cut short by active video", flush=True)
    for kind, target in ((KIND_TABLE, LIN), (KIND_TABLE, PQE), (KIND_TABLE, BND), (KIND_SETTINGS, 0), (KIND_COMMIT, 0)):
        for count in (1, 3, 16):
            if kind == KIND_COMMIT and count != 5:
                count = 5
            least = control.least_gap(kind, target, count)
            for gap in range(least + 1, 0, -1):
                before = stream.model.status
                stream.frame()
                if kind == KIND_COMMIT:
                    stream.commit()
                elif kind == KIND_SETTINGS:
                    stream.packet(kind, 0, 16, [rng.getrandbits(32) for _ in range(count)])
                else:
                    stream.table(target, 32 if target != BND else 300, count)
                stream.blank(gap - 1)
                burst = rng.choice((1, 2, 8))
                stream.active(burst)
                stream.blank(3)
                after = stream.model.status
                whole = after.applied == (before.applied + 1) & 0xFF and after.dropped == before.dropped
                cut = after.dropped == before.dropped + 1 and after.error == control.ERROR_CUT_SHORT
                # A single active word can be read just before a late LIN write lands, and the packet then stays whole.
                early = cut or (whole and burst == 1 and target == LIN and kind == KIND_TABLE)
                stream.check(f"kind {kind} target {target} count {count} gap {gap}", whole if gap >= least else early)
    stream.frame(quiet=0)
    stream.table(LIN, 0, 16)
    stream.blank(20)
    stream.active(4)
    stream.frame(quiet=5)
    stream.table(LIN, 0, 16)
    stream.blank(3)
    stream.active(4)

    print("  commits after partial loads", flush=True)
    stream.frame()
    stream.table(LIN, 3, 5)
    stream.blank(10)
    stream.table(BND, 40, 2)
    stream.blank(10)
    wrong = list(stream.model.counts)
    wrong[BND] += 1
    stream.commit(wrong)
    stream.blank(5)
    stream.commit()
    stream.blank(5)
    stream.packet(KIND_SETTINGS, 0, 0, [0x3])
    stream.blank(5)
    stream.active(10)

    print("  busy packet skipped by its count", flush=True)
    stream.frame(quiet=3)
    stream.table(OUT, 0, 3)
    stream.table(OUT, 3, 7)
    stream.table(OUT, 10, 2)
    stream.blank(60)
    stream.packet(KIND_TABLE, OUT, 12, [5])
    stream.words([header_word(9, 0, 0, 0), 1])
    stream.table(OUT, 13, 1)
    stream.blank(10)
    stream.active(2)

    print("  reset in a table load, then reload", flush=True)
    stream.frame()
    stream.table(PQD, 64, 16)
    stream.blank(5)
    stream.reset(3)
    stream.blank(1, frame=True)
    stream.blank(50)
    stream.table(PQD, 80, 16)
    stream.blank(8)
    stream.reset(1)
    stream.blank(1, frame=True)
    stream.blank(45)
    stream.commit([0, 0, 16, 0, 0])
    stream.blank(4)
    full_load(stream)
    stream.commit()
    stream.blank(4)
    stream.packet(KIND_SETTINGS, 0, 0, [1])
    stream.blank(4)
    stream.active(10)

    print("  counter saturation and wrap", flush=True)
    stream.frame()
    for index in range(260):
        words = packet_words(KIND_SETTINGS, 0, 1, [index])
        words[-1] ^= 0x8000_0000
        stream.words(words)
    for index in range(260):
        stream.packet(KIND_SETTINGS, 0, 1, [index])
        stream.blank(1)
    stream.active(4)
    stream.reset(2)


def random_packet(stream):
    rng = stream.rng
    choice = rng.random()
    gaps = rng.choice((0.0, 0.0, 0.2))
    if choice < 0.5:
        target = rng.randrange(5)
        count = rng.randint(1, 16)
        address = rng.randrange(TABLE_SIZES[target] - count + 1)
        words = packet_words(KIND_TABLE, target, address, [rng.getrandbits(32) for _ in range(count)])
    elif choice < 0.75:
        count = rng.randint(1, 16)
        address = rng.randrange(32 - count + 1)
        words = packet_words(KIND_SETTINGS, 0, address, [rng.getrandbits(32) for _ in range(count)])
    else:
        counts = list(stream.model.counts)
        if rng.random() < 0.3:
            counts[rng.randrange(5)] += rng.choice((-1, 1))
        words = packet_words(KIND_COMMIT, 0, 0, [value & 0x7FF for value in counts])

    fault = rng.random()
    if fault < 0.05:
        words[-1] ^= 1 << rng.randrange(32)
    elif fault < 0.08:
        words = words[:rng.randrange(1, len(words))]
    elif fault < 0.11:
        words[0] = rng.getrandbits(32)
        words[-1] = control.crc_of(words[:-1])
    stream.words(words, gaps)


def load_and_enable(stream):
    stream.frame()
    full_load(stream)
    stream.commit()
    stream.blank(4)
    stream.packet(KIND_SETTINGS, 0, 0, [1])
    stream.blank(4)


def random_frames(stream, frames):
    rng = stream.rng
    load_and_enable(stream)
    for frame in range(frames):
        if not stream.model.committed_once and rng.random() < 0.3:
            load_and_enable(stream)
        stream.blank(1, frame=True)
        length = rng.randint(20, 300)
        end = len(stream.rows) + length
        while len(stream.rows) < end:
            if rng.random() < 0.3:
                random_packet(stream)
            elif rng.random() < 0.3:
                stream.idle(rng.randint(1, 4))
            else:
                stream.blank(rng.randint(1, 25))
        for line in range(rng.randint(1, 3)):
            stream.active(rng.randint(1, 30), gaps=rng.choice((0.0, 0.1)))
            if rng.random() < 0.15:
                random_packet(stream)
            stream.blank(rng.randint(0, 8))
        if rng.random() < 0.03:
            stream.reset(rng.randint(1, 4))
        if frame % 100 == 99:
            print(f"  {frame + 1} random frames", flush=True)


def build(read_offsets, cycles):
    BUILD.mkdir(parents=True, exist_ok=True)
    sources = [str(ROOT / "rtl" / name) for name in RTL]
    cells = [str(CELLS / "primitives.v"), str(CELLS / "sky130_fd_sc_hd.v")]
    names = ("READ_LIN", "READ_PQE", "READ_PQD", "READ_OUT", "READ_BND")
    parameters = [f"-G{name}={value}" for name, value in zip(names, read_offsets)] + [f"-GCYCLES={cycles + 1}"]
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--top-module", "control_tb", "--Mdir", str(BUILD / "obj"),
               "-o", "control_tb", *parameters, str(Path(__file__).parent / "control_tb.sv"), *sources, *cells]
    print("build: verilator control_tb", flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:], result.stderr[-4000:])
        sys.exit("FAIL: verilator build")
    return BUILD / "obj" / "control_tb"


def compare(expect, actual_path):
    actual = actual_path.read_text().splitlines()
    if len(actual) != len(expect):
        print(f"FAIL: {len(actual)} result lines for {len(expect)} cycles")
        return 1
    mismatches = 0
    for edge, (want, got) in enumerate(zip(expect, actual)):
        if want == got:
            continue
        mismatches += 1
        if mismatches <= 8:
            names = [name for name, a, b in zip(FIELDS, want.split(), got.split()) if a != b]
            print(f"  edge {edge}: {', '.join(names)} differ")
            print(f"    model {want[:60]} ... {want[-30:]}")
            print(f"    rtl   {got[:60]} ... {got[-30:]}")
    return mismatches


def main():
    rng = random.Random(SEED)
    stream = Stream(rng)
    print(f"stimulus: directed streams, seed {SEED}", flush=True)
    directed(stream)
    print(f"stimulus: {RANDOM_FRAMES} random frames", flush=True)
    random_frames(stream, RANDOM_FRAMES)
    print(f"stimulus: {len(stream.rows)} cycles", flush=True)
    for name in sorted(stream.events):
        print(f"  {name}: {stream.events[name]}")

    binary = build(stream.model.read_offsets, len(stream.rows))
    stimulus_path = BUILD / "control.stim"
    actual_path = BUILD / "control.out"
    stimulus_path.write_text("".join(f"{row:012x}\n" for row in stream.rows) + f"{1 << 47:012x}\n")
    if actual_path.exists():
        actual_path.unlink()
    print("simulate: control_tb", flush=True)
    result = subprocess.run([str(binary), f"+stim={stimulus_path}", f"+out={actual_path}", f"+verilator+seed+{SEED}"],
                            capture_output=True, text=True)
    print(result.stdout.strip().splitlines()[0] if result.stdout.strip() else "", flush=True)
    if result.returncode != 0 or not actual_path.exists():
        print(result.stderr[-2000:])
        sys.exit("FAIL: simulation did not finish")

    for failure in stream.failures:
        print(f"  model check failed at {failure}")
    if stream.failures:
        sys.exit(f"FAIL: {len(stream.failures)} directed checks of the model")

    mismatches = compare(stream.expect, actual_path)
    if mismatches:
        sys.exit(f"FAIL: {mismatches} of {len(stream.expect)} cycles differ from the model")
    print(f"PASS: {len(stream.expect)} cycles match the model")


if __name__ == "__main__":
    main()
