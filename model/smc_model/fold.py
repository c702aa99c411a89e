from dataclasses import dataclass

from .transactions import ADDRESS_MASK, ATOMICS, FAA, WORD_MASK, Memory, Request

TABLE_ENTRIES = 16
TAGS = 256


@dataclass
class Entry:
    address: int
    opcode: int
    operand: int
    open: bool


@dataclass
class Record:
    request: Request
    operand: int
    folded: bool = False
    head: bool = False
    entry: int = 0


# Cycle model of tag allocation, the in-flight table and the frame builder. In one
# cycle the arrival and its fold come before the builder's take, so the builder
# takes the operand after that cycle's fold.
class FoldingController:
    def __init__(self, memory=None, entries=TABLE_ENTRIES, close_on_other=True):
        self.memory = memory if memory is not None else Memory()
        self.table = [None] * entries
        self.close_on_other = close_on_other
        self.queue = []
        self.records = {}
        self.returned = {}
        self.kept = [0] * entries
        self.next_tag = 0
        self.next_retire = 0
        self.results = []
        self.folds = 0

    def outstanding(self):
        return self.next_tag - self.next_retire

    def _open_faa(self, address):
        for index, entry in enumerate(self.table):
            if entry and entry.open and entry.opcode == FAA and entry.address == address:
                return index
        return None

    def offer(self, request):
        # Returns True when the request is accepted in this cycle
        if self.outstanding() >= TAGS:
            return False
        address = request.address & ADDRESS_MASK
        match = self._open_faa(address) if request.opcode == FAA else None
        free = [index for index, entry in enumerate(self.table) if entry is None]
        if match is None and request.opcode in ATOMICS and not free:
            return False

        tag = self.next_tag % TAGS
        self.next_tag += 1

        # Fold into the open entry
        if match is not None:
            entry = self.table[match]
            self.records[tag] = Record(request, entry.operand, folded=True, entry=match)
            entry.operand = (entry.operand + request.operand) & WORD_MASK
            self.folds += 1
            return True

        # Other requests to the address close its entries to folds
        if self.close_on_other:
            for entry in self.table:
                if entry and entry.address == address:
                    entry.open = False

        record = Record(request, request.operand)
        if request.opcode in ATOMICS:
            index = free[0]
            self.table[index] = Entry(address, request.opcode, request.operand, open=request.opcode == FAA)
            record.head = True
            record.entry = index
        self.records[tag] = record
        self.queue.append(tag)
        return True

    def build(self):
        # Builder takes the head command and closes its entry
        if not self.queue:
            return False
        tag = self.queue.pop(0)
        record = self.records[tag]
        operand = record.request.operand
        if record.head:
            entry = self.table[record.entry]
            operand = entry.operand
            self.table[record.entry] = None
        command = Request(record.request.opcode, record.request.address, operand,
                          record.request.mask, tag)
        self.returned[tag] = self.memory.execute(command)
        return True

    def retire(self):
        # In tag order, once the command (or the head of a fold) has returned
        while self.next_retire < self.next_tag:
            tag = self.next_retire % TAGS
            record = self.records[tag]
            if record.folded:
                result = (self.kept[record.entry] + record.operand) & WORD_MASK
            elif tag in self.returned:
                result = self.returned.pop(tag)
                if record.head:
                    self.kept[record.entry] = result
            else:
                return
            del self.records[tag]
            self.results.append(result)
            self.next_retire += 1

    def cycle(self, request=None, take=True):
        accepted = self.offer(request) if request is not None else False
        if take:
            self.build()
        self.retire()
        return accepted


def run_folding(requests, take_pattern, memory=None, close_on_other=True, entries=TABLE_ENTRIES):
    # take_pattern(cycle) says whether the builder takes a command in that cycle
    controller = FoldingController(memory, entries, close_on_other)
    pending = list(requests)
    cycle = 0
    while pending or controller.queue or controller.outstanding():
        request = pending[0] if pending else None
        if controller.cycle(request, take_pattern(cycle)) and pending:
            pending.pop(0)
        cycle += 1
        if cycle > 100 * (len(requests) + 10):
            raise RuntimeError("folding model made no progress")
    return controller.results, controller.memory, controller.folds
