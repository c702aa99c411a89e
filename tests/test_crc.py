import random
import zlib

from smc_model.crc import crc32_bits, crc32_bytes, crc32_update, frame_crc, lane_crc, MASK32


def word_bytes(words):
    return b"".join(word.to_bytes(8, "little") for word in words)


def test_published_check_value():
    assert crc32_bytes(b"123456789") == 0xCBF43926


def test_published_sentence_value():
    assert crc32_bytes(b"The quick brown fox jumps over the lazy dog") == 0x414FA339


def test_empty_input_is_zero():
    assert crc32_bytes(b"") == 0
    assert lane_crc([]) == 0


def test_bytes_against_zlib():
    generator = random.Random(1)
    for length in range(0, 70):
        data = bytes(generator.randrange(256) for _ in range(length))
        assert crc32_bytes(data) == zlib.crc32(data)


def test_bits_match_bytes_little_endian():
    generator = random.Random(2)
    for _ in range(50):
        width = 8 * generator.randrange(1, 40)
        value = generator.getrandbits(width)
        assert crc32_bits(value, width) == zlib.crc32(value.to_bytes(width // 8, "little"))


def test_word_update_is_bit_serial():
    # Updating by one 64-bit word equals 64 one-bit updates
    generator = random.Random(3)
    crc = generator.getrandbits(32)
    word = generator.getrandbits(64)
    serial = crc
    for index in range(64):
        serial = crc32_update(serial, (word >> index) & 1, 1)
    assert crc32_update(crc, word, 64) == serial


def test_lane_crc_against_zlib():
    generator = random.Random(4)
    for count in (1, 2, 7, 63):
        words = [generator.getrandbits(64) for _ in range(count)]
        assert lane_crc(words) == zlib.crc32(word_bytes(words))


def test_lane_crc_of_one_zero_word():
    # Eight zero bytes
    assert lane_crc([0]) == 0x6522DF69


def test_frame_crc_covers_bits_479_to_0():
    generator = random.Random(5)
    frame = generator.getrandbits(480)
    expected = zlib.crc32(frame.to_bytes(60, "little"))
    assert frame_crc(frame) == expected
    assert frame_crc(frame | (generator.getrandbits(32) << 480)) == expected


def test_register_form_is_complement_of_zlib():
    data = b"Kiens"
    register = MASK32
    for byte in data:
        register = crc32_update(register, byte, 8)
    assert register ^ MASK32 == zlib.crc32(data)


def test_crc_detects_single_bit_flip():
    words = [0x0123456789ABCDEF, 0xFEDCBA9876543210]
    reference = lane_crc(words)
    for bit in range(128):
        flipped = list(words)
        flipped[bit // 64] ^= 1 << (bit % 64)
        assert lane_crc(flipped) != reference
