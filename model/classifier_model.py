from dataclasses import dataclass
from enum import Enum
from typing import Optional

LANES = 48
ROWS = 256
MAX_BUCKET_ROWS = 8

TRIE_LEVELS = 4
TRIE_ENTRIES = 4096
TRIE_STRIDES = (12, 8, 6, 6)
TRIE_ENTRY_W = 32
TRIE_PAYLOAD_W = 28

BUCKET_ENTRY_W = 128
BUCKET_PAYLOAD_W = 113
BUCKET_PARITY_W = 15

# The interface fixes macro words of four trie entries and two bucket entries, but not which trie
# entries share a word. The model groups four consecutive indexes, which is invisible at the ports.
TRIE_ENTRIES_PER_WORD = 4
TRIE_WORDS = TRIE_ENTRIES // TRIE_ENTRIES_PER_WORD
BUCKET_ENTRIES_PER_WORD = 2

COUNTER_MAX = 0xFFFF
CLEAR_CYCLES = 256

TABLE_BUCKET = 0
TABLE_TRIE_LEVELS = (1, 2, 3, 4)
TABLE_COUNTERS = 5

CORE_PERIOD_PS = 690
SLOT_SPACING = 192
BASE_LATENCY = 16
ONE_ROW_LATENCY_BOUND = 18


def _parity(value):
    return bin(value).count("1") & 1


def _bit_field(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


# key and result

@dataclass(frozen=True)
class Key:
    src_addr: int = 0
    dst_addr: int = 0
    src_port: int = 0
    dst_port: int = 0
    protocol: int = 0
    dscp: int = 0
    tag: int = 0
    unused: int = 0

    def pack(self):
        return (self.src_addr << 96 | self.dst_addr << 64 | self.src_port << 48 | self.dst_port << 32
                | self.protocol << 24 | self.dscp << 18 | self.unused << 16 | self.tag)

    @classmethod
    def unpack(cls, value):
        return cls(src_addr=_bit_field(value, 96, 32), dst_addr=_bit_field(value, 64, 32),
                   src_port=_bit_field(value, 48, 16), dst_port=_bit_field(value, 32, 16),
                   protocol=_bit_field(value, 24, 8), dscp=_bit_field(value, 18, 6),
                   unused=_bit_field(value, 16, 2), tag=_bit_field(value, 0, 16))


@dataclass(frozen=True)
class Result:
    classifier_id: int = 0
    hit: bool = False
    parity_error: bool = False
    tag: int = 0

    def pack(self):
        return self.classifier_id << 18 | int(self.hit) << 17 | int(self.parity_error) << 16 | self.tag

    @classmethod
    def unpack(cls, value):
        return cls(classifier_id=_bit_field(value, 18, 16), hit=bool(value >> 17 & 1),
                   parity_error=bool(value >> 16 & 1), tag=_bit_field(value, 0, 16))


# trie entries

def trie_node(child):
    return 1 | (child & 0x3F) << 1


def trie_leaf(first_row, row_count):
    return (first_row & 0xFF) << 1 | (row_count & 0xF) << 9


def encode_trie_entry(payload):
    entry = 0
    for byte in range(4):
        bits = _bit_field(payload, 7 * byte, 7)
        entry |= (bits | _parity(bits) << 7) << 8 * byte
    return entry


def trie_payload(entry):
    payload = 0
    for byte in range(4):
        payload |= _bit_field(entry, 8 * byte, 7) << 7 * byte
    return payload


def trie_parity_ok(entry):
    return all(_parity(_bit_field(entry, 8 * byte, 8)) == 0 for byte in range(4))


@dataclass(frozen=True)
class TrieFields:
    node: bool
    child: int
    first_row: int
    row_count: int

    @classmethod
    def decode(cls, entry):
        payload = trie_payload(entry)
        return cls(node=bool(payload & 1), child=_bit_field(payload, 1, 6),
                   first_row=_bit_field(payload, 1, 8), row_count=_bit_field(payload, 9, 4))


def trie_index(level, dst_addr, child=0):
    if level == 1:
        return _bit_field(dst_addr, 20, 12)
    if level == 2:
        return (child & 0xF) << 8 | _bit_field(dst_addr, 12, 8)
    if level == 3:
        return (child & 0x3F) << 6 | _bit_field(dst_addr, 6, 6)
    if level == 4:
        return (child & 0x3F) << 6 | _bit_field(dst_addr, 0, 6)
    raise ValueError(f"no trie level {level}")


# bucket entries

BUCKET_FIELDS = {
    "classifier_id": (0, 16),
    "dscp": (16, 6),
    "dscp_any": (22, 1),
    "protocol": (23, 8),
    "protocol_any": (31, 1),
    "dst_port": (32, 16),
    "dst_port_len": (48, 5),
    "src_port": (53, 16),
    "src_port_len": (69, 5),
    "src_addr": (74, 32),
    "src_addr_len": (106, 6),
    "valid": (112, 1),
}


@dataclass(frozen=True)
class BucketEntry:
    valid: int = 0
    src_addr_len: int = 0
    src_addr: int = 0
    src_port_len: int = 0
    src_port: int = 0
    dst_port_len: int = 0
    dst_port: int = 0
    protocol_any: int = 0
    protocol: int = 0
    dscp_any: int = 0
    dscp: int = 0
    classifier_id: int = 0

    def payload(self):
        payload = 0
        for name, (lsb, width) in BUCKET_FIELDS.items():
            value = int(getattr(self, name))
            if value >> width:
                raise ValueError(f"{name} {value} does not fit {width} bits")
            payload |= value << lsb
        return payload

    def encode(self):
        return encode_bucket_entry(self.payload())

    @classmethod
    def decode(cls, entry):
        return cls(**{name: _bit_field(entry, lsb, width) for name, (lsb, width) in BUCKET_FIELDS.items()})


def bucket_parity(payload):
    parity = 0
    for group in range(BUCKET_PARITY_W - 1):
        parity |= _parity(_bit_field(payload, 8 * group, 8)) << group
    parity |= _bit_field(payload, 112, 1) << (BUCKET_PARITY_W - 1)
    return parity


def encode_bucket_entry(payload):
    return payload | bucket_parity(payload) << BUCKET_PAYLOAD_W


def bucket_parity_ok(entry):
    payload = _bit_field(entry, 0, BUCKET_PAYLOAD_W)
    return bucket_parity(payload) == entry >> BUCKET_PAYLOAD_W


def prefix_match(value, prefix, length, width):
    shift = width - min(length, width)
    return value >> shift == prefix >> shift


def entry_matches(entry, key):
    return bool(entry.valid
                and prefix_match(key.src_addr, entry.src_addr, entry.src_addr_len, 32)
                and prefix_match(key.src_port, entry.src_port, entry.src_port_len, 16)
                and prefix_match(key.dst_port, entry.dst_port, entry.dst_port_len, 16)
                and (entry.protocol_any or entry.protocol == key.protocol)
                and (entry.dscp_any or entry.dscp == key.dscp))


# lookup

class Outcome(Enum):
    PARITY_ERROR = "parity error"
    EMPTY = "empty"
    MALFORMED = "malformed"
    BUCKET = "bucket"


@dataclass(frozen=True)
class Walk:
    outcome: Outcome
    level: int
    first_row: int = 0
    row_count: int = 0

    @property
    def rows(self):
        if self.outcome is not Outcome.BUCKET:
            return range(0)
        return range(self.first_row, self.first_row + self.row_count)


def select_winner(row_hits):
    for position, hits in enumerate(row_hits):
        for lane, hit in enumerate(hits):
            if hit:
                return position, lane
    return None


@dataclass(frozen=True)
class Lookup:
    key: Key
    walk: Walk
    row_hits: tuple
    parity_lanes: tuple
    winner: Optional[tuple]
    result: Result

    @property
    def slots(self):
        return key_slots(len(self.walk.rows))

    @property
    def latency(self):
        return latency_cycles(len(self.walk.rows))


@dataclass(frozen=True)
class CommandOutcome:
    refused: bool
    read_data: Optional[int] = None
    slots: int = 0


class Classifier:
    def __init__(self, lanes=LANES):
        if lanes % 4 or not 24 <= lanes <= 56:
            raise ValueError(f"LANES must be a multiple of 4 from 24 to 56, not {lanes}")
        self.lanes = lanes

        # starts as after a core reset and its hardware clear
        self.in_reset = False
        self._clear()

    # resets

    def _clear(self):
        self.trie_words = [[0] * TRIE_WORDS for _ in range(TRIE_LEVELS)]
        self.bucket_words = [[0] * (self.lanes // BUCKET_ENTRIES_PER_WORD) for _ in range(ROWS)]
        self.parity_errors = 0
        self.malformed = 0

    def assert_core_reset(self):
        self.in_reset = True
        self.parity_errors = 0
        self.malformed = 0

    def release_core_reset(self):
        self._clear()
        self.in_reset = False

    def core_reset(self):
        self.assert_core_reset()
        self.release_core_reset()

    # entry access through macro words

    @staticmethod
    def _replace(word, shift, width, value):
        mask = ((1 << width) - 1) << shift
        return word & ~mask | (value << shift) & mask

    def _trie_place(self, level, index):
        if level not in TABLE_TRIE_LEVELS or not 0 <= index < TRIE_ENTRIES:
            raise ValueError(f"no trie entry {index} at level {level}")
        return index // TRIE_ENTRIES_PER_WORD, TRIE_ENTRY_W * (index % TRIE_ENTRIES_PER_WORD)

    def _bucket_place(self, row, lane):
        if not 0 <= row < ROWS or not 0 <= lane < self.lanes:
            raise ValueError(f"no bucket entry at row {row} lane {lane}")
        return lane // BUCKET_ENTRIES_PER_WORD, BUCKET_ENTRY_W * (lane % BUCKET_ENTRIES_PER_WORD)

    def trie_entry(self, level, index):
        word, shift = self._trie_place(level, index)
        return _bit_field(self.trie_words[level - 1][word], shift, TRIE_ENTRY_W)

    def write_trie_entry(self, level, index, entry):
        word, shift = self._trie_place(level, index)
        old = self.trie_words[level - 1][word]
        self.trie_words[level - 1][word] = self._replace(old, shift, TRIE_ENTRY_W, entry)

    def bucket_entry(self, row, lane):
        macro, shift = self._bucket_place(row, lane)
        return _bit_field(self.bucket_words[row][macro], shift, BUCKET_ENTRY_W)

    def write_bucket_entry(self, row, lane, entry):
        macro, shift = self._bucket_place(row, lane)
        old = self.bucket_words[row][macro]
        self.bucket_words[row][macro] = self._replace(old, shift, BUCKET_ENTRY_W, entry)

    # lookup

    def walk(self, dst_addr):
        child = 0
        for level in TABLE_TRIE_LEVELS:
            entry = self.trie_entry(level, trie_index(level, dst_addr, child))
            if not trie_parity_ok(entry):
                return Walk(Outcome.PARITY_ERROR, level)
            decoded = TrieFields.decode(entry)
            if decoded.node:
                if level == TRIE_LEVELS:
                    return Walk(Outcome.MALFORMED, level)
                child = decoded.child
                continue
            if decoded.row_count == 0:
                return Walk(Outcome.EMPTY, level)
            if decoded.row_count > MAX_BUCKET_ROWS or decoded.first_row + decoded.row_count > ROWS:
                return Walk(Outcome.MALFORMED, level)
            return Walk(Outcome.BUCKET, level, decoded.first_row, decoded.row_count)
        raise AssertionError("walk passed level 4")

    def evaluate(self, key):
        if isinstance(key, int):
            key = Key.unpack(key)
        walk = self.walk(key.dst_addr)

        row_hits = []
        parity_lanes = []
        for row in walk.rows:
            hits = []
            for lane in range(self.lanes):
                entry = self.bucket_entry(row, lane)
                if not bucket_parity_ok(entry):
                    parity_lanes.append((row, lane))
                    hits.append(False)
                else:
                    hits.append(entry_matches(BucketEntry.decode(entry), key))
            row_hits.append(tuple(hits))

        winner = select_winner(row_hits)
        classifier_id = 0
        if winner is not None:
            position, lane = winner
            winner = (walk.first_row + position, lane)
            classifier_id = BucketEntry.decode(self.bucket_entry(*winner)).classifier_id
        parity_error = walk.outcome in (Outcome.PARITY_ERROR, Outcome.MALFORMED) or bool(parity_lanes)
        result = Result(classifier_id, winner is not None, parity_error, key.tag)
        return Lookup(key, walk, tuple(row_hits), tuple(parity_lanes), winner, result)

    def lookup(self, key):
        if self.in_reset:
            raise RuntimeError("no key is accepted while the core is in reset")
        looked_up = self.evaluate(key)
        if looked_up.result.parity_error:
            self.parity_errors = min(self.parity_errors + 1, COUNTER_MAX)
        if looked_up.walk.outcome is Outcome.MALFORMED:
            self.malformed = min(self.malformed + 1, COUNTER_MAX)
        return looked_up.result

    # table commands

    def refuses(self, table, index, write):
        if self.in_reset or table not in (TABLE_BUCKET, *TABLE_TRIE_LEVELS, TABLE_COUNTERS):
            return True
        if table == TABLE_COUNTERS:
            return bool(write)
        if table == TABLE_BUCKET:
            return index & 0x3F >= self.lanes
        return bool(index & 0x3000)

    def command(self, table, index, write, entry=0):
        if not 0 <= table < 8 or not 0 <= index < 1 << 14:
            raise ValueError(f"TABLE {table} or INDEX {index:#x} does not fit its field")
        if self.refuses(table, index, write):
            return CommandOutcome(refused=True)

        slots = command_slots(table, write)
        if table == TABLE_COUNTERS:
            return CommandOutcome(False, self.malformed << 16 | self.parity_errors, slots)
        if table == TABLE_BUCKET:
            row, lane = index >> 6, index & 0x3F
            if write:
                self.write_bucket_entry(row, lane, entry & ((1 << BUCKET_ENTRY_W) - 1))
                return CommandOutcome(False, None, slots)
            return CommandOutcome(False, self.bucket_entry(row, lane), slots)
        if write:
            self.write_trie_entry(table, index, entry & ((1 << TRIE_ENTRY_W) - 1))
            return CommandOutcome(False, None, slots)
        return CommandOutcome(False, self.trie_entry(table, index), slots)


# register port

ENTRY_ADDRESSES = (0x000, 0x004, 0x008, 0x00C)
TARGET_ADDRESS = 0x010
COMMAND_ADDRESS = 0x014
STATUS_ADDRESS = 0x018
RDATA_ADDRESSES = (0x020, 0x024, 0x028, 0x02C)
TARGET_MASK = 0x0007_3FFF


class ApbPort:
    """Registers behind the APB port. None stands for a register that is still unknown."""

    def __init__(self, classifier):
        self.classifier = classifier
        self.entry = [None] * 4
        self.target = None
        self.read_data = [None] * 4

    @staticmethod
    def _merge(old, data, strobe):
        if strobe == 0xF:
            return data
        if strobe == 0:
            return old
        if old is None:
            return None
        mask = sum(0xFF << 8 * byte for byte in range(4) if strobe >> byte & 1)
        return old & ~mask | data & mask

    def write(self, address, data, strobe=0xF):
        """Returns apb_pslverr."""
        address &= 0xFFC
        if address in ENTRY_ADDRESSES:
            slot = ENTRY_ADDRESSES.index(address)
            self.entry[slot] = self._merge(self.entry[slot], data, strobe)
            return False
        if address == TARGET_ADDRESS:
            merged = self._merge(self.target, data, strobe)
            self.target = None if merged is None else merged & TARGET_MASK
            return False
        if address == COMMAND_ADDRESS:
            return self._command(bool(data & 1))
        return True

    def read(self, address):
        """Returns prdata (None while unknown) and apb_pslverr."""
        address &= 0xFFC
        if address in ENTRY_ADDRESSES:
            return self.entry[ENTRY_ADDRESSES.index(address)], False
        if address == TARGET_ADDRESS:
            return self.target, False
        if address == COMMAND_ADDRESS:
            return 0, False
        if address == STATUS_ADDRESS:
            # a command always finishes inside its own transfer here, so BUSY reads 0
            return int(self.classifier.in_reset), False
        if address in RDATA_ADDRESSES:
            return self.read_data[RDATA_ADDRESSES.index(address)], False
        return 0, True

    def _command(self, write):
        if self.target is None:
            raise ValueError("COMMAND written while TARGET is unknown")
        table = self.target >> 16 & 0x7
        index = self.target & 0x3FFF
        entry = 0
        if write:
            parts = self.entry[:1] if table in TABLE_TRIE_LEVELS else self.entry
            if None in parts:
                raise ValueError("write command with an unknown staged entry")
            entry = sum(part << 32 * slot for slot, part in enumerate(parts))
        outcome = self.classifier.command(table, index, write, entry)
        if not outcome.refused and outcome.read_data is not None:
            self.read_data = [_bit_field(outcome.read_data, 32 * slot, 32) for slot in range(4)]
        return outcome.refused


# slots, spacing and rates

def command_slots(table, write):
    if table == TABLE_BUCKET:
        return 2 if write else 8
    if table in TABLE_TRIE_LEVELS:
        return 2 if write else 1
    return 0


def command_spacing_cycles(slots):
    return SLOT_SPACING * slots


def key_slots(rows):
    return max(1, rows)


def latency_cycles(rows):
    return BASE_LATENCY + key_slots(rows)


def latency_bound_cycles(rows):
    return ONE_ROW_LATENCY_BOUND + key_slots(rows) - 1


def keys_per_second(rows, with_commands=False, period_ps=CORE_PERIOD_PS):
    slots_per_second = 1e12 / period_ps
    if with_commands:
        slots_per_second *= 1 - 1 / SLOT_SPACING
    return slots_per_second / key_slots(rows)


# tables from rules, as host software builds them

@dataclass(frozen=True)
class Rule:
    classifier_id: int
    dst_addr: int = 0
    dst_len: int = 0
    src_addr: int = 0
    src_len: int = 0
    src_ports: tuple = (0, 0xFFFF)
    dst_ports: tuple = (0, 0xFFFF)
    protocol: Optional[int] = None
    dscp: Optional[int] = None

    def matches(self, key):
        return (prefix_match(key.dst_addr, self.dst_addr, self.dst_len, 32)
                and prefix_match(key.src_addr, self.src_addr, self.src_len, 32)
                and self.src_ports[0] <= key.src_port <= self.src_ports[1]
                and self.dst_ports[0] <= key.dst_port <= self.dst_ports[1]
                and self.protocol in (None, key.protocol)
                and self.dscp in (None, key.dscp))


def port_range_prefixes(low, high, width=16):
    if not 0 <= low <= high < 1 << width:
        raise ValueError(f"bad port range {low} to {high}")
    prefixes = []
    while low <= high:
        size = low & -low if low else 1 << width
        while size > high - low + 1:
            size >>= 1
        prefixes.append((low, width - size.bit_length() + 1))
        low += size
    return prefixes


def rule_entries(rule):
    src_mask = ~((1 << (32 - rule.src_len)) - 1) & 0xFFFFFFFF
    entries = []
    for src_port, src_port_len in port_range_prefixes(*rule.src_ports):
        for dst_port, dst_port_len in port_range_prefixes(*rule.dst_ports):
            entries.append(BucketEntry(
                valid=1, src_addr_len=rule.src_len, src_addr=rule.src_addr & src_mask,
                src_port_len=src_port_len, src_port=src_port,
                dst_port_len=dst_port_len, dst_port=dst_port,
                protocol_any=int(rule.protocol is None), protocol=rule.protocol or 0,
                dscp_any=int(rule.dscp is None), dscp=rule.dscp or 0,
                classifier_id=rule.classifier_id))
    return entries


TRIE_NODES = (1, 16, 64, 64)


@dataclass
class TableImage:
    lanes: int
    trie: list
    bucket: list
    rows_used: int
    nodes_used: tuple

    def writes(self):
        """(table, index, entry) for every non-zero entry, buckets first and the trie from level 4
        up, so that no entry written points at rows or nodes that are not in place yet."""
        commands = []
        for row in range(ROWS):
            for lane in range(self.lanes):
                if self.bucket[row][lane]:
                    commands.append((TABLE_BUCKET, row << 6 | lane, self.bucket[row][lane]))
        for level in reversed(TABLE_TRIE_LEVELS):
            for index, entry in enumerate(self.trie[level - 1]):
                if entry:
                    commands.append((level, index, entry))
        return commands

    def load(self, classifier):
        for table, index, entry in self.writes():
            if classifier.command(table, index, True, entry).refused:
                raise RuntimeError(f"write to table {table} index {index:#x} refused")


def build_tables(rules, lanes=LANES, pad_rows=0, first_row=0):
    trie = [[0] * TRIE_ENTRIES for _ in range(TRIE_LEVELS)]
    bucket = [[0] * lanes for _ in range(ROWS)]
    buckets = {}
    next_row = first_row
    nodes_used = [1, 0, 0, 0]
    rules = list(rules)

    def leaf(rule_numbers):
        nonlocal next_row
        if not rule_numbers:
            return 0
        if rule_numbers not in buckets:
            entries = [entry for number in rule_numbers for entry in rule_entries(rules[number])]
            rows = max(-(-len(entries) // lanes), pad_rows)
            if rows > MAX_BUCKET_ROWS:
                raise ValueError(f"bucket of {len(entries)} entries needs {rows} rows")
            if next_row + rows > ROWS:
                raise ValueError("bucket store is full")
            for position, entry in enumerate(entries):
                bucket[next_row + position // lanes][position % lanes] = entry.encode()
            buckets[rule_numbers] = trie_leaf(next_row, rows)
            next_row += rows
        return encode_trie_entry(buckets[rule_numbers])

    def fill(level, node, base, candidates):
        depth = sum(TRIE_STRIDES[:level])
        stride = TRIE_STRIDES[level - 1]
        for step in range(1 << stride):
            sub_range = base | step << (32 - depth)
            inside = [number for number in candidates
                      if prefix_match(sub_range, rules[number].dst_addr, min(rules[number].dst_len, depth), 32)]
            index = node << stride | step
            if any(rules[number].dst_len > depth for number in inside):
                if nodes_used[level] == TRIE_NODES[level]:
                    raise ValueError(f"trie level {level + 1} has no free node")
                child = nodes_used[level]
                nodes_used[level] += 1
                trie[level - 1][index] = encode_trie_entry(trie_node(child))
                fill(level + 1, child, sub_range, inside)
            else:
                covering = tuple(number for number in inside if rules[number].dst_len <= depth)
                trie[level - 1][index] = leaf(covering)

    fill(1, 0, 0, range(len(rules)))
    return TableImage(lanes, trie, bucket, next_row, tuple(nodes_used))


def first_matching_rule(rules, key):
    for rule in rules:
        if rule.matches(key):
            return rule
    return None
