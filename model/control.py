"""Control path model"""

import zlib
from dataclasses import dataclass, field, replace

# Table targets, in header order
LIN, PQE, PQD, OUT, BND = 0, 1, 2, 3, 4
TABLE_NAMES = ("LIN", "PQE", "PQD", "OUT", "BND")
TABLE_SIZES = (256, 256, 256, 256, 512)
TABLES = len(TABLE_NAMES)

# Packet kinds
KIND_SETTINGS = 1
KIND_TABLE = 2
KIND_COMMIT = 3
COMMIT_WORDS = TABLES
SETTINGS_REGISTERS = 32
PAYLOAD_WORDS = 16

# Drop and refusal codes of out_status_error
ERROR_NONE = 0
ERROR_CRC = 1
ERROR_TRUNCATED = 2
ERROR_OUTSIDE_BLANKING = 3
ERROR_BUSY = 4
ERROR_BAD_HEADER = 5
ERROR_CUT_SHORT = 6
ERROR_COMMIT_REFUSED = 7

# Word flags in in_data
FRAME_BIT = 36
LINE_BIT = 37
BLANKING_BIT = 38
PACKET_BIT = 39

# Cycle offsets, counted in rising edges of clk.
# A word sampled at edge n is driven on the outputs from edge n + LATENCY - 1.
LATENCY = 43
# The internal reset is released by the second edge after rst_n rises, so the
# first word accepted is the one sampled at the third.
RESET_RELEASE_EDGES = 2
# A write may be issued at edge e only when e - n >= IDLE_EDGES for the last
# active word sampled at edge n.
IDLE_EDGES = 43
# The CRC word sampled at edge c is checked at c + 1, and the first payload
# word can be issued at c + ACCEPT_TO_ISSUE.
ACCEPT_TO_ISSUE = 2
# A payload word issued on the load bus at edge t reaches a settings register
# at t + 1, the load register beside its pair at t + 1 and the macro at t + 2.
ISSUE_TO_SETTINGS = 1
ISSUE_TO_PAIR_REGISTER = 1
ISSUE_TO_MACRO = 2
# A pair registers its load_cancel, so the packet unit learns at t + 3 that
# the write due at the macro at t + 2 was cancelled, and counts the landed
# word at that edge. A packet is judged at the same distance from its last issue.
CANCEL_TO_PACKET = 1
ISSUE_TO_RESULT = ISSUE_TO_MACRO + CANCEL_TO_PACKET
# Edge after sampling at which each pair registers the port-0 address of an
# active word, in target order. These hold when a unit forms its address
# combinationally from its inputs, and the top model can pass other values.
READ_OFFSETS = (1, 7, 31, 38, 20)

# Settings defaults
MATRIX_ONE = 0x1000
GAIN_ONE = 0x8000
GAIN_ENTRIES = 32
IDENTITY = (MATRIX_ONE, 0, 0, 0, MATRIX_ONE, 0, 0, 0, MATRIX_ONE)
COUNT_LIMIT = (1 << 11) - 1


@dataclass(frozen=True)
class Settings:
    """Settings registers in force.

    matrix holds m00, m01, m02, m10, m11, m12, m20, m21, m22 as raw 16-bit
    fields (signed, 12 fraction bits) and gain holds G[0] to G[31] as raw
    16-bit fields (unsigned, 15 fraction bits). The round bit of CONTROL is
    not stored by this revision.
    """

    output_enable: int = 0
    compress_enable: int = 0
    blank_r: int = 0
    blank_g: int = 0
    blank_b: int = 0
    matrix: tuple = IDENTITY
    gain: tuple = (GAIN_ONE,) * GAIN_ENTRIES

    def written(self, register, value):
        """Return the settings after writing value into register."""
        value &= 0xFFFFFFFF
        low = value & 0xFFFF
        high = value >> 16
        if register == 0:
            return replace(self, output_enable=value & 1, compress_enable=(value >> 1) & 1)
        if register == 1:
            return replace(self, blank_r=value & 0xFFF, blank_g=high & 0xFFF)
        if register == 2:
            return replace(self, blank_b=value & 0xFFF)
        if 4 <= register <= 8:
            matrix = list(self.matrix)
            first = 2 * (register - 4)
            matrix[first] = low
            if first + 1 < len(matrix):
                matrix[first + 1] = high
            return replace(self, matrix=tuple(matrix))
        if 16 <= register <= 31:
            gain = list(self.gain)
            first = 2 * (register - 16)
            gain[first] = low
            gain[first + 1] = high
            return replace(self, gain=tuple(gain))
        return self

    @property
    def blank_code(self):
        """Blanking code as out_data[35:0]."""
        return (self.blank_r << 24) | (self.blank_g << 12) | self.blank_b

    @property
    def coefficient_bus(self):
        """The coefficient input of gmap_matrix_prog, m00 in bits 15:0."""
        return sum(value << (16 * index) for index, value in enumerate(self.matrix))

    @property
    def gain_bus(self):
        """The gain input of gmap_compress, G[j] in bits 16j+15:16j."""
        return sum(value << (16 * index) for index, value in enumerate(self.gain))


@dataclass(frozen=True)
class Status:
    """Values of the status outputs."""

    dropped: int = 0
    applied: int = 0
    error: int = 0
    ready: int = 0


@dataclass(frozen=True)
class Write:
    """One table word at a pair. address is the table address (BND: 16h + k)."""

    target: int
    address: int
    data: int


@dataclass
class Cycle:
    """What one rising edge did.

    reset: the internal reset was asserted at this edge.
    accepted, active: the word sampled at this edge was accepted, and is active.
    settings, ready: the registers after this edge. A register elsewhere that
        samples them at edge e + 1 uses these values.
    writes: table words that the pairs' macros register at this edge.
    cancelled: table words that were due at this edge and were cancelled
        because an active word read port 0 of the same pair.
    status: the status registers of the packet unit after this edge.
    status_out: the out_status_* ports after this edge.
    """

    reset: bool
    accepted: bool
    active: bool
    settings: Settings
    ready: int
    writes: list
    cancelled: list
    status: Status
    status_out: Status


@dataclass(frozen=True)
class Word:
    valid: bool = False
    packet: bool = False
    frame: bool = False
    active: bool = False
    data: int = 0


@dataclass
class Packet:
    kind: int
    target: int
    address: int
    payload: list
    state: str = "wait"
    index: int = 0
    last_issue: int = 0
    cut: bool = False
    refused: bool = False
    issues: int = field(init=False)

    def __post_init__(self):
        self.issues = 1 if self.kind == KIND_COMMIT else len(self.payload)


def crc_of(words, crc=0):
    """CRC-32 of 32-bit words, each sent as four bytes with bits 7:0 first."""
    for word in words:
        crc = zlib.crc32((word & 0xFFFFFFFF).to_bytes(4, "little"), crc)
    return crc


def header_word(kind, target, address, count):
    """Header word of a packet."""
    return ((kind & 0xF) << 28) | ((target & 0x7) << 25) | ((address & 0x1FF) << 16) | ((count & 0x1F) << 11)


def packet_words(kind, target, address, payload, count=None):
    """Header, payload and CRC of a packet as 32-bit words."""
    if count is None:
        count = len(payload)
    words = [header_word(kind, target, address, count)] + [value & 0xFFFFFFFF for value in payload]
    return words + [crc_of(words)]


def packet_data(word):
    """in_data of a packet word."""
    return (1 << PACKET_BIT) | (word & 0xFFFFFFFF)


def header_fault(word):
    """True when a header word is bad."""
    kind = (word >> 28) & 0xF
    target = (word >> 25) & 0x7
    address = (word >> 16) & 0x1FF
    count = (word >> 11) & 0x1F
    if kind not in (KIND_SETTINGS, KIND_TABLE, KIND_COMMIT):
        return True
    if count == 0 or count > PAYLOAD_WORDS:
        return True
    if kind == KIND_TABLE:
        return target >= TABLES or address + count > TABLE_SIZES[target]
    if kind == KIND_SETTINGS:
        return address + count > SETTINGS_REGISTERS
    return count != COMMIT_WORDS


def least_gap(kind, target, count):
    """Edges from the CRC word to the next active word for a packet to take full effect.

    This holds when the packet is accepted with no active word in flight, and
    assumes that the LIN pair reads at READ_OFFSETS[LIN] = 1.
    """
    if kind == KIND_COMMIT:
        count = 1
    if kind == KIND_TABLE and target == LIN:
        return count + ACCEPT_TO_ISSUE + ISSUE_TO_MACRO - READ_OFFSETS[LIN]
    return count + ACCEPT_TO_ISSUE - 1


class Control:
    """Cycle model of the reset synchronizer, input flags, packet unit and settings.

    Call step() once per rising edge of clk with the port values that are
    sampled at that edge. It returns a Cycle. read_offsets gives, for each
    target, the edge after sampling at which its pair registers the port-0
    address of an active word, which decides cancellation.
    """

    def __init__(self, read_offsets=READ_OFFSETS):
        self.read_offsets = tuple(read_offsets)
        self.edge = 0
        self.synchronizer = (0, 0)
        self.status_out = Status()
        self._clear()

    def _clear(self):
        self.word = Word()
        self.actives = [False] * max(self.read_offsets)
        self.last_active = None
        self.in_blanking = False
        self.settings = Settings()
        self.committed = False
        self.committed_once = False
        self.counts = [0] * TABLES
        self.dropped = 0
        self.applied = 0
        self.error = ERROR_NONE
        self.receive_state = "header"
        self.receive_header = None
        self.receive_payload = []
        self.receive_crc = 0
        self.skip = 0
        self.packet = None
        self.bus = None
        self.pair = None
        self.landed = None

    @property
    def ready(self):
        return int(self.settings.output_enable and self.committed)

    @property
    def status(self):
        return Status(self.dropped, self.applied, self.error, self.ready)

    def quiet(self, edge):
        """True when a write may be issued at this edge."""
        return self.last_active is None or edge - self.last_active >= IDLE_EDGES

    def step(self, rst_n, in_valid, in_data):
        edge = self.edge
        self.edge += 1

        # synchronizer: asynchronous assertion, release through two stages
        reset = not rst_n or not self.synchronizer[1]
        self.synchronizer = (1, self.synchronizer[0]) if rst_n else (0, 0)

        # land the write held in the pair registers
        writes = []
        cancelled = []
        if self.pair is not None:
            offset = self.read_offsets[self.pair.target]
            if self.actives[offset - 1]:
                cancelled.append(self.pair)
            else:
                writes.append(self.pair)
        landed = self.landed
        self.landed = (self.pair, bool(cancelled)) if self.pair is not None else None

        # clear everything in reset, but the macros still take the write above
        if reset:
            self._clear()
            self.status_out = Status()
            return Cycle(True, False, False, self.settings, 0, writes, cancelled, self.status, self.status_out)

        status_before = self.status
        counts_before = list(self.counts)
        word = self.word
        busy = self.packet is not None and self.packet.state in ("wait", "issue")
        receive_drop = ERROR_NONE
        apply_drop = ERROR_NONE
        applied = 0
        issue = None

        # see the cancel of the word that landed at the previous edge
        cancel = landed is not None and landed[1]

        # apply the accepted packet
        packet = self.packet
        if packet is not None and packet.state == "wait":
            if word.active:
                apply_drop = ERROR_CUT_SHORT
                self.packet = None
            elif self.quiet(edge):
                issue = self._issue(packet, edge, counts_before)
        elif packet is not None and packet.state == "issue":
            if word.active or cancel:
                apply_drop = ERROR_CUT_SHORT
                packet.cut = True
                packet.state = "settle"
            else:
                issue = self._issue(packet, edge, counts_before)
        elif packet is not None and packet.state == "settle":
            if cancel and not packet.cut:
                apply_drop = ERROR_CUT_SHORT
                packet.cut = True
            if edge >= packet.last_issue + ISSUE_TO_RESULT:
                if not packet.cut and packet.refused:
                    apply_drop = ERROR_COMMIT_REFUSED
                elif not packet.cut:
                    applied = 1
                    if packet.kind == KIND_TABLE:
                        total = self.counts[packet.target] + len(packet.payload)
                        self.counts[packet.target] = min(COUNT_LIMIT, total)
                self.packet = None

        # parse the word sampled at the previous edge
        if word.valid and not word.packet:
            if self.receive_state in ("payload", "crc"):
                receive_drop = ERROR_TRUNCATED
            self.receive_state = "header"
        elif word.valid and self.receive_state == "header":
            receive_drop = self._header(word.data, busy)
        elif word.valid and self.receive_state == "payload":
            self.receive_payload.append(word.data)
            self.receive_crc = crc_of([word.data], self.receive_crc)
            if len(self.receive_payload) == self.receive_header[3]:
                self.receive_state = "crc"
        elif word.valid and self.receive_state == "crc":
            if word.data == self.receive_crc:
                assert self.packet is None, "packet accepted over an unfinished one"
                kind, target, address, _ = self.receive_header
                self.packet = Packet(kind, target, address, list(self.receive_payload))
            else:
                receive_drop = ERROR_CRC
            self.receive_state = "header"
        elif word.valid and self.receive_state == "skip":
            self.skip -= 1
            if self.skip == 0:
                self.receive_state = "header"

        # track vertical blanking and the last active word
        if word.active:
            self.in_blanking = False
            self.last_active = edge - 1
        elif word.valid and not word.packet and word.frame:
            self.in_blanking = True

        # move the load bus
        if self.bus is not None and self.bus.target is None:
            self.settings = self.settings.written(self.bus.address, self.bus.data)
        self.pair = self.bus if self.bus is not None and self.bus.target is not None else None
        self.bus = issue

        # record drops, the receiver's code taking precedence
        drops = (receive_drop != ERROR_NONE) + (apply_drop != ERROR_NONE)
        self.dropped = min(255, self.dropped + drops)
        if receive_drop != ERROR_NONE:
            self.error = receive_drop
        elif apply_drop != ERROR_NONE:
            self.error = apply_drop
        self.applied = (self.applied + applied) & 0xFF

        # sample the ports
        valid = bool(in_valid)
        is_packet = valid and bool((in_data >> PACKET_BIT) & 1)
        blanking = bool((in_data >> BLANKING_BIT) & 1)
        active = valid and not is_packet and not blanking
        self.word = Word(valid, is_packet, valid and bool((in_data >> FRAME_BIT) & 1), active, in_data & 0xFFFFFFFF)
        self.actives = [active] + self.actives[:-1]

        self.status_out = status_before
        return Cycle(False, valid, active, self.settings, self.ready, writes, cancelled, self.status, self.status_out)

    def _header(self, word, busy):
        count = (word >> 11) & 0x1F
        if not self.in_blanking:
            code = ERROR_OUTSIDE_BLANKING
        elif busy:
            code = ERROR_BUSY
        elif header_fault(word):
            code = ERROR_BAD_HEADER
        else:
            kind = (word >> 28) & 0xF
            target = (word >> 25) & 0x7
            address = (word >> 16) & 0x1FF
            self.receive_header = (kind, target, address, count)
            self.receive_payload = []
            self.receive_crc = crc_of([word])
            self.receive_state = "payload"
            return ERROR_NONE

        # skip the rest of a dropped packet by its count field
        self.skip = count + 1
        self.receive_state = "skip"
        return code

    def _issue(self, packet, edge, counts):
        index = packet.index
        issue = None
        if packet.kind == KIND_TABLE:
            issue = Write(packet.target, packet.address + index, packet.payload[index])
            self.committed = False
        elif packet.kind == KIND_SETTINGS:
            issue = Write(None, packet.address + index, packet.payload[index])
        else:
            packet.refused = not self._commit_matches(packet.payload, counts)
            self.counts = [0] * TABLES
            if not packet.refused:
                self.committed = True
                self.committed_once = True
        packet.index += 1
        packet.last_issue = edge
        packet.state = "settle" if packet.index == packet.issues else "issue"
        return issue

    def _commit_matches(self, payload, counts):
        for target in range(TABLES):
            if payload[target] & COUNT_LIMIT != counts[target]:
                return False
            if not self.committed_once and counts[target] < TABLE_SIZES[target]:
                return False
        return True
