#!/usr/bin/env python3
import argparse
import filecmp
import random
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import classifier_model as model  # noqa: E402
from classifier_model import BucketEntry, Key, Rule, encode_trie_entry, trie_leaf, trie_node  # noqa: E402

SEED = 1
KIND_KEY = 0
KIND_COMMAND = 1
KIND_CORE_RESET = 2
PORT_RANGES = [(0, 0xFFFF), (80, 80), (443, 443), (1024, 0xFFFF), (0, 1023), (5000, 5010)]

# trie regions, rows and nodes left to the directed cases
DIRECTED_REGIONS = range(0xD00, 0xE00)
BUILDER_ROWS = 192
BUILDER_NODES = (1, 12, 48, 48)


class Recorder:
    def __init__(self):
        self.classifier = model.Classifier()
        self.port = model.ApbPort(self.classifier)
        self.ops = []
        self.results = []

    def key(self, key):
        key = Key(**{**key.__dict__, "tag": len(self.results) & 0xFFFF})
        result = self.classifier.lookup(key)
        self.ops.append(KIND_KEY << 156 | key.pack())
        self.results.append(result.pack())
        return result

    def command(self, table, index, write, entry=0):
        if write:
            for slot, address in enumerate(model.ENTRY_ADDRESSES):
                self.port.write(address, entry >> 32 * slot & 0xFFFFFFFF)
        self.port.write(model.TARGET_ADDRESS, table << 16 | index)
        refused = self.port.write(model.COMMAND_ADDRESS, int(write))
        data = entry
        if not write:
            if None in self.port.read_data:
                raise ValueError("read data is unknown before the first accepted read")
            data = sum(part << 32 * slot for slot, part in enumerate(self.port.read_data))
        flags = int(write) | int(refused) << 1
        self.ops.append(KIND_COMMAND << 156 | flags << 152 | table << 148 | index << 132 | data)
        return refused

    def write(self, table, index, entry):
        if self.command(table, index, True, entry):
            raise ValueError(f"write to table {table} index {index:#x} refused")

    def read(self, table, index):
        self.command(table, index, False)
        return sum(part << 32 * slot for slot, part in enumerate(self.port.read_data))

    def leaf(self, level, index, first_row, row_count, extra=0):
        self.write(level, index, encode_trie_entry(trie_leaf(first_row, row_count) | extra))

    def node(self, level, index, child, extra=0):
        self.write(level, index, encode_trie_entry(trie_node(child) | extra))

    def entry(self, row, lane, entry):
        self.write(model.TABLE_BUCKET, row << 6 | lane, entry.encode() if isinstance(entry, BucketEntry) else entry)

    def core_reset(self):
        self.classifier.core_reset()
        self.ops.append(KIND_CORE_RESET << 156)

    def save(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "ops.hex").write_text("".join(f"{op:040x}\n" for op in self.ops))
        (folder / "results.hex").write_text("".join(f"{result:09x}\n" for result in self.results))
        (folder / "counts.hex").write_text(f"{len(self.ops):08x}\n{len(self.results):08x}\n")


# rules and keys

def random_rule(generator, classifier_id, dst_addr, dst_len, port_ranges=PORT_RANGES):
    return Rule(classifier_id=classifier_id,
                dst_addr=dst_addr & ~((1 << (32 - dst_len)) - 1) & 0xFFFFFFFF, dst_len=dst_len,
                src_addr=generator.getrandbits(32), src_len=generator.choice([0, 8, 16, 24, 32]),
                src_ports=generator.choice(port_ranges), dst_ports=generator.choice(port_ranges),
                protocol=generator.choice([None, 6, 17]), dscp=generator.choice([None, 0, 46]))


def random_rules(generator, count):
    families = [generator.getrandbits(32) for _ in range(4)]
    rules = []
    for number in range(count):
        dst_len = generator.choice([8, 12, 16, 20, 22, 24, 26, 28, 30, 32])
        base = generator.choice(families) ^ generator.getrandbits(32) >> generator.choice([10, 16, 20, 26])
        rules.append(random_rule(generator, number + 1, base, dst_len))
    return rules


def key_near(generator, rule, keep_dst=False):
    def inside(prefix, length, width):
        free = width - length
        return (prefix >> free << free) | generator.getrandbits(free) if free else prefix

    key = Key(src_addr=inside(rule.src_addr, rule.src_len, 32), dst_addr=inside(rule.dst_addr, rule.dst_len, 32),
              src_port=generator.randint(*rule.src_ports), dst_port=generator.randint(*rule.dst_ports),
              protocol=rule.protocol if rule.protocol is not None else generator.choice([6, 17, 1]),
              dscp=rule.dscp if rule.dscp is not None else generator.choice([0, 46]),
              tag=generator.getrandbits(16))

    # one key in four has one field moved, often out of the rule
    if generator.random() < 0.25:
        field = generator.choice(["src_addr", "src_port", "dst_port", "protocol", "dscp"]
                                 + ([] if keep_dst else ["dst_addr"]))
        width = {"src_addr": 32, "dst_addr": 32, "src_port": 16, "dst_port": 16, "protocol": 8, "dscp": 6}[field]
        key = Key(**{**key.__dict__, field: getattr(key, field) ^ 1 << generator.randrange(width)})
    return key


# lookup case set

def lookup_rules(generator):
    regions = generator.sample(range(0x000, DIRECTED_REGIONS.start), 12)
    wide = (1024, 0xFFFF)

    def base(number):
        return regions[number] << 20 | generator.getrandbits(20)

    rules = [
        Rule(1, dst_addr=base(0), dst_len=12, src_ports=wide, dst_ports=wide, protocol=6),
        Rule(2, dst_addr=base(0), dst_len=12, src_ports=wide, dst_ports=wide, dscp=46),
        Rule(3, dst_addr=base(0), dst_len=12, dst_ports=(80, 80), protocol=17),
        random_rule(generator, 4, base(1), 9),
        random_rule(generator, 5, base(2), 26),
        random_rule(generator, 6, base(2), 32),
        random_rule(generator, 7, base(3), 24),
        random_rule(generator, 8, base(4), 32),
        random_rule(generator, 9, base(5), 20),
        random_rule(generator, 10, base(5), 30),
        random_rule(generator, 11, base(6), 16),
    ]

    # a second rule on an earlier destination, so a bucket holds two rules
    rules.append(random_rule(generator, 12, rules[3].dst_addr, 9))
    rules.append(random_rule(generator, 13, rules[4].dst_addr, 26))
    rules.append(random_rule(generator, 14, base(7), 12))
    return rules


def any_entry(classifier_id, **fields):
    return BucketEntry(**{"valid": 1, "protocol_any": 1, "dscp_any": 1, "classifier_id": classifier_id, **fields})


def corrupt(entry, bit):
    return entry.encode() ^ 1 << bit


def dst(level1, level2=0, level3=0, level4=0):
    return level1 << 20 | level2 << 12 | level3 << 6 | level4


def priority_cases(recorder):
    recorder.entry(192, 9, BucketEntry(valid=1, protocol=6, dscp_any=1, classifier_id=0x109))
    recorder.entry(192, 5, BucketEntry(valid=1, protocol=6, dscp_any=1, classifier_id=0x105))
    recorder.entry(192, 47, BucketEntry(valid=1, protocol=17, dscp_any=1, classifier_id=0x12F))
    recorder.entry(193, 0, BucketEntry(valid=1, protocol_any=1, dscp=10, classifier_id=0x200))
    recorder.entry(193, 1, BucketEntry(valid=1, protocol=17, dscp_any=1, classifier_id=0x201))
    recorder.entry(193, 47, BucketEntry(valid=1, protocol=6, dscp_any=1, classifier_id=0x22F))
    recorder.entry(194, 30, BucketEntry(valid=1, protocol=1, dscp_any=1, classifier_id=0x31E))
    recorder.entry(194, 31, BucketEntry(valid=1, protocol=1, dscp_any=1, classifier_id=0x31F))
    recorder.leaf(1, 0xD00, 192, 3)
    for protocol, dscp in [(6, 0), (17, 10), (17, 0), (99, 10), (1, 0), (99, 11), (6, 10)]:
        recorder.key(Key(dst_addr=dst(0xD00, 0x12, 3, 4), protocol=protocol, dscp=dscp))


def bucket_parity_cases(recorder):
    # one bucket for each parity group, lane 0 would win but has a bad byte in that group
    for group in range(15):
        row = 196 + group
        bit = 8 * group + group % 8 if group < 14 else 112
        recorder.entry(row, 0, corrupt(any_entry(0x400 + group), bit))
        recorder.entry(row, 1, any_entry(0x410 + group))
        recorder.leaf(1, 0xD10 + group, row, 1)
        recorder.key(Key(dst_addr=dst(0xD10 + group, group)))

    # an invalid entry with an error in a row after the winning one
    recorder.entry(234, 0, any_entry(0x300, src_addr=0x0A000000, src_addr_len=8))
    recorder.entry(236, 20, corrupt(BucketEntry(classifier_id=0x3EE), 120))
    recorder.leaf(1, 0xD50, 234, 3)
    recorder.key(Key(dst_addr=dst(0xD50), src_addr=0x0A010203))
    recorder.key(Key(dst_addr=dst(0xD50), src_addr=0x0B010203))

    # a matching entry with a parity bit flipped never hits
    recorder.entry(237, 7, corrupt(any_entry(0x307), 113 + 3))
    recorder.entry(237, 8, BucketEntry(valid=1, protocol=6, dscp_any=1, classifier_id=0x308))
    recorder.leaf(1, 0xD51, 237, 1)
    recorder.key(Key(dst_addr=dst(0xD51), protocol=6))
    recorder.key(Key(dst_addr=dst(0xD51), protocol=17))


def walk_cases(recorder):
    good_row = 212
    recorder.entry(good_row, 0, any_entry(0x500))
    recorder.entry(255, 47, any_entry(0x5FF))
    recorder.entry(250, 3, BucketEntry(valid=1, protocol=250, classifier_id=0x5FA))
    node2, node3, node4 = 15, 63, 63

    # level 4 node, entered from level 3 entry 4
    for byte in range(4):
        recorder.write(4, node4 << 6 | byte, encode_trie_entry(trie_leaf(good_row, 1)) ^ 1 << (8 * byte + 7))
    recorder.leaf(4, node4 << 6 | 5, good_row, 1)
    recorder.node(4, node4 << 6 | 6, 2)

    # level 3 node, entered from level 2 entry 4
    for byte in range(4):
        recorder.write(3, node3 << 6 | byte, encode_trie_entry(trie_leaf(good_row, 1)) ^ 1 << (8 * byte + byte))
    recorder.node(3, node3 << 6 | 4, node4)
    recorder.leaf(3, node3 << 6 | 5, good_row, 1)
    recorder.leaf(3, node3 << 6 | 6, 250, 7)
    recorder.leaf(3, node3 << 6 | 7, 248, 8)

    # level 2 node, entered from level 1 entries 0xD20, 0xD26 and 0xD27
    for byte in range(4):
        recorder.write(2, node2 << 8 | byte, encode_trie_entry(trie_leaf(good_row, 1)) ^ 1 << (8 * byte + 4 + byte))
    recorder.node(2, node2 << 8 | 4, node3)
    recorder.leaf(2, node2 << 8 | 5, good_row, 1)
    recorder.leaf(2, node2 << 8 | 6, 0, 9)
    recorder.leaf(2, node2 << 8 | 7, good_row, 0)
    recorder.leaf(2, node2 << 8 | 8, good_row, 1, extra=0x7FFF << 13)
    recorder.write(2, node2 << 8 | 9, encode_trie_entry(trie_node(node3)) ^ 0x80)

    # level 1
    recorder.node(1, 0xD20, node2)
    for byte in range(4):
        recorder.write(1, 0xD21 + byte, encode_trie_entry(trie_leaf(good_row, 1)) ^ 1 << (8 * byte + 6 - byte))
    recorder.leaf(1, 0xD25, good_row, 1)
    recorder.node(1, 0xD26, 0x30 | node2)
    recorder.node(1, 0xD27, node2, extra=0x7FFF << 13)
    recorder.leaf(1, 0xD28, 255, 1)
    recorder.leaf(1, 0xD29, 255, 2)

    for level1 in range(0xD21, 0xD2A):
        recorder.key(Key(dst_addr=dst(level1, 0x5A, 0x15, 0x2A)))
    for level2 in range(10):
        recorder.key(Key(dst_addr=dst(0xD20, level2, 0x04, 0x06)))
    recorder.key(Key(dst_addr=dst(0xD26, 5)))
    recorder.key(Key(dst_addr=dst(0xD27, 5)))
    for level3 in range(8):
        recorder.key(Key(dst_addr=dst(0xD20, 4, level3, 6), protocol=250))
    for level4 in range(8):
        recorder.key(Key(dst_addr=dst(0xD20, 4, 4, level4)))


FIELD_CASES = [
    (dict(src_addr=0xC0A80101, src_addr_len=40), [dict(src_addr=0xC0A80101), dict(src_addr=0xC0A80100)]),
    (dict(src_addr=0xFFFFFFFF, src_addr_len=0), [dict(src_addr=0x01020304)]),
    (dict(src_addr=0x0AFFFFFF, src_addr_len=8), [dict(src_addr=0x0A000000), dict(src_addr=0x0B000000)]),
    (dict(src_port=80, src_port_len=20), [dict(src_port=80), dict(src_port=81)]),
    (dict(src_port=0x1230, src_port_len=12), [dict(src_port=0x123F), dict(src_port=0x1240)]),
    (dict(dst_port=443, dst_port_len=16), [dict(dst_port=443), dict(dst_port=442)]),
    (dict(dst_port=0xFC00, dst_port_len=6), [dict(dst_port=0xFFFF), dict(dst_port=0xF800)]),
    (dict(protocol_any=0, protocol=6), [dict(protocol=6), dict(protocol=7)]),
    (dict(protocol_any=1, protocol=6), [dict(protocol=17)]),
    (dict(dscp_any=0, dscp=46), [dict(dscp=46), dict(dscp=47), dict(dscp=46, unused=3)]),
    (dict(dscp_any=1, dscp=46), [dict(dscp=0)]),
    (dict(valid=0), [dict()]),
]


def field_cases(recorder):
    for number, (fields, keys) in enumerate(FIELD_CASES):
        row = 214 + number
        lane = number * 5 % model.LANES
        recorder.entry(row, lane, any_entry(0x600 + number, **fields))
        recorder.leaf(1, 0xD30 + number, row, 1)
        for change in keys:
            recorder.key(Key(**{**Key(dst_addr=dst(0xD30 + number), protocol=1, dscp=1).__dict__, **change}))


def command_cases(recorder):
    values = [encode_trie_entry(trie_leaf(230, 1) | lane << 13) for lane in range(4)]

    # neighbours in a macro word keep their values
    for offset in (1, 0, 3, 2):
        recorder.write(1, 0xD40 + offset, values[offset])
    for offset in range(4):
        recorder.read(1, 0xD40 + offset)
    recorder.write(1, 0xD42, encode_trie_entry(trie_leaf(231, 1)))
    for offset in range(4):
        recorder.read(1, 0xD40 + offset)
    recorder.write(4, 62 << 6 | 63, encode_trie_entry(trie_leaf(1, 1)))
    recorder.write(4, 62 << 6 | 62, encode_trie_entry(trie_leaf(2, 2)))
    recorder.read(4, 62 << 6 | 63)
    recorder.read(4, 62 << 6 | 62)

    for lane in (1, 0, 3, 2, 47, 46):
        recorder.entry(230, lane, BucketEntry(valid=1, protocol=lane, dscp_any=1, classifier_id=0x700 + lane))
    recorder.entry(231, 0, any_entry(0x731))
    for lane in (0, 1, 2, 3, 46, 47):
        recorder.read(0, 230 << 6 | lane)
    for protocol in (0, 1, 2, 3, 46, 47, 5):
        recorder.key(Key(dst_addr=dst(0xD40), protocol=protocol))
    recorder.key(Key(dst_addr=dst(0xD42)))

    # rewrite and delete
    recorder.entry(230, 0, BucketEntry(valid=1, protocol=0, dscp_any=1, classifier_id=0x7A0))
    recorder.entry(230, 3, 0)
    recorder.read(0, 230 << 6 | 1)
    recorder.read(0, 230 << 6 | 2)
    for protocol in (0, 1, 3):
        recorder.key(Key(dst_addr=dst(0xD40), protocol=protocol))

    # a leaf rewritten to a smaller bucket elsewhere
    recorder.entry(232, 0, any_entry(0x732))
    recorder.entry(233, 0, BucketEntry(valid=1, protocol=6, dscp_any=1, classifier_id=0x733))
    recorder.leaf(1, 0xD44, 232, 2)
    recorder.key(Key(dst_addr=dst(0xD44)))
    recorder.leaf(1, 0xD44, 233, 1)
    recorder.read(1, 0xD44)
    recorder.key(Key(dst_addr=dst(0xD44)))
    recorder.key(Key(dst_addr=dst(0xD44), protocol=6))

    # parity is neither checked nor computed by a write
    recorder.write(3, 0xFFF, 0xFFFFFFFE)
    recorder.read(3, 0xFFF)
    recorder.entry(255, 0, (1 << 128) - 1)
    recorder.read(0, 255 << 6 | 0)

    # refused commands, each followed by a read that shows nothing changed
    recorder.read(model.TABLE_COUNTERS, 0)
    for table, index, write in [(6, 0, False), (7, 0xD40, True), (5, 0, True), (1, 0x1D40, True), (1, 0x1D40, False),
                                (3, 0x2FFF, True), (2, 0x3000, False), (0, 230 << 6 | 48, True),
                                (0, 230 << 6 | 63, False), (0, 255 << 6 | 48, True)]:
        recorder.command(table, index, write, (1 << 128) - 1)
    recorder.read(1, 0xD40)
    recorder.read(3, 0xFFF)
    recorder.read(0, 230 << 6 | 47)
    recorder.read(model.TABLE_COUNTERS, 0x3FFF)


def lookup_cases(seed=SEED):
    generator = random.Random(seed)
    recorder = Recorder()
    rules = lookup_rules(generator)
    image = model.build_tables(rules)
    if image.rows_used > BUILDER_ROWS or any(used > limit for used, limit in zip(image.nodes_used, BUILDER_NODES)):
        raise ValueError("rules reach into the rows or nodes of the directed cases")
    for table, index, entry in image.writes():
        recorder.write(table, index, entry)

    for _ in range(160):
        recorder.key(key_near(generator, generator.choice(rules)))
    for _ in range(16):
        recorder.key(Key.unpack(generator.getrandbits(128)))
    recorder.read(model.TABLE_COUNTERS, 0)

    priority_cases(recorder)
    bucket_parity_cases(recorder)
    recorder.read(model.TABLE_COUNTERS, 0)
    walk_cases(recorder)
    recorder.read(model.TABLE_COUNTERS, 0)
    field_cases(recorder)
    command_cases(recorder)

    for _ in range(40):
        recorder.key(key_near(generator, generator.choice(rules)))
    recorder.read(model.TABLE_COUNTERS, 0)

    # core reset clears the tables and the counters
    hit_key = Key(dst_addr=dst(0xD25))
    recorder.key(hit_key)
    recorder.core_reset()
    recorder.read(model.TABLE_COUNTERS, 0)
    recorder.key(hit_key)
    recorder.read(1, 0xD25)
    recorder.read(0, 212 << 6 | 0)
    recorder.read(0, 255 << 6 | 47)
    recorder.entry(5, 5, any_entry(0x805))
    recorder.leaf(1, 0xD25, 5, 1)
    recorder.key(hit_key)
    for _ in range(8):
        recorder.key(key_near(generator, generator.choice(rules)))
    return recorder


# stream case set

def stream_cases(seed=SEED):
    generator = random.Random(seed + 1000)
    recorder = Recorder()
    regions = generator.sample(range(0x1000), 16)
    rules = [random_rule(generator, 0x900 + number, region << 20, 12, port_ranges=PORT_RANGES[:5])
             for number, region in enumerate(regions)]
    image = model.build_tables(rules, pad_rows=4)
    for table, index, entry in image.writes():
        recorder.write(table, index, entry)
    for _ in range(400):
        recorder.key(key_near(generator, generator.choice(rules), keep_dst=True))
    recorder.read(model.TABLE_COUNTERS, 0)
    return recorder


CASE_SETS = {"lookup": lookup_cases, "stream": stream_cases}


def write_all(folder, seed=SEED):
    for name, build in CASE_SETS.items():
        build(seed).save(Path(folder) / name)


def differences(generated, committed):
    generated, committed = Path(generated), Path(committed)
    names = {path.relative_to(generated).as_posix() for path in generated.rglob("*.hex")}
    names |= {path.relative_to(committed).as_posix() for path in committed.rglob("*.hex")}
    return sorted(name for name in names
                  if not (generated / name).is_file() or not (committed / name).is_file()
                  or not filecmp.cmp(generated / name, committed / name, shallow=False))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent)
    parser.add_argument("--check", action="store_true", help="compare with the files in --out instead of writing")
    arguments = parser.parse_args()

    if not arguments.check:
        write_all(arguments.out, arguments.seed)
        return 0
    with tempfile.TemporaryDirectory() as scratch:
        write_all(scratch, arguments.seed)
        stale = differences(scratch, arguments.out)
    for name in stale:
        print(f"stale or missing: {name}")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
