import random
import zlib

from smc_model.frame import (ACCEPT, DROP, LINK_TRAIN, LINK_UP, NAK, NULL, Frame, Header, crc_ok,
                             from_lanes, header_is_well_formed, receive_verdict, to_lanes)


def test_header_field_positions():
    header = Header(seq=0x12, ack=0x34, nak=True, link_state=LINK_UP, slot_valid=0b101)
    assert header.pack() == 0x1 | (0x12 << 8) | (0x34 << 16) | (1 << 24) | (2 << 25) | (0b101 << 28)
    assert Header.unpack(header.pack()) == header


def test_restart_echo_is_bit_27():
    header = Header(ack=9, link_state=LINK_TRAIN, restart_echo=True)
    assert header.pack() == (9 << 16) | (1 << 25) | (1 << 27)
    assert Header.unpack(header.pack()) == header
    assert header_is_well_formed(header.pack())


def test_null_frame_is_not_sequenced():
    value = Frame(Header(seq=7, ack=3, link_state=LINK_TRAIN)).pack()
    assert value & 1 == 0
    assert header_is_well_formed(value & ((1 << 64) - 1))
    assert receive_verdict(value, 0) == NULL


def test_frame_layout_and_crc():
    generator = random.Random(30)
    slots = [generator.getrandbits(128), None, generator.getrandbits(128)]
    value = Frame(Header(seq=5), slots).pack()
    assert (value >> 64) & ((1 << 128) - 1) == slots[0]
    assert (value >> 192) & ((1 << 128) - 1) == 0
    assert (value >> 320) & ((1 << 128) - 1) == slots[2]
    assert (value >> 448) & 0xFFFFFFFF == 0
    assert value >> 480 == zlib.crc32((value & ((1 << 480) - 1)).to_bytes(60, "little"))
    assert crc_ok(value)
    assert Frame.unpack(value).slots == slots


def test_bad_crc_is_detected():
    value = Frame(Header(seq=1), [1, None, None]).pack()
    for bit in (0, 100, 479, 480, 511):
        assert not crc_ok(value ^ (1 << bit))


def test_lane_striping():
    generator = random.Random(31)
    value = generator.getrandbits(512)
    words = to_lanes(value)
    assert words[0] == value & ((1 << 64) - 1)
    assert words[7] == value >> 448
    assert from_lanes(words) == value


def test_sequence_verdicts():
    def frame(seq):
        return Frame(Header(seq=seq), [1, None, None]).pack()

    assert receive_verdict(frame(10), 10) == ACCEPT
    assert receive_verdict(frame(11), 10) == NAK
    assert receive_verdict(frame(9), 10) == DROP
    assert receive_verdict(frame(10 - 64 & 0xFF), 10) == DROP
    assert receive_verdict(frame(10 - 65 & 0xFF), 10) == NAK
    assert receive_verdict(frame(255), 0) == DROP
    assert receive_verdict(frame(10) ^ (1 << 70), 10) == NAK


def test_reserved_header_bits():
    assert not header_is_well_formed(1 << 5)
    assert not header_is_well_formed(1)
    assert header_is_well_formed(1 | (1 << 28))
