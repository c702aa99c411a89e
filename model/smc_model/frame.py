from dataclasses import dataclass, field

from .crc import frame_crc

FRAME_BITS = 512
SLOT_BITS = 128
SLOT_COUNT = 3
SLOT_LSB = (64, 192, 320)
CRC_LSB = 480
LANES = 8
WORD_MASK = (1 << 64) - 1
SLOT_MASK = (1 << SLOT_BITS) - 1

# Link states in the header
LINK_DOWN = 0
LINK_TRAIN = 1
LINK_UP = 2


@dataclass
class Header:
    seq: int = 0
    ack: int = 0
    nak: bool = False
    link_state: int = LINK_DOWN
    restart_echo: bool = False
    slot_valid: int = 0

    @property
    def sequenced(self):
        return self.slot_valid != 0

    def pack(self):
        value = 1 if self.sequenced else 0
        value |= (self.seq & 0xFF) << 8
        value |= (self.ack & 0xFF) << 16
        value |= int(self.nak) << 24
        value |= (self.link_state & 0x3) << 25
        value |= int(self.restart_echo) << 27
        value |= (self.slot_valid & 0x7) << 28
        return value

    @classmethod
    def unpack(cls, value):
        return cls(seq=(value >> 8) & 0xFF,
                   ack=(value >> 16) & 0xFF,
                   nak=bool((value >> 24) & 1),
                   link_state=(value >> 25) & 0x3,
                   restart_echo=bool((value >> 27) & 1),
                   slot_valid=(value >> 28) & 0x7)


def header_is_well_formed(value):
    # Bit 0 must match the slot bits; every field not defined is zero
    defined = 0x1 | (0xFF << 8) | (0xFF << 16) | (1 << 24) | (0x3 << 25) | (1 << 27) | (0x7 << 28)
    if value & ~defined & WORD_MASK:
        return False
    sequenced = value & 1
    slots = (value >> 28) & 0x7
    return bool(sequenced) == bool(slots)


@dataclass
class Frame:
    header: Header = field(default_factory=Header)
    slots: list = field(default_factory=lambda: [None] * SLOT_COUNT)

    def pack(self):
        slot_valid = 0
        value = 0
        for index, slot in enumerate(self.slots):
            if slot is not None:
                slot_valid |= 1 << index
                value |= (slot & SLOT_MASK) << SLOT_LSB[index]
        self.header.slot_valid = slot_valid
        value |= self.header.pack()
        value |= frame_crc(value) << CRC_LSB
        return value

    @classmethod
    def unpack(cls, value):
        header = Header.unpack(value & WORD_MASK)
        slots = []
        for index in range(SLOT_COUNT):
            if (header.slot_valid >> index) & 1:
                slots.append((value >> SLOT_LSB[index]) & SLOT_MASK)
            else:
                slots.append(None)
        return cls(header=header, slots=slots)


def crc_ok(value):
    return (value >> CRC_LSB) & 0xFFFFFFFF == frame_crc(value)


def to_lanes(value):
    return [(value >> (64 * lane)) & WORD_MASK for lane in range(LANES)]


def from_lanes(words):
    value = 0
    for lane, word in enumerate(words):
        value |= (word & WORD_MASK) << (64 * lane)
    return value


# Receiver verdicts on one frame
ACCEPT = "accept"
DROP = "drop"
NAK = "nak"
NULL = "null"
REPLAY_WINDOW = 64


def receive_verdict(value, expected_seq):
    if not crc_ok(value):
        return NAK
    header = Header.unpack(value & WORD_MASK)
    if not header.sequenced:
        return NULL
    distance = (header.seq - expected_seq) & 0xFF
    if distance == 0:
        return ACCEPT
    if distance >= 256 - REPLAY_WINDOW:
        return DROP
    return NAK
