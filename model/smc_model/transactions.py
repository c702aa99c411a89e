from dataclasses import dataclass

WORD_MASK = (1 << 64) - 1
LOW_MASK = 0xFFFFFFFF
ADDRESS_MASK = (1 << 36) - 1

# Opcodes
READ = 0
RMW = 1
FAA = 2
CAS = 3
OPCODE_NAMES = {READ: "READ", RMW: "RMW", FAA: "FAA", CAS: "CAS"}
ATOMICS = (FAA, CAS)

# Field positions shared by requests, slots, responses and records
ADDRESS_LSB = 64
MASK_LSB = 100
ID_LSB = 108
OPCODE_LSB = 116


@dataclass(frozen=True)
class Request:
    opcode: int
    address: int
    operand: int = 0
    mask: int = 0
    requester: int = 0

    def pack(self):
        # Also the request slot, with the tag in place of the requester
        value = self.operand & WORD_MASK
        value |= (self.address & ADDRESS_MASK) << ADDRESS_LSB
        value |= (self.mask & 0xFF) << MASK_LSB
        value |= (self.requester & 0xFF) << ID_LSB
        value |= (self.opcode & 0xF) << OPCODE_LSB
        return value

    @classmethod
    def unpack(cls, value):
        return cls(opcode=(value >> OPCODE_LSB) & 0xF,
                   address=(value >> ADDRESS_LSB) & ADDRESS_MASK,
                   operand=value & WORD_MASK,
                   mask=(value >> MASK_LSB) & 0xFF,
                   requester=(value >> ID_LSB) & 0xFF)


def request_is_well_formed(value):
    return value >> 120 == 0


@dataclass(frozen=True)
class Response:
    opcode: int
    address: int
    result: int
    requester: int

    def pack(self):
        value = self.result & WORD_MASK
        value |= (self.address & ADDRESS_MASK) << ADDRESS_LSB
        value |= (self.requester & 0xFF) << ID_LSB
        value |= (self.opcode & 0xF) << OPCODE_LSB
        return value

    @classmethod
    def unpack(cls, value):
        return cls(opcode=(value >> OPCODE_LSB) & 0xF,
                   address=(value >> ADDRESS_LSB) & ADDRESS_MASK,
                   result=value & WORD_MASK,
                   requester=(value >> ID_LSB) & 0xFF)


def response_is_well_formed(value):
    # Bits 107:100 and 127:120 are zero
    return (value >> MASK_LSB) & 0xFF == 0 and value >> 120 == 0


def response_slot(result, tag, opcode):
    return (result & WORD_MASK) | ((tag & 0xFF) << ID_LSB) | ((opcode & 0xF) << OPCODE_LSB)


def expand_mask(mask):
    expanded = 0
    for byte in range(8):
        if (mask >> byte) & 1:
            expanded |= 0xFF << (8 * byte)
    return expanded


def apply(opcode, old, operand, mask):
    # New memory value and result of one request on a word; other opcodes behave as READ
    if opcode == RMW:
        expanded = expand_mask(mask)
        return (old & ~expanded & WORD_MASK) | (operand & expanded), old
    if opcode == FAA:
        return (old + operand) & WORD_MASK, old
    if opcode == CAS:
        if old & LOW_MASK == operand & LOW_MASK:
            return (old & ~LOW_MASK & WORD_MASK) | ((operand >> 32) & LOW_MASK), old
        return old, old
    return old, old


class Memory:
    # Word memory of the device; words never written read as the fill value
    def __init__(self, fill=0, illegal_as_read=True):
        self.words = {}
        self.fill = fill
        self.illegal_as_read = illegal_as_read

    def read(self, address):
        return self.words.get(address & ADDRESS_MASK, self.fill)

    def execute(self, request):
        address = request.address & ADDRESS_MASK
        new, result = apply(request.opcode, self.read(address), request.operand, request.mask)
        self.words[address] = new
        if request.opcode not in OPCODE_NAMES and not self.illegal_as_read:
            return 0
        return result


def run_in_order(requests, memory=None):
    memory = memory if memory is not None else Memory()
    return [memory.execute(request) for request in requests], memory
