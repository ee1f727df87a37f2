import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import classifier_model as model  # noqa: E402
import gen_cases  # noqa: E402
from classifier_model import (  # noqa: E402
    BucketEntry, Classifier, Key, Outcome, Result, Rule, encode_trie_entry, trie_leaf, trie_node)

ANY = BucketEntry(valid=1, protocol_any=1, dscp_any=1)
GOOD_ROW = 100


def set_leaf(classifier, level, index, first_row, row_count, extra=0):
    classifier.write_trie_entry(level, index, encode_trie_entry(trie_leaf(first_row, row_count) | extra))


def set_node(classifier, level, index, child, extra=0):
    classifier.write_trie_entry(level, index, encode_trie_entry(trie_node(child) | extra))


def set_entry(classifier, row, lane, entry):
    classifier.write_bucket_entry(row, lane, entry.encode())


def dst(level1, level2=0, level3=0, level4=0):
    return level1 << 20 | level2 << 12 | level3 << 6 | level4


def chain(classifier):
    """Level 1 entry 0x123 leads to level 2 node 5, its entry 0x44 to level 3 node 40 and its
    entry 9 to level 4 node 17. Every level has a leaf to a one-row bucket whose lane 0 hits."""
    set_entry(classifier, GOOD_ROW, 0, BucketEntry(valid=1, protocol_any=1, dscp_any=1, classifier_id=0x77))
    set_node(classifier, 1, 0x123, 5)
    set_node(classifier, 2, 5 << 8 | 0x44, 40)
    set_node(classifier, 3, 40 << 6 | 9, 17)
    set_leaf(classifier, 1, 0x124, GOOD_ROW, 1)
    set_leaf(classifier, 2, 5 << 8 | 0x45, GOOD_ROW, 1)
    set_leaf(classifier, 3, 40 << 6 | 10, GOOD_ROW, 1)
    set_leaf(classifier, 4, 17 << 6 | 11, GOOD_ROW, 1)


CHAIN_LEAVES = {
    1: dst(0x124),
    2: dst(0x123, 0x45),
    3: dst(0x123, 0x44, 10),
    4: dst(0x123, 0x44, 9, 11),
}
CHAIN_ENTRIES = {
    1: 0x124,
    2: 5 << 8 | 0x45,
    3: 40 << 6 | 10,
    4: 17 << 6 | 11,
}


# encoders

def test_trie_entry_round_trip_and_even_bytes():
    generator = random.Random(1)
    for _ in range(200):
        payload = generator.getrandbits(28)
        entry = encode_trie_entry(payload)
        assert model.trie_payload(entry) == payload
        for byte in range(4):
            assert bin(entry >> 8 * byte & 0xFF).count("1") % 2 == 0
    assert encode_trie_entry(0) == 0
    assert model.trie_parity_ok(0)


@pytest.mark.parametrize("bit", range(32))
def test_trie_parity_catches_every_bit(bit):
    entry = encode_trie_entry(trie_leaf(3, 2))
    assert model.trie_parity_ok(entry)
    assert not model.trie_parity_ok(entry ^ 1 << bit)


def test_trie_field_positions():
    assert trie_node(0x2A) == 0b1010101
    assert trie_leaf(0xFF, 8) == 0xFF << 1 | 8 << 9
    decoded = model.TrieFields.decode(encode_trie_entry(trie_leaf(0x81, 5)))
    assert (decoded.node, decoded.first_row, decoded.row_count) == (False, 0x81, 5)
    # payload bit 7 lands in entry bit 8 and payload bit 21 in entry bit 24
    assert encode_trie_entry(1 << 7) == 1 << 8 | 1 << 15
    assert encode_trie_entry(1 << 21) == 1 << 24 | 1 << 31


def test_bucket_field_positions():
    positions = {
        "classifier_id": 0, "dscp": 16, "dscp_any": 22, "protocol": 23, "protocol_any": 31,
        "dst_port": 32, "dst_port_len": 48, "src_port": 53, "src_port_len": 69, "src_addr": 74,
        "src_addr_len": 106, "valid": 112,
    }
    for name, lsb in positions.items():
        assert BucketEntry(**{name: 1}).payload() == 1 << lsb


def test_bucket_entry_round_trip():
    generator = random.Random(2)
    for _ in range(200):
        payload = generator.getrandbits(113)
        entry = model.encode_bucket_entry(payload)
        assert model.bucket_parity_ok(entry)
        assert BucketEntry.decode(entry).payload() == payload
    assert model.bucket_parity_ok(0)


@pytest.mark.parametrize("group", range(15))
def test_bucket_parity_groups(group):
    payload = (1 << 112) - 1 if group < 14 else 1 << 112
    parity = model.bucket_parity(payload)
    assert parity >> group & 1 == (0 if group < 14 else 1)
    entry = model.encode_bucket_entry(1 << 8 * group if group < 14 else 1 << 112)
    assert entry >> (113 + group) & 1 == 1
    assert bin(entry).count("1") == 2


@pytest.mark.parametrize("bit", range(128))
def test_bucket_parity_catches_every_bit(bit):
    entry = ANY.encode()
    assert not model.bucket_parity_ok(entry ^ 1 << bit)


def test_key_and_result_packing():
    key = Key(src_addr=0x0A000001, dst_addr=0xC0A80101, src_port=0x1234, dst_port=80, protocol=6,
              dscp=46, tag=0xBEEF, unused=3)
    packed = key.pack()
    assert packed >> 96 == 0x0A000001
    assert packed >> 64 & 0xFFFFFFFF == 0xC0A80101
    assert packed >> 18 & 0x3F == 46
    assert Key.unpack(packed) == key
    result = Result(0xABCD, True, True, 0x1234)
    assert result.pack() == 0xABCD << 18 | 3 << 16 | 0x1234
    assert Result.unpack(result.pack()) == result


# walk

def test_empty_tables_miss_without_parity_error():
    classifier = Classifier()
    looked_up = classifier.evaluate(Key(dst_addr=0xDEADBEEF, tag=7))
    assert looked_up.walk.outcome is Outcome.EMPTY
    assert looked_up.result == Result(0, False, False, 7)
    assert looked_up.slots == 1
    assert looked_up.latency == 17


@pytest.mark.parametrize("level", [1, 2, 3, 4])
def test_leaf_at_each_level(level):
    classifier = Classifier()
    chain(classifier)
    looked_up = classifier.evaluate(Key(dst_addr=CHAIN_LEAVES[level], tag=level))
    assert looked_up.walk == model.Walk(Outcome.BUCKET, level, GOOD_ROW, 1)
    assert looked_up.result == Result(0x77, True, False, level)


@pytest.mark.parametrize("level", [1, 2, 3, 4])
@pytest.mark.parametrize("byte", range(4))
def test_trie_parity_error_in_any_byte(level, byte):
    classifier = Classifier()
    chain(classifier)
    index = CHAIN_ENTRIES[level]
    classifier.write_trie_entry(level, index, classifier.trie_entry(level, index) ^ 1 << (8 * byte + 3))
    result = classifier.lookup(Key(dst_addr=CHAIN_LEAVES[level]))
    assert classifier.evaluate(Key(dst_addr=CHAIN_LEAVES[level])).walk.outcome is Outcome.PARITY_ERROR
    assert result == Result(0, False, True, 0)
    assert (classifier.parity_errors, classifier.malformed) == (1, 0)


def test_parity_error_in_a_node_stops_the_walk():
    classifier = Classifier()
    chain(classifier)
    classifier.write_trie_entry(2, 5 << 8 | 0x44, classifier.trie_entry(2, 5 << 8 | 0x44) ^ 0x80)
    walk = classifier.walk(CHAIN_LEAVES[4])
    assert (walk.outcome, walk.level) == (Outcome.PARITY_ERROR, 2)


def test_empty_leaf_ignores_first_row():
    classifier = Classifier()
    set_entry(classifier, 9, 0, ANY)
    set_leaf(classifier, 1, 0x010, 9, 0)
    looked_up = classifier.evaluate(Key(dst_addr=dst(0x010)))
    assert looked_up.walk.outcome is Outcome.EMPTY
    assert looked_up.result == Result()


@pytest.mark.parametrize("first_row, row_count, outcome", [
    (0, 8, Outcome.BUCKET),
    (0, 9, Outcome.MALFORMED),
    (0, 15, Outcome.MALFORMED),
    (248, 8, Outcome.BUCKET),
    (249, 8, Outcome.MALFORMED),
    (250, 7, Outcome.MALFORMED),
    (255, 1, Outcome.BUCKET),
    (255, 2, Outcome.MALFORMED),
])
def test_leaf_row_limits(first_row, row_count, outcome):
    classifier = Classifier()
    set_leaf(classifier, 1, 0x200, first_row, row_count)
    result = classifier.lookup(Key(dst_addr=dst(0x200)))
    assert classifier.walk(dst(0x200)).outcome is outcome
    malformed = outcome is Outcome.MALFORMED
    assert result == Result(0, False, malformed, 0)
    assert (classifier.parity_errors, classifier.malformed) == (int(malformed), int(malformed))


def test_last_row_of_the_store_is_read():
    classifier = Classifier()
    set_leaf(classifier, 1, 0x200, 248, 8)
    set_entry(classifier, 255, 47, BucketEntry(valid=1, protocol_any=1, dscp_any=1, classifier_id=0x5FF))
    assert classifier.lookup(Key(dst_addr=dst(0x200))) == Result(0x5FF, True, False, 0)


def test_node_at_level_four_is_malformed():
    classifier = Classifier()
    chain(classifier)
    set_node(classifier, 4, 17 << 6 | 12, 3)
    result = classifier.lookup(Key(dst_addr=dst(0x123, 0x44, 9, 12)))
    assert classifier.walk(dst(0x123, 0x44, 9, 12)) == model.Walk(Outcome.MALFORMED, 4)
    assert result == Result(0, False, True, 0)
    assert (classifier.parity_errors, classifier.malformed) == (1, 1)


def test_upper_child_bits_ignored_at_level_two():
    classifier = Classifier()
    chain(classifier)
    set_node(classifier, 1, 0x300, 0x30 | 5)
    assert classifier.lookup(Key(dst_addr=dst(0x300, 0x45))) == Result(0x77, True, False, 0)


def test_unused_payload_bits_ignored():
    classifier = Classifier()
    chain(classifier)
    set_leaf(classifier, 1, 0x301, GOOD_ROW, 1, extra=0x7FFF << 13)
    set_node(classifier, 1, 0x302, 5, extra=0x7FFF << 13)
    assert classifier.lookup(Key(dst_addr=dst(0x301))) == Result(0x77, True, False, 0)
    assert classifier.lookup(Key(dst_addr=dst(0x302, 0x45))) == Result(0x77, True, False, 0)


def test_trie_indexes():
    address = 0xABCDE123
    assert model.trie_index(1, address) == 0xABC
    assert model.trie_index(2, address, 0x3F) == 0xFDE
    assert model.trie_index(3, address, 0x21) == 0x21 << 6 | 0x04
    assert model.trie_index(4, address, 0x21) == 0x21 << 6 | 0x23


# field matching

KEY = Key(src_addr=0xC0A80101, dst_addr=dst(0x400), src_port=0x1234, dst_port=443, protocol=6, dscp=46)

FIELD_CASES = [
    ("src len 0 matches anything", dict(src_addr=0xFFFFFFFF, src_addr_len=0), {}, True),
    ("src len 8 compares the top byte", dict(src_addr=0xC0FFFFFF, src_addr_len=8), {}, True),
    ("src len 8 mismatch", dict(src_addr=0xC1000000, src_addr_len=8), {}, False),
    ("src len 32 exact", dict(src_addr=0xC0A80101, src_addr_len=32), {}, True),
    ("src len 32 last bit", dict(src_addr=0xC0A80100, src_addr_len=32), {}, False),
    ("src len above 32 acts as 32", dict(src_addr=0xC0A80101, src_addr_len=63), {}, True),
    ("src len above 32 last bit", dict(src_addr=0xC0A80100, src_addr_len=40), {}, False),
    ("src port len 12", dict(src_port=0x123F, src_port_len=12), {}, True),
    ("src port len 12 mismatch", dict(src_port=0x1240, src_port_len=12), {}, False),
    ("src port len above 16 acts as 16", dict(src_port=0x1234, src_port_len=31), {}, True),
    ("src port len above 16 last bit", dict(src_port=0x1235, src_port_len=17), {}, False),
    ("dst port len 16", dict(dst_port=443, dst_port_len=16), {}, True),
    ("dst port len 16 mismatch", dict(dst_port=444, dst_port_len=16), {}, False),
    ("dst port len 0", dict(dst_port=0xFFFF, dst_port_len=0), {}, True),
    ("dst port len above 16 acts as 16", dict(dst_port=443, dst_port_len=20), {}, True),
    ("protocol exact", dict(protocol_any=0, protocol=6), {}, True),
    ("protocol mismatch", dict(protocol_any=0, protocol=17), {}, False),
    ("protocol wildcard", dict(protocol_any=1, protocol=17), {}, True),
    ("dscp exact", dict(dscp_any=0, dscp=46), {}, True),
    ("dscp mismatch", dict(dscp_any=0, dscp=45), {}, False),
    ("dscp wildcard", dict(dscp_any=1, dscp=0), {}, True),
    ("invalid entry", dict(valid=0), {}, False),
    ("unused key bits ignored", {}, dict(unused=3), True),
    ("tag ignored", {}, dict(tag=0xFFFF), True),
]


@pytest.mark.parametrize("fields, key_change, hit", [case[1:] for case in FIELD_CASES],
                         ids=[case[0] for case in FIELD_CASES])
def test_field_match(fields, key_change, hit):
    classifier = Classifier()
    entry = BucketEntry(**{**ANY.__dict__, "classifier_id": 0x42, **fields})
    set_entry(classifier, 7, 3, entry)
    set_leaf(classifier, 1, 0x400, 7, 1)
    key = Key(**{**KEY.__dict__, **key_change})
    assert classifier.lookup(key) == Result(0x42 if hit else 0, hit, False, key.tag)


def test_all_zero_entry_never_hits():
    classifier = Classifier()
    set_leaf(classifier, 1, 0x400, 7, 1)
    looked_up = classifier.evaluate(KEY)
    assert looked_up.walk.outcome is Outcome.BUCKET
    assert looked_up.result == Result()


# priority

def check_priority(classifier_class):
    classifier = classifier_class()
    set_leaf(classifier, 1, 0x500, 20, 3)
    set_entry(classifier, 20, 9, BucketEntry(valid=1, protocol=6, dscp_any=1, classifier_id=0x109))
    set_entry(classifier, 20, 5, BucketEntry(valid=1, protocol=6, dscp_any=1, classifier_id=0x105))
    set_entry(classifier, 20, 47, BucketEntry(valid=1, protocol=17, dscp_any=1, classifier_id=0x12F))
    set_entry(classifier, 21, 0, BucketEntry(valid=1, protocol_any=1, dscp=10, classifier_id=0x200))
    set_entry(classifier, 21, 1, BucketEntry(valid=1, protocol=17, dscp_any=1, classifier_id=0x201))
    set_entry(classifier, 22, 30, BucketEntry(valid=1, protocol=1, dscp_any=1, classifier_id=0x31E))
    set_entry(classifier, 22, 31, BucketEntry(valid=1, protocol=1, dscp_any=1, classifier_id=0x31F))

    def hit(protocol, dscp=0):
        result = classifier.lookup(Key(dst_addr=dst(0x500), protocol=protocol, dscp=dscp))
        return result.classifier_id if result.hit else None

    assert hit(6) == 0x105, "lower lane wins in a row"
    assert hit(17, 10) == 0x12F, "lowest row with a hit wins, lane 47 before lane 0 of the next row"
    assert hit(17) == 0x12F
    assert hit(99, 10) == 0x200, "later row wins when earlier rows miss"
    assert hit(1) == 0x31E, "last row, lower lane of a macro word"
    assert hit(99, 11) is None


def test_lane_and_row_priority():
    check_priority(Classifier)


def test_priority_check_catches_a_wrong_model(monkeypatch):
    def last_hit_in_first_row(row_hits):
        for position, hits in enumerate(row_hits):
            lanes = [lane for lane, hit in enumerate(hits) if hit]
            if lanes:
                return position, lanes[-1]
        return None

    monkeypatch.setattr(model, "select_winner", last_hit_in_first_row)
    with pytest.raises(AssertionError, match="lower lane wins"):
        check_priority(Classifier)


def test_every_row_is_read_after_a_hit():
    classifier = Classifier()
    set_leaf(classifier, 1, 0x501, 30, 3)
    set_entry(classifier, 30, 0, BucketEntry(valid=1, protocol_any=1, dscp_any=1, classifier_id=0x300))
    invalid_with_error = BucketEntry(classifier_id=0x3EE).encode() ^ 1 << 120
    classifier.write_bucket_entry(32, 20, invalid_with_error)
    looked_up = classifier.evaluate(Key(dst_addr=dst(0x501)))
    assert looked_up.winner == (30, 0)
    assert looked_up.parity_lanes == ((32, 20),)
    assert looked_up.result == Result(0x300, True, True, 0)
    assert looked_up.slots == 3
    assert looked_up.latency == 19


@pytest.mark.parametrize("bit", [0, 15, 40, 112, 113, 120, 127])
def test_entry_with_parity_error_never_hits(bit):
    classifier = Classifier()
    set_leaf(classifier, 1, 0x502, 40, 1)
    classifier.write_bucket_entry(40, 0, BucketEntry(
        valid=1, protocol_any=1, dscp_any=1, classifier_id=0x1).encode() ^ 1 << bit)
    set_entry(classifier, 40, 1, BucketEntry(valid=1, protocol_any=1, dscp_any=1, classifier_id=0x2))
    result = classifier.lookup(Key(dst_addr=dst(0x502)))
    assert result == Result(0x2, True, True, 0)
    assert classifier.parity_errors == 1


def test_parity_error_outside_the_bucket_is_not_seen():
    classifier = Classifier()
    set_leaf(classifier, 1, 0x503, 50, 1)
    set_entry(classifier, 50, 0, ANY)
    classifier.write_bucket_entry(51, 0, 1 << 127)
    assert classifier.lookup(Key(dst_addr=dst(0x503))) == Result(0, True, False, 0)


# table commands

def test_trie_write_keeps_the_other_entries_of_the_word():
    classifier = Classifier()
    values = [encode_trie_entry(trie_leaf(row, 1)) for row in (11, 22, 33, 44)]
    for offset in (1, 0, 3, 2):
        assert not classifier.command(3, 0x840 + offset, True, values[offset]).refused
    for offset in range(4):
        assert classifier.command(3, 0x840 + offset, False).read_data == values[offset]
    assert classifier.trie_words[2][0x840 // 4] == sum(value << 32 * slot for slot, value in enumerate(values))
    classifier.command(3, 0x842, True, 0)
    assert [classifier.command(3, 0x840 + offset, False).read_data for offset in range(4)] == \
        [values[0], values[1], 0, values[3]]


def test_bucket_write_keeps_the_other_lane_of_the_word():
    classifier = Classifier()
    low = BucketEntry(valid=1, classifier_id=0x10).encode()
    high = BucketEntry(valid=1, classifier_id=0x11).encode()
    classifier.command(0, 60 << 6 | 7, True, high)
    classifier.command(0, 60 << 6 | 6, True, low)
    assert classifier.bucket_words[60][3] == high << 128 | low
    assert classifier.command(0, 60 << 6 | 7, False).read_data == high
    classifier.command(0, 60 << 6 | 6, True, 0)
    assert classifier.command(0, 60 << 6 | 7, False).read_data == high
    assert classifier.command(0, 60 << 6 | 6, False).read_data == 0


def test_rewrite_replaces_a_leaf():
    classifier = Classifier()
    set_entry(classifier, 0x10, 0, BucketEntry(valid=1, protocol_any=1, dscp_any=1, classifier_id=0xA))
    set_entry(classifier, 0x21, 0, BucketEntry(valid=1, protocol=6, dscp_any=1, classifier_id=0xB))
    classifier.command(1, 0x600, True, encode_trie_entry(trie_leaf(0x10, 2)))
    assert classifier.lookup(Key(dst_addr=dst(0x600))).classifier_id == 0xA
    classifier.command(1, 0x600, True, encode_trie_entry(trie_leaf(0x21, 1)))
    assert classifier.command(1, 0x600, False).read_data == encode_trie_entry(trie_leaf(0x21, 1))
    assert classifier.lookup(Key(dst_addr=dst(0x600))) == Result(0, False, False, 0)
    assert classifier.lookup(Key(dst_addr=dst(0x600), protocol=6)).classifier_id == 0xB


def test_commands_carry_unchecked_parity():
    classifier = Classifier()
    bad = encode_trie_entry(trie_leaf(1, 1)) ^ 0x80
    assert not classifier.command(2, 0x10, True, bad).refused
    assert classifier.command(2, 0x10, False).read_data == bad


@pytest.mark.parametrize("table, write, slots", [
    (0, False, 8), (0, True, 2), (1, False, 1), (1, True, 2), (4, False, 1), (4, True, 2), (5, False, 0),
])
def test_command_slots(table, write, slots):
    classifier = Classifier()
    outcome = classifier.command(table, 0, write, 0)
    assert not outcome.refused
    assert outcome.slots == slots == model.command_slots(table, write)
    assert model.command_spacing_cycles(slots) == 192 * slots


def test_counter_read():
    classifier = Classifier()
    set_leaf(classifier, 1, 0x700, 0, 9)
    classifier.write_trie_entry(1, 0x701, 1)
    for _ in range(3):
        classifier.lookup(Key(dst_addr=dst(0x700)))
    for _ in range(2):
        classifier.lookup(Key(dst_addr=dst(0x701)))
    classifier.lookup(Key(dst_addr=dst(0x702)))
    outcome = classifier.command(5, 0x1234, False)
    assert outcome == model.CommandOutcome(False, 3 << 16 | 5, 0)


def test_counters_saturate():
    classifier = Classifier()
    set_leaf(classifier, 1, 0x700, 0, 9)
    classifier.write_trie_entry(1, 0x701, 1)
    for _ in range(65534):
        classifier.lookup(Key(dst_addr=dst(0x700)))
    assert (classifier.parity_errors, classifier.malformed) == (65534, 65534)
    for _ in range(5):
        classifier.lookup(Key(dst_addr=dst(0x701)))
        classifier.lookup(Key(dst_addr=dst(0x700)))
    assert classifier.command(5, 0, False).read_data == 0xFFFF << 16 | 0xFFFF


REFUSED = [
    ("table 6 read", 6, 0, False),
    ("table 7 write", 7, 0, True),
    ("table 5 write", 5, 0, True),
    ("trie index bit 12 read", 1, 0x1000, False),
    ("trie index bit 12 write", 2, 0x1ABC, True),
    ("trie index bit 13 write", 4, 0x2000, True),
    ("trie index bit 13 read", 3, 0x3FFF, False),
    ("bucket lane 48 read", 0, 5 << 6 | 48, False),
    ("bucket lane 48 write", 0, 5 << 6 | 48, True),
    ("bucket lane 63 write", 0, 255 << 6 | 63, True),
]


@pytest.mark.parametrize("table, index, write", [case[1:] for case in REFUSED], ids=[case[0] for case in REFUSED])
def test_refused_commands_change_nothing(table, index, write):
    classifier = Classifier()
    set_leaf(classifier, 1, 0x700, 0, 9)
    classifier.lookup(Key(dst_addr=dst(0x700)))
    trie_before = [list(level) for level in classifier.trie_words]
    bucket_before = [list(row) for row in classifier.bucket_words]
    outcome = classifier.command(table, index, write, (1 << 128) - 1)
    assert outcome == model.CommandOutcome(refused=True, read_data=None, slots=0)
    assert classifier.trie_words == trie_before
    assert classifier.bucket_words == bucket_before
    assert (classifier.parity_errors, classifier.malformed) == (1, 1)


def test_bucket_lane_limit_follows_lanes():
    classifier = Classifier(lanes=24)
    assert classifier.command(0, 23, False).refused is False
    assert classifier.command(0, 24, False).refused is True


def test_core_reset_refuses_then_clears():
    classifier = Classifier()
    chain(classifier)
    classifier.write_trie_entry(1, 0x5, 1)
    set_leaf(classifier, 1, 0x6, 0, 9)
    classifier.lookup(Key(dst_addr=dst(0x5)))
    classifier.lookup(Key(dst_addr=dst(0x6)))
    assert classifier.command(5, 0, False).read_data == 1 << 16 | 2

    classifier.assert_core_reset()
    assert classifier.command(1, 0x124, False).refused
    assert classifier.command(5, 0, False).refused
    with pytest.raises(RuntimeError):
        classifier.lookup(Key())

    classifier.release_core_reset()
    assert classifier.command(5, 0, False).read_data == 0
    assert classifier.command(1, 0x124, False).read_data == 0
    assert all(word == 0 for level in classifier.trie_words for word in level)
    assert all(word == 0 for row in classifier.bucket_words for word in row)
    assert classifier.lookup(Key(dst_addr=CHAIN_LEAVES[1])) == Result()


# register port

def test_register_port_write_and_read():
    classifier = Classifier()
    port = model.ApbPort(classifier)
    assert port.read(0x020) == (None, False)
    entry = BucketEntry(valid=1, src_addr=0x0A000000, src_addr_len=8, classifier_id=0x99).encode()
    for slot in range(4):
        assert port.write(0x000 + 4 * slot, entry >> 32 * slot & 0xFFFFFFFF) is False
    assert port.write(0x010, 0xFFF8_0000 | 3 << 16 | 9 << 6 | 2) is False
    assert port.read(0x010) == (3 << 16 | 9 << 6 | 2, False)
    assert port.write(0x010, 0 << 16 | 9 << 6 | 2) is False
    assert port.write(0x014, 1) is False
    assert classifier.bucket_entry(9, 2) == entry
    assert port.read(0x020) == (None, False)
    assert port.write(0x014, 0xFFFFFFFE) is False
    assert [port.read(address)[0] for address in (0x020, 0x024, 0x028, 0x02C)] == \
        [entry >> 32 * slot & 0xFFFFFFFF for slot in range(4)]
    assert port.read(0x014) == (0, False)
    assert port.read(0x018) == (0, False)


def test_register_port_trie_write_uses_entry0_alone():
    classifier = Classifier()
    port = model.ApbPort(classifier)
    port.write(0x000, 0x1234_5600)
    port.write(0x010, 4 << 16 | 0xFFF)
    port.write(0x014, 1)
    assert classifier.trie_entry(4, 0xFFF) == 0x1234_5600
    port.write(0x014, 0)
    assert [port.read(address)[0] for address in (0x020, 0x024, 0x028, 0x02C)] == [0x1234_5600, 0, 0, 0]


def test_register_port_strobes_and_errors():
    classifier = Classifier()
    port = model.ApbPort(classifier)
    port.write(0x004, 0x11223344)
    port.write(0x004, 0xAABBCCDD, strobe=0b0101)
    assert port.read(0x004) == (0x11BB33DD, False)
    port.write(0x007, 0x55667788, strobe=0b1000)
    assert port.read(0x005) == (0x55BB33DD, False)
    port.write(0x008, 0x1, strobe=0b0001)
    assert port.read(0x008) == (None, False)
    for address in (0x018, 0x01C, 0x020, 0x02C, 0x030, 0xFFC):
        assert port.write(address, 0xFFFFFFFF) is True
    for address in (0x01C, 0x030, 0x100, 0xFFC):
        assert port.read(address) == (0, True)
    assert port.read(0x020) == (None, False)


def test_register_port_refusal_keeps_read_data():
    classifier = Classifier()
    port = model.ApbPort(classifier)
    classifier.write_trie_entry(1, 0x10, 0xCAFE)
    port.write(0x010, 1 << 16 | 0x10)
    assert port.write(0x014, 0) is False
    assert port.write(0x010, 6 << 16 | 0x10) is False
    assert port.write(0x014, 0) is True
    assert port.read(0x020) == (0xCAFE, False)
    classifier.assert_core_reset()
    assert port.read(0x018) == (1, False)
    port.write(0x010, 5 << 16)
    assert port.write(0x014, 0) is True
    assert port.read(0x020) == (0xCAFE, False)


# slots, latency and rates

def test_rates_and_latency():
    assert round(model.keys_per_second(4) / 1e6, 1) == 362.3
    assert round(model.keys_per_second(4, with_commands=True) / 1e6, 1) == 360.4
    assert model.keys_per_second(4, with_commands=True) >= 360e6
    assert model.keys_per_second(1) == pytest.approx(1e12 / 690)
    assert model.keys_per_second(0) == model.keys_per_second(1)
    for rows in range(1, 9):
        assert model.latency_cycles(rows) == 16 + rows
        assert model.latency_cycles(rows) <= model.latency_bound_cycles(rows) == 17 + rows
    assert model.latency_cycles(0) == 17
    assert model.key_slots(0) == 1


# tables from rules

def test_port_ranges_cover_exactly():
    generator = random.Random(3)
    ranges = [(0, 0xFFFF), (0, 0), (0xFFFF, 0xFFFF), (1024, 0xFFFF), (1, 0xFFFE), (5000, 5010)]
    ranges += [tuple(sorted(generator.randrange(1 << 16) for _ in range(2))) for _ in range(20)]
    for low, high in ranges:
        prefixes = model.port_range_prefixes(low, high)
        covered = set()
        for prefix, length in prefixes:
            size = 1 << (16 - length)
            assert prefix % size == 0
            block = set(range(prefix, prefix + size))
            assert not covered & block
            covered |= block
        assert covered == set(range(low, high + 1))
    assert len(model.port_range_prefixes(1, 0xFFFE)) == 30


def test_built_tables_agree_with_the_rule_list():
    generator = random.Random(4)
    rules = gen_cases.random_rules(generator, 30)
    image = model.build_tables(rules)
    classifier = Classifier()
    image.load(classifier)
    keys = [gen_cases.key_near(generator, generator.choice(rules)) for _ in range(400)]
    keys += [Key(dst_addr=generator.getrandbits(32), tag=1) for _ in range(50)]
    hits = 0
    for key in keys:
        rule = model.first_matching_rule(rules, key)
        result = classifier.lookup(key)
        expected = Result(rule.classifier_id, True, False, key.tag) if rule else Result(0, False, False, key.tag)
        assert result == expected, key
        hits += result.hit
    assert hits > 200
    assert classifier.parity_errors == 0


def test_built_tables_share_buckets_and_pad_rows():
    rules = [Rule(1, dst_addr=0x0A000000, dst_len=8), Rule(2, dst_addr=0x0B100000, dst_len=12)]
    image = model.build_tables(rules, pad_rows=4)
    leaves = {entry for entry in image.trie[0] if entry}
    assert len(leaves) == 2
    assert image.rows_used == 8
    assert sum(1 for entry in image.trie[0] if entry) == 16 + 1
    writes = image.writes()
    assert [table for table, _, _ in writes] == [0, 0] + [1] * 17


def test_multi_row_bucket_keeps_rule_order():
    wide = (1024, 0xFFFF)
    rules = [Rule(1, dst_addr=0x0C000000, dst_len=12, src_ports=wide, dst_ports=wide, protocol=6),
             Rule(2, dst_addr=0x0C000000, dst_len=12, src_ports=wide, dst_ports=wide)]
    image = model.build_tables(rules)
    assert model.TrieFields.decode(image.trie[0][0x0C0]).row_count == 2
    classifier = Classifier()
    image.load(classifier)
    key = Key(dst_addr=0x0C000001, src_port=0x8000, dst_port=0x8000, protocol=6)
    looked_up = classifier.evaluate(key)
    assert looked_up.result.classifier_id == 1
    assert looked_up.winner == (0, 35)
    assert classifier.evaluate(Key(**{**key.__dict__, "protocol": 17})).winner == (1, 36 + 35 - 48)


def test_builder_limits():
    wide = (1, 0xFFFE)
    with pytest.raises(ValueError, match="rows"):
        model.build_tables([Rule(1, dst_addr=0, dst_len=12, src_ports=wide, dst_ports=wide)])
    with pytest.raises(ValueError, match="level 2"):
        model.build_tables([Rule(number, dst_addr=number << 20, dst_len=20) for number in range(17)])
    with pytest.raises(ValueError, match="full"):
        model.build_tables([Rule(number, dst_addr=number << 20, dst_len=12) for number in range(65)], pad_rows=4)


# committed cases

def test_committed_cases_match_the_generator(tmp_path):
    gen_cases.write_all(tmp_path)
    assert gen_cases.differences(tmp_path, ROOT / "tests" / "cases") == []


def test_case_comparison_sees_a_changed_file(tmp_path):
    gen_cases.write_all(tmp_path)
    results = next(tmp_path.rglob("results.hex"))
    lines = results.read_text().splitlines()
    lines[0] = f"{int(lines[0], 16) ^ 1 << 17:09x}"
    results.write_text("\n".join(lines) + "\n")
    assert gen_cases.differences(tmp_path, ROOT / "tests" / "cases") == [results.relative_to(tmp_path).as_posix()]
