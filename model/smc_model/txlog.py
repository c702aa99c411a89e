import argparse
import re
import sys

from .transactions import (ATOMICS, OPCODE_NAMES, Request, Response, apply, request_is_well_formed,
                           response_is_well_formed)

# Event lines: TXN REQ cycle data, TXN RSP cycle data, TXN INIT address value, TXN FLUSH cycle, TXN END cycle
EVENT_LINE = re.compile(r"\bTXN\s+(REQ|RSP|INIT|FLUSH|END)\b\s*(.*)")

# Retirement lines, one per response in request order: TXN index opcode address operand result mask
RETIRED_LINE = re.compile(r"\bTXN\s+(\d+)\s+([A-Z]+)\s+([0-9a-fA-F]+)\s+([0-9a-fA-F]+)\s+([0-9a-fA-F]+)"
                          r"\s+([0-9a-fA-F]+)\s*$")
SUMMARY_LINE = re.compile(r"\brequests (\d+), responses (\d+)\b")
OPCODES_BY_NAME = {name: opcode for opcode, name in OPCODE_NAMES.items()}
ILLEGAL_OPCODE = 15


class LogChecker:
    # A word with no INIT line reads as the fill value, or with no fill is learned from its first result
    def __init__(self, illegal_as_read=True, fill=None):
        self.memory = {}
        self.fill = fill
        self.illegal_as_read = illegal_as_read
        self.outstanding = []
        self.errors = []
        self.requests = 0
        self.responses = 0
        self.atomics = 0
        self.learned = 0
        self.flushes = 0
        self.dropped = 0
        self.ended = False
        self.next_index = None
        self.first_index = None
        self.summary_counts = None

    def error(self, line_number, text):
        self.errors.append(f"line {line_number}: {text}")

    def check_result(self, line_number, where, opcode, address, operand, mask, result):
        if address in self.memory:
            old = self.memory[address]
        elif self.fill is not None:
            old = self.fill
        else:
            old = result
            self.learned += 1
        new, expected = apply(opcode, old, operand, mask)
        if opcode not in OPCODE_NAMES and not self.illegal_as_read:
            expected = 0
        if opcode in ATOMICS:
            self.atomics += 1
        if result != expected:
            name = OPCODE_NAMES.get(opcode, f"opcode {opcode}")
            self.error(line_number, f"{where}: {name} at {address:#x} returned {result:#018x}, "
                                    f"expected {expected:#018x}")
        self.memory[address] = new

    # EVENT FORMAT
    def request(self, line_number, cycle, value):
        if not request_is_well_formed(value):
            self.error(line_number, f"request bits 127:120 not zero at cycle {cycle}")
        self.outstanding.append((line_number, cycle, Request.unpack(value)))
        self.requests += 1

    def response(self, line_number, cycle, value):
        self.responses += 1
        if not response_is_well_formed(value):
            self.error(line_number, f"response reserved bits not zero at cycle {cycle}")
        response = Response.unpack(value)
        if not self.outstanding:
            self.error(line_number, f"response at cycle {cycle} with no request outstanding (duplicate)")
            return
        request_line, request_cycle, request = self.outstanding.pop(0)
        where = f"response at cycle {cycle} to the request of cycle {request_cycle} (line {request_line})"
        if response.requester != request.requester:
            self.error(line_number, f"{where}: requester {response.requester:#x}, expected {request.requester:#x}")
        if response.opcode != request.opcode:
            self.error(line_number, f"{where}: opcode {response.opcode}, expected {request.opcode}")
        if response.address != request.address:
            self.error(line_number, f"{where}: address {response.address:#x}, expected {request.address:#x}")
            return
        self.check_result(line_number, where, request.opcode, request.address, request.operand, request.mask,
                          response.result)

    def flush(self):
        # A dropped request may or may not have reached the device
        self.flushes += 1
        self.dropped += len(self.outstanding)
        for _, _, request in self.outstanding:
            self.memory.pop(request.address, None)
        self.outstanding = []

    def end(self, line_number, cycle):
        self.ended = True
        for request_line, request_cycle, request in self.outstanding:
            self.error(line_number, f"request of cycle {request_cycle} (line {request_line}) "
                                    f"at {request.address:#x} never answered (lost)")
        self.outstanding = []

    # RETIREMENT FORMAT
    def retired(self, line_number, fields):
        index = int(fields[0])
        opcode = OPCODES_BY_NAME.get(fields[1], ILLEGAL_OPCODE)
        address, operand, result, mask = (int(field, 16) for field in fields[2:6])
        if self.next_index is None:
            self.first_index = index
        elif index < self.next_index:
            self.error(line_number, f"request {index} answered again (duplicate)")
            return
        elif index > self.next_index:
            self.error(line_number, f"requests {self.next_index} to {index - 1} never answered (lost)")
        self.next_index = index + 1
        self.requests += 1
        self.responses += 1
        self.check_result(line_number, f"request {index}", opcode, address, operand, mask, result)

    def feed(self, lines):
        for line_number, text in enumerate(lines, start=1):
            summary = SUMMARY_LINE.search(text)
            if summary:
                self.summary_counts = (int(summary.group(1)), int(summary.group(2)))
                continue
            retired = RETIRED_LINE.search(text)
            event = EVENT_LINE.search(text)
            if not (retired or event):
                continue
            if self.ended or self.summary_counts:
                self.error(line_number, "transaction line after the end of the log")
            try:
                if retired:
                    self.retired(line_number, retired.groups())
                    continue
                kind = event.group(1)
                fields = event.group(2).split()
                if kind == "INIT":
                    self.memory[int(fields[0], 16)] = int(fields[1], 16)
                elif kind == "REQ":
                    self.request(line_number, int(fields[0]), int(fields[1], 16))
                elif kind == "RSP":
                    self.response(line_number, int(fields[0]), int(fields[1], 16))
                elif kind == "FLUSH":
                    self.flush()
                else:
                    self.end(line_number, int(fields[0]))
            except (IndexError, ValueError):
                self.error(line_number, f"malformed line: {text.strip()}")
        self.close()
        return not self.errors

    def close(self):
        if self.next_index is not None:
            if self.summary_counts is None:
                self.errors.append("no line 'requests N, responses M': the log is cut short")
            else:
                accepted, answered = self.summary_counts
                if accepted != answered:
                    self.errors.append(f"{accepted} requests accepted but {answered} answered")
                if answered - self.first_index != self.responses:
                    self.errors.append(f"{answered} responses counted by the bench, {self.responses} logged "
                                       f"from request {self.first_index}")
        elif not self.ended:
            self.errors.append("no END line: the log is cut short")
        if self.requests == 0:
            self.errors.append("no transactions in the log")

    def summary(self):
        return (f"{self.requests} requests, {self.responses} responses, {self.atomics} atomics checked, "
                f"{self.learned} words learned, {self.flushes} flushes dropping {self.dropped} requests, "
                f"{len(self.errors)} errors")


def check_file(path, illegal_as_read=True, fill=None):
    checker = LogChecker(illegal_as_read, fill)
    with open(path, encoding="utf-8", errors="replace") as log:
        checker.feed(log)
    return checker


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check a transaction log against the reference model.")
    parser.add_argument("log")
    parser.add_argument("--fill", type=lambda text: int(text, 16),
                        help="value of words that the log never wrote (hex); by default learned from the first result")
    parser.add_argument("--illegal-result-zero", action="store_true",
                        help="opcodes 4 to 15 return 0 instead of the memory word")
    parser.add_argument("--max-errors", type=int, default=20)
    arguments = parser.parse_args(argv)
    checker = check_file(arguments.log, not arguments.illegal_result_zero, arguments.fill)
    for text in checker.errors[:arguments.max_errors]:
        print(text)
    print(checker.summary())
    print("TXN LOG PASS" if not checker.errors else "TXN LOG FAIL")
    return 0 if not checker.errors else 1


if __name__ == "__main__":
    sys.exit(main())
