import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import engine
import grid
from descriptor import Descriptor
from engine import (Scenario, Prediction, dst_lo, dst_hi, cp_adv, up_adv, COUNTERS, DEFAULTS,
                    SYM_CYCLES_ADDRESS, SRC_MAC_LO, SRC_MAC_HI, STATUS_ADDRESS, ID_VALUE)
from grid import SYMBOL_PRBS

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
ZERO_COUNTERS = ("DROP_INVALID", "DROP_WINDOW", "DROP_STALE", "DROP_LATE", "ZERO_SECTIONS", "FLUSH")
WIDTH_CODE = {8: 0, 9: 1, 12: 2}
CORE_RESET_MIN = 6
FABRIC_RESET_MIN = 2


class Run:
    def __init__(self, name, sym_cycles, first_strobe, first_count):
        self.scenario = Scenario(name)
        self.sym_cycles = sym_cycles
        self.first_strobe = first_strobe
        self.first_count = first_count
        self.events = []
        self.units = {}
        self.source = None
        self.trains = [(first_strobe, first_count, sym_cycles)]
        self.counter_reads = []
        self.order_reads = []

    def event(self, cycle, text):
        self.events.append((cycle, len(self.events), text))

    def jump(self, cycle, count, spacing=None):
        # from this strobe on the count restarts at a value that does not follow, or the strobes take a new spacing
        self.trains.append((cycle, count, spacing or self.trains[-1][2]))

    def strobe(self, count):
        for position, (start, first, spacing) in enumerate(self.trains):
            cycle = start + (count - first) * spacing
            stop = self.trains[position + 1][0] if position + 1 < len(self.trains) else None
            if count >= first and (stop is None or cycle < stop):
                return cycle
        raise KeyError(count)

    # configuration port

    def ahb_write(self, cycle, address, value):
        self.scenario.ahb.append((cycle, "W", address, value, 0))
        self.event(cycle, f"AHBW {address:03X} {value:08X}")

    def ahb_read(self, cycle, address, value, mask=0xFFFFFFFF):
        self.scenario.ahb.append((cycle, "R", address, value, mask))
        self.event(cycle, f"AHBR {address:03X} {value & mask:08X} {mask:08X}")

    def counter_read(self, cycle, name, value):
        self.ahb_read(cycle, COUNTERS[name], value)
        self.counter_reads.append((cycle, name, value))

    def order_read(self, cycle, known):
        self.ahb_read(cycle, STATUS_ADDRESS, 8 if known else 0, 8)
        self.order_reads.append((cycle, known))

    def ahb_error(self, cycle, address):
        self.scenario.ahb.append((cycle, "E", address, 0, 0))
        self.event(cycle, f"AHBE {address:03X}")

    def configure(self, cycle, source, units, modes=(1, 1)):
        self.source = source
        self.units = dict(units)
        self.ahb_read(cycle, 0x000, ID_VALUE)
        if cycle == 0:
            self.tready(0, 0, modes[0])
            self.tready(0, 1, modes[1])
        for ru, (destination, cplane, uplane) in sorted(units.items()):
            self.ahb_write(cycle, dst_lo(ru), destination & 0xFFFFFFFF)
            self.ahb_write(cycle, dst_hi(ru), destination >> 32)
            self.ahb_write(cycle, up_adv(ru), uplane)
            self.ahb_write(cycle, cp_adv(ru), cplane)
        self.ahb_write(cycle, SRC_MAC_LO, source & 0xFFFFFFFF)
        self.ahb_write(cycle, SRC_MAC_HI, source >> 32)
        self.ahb_write(cycle, SYM_CYCLES_ADDRESS, self.sym_cycles)

    def read_back(self, cycle):
        for ru, (destination, cplane, uplane) in sorted(self.units.items()):
            self.ahb_read(cycle, dst_lo(ru), destination & 0xFFFFFFFF)
            self.ahb_read(cycle, dst_hi(ru), destination >> 32)
            self.ahb_read(cycle, cp_adv(ru), cplane)
            self.ahb_read(cycle, up_adv(ru), uplane)
        self.ahb_read(cycle, SRC_MAC_LO, self.source & 0xFFFFFFFF)
        self.ahb_read(cycle, SRC_MAC_HI, self.source >> 32)
        self.ahb_read(cycle, SYM_CYCLES_ADDRESS, self.sym_cycles)

    # traffic

    def strobes(self, last_cycle):
        for position, (start, first, spacing) in enumerate(self.trains):
            stop = last_cycle
            if position + 1 < len(self.trains):
                stop = min(stop, self.trains[position + 1][0] - 1)
            self.scenario.strobe_train(start, first, spacing, stop)

    def descriptor(self, cycle, ru, symbol, layer, start, count, width, eaxc=None, beam=None):
        if eaxc is None:
            eaxc = 0x0A00 | ru << 4 | layer
        if beam is None:
            beam = (0x1357 * (layer + 1) + 0x2B * start + 0x400 * ru) & 0x7FFF
        code = WIDTH_CODE.get(width, width)
        descriptor = Descriptor(ru, symbol & 0xFF, layer, eaxc, start, count, beam, code)
        self.scenario.descriptors.append((cycle, descriptor))
        self.event(cycle, f"DESC {descriptor.encode():016X}")
        return descriptor

    def sections(self, cycle, ru, symbol, width, split=(0, 137, 273), layers=range(8)):
        for layer in layers:
            for start, stop in zip(split, split[1:]):
                self.descriptor(cycle, ru, symbol, layer, start, stop - start, width)

    def write(self, cycle, symbol, offset=0, count=SYMBOL_PRBS):
        self.scenario.writes.append((cycle, symbol, offset, count))
        self.event(cycle, f"WRITE {symbol & 0xFFFFFFFF:08X} {offset} {count}")

    def slot(self, cycle, index, symbol, offset):
        self.scenario.slots.append((cycle, index, symbol, offset))
        self.event(cycle, f"SLOT {index} {symbol & 0xFFFFFFFF:08X} {offset}")

    def tready(self, cycle, link, mode):
        self.scenario.tready.append((cycle, link, mode))
        self.event(cycle, f"TREADY {link} {mode}")

    def core_reset(self, cycle, length):
        self.scenario.core_resets.append((cycle, length))
        self.event(cycle, f"CORE_RESET {length}")

    def fabric_reset(self, cycle, length):
        self.scenario.fabric_resets.append((cycle, length))
        self.event(cycle, f"FABRIC_RESET {length}")

    def mark(self, cycle, name):
        self.scenario.marks.append((cycle, name))
        self.event(cycle, f"MARK {name}")

    # prediction and output

    def finish(self, last_strobe, expect=ZERO_COUNTERS, extra=None):
        # the testbench takes descriptors and AHB accesses in the order of the events file
        self.scenario.descriptors.sort(key=lambda item: item[0])
        self.scenario.ahb.sort(key=lambda item: item[0])
        self.strobes(last_strobe)
        for cycle, count in self.scenario.strobes:
            self.event(cycle, f"STROBE {count:08X}")
        horizon = last_strobe + 4 * self.sym_cycles
        prediction = Prediction(self.scenario, horizon)
        self.check_configuration(prediction)
        self.check_reads(prediction)
        for simulation in (prediction.fast, prediction.slow):
            for section in simulation.sections:
                if section.store_waits:
                    prediction.problems.append(f"section {section.number} waits for the store")
        if prediction.problems:
            raise SystemExit(f"{self.scenario.name}: " + "; ".join(prediction.problems[:8]))
        last_event = max(cycle for cycle, _, text in self.events if not text.startswith("STROBE"))
        end = max(prediction.last_activity(), last_event) + 64
        if end > last_strobe:
            raise SystemExit(f"{self.scenario.name}: strobes stop at {last_strobe}, end {end}")
        self.events = [event for event in self.events if event[0] < end or not event[2].startswith("STROBE")]
        expected = {}
        for name in expect:
            if prediction.counter_value(name) != 0:
                raise SystemExit(f"{self.scenario.name}: {name} predicted {prediction.counter_value(name)}")
            expected[name] = 0
        for name, value in (extra or {}).items():
            if prediction.counter_value(name) != value:
                raise SystemExit(f"{self.scenario.name}: {name} predicted {prediction.counter_value(name)}")
            expected[name] = value
        self.event(end, "END")
        self.scenario.end = end
        self.prediction = prediction
        self.write_folder(expected)

    def check_configuration(self, prediction):
        for simulation in (prediction.fast, prediction.slow):
            for start, stop, kind, address, cut, core_reset in simulation.accesses:
                if stop >= self.first_strobe and start < self.first_strobe:
                    prediction.problems.append(f"access to {address:03X} still open at the first strobe")
            for when, address in simulation.uncertain_config:
                prediction.problems.append(f"write to {address:03X} cut at {when}")

    def check_reads(self, prediction):
        for simulation in (prediction.fast, prediction.slow):
            for cycle, name, value in self.counter_reads:
                start, stop = self.access(simulation, cycle, COUNTERS[name])
                seen = {simulation.counter_at(name, start), simulation.counter_at(name, stop)}
                if seen != {value}:
                    prediction.problems.append(f"{name} at {cycle} reads {sorted(seen)} in {simulation.variant.name}")
            # the STATUS bit may lag the write that sets it by a few cycles
            for cycle, known in self.order_reads:
                start, stop = self.access(simulation, cycle, STATUS_ADDRESS)
                seen = {simulation.writes.at(when).known for when in range(start - 16, stop + 1)}
                if seen != {known}:
                    prediction.problems.append(f"grid order at {cycle} is {sorted(seen)} in {simulation.variant.name}")

    def access(self, simulation, cycle, address):
        reads = [item for item in self.scenario.ahb if item[1] == "R" and item[2] == address]
        position = self.scenario.ahb.index(next(item for item in reads if item[0] == cycle))
        start, stop = simulation.accesses[position][:2]
        return start, stop

    def write_folder(self, expected):
        folder = os.path.join(CASES, self.scenario.name)
        os.makedirs(folder, exist_ok=True)
        for stale in os.listdir(folder):
            os.remove(os.path.join(folder, stale))
        lines = [f"{cycle} {text}" for cycle, _, text in sorted(self.events)]
        with open(os.path.join(folder, "events.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        for link in range(2):
            offset = 0
            entries = []
            data = bytearray()
            for message in self.prediction.messages[link]:
                entries.append(f"{message.plane} {message.flags} {message.release} {message.symbol & 0xFFFFFFFF:08X} "
                               f"{offset} {len(message.data)} {message.prbs} {message.width}")
                data += message.data
                offset += len(message.data)
            with open(os.path.join(folder, f"msgs{link}.txt"), "w") as handle:
                handle.write("".join(line + "\n" for line in entries))
            with open(os.path.join(folder, f"bytes{link}.hex"), "w") as handle:
                handle.write("".join(f"{byte:02x}\n" for byte in data))
        if expected:
            with open(os.path.join(folder, "expect.txt"), "w") as handle:
                for name, value in expected.items():
                    handle.write(f"COUNTER {name} {value}\n")


def mac(prefix, index):
    return prefix << 16 | index


SOURCE = 0x02_46_48_54_00_00


# runs

def workload():
    first = 0x000340FD
    run = Run("workload", 3000, 1500, first)
    symbol = first + 3
    run.configure(0, SOURCE | 0x01, {0: (mac(0x0252_5500, 0x0101), 4200, 1800)})
    for written in range(symbol - 2, symbol + 1):
        run.write(100, written)
    run.write(8200, symbol + 1)
    run.sections(1700, 0, symbol, 12)
    run.sections(1700, 0, symbol + 1, 12)
    run.scenario.figure_symbol = symbol
    run.mark(run.strobe(symbol) + 1 - 1800, "symbol_release")
    run.finish(run.strobe(symbol + 1) + 3000)
    return run


def latency():
    first = 0x00001230
    run = Run("latency", 2400, 1500, first)
    # the advances differ modulo 4, so each lane's releases meet every phase of the release unit's read slots
    advances = {0: 1900, 1: 1401, 2: 902, 3: 403}
    run.configure(0, SOURCE | 0x02, {ru: (mac(0x0252_5500, 0x0200 + ru), advance + 200, advance)
                                     for ru, advance in advances.items()})
    widths = (12, 9, 8)
    plan = {}
    for number in range(24):
        bank_index = number % 8
        round_index = number // 8
        layer = number % 2
        prb = (bank_index - layer) % 8 + 8 * (3 + 11 * round_index + (number % 3))
        symbol = first + 2 + number // 4
        plan.setdefault(symbol, []).append(((number + number // 4) % 4, layer, prb, widths[number % 3]))
    for symbol, sections in sorted(plan.items()):
        top = max(273 * layer + prb for _, layer, prb, _ in sections)
        run.write(run.strobe(symbol) - 2750, symbol, 0, top + 1)
        for ru, layer, prb, width in sections:
            run.descriptor(1700, ru, symbol, layer, prb, 1, width)
    run.scenario.latency = True
    run.finish(run.strobe(first + 7) + 200)
    return run


def width_run(name, width, first, modes):
    run = Run(name, 3000, 1500, first)
    units = {0: (mac(0x0252_5500, 0x0300), 2000, 1400),
             1: (mac(0x0252_5501, 0x0310), 3900, 900),
             2: (mac(0x0252_5502, 0x0320), 1800, 1800)}
    run.configure(0, SOURCE | 0x03 + width, units, modes)
    layout = [(0, 0, 0, 100), (0, 1, 50, 150), (0, 2, 100, 173),
              (1, 3, 0, 137), (1, 4, 137, 136), (1, 5, 10, 40),
              (2, 6, 0, 273), (2, 7, 200, 55)]
    symbols = [first + 2 + index for index in range(4)]
    for symbol in symbols:
        run.write(run.strobe(symbol) - 4600, symbol)
        for ru, layer, start, count in layout:
            run.descriptor(1700, ru, symbol, layer, start, count, width)
    middle = run.strobe(symbols[2]) - 2400
    run.tready(middle, 0, modes[1])
    run.tready(middle, 1, modes[0])
    run.finish(run.strobe(symbols[-1]) + 600)
    return run


def stall():
    first = 0x0000FFFE
    run = Run("stall", 3000, 1500, first)
    symbol = first + 2
    units = {0: (mac(0x0252_5500, 0x0500), 1800, 1200), 1: (mac(0x0252_5501, 0x0510), 1800, 1200)}
    run.configure(0, SOURCE | 0x05, units)
    odd = (1, 3, 5, 7)
    even = (0, 2, 4, 6)
    for written in range(symbol - 1, symbol + 5):
        run.write(run.strobe(written) - 4000, written)
    run.sections(1700, 0, symbol - 1, 12, split=(0, 137), layers=range(8))
    run.sections(1700, 0, symbol, 12, split=(0, 137), layers=range(8))
    run.sections(6000, 0, symbol + 1, 12, split=(0, 137), layers=odd)
    run.sections(6000, 0, symbol + 2, 12, split=(0, 137), layers=range(8))
    run.sections(run.strobe(symbol) + 1500, 0, symbol + 3, 12, split=(0, 137), layers=odd)
    down = run.strobe(symbol + 1)
    run.sections(down + 300, 0, symbol + 4, 12, split=(0, 137), layers=(0, 2))
    run.sections(down + 300, 0, symbol + 4, 12, split=(0, 137), layers=odd)
    stop = run.strobe(symbol) + 3600
    run.sections(stop + 300, 1, symbol + 4, 12, split=(0, 137), layers=even)
    begin = run.strobe(symbol) + 1 - 1200 + 90
    run.tready(begin, 0, 0)
    run.mark(begin, "stall_begin")
    run.ahb_read(down + 400, STATUS_ADDRESS, 0x5, 0x7)
    run.tready(stop, 0, 1)
    run.mark(stop, "stall_end")
    run.ahb_read(stop + 500, STATUS_ADDRESS, 0x4, 0x7)

    # Link 1 stalls in turn, from inside a packet of symbol + 5 until after it is declared down at the strobe of
    # symbol + 6. No link 1 section of symbol + 6 is queued, so nothing is both late and flushed at that strobe.
    for written in range(symbol + 5, symbol + 9):
        run.write(run.strobe(written) - 4000, written)
    run.sections(run.strobe(symbol + 4) + 200, 1, symbol + 5, 12, split=(0, 137), layers=(0, 1, 2, 3))
    run.sections(run.strobe(symbol + 5) + 200, 1, symbol + 7, 12, split=(0, 137), layers=(0, 1, 3))
    second = run.strobe(symbol + 5) + 1 - 1200 + 100
    second_down = run.strobe(symbol + 6)
    run.tready(second, 1, 0)
    run.mark(second, "stall_1_begin")
    run.sections(second_down + 300, 1, symbol + 8, 12, split=(0, 137), layers=(5,))
    run.ahb_read(second_down + 400, STATUS_ADDRESS, 0x6, 0x7)
    second_stop = second_down + 500
    run.tready(second_stop, 1, 1)
    run.mark(second_stop, "stall_1_end")
    run.ahb_read(second_stop + 500, STATUS_ADDRESS, 0x4, 0x7)
    run.sections(second_stop + 300, 1, symbol + 8, 12, split=(0, 137), layers=(2, 7))
    counted = {"DROP_INVALID": 0, "DROP_WINDOW": 0, "DROP_STALE": 0, "FLUSH": 9, "DROP_LATE": 4, "ZERO_SECTIONS": 2}
    settled = run.strobe(symbol + 8) - 800
    for name, value in counted.items():
        run.counter_read(settled, name, value)

    # Link 0 then takes one beat in every 2,340 cycles for 20 symbols of 2,400 cycles. It is never declared down,
    # and the messages queued behind it leave many symbols after their own.
    slow = symbol + 10
    run.sym_cycles = 2400
    run.configure(settled + 100, run.source, {ru: (mac(0x0252_5500 + ru, 0x0540 + 0x10 * ru), 1800, 1500)
                                              for ru in range(4)})
    run.jump(run.strobe(symbol + 9), symbol + 9, 2400)
    for written in range(symbol + 9, slow + 11):
        run.write(run.strobe(written) - 3900, written)
    run.descriptor(run.strobe(slow) - 2000, 0, slow, 0, 0, 200, 12)
    for target in range(slow + 1, slow + 11):
        run.descriptor(run.strobe(target) - 2000, 1, target, 2, 100, 1, 8)

    # A 200-PRB section and a one-PRB section behind it come while the lane still holds its sections, so both are
    # dropped as late. Both are of radio unit 1, so the C-plane messages behind
    # the link keep queue order, because no order is given for releases of several radio units that wait for the
    # framer. The symbol after them is written only to offset 700, to keep the held section's PRBs in the grid.
    blocking = slow + 11
    run.write(run.strobe(blocking) - 3900, blocking)
    run.write(run.strobe(blocking + 1) - 3900, blocking + 1, 0, 700)
    run.descriptor(run.strobe(blocking) - 2000, 1, blocking, 0, 0, 200, 12)
    run.descriptor(run.strobe(blocking + 1) - 2000, 1, blocking + 1, 2, 100, 1, 8)
    begin = run.strobe(slow)
    recover = run.strobe(slow + 20)
    run.mark(begin, "slow_link_begin")
    run.tready(begin + 1, 0, 0)
    for pulse in range(begin + 2340, recover, 2340):
        run.tready(pulse, 0, 1)
        run.tready(pulse + 1, 0, 0)
    run.tready(recover, 0, 1)
    run.mark(recover, "slow_link_end")
    run.ahb_read(run.strobe(slow + 10) + 300, STATUS_ADDRESS, 0x4, 0x7)
    run.ahb_read(run.strobe(slow + 23), STATUS_ADDRESS, 0x4, 0x7)
    for name, value in (("FLUSH", 9), ("ZERO_SECTIONS", 3), ("DROP_WINDOW", 0)):
        run.counter_read(run.strobe(slow + 24) + 200, name, value)

    # The count then restarts while the C-plane messages of radio unit 1, 2 or 3 wait behind both links. Each restart
    # strobe comes a few cycles after a transfer on each link, and the offsets differ, so that some restart meets a
    # C-plane release that the framer has just taken while the next is already selected. A jump back by three keeps
    # every waiting section, and each C-plane message must then leave once with its own time fields.
    # sequence IDs count per radio unit and layer, so the U-plane packets that may or may not be sent have a layer of
    # their own
    base = slow + 26
    plans = ((1, ((0, 4), (1, 3)), (1, 4)), (2, ((2, 4), (1, 3)), (2, 5)), (3, ((2, 4), (1, 3)), (3, 6)))
    for ru, layers, offsets in plans:
        jump, count = restart_behind_slow_links(run, base, ru, layers, 3, offsets)
        run.mark(jump, f"restart_{ru}")
        base = count + 5
    run.finish(run.strobe(count + 4), expect=("DROP_INVALID", "DROP_WINDOW", "DROP_STALE"), extra={"FLUSH": 9})
    return run


def restart_behind_slow_links(run, base, ru, layers, back, offsets):
    # From the strobe of base on, each link takes one beat in every 2,340 cycles, and one section of radio unit ru
    # waits for each of the next six symbols on each link, after a 200-PRB section of radio unit 0 for base. The
    # strobe after that of base + 5 comes offsets[link] cycles after a transfer on each link, with the count
    # base + 5 - back. The sections of base + 3 to base + 5 take the second of their link's layers. Each symbol is
    # written up to offset 1,200, which holds every section's PRBs.
    start = run.strobe(base)
    for written in range(base, base + 7):
        run.write(start + 2400 * (written - base) - 3900, written, 0, 1200)
    for link in range(2):
        run.descriptor(start - 2000, 0, base, link, 0, 200, 12)
        for step in range(1, 7):
            layer = layers[link][1 if 3 <= step <= 5 else 0]
            run.descriptor(start + 2400 * step - 2000, ru, base + step, layer, 100, 1, 8,
                           eaxc=0x0A02 | ru << 4 | link)
    jump = start + 6 * 2340 + offsets[0]
    for link in range(2):
        run.tready(start + 1, link, 0)
        for pulse in range(1, 7):
            run.tready(jump - offsets[link] - 2340 * (6 - pulse), link, 1)
            run.tready(jump - offsets[link] - 2340 * (6 - pulse) + 1, link, 0)
        run.tready(jump, link, 1)
    count = base + 5 - back
    run.jump(jump, count)
    return jump, count


def limits():
    first = 0x00A5A5F0
    run = Run("limits", 2400, 1500, first)
    symbol = first + 7
    units = {0: (mac(0x0252_5500, 0x0600), 2500, 1500), 2: (mac(0x0252_5502, 0x0620), 2000, 1200)}
    run.configure(0, SOURCE | 0x06, units)
    run.write(run.strobe(symbol) - 4300, symbol)
    cases = [
        (0, symbol, 0, 0, 273, 12),
        (0, symbol, 2, 5, 0, 12),
        (0, symbol, 1, 18, 255, 9),
        (0, symbol, 3, 0, 256, 12),
        (0, symbol, 4, 137, 137, 12),
        (0, symbol, 5, 1, 273, 12),
        (0, symbol, 6, 0, 10, 3),
        (0, symbol + 1, 7, 0, 10, 12),
        (0, symbol, 2, 272, 1, 8),
        (0, first - 1, 3, 0, 10, 12),
        (2, symbol, 0, 0, 272, 12),
        (2, symbol, 1, 300, 1, 12),
        (2, symbol, 4, 100, 173, 12),
        (0, symbol, 6, 0, 255, 8),
        (2, symbol, 5, 0, 1, 9),
        (0, symbol, 7, 40, 4, 12),
        (2, symbol, 3, 0, 273, 12),
        (2, symbol, 6, 8, 4, 9),
    ]
    for ru, target, layer, start, count, width in cases:
        run.descriptor(1700, ru, target, layer, start, count, width)

    # Two jumps of the symbol count restart the time conversion. The first lands two symbols before a frame ends in
    # frame 255, so the sections after it carry the wrap of every field.
    frame_end = 280 * 255 + 278
    far = 280 * 256 * 0xE000 + 280 * 17 + 28 * 5 + 14 + 3
    jumps = [(run.strobe(symbol) + 700, frame_end, 4), (run.strobe(symbol) + 700 + 4 * 2400 + 400, far, 2)]
    for jump, count, length in jumps:
        run.jump(jump, count)
        for target in range(count + 1, count + length + 1):
            run.write(run.strobe(target) - 2300, target)
            run.descriptor(jump + 200, 0, target, 0, 3 * (target - count), 10, 12)
            run.descriptor(jump + 200, 2, target, 1, 100, 12 + target - count, 9)
        run.mark(jump, f"jump_{count & 0xFFFFFFFF:08x}")
    last = jumps[-1][1] + jumps[-1][2]
    settled = run.strobe(last) + 100
    counted = {"DROP_INVALID": 7, "DROP_WINDOW": 2, "DROP_STALE": 0, "DROP_LATE": 0, "ZERO_SECTIONS": 0, "FLUSH": 0}
    for name, value in counted.items():
        run.counter_read(settled, name, value)

    # Sections of the next three symbols wait in the store when the count jumps back by 16. The radio units with
    # the longer C-plane advances have sent some C-plane messages, and the jump drops all 40 sections as outside
    # the window.
    addresses = {ru: mac(0x0252_5500 + ru, 0x0600 + 0x10 * ru) for ru in range(4)}
    run.configure(settled + 100, run.source, {ru: (addresses[ru], 1500 + 1000 * ru, 1500) for ru in range(4)})
    back = 1002
    run.jump(settled + 1500, back - 2)
    for number in range(40):
        target = back + 1 + number * 3 // 40
        width = (8, 9, 12)[number % 3]
        run.descriptor(run.strobe(back - 1) + 100, number % 4, target, number // 4 % 8, number, 1, width)
    run.jump(run.strobe(back - 1) + 2400, back - 16)
    run.mark(run.strobe(back - 16), f"jump_{back - 16:08x}")

    # A jump forward by two then drops the sections of the symbol that it skips and keeps those ahead of it, with
    # their own symbols.
    skip = back - 14
    for ru, target, layer in ((0, skip + 1, 4), (3, skip + 1, 5), (0, skip + 3, 0), (3, skip + 3, 1),
                              (1, skip + 4, 2), (2, skip + 4, 3)):
        run.descriptor(run.strobe(skip - 1) + 100, ru, target, layer, 5 + ru, 1, 12)
    run.jump(run.strobe(skip - 1) + 2400, skip + 2)
    run.mark(run.strobe(skip + 2), f"jump_{skip + 2:08x}")
    run.write(run.strobe(skip + 2) + 100, skip + 3)
    run.write(run.strobe(skip + 2) + 100, skip + 4)
    run.finish(run.strobe(skip + 4) + 200, expect=("DROP_STALE", "DROP_LATE", "ZERO_SECTIONS", "FLUSH"),
               extra={"DROP_INVALID": 7, "DROP_WINDOW": 44})
    return run


def cplane():
    first = 0x0001FFFC
    run = Run("cplane", 2400, 1500, first)
    units = {0: (mac(0x0252_5500, 0x0700), 8200, 1600),
             1: (mac(0x0252_5501, 0x0710), 8400, 1200),
             2: (mac(0x0252_5502, 0x0720), 6000, 1900),
             3: (mac(0x0252_5503, 0x0730), 1000, 900)}
    run.configure(0, SOURCE | 0x07, units)
    run.scenario.cplane_bound = True
    symbols = [first + 4 + index for index in range(4)]
    run.write(run.strobe(first + 2) + 100, symbols[0])
    for symbol in symbols[1:]:
        run.write(run.strobe(symbol) - 4250, symbol)
    for symbol in symbols:
        for layer in (0, 1, 2, 3):
            run.descriptor(1700, 0, symbol, layer, 0, 200, 12)
        run.descriptor(1700, 1, symbol, 4, 0, 180, 12)
        run.descriptor(1700, 1, symbol, 5, 0, 180, 12)
        for layer in (6, 7):
            run.descriptor(1700, 2, symbol, layer, 0, 137, 12)
            run.descriptor(1700, 2, symbol, layer, 137, 136, 12)

    # Link 0 stops before a one-PRB section at 8 bits is released, so its C-plane message fills the output and skid
    # registers and its only PRB is packed while the header still waits.
    held = symbols[-1] + 1
    run.write(run.strobe(held) - 4250, held)
    run.descriptor(run.strobe(symbols[-1]) + 100, 3, held, 0, 40, 1, 8)
    stop = run.strobe(held) + 1 - 1000 - 50
    run.tready(stop, 0, 0)
    run.tready(stop + 250, 0, 1)
    run.mark(stop, "held_header")
    run.finish(run.strobe(held) + 200)
    return run


def core_reset():
    first = 0x00000100
    run = Run("core_reset", 3000, 1500, first)
    symbol = first + 1
    units = {0: (mac(0x0252_5500, 0x0800), 2400, 1500), 1: (mac(0x0252_5501, 0x0810), 2400, 1500)}
    run.configure(0, SOURCE | 0x08, units)
    run.write(100, symbol)
    run.write(run.strobe(symbol) - 2000, symbol + 1)
    run.sections(1700, 0, symbol, 12, split=(0, 137))
    run.sections(1700, 0, symbol + 1, 12, split=(0, 137))
    reset = run.strobe(symbol + 1) + 1 - 1500 + 90
    length = 300
    run.core_reset(reset, length)
    run.mark(reset, "core_reset")
    run.ahb_error(reset + 40, 0x000)
    run.ahb_error(reset + 40, SYM_CYCLES_ADDRESS)
    run.ahb_write(reset + 40, SYM_CYCLES_ADDRESS, 0x1234)
    run.ahb_error(reset + 40, up_adv(0))
    run.ahb_read(reset + 40, 0x040, 0)
    after = reset + length
    later = symbol + 4
    run.descriptor(after, 0, later, 0, 0, 100, 12)
    check = after + 100
    run.ahb_read(check, SYM_CYCLES_ADDRESS, DEFAULTS[SYM_CYCLES_ADDRESS])
    run.ahb_read(check, SRC_MAC_LO, 0)
    run.ahb_read(check, SRC_MAC_HI, 0)
    for ru in (0, 1):
        run.ahb_read(check, dst_lo(ru), 0)
        run.ahb_read(check, dst_hi(ru), 0)
        run.ahb_read(check, cp_adv(ru), DEFAULTS[cp_adv(ru)])
        run.ahb_read(check, up_adv(ru), DEFAULTS[up_adv(ru)])
    for name in ("DROP_INVALID", "DROP_LATE", "FLUSH"):
        run.ahb_read(check, COUNTERS[name], 0)
    run.configure(check, run.source, units)
    run.read_back(check)
    run.write(run.strobe(later) - 4500, later)
    run.descriptor(8000, 1, later, 1, 0, 100, 12)
    run.sections(8000, 0, later, 12, split=(100, 180, 273), layers=(0,))
    run.sections(8000, 1, later, 12, split=(100, 273), layers=(1,))
    run.sections(8000, 0, later, 9, split=(0, 137, 273), layers=range(2, 8))

    # A one-cycle reset while both lanes read and the next symbol is written at full rate, so reads are in flight
    # and writes wait in the partitions. The interrupted symbol is left incomplete, and the one after it starts out
    # of order, which anchors the grid again.
    short = run.strobe(later) + 1 - 1500 + 400
    run.write(short - 100, later + 1, 0, 600)
    run.core_reset(short, 1)
    run.mark(short, "short_core_reset")
    run.configure(short + 100, run.source, units)
    final = later + 2
    run.write(short + 1600, final)
    run.sections(short + 1600, 0, final, 12, split=(0, 137, 273), layers=(0, 1, 6, 7))
    run.sections(short + 1600, 1, final, 9, split=(0, 273), layers=(2, 3))

    # A core reset of the minimum width in the same traffic, with a descriptor waiting from the first cycle after
    # it. The testbench starts this reset up to 12 cycles late, so nothing else happens at the ports around it.
    minimum_symbol = final + 1
    run.write(run.strobe(minimum_symbol) - 4500, minimum_symbol)
    run.sections(run.strobe(final) + 200, 0, minimum_symbol, 12)
    minimum = run.strobe(minimum_symbol) + 1 - 1500 + 400
    run.write(minimum - 100, minimum_symbol + 1, 0, 600)
    run.core_reset(minimum, CORE_RESET_MIN)
    run.mark(minimum, "minimum_core_reset")
    anchor = minimum_symbol + 2
    run.descriptor(minimum + CORE_RESET_MIN, 0, anchor, 0, 0, 100, 12)
    run.configure(minimum + 100, run.source, units)
    run.read_back(minimum + 100)
    run.write(minimum + 1600, anchor)
    run.sections(minimum + 1600, 0, anchor, 12, split=(100, 273), layers=(0,))
    run.sections(minimum + 1600, 0, anchor, 12, layers=range(1, 8))

    # A fabric reset of the minimum width during a register write and while both links send, then a write and a
    # read in the first hclk cycles after it. The cut write leaves the register as it was.
    cut = run.strobe(anchor) + 1 - 1500 + 300
    run.ahb_write(cut - 4, dst_lo(2), 0)
    run.fabric_reset(cut, FABRIC_RESET_MIN)
    run.mark(cut, "minimum_fabric_reset")
    run.ahb_write(cut, dst_lo(2), 0x0252_5502)
    run.ahb_read(cut, dst_lo(2), 0x0252_5502)
    run.read_back(cut + 40)

    # The core reset clears the counters, so the traffic above is checked here.
    for name in ZERO_COUNTERS:
        run.counter_read(run.strobe(anchor) + 300, name, 0)

    # A core reset while the precoder writes in ring order. The rest of the interrupted symbol follows the reset,
    # and its bank 0 slots must not be taken as symbol starts, so the grid order is known again only at the next
    # symbol's first slot.
    interrupted = anchor + 3
    for target in range(anchor + 2, interrupted + 6):
        if target != interrupted:
            run.write(run.strobe(target) - 4084, target)
    cut_offset = 662
    ring_reset = run.strobe(interrupted) - 4084 + cut_offset
    run.write(run.strobe(interrupted) - 4084, interrupted, 0, cut_offset)
    run.core_reset(ring_reset, 8)
    run.mark(ring_reset, "ring_core_reset")
    run.write(ring_reset + 9, interrupted, cut_offset, SYMBOL_PRBS - cut_offset)
    units = {ru: (mac(0x0252_5500 + ru, 0x0840 + 0x10 * ru), 1800, 1600) for ru in range(4)}
    run.configure(ring_reset + 100, run.source, units)
    run.order_read(ring_reset + 1300, False)
    run.order_read(run.strobe(interrupted + 1) - 4084 + 400, True)
    offer = ring_reset + 1100
    for target in range(interrupted + 2, interrupted + 6):
        for ru in range(4):
            run.sections(offer, ru, target, 12, split=(0, 137, 273), layers=(2 * ru,))
            run.sections(offer, ru, target, 12, split=(0, 273), layers=(2 * ru + 1,))
    run.finish(run.strobe(interrupted + 5) + 200)
    return run


def fabric_reset():
    first = 0x00C0FFEE
    run = Run("fabric_reset", 3000, 1500, first)
    units = {0: (mac(0x0252_5500, 0x0900), 2400, 1500), 3: (mac(0x0252_5503, 0x0930), 2000, 1300)}
    run.configure(0, SOURCE | 0x09, units)
    symbols = [first + 2 + index for index in range(3)]
    for symbol in symbols:
        run.write(run.strobe(symbol) - 4300, symbol)
        run.sections(1700, 0, symbol, 12, split=(0, 137, 273), layers=(0, 1, 2, 3))
        run.sections(1700, 3, symbol, 9, split=(20, 200), layers=(4, 5, 6, 7))
    cut = run.strobe(symbols[1]) + 1 - 1500 + 200
    run.ahb_write(cut, SRC_MAC_LO, run.source & 0xFFFFFFFF)
    length = 20
    run.fabric_reset(cut + 6, length)
    run.mark(cut + 6, "fabric_reset")
    first_after = cut + 6 + int((0.25 + length * engine.HCLK_NS / engine.CLK_NS)) + 1
    run.ahb_read(first_after, 0x000, ID_VALUE)
    run.read_back(first_after + 40)

    # second reset on an idle bus, while hrdata still holds the last value read
    idle = first_after + 1200
    short = 6
    run.fabric_reset(idle, short)
    run.mark(idle, "fabric_reset_idle")
    after_idle = idle + int((0.25 + short * engine.HCLK_NS / engine.CLK_NS)) + 1
    run.ahb_read(after_idle, SYM_CYCLES_ADDRESS, run.sym_cycles)
    run.read_back(after_idle + 40)
    run.finish(run.strobe(symbols[-1]) + 200)
    return run


def conflicts():
    first = 0x0007FFF0
    run = Run("conflicts", 3000, 1500, first)
    symbol = first + 2
    # radio units 1 and 2 release C-plane and U-plane together, at advances 2 and 1 modulo 4
    units = {0: (mac(0x0252_5500, 0x0A00), 2000, 1500),
             1: (mac(0x0252_5501, 0x0A10), 1002, 1002),
             2: (mac(0x0252_5502, 0x0A20), 901, 901)}
    run.configure(0, SOURCE | 0x0A, units)
    release = run.strobe(symbol) + 1 - 1500
    run.write(2500, symbol)
    pairs = [(0, 1, 150), (1, 0, 150), (2, 1, 150), (3, 0, 150), (4, 1, 120), (5, 0, 120)]
    for layer, start, count in pairs:
        run.descriptor(1700, 0, symbol, layer, start, count, 12)
    chase = run.strobe(symbol + 1) + 1 - 1500
    run.write(chase - 100, symbol + 1, 0, 1200)
    for layer, width in ((0, 8), (1, 9), (2, 8), (3, 9)):
        count = 273 if layer < 2 else 137
        run.descriptor(1700, 0, symbol + 1, layer, 0, count, width)
    run.write(chase + 1200, symbol + 2)
    for layer in range(4):
        run.descriptor(1700, 0, symbol + 2, layer, layer & 1 ^ 1, 255, 12)
    run.write(run.strobe(symbol + 2) + 1 - 1500, symbol + 3)
    run.mark(release, "collide")
    run.mark(chase, "chase")

    # radio unit 0 is idle by then and moves its U-plane release 300 cycles behind its C-plane release
    units[0] = (units[0][0], 1402, 1102)
    run.ahb_write(run.strobe(symbol + 2), up_adv(0), units[0][2])
    run.ahb_write(run.strobe(symbol + 2), cp_adv(0), units[0][1])

    # Each descriptor of these three queues comes one to three cycles after the U-plane release of the only section
    # before it, so it enters the store between that release and the store read that serves it.
    chain = range(symbol + 3, symbol + 7)
    for target in chain[1:]:
        run.write(run.strobe(target) - 3000, target)
    offsets = {0: (1, 2, 1), 1: (1, 2, 1), 2: (2, 1, 3)}
    for ru, layer in ((0, 3), (1, 1), (2, 0)):
        advance = units[ru][2]
        run.descriptor(run.strobe(symbol + 2) + 1000, ru, chain[0], layer, 0, 8, 12)
        for target, offset in zip(chain[1:], offsets[ru]):
            run.descriptor(run.strobe(target - 1) + 1 - advance + offset, ru, target, layer, 0, 8, 12)

    # Both lanes read the top half of bank 0 in turn while the next symbol's first slot is written twice, first with
    # another symbol's data. The reads hold both writes in the bank's write buffer, and only the second may land.
    buffered = chain[-1] + 1
    run.write(run.strobe(buffered) - 4000, buffered)
    run.sections(run.strobe(chain[-1]) + 200, 0, buffered, 8, split=(0, 273), layers=(6, 7))
    rewrite = run.strobe(buffered) + 1 - units[0][2] + 57
    run.slot(rewrite, grid.first_slot(buffered + 1), buffered - 2, 0)
    run.slot(rewrite, grid.first_slot(buffered + 1), buffered + 1, 0)
    run.descriptor(run.strobe(buffered) + 200, 0, buffered + 1, 0, 0, 1, 12)
    run.mark(rewrite, "rewrite")
    run.finish(run.strobe(buffered + 1) + 200)
    return run


def late_write():
    first = 0x00FFFFF8
    run = Run("late_write", 2400, 1500, first)
    units = {0: (mac(0x0252_5500, 0x0B00), 4400, 4000), 1: (mac(0x0252_5501, 0x0B10), 3600, 3500)}
    run.configure(0, SOURCE | 0x0B, units)

    # two writes to bank 1 in consecutive cycles while the grid order is unknown, the first read back later
    prior = first + 1
    run.slot(4, grid.slot(prior, 1), prior, 1)
    run.slot(5, grid.slot(prior, 9), prior, 9)

    # The first slot of passed anchors the grid once the first strobe is converted. Passed then overwrites the
    # start of prior just before prior's strobe, when a section of prior is released.
    passed = first + 2
    anchor = run.strobe(first) + 70
    run.write(anchor, passed)
    run.write(anchor, passed + 1)
    run.descriptor(run.strobe(prior) - 45, 1, prior, 0, 0, 50, 12)
    run.descriptor(1700, 0, prior, 0, 1, 1, 12)
    late = first + 4
    release = run.strobe(late) + 1 - 4000
    run.write(release - 100, late)
    run.sections(1700, 0, late, 12)
    never = first + 5
    run.descriptor(1700, 0, never, 2, 20, 40, 12)
    run.write(run.strobe(never) + 100, never, 0, 300)
    run.mark(release, "late_release")

    # Reads chase writes that come one every four cycles on layer 1, and layer 2 is written only to offset 600, so a
    # section there must not wait for PRBs beyond its own.
    chase = first + 7
    chase_release = run.strobe(chase) + 1 - 4000
    run.descriptor(run.strobe(never) + 100, 0, chase, 1, 0, 40, 12)
    run.descriptor(run.strobe(never) + 100, 0, chase, 2, 0, 40, 12)
    run.write(chase_release - 350, chase, 0, 273)
    for offset in range(273, 313):
        run.write(chase_release + 30 + 4 * (offset - 273), chase, offset, 1)
    run.write(chase_release + 200, chase, 313, 288)
    run.mark(chase_release, "chase_release")
    run.finish(run.strobe(chase), expect=("DROP_INVALID", "DROP_WINDOW", "ZERO_SECTIONS", "FLUSH"),
               extra={"DROP_STALE": 1, "DROP_LATE": 1})
    return run


def store():
    first = 0x0000FE00
    run = Run("store", 2600, 1500, first)
    uplane = 1500
    cplane = uplane + 3 * 2600 - 300
    run.configure(0, SOURCE | 0x0C, {0: (mac(0x0252_5500, 0x0C00), cplane, uplane)})
    run.scenario.cplane_bound = True
    symbols = [first + 4 + index for index in range(5)]
    for symbol in symbols:
        run.write(run.strobe(symbol) - uplane - 2600 + 100, symbol)
        offer = run.strobe(symbol) + 1 - cplane - 600
        run.sections(offer, 0, symbol, 12)
        run.mark(offer + 600, f"cplane_{symbol & 0xFFFF:04x}")

    # Both links then take one beat in every 320 cycles, so the C-plane messages of 64 sections leave after their
    # own symbols have ended. Each radio unit has one symbol in the store, a later one for each higher unit, because
    # no order is given for releases of several radio units that wait for the framer. The symbols are not written,
    # so every U-plane is dropped as late.
    units = {ru: (mac(0x0252_5500 + ru, 0x0C40 + 0x10 * ru), uplane, uplane) for ru in range(4)}
    run.configure(run.strobe(symbols[-1]) + 2700, run.source, units)
    # frameId 0x24, four symbols before frame 0x25
    held = 280 * 293 - 4
    run.jump(run.strobe(symbols[-1] + 2), held)
    run.mark(run.strobe(held), "slow_links_begin")
    widths = (8, 9, 12)
    for queue in range(8):
        ru = queue // 2
        link = queue % 2
        for index in range(8):
            layer = link + 2 * (index % 4)
            start = 17 * queue + 3 * index
            run.descriptor(run.strobe(held) + 100, ru, held + 2 + ru, layer, start, 1 + index, widths[index % 3])
    begin = run.strobe(held) + 1
    recover = run.strobe(held + 10)
    for link in range(2):
        run.tready(begin, link, 0)
        for pulse in range(begin + 320 + 160 * link, recover - 320, 320):
            run.tready(pulse, link, 1)
            run.tready(pulse + 1, link, 0)
        run.tready(recover, link, 1)
    run.mark(recover, "slow_links_end")

    # every radio unit then releases C-plane and U-plane in one cycle on both links
    final = held + 13
    run.write(run.strobe(final) - 4000, final)
    for ru in range(4):
        for layer in (2 * ru, 2 * ru + 1, (2 * ru + 3) % 8):
            run.descriptor(run.strobe(final - 2) + 100, ru, final, layer, 20 * ru + layer, 2, widths[(ru + layer) % 3])

    # Link 1 then takes one beat in every 800 cycles while radio unit 1 has eight sections of a symbol that is not
    # written, so its queue's head still waits for its C-plane release when that symbol ends. The section behind them,
    # two symbols later, must be sent once the link runs again. Link 0 takes one beat in every 2,000 cycles until nine
    # symbols after the symbol of radio unit 0's twelve sections, so the last of their C-plane messages leave the store
    # that late.
    late = final + 3
    ahead = late + 2
    run.write(run.strobe(ahead) - 4000, ahead)
    for index in range(12):
        run.descriptor(run.strobe(late - 2) + 100, 0, late, 2 * (index % 4), 90 + 5 * index, 1, widths[index % 3])
    for index in range(8):
        run.descriptor(run.strobe(late - 2) + 100, 1, late, 1 + 2 * (index % 4), 60 + 5 * index, 1, widths[index % 3])
    run.descriptor(run.strobe(late - 2) + 100, 1, ahead, 3, 40, 4, 12)
    slow = run.strobe(late) - 1700
    for link, period, stop in ((0, 2000, run.strobe(late + 9) + 300), (1, 800, run.strobe(late + 1) + 200)):
        run.tready(slow, link, 0)
        for pulse in range(slow + period, stop, period):
            run.tready(pulse, link, 1)
            run.tready(pulse + 1, link, 0)
        run.tready(stop, link, 1)
    run.mark(run.strobe(late + 1), "head_past")
    run.mark(run.strobe(late + 9) + 300, "long_wait_end")
    settled = run.strobe(late + 10) + 300
    for name, value in (("DROP_LATE", 84), ("ZERO_SECTIONS", 0), ("DROP_WINDOW", 0)):
        run.counter_read(settled, name, value)

    # Then the C-plane messages of radio unit 1 wait behind both links, each taking one beat in every 2,340 cycles,
    # while the symbols of 2,400 cycles end, and the count then jumps back by 261. The low 8 bits of the ended symbols
    # lie 3 to 5 symbols ahead of the new count, but no waiting section is within 0 to 7 symbols of it, so their
    # C-plane messages are dropped. DROP_WINDOW counts only the two sections whose symbols had not started, since the
    # others were counted as late.
    run.sym_cycles = 2400
    units = {ru: (mac(0x0252_5500 + ru, 0x0C80 + 0x10 * ru), 1800, 1500) for ru in range(4)}
    run.configure(settled + 100, run.source, units)
    respaced = late + 12
    run.jump(run.strobe(respaced), respaced, 2400)
    jump, count = restart_behind_slow_links(run, respaced + 3, 1, ((0, 2), (1, 3)), 261, (40, 20))
    run.mark(jump, "restart_far")
    kept_behind_slow_links(run, run.strobe(count + 4))
    return run


def kept_behind_slow_links(run, cycle):
    # The count restarts at first - 2 in the strobe of cycle, and a 200-PRB section of radio unit 3 for first - 1 on
    # each link is held inside its packet by both links, each taking one beat in every 2,340 cycles. Radio unit 0's
    # section of first + 6, whose first PRB is never written, is released at once by its advance of seven symbols and
    # held by the walker until its symbol starts, so the walker takes no other section. Behind them 60 one-PRB
    # sections of radio units 0, 1 and 2, two symbols each, five a symbol and link, wait in the store, which then
    # holds 62 sections. A higher unit has later symbols, since no order is given for releases of several radio units
    # that wait for the framer. Bit 5 of every symbol is set, and the symbols cross from frame 0x06 to 0x07.
    first = 280 * (6 + 32 * 1000) + 276
    units = {ru: (mac(0x0252_5500 + ru, 0x0CC0 + 0x10 * ru), 1800, 1500) for ru in range(4)}
    units[0] = (units[0][0], 16800, 16800)
    run.configure(cycle - 2000, run.source, units)
    run.jump(cycle, first - 2)
    run.mark(cycle, f"jump_{first - 2:08x}")
    blocked = first - 1
    run.write(cycle + 100, blocked, 0, 473)
    for link in range(2):
        run.descriptor(cycle + 100, 3, blocked, link, 0, 200, 12)
    arrival = cycle + 2400 + 100
    for link in range(2):
        run.descriptor(arrival, 0, first + 6, 6 + link, 250, 1, 12)
    widths = (8, 9, 12)
    for step in range(6):
        for index in range(5):
            for link in range(2):
                layer = link + 2 * ((index + step) % 4)
                run.descriptor(arrival + 20, step // 2, first + step, layer, 20 + 30 * index + step, 1,
                               widths[(index + link + step) % 3])

    # The strobe of first repeats first - 1 while every waiting symbol lies ahead, which keeps the 60 sections 1 to 6
    # symbols ahead and the held one 7. Every symbol of a waiting section then ends, and the count jumps back by six
    # to first, which keeps them all 0 to 5 symbols ahead. Each C-plane message must leave once with its own time
    # fields. One symbol later the count restarts again at first - 1 while radio units 1 and 2 still wait, 3 to 6
    # symbols ahead.
    repeat = cycle + 2 * 2400
    run.jump(repeat, first - 1)
    run.mark(repeat, "restart_ahead")
    # links slow down inside the packet of the 200-PRB sections
    slow = cycle + 2400 + 1 - 1500 + 120
    restart = repeat + 8 * 2400
    for link in range(2):
        run.tready(slow, link, 0)
        for pulse in range(restart - 2340, slow, -2340):
            run.tready(pulse - link, link, 1)
            run.tready(pulse - link + 1, link, 0)
        run.tready(restart, link, 1)
    run.mark(slow, "kept_slow_links")
    run.jump(restart, first)
    run.mark(restart, "restart_kept")
    again = restart + 2400
    run.jump(again, first - 1)
    run.mark(again, "restart_again")
    run.finish(again + 2400 * 7, expect=("DROP_INVALID", "DROP_STALE", "FLUSH"), extra={"DROP_WINDOW": 2})


RUNS = [workload, latency,
        lambda: width_run("width8", 8, 0x00003000, (2, 3)),
        lambda: width_run("width9", 9, 0x00004000, (3, 2)),
        stall, limits, cplane, core_reset, fabric_reset, conflicts, late_write, store]


def main():
    for build in RUNS:
        run = build()
        prediction = run.prediction
        sizes = [len(prediction.messages[link]) for link in range(2)]
        print(f"{run.scenario.name}: end {run.scenario.end}, messages {sizes[0]} and {sizes[1]}")


if __name__ == "__main__":
    main()
