from collections import deque
from dataclasses import dataclass, field
from bisect import bisect_left, bisect_right

import grid
from grid import MASK32
from bfp import PRB_BYTES, compress
from descriptor import fields_valid, symbols_ahead, WINDOW_SYMBOLS
from framing import HEADER_BYTES, CPLANE_BYTES, uplane_packet, cplane_message
from timing import lead

CLK_NS = 1.0 / 1.10592
HCLK_NS = 2.5

# flag 16 bound on a C-plane message's first beat, and the margin that both model runs must keep to it
CPLANE_WAIT = 256
CPLANE_MARGIN = 32

STORE_ENTRIES = 64
QUEUE_ENTRIES = 32
LANE_CREDITS = 12
RADIO_UNITS = 4
LINKS = 2

ID_VALUE = 0x46485458
SYM_CYCLES_ADDRESS = 0x004
SRC_MAC_LO = 0x008
SRC_MAC_HI = 0x00C
STATUS_ADDRESS = 0x010

COUNTERS = {
    "DROP_INVALID": 0x020,
    "DROP_WINDOW": 0x024,
    "DROP_STALE": 0x028,
    "DROP_LATE": 0x02C,
    "ZERO_SECTIONS": 0x030,
    "FLUSH": 0x034,
    "WRITE_ORDER": 0x038,
}


def dst_lo(ru):
    return 0x100 + 0x10 * ru


def dst_hi(ru):
    return 0x104 + 0x10 * ru


def cp_adv(ru):
    return 0x108 + 0x10 * ru


def up_adv(ru):
    return 0x10C + 0x10 * ru


DEFAULTS = {0x000: ID_VALUE, SYM_CYCLES_ADDRESS: 39456, SRC_MAC_LO: 0, SRC_MAC_HI: 0}
WRITABLE = {SYM_CYCLES_ADDRESS: 0x3FFFF, SRC_MAC_LO: 0xFFFFFFFF, SRC_MAC_HI: 0xFFFF}
for unit in range(RADIO_UNITS):
    DEFAULTS.update({dst_lo(unit): 0, dst_hi(unit): 0, cp_adv(unit): 78912, up_adv(unit): 19728})
    WRITABLE.update({dst_lo(unit): 0xFFFFFFFF, dst_hi(unit): 0xFFFF,
                     cp_adv(unit): 0xFFFFF, up_adv(unit): 0xFFFFF})
CORE_REGISTERS = set(DEFAULTS) | {STATUS_ADDRESS} | set(COUNTERS.values())

# a section that ended this many symbols before a restart can no longer be placed by the store
ENDED_LIMIT = 255


def live(entries):
    return sum(1 for section in entries if section.dropped is None)


def hclk_to_clk(cycles):
    return int(cycles * HCLK_NS / CLK_NS + 0.999)


@dataclass
class Variant:
    name: str
    read_latency: int
    framer_delay: int
    entry_delay: int
    conversion: int
    write_rate: float
    frontier_delay: int
    walker_rate: float
    tready_density: dict
    ahb_core: int
    ahb_short: int
    reset_release: int
    cplane_delay: int
    headers: int


# the fast variant meets the idle latency of the interface document exactly
# headers: unsent headers that the framer holds, so the slow variant's lane runs one section further ahead
FAST = Variant("fast", read_latency=7, framer_delay=11, entry_delay=1, conversion=40,
               write_rate=1.0, frontier_delay=1, walker_rate=1.0,
               tready_density={2: 1.0, 3: 1.0}, ahb_core=hclk_to_clk(9),
               ahb_short=hclk_to_clk(2), reset_release=3, cplane_delay=2, headers=1)
SLOW = Variant("slow", read_latency=10, framer_delay=12, entry_delay=4, conversion=64,
               write_rate=0.85, frontier_delay=6, walker_rate=0.9,
               tready_density={2: 0.4, 3: 0.78}, ahb_core=hclk_to_clk(16),
               ahb_short=hclk_to_clk(4), reset_release=8, cplane_delay=8, headers=2)


@dataclass
class Scenario:
    name: str
    strobes: list = field(default_factory=list)
    descriptors: list = field(default_factory=list)
    writes: list = field(default_factory=list)
    slots: list = field(default_factory=list)
    tready: list = field(default_factory=list)
    ahb: list = field(default_factory=list)
    core_resets: list = field(default_factory=list)
    fabric_resets: list = field(default_factory=list)
    marks: list = field(default_factory=list)
    figure_symbol: int = None
    latency: bool = False
    cplane_bound: bool = False
    expect: tuple = ()
    end: int = 0

    def strobe_train(self, first_cycle, first_count, spacing, last_cycle):
        cycle, count = first_cycle, first_count
        while cycle <= last_cycle:
            self.strobes.append((cycle, count & 0xFFFFFFFF))
            cycle += spacing
            count += 1

    def strobe_cycle(self, count):
        for cycle, value in self.strobes:
            if value == count & 0xFFFFFFFF:
                return cycle
        raise KeyError(count)


@dataclass
class Section:
    number: int
    cycle: int
    descriptor: object
    taken: int = None
    section_id: int = None
    symbol: int = None
    epoch: int = 0
    port_outcome: str = None
    c_release: int = None
    u_release: int = None
    c_release_bound: bool = False
    u_release_bound: bool = False
    store_waits: int = 0
    entry: int = None
    c_outcome: str = None
    u_outcome: str = None
    c_sequence: int = None
    u_sequence: int = None
    c_start: int = None
    c_end: int = None
    u_start: int = None
    u_end: int = None
    c_config: tuple = None
    u_config: tuple = None
    first_read: int = None
    last_arrival: int = None
    begun: bool = False
    take: int = None
    checked: bool = False
    offered: int = None
    header_taken: int = None
    moved: int = None
    starved: bool = False
    dropped: str = None
    zero_prbs: set = field(default_factory=set)
    withdrawn: bool = False
    arrivals: list = field(default_factory=list)
    c_avail: int = None
    c_taken: int = None

    @property
    def link(self):
        return self.descriptor.layer & 1

    @property
    def queue(self):
        return (self.descriptor.ru, self.link)


class Message:
    def __init__(self, kind, section, length):
        self.kind = kind
        self.section = section
        self.length = length
        self.beats = (length + 31) // 32
        self.next_beat = 0
        self.popped = 0
        self.pop_times = []


class SymbolTime:
    def __init__(self, strobes, core_windows, conversion):
        self.times = []
        self.counts = []
        for cycle, count in sorted(strobes):
            taken = cycle + 1
            if any(start <= taken < stop for start, stop in core_windows):
                continue
            self.times.append(taken)
            self.counts.append(count)
        self.resets = sorted(start for start, stop in core_windows)
        self.conversion = conversion

    def count(self, cycle):
        # count of the last strobe, or None until a strobe has been converted since the last core reset
        position = bisect_right(self.times, cycle)
        if position == 0:
            return None
        resets = [start for start in self.resets if start <= cycle]
        first = bisect_left(self.times, resets[-1]) if resets else 0
        if first >= position or self.times[first] + self.conversion > cycle:
            return None
        return self.counts[position - 1]


class WriteSchedule:
    def __init__(self, scenario, variant, reset_windows, symbol_time):
        self.times = []
        self.frontiers = []
        frontier = grid.Frontier()
        clock = 0.0
        jobs = [(cycle, symbol, offset, count, None) for cycle, symbol, offset, count in scenario.writes]
        jobs += [(cycle, symbol, offset, 1, index) for cycle, index, symbol, offset in scenario.slots]
        jobs.sort(key=lambda job: job[0])
        resets = deque(sorted(reset_windows))
        for cycle, symbol, offset, count, forced in jobs:
            clock = max(clock, float(cycle))
            for step in range(count):
                while resets and resets[0][0] <= int(clock):
                    start, stop = resets.popleft()
                    frontier = grid.Frontier()
                    self.record(start, frontier)
                    clock = max(clock, float(stop))
                index = forced if forced is not None else grid.slot(symbol, offset + step)
                when = int(clock) + variant.frontier_delay
                frontier.write(index, symbol_time.count(when))
                self.record(when, frontier)
                clock += 1.0 / variant.write_rate
        for start, stop in resets:
            self.record(start, grid.Frontier())

    def record(self, when, frontier):
        if self.times:
            when = max(when, self.times[-1])
        self.times.append(when)
        self.frontiers.append(frontier.copy())

    def at(self, cycle):
        position = bisect_right(self.times, cycle)
        if position == 0:
            return grid.Frontier()
        return self.frontiers[position - 1]


def ahb_schedule(scenario, variant, core_windows, fabric_windows):
    effects = []
    accesses = []
    clock = 0
    for cycle, kind, address, value, mask in scenario.ahb:
        start = max(clock, cycle)
        for reset_start, reset_stop in fabric_windows:
            if reset_start <= start < reset_stop:
                start = reset_stop
        core_reset = any(a <= start < b for a, b in core_windows)
        short = core_reset or address not in CORE_REGISTERS
        stop = start + (variant.ahb_short if short else variant.ahb_core)
        cut = any(start < b and a < stop for a, b in fabric_windows)
        hit = any(start < a < stop for a, b in core_windows)
        accesses.append((start, stop, kind, address, cut or hit, core_reset))
        if kind == "W" and not short and not hit and address in WRITABLE:
            effects.append((stop, address, value & WRITABLE[address], cut))
        clock = stop
    return effects, accesses


class Simulation:
    def __init__(self, scenario, variant, horizon):
        self.scenario = scenario
        self.variant = variant
        self.horizon = horizon
        self.core_windows = []
        self.core_starts = {}
        for cycle, length in scenario.core_resets:
            run = cycle + length + variant.reset_release
            self.core_windows.append((cycle + 1, run))
            self.core_starts[cycle + 1] = run
        self.fabric_windows = [(cycle + 1, cycle + 1 + hclk_to_clk(length) + 2)
                               for cycle, length in scenario.fabric_resets]
        write_pauses = [(a, b + 4) for a, b in self.core_windows]
        self.symbol_time = SymbolTime(scenario.strobes, self.core_windows, variant.conversion)
        self.writes = WriteSchedule(scenario, variant, write_pauses, self.symbol_time)
        effects, self.accesses = ahb_schedule(scenario, variant, self.core_windows, self.fabric_windows)
        self.effects = sorted(effects, key=lambda effect: effect[0])
        self.sections = [Section(number, cycle, descriptor)
                         for number, (cycle, descriptor) in enumerate(scenario.descriptors)]
        self.strobes = dict(scenario.strobes)
        ordered = sorted(scenario.tready, key=lambda change: change[0])
        self.tready_cycles = [[c for c, l, m in ordered if l == link] for link in range(LINKS)]
        self.tready_modes = [[m for c, l, m in ordered if l == link] for link in range(LINKS)]
        self.uncertain_config = []
        self.now = 0
        self.counter_log = []

    # configuration

    def reset_core_state(self):
        self.config = dict(DEFAULTS)
        self.counters = {name: 0 for name in COUNTERS}
        self.counter_log += [(self.now, name, 0) for name in COUNTERS]
        self.section_ids = [0] * RADIO_UNITS
        self.sequences = {}
        self.store = {(ru, link): [] for ru in range(RADIO_UNITS) for link in range(LINKS)}
        self.walk = [deque() for _ in range(LINKS)]
        self.holder = [None] * LINKS
        self.walker_free = [0] * LINKS
        self.head = [None] * LINKS
        self.next_prb = [0] * LINKS
        self.credits = [LANE_CREDITS] * LINKS
        self.inflight = [deque() for _ in range(LINKS)]
        self.c_queue = [deque() for _ in range(LINKS)]
        self.headers = [deque() for _ in range(LINKS)]
        self.header_sent = [-1] * LINKS
        self.message = [None] * LINKS
        self.down = [False] * LINKS
        self.last_transfer = [-1] * LINKS
        self.last_idle = [-1] * LINKS
        self.holding = None
        self.time_valid = False
        self.valid_from = None
        self.symbol = None
        self.phase = 0
        self.epoch += 1

    def mac(self, low, high):
        return (self.config[high] & 0xFFFF) << 32 | self.config[low]

    def snapshot(self, ru):
        return (self.mac(dst_lo(ru), dst_hi(ru)), self.mac(SRC_MAC_LO, SRC_MAC_HI))

    def tready(self, link, cycle):
        position = bisect_right(self.tready_cycles[link], cycle)
        mode = self.tready_modes[link][position - 1] if position else 1
        if mode < 2:
            return bool(mode)
        density = self.variant.tready_density[mode]
        return int((cycle + 1) * density) > int(cycle * density)

    def walker_slot(self, cycle):
        rate = self.variant.walker_rate
        return int((cycle + 1) * rate) > int(cycle * rate)

    # timing state

    def ahead(self, section):
        distance = (section.symbol - self.symbol) & MASK32
        return distance - (1 << 32) if distance >> 31 else distance

    def lead(self, section):
        return lead(self.ahead(section), self.config[SYM_CYCLES_ADDRESS], self.phase)

    def sequence(self, section, plane):
        key = (section.descriptor.ru, section.descriptor.layer, plane)
        value = self.sequences.get(key, 0)
        self.sequences[key] = (value + 1) & 0xFF
        return value

    # run

    def run(self):
        self.epoch = 0
        self.reset_core_state()
        pending_descriptors = deque(self.sections)
        effect_index = 0
        in_reset_until = -1
        previous_strobe = None
        last_count = None
        self.activity = 0
        for cycle in range(self.horizon):
            self.now = cycle
            if cycle in self.core_starts:
                self.core_reset(cycle)
                in_reset_until = self.core_starts[cycle]
                previous_strobe = None
                last_count = None
            while effect_index < len(self.effects) and self.effects[effect_index][0] <= cycle:
                when, address, value, cut = self.effects[effect_index]
                effect_index += 1
                if cut and self.config[address] != value:
                    self.uncertain_config.append((when, address))
                elif not any(a <= when < b for a, b in self.core_windows):
                    self.config[address] = value
            if cycle < in_reset_until:
                continue

            # symbol time
            strobe = self.strobes.get(cycle - 1)
            if strobe is not None:
                # the wrap from 2^32 - 1 to 0 restarts the conversion too
                jump = last_count is not None and strobe != last_count + 1
                if last_count is None or jump or not self.time_valid:
                    self.time_valid = False
                    self.valid_from = cycle + self.variant.conversion
                    self.symbol = strobe
                    if jump:
                        self.drop_window(cycle, last_count)
                        self.withdraw()
                else:
                    self.symbol += 1
                last_count = strobe
                self.phase = 0
            elif self.symbol is not None:
                self.phase += 1
            if not self.time_valid and self.valid_from is not None and cycle >= self.valid_from:
                self.time_valid = True

            self.descriptor_port(cycle, pending_descriptors)
            if self.time_valid:
                self.release(cycle)
                self.drop_late(cycle)
            for link in range(LINKS):
                self.walker(link, cycle)
                self.arrivals(link, cycle)
                self.framer(link, cycle)
            if cycle in self.strobes:
                for link in range(LINKS):
                    if (previous_strobe is not None and self.last_transfer[link] <= previous_strobe
                            and self.last_idle[link] <= previous_strobe and not self.down[link]):
                        self.link_down(link, cycle)
                previous_strobe = cycle
        self.finish()

    def core_reset(self, cycle):
        for link in range(LINKS):
            message = self.message[link]
            if message is not None:
                if message.next_beat > 0:
                    self.set_outcome(message, "cut")
                else:
                    self.set_outcome(message, "lost")
        for section in self.sections:
            if section.taken is not None and section.epoch == self.epoch:
                if section.c_outcome is None:
                    section.c_outcome = "lost"
                if section.u_outcome is None:
                    section.u_outcome = "lost"
        self.reset_core_state()
        self.activity = max(self.activity, cycle)

    def set_outcome(self, message, outcome):
        if message.kind == "C":
            message.section.c_outcome = outcome
        else:
            message.section.u_outcome = outcome

    # descriptor port and store

    def descriptor_port(self, cycle, pending):
        if self.holding is not None:
            section = self.holding
            descriptor = section.descriptor
            if not fields_valid(descriptor):
                self.port_drop(section, "DROP_INVALID", cycle)
            elif symbols_ahead(descriptor.symbol, self.symbol) >= WINDOW_SYMBOLS:
                self.port_drop(section, "DROP_WINDOW", cycle)
            elif self.down[descriptor.layer & 1]:
                self.port_drop(section, "FLUSH", cycle)
            else:
                queue = self.store[section.queue]
                total = sum(live(entries) for entries in self.store.values())
                if live(queue) < QUEUE_ENTRIES and total < STORE_ENTRIES:
                    section.symbol = (self.symbol + symbols_ahead(descriptor.symbol, self.symbol)) & MASK32
                    section.entry = cycle + self.variant.entry_delay
                    queue.append(section)
                    self.holding = None
                else:
                    section.store_waits += 1
            return
        if not self.time_valid or not pending or pending[0].cycle > cycle:
            return
        section = pending.popleft()
        section.taken = cycle
        section.epoch = self.epoch
        ru = section.descriptor.ru
        section.section_id = self.section_ids[ru]
        self.section_ids[ru] = (self.section_ids[ru] + 1) & 0xFFF
        self.holding = section

    def port_drop(self, section, counter, cycle):
        section.port_outcome = counter
        section.c_outcome = section.u_outcome = "port"
        self.count(counter)
        self.holding = None
        self.activity = max(self.activity, cycle)

    def count(self, name):
        self.counters[name] = min(65535, self.counters[name] + 1)
        self.counter_log.append((self.now, name, self.counters[name]))

    def counter_at(self, name, cycle):
        value = 0
        for when, logged, count in self.counter_log:
            if when > cycle:
                break
            if logged == name:
                value = count
        return value

    def release(self, cycle):
        for link in range(LINKS):
            for ru in range(RADIO_UNITS):
                queue = self.store[(ru, link)]
                if not queue:
                    continue
                advance_c = self.config[cp_adv(ru)]
                advance_u = self.config[up_adv(ru)]
                for section in queue:
                    if section.c_release is not None:
                        continue
                    if section.entry >= cycle or self.lead(section) > advance_c:
                        break
                    section.c_release = cycle
                    section.c_release_bound = self.lead(section) < advance_c
                    section.c_avail = cycle + self.variant.cplane_delay
                    self.c_queue[link].append(section)
                for section in list(queue):
                    if section.u_release is not None or section.dropped is not None:
                        continue
                    if section.c_release is None or self.lead(section) > advance_u:
                        break
                    section.u_release = cycle
                    section.u_release_bound = self.lead(section) < advance_u
                    self.walk[link].append(section)

    def drop_window(self, cycle, previous):
        # a section dropped as late still waits here for its C-plane release to be taken
        for queue in self.store.values():
            for section in list(queue):
                if section.offered is not None:
                    continue
                ended = (previous - section.symbol) & MASK32
                if 0 <= self.ahead(section) < WINDOW_SYMBOLS and not ENDED_LIMIT <= ended < 1 << 31:
                    continue
                # a section is counted once, by the first check that it fails
                if section.dropped is None:
                    section.dropped = "DROP_WINDOW"
                    section.u_outcome = "window"
                    self.count("DROP_WINDOW")
                if section.c_release is None:
                    section.c_outcome = "window"
                elif section.c_taken is None:
                    section.c_outcome = "window"
                    self.c_queue[section.link].remove(section)
                queue.remove(section)
                self.activity = max(self.activity, cycle)

    def withdraw(self):
        # The release shown to the framer and the one shown to the walker are offered again after the conversion. The
        # other releases are decided again from the new count, and a U-plane release never stays ahead of its C-plane
        # release.
        for link in range(LINKS):
            queue = self.c_queue[link]
            for section in list(queue)[1:]:
                if section.take is not None:
                    continue
                queue.remove(section)
                section.c_release = section.c_avail = None
                section.c_release_bound = False
                section.withdrawn = True
                if section.u_release is not None:
                    section.u_release = None
                    section.u_release_bound = False
                    if section in self.walk[link]:
                        self.walk[link].remove(section)
            if queue:
                queue[0].c_avail = max(queue[0].c_avail, self.valid_from + self.variant.cplane_delay)
            waiting = [section for section in self.walk[link] if section.dropped is None]
            for section in waiting[1:]:
                self.walk[link].remove(section)
                section.u_release = None
                section.u_release_bound = False
                section.withdrawn = True

    def drop_late(self, cycle):
        # a section counts only once its store entry is written, so one taken after its own symbol started still
        # sends its C-plane message
        # the walker's own section counts until its header is offered
        for queue in self.store.values():
            for section in list(queue):
                if section.offered is not None or section.dropped is not None:
                    continue
                if section.entry < cycle and self.ahead(section) <= 0 and self.lead(section) < 0:
                    section.dropped = "DROP_LATE"
                    section.u_outcome = "late"
                    if section.c_release is None:
                        section.c_outcome = "late"
                    # the entry stays until the framer takes the C-plane release, though it no longer counts as full
                    if section.c_release is None or section.c_taken is not None:
                        queue.remove(section)
                    self.count("DROP_LATE")
                    self.activity = max(self.activity, cycle)

    def link_down(self, link, cycle):
        self.down[link] = True
        # sections that the walker has taken stay in the lane
        for ru in range(RADIO_UNITS):
            queue = self.store[(ru, link)]
            for section in list(queue):
                if section.take is not None or section.dropped is not None:
                    continue
                section.dropped = "FLUSH"
                section.u_outcome = "flush"
                if section.c_release is None:
                    section.c_outcome = "flush"
                self.count("FLUSH")
                queue.remove(section)
        for section in list(self.c_queue[link]):
            if section.dropped == "FLUSH":
                section.c_outcome = "maybe"
                self.c_queue[link].remove(section)
        self.activity = max(self.activity, cycle)

    # lane

    def walker(self, link, cycle):
        self.hold(link, cycle)
        self.issue(link, cycle)

    def hold(self, link, cycle):
        section = self.holder[link]
        if section is None:
            if cycle < self.walker_free[link]:
                return
            walk = self.walk[link]
            while walk and walk[0].dropped is not None:
                walk.popleft()
            if walk and self.time_valid:
                section = walk.popleft()
                section.take = cycle
                self.holder[link] = section
            return
        if section.dropped is not None:
            self.release_holder(link, cycle)
            return
        if cycle < section.take + 2:
            return
        descriptor = section.descriptor
        first = grid.prb_offset(descriptor.layer, descriptor.start)
        state = grid.classify(self.writes.at(cycle), section.symbol, first)
        if not section.checked:
            section.checked = True
            if state == grid.OVERWRITTEN:
                section.dropped = "DROP_STALE"
                section.u_outcome = "stale"
                self.store[section.queue].remove(section)
                self.count("DROP_STALE")
                self.activity = max(self.activity, cycle)
                self.release_holder(link, cycle)
                return
        head = self.head[link]
        if section.offered is None:
            if state == grid.NOT_WRITTEN or self.credits[link] == 0:
                return
            if head is not None and self.next_prb[link] + 1 < head.descriptor.count:
                return
            section.offered = cycle
        if section.header_taken is None:
            # the framer takes a header only in the cycle after the one before it has gone out
            if len(self.headers[link]) == self.variant.headers or self.header_sent[link] >= cycle:
                return
            section.header_taken = cycle
            self.headers[link].append(section)
        if head is None:
            section.moved = cycle
            self.head[link] = section
            self.next_prb[link] = 0
            self.release_holder(link, cycle)

    def release_holder(self, link, cycle):
        self.holder[link] = None
        self.walker_free[link] = cycle + 1

    def issue(self, link, cycle):
        section = self.head[link]
        if section is None or section.moved >= cycle:
            return
        if self.credits[link] == 0 or not self.walker_slot(cycle):
            return
        index = self.next_prb[link]
        descriptor = section.descriptor
        offset = grid.prb_offset(descriptor.layer, descriptor.start + index)
        state = grid.classify(self.writes.at(cycle), section.symbol, offset)
        zero = state == grid.OVERWRITTEN or section.starved
        if state == grid.NOT_WRITTEN and not section.starved:
            if self.lead(section) >= 0:
                return
            section.starved = True
            zero = True
        self.credits[link] -= 1
        self.inflight[link].append((cycle + self.variant.read_latency, section, index))
        if zero:
            if not section.zero_prbs:
                self.count("ZERO_SECTIONS")
            section.zero_prbs.add(index)
        if index == 0:
            section.begun = True
            section.first_read = cycle
            self.store[section.queue].remove(section)
        self.next_prb[link] = index + 1
        if index + 1 == descriptor.count:
            self.head[link] = None

    def arrivals(self, link, cycle):
        inflight = self.inflight[link]
        while inflight and inflight[0][0] <= cycle:
            when, section, index = inflight.popleft()
            section.arrivals.append(when)
            section.last_arrival = when

    def framer(self, link, cycle):
        delay = self.variant.framer_delay
        message = self.message[link]
        if message is None:
            queue = self.c_queue[link]
            if queue and queue[0].c_avail <= cycle and self.time_valid:
                section = queue.popleft()
                section.c_taken = cycle
                if section.dropped == "DROP_LATE":
                    self.store[section.queue].remove(section)
                message = Message("C", section, CPLANE_BYTES)
                section.c_sequence = self.sequence(section, "C")
                section.c_config = self.snapshot(section.descriptor.ru)
            elif self.headers[link] and self.headers[link][0].arrivals and \
                    self.headers[link][0].arrivals[0] + 3 <= cycle:
                section = self.headers[link][0]
                width = section.descriptor.width
                message = Message("U", section, HEADER_BYTES + section.descriptor.count * PRB_BYTES[width])
                section.u_sequence = self.sequence(section, "U")
                section.u_config = self.snapshot(section.descriptor.ru)
            self.message[link] = message
        if message is None:
            self.last_idle[link] = cycle
            return
        ready = True
        if message.kind == "U":
            section = message.section
            size = PRB_BYTES[section.descriptor.width]
            sent = 32 * message.next_beat
            while (message.popped < len(section.arrivals)
                   and section.arrivals[message.popped] + 3 <= cycle
                   and HEADER_BYTES + message.popped * size < sent + 32 * (delay + 2)):
                message.pop_times.append(cycle)
                message.popped += 1
                self.credits[link] += 1
            beat = message.next_beat
            if beat == 0:
                ready = message.popped > 0 and message.pop_times[0] + delay - 4 <= cycle
            else:
                last_byte = min(32 * beat + 32, message.length) - 1
                needed = (last_byte - HEADER_BYTES) // size
                ready = message.popped > needed and message.pop_times[needed] + delay - 3 <= cycle
        else:
            ready = message.section.c_avail <= cycle
        if not ready:
            self.last_idle[link] = cycle
            return
        if not self.tready(link, cycle):
            return
        self.last_transfer[link] = cycle
        self.down[link] = False
        section = message.section
        if message.next_beat == 0:
            if message.kind == "C":
                section.c_start = cycle
            else:
                section.u_start = cycle
                self.headers[link].popleft()
                self.header_sent[link] = cycle
        message.next_beat += 1
        if message.next_beat == message.beats:
            if message.kind == "C":
                section.c_end = cycle
                section.c_outcome = "sent"
            else:
                section.u_end = cycle
                section.u_outcome = "zero" if section.zero_prbs else "sent"
            self.message[link] = None
            self.activity = max(self.activity, cycle)

    def finish(self):
        for section in self.sections:
            if section.taken is None:
                section.c_outcome = section.u_outcome = "never"
            if section.c_outcome is None:
                section.c_outcome = "open"
            if section.u_outcome is None:
                section.u_outcome = "open"


SENT = {"sent", "zero"}


@dataclass
class Expected:
    plane: str
    flags: int
    release: int
    symbol: int
    data: bytes
    prbs: int
    width: int
    order: int
    section: object


class Prediction:
    def __init__(self, scenario, horizon):
        self.scenario = scenario
        self.fast = Simulation(scenario, FAST, horizon)
        self.fast.run()
        self.slow = Simulation(scenario, SLOW, horizon)
        self.slow.run()
        self.problems = []
        self.messages = [[], []]
        self.counters = {}
        self.build()

    def check(self, condition, text):
        if not condition:
            self.problems.append(text)

    def build(self):
        for name in COUNTERS:
            if self.fast.counters[name] == self.slow.counters[name]:
                self.counters[name] = self.fast.counters[name]
        for fast, slow in zip(self.fast.sections, self.slow.sections):
            for plane in "CU":
                self.plane_message(plane, fast, slow)
        for link in range(LINKS):
            self.messages[link].sort(key=lambda message: message.order)
        self.check_sequences()

    def plane_message(self, plane, fast, slow):
        outcome_fast = fast.c_outcome if plane == "C" else fast.u_outcome
        outcome_slow = slow.c_outcome if plane == "C" else slow.u_outcome
        label = f"{plane} section {fast.number} {fast.descriptor}"
        self.check("open" not in (outcome_fast, outcome_slow), f"{label} not finished")
        sent_fast = outcome_fast in SENT | {"cut", "maybe"}
        sent_slow = outcome_slow in SENT | {"cut", "maybe"}
        if not sent_fast and not sent_slow:
            return
        flags = 0
        if not (outcome_fast in SENT and outcome_slow in SENT):
            flags |= 1
        if plane == "U" and (fast.zero_prbs or slow.zero_prbs):
            flags |= 2
        reference = fast if sent_fast else slow
        release_fast = fast.c_release if plane == "C" else fast.u_release
        release_slow = slow.c_release if plane == "C" else slow.u_release
        bound = (fast.c_release_bound or slow.c_release_bound) if plane == "C" else \
            (fast.u_release_bound or slow.u_release_bound)
        if release_fast is None or release_slow is None:
            release = release_fast if release_slow is None else release_slow
        elif release_fast != release_slow:
            # a release withdrawn at a restart is decided again after each variant's own conversion
            self.check(bound or fast.withdrawn or slow.withdrawn, f"{label} release {release_fast} or {release_slow}")
            release = min(release_fast, release_slow)
        else:
            release = release_fast
        # a release held back by the descriptor's own arrival is only known from below
        if bound and fast.entry is not None and release <= fast.entry + 2:
            release = fast.cycle
        sequence = reference.c_sequence if plane == "C" else reference.u_sequence
        config = reference.c_config if plane == "C" else reference.u_config
        if sent_fast and sent_slow:
            other = slow.c_sequence if plane == "C" else slow.u_sequence
            self.check(sequence == other, f"{label} sequence {sequence} or {other}")
            other_config = slow.c_config if plane == "C" else slow.u_config
            self.check(config == other_config, f"{label} addresses differ")
        descriptor = fast.descriptor
        width = descriptor.width
        if plane == "C":
            data = cplane_message(config[0], config[1], descriptor, reference.symbol,
                                  reference.section_id, sequence)
            order = reference.c_start if reference.c_start is not None else release
            if self.scenario.cplane_bound and flags == 0 and self.cplane_sure(fast, slow, release):
                flags |= 16
        else:
            prbs = [compress(grid.prb_components(reference.symbol, descriptor.layer, descriptor.start + i), width)
                    for i in range(descriptor.count)]
            data = uplane_packet(config[0], config[1], descriptor, reference.symbol,
                                 reference.section_id, sequence, prbs)
            order = reference.u_start if reference.u_start is not None else release
            if self.scenario.latency:
                self.check(not bound and flags == 0, f"{label} latency message not exact")
                flags |= 4
            if self.scenario.figure_symbol is not None and reference.symbol == self.scenario.figure_symbol:
                flags |= 8
        self.check(fast.section_id == slow.section_id, f"{label} section id")
        self.check(fast.symbol == slow.symbol, f"{label} symbol")
        self.messages[descriptor.layer & 1].append(Expected(
            plane, flags, release, reference.symbol, data, descriptor.count, width,
            (order, plane, fast.number), fast))

    def cplane_sure(self, fast, slow, release):
        # U-plane packets released in the same cycle as a C-plane message may go first, so the bound is only known
        # for a message with no such release on its link among the messages that may still be ahead of it
        starts = [fast.c_start, slow.c_start]
        if None in starts or max(starts) - release + CPLANE_MARGIN > CPLANE_WAIT:
            return False
        for simulation, own in ((self.fast, fast), (self.slow, slow)):
            ahead = {section.c_release for section in simulation.sections
                     if section.link == own.link and section.c_release is not None
                     and own.c_release - CPLANE_WAIT <= section.c_release <= own.c_release}
            for section in simulation.sections:
                if section.link == own.link and section.u_release in ahead:
                    return False
        return True

    def check_sequences(self):
        for link in range(LINKS):
            uncertain = set()
            for message in self.messages[link]:
                section = message.section
                key = (section.descriptor.ru, section.descriptor.layer, message.plane, section.epoch)
                if message.flags & 1:
                    uncertain.add(key)
                elif key in uncertain:
                    self.problems.append(f"{message.plane} section {section.number} follows an uncertain message")

    def counter_value(self, name):
        return self.counters.get(name)

    def symbol_cycles(self, symbol):
        releases = [s.u_release for s in self.fast.sections if s.symbol == symbol and s.u_release is not None]
        arrivals = [s.last_arrival for s in self.fast.sections if s.symbol == symbol and s.last_arrival]
        if not releases or not arrivals:
            return None
        return max(arrivals) - min(releases)

    def last_activity(self):
        last = max(self.fast.activity, self.slow.activity)
        for simulation in (self.fast, self.slow):
            for section in simulation.sections:
                for value in (section.c_end, section.u_end, section.c_release, section.u_release):
                    if value is not None:
                        last = max(last, value)
            for start, stop, *rest in simulation.accesses:
                last = max(last, stop)
        return last
