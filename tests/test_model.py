"""firefinch-dfa reference model tests"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import pytest

from firefinch_model import (
    CTRL, DECERR, MALFORMED, MATCHES, OKAY, OVERSIZE, PACKETS, SLVERR, STAGE_WORD, STASH_WORD,
    M0_WORD, M1_WORD, ROOT_WORD, START_STATE_BASE, Beat, FirefinchModel, beats_of_packet, bucket_word,
    make_entry, make_key, make_record, record_fields, table_address,
)
from table_loader import aho_corasick, load_dfa, pattern_dfa

IDENTITY0 = [1 << bit for bit in range(9)]
HIGH1 = [1 << (bit + 11) for bit in range(8)]


def loaded(masks0=IDENTITY0, masks1=HIGH1):
    model = FirefinchModel()
    for row, mask in enumerate(masks0):
        assert model.write(table_address(M0_WORD + row), mask) == OKAY
    for row, mask in enumerate(masks1):
        assert model.write(table_address(M1_WORD + row), mask) == OKAY
    return model


def put_bucket(model, way, bank, row, entries):
    for slot, entry in enumerate(entries):
        assert model.write(table_address(STAGE_WORD + slot), entry) == OKAY
    assert model.write(table_address(bucket_word(way, bank, row)), 0xDEADBEEF) == OKAY


# hashes
def test_hash_of_known_key():
    # key 0x2A541 is state 0x2A5, byte 0x41
    key = make_key(0x2A5, 0x41)
    assert key == 0x2A541
    model = loaded()
    assert model.hash0(key) == 0x141
    assert model.hash1(key) == 0x54
    assert model.buckets_of(key) == ((0, 1, 0x41), (1, 1, 0x54))

    # M0[0] over all bits but bit 0 sees six ones, so bit 0 drops to 0
    model = loaded([0x7FFFE] + IDENTITY0[1:])
    assert model.hash0(key) == 0x140


def test_mask_rows_beyond_hash_width():
    model = loaded()
    assert model.write(table_address(M0_WORD + 12), 0x7FFFF) == OKAY
    assert model.read(table_address(M0_WORD + 12)) == (OKAY, 0)
    assert model.read(table_address(M1_WORD + 8)) == (OKAY, 0)
    assert model.read(table_address(M0_WORD + 3)) == (OKAY, 0x8)
    assert model.write(table_address(M0_WORD + 3), 0xFFFFFFFF) == OKAY
    assert model.read(table_address(M0_WORD + 3)) == (OKAY, 0x7FFFF)


# lookup priority
def test_lookup_priority_with_conflicting_duplicates():
    model = loaded()
    state, byte = 0x2A5, 0x41
    bank, row0, row1 = 1, 0x41, 0x54

    # root only
    assert model.write(table_address(ROOT_WORD + byte), make_entry(0, 0, 7, 1, 0)) == OKAY
    assert model.lookup(state, byte) == (7, 1, "root")

    # stash: lowest index wins
    assert model.write(table_address(STASH_WORD + 6), make_entry(state, byte, 30, 0)) == OKAY
    assert model.write(table_address(STASH_WORD + 2), make_entry(state, byte, 20, 1)) == OKAY
    assert model.lookup(state, byte) == (20, 1, "stash")

    # way 1 beats the stash, lower slot first, invalid entries ignored
    put_bucket(model, 1, bank, row1, [make_entry(state, byte, 40, 0, 0), make_entry(state, byte, 41, 0),
                                      make_entry(state, byte, 42, 1), 0])
    assert model.lookup(state, byte) == (41, 0, "way1")

    # way 0 beats way 1
    put_bucket(model, 0, bank, row0, [0, 0, make_entry(state, byte, 51, 1), make_entry(state, byte, 50, 0)])
    assert model.lookup(state, byte) == (51, 1, "way0")

    # a tag of another state in the same bucket does not hit
    assert model.lookup(state ^ 0x100, byte)[2] != "way0"

    # clearing way 0 falls back to way 1
    put_bucket(model, 0, bank, row0, [0, 0, 0, 0])
    assert model.lookup(state, byte) == (41, 0, "way1")


def test_bucket_read_loads_staging():
    model = loaded()
    put_bucket(model, 1, 0, 9, [11, 12, 13, 14])
    put_bucket(model, 0, 0, 0, [0, 0, 0, 0])
    assert model.read(table_address(bucket_word(1, 0, 9))) == (OKAY, 11)
    assert [model.read(table_address(STAGE_WORD + slot))[1] for slot in range(4)] == [11, 12, 13, 14]


# register map
def test_register_responses():
    model = FirefinchModel()
    assert model.write(0x000C, 1) == DECERR
    assert model.read(0x3FFC) == (DECERR, 0)
    assert model.write(table_address(0x404), 1) == DECERR
    assert model.write(table_address(0x600), 1) == DECERR
    assert model.write(START_STATE_BASE + 8, 0x1234, strobe=0x3) == SLVERR
    assert model.read(START_STATE_BASE + 8) == (OKAY, 0)
    assert model.write(START_STATE_BASE + 8, 0xFFFF) == OKAY
    assert model.read(START_STATE_BASE + 8) == (OKAY, 0x7FF)
    assert model.write(PACKETS, 5) == SLVERR

    # masks only while disabled
    assert model.write(CTRL, 1) == OKAY
    assert model.write(table_address(M0_WORD), 5) == SLVERR
    assert model.read(table_address(M0_WORD)) == (OKAY, 0)
    assert model.write(CTRL, 0) == OKAY
    assert model.write(table_address(M0_WORD), 5) == OKAY

    # core reset: every access fails, configuration survives
    model.set_core_reset(True)
    assert model.write(START_STATE_BASE, 3) == SLVERR
    assert model.read(table_address(M0_WORD)) == (SLVERR, 0)
    model.set_core_reset(False)
    assert model.read(START_STATE_BASE + 8) == (OKAY, 0x7FF)
    assert model.read(table_address(M0_WORD)) == (OKAY, 5)


def test_unaligned_address_decerr():
    model = FirefinchModel()
    assert model.write(START_STATE_BASE + 12, 0x155) == OKAY
    assert model.write(table_address(STAGE_WORD + 1), 0x1234) == OKAY

    # set bit 1 or bit 0, in registers and in table space
    assert model.read(0x0043) == (DECERR, 0)
    assert model.write(0x0001, 1) == DECERR
    assert model.write(START_STATE_BASE + 14, 0x2AA) == DECERR
    assert model.write(table_address(STAGE_WORD + 1) + 1, 0x5678) == DECERR
    assert model.read(table_address(ROOT_WORD + 7) + 3) == (DECERR, 0)

    # check that none of them took effect
    assert model.read(CTRL) == (OKAY, 0)
    assert model.read(START_STATE_BASE + 12) == (OKAY, 0x155)
    assert model.read(table_address(STAGE_WORD + 1)) == (OKAY, 0x1234)


# packet walk
def ushers_model():
    dfa = aho_corasick([b"he", b"she", b"hers"])
    model = FirefinchModel()
    for address, data in load_dfa(dfa, 3).writes():
        assert model.write(address, data) == OKAY
    return model


def test_packet_walk_known_matches():
    # states: 1 h, 2 he, 3 s, 4 sh, 5 she, 6 her, 7 hers
    model = ushers_model()
    records = model.send_beats(beats_of_packet(5, 2, True, b"ushers"))
    assert records == [make_record(5, 2, 5, 3, 0), make_record(5, 2, 7, 5, 0)]
    assert record_fields(records[1]) == {"flow": 5, "group": 2, "state": 7, "offset": 5, "partition": 0,
                                         "lane": 0, "sequence": 0}


def test_flow_state_saved_and_restarted():
    model = ushers_model()
    assert model.send_beats(beats_of_packet(9, 0, True, b"xsh")) == []
    assert model.send_beats(beats_of_packet(9, 0, False, b"e")) == [make_record(9, 0, 5, 0, 1)]
    assert model.send_beats(beats_of_packet(9, 0, True, b"rs")) == []
    assert model.send_beats(beats_of_packet(8, 0, False, b"he")) == [make_record(8, 0, 2, 1, 3)]

    # after a core reset every flow starts in state 0 and numbering restarts
    assert model.send_beats(beats_of_packet(9, 0, True, b"sh")) == []
    model.set_core_reset(True)
    model.set_core_reset(False)
    assert model.write(CTRL, 1) == OKAY
    assert model.send_beats(beats_of_packet(9, 0, False, b"e")) == []
    assert model.sequence == 1


def test_packets_wait_for_enable():
    model = ushers_model()
    assert model.write(CTRL, 0) == OKAY
    assert model.send_beats(beats_of_packet(1, 0, True, b"she")) == []
    assert model.write(CTRL, 1) == OKAY
    assert model.read(PACKETS) == (OKAY, 1)


# malformed and oversize
def test_oversize_cut_at_2048():
    model = ushers_model()
    model.send_beats(beats_of_packet(2, 0, True, b"x" * 2048))
    assert model.read(OVERSIZE) == (OKAY, 0)
    assert model.bytes_scanned == 2048

    model = ushers_model()
    payload = bytearray(b"x" * 2100)
    payload[2045:2048] = b"she"
    payload[2048:2052] = b"hers"
    records = model.send_beats(beats_of_packet(1, 0, True, bytes(payload)))
    assert [record_fields(record)["offset"] for record in records] == [2047]
    assert model.read(OVERSIZE) == (OKAY, 1)
    assert model.read(MALFORMED) == (OKAY, 0)
    assert model.bytes_scanned == 2048

    # the saved state is the one after byte 2,047
    assert model.send_beats(beats_of_packet(1, 0, False, b"rs")) == [make_record(1, 0, 7, 1, 1)]


def test_malformed_keep():
    model = ushers_model()
    filler = b"\xff" * 32

    # a middle beat is scanned whole whatever its tkeep
    beats = [Beat(b"x" * 29 + b"she", 0x0000000F, False, 0x21), Beat(b"x" * 32, 0x1, True, 0x21)]
    records = model.send_beats(beats)
    assert [record_fields(record)["offset"] for record in records] == [31]
    assert model.bytes_scanned == 33

    # holes in the last beat: bytes up to the highest set bit are scanned
    records = model.send_beats([Beat(b"xxshe" + filler[5:], 0b10001, True, 0x41)])
    assert [record_fields(record)["offset"] for record in records] == [4]
    assert model.bytes_scanned == 38

    # last beat with tkeep zero carries no byte
    records = model.send_beats([Beat(b"x" * 32, 0xFFFFFFFF, False, 0x61), Beat(b"she" + filler[3:], 0, True, 0x61)])
    assert records == []
    assert model.bytes_scanned == 70

    # a packet of no bytes is dropped without a sequence number
    assert model.send_beats([Beat(b"she" + filler[3:], 0, True, 0x81)]) == []
    records = model.send_beats(beats_of_packet(4, 0, True, b"he"))
    assert records == [make_record(4, 0, 2, 1, 3)]
    assert model.read(MALFORMED) == (OKAY, 4)
    assert model.read(PACKETS) == (OKAY, 4)
    assert model.read(MATCHES) == (OKAY, 3)


def test_sequence_wraps_at_16_bits():
    model = ushers_model()
    model.sequence = 0xFFFF
    assert model.send_beats(beats_of_packet(1, 0, True, b"he")) == [make_record(1, 0, 2, 1, 0xFFFF)]
    assert model.send_beats(beats_of_packet(1, 0, True, b"he")) == [make_record(1, 0, 2, 1, 0)]


# table loader
@pytest.mark.parametrize("entries", [600, 3850])
def test_loader_places_every_transition(entries):
    dfa = pattern_dfa(7, entries)
    image = load_dfa(dfa, 8, max_kicks=64)
    assert image.used_slots() + image.stash_used() == entries
    model = FirefinchModel()
    writes = image.writes()
    assert writes[-1] == (CTRL, 1)
    assert sum(1 for address, _ in writes if 0x4000 <= address < 0x5000) >= 1024
    for address, data in writes:
        assert model.write(address, data) == OKAY
    for (state, byte), (next_state, accept) in dfa.transitions.items():
        assert model.lookup(state, byte)[:2] == (next_state, accept)
    for byte in range(256):
        assert model.lookup(dfa.states - 1, byte)[:2] == dfa.step(dfa.states - 1, byte)


# committed cases
def test_committed_cases_match_generator(tmp_path):
    import make_cases

    cases = Path(__file__).resolve().parent / "cases"
    for name, build in make_cases.CASES.items():
        build().write(tmp_path)
        for file in ("config.hex", "beats.hex", "expect.hex", "counts.hex"):
            assert (tmp_path / name / file).read_text() == (cases / name / file).read_text(), (name, file)
