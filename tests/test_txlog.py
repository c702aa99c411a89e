import random

from smc_model.transactions import CAS, FAA, READ, RMW, Memory, Request, Response
from smc_model.txlog import LogChecker, main


def make_log(requests, fill=0, latency=5):
    memory = Memory(fill=fill)
    lines = []
    for cycle, request in enumerate(requests):
        lines.append((cycle, f"TXN REQ {cycle} {request.pack():032x}"))
        result = memory.execute(request)
        response = Response(request.opcode, request.address, result, request.requester)
        lines.append((cycle + latency, f"TXN RSP {cycle + latency} {response.pack():032x}"))
    lines.sort(key=lambda pair: pair[0])
    text = [line for _, line in lines]
    text.append(f"TXN END {len(requests) + latency + 1}")
    return text


def sample_requests(seed=40, count=300):
    generator = random.Random(seed)
    requests = []
    for index in range(count):
        opcode = generator.choice([READ, RMW, FAA, CAS])
        operand = generator.getrandbits(64)
        if opcode == CAS:
            operand = (generator.getrandbits(32) << 32) | generator.randrange(3)
        requests.append(Request(opcode, generator.randrange(8), operand, generator.getrandbits(8), index & 0xFF))
    return requests


def check(lines):
    checker = LogChecker()
    checker.feed(lines)
    return checker


def test_good_log_passes_with_learned_memory():
    checker = check(make_log(sample_requests(), fill=0x77))
    assert checker.errors == []
    assert checker.requests == 300
    assert checker.atomics > 100
    assert checker.learned == 8


def test_other_lines_are_ignored():
    lines = make_log(sample_requests(count=20))
    lines.insert(3, "[1234] BENCH note: something else")
    assert check(lines).errors == []


def test_wrong_result_fails():
    lines = make_log(sample_requests())
    for index, line in enumerate(lines):
        if line.startswith("TXN RSP") and index > 200:
            value = int(line.split()[3], 16) ^ 1
            lines[index] = " ".join(line.split()[:3] + [f"{value:032x}"])
            break
    assert len(check(lines).errors) == 1


def test_lost_response_fails():
    lines = make_log(sample_requests(count=20))
    last = max(index for index, line in enumerate(lines) if line.startswith("TXN RSP"))
    del lines[last]
    errors = check(lines).errors
    assert len(errors) == 1
    assert "lost" in errors[0]


def test_duplicate_response_fails():
    lines = make_log(sample_requests(count=20))
    last = max(index for index, line in enumerate(lines) if line.startswith("TXN RSP"))
    lines.insert(last + 1, lines[last])
    assert any("duplicate" in text for text in check(lines).errors)


def test_duplicate_execution_of_an_add_is_seen():
    requests = [Request(FAA, 1, 5), Request(FAA, 1, 5), Request(READ, 1)]
    lines = [f"TXN INIT 1 {0:016x}"]
    results = [0, 10, 15]
    for cycle, (request, result) in enumerate(zip(requests, results)):
        lines.append(f"TXN REQ {cycle} {request.pack():032x}")
        lines.append(f"TXN RSP {cycle + 9} {Response(request.opcode, 1, result, 0).pack():032x}")
    lines.append("TXN END 30")
    assert len(check(lines).errors) == 2


def test_wrong_requester_fails():
    request = Request(READ, 3, 0, 0, 0x11)
    lines = [f"TXN REQ 1 {request.pack():032x}",
             f"TXN RSP 5 {Response(READ, 3, 0, 0x12).pack():032x}",
             "TXN END 6"]
    assert any("requester" in text for text in check(lines).errors)


def test_flush_drops_outstanding_and_forgets_their_words():
    first = Request(FAA, 2, 1)
    lines = ["TXN INIT 2 0000000000000010",
             f"TXN REQ 1 {first.pack():032x}",
             "TXN FLUSH 3",
             f"TXN REQ 9 {Request(READ, 2).pack():032x}",
             f"TXN RSP 15 {Response(READ, 2, 0x11, 0).pack():032x}",
             "TXN END 20"]
    checker = check(lines)
    assert checker.errors == []
    assert checker.dropped == 1


def test_log_without_end_fails():
    lines = make_log(sample_requests(count=5))[:-1]
    assert check(lines).errors == ["no END line: the log is cut short"]


def test_command_line(tmp_path, capsys):
    path = tmp_path / "bench.log"
    path.write_text("\n".join(make_log(sample_requests(count=50))) + "\n")
    assert main([str(path)]) == 0
    assert capsys.readouterr().out.strip().endswith("TXN LOG PASS")
    path.write_text("\n".join(make_log(sample_requests(count=50))[:-1]) + "\n")
    assert main([str(path)]) == 1
    assert capsys.readouterr().out.strip().endswith("TXN LOG FAIL")


def retirement_log(requests, fill=0):
    # As the top bench prints it: one line per response, in request order, then its summary line
    memory = Memory(fill=fill)
    names = {READ: "READ", RMW: "RMW", FAA: "FAA", CAS: "CAS"}
    lines = []
    for index, request in enumerate(requests):
        result = memory.execute(request)
        lines.append(f"TXN {index} {names.get(request.opcode, 'ILLEGAL')} {request.address:09x} "
                     f"{request.operand:016x} {result:016x} {request.mask:02x}")
    lines.append(f"requests {len(requests)}, responses {len(requests)}, most outstanding 40, cycles 40000")
    return lines


def check_retired(lines, fill=0):
    checker = LogChecker(fill=fill)
    checker.feed(lines)
    return checker


def test_retirement_log_passes():
    checker = check_retired(retirement_log(sample_requests()))
    assert checker.errors == []
    assert checker.responses == 300
    assert checker.learned == 0


def test_retirement_log_wrong_result_fails():
    lines = retirement_log(sample_requests())
    fields = lines[150].split()
    fields[5] = f"{int(fields[5], 16) ^ 0x100:016x}"
    lines[150] = " ".join(fields)
    assert len(check_retired(lines).errors) >= 1


def test_retirement_log_gap_is_a_loss():
    lines = retirement_log(sample_requests(count=30))
    del lines[10]
    assert any("lost" in text for text in check_retired(lines).errors)


def test_retirement_log_repeat_is_a_duplicate():
    lines = retirement_log(sample_requests(count=30))
    lines.insert(11, lines[10])
    assert any("duplicate" in text for text in check_retired(lines).errors)


def test_retirement_log_needs_its_summary():
    lines = retirement_log(sample_requests(count=30))
    assert check_retired(lines[:-1]).errors == ["no line 'requests N, responses M': the log is cut short"]
    lines[-1] = "requests 31, responses 30, most outstanding 40, cycles 40000"
    assert any("31 requests accepted" in text for text in check_retired(lines).errors)


def test_retirement_log_with_a_wrong_fill_fails():
    lines = retirement_log([Request(READ, 5), Request(FAA, 5, 1)], fill=7)
    assert check_retired(lines, fill=0).errors != []
    assert check_retired(lines, fill=7).errors == []
