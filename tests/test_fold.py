import random

import pytest

from smc_model.fold import FoldingController, run_folding
from smc_model.transactions import CAS, FAA, READ, RMW, Request, run_in_order

ADDRESS_A = 0x40


def always(cycle):
    return True


def never_before(start):
    return lambda cycle: cycle >= start


def r6_requests():
    return [Request(FAA, ADDRESS_A, 1), Request(CAS, ADDRESS_A, (10 << 32) | 1), Request(FAA, ADDRESS_A, 1)]


def test_r6_in_order_results():
    results, memory = run_in_order(r6_requests())
    assert results == [0, 1, 10]
    assert memory.read(ADDRESS_A) == 11


def test_r6_folding_with_closure_matches():
    # All three queue before the builder takes any of them
    results, memory, folds = run_folding(r6_requests(), never_before(5))
    assert results == [0, 1, 10]
    assert memory.read(ADDRESS_A) == 11
    assert folds == 0


def test_r6_fold_past_a_cas_is_wrong():
    # Without closing the entry, the second FAA folds past the CAS
    results, memory, folds = run_folding(r6_requests(), never_before(5), close_on_other=False)
    assert folds == 1
    assert results == [0, 2, 1]
    assert memory.read(ADDRESS_A) == 2


def test_back_to_back_folds():
    requests = [Request(FAA, ADDRESS_A, value) for value in (1, 2, 4, 8)]
    results, memory, folds = run_folding(requests, never_before(10))
    assert folds == 3
    assert results == [0, 1, 3, 7]
    assert memory.read(ADDRESS_A) == 15


def test_fold_in_the_cycle_the_builder_takes():
    # The operand is taken after that cycle's fold, so the second FAA is not lost
    controller = FoldingController()
    assert controller.cycle(Request(FAA, ADDRESS_A, 1), take=False)
    assert controller.cycle(Request(FAA, ADDRESS_A, 1), take=True)
    assert controller.folds == 1
    controller.cycle(None, take=True)
    assert controller.results == [0, 1]
    assert controller.memory.read(ADDRESS_A) == 2


def test_fold_after_take_opens_a_new_entry():
    controller = FoldingController()
    controller.cycle(Request(FAA, ADDRESS_A, 1), take=True)
    controller.cycle(Request(FAA, ADDRESS_A, 1), take=False)
    assert controller.folds == 0
    controller.cycle(None, take=True)
    assert controller.results == [0, 1]


def test_full_table_holds_the_next_atomic():
    controller = FoldingController()
    for index in range(16):
        assert controller.cycle(Request(CAS, index, 0), take=False)
    assert not controller.cycle(Request(FAA, ADDRESS_A, 1), take=False)
    assert not controller.cycle(Request(CAS, ADDRESS_A, 0), take=False)
    assert controller.cycle(Request(READ, ADDRESS_A), take=False)


def test_seventeen_atomics_then_read():
    requests = [Request(FAA, ADDRESS_A + index, 1) for index in range(16)]
    requests += [Request(FAA, ADDRESS_A + 16, 1), Request(READ, ADDRESS_A + 16)]
    results, memory, _ = run_folding(requests, never_before(40))
    assert results[-2:] == [0, 1]


def random_requests(generator, count, addresses):
    requests = []
    for index in range(count):
        opcode = generator.choice([FAA, FAA, FAA, CAS, READ, RMW, 7])
        address = generator.choice(addresses)
        operand = generator.getrandbits(64) if generator.random() < 0.2 else generator.randrange(4)
        if opcode == CAS:
            operand = (generator.randrange(4) << 32) | generator.randrange(4)
        requests.append(Request(opcode, address, operand, generator.getrandbits(8), index & 0xFF))
    return requests


@pytest.mark.parametrize("seed", range(40))
def test_folding_equals_request_order(seed):
    generator = random.Random(seed)
    addresses = [generator.getrandbits(36) for _ in range(generator.choice([1, 2, 3, 20]))]
    requests = random_requests(generator, 400, addresses)
    rate = generator.choice([0.05, 0.3, 0.7, 1.0])
    takes = [generator.random() < rate for _ in range(100000)]
    expected, expected_memory = run_in_order(requests)
    results, memory, folds = run_folding(requests, lambda cycle: takes[cycle % len(takes)])
    assert results == expected
    assert memory.words == expected_memory.words
    if rate <= 0.3 and len(addresses) <= 3:
        assert folds > 0


def test_folding_without_closure_fails_somewhere():
    # The equivalence test above must be able to fail
    failures = 0
    for seed in range(10):
        generator = random.Random(seed)
        requests = random_requests(generator, 200, [1, 2])
        expected, _ = run_in_order(requests)
        results, _, _ = run_folding(requests, lambda cycle: cycle % 9 == 0, close_on_other=False)
        failures += results != expected
    assert failures > 0
