"""firefinch-dfa reference model"""

from dataclasses import dataclass

# sizes
STATE_BITS = 11
KEY_BITS = STATE_BITS + 8
SLOTS = 4
ROWS = 256
STASH_ENTRIES = 8
GROUPS = 16
FLOWS = 4096
HASH0_BITS = 9
HASH1_BITS = 8
MAX_PACKET_BYTES = 2048
BEAT_BYTES = 32
FULL_KEEP = (1 << BEAT_BYTES) - 1

# responses
OKAY = 0
SLVERR = 2
DECERR = 3

# register map
CTRL = 0x0000
STATUS = 0x0004
READ_SELECT = 0x0008
BYTES_BASE = 0x0010
PACKETS = 0x0020
MATCHES = 0x0024
OVERSIZE = 0x0028
MALFORMED = 0x002C
START_STATE_BASE = 0x0040
TABLE_BASE = 0x4000
TABLE_END = 0x8000

# partition word addresses
STAGE_WORD = 0x400
STASH_WORD = 0x410
M0_WORD = 0x420
M1_WORD = 0x440
MASK_ROWS = KEY_BITS
ROOT_WORD = 0x500

# match record fields
MATCH_FLOW_LSB = 52
MATCH_GROUP_LSB = 48
MATCH_STATE_LSB = 37
MATCH_OFFSET_LSB = 26
MATCH_PARTITION_LSB = 24
MATCH_LANE_LSB = 23

# Partition and lane are the hardware's choice, so a checker compares records
# under this mask.
MATCH_CHECK_MASK = ((1 << 64) - 1) & ~(0x7 << MATCH_LANE_LSB)

MASK32 = 0xFFFFFFFF
STATE_MASK = (1 << STATE_BITS) - 1
KEY_MASK = (1 << KEY_BITS) - 1


def make_key(state, byte):
    return ((state & STATE_MASK) << 8) | (byte & 0xFF)


def make_entry(state, byte, next_state, accept, valid=1):
    return (make_key(state, byte) << 13) | ((next_state & STATE_MASK) << 2) | ((accept & 1) << 1) | (valid & 1)


def entry_fields(entry):
    return {
        "tag": (entry >> 13) & KEY_MASK,
        "next": (entry >> 2) & STATE_MASK,
        "accept": (entry >> 1) & 1,
        "valid": entry & 1,
    }


def h3(key, masks):
    value = 0
    for bit, mask in enumerate(masks):
        value |= (bin(key & mask).count("1") & 1) << bit
    return value


def bucket_word(way, bank, row):
    return (way << 9) | (bank << 8) | row


def table_address(word):
    return TABLE_BASE + 4 * word


def make_record(flow, group, state, offset, sequence):
    return ((flow << MATCH_FLOW_LSB) | (group << MATCH_GROUP_LSB) | (state << MATCH_STATE_LSB)
            | (offset << MATCH_OFFSET_LSB) | (sequence & 0xFFFF))


def record_fields(record):
    return {
        "flow": (record >> MATCH_FLOW_LSB) & 0xFFF,
        "group": (record >> MATCH_GROUP_LSB) & 0xF,
        "state": (record >> MATCH_STATE_LSB) & STATE_MASK,
        "offset": (record >> MATCH_OFFSET_LSB) & 0x7FF,
        "partition": (record >> MATCH_PARTITION_LSB) & 0x3,
        "lane": (record >> MATCH_LANE_LSB) & 1,
        "sequence": record & 0xFFFF,
    }


def make_user(flow, group, start):
    return (flow << 5) | (group << 1) | (1 if start else 0)


@dataclass
class Beat:
    data: bytes
    keep: int
    last: bool
    user: int = 0
    gap: int = 0


@dataclass
class Packet:
    flow: int
    group: int
    start: bool
    payload: bytes
    sequence: int
    malformed: bool
    oversize: bool


class FirefinchModel:
    """The block as seen at its ports, one packet at a time in arrival order."""

    def __init__(self):
        # table configuration, not reset by rst_n
        self.buckets = [[[[0] * SLOTS for _ in range(ROWS)] for _ in range(2)] for _ in range(2)]
        self.stage = [0] * SLOTS
        self.stash = [0] * STASH_ENTRIES
        self.masks0 = [0] * HASH0_BITS
        self.masks1 = [0] * HASH1_BITS
        self.root = [0] * 256
        self.start_states = [0] * GROUPS
        self.core_in_reset = False
        self.lookup_counts = {"way0": 0, "way1": 0, "stash": 0, "root": 0}
        self.core_reset()

    # core reset
    def core_reset(self):
        self.enable = 0
        self.read_select = 0
        self.flow_states = [0] * FLOWS
        self.sequence = 0
        self.bytes_scanned = 0
        self.packets = 0
        self.matches = 0
        self.oversize = 0
        self.malformed = 0
        self.partial = []
        self.waiting = []

    def set_core_reset(self, asserted):
        if asserted:
            self.core_reset()
        self.core_in_reset = asserted

    # hashes and lookup
    def hash0(self, key):
        return h3(key, self.masks0)

    def hash1(self, key):
        return h3(key, self.masks1)

    def buckets_of(self, key):
        h0 = self.hash0(key)
        bank = h0 >> 8
        return (0, bank, h0 & 0xFF), (1, bank, self.hash1(key))

    def lookup(self, state, byte):
        key = make_key(state, byte)
        for way, bank, row in self.buckets_of(key):
            for entry in self.buckets[way][bank][row]:
                if entry & 1 and (entry >> 13) == key:
                    return (entry >> 2) & STATE_MASK, (entry >> 1) & 1, "way%d" % way
        for entry in self.stash:
            if entry & 1 and (entry >> 13) == key:
                return (entry >> 2) & STATE_MASK, (entry >> 1) & 1, "stash"
        entry = self.root[byte]
        return (entry >> 2) & STATE_MASK, (entry >> 1) & 1, "root"

    # AXI4-Lite
    def write(self, address, data, strobe=0xF):
        if self.core_in_reset:
            return SLVERR
        target = self._decode(address)
        if target is None:
            return DECERR
        if strobe != 0xF:
            return SLVERR
        kind, index = target
        data &= MASK32
        if kind in ("status", "counter", "bytes"):
            return SLVERR
        if kind == "ctrl":
            self.enable = data & 1
            if self.enable:
                self._run_waiting()
        elif kind == "read_select":
            self.read_select = data & 3
        elif kind == "start_state":
            self.start_states[index] = data & STATE_MASK
        elif kind == "bucket":
            way, bank, row = index
            self.buckets[way][bank][row] = list(self.stage)
        elif kind == "stage":
            self.stage[index] = data
        elif kind == "stash":
            self.stash[index] = data
        elif kind in ("m0", "m1"):
            if self.enable or not self.idle():
                return SLVERR
            masks = self.masks0 if kind == "m0" else self.masks1
            if index < len(masks):
                masks[index] = data & KEY_MASK
        elif kind == "root":
            self.root[index] = data
        return OKAY

    def read(self, address):
        if self.core_in_reset:
            return SLVERR, 0
        target = self._decode(address)
        if target is None:
            return DECERR, 0
        kind, index = target
        if kind == "ctrl":
            return OKAY, self.enable
        if kind == "status":
            return OKAY, 1 if self.idle() else 0
        if kind == "read_select":
            return OKAY, self.read_select
        if kind == "bytes":
            # The split over partitions is the hardware's choice: compare the
            # sum of BYTES[0..3] with bytes_scanned.
            return OKAY, None
        if kind == "counter":
            return OKAY, getattr(self, index) & MASK32
        if kind == "start_state":
            return OKAY, self.start_states[index]
        if kind == "bucket":
            way, bank, row = index
            self.stage = list(self.buckets[way][bank][row])
            return OKAY, self.stage[0]
        if kind == "stage":
            return OKAY, self.stage[index]
        if kind == "stash":
            return OKAY, self.stash[index]
        if kind in ("m0", "m1"):
            masks = self.masks0 if kind == "m0" else self.masks1
            return OKAY, masks[index] if index < len(masks) else 0
        if kind == "root":
            return OKAY, self.root[index]
        raise AssertionError(kind)

    def idle(self):
        return True

    def _decode(self, address):
        if address & 3:
            return None
        if address == CTRL:
            return "ctrl", None
        if address == STATUS:
            return "status", None
        if address == READ_SELECT:
            return "read_select", None
        if BYTES_BASE <= address < BYTES_BASE + 16:
            return "bytes", (address - BYTES_BASE) >> 2
        names = {PACKETS: "packets", MATCHES: "matches", OVERSIZE: "oversize", MALFORMED: "malformed"}
        if address in names:
            return "counter", names[address]
        if START_STATE_BASE <= address < START_STATE_BASE + 4 * GROUPS:
            return "start_state", (address - START_STATE_BASE) >> 2
        if TABLE_BASE <= address < TABLE_END:
            return self._decode_word((address - TABLE_BASE) >> 2)
        return None

    def _decode_word(self, word):
        if word < 0x400:
            return "bucket", ((word >> 9) & 1, (word >> 8) & 1, word & 0xFF)
        if STAGE_WORD <= word < STAGE_WORD + SLOTS:
            return "stage", word - STAGE_WORD
        if STASH_WORD <= word < STASH_WORD + STASH_ENTRIES:
            return "stash", word - STASH_WORD
        if M0_WORD <= word < M0_WORD + MASK_ROWS:
            return "m0", word - M0_WORD
        if M1_WORD <= word < M1_WORD + MASK_ROWS:
            return "m1", word - M1_WORD
        if ROOT_WORD <= word < ROOT_WORD + 256:
            return "root", word - ROOT_WORD
        return None

    # payload stream
    def send_beat(self, beat):
        """Take one beat; return the match records of any packet it completes."""
        if self.core_in_reset:
            return []
        self.partial.append(beat)
        if not beat.last:
            return []
        beats, self.partial = self.partial, []
        packet = self._assemble(beats)
        if packet is None:
            return []
        self.waiting.append(packet)
        return self._run_waiting()

    def send_beats(self, beats):
        records = []
        for beat in beats:
            records.extend(self.send_beat(beat))
        return records

    def _assemble(self, beats):
        user = beats[0].user
        flow = (user >> 5) & 0xFFF
        group = (user >> 1) & 0xF
        start = bool(user & 1)
        payload = bytearray()
        malformed = False
        for beat in beats:
            if not beat.last:
                malformed |= beat.keep != FULL_KEEP
                payload += beat.data[:BEAT_BYTES]
                continue
            count = beat.keep.bit_length()
            malformed |= beat.keep == 0 or beat.keep != (1 << count) - 1
            payload += beat.data[:count]
        if malformed:
            self.malformed += 1
        if not payload:
            return None
        oversize = len(payload) > MAX_PACKET_BYTES
        if oversize:
            self.oversize += 1
            payload = payload[:MAX_PACKET_BYTES]
        packet = Packet(flow, group, start, bytes(payload), self.sequence, malformed, oversize)
        self.sequence = (self.sequence + 1) & 0xFFFF
        return packet

    def _run_waiting(self):
        records = []
        if not self.enable:
            return records
        for packet in self.waiting:
            records.extend(self.scan(packet))
        self.waiting = []
        return records

    def scan(self, packet):
        state = self.start_states[packet.group] if packet.start else self.flow_states[packet.flow]
        records = []
        for offset, byte in enumerate(packet.payload):
            state, accept, source = self.lookup(state, byte)
            self.lookup_counts[source] += 1
            if accept:
                records.append(make_record(packet.flow, packet.group, state, offset, packet.sequence))
        self.flow_states[packet.flow] = state
        self.bytes_scanned += len(packet.payload)
        self.packets += 1
        self.matches += len(records)
        return records


def beats_of_packet(flow, group, start, payload, keep_last=None, gaps=None):
    """Cut a payload into beats with the normal tkeep rules."""
    beats = []
    count = max(1, (len(payload) + BEAT_BYTES - 1) // BEAT_BYTES)
    user = make_user(flow, group, start)
    for index in range(count):
        chunk = payload[index * BEAT_BYTES:(index + 1) * BEAT_BYTES]
        last = index == count - 1
        keep = FULL_KEEP if not last else (1 << len(chunk)) - 1
        if last and keep_last is not None:
            keep = keep_last
        gap = gaps[index] if gaps else 0
        beats.append(Beat(bytes(chunk).ljust(BEAT_BYTES, b"\0"), keep, last, user, gap))
    return beats
