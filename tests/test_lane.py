import random

from smc_model.crc import lane_crc
from smc_model.lane import (DATA, DIAG_HEADER, MARKER, SKIP, TOKEN, align, delay_bits, diag_word,
                            hamming, is_marker, is_skip, marker_entry, receive, transmit)


def metaframes(generator, count, length=5, first_count=0):
    entries = []
    for index in range(count):
        entries.append((TOKEN, (first_count + index) % 16))
        entries.extend((DATA, generator.getrandbits(64)) for _ in range(length))
    return entries


def expected_entries(entries):
    return [marker_entry(value) if kind == TOKEN else (kind, value) for kind, value in entries]


def test_published_words():
    assert MARKER == 0x4B1E_D3A7_96C5_0F2D
    assert SKIP == 0x1E0F_87C3_E1F0_783C
    assert diag_word(0x12345678) == 0xD1A6_C0D0_1234_5678
    assert diag_word(0x12345678, 9) == 0xD1A6_C0D9_1234_5678


def test_diag_word_carries_token_count():
    generator = random.Random(28)
    entries = metaframes(generator, 4, length=2, first_count=14)
    words = transmit(entries)
    counts = [(words[position + 1] >> 32) & 0xF for position, word in enumerate(words) if word == MARKER]
    assert counts == [14, 15, 0, 1]
    received, errors = receive(words)
    assert [value for kind, value in received if kind == "marker"] == [28, 30, 0, 2]
    assert errors == 0


def test_count_bit_error_is_not_a_header_error():
    # The header check covers the 28 fixed bits only; a wrong count reaches the deskew FIFO as it is
    generator = random.Random(29)
    entries = metaframes(generator, 3, length=2, first_count=4)
    words = transmit(entries)
    assert words[4] == MARKER
    words[5] ^= 1 << 33
    received, errors = receive(words)
    assert errors == 0
    assert received[3] == marker_entry(7)


def test_patterns_are_far_apart():
    # Two-bit tolerance on both sides needs a distance of at least five
    assert hamming(MARKER, SKIP) >= 5
    assert hamming(MARKER, 0) >= 5
    assert hamming(SKIP, 0) >= 5


def test_tolerance_is_two_bits():
    assert is_marker(MARKER ^ 0x3)
    assert not is_marker(MARKER ^ 0x7)
    assert is_skip(SKIP ^ (1 << 63) ^ 1)
    assert not is_skip(SKIP ^ 0x7)


def test_metaframe_layout_and_lane_crc():
    generator = random.Random(20)
    entries = metaframes(generator, 3)
    words = transmit(entries)
    assert words[0] == MARKER
    assert words[7] == MARKER
    first = [value for kind, value in entries[1:6]]
    assert words[8] == diag_word(lane_crc(first), 1)
    assert words[1] >> 36 == DIAG_HEADER


def test_empty_metaframe_diag_is_zero():
    words = transmit([(TOKEN, 0), (TOKEN, 0)])
    assert words == [MARKER, diag_word(0), MARKER, diag_word(0)]


def test_round_trip_with_skips():
    generator = random.Random(21)
    entries = metaframes(generator, 6)
    skips = {position: generator.randrange(3) for position in range(len(entries))}
    received, errors = receive(transmit(entries, skips))
    assert received == expected_entries(entries)
    assert errors == 0


def test_data_error_gives_one_crc_error():
    generator = random.Random(22)
    entries = metaframes(generator, 4)
    words = transmit(entries)
    words[9] ^= 1 << 5
    received, errors = receive(words)
    assert errors == 1
    assert received != expected_entries(entries)


def test_first_diag_is_not_checked():
    generator = random.Random(23)
    words = transmit(metaframes(generator, 3))
    words[1] ^= 0xFFFF
    assert receive(words)[1] == 0


def test_two_bit_errors_on_fixed_words_are_harmless():
    generator = random.Random(24)
    entries = metaframes(generator, 4)
    words = transmit(entries, {3: 1})
    assert words[5] == SKIP and words[8] == MARKER
    words[8] ^= (1 << 0) | (1 << 40)
    words[5] ^= (1 << 3) | (1 << 60)
    words[9] ^= (1 << 37) | (1 << 62)
    received, errors = receive(words)
    assert received == expected_entries(entries)
    assert errors == 0


def test_three_bit_diag_header_error_is_a_crc_error():
    generator = random.Random(25)
    words = transmit(metaframes(generator, 4))
    words[8] ^= 0x7 << 40
    assert receive(words)[1] == 1


def test_diag_crc_field_error_is_a_crc_error():
    generator = random.Random(26)
    words = transmit(metaframes(generator, 4))
    words[15] ^= 1
    assert receive(words)[1] == 1


def test_any_bit_offset_is_found_by_alignment():
    generator = random.Random(27)
    words = transmit(metaframes(generator, 2))
    for offset in range(64):
        delayed = delay_bits(words, offset, fill=generator.getrandbits(64))
        aligned = [align(delayed[index - 1], delayed[index], offset) for index in range(1, len(delayed))]
        assert aligned == words
        found = [candidate for candidate in range(64)
                 if align(delayed[0], delayed[1], candidate) == MARKER]
        assert found == [offset]
