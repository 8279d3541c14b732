# Tests of the Blantyre-L1D reference model
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.l1d_ref import (  # noqa: E402
    BREAK_EVEN,
    COUNTER_BASE,
    COUNTER_NAMES,
    CTRL,
    IDLE_THRESHOLD,
    POLICY_AWAKE,
    POLICY_DOUBLE,
    POLICY_TIME,
    STATUS,
    STATUS_AWAKE,
    STATUS_AXI_READ_ERROR,
    STATUS_AXI_WRITE_ERROR,
    STATUS_BUSY,
    STATUS_STORE_DROPPED,
    STATUS_UNCORRECTABLE,
    STATUS_WALK,
    WAY_DISABLE,
    L1dModel,
    Memory,
    NotAdmitted,
    PortInReset,
    Request,
    Response,
    SleepController,
    choose_victim,
    parity_good,
    plru_touch,
    plru_victim,
    sleep_trace,
    tag_field,
)


def address(tag, index, offset=0):
    return (tag << 13) | (index << 6) | offset


def load(model, addr, size=3, id=1):
    return model.request(Request(False, size, addr, id))


def store(model, addr, data, size=3, id=2):
    return model.request(Request(True, size, addr, id, data))


def counters(model, **expected):
    values = model.counters()
    return {name: values[name] for name in expected} == expected


def counter_offset(name):
    return COUNTER_BASE + 4 * COUNTER_NAMES.index(name)


# memory
def test_memory_initial_value_is_deterministic():
    first = Memory()
    second = Memory()
    assert first.read_line(0x1234_5640) == second.read_line(0x1234_5640)
    assert first.initial_byte(0) == 0
    assert first.initial_byte(1) == 0x9E
    assert Memory(seed=5).read_line(0x40) != first.read_line(0x40)
    assert first.read_line(0x0) != first.read_line(0x2000)


def test_memory_write_and_read():
    memory = Memory()
    memory.write_line(0x80, bytes(range(64)))
    assert memory.read(0x84, 2) == 0x07060504
    assert memory.read(0xC0, 0) == memory.initial_byte(0xC0)


# tree pseudo-LRU
@pytest.mark.parametrize(
    "bits, way, after",
    [
        (0b000, 0, 0b011),
        (0b000, 1, 0b001),
        (0b000, 2, 0b100),
        (0b000, 3, 0b000),
        (0b111, 0, 0b111),
        (0b111, 1, 0b101),
        (0b111, 2, 0b110),
        (0b111, 3, 0b010),
    ],
)
def test_plru_touch(bits, way, after):
    assert plru_touch(bits, way) == after


@pytest.mark.parametrize(
    "bits, victim",
    [(0b000, 0), (0b010, 1), (0b001, 2), (0b101, 3), (0b110, 1), (0b011, 2)],
)
def test_plru_victim(bits, victim):
    assert plru_victim(bits) == victim


def test_plru_victim_skips_ineligible_side_and_way():
    assert plru_victim(0b000, 0b1100) == 2
    assert plru_victim(0b000, 0b1010) == 1
    assert plru_victim(0b101, 0b0111) == 2
    assert plru_victim(0b001, 0b0001) == 0


def test_victim_prefers_lowest_invalid_eligible_way():
    assert choose_victim([True, False, True, False], 0b000, 0xF) == 1
    assert choose_victim([True, False, True, False], 0b000, 0b1101) == 3
    assert choose_victim([True] * 4, 0b101, 0xF) == 3


def test_plru_follows_hits_and_fills():
    model = L1dModel()
    lines = [address(tag, 9) for tag in range(4)]
    for line in lines:
        load(model, line)
    assert [model.find_line(line) for line in lines] == [0, 1, 2, 3]
    assert model.plru[9] == 0b000

    load(model, lines[0])
    assert model.plru[9] == 0b011
    store(model, lines[3], 1)
    assert model.plru[9] == 0b010

    load(model, address(7, 9))
    assert model.find_line(address(7, 9)) == 1
    assert model.find_line(lines[1]) is None


# requests
@pytest.mark.parametrize("size", range(6))
def test_aligned_sizes_are_served(size):
    model = L1dModel()
    addr = 0x4000 + (1 << size)
    response = store(model, addr, (1 << (8 << size)) - 1, size=size)
    assert response == Response(2, 0, False, True)
    assert load(model, addr, size=size).data == (1 << (8 << size)) - 1


@pytest.mark.parametrize("size, addr", [(1, 0x101), (2, 0x102), (3, 0x104), (4, 0x108), (5, 0x110), (6, 0x0), (7, 0x0)])
def test_misaligned_and_bad_size_have_no_effect(size, addr):
    model = L1dModel()
    assert store(model, addr, 0xFF, size=size) == Response(2, 0, True, True)
    assert load(model, addr, size=size) == Response(1, 0, True, False)
    assert all(value == 0 for value in model.counters().values())
    assert model.find_line(addr) is None
    assert model.plru == [0] * 128


def test_load_miss_then_hit_returns_memory():
    model = L1dModel()
    expected = model.memory.read(0x12345678, 2)
    first = load(model, 0x12345678, size=2)
    second = load(model, 0x12345678, size=2, id=9)
    assert first == Response(1, expected, False, False)
    assert second == Response(9, expected, False, False)
    assert counters(model, LOAD_MISSES=1, LOAD_HITS=1, REFILLS=1)


def test_store_data_is_right_justified_and_load_zero_extended():
    model = L1dModel()
    store(model, 0x2000, 0xAABBCCDD_11223344, size=3)
    store(model, 0x2002, 0xFFFF_5566, size=1)
    assert load(model, 0x2000, size=3).data == 0xAABBCCDD_55663344
    assert load(model, 0x2004, size=0).data == 0xDD
    row = load(model, 0x2000, size=5).data
    assert row & 0xFFFFFFFFFFFFFFFF == 0xAABBCCDD_55663344
    assert row >> 64 == model.memory.read(0x2008, 3) | (model.memory.read(0x2010, 4) << 64)


def test_write_back_write_allocate():
    model = L1dModel()
    victim = address(1, 3)
    store(model, victim + 8, 0x1122, size=1)
    assert model.find_line(victim) == 0
    assert model.way_state(3, 0).dirty
    assert model.memory.read(victim + 8, 1) != 0x1122
    assert counters(model, STORE_MISSES=1, REFILLS=1, WRITEBACKS=0)

    for tag in range(2, 6):
        load(model, address(tag, 3))
    assert model.find_line(victim) is None
    assert model.memory.read(victim + 8, 1) == 0x1122
    assert counters(model, WRITEBACKS=1, LOAD_MISSES=4, REFILLS=5)


def test_clean_eviction_writes_nothing():
    model = L1dModel()
    for tag in range(5):
        load(model, address(tag, 0))
    assert counters(model, WRITEBACKS=0)
    assert model.memory.lines == {}


def test_fifth_line_of_a_set_evicts_the_pseudo_lru_way():
    model = L1dModel()
    for tag in range(5):
        load(model, address(tag, 77))
    assert model.find_line(address(0, 77)) is None
    assert model.find_line(address(4, 77)) == 0
    assert load(model, address(0, 77)).data == model.memory.read(address(0, 77), 3)
    assert counters(model, LOAD_MISSES=6, LOAD_HITS=0)


def test_port_refuses_requests_outside_the_field_ranges():
    with pytest.raises(ValueError):
        load(L1dModel(), 1 << 40)
    with pytest.raises(ValueError):
        load(L1dModel(), 0, size=8)


# admission with outstanding misses
def test_fifth_miss_to_one_set_waits_for_a_way():
    model = L1dModel(auto_refill=False)
    for tag in range(5):
        assert load(model, address(tag, 5), id=tag) is None
    assert counters(model, LOAD_MISSES=5)
    assert model.refillable() == [address(tag, 5) for tag in range(4)]
    with pytest.raises(RuntimeError):
        model.refill(address(4, 5))

    responses = model.refill(address(2, 5))
    assert responses == [Response(2, model.memory.read(address(2, 5), 3), False, False)]
    assert address(4, 5) in model.refillable()
    assert model.refill(address(4, 5)) == [Response(4, model.memory.read(address(4, 5), 3), False, False)]
    assert model.find_line(address(4, 5)) is not None
    assert model.pending() == [address(0, 5), address(1, 5), address(3, 5)]


def test_three_disabled_ways_leave_one_line_per_set():
    model = L1dModel(auto_refill=False)
    assert model.apb_write(WAY_DISABLE, 0b1011) is False
    load(model, address(1, 6))
    load(model, address(2, 6))
    load(model, address(2, 7))
    assert address(2, 6) not in model.refillable()
    assert len(model.refill(address(1, 6))) == 1

    # the waiting miss claims way 2 as soon as the first one retires
    assert model.find_line(address(1, 6)) is None
    assert address(2, 6) in model.refillable()
    model.refill(address(2, 6))
    assert model.find_line(address(2, 6)) == 2
    assert model.find_line(address(1, 6)) is None


def test_miss_entry_and_load_slot_limits():
    model = L1dModel(auto_refill=False)
    for number in range(8):
        load(model, address(0, number), id=number)
    with pytest.raises(NotAdmitted):
        load(model, address(0, 8))
    for slot in range(3):
        load(model, address(0, 0, 8 * slot + 8), id=10 + slot)
    with pytest.raises(NotAdmitted):
        load(model, address(0, 0, 40))
    store(model, address(0, 0, 48), 5)
    assert counters(model, LOAD_MISSES=11, STORE_MISSES=1)
    assert len(model.refill(address(0, 0))) == 4


def test_waiting_stores_fill_the_store_buffer():
    model = L1dModel(auto_refill=False, store_buffer_entries=2)
    store(model, address(0, 1), 1)
    store(model, address(0, 1, 8), 2)
    store(model, address(0, 1, 32), 3)
    with pytest.raises(NotAdmitted):
        store(model, address(0, 2), 4)
    load(model, address(0, 1))
    with pytest.raises(NotAdmitted):
        store(model, address(0, 1, 16), 5)
    model.refill(address(0, 1))
    store(model, address(0, 2), 4)


def test_hit_is_served_while_its_set_has_a_miss_outstanding():
    model = L1dModel(auto_refill=False)
    load(model, address(1, 4))
    model.refill(address(1, 4))
    load(model, address(2, 4))
    assert load(model, address(1, 4), id=7) == Response(7, model.memory.read(address(1, 4), 3), False, False)
    assert counters(model, LOAD_HITS=1, LOAD_MISSES=2)


# ordering on one missing line
def test_store_after_waiting_load_does_not_reach_it():
    model = L1dModel(auto_refill=False)
    line = address(3, 11)
    original = model.memory.read(line, 3)
    assert load(model, line, id=1) is None
    assert store(model, line, 0xDEAD, id=2) == Response(2, 0, False, True)
    responses = model.refill(line)
    assert responses == [Response(1, original, False, False)]
    assert load(model, line, id=3).data == 0xDEAD


def test_store_load_store_to_one_row_keeps_both_stores():
    model = L1dModel(auto_refill=False)
    line = address(3, 12)
    store(model, line, 0x11, size=0)
    load(model, line, size=1, id=5)
    store(model, line + 1, 0x22, size=0)
    assert len(model.miss_entries[0].store_entries) == 2
    assert model.refill(line) == [Response(5, (model.memory.read(line + 1, 0) << 8) | 0x11, False, False)]
    assert load(model, line, size=1, id=6).data == 0x2211
    assert model.way_state(12, 0).dirty


def test_loads_and_stores_joining_a_miss_see_program_order():
    model = L1dModel(auto_refill=False)
    line = address(9, 40)
    store(model, line, 0xAAAA, size=1)
    load(model, line, size=1, id=1)
    store(model, line, 0xBBBB, size=1)
    load(model, line, size=1, id=3)
    assert [response.data for response in model.refill(line)] == [0xAAAA, 0xBBBB]


def test_random_traffic_matches_a_flat_memory():
    generator = random.Random(1)
    model = L1dModel(auto_refill=False)
    shadow = {}
    expected = {}
    answered = {}

    def settle(line):
        for response in model.refill(line):
            answered[response.id] = response

    for number in range(3000):
        size = generator.randrange(6)
        addr = address(generator.randrange(6), generator.randrange(3), generator.randrange(64)) & ~((1 << size) - 1)
        request = Request(generator.random() < 0.4, size, addr, number, generator.getrandbits(8 << size))
        if generator.random() < 0.01:
            model.apb_write(WAY_DISABLE, generator.randrange(15))
        while True:
            try:
                response = model.request(request)
                break
            except NotAdmitted:
                settle(generator.choice(model.refillable()))

        if request.write:
            for byte in range(1 << size):
                shadow[addr + byte] = (request.data >> (8 * byte)) & 0xFF
        else:
            expected[number] = sum(
                shadow.get(addr + byte, model.memory.initial_byte(addr + byte)) << (8 * byte) for byte in range(1 << size)
            )
            if response is not None:
                answered[number] = response
        if generator.random() < 0.3 and model.refillable():
            settle(generator.choice(model.refillable()))

    while model.refillable():
        settle(model.refillable()[0])
    assert model.pending() == []
    assert answered.keys() == expected.keys()
    assert all(answered[number].data == value for number, value in expected.items())
    assert model.counter("WRITEBACKS") > 0


# WAY_DISABLE
def test_way_disable_walk_writes_back_and_empties_the_way():
    model = L1dModel()
    lines = [address(tag, 20) for tag in range(4)]
    for tag, line in enumerate(lines):
        store(model, line, 0x100 + tag)
    assert model.apb_write(WAY_DISABLE, 0b0100) is False
    assert model.find_line(lines[2]) is None
    assert model.memory.read(lines[2], 3) == 0x102
    assert counters(model, WRITEBACKS=1)
    assert not model.status() & STATUS_WALK

    for tag in range(4, 12):
        load(model, address(tag, 20))
        assert model.find_line(address(tag, 20)) != 2
    assert not model.way_state(20, 2).valid
    assert load(model, lines[2]).data == 0x102

    model.apb_write(WAY_DISABLE, 0)
    for tag in range(12, 20):
        load(model, address(tag, 20))
    assert model.way_state(20, 2).valid


def test_disabling_every_way_is_refused():
    model = L1dModel()
    model.apb_write(WAY_DISABLE, 0b0111)
    assert model.apb_write(WAY_DISABLE, 0b1111) is True
    assert model.apb_write(WAY_DISABLE, 0b1000, strobe=0b0001) is False
    assert model.apb_read(WAY_DISABLE) == (0b1000, False)
    assert model.apb_write(WAY_DISABLE, 0xFF, strobe=0b0010) is False
    assert model.apb_read(WAY_DISABLE) == (0b1000, False)


def test_walk_waits_for_a_miss_into_the_disabled_way():
    model = L1dModel(auto_refill=False)
    for tag in range(3):
        load(model, address(tag, 5))
        model.refill(address(tag, 5))
    line = address(3, 5)
    store(model, line, 0x77)
    assert model.miss_entries[0].way == 3

    model.apb_write(WAY_DISABLE, 0b1000)
    assert model.status() & (STATUS_WALK | STATUS_BUSY) == STATUS_WALK | STATUS_BUSY
    load(model, address(4, 5))
    assert model.miss_entries[1].way != 3

    model.refill(line)
    assert not model.status() & STATUS_WALK
    assert all(not model.way_state(index, 3).valid for index in range(128))
    assert model.memory.read(line, 3) == 0x77
    model.refill(address(4, 5))
    assert model.find_line(line) is None
    assert load(model, line, id=8) is None
    assert model.refill(line) == [Response(8, 0x77, False, False)]


def test_way_may_hit_until_the_walk_runs():
    model = L1dModel(auto_refill=False)
    for tag in range(4):
        load(model, address(tag, 8))
        model.refill(address(tag, 8))
    load(model, address(0, 9))
    model.apb_write(WAY_DISABLE, 0b0010)
    assert store(model, address(1, 8), 0x99).error is False
    assert counters(model, STORE_HITS=1)
    model.refill(address(0, 9))
    assert model.find_line(address(1, 8)) is None
    assert model.memory.read(address(1, 8), 3) == 0x99


def test_core_reset_keeps_way_disable():
    model = L1dModel()
    model.apb_write(WAY_DISABLE, 0b0001)
    store(model, address(1, 2), 0x55)
    assert model.memory.read(address(1, 2), 3) != 0x55
    model.core_reset()

    assert model.apb_read(WAY_DISABLE) == (0b0001, False)
    assert model.find_line(address(1, 2)) is None
    assert all(value == 0 for value in model.counters().values())
    for tag in range(6):
        load(model, address(tag, 2))
    assert not model.way_state(2, 0).valid
    assert load(model, address(1, 2)).data == model.memory.read(address(1, 2), 3)
    assert model.memory.read(address(1, 2), 3) != 0x55


# tag parity
def test_parity_error_on_clean_line_refetches():
    model = L1dModel()
    line = address(0x123, 50)
    load(model, line)
    model.flip_tag_bits(50, 0, 1 << 4)
    assert not parity_good(model.way_state(50, 0).tag_field)
    assert load(model, line).data == model.memory.read(line, 3)
    assert counters(model, PARITY_ERRORS=1, LOAD_MISSES=2, REFILLS=2)
    assert not model.status() & STATUS_UNCORRECTABLE
    assert model.find_line(line) == 0


def test_parity_error_on_dirty_line_loses_it():
    model = L1dModel()
    line = address(0x45, 51)
    store(model, line, 0xCAFE)
    model.flip_tag_bits(51, 0, 1 << 27)
    assert load(model, line).data == model.memory.read(line, 3)
    assert model.memory.read(line, 3) != 0xCAFE
    assert counters(model, PARITY_ERRORS=1, WRITEBACKS=0)
    assert model.status() & STATUS_UNCORRECTABLE


def test_parity_error_in_another_way_of_the_set():
    model = L1dModel()
    load(model, address(1, 52))
    load(model, address(2, 52))
    model.flip_tag_bits(52, 1, 1)
    assert load(model, address(1, 52)).error is False
    assert counters(model, PARITY_ERRORS=1, LOAD_HITS=1)
    assert not model.way_state(52, 1).valid


def test_flips_in_unused_tag_bits_are_harmless():
    model = L1dModel()
    load(model, address(1, 53))
    model.flip_tag_bits(53, 0, 0xF000_0000)
    load(model, address(1, 53))
    assert counters(model, PARITY_ERRORS=0, LOAD_HITS=1)


def test_tag_field_has_even_parity():
    assert tag_field(0b111) == 0b111 | (1 << 27)
    assert tag_field(0b11) == 0b11
    assert parity_good(tag_field(0x5A5A5A5))


# AXI errors
def test_read_error_fails_waiting_loads_and_drops_waiting_stores():
    model = L1dModel(auto_refill=False)
    line = address(6, 60)
    model.memory.read_errors.add(line)
    load(model, line, id=1)
    store(model, line + 8, 0x1, id=2)
    store(model, line + 40, 0x2, id=3)
    load(model, line + 16, id=4)
    assert model.refill(line) == [Response(1, 0, True, False), Response(4, 0, True, False)]
    assert counters(model, AXI_READ_ERRORS=1, DROPPED_STORES=2, REFILLS=0)
    assert model.status() & (STATUS_AXI_READ_ERROR | STATUS_STORE_DROPPED) == STATUS_AXI_READ_ERROR | STATUS_STORE_DROPPED
    assert model.find_line(line) is None

    model.memory.read_errors.clear()
    load(model, line + 8, id=5)
    assert model.refill(line)[0].data == model.memory.read(line + 8, 3)


def test_read_error_with_automatic_refill():
    model = L1dModel()
    model.memory.read_errors.add(address(1, 1))
    assert load(model, address(1, 1), id=3) == Response(3, 0, True, False)
    assert store(model, address(1, 1), 4) == Response(2, 0, False, True)
    assert counters(model, AXI_READ_ERRORS=2, DROPPED_STORES=1, LOAD_MISSES=1, STORE_MISSES=1)
    assert model.status() & STATUS_STORE_DROPPED


def test_read_error_without_stores_sets_no_drop_flag():
    model = L1dModel()
    model.memory.read_errors.add(address(1, 1))
    load(model, address(1, 1))
    assert not model.status() & STATUS_STORE_DROPPED


def test_write_error_is_counted_and_loses_the_data():
    model = L1dModel()
    line = address(2, 70)
    model.memory.write_errors.add(line)
    store(model, line, 0xBEEF)
    model.apb_write(WAY_DISABLE, 0b0001)
    assert counters(model, WRITEBACKS=1, AXI_WRITE_ERRORS=1)
    assert model.status() & STATUS_AXI_WRITE_ERROR
    assert model.memory.read(line, 3) != 0xBEEF


# APB registers
def test_register_reset_values():
    model = L1dModel()
    assert model.apb_read(CTRL) == (0, False)
    assert model.apb_read(IDLE_THRESHOLD) == (0x10, False)
    assert model.apb_read(BREAK_EVEN) == (0x8, False)
    assert model.apb_read(WAY_DISABLE) == (0, False)
    assert model.apb_read(STATUS) == (STATUS_AWAKE, False)
    for name in COUNTER_NAMES:
        assert model.apb_read(counter_offset(name)) == (0, False)


@pytest.mark.parametrize("offset", [0x014, 0x018, 0x01C, 0x054, 0x100, 0xFFC])
def test_unmapped_addresses_answer_with_pslverr(offset):
    model = L1dModel()
    assert model.apb_read(offset) == (0, True)
    assert model.apb_write(offset, 0xFFFFFFFF) is True


def test_read_only_registers_refuse_writes():
    model = L1dModel()
    load(model, 0)
    assert model.apb_write(STATUS, 0) is True
    assert model.apb_write(counter_offset("LOAD_MISSES"), 0) is True
    assert model.apb_read(counter_offset("LOAD_MISSES")) == (1, False)


def test_configuration_writes_honour_fields_and_strobes():
    model = L1dModel()
    assert model.apb_write(CTRL, 3) is True
    assert model.apb_read(CTRL) == (0, False)
    assert model.apb_write(CTRL, 0x6) is False
    assert model.apb_read(CTRL) == (2, False)
    assert model.apb_write(IDLE_THRESHOLD, 0x12345678, strobe=0b0010) is False
    assert model.apb_read(IDLE_THRESHOLD) == (0x5610, False)
    assert model.apb_write(BREAK_EVEN + 3, 0xFFFFFFFF) is False
    assert model.apb_read(BREAK_EVEN + 2) == (0xFFFF, False)


def test_counters_and_status_read_in_core_reset():
    model = L1dModel()
    load(model, 0)
    model.assert_core_reset()
    assert model.apb_read(counter_offset("LOAD_MISSES")) == (0, True)
    assert model.apb_read(STATUS) == (0, True)
    assert model.apb_read(CTRL) == (0, False)
    assert model.apb_write(CTRL, 1) is False
    with pytest.raises(PortInReset):
        load(model, 0)
    model.release_core_reset()
    assert model.apb_read(CTRL) == (1, False)
    assert load(model, 0).error is False
    assert model.apb_read(counter_offset("LOAD_MISSES")) == (1, False)


def test_counters_wrap_at_32_bits():
    model = L1dModel()
    model.counter_values[COUNTER_NAMES.index("LOAD_HITS")] = 0xFFFFFFFF
    load(model, 0)
    load(model, 0)
    assert model.apb_read(counter_offset("LOAD_HITS")) == (0, False)


# resets
def test_core_reset_empties_cache_and_clears_status():
    model = L1dModel(auto_refill=False)
    model.apb_write(CTRL, POLICY_DOUBLE)
    model.memory.read_errors.add(address(1, 1))
    load(model, address(1, 1))
    model.refill(address(1, 1))
    load(model, address(2, 2))
    model.core_reset()
    assert model.pending() == []
    assert model.status() == STATUS_AWAKE
    assert model.apb_read(CTRL) == (POLICY_DOUBLE, False)
    assert model.plru == [0] * 128


def test_apb_reset_keeps_the_cache():
    model = L1dModel()
    model.apb_write(CTRL, POLICY_TIME)
    model.apb_write(WAY_DISABLE, 0b0001)
    store(model, address(1, 3), 0x42)
    model.assert_apb_reset()
    with pytest.raises(PortInReset):
        model.apb_read(CTRL)
    assert load(model, address(1, 3)).data == 0x42
    model.release_apb_reset()

    assert model.apb_read(CTRL) == (0, False)
    assert model.apb_read(WAY_DISABLE) == (0, False)
    assert model.apb_read(IDLE_THRESHOLD) == (0x10, False)
    assert model.apb_read(counter_offset("LOAD_HITS")) == (1, False)
    for tag in range(2, 6):
        load(model, address(tag, 3))
    assert model.way_state(3, 0).valid


def test_apb_reset_drops_a_pending_walk():
    model = L1dModel(auto_refill=False)
    load(model, address(1, 3))
    model.apb_write(WAY_DISABLE, 0b0001)
    assert model.status() & STATUS_WALK
    model.apb_reset()
    model.refill(address(1, 3))
    assert not model.status() & STATUS_WALK
    assert model.find_line(address(1, 3)) == 0


# sleep control
def trace(text):
    return [character == "1" for character in text]


def gates(cycles):
    return "".join("1" if cycle.gate_enable else "0" for cycle in cycles)


BUSY = trace("1110000000001100000000")
WAKE = trace("1000000000001000000000")


def test_policy_awake_never_sleeps():
    cycles = sleep_trace(POLICY_AWAKE, 0, 8, BUSY, WAKE)
    assert gates(cycles) == "1" * len(BUSY)


def test_time_based_policy_waits_for_the_threshold():
    assert gates(sleep_trace(POLICY_TIME, 0, 8, BUSY, WAKE)) == "1110000000001100000000"
    assert gates(sleep_trace(POLICY_TIME, 4, 8, BUSY, WAKE)) == "1111111000001111110000"
    cycles = sleep_trace(POLICY_TIME, 4, 8, BUSY, WAKE)
    assert [index for index, cycle in enumerate(cycles) if cycle.sleep_event] == [7, 18]
    assert sum(cycle.sleep_cycle for cycle in cycles) == 9
    assert [index for index, cycle in enumerate(cycles) if cycle.short_sleep] == [12]


def test_wake_opens_the_gate_in_its_own_cycle():
    busy = trace("000000111000")
    wake = trace("000001000000")
    cycles = sleep_trace(POLICY_TIME, 0, 2, busy, wake)
    assert gates(cycles) == "000001111000"
    assert cycles[0].sleep_event
    assert not cycles[5].short_sleep


def test_double_checked_policy_needs_two_long_idle_periods():
    busy = trace("0000011000001100000110000")
    wake = trace("0000010000001000000100000")
    cycles = sleep_trace(POLICY_DOUBLE, 0, 4, busy, wake)
    assert gates(cycles) == "1111111111111100000110000"

    cycles = sleep_trace(POLICY_DOUBLE, 0, 6, busy, wake)
    assert gates(cycles) == "1" * len(busy)


def test_double_checked_history_shifts_and_short_sleeps():
    controller = SleepController()
    pattern = [(1, 1), (1, 0)] + [(0, 0)] * 5 + [(1, 1)] + [(0, 0)] * 5 + [(1, 1), (0, 0), (0, 0), (1, 1), (0, 0)]
    results = [controller.step(POLICY_DOUBLE, 0, 4, bool(b), bool(w)) for b, w in pattern]
    assert gates(results) == "111111111111110011"
    assert [index for index, cycle in enumerate(results) if cycle.sleep_event] == [14]
    assert [index for index, cycle in enumerate(results) if cycle.short_sleep] == [16]
    assert controller.history == 0b10


def test_policy_change_takes_effect_next_cycle():
    controller = SleepController(POLICY_AWAKE)
    assert controller.step(POLICY_TIME, 0, 8, False, False).gate_enable
    assert not controller.step(POLICY_TIME, 0, 8, False, False).gate_enable
    controller.step(POLICY_AWAKE, 0, 8, False, False)
    cycle = controller.step(POLICY_AWAKE, 0, 8, False, False)
    assert cycle.gate_enable and not cycle.short_sleep


def test_double_checked_decision_holds_for_the_idle_period():
    controller = SleepController(POLICY_DOUBLE)
    controller.history = 0b11
    assert controller.step(POLICY_DOUBLE, 0, 4, True, True).gate_enable
    assert not controller.step(POLICY_DOUBLE, 0, 4, False, False).gate_enable
    assert not controller.step(POLICY_AWAKE, 0, 4, False, False).gate_enable
    assert controller.step(POLICY_DOUBLE, 0, 4, False, False).gate_enable
    assert controller.step(POLICY_DOUBLE, 0, 4, False, False).gate_enable


def test_reset_counts_as_an_active_cycle():
    assert not SleepController(POLICY_TIME, 0).awake
    assert SleepController(POLICY_TIME, 1).awake
    assert SleepController(POLICY_DOUBLE).awake


def test_sleep_counters_follow_the_trace():
    model = L1dModel()
    model.apb_write(CTRL, POLICY_TIME)
    model.apb_write(IDLE_THRESHOLD, 4)
    model.run_sleep(BUSY, WAKE)
    assert counters(model, SLEEP_EVENTS=2, SLEEP_CYCLES=9, SHORT_SLEEPS=1)
    assert not model.status() & STATUS_AWAKE

    model.assert_core_reset()
    cycles = model.run_sleep(BUSY, WAKE)
    assert gates(cycles) == "1" * len(BUSY)
    model.apb_write(IDLE_THRESHOLD, 0)
    model.release_core_reset()
    assert counters(model, SLEEP_EVENTS=0, SLEEP_CYCLES=0)
    assert model.status() & STATUS_AWAKE
    assert gates(model.run_sleep([False], [False])) == "0"
