from smc_model.transactions import (CAS, FAA, READ, RMW, Memory, Request, Response, apply, expand_mask,
                                    request_is_well_formed, response_is_well_formed, response_slot,
                                    run_in_order)


def test_request_field_positions():
    request = Request(opcode=CAS, address=0xA_BCDE_F012, operand=0x1122334455667788, mask=0x5A, requester=0x3C)
    value = request.pack()
    assert value & ((1 << 64) - 1) == 0x1122334455667788
    assert (value >> 64) & ((1 << 36) - 1) == 0xA_BCDE_F012
    assert (value >> 100) & 0xFF == 0x5A
    assert (value >> 108) & 0xFF == 0x3C
    assert (value >> 116) & 0xF == 3
    assert request_is_well_formed(value)
    assert Request.unpack(value) == request


def test_response_field_positions():
    value = Response(opcode=FAA, address=0x123, result=0xDEAD, requester=7).pack()
    assert value == 0xDEAD | (0x123 << 64) | (7 << 108) | (2 << 116)
    assert response_is_well_formed(value)
    assert not response_is_well_formed(value | (1 << 100))
    assert response_slot(0xDEAD, 0x81, FAA) == 0xDEAD | (0x81 << 108) | (2 << 116)


def test_read():
    assert apply(READ, 0x55, 0x99, 0xFF) == (0x55, 0x55)


def test_rmw_bytes():
    assert expand_mask(0b10000001) == 0xFF000000000000FF
    new, result = apply(RMW, 0x1111111111111111, 0xAAAAAAAAAAAAAAAA, 0b00000110)
    assert new == 0x1111111111AAAA11
    assert result == 0x1111111111111111


def test_faa_wraps():
    assert apply(FAA, 0xFFFFFFFFFFFFFFFF, 2, 0) == (1, 0xFFFFFFFFFFFFFFFF)


def test_cas_on_low_half():
    old = 0x1234567800000005
    assert apply(CAS, old, (0x99 << 32) | 5, 0) == (0x1234567800000099, old)
    assert apply(CAS, old, (0x99 << 32) | 6, 0) == (old, old)
    assert apply(CAS, old, 5, 0) == (0x1234567800000000, old)


def test_cas_ignores_high_half_in_compare():
    old = 0xFFFFFFFF00000001
    assert apply(CAS, old, (7 << 32) | 1, 0)[0] == 0xFFFFFFFF00000007


def test_illegal_opcode_is_a_read():
    memory = Memory(fill=0x42)
    assert memory.execute(Request(opcode=9, address=1, operand=5)) == 0x42
    assert memory.read(1) == 0x42
    assert Memory(fill=0x42, illegal_as_read=False).execute(Request(opcode=9, address=1)) == 0


def test_request_order_sequence():
    requests = [Request(FAA, 4, 3), Request(RMW, 4, 0xFF00, 0b10), Request(CAS, 4, (9 << 32) | 0xFF03),
                Request(READ, 4)]
    results, memory = run_in_order(requests)
    assert results == [0, 3, 0xFF03, 9]
    assert memory.read(4) == 9
