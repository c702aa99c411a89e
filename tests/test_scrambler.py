import random

from smc_model.lane import SKIP, MARKER, Scrambler, transmit, receive, TOKEN, DATA


def reference_scramble(words):
    # Bit list form of s[n] = d[n] ^ s[n-39] ^ s[n-58], seeded with 58 ones
    line = [1] * 58
    output = []
    for word in words:
        value = 0
        for index in range(64):
            bit = ((word >> index) & 1) ^ line[-39] ^ line[-58]
            line.append(bit)
            value |= bit << index
        output.append(value)
    return output


def test_scrambler_matches_bit_list_definition():
    generator = random.Random(10)
    words = [generator.getrandbits(64) for _ in range(20)]
    scrambler = Scrambler()
    assert [scrambler.scramble(word) for word in words] == reference_scramble(words)


def test_zero_word_after_seed():
    # From all ones: bits 0 to 38 are 1 ^ 1, bits 39 to 57 are 0 ^ 1, bits 58 to 63 are 0 ^ 0
    expected = ((1 << 58) - 1) ^ ((1 << 39) - 1)
    assert Scrambler().scramble(0) == expected
    assert reference_scramble([0])[0] == expected


def test_round_trip():
    generator = random.Random(11)
    words = [generator.getrandbits(64) for _ in range(100)]
    scrambler = Scrambler()
    descrambler = Scrambler()
    line = [scrambler.scramble(word) for word in words]
    assert [descrambler.descramble(word) for word in line] == words
    assert line != words


def test_self_synchronisation_after_58_bits():
    generator = random.Random(12)
    words = [generator.getrandbits(64) for _ in range(10)]
    scrambler = Scrambler()
    line = [scrambler.scramble(word) for word in words]
    descrambler = Scrambler()
    descrambler.state = generator.getrandbits(58)
    recovered = [descrambler.descramble(word) for word in line]
    assert recovered[0] >> 58 == words[0] >> 58
    assert recovered[1:] == words[1:]


def test_wrong_state_corrupts_first_word():
    words = [0x0123456789ABCDEF]
    line = [Scrambler().scramble(words[0])]
    descrambler = Scrambler()
    descrambler.state = 0
    assert descrambler.descramble(line[0]) != words[0]


def test_one_line_error_flips_three_bits():
    generator = random.Random(13)
    words = [generator.getrandbits(64) for _ in range(3)]
    scrambler = Scrambler()
    line = [scrambler.scramble(word) for word in words]
    line[0] ^= 1 << 10
    descrambler = Scrambler()
    recovered = [descrambler.descramble(word) for word in line]
    assert recovered[0] ^ words[0] == (1 << 10) | (1 << 49)
    assert recovered[1] ^ words[1] == 1 << 4
    assert recovered[2] == words[2]


def test_markers_and_skips_do_not_advance_scrambler():
    data = [0x1111, 0x2222, 0x3333]
    entries = [(TOKEN, 0), (DATA, data[0]), (DATA, data[1]), (DATA, data[2])]
    plain = transmit(entries)
    padded = transmit(entries, skips_after={1: 2, 2: 1})
    assert [word for word in padded if word != SKIP] == plain
    assert plain[2:] == reference_scramble(data)
    assert plain[0] == MARKER


def test_scrambler_seeded_at_every_marker():
    data = [0xAAAA, 0xBBBB]
    entries = [(TOKEN, 0), (DATA, data[0]), (TOKEN, 0), (DATA, data[1])]
    words = transmit(entries)
    assert words[2] == reference_scramble([data[0]])[0]
    assert words[5] == reference_scramble([data[1]])[0]
    assert receive(words)[0] == [("marker", 0), (DATA, data[0]), ("marker", 0), (DATA, data[1])]
