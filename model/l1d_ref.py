"""Transaction-level reference model of the Blantyre-L1D data cache.

Requests are applied in acceptance order and each returns its response. By
default a miss is refilled at once. With ``auto_refill=False`` a miss stays
outstanding until ``refill()`` is called for its line, so loads and stores
can wait on one miss entry as they do in the hardware.

Tree pseudo-LRU, three bits a set, held as the integer ``b2 b1 b0``:

====  ============================================================
bit   meaning
====  ============================================================
b0    root: 0 points the victim at ways 0 and 1, 1 at ways 2 and 3
b1    pair of ways 0 and 1: 0 points at way 0, 1 at way 1
b2    pair of ways 2 and 3: 0 points at way 2, 1 at way 3
====  ============================================================

A touch of way w (a load or store hit at its first lookup, or a fill) turns
the two bits on the path of w away from it:

====  ======  ======  ======
way   b0      b1      b2
====  ======  ======  ======
0     1       1       kept
1     1       0       kept
2     0       kept    1
3     0       kept    0
====  ======  ======  ======

Replays, walks and evictions leave the bits alone. The reset value is 0.

The victim is chosen when the miss entry is allocated, from the eligible
ways, which are enabled in WAY_DISABLE and not claimed by another miss entry
of the set. An invalid eligible way wins first, lowest number first.
Otherwise the search starts at b0 and follows each bit. Where the side a bit
points at holds no eligible way, the search takes the other side. A dirty
victim is written back at allocation, and the fill touches the way later.

Memory that was never written reads as
``(((address ^ seed) * 0x9E3779B97F4A7C15) mod 2**64) >> 56`` for every byte
address, with seed 0 by default.
"""

from __future__ import annotations

from dataclasses import dataclass, field
from typing import Iterable, NamedTuple

# sizes
ADDRESS_BITS = 40
ADDRESS_MASK = (1 << ADDRESS_BITS) - 1
LINE_BYTES = 64
ROW_BYTES = 32
SETS = 128
WAYS = 4
TAG_BITS = 27
TAG_MASK = (1 << TAG_BITS) - 1
PARITY_BIT = 27
MISS_ENTRIES = 8
LOADS_PER_MISS = 4
SB_ENTRIES = 6
MAX_SIZE = 5
COUNTER_MASK = 0xFFFFFFFF

# sleep policies
POLICY_AWAKE = 0
POLICY_TIME = 1
POLICY_DOUBLE = 2

# register map
CTRL = 0x000
IDLE_THRESHOLD = 0x004
BREAK_EVEN = 0x008
WAY_DISABLE = 0x00C
STATUS = 0x010
COUNTER_BASE = 0x020
COUNTER_NAMES = (
    "LOAD_HITS",
    "LOAD_MISSES",
    "STORE_HITS",
    "STORE_MISSES",
    "REFILLS",
    "WRITEBACKS",
    "SLEEP_EVENTS",
    "SLEEP_CYCLES",
    "SHORT_SLEEPS",
    "PARITY_ERRORS",
    "AXI_READ_ERRORS",
    "AXI_WRITE_ERRORS",
    "DROPPED_STORES",
)
COUNTER_OFFSETS = {COUNTER_BASE + 4 * number: name for number, name in enumerate(COUNTER_NAMES)}

CONFIG_RESET = {CTRL: 0, IDLE_THRESHOLD: 0x0010, BREAK_EVEN: 0x0008, WAY_DISABLE: 0}
CONFIG_FIELDS = {CTRL: 0x3, IDLE_THRESHOLD: 0xFFFF, BREAK_EVEN: 0xFFFF, WAY_DISABLE: 0xF}

# STATUS bits
STATUS_AWAKE = 1 << 0
STATUS_BUSY = 1 << 1
STATUS_WALK = 1 << 2
STATUS_STORE_DROPPED = 1 << 8
STATUS_UNCORRECTABLE = 1 << 9
STATUS_AXI_READ_ERROR = 1 << 10
STATUS_AXI_WRITE_ERROR = 1 << 11


class Request(NamedTuple):
    write: bool
    size: int
    address: int
    id: int = 0
    data: int = 0


class Response(NamedTuple):
    id: int
    data: int
    error: bool
    write: bool


class ApbResult(NamedTuple):
    data: int
    error: bool


class SleepCycle(NamedTuple):
    gate_enable: bool
    sleep_event: bool
    sleep_cycle: bool
    short_sleep: bool


class NotAdmitted(Exception):
    """The request needs a resource that is not free, so req_ready holds it back."""


class PortInReset(Exception):
    """The port accepts no transfer while the logic behind it is in reset."""


# address fields
def split_address(address: int) -> tuple[int, int, int]:
    return (address >> 13) & TAG_MASK, (address >> 6) & (SETS - 1), address & (LINE_BYTES - 1)


def line_address(address: int) -> int:
    return address & ADDRESS_MASK & ~(LINE_BYTES - 1)


def tag_field(tag: int) -> int:
    return tag | (parity(tag) << PARITY_BIT)


def parity(value: int) -> int:
    return bin(value).count("1") & 1


def parity_good(field_value: int) -> bool:
    return parity(field_value & TAG_MASK) == (field_value >> PARITY_BIT) & 1


def request_valid(request: Request) -> bool:
    return request.size <= MAX_SIZE and request.address % (1 << request.size) == 0


# tree pseudo-LRU
def plru_touch(bits: int, way: int) -> int:
    if way < 2:
        bits |= 0b001
        bits = (bits & ~0b010) | (0b010 if way == 0 else 0)
    else:
        bits &= ~0b001
        bits = (bits & ~0b100) | (0b100 if way == 2 else 0)
    return bits


def plru_victim(bits: int, eligible: int = 0xF) -> int:
    if eligible & 0xF == 0:
        raise ValueError("no eligible way")

    right = bits & 0b001
    if eligible & (0b1100 if right else 0b0011) == 0:
        right ^= 1

    if right:
        way = 3 if bits & 0b100 else 2
    else:
        way = 1 if bits & 0b010 else 0
    if not eligible & (1 << way):
        way ^= 1
    return way


def choose_victim(valid: list[bool], bits: int, eligible: int) -> int:
    for way in range(WAYS):
        if eligible & (1 << way) and not valid[way]:
            return way
    return plru_victim(bits, eligible)


class Memory:
    """Sparse backing store behind the AXI port, one 64-byte line a key."""

    def __init__(self, seed: int = 0):
        self.seed = seed
        self.lines: dict[int, bytearray] = {}
        self.read_errors: set[int] = set()
        self.write_errors: set[int] = set()

    def initial_byte(self, address: int) -> int:
        return (((address ^ self.seed) * 0x9E3779B97F4A7C15) & 0xFFFFFFFFFFFFFFFF) >> 56

    def read_line(self, address: int) -> bytearray:
        base = line_address(address)
        if base in self.lines:
            return bytearray(self.lines[base])
        return bytearray(self.initial_byte(base + offset) for offset in range(LINE_BYTES))

    def write_line(self, address: int, data: bytes) -> None:
        self.lines[line_address(address)] = bytearray(data)

    def read(self, address: int, size: int) -> int:
        line = self.read_line(address)
        offset = address & (LINE_BYTES - 1)
        return int.from_bytes(line[offset:offset + (1 << size)], "little")


class SleepController:
    """Cycle-level sleep control of the miss-path clock gates.

    Every ``step`` is one ``clk`` cycle. ``busy`` and ``wake`` are the values
    in that cycle. The gate is open in a cycle when busy, wake or the awake
    flop is set, so a wake opens it in its own cycle. The awake flop for the
    next cycle is computed at the end of the step from the configuration of
    this step, so a policy write takes effect one cycle later.

    An idle cycle has neither busy nor wake, and an idle period is a run of
    idle cycles. Its length is counted under every policy and saturates above
    16 bits. When the period ends, a bit is shifted into the history (new bit
    in bit 0): 1 when the period lasted at least BREAK_EVEN cycles. A period
    still open at the end of a trace adds no bit. Under the double-checked
    policy the awake flop is decided in the last active cycle and then held
    for the whole idle period.

    Reset counts as an active cycle, so the first cycle after reset is the
    first idle cycle (closed at once under the time-based policy with
    IDLE_THRESHOLD 0). A sleep is short when a busy or wake cycle ends it
    after fewer than BREAK_EVEN closed cycles.
    """

    def __init__(self, policy: int = POLICY_AWAKE, idle_threshold: int = CONFIG_RESET[IDLE_THRESHOLD]) -> None:
        self.reset(policy, idle_threshold)

    def reset(self, policy: int = POLICY_AWAKE, idle_threshold: int = CONFIG_RESET[IDLE_THRESHOLD]) -> None:
        self.idle_cycles = 0
        self.history = 0
        self.closed_cycles = 0
        self.gate_was_open = True
        self.awake = self._awake_after_active(policy, idle_threshold)

    def _awake_after_active(self, policy: int, idle_threshold: int) -> bool:
        if policy == POLICY_TIME:
            return idle_threshold != 0
        if policy == POLICY_DOUBLE:
            return self.history != 0b11
        return True

    def step(self, policy: int, idle_threshold: int, break_even: int, busy: bool, wake: bool) -> SleepCycle:
        gate = bool(busy or wake or self.awake)
        active = bool(busy or wake)

        # events of this cycle
        sleep_event = not gate and self.gate_was_open
        short_sleep = active and not self.gate_was_open and self.closed_cycles < break_even
        result = SleepCycle(gate, sleep_event, not gate, short_sleep)

        # closed run
        self.closed_cycles = 0 if gate else self.closed_cycles + 1
        self.gate_was_open = gate

        # idle period, history and the awake flop for the next cycle
        if active:
            if self.idle_cycles:
                self.history = ((self.history << 1) | int(self.idle_cycles >= break_even)) & 0b11
            self.idle_cycles = 0
            self.awake = self._awake_after_active(policy, idle_threshold)
        else:
            self.idle_cycles = min(self.idle_cycles + 1, 0x10000)
            if policy == POLICY_TIME:
                self.awake = self.idle_cycles < idle_threshold
            elif policy != POLICY_DOUBLE:
                self.awake = True
        return result


def sleep_trace(policy: int, idle_threshold: int, break_even: int,
                busy: Iterable[bool], wake: Iterable[bool]) -> list[SleepCycle]:
    controller = SleepController(policy, idle_threshold)
    return [controller.step(policy, idle_threshold, break_even, b, w) for b, w in zip(busy, wake, strict=True)]


@dataclass
class Way:
    tag_field: int = 0
    valid: bool = False
    dirty: bool = False
    data: bytearray = field(default_factory=lambda: bytearray(LINE_BYTES))


@dataclass
class StoreEntry:
    row: int
    open: bool = True


@dataclass
class MissEntry:
    number: int
    line: int
    index: int
    way: int | None
    operations: list[Request] = field(default_factory=list)
    loads: int = 0
    store_entries: list[StoreEntry] = field(default_factory=list)


class L1dModel:
    def __init__(self, memory: Memory | None = None, auto_refill: bool = True,
                 store_buffer_entries: int = SB_ENTRIES):
        self.memory = memory if memory is not None else Memory()
        self.auto_refill = auto_refill
        self.store_buffer_entries = store_buffer_entries
        self.registers = dict(CONFIG_RESET)
        self.core_in_reset = False
        self.apb_in_reset = False
        self._clear_core()

    def _clear_core(self) -> None:
        self.sets = [[Way() for _ in range(WAYS)] for _ in range(SETS)]
        self.plru = [0] * SETS
        self.counter_values = [0] * len(COUNTER_NAMES)
        self.sticky = 0
        self.miss_entries: list[MissEntry] = []
        self.walk_ways = 0
        self.walk_waits_for: list[MissEntry] = []
        self.sleep = SleepController(self.registers[CTRL], self.registers[IDLE_THRESHOLD])
        self.gate_open = True

    # configuration seen by the core
    @property
    def policy(self) -> int:
        return self.registers[CTRL]

    @property
    def way_disable(self) -> int:
        return self.registers[WAY_DISABLE]

    # counters and status
    def _count(self, name: str, amount: int = 1) -> None:
        number = COUNTER_NAMES.index(name)
        self.counter_values[number] = (self.counter_values[number] + amount) & COUNTER_MASK

    def counter(self, name: str) -> int:
        return self.counter_values[COUNTER_NAMES.index(name)]

    def counters(self) -> dict[str, int]:
        return dict(zip(COUNTER_NAMES, self.counter_values))

    def status(self) -> int:
        value = self.sticky
        if self.gate_open:
            value |= STATUS_AWAKE
        if self.miss_entries or self.walk_ways:
            value |= STATUS_BUSY
        if self.walk_ways:
            value |= STATUS_WALK
        return value

    # inspection
    def find_line(self, address: int) -> int | None:
        tag, index, _ = split_address(address)
        for way, entry in enumerate(self.sets[index]):
            if entry.valid and entry.tag_field & TAG_MASK == tag:
                return way
        return None

    def way_state(self, index: int, way: int) -> Way:
        return self.sets[index][way]

    def pending(self) -> list[int]:
        return [entry.line for entry in self.miss_entries]

    # lines whose refill can be written now: a way is claimed, or the refill fails anyway
    def refillable(self) -> list[int]:
        return [entry.line for entry in self.miss_entries if entry.way is not None or entry.line in self.memory.read_errors]

    # fault injection
    def flip_tag_bits(self, index: int, way: int, mask: int) -> None:
        self.sets[index][way].tag_field ^= mask & 0xFFFFFFFF

    # request port
    def request(self, request: Request) -> Response | None:
        if self.core_in_reset:
            raise PortInReset("rst_n")
        if not 0 <= request.address <= ADDRESS_MASK or not 0 <= request.size < 8:
            raise ValueError("request fields out of range of req_addr or req_size")
        if not request_valid(request):
            return Response(request.id, 0, True, request.write)

        tag, index, offset = split_address(request.address)
        base = line_address(request.address)
        ways = self.sets[index]

        # lookup without side effects
        bad_ways = [way for way in range(WAYS) if ways[way].valid and not parity_good(ways[way].tag_field)]
        hit_way = None
        for way in range(WAYS):
            if way not in bad_ways and ways[way].valid and ways[way].tag_field & TAG_MASK == tag:
                hit_way = way
        entry = next((item for item in self.miss_entries if item.line == base), None)

        # admission, checked before any state changes
        if hit_way is None:
            self._admit(request, index, entry)

        # one count for the lookup, however many ways are bad
        if bad_ways:
            self._count("PARITY_ERRORS")
        for way in bad_ways:
            self._parity_error(index, way)

        # hit
        if hit_way is not None:
            line = ways[hit_way]
            self.plru[index] = plru_touch(self.plru[index], hit_way)
            if request.write:
                _merge(line.data, offset, request)
                line.dirty = True
                self._count("STORE_HITS")
                return Response(request.id, 0, False, True)
            self._count("LOAD_HITS")
            return Response(request.id, _extract(line.data, offset, request.size), False, False)

        # miss
        if entry is None:
            entry = self._allocate(base, index)
        self._join(entry, request, offset)
        self._count("STORE_MISSES" if request.write else "LOAD_MISSES")

        responses = self.refill(base) if self.auto_refill else []
        if request.write:
            return Response(request.id, 0, False, True)
        return next((item for item in responses if item.id == request.id and not item.write), None)

    def _admit(self, request: Request, index: int, entry: MissEntry | None) -> None:
        if entry is None:
            if len(self.miss_entries) >= MISS_ENTRIES:
                raise NotAdmitted("every miss entry is in use")
        elif not request.write and entry.loads >= LOADS_PER_MISS:
            raise NotAdmitted("every load slot of the miss entry is in use")

        if request.write and not self._store_merges(entry, request):
            waiting = sum(len(item.store_entries) for item in self.miss_entries)
            if waiting >= self.store_buffer_entries:
                raise NotAdmitted("every store buffer entry waits on a miss")

    def _store_merges(self, entry: MissEntry | None, request: Request) -> bool:
        if entry is None:
            return False
        row = (request.address >> 5) & 1
        youngest = next((item for item in reversed(entry.store_entries) if item.row == row), None)
        return youngest is not None and youngest.open

    def _eligible(self, index: int) -> int:
        eligible = ~self.way_disable & 0xF
        for entry in self.miss_entries:
            if entry.index == index and entry.way is not None:
                eligible &= ~(1 << entry.way)
        return eligible

    def _allocate(self, base: int, index: int) -> MissEntry:
        used = {entry.number for entry in self.miss_entries}
        number = min(set(range(MISS_ENTRIES)) - used)
        entry = MissEntry(number, base, index, None)
        self._claim(entry)
        self.miss_entries.append(entry)
        return entry

    # A miss whose set has no enabled, unclaimed way waits with its way pending and
    # claims one later, when another entry of the set retires.
    def _claim(self, entry: MissEntry) -> None:
        eligible = self._eligible(entry.index)
        if eligible == 0:
            return
        ways = self.sets[entry.index]
        victim = choose_victim([way.valid for way in ways], self.plru[entry.index], eligible)
        if ways[victim].valid and ways[victim].dirty:
            self._write_back(entry.index, victim)
        ways[victim].valid = False
        ways[victim].dirty = False
        entry.way = victim

    def _join(self, entry: MissEntry, request: Request, offset: int) -> None:
        entry.operations.append(request)
        row = offset >> 5
        youngest = next((item for item in reversed(entry.store_entries) if item.row == row), None)
        if request.write:
            if youngest is None or not youngest.open:
                entry.store_entries.append(StoreEntry(row))
        else:
            entry.loads += 1
            if youngest is not None:
                youngest.open = False

    def _write_back(self, index: int, way: int) -> None:
        line = self.sets[index][way]
        address = ((line.tag_field & TAG_MASK) << 13) | (index << 6)
        self._count("WRITEBACKS")
        if address in self.memory.write_errors:
            self._count("AXI_WRITE_ERRORS")
            self.sticky |= STATUS_AXI_WRITE_ERROR
        else:
            self.memory.write_line(address, line.data)

    def _parity_error(self, index: int, way: int) -> None:
        line = self.sets[index][way]
        if line.dirty:
            self.sticky |= STATUS_UNCORRECTABLE
        line.valid = False
        line.dirty = False

    # refill of an outstanding miss
    def refill(self, address: int) -> list[Response]:
        base = line_address(address)
        entry = next(item for item in self.miss_entries if item.line == base)
        if entry.way is None and base not in self.memory.read_errors:
            self._claim(entry)
            if entry.way is None:
                raise RuntimeError(f"refill of {base:#x} before a way of its set is free")
        self.miss_entries.remove(entry)
        responses = []

        if base in self.memory.read_errors:
            self._count("AXI_READ_ERRORS")
            self.sticky |= STATUS_AXI_READ_ERROR
            stores = sum(1 for item in entry.operations if item.write)
            if stores:
                self._count("DROPPED_STORES", stores)
                self.sticky |= STATUS_STORE_DROPPED
            responses = [Response(item.id, 0, True, False) for item in entry.operations if not item.write]
        else:
            line = self.sets[entry.index][entry.way]
            line.data = self.memory.read_line(base)
            line.dirty = False
            for item in entry.operations:
                offset = item.address & (LINE_BYTES - 1)
                if item.write:
                    _merge(line.data, offset, item)
                    line.dirty = True
                else:
                    responses.append(Response(item.id, _extract(line.data, offset, item.size), False, False))
            line.tag_field = tag_field(split_address(base)[0])
            line.valid = True
            self.plru[entry.index] = plru_touch(self.plru[entry.index], entry.way)
            self._count("REFILLS")

        # entries waiting for a way claim one in allocation order
        for waiting in self.miss_entries:
            if waiting.way is None:
                self._claim(waiting)

        self._try_walk()
        return responses

    # way-disable walk
    def _try_walk(self) -> None:
        if not self.walk_ways:
            return
        if any(entry in self.miss_entries for entry in self.walk_waits_for):
            return

        ways = self.walk_ways & self.way_disable
        self.walk_ways = 0
        self.walk_waits_for = []
        for index in range(SETS):
            for way in range(WAYS):
                line = self.sets[index][way]
                if not ways & (1 << way) or not line.valid:
                    continue
                if not parity_good(line.tag_field):
                    self._parity_error(index, way)
                    continue
                if line.dirty:
                    self._write_back(index, way)
                line.valid = False
                line.dirty = False

    # APB port
    def apb_write(self, address: int, value: int, strobe: int = 0xF) -> bool:
        if self.apb_in_reset:
            raise PortInReset("presetn")
        offset = address & 0xFFC
        if offset not in CONFIG_RESET:
            return True

        mask = sum(0xFF << (8 * byte) for byte in range(4) if strobe & (1 << byte))
        old = self.registers[offset]
        new = ((old & ~mask) | (value & mask)) & CONFIG_FIELDS[offset]
        if offset == CTRL and new == 3:
            return True
        if offset == WAY_DISABLE and new == 0xF:
            return True

        self.registers[offset] = new
        if offset == WAY_DISABLE and new & ~old and not self.core_in_reset:
            self.walk_ways |= new & ~old
            self.walk_waits_for.extend(self.miss_entries)
            self._try_walk()
        return False

    def apb_read(self, address: int) -> ApbResult:
        if self.apb_in_reset:
            raise PortInReset("presetn")
        offset = address & 0xFFC
        if offset in CONFIG_RESET:
            return ApbResult(self.registers[offset], False)
        if offset == STATUS or offset in COUNTER_OFFSETS:
            if self.core_in_reset:
                return ApbResult(0, True)
            if offset == STATUS:
                return ApbResult(self.status(), False)
            return ApbResult(self.counter(COUNTER_OFFSETS[offset]), False)
        return ApbResult(0, True)

    # sleep control
    def run_sleep(self, busy: Iterable[bool], wake: Iterable[bool]) -> list[SleepCycle]:
        cycles = []
        for b, w in zip(busy, wake, strict=True):
            if self.core_in_reset:
                cycles.append(SleepCycle(True, False, False, False))
                continue
            cycle = self.sleep.step(self.policy, self.registers[IDLE_THRESHOLD], self.registers[BREAK_EVEN], b, w)
            self._count("SLEEP_EVENTS", int(cycle.sleep_event))
            self._count("SLEEP_CYCLES", int(cycle.sleep_cycle))
            self._count("SHORT_SLEEPS", int(cycle.short_sleep))
            self.gate_open = cycle.gate_enable
            cycles.append(cycle)
        return cycles

    # resets
    def assert_core_reset(self) -> None:
        self.core_in_reset = True
        self._clear_core()

    def release_core_reset(self) -> None:
        self.core_in_reset = False
        self.sleep.reset(self.registers[CTRL], self.registers[IDLE_THRESHOLD])

    def core_reset(self) -> None:
        self.assert_core_reset()
        self.release_core_reset()

    # The walk pending at presetn covers ways that are now enabled again, so it is dropped.
    def assert_apb_reset(self) -> None:
        self.apb_in_reset = True
        self.registers = dict(CONFIG_RESET)
        self.walk_ways = 0
        self.walk_waits_for = []

    def release_apb_reset(self) -> None:
        self.apb_in_reset = False

    def apb_reset(self) -> None:
        self.assert_apb_reset()
        self.release_apb_reset()


# byte lanes
def _merge(line: bytearray, offset: int, request: Request) -> None:
    count = 1 << request.size
    line[offset:offset + count] = (request.data & ((1 << (8 * count)) - 1)).to_bytes(count, "little")


def _extract(line: bytearray, offset: int, size: int) -> int:
    return int.from_bytes(line[offset:offset + (1 << size)], "little")
