from .crc import MASK32, crc32_update

MARKER = 0x4B1ED3A796C50F2D
SKIP = 0x1E0F87C3E1F0783C
# Diagnostic word: fixed header in bits 63:36, metaframe count in 35:32, lane CRC in 31:0
DIAG_HEADER = 0xD1A6C0D
COUNT_MASK = 0xF
WORD_MASK = (1 << 64) - 1
STATE_MASK = (1 << 58) - 1
TOLERANCE_BITS = 2

# Entry kinds at the TX FIFO and out of the deskew FIFO. A token's value is its metaframe count; a
# marker entry's value is its data word, which holds the count in bits 4:1.
TOKEN = "token"
MARKER_ENTRY = "marker"
DATA = "data"


def hamming(first, second):
    return bin(first ^ second).count("1")


def is_marker(word):
    return hamming(word, MARKER) <= TOLERANCE_BITS


def is_skip(word):
    return hamming(word, SKIP) <= TOLERANCE_BITS


def is_diag_header(header):
    return hamming(header, DIAG_HEADER) <= TOLERANCE_BITS


def diag_word(crc, count=0):
    return (DIAG_HEADER << 36) | ((count & COUNT_MASK) << 32) | (crc & MASK32)


def diag_count(word):
    return (word >> 32) & COUNT_MASK


def marker_entry(count):
    return (MARKER_ENTRY, (count & COUNT_MASK) << 1)


class Scrambler:
    # State bit j holds scrambled bit n-58+j, so bit 57 is the newest
    def __init__(self):
        self.state = STATE_MASK

    def reset(self):
        self.state = STATE_MASK

    def _run(self, word, descramble):
        history = self.state
        output = 0
        for index in range(64):
            input_bit = (word >> index) & 1
            tap39 = (history >> (58 - 39)) & 1
            tap58 = history & 1
            result = input_bit ^ tap39 ^ tap58
            line_bit = input_bit if descramble else result
            history = (history >> 1) | (line_bit << 57)
            output |= result << index
        self.state = history
        return output

    def scramble(self, word):
        return self._run(word, descramble=False)

    def descramble(self, word):
        return self._run(word, descramble=True)


class LaneTransmitter:
    # One call per lane cycle: the FIFO head (or None when empty) gives one word
    def __init__(self):
        self.scrambler = Scrambler()
        self.crc = MASK32
        self.crc_of_last = 0
        self.count = 0
        self.diag_pending = False

    def busy(self):
        return self.diag_pending

    def step(self, entry):
        if self.diag_pending:
            self.diag_pending = False
            return diag_word(self.crc_of_last, self.count)
        if entry is None:
            return SKIP
        kind, value = entry
        if kind == TOKEN:
            self.count = value & COUNT_MASK
            self.crc_of_last = self.crc ^ MASK32
            self.crc = MASK32
            self.scrambler.reset()
            self.diag_pending = True
            return MARKER
        self.crc = crc32_update(self.crc, value, 64)
        return self.scrambler.scramble(value)


def transmit(entries, skips_after=None):
    # Lane words for a list of FIFO entries, with optional empty cycles after entry i
    transmitter = LaneTransmitter()
    words = []
    for position, entry in enumerate(entries):
        words.append(transmitter.step(entry))
        if transmitter.busy():
            words.append(transmitter.step(None))
        for _ in range((skips_after or {}).get(position, 0)):
            words.append(transmitter.step(None))
    return words


class LaneParser:
    # Receive side after word alignment: drops skip words and gives a marker entry, with the count
    # from the diagnostic word, when the diagnostic word arrives
    def __init__(self):
        self.descrambler = Scrambler()
        self.crc = MASK32
        self.crc_of_last = 0
        self.expect_diag = False
        self.seen_marker = False
        self.whole_metaframe = False
        self.crc_errors = 0

    def step(self, word):
        if self.expect_diag:
            self.expect_diag = False
            header = word >> 36
            if self.whole_metaframe:
                good_header = is_diag_header(header)
                good_crc = (word & MASK32) == self.crc_of_last
                if not (good_header and good_crc):
                    self.crc_errors += 1
            self.whole_metaframe = True
            return marker_entry(diag_count(word))
        if is_marker(word):
            self.crc_of_last = self.crc ^ MASK32
            self.crc = MASK32
            self.descrambler.reset()
            self.expect_diag = True
            self.seen_marker = True
            return None
        if is_skip(word):
            return None
        data = self.descrambler.descramble(word)
        self.crc = crc32_update(self.crc, data, 64)
        if not self.seen_marker:
            return None
        return (DATA, data)


def receive(words):
    parser = LaneParser()
    entries = []
    for word in words:
        entry = parser.step(word)
        if entry is not None:
            entries.append(entry)
    return entries, parser.crc_errors


def delay_bits(words, offset, fill=0):
    # The line stream delayed by offset bits, as the receiver's input register sees it
    stream = 0
    for position, word in enumerate(words):
        stream |= word << (64 * position)
    stream = (stream << offset) | (fill & ((1 << offset) - 1))
    return [(stream >> (64 * position)) & WORD_MASK for position in range(len(words) + 1)]


def align(previous, current, offset):
    return (((current << 64) | previous) >> offset) & WORD_MASK
