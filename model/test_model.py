import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import grid
from bfp import compress, exponent
from descriptor import Descriptor, fields_valid, symbols_ahead, in_window
from engine import FAST, SLOW, Prediction, Scenario, Section, Simulation, cp_adv, up_adv
from framing import uplane_packet, cplane_message, time_header
from timing import time_fields, lead, release_cycle

HAND_WORKED = (
    (9, {0: 1000, 1: -1000, 2: 300, 3: -2}, 0, 2, "02" "7d418960" + "00" * 23),
    (12, {0: 32767}, -32768, 4, "04" "7ff800" + "800800" * 11),
    (8, {0: 255, 1: -256}, 0, 1, "01" "7f80" + "00" * 22),
    (8, {0: -129, 1: 127}, 0, 1, "01" "c040" + "00" * 22),
    (8, {5: -1, 6: 1}, 0, 0, "00" + "00" * 5 + "ff01" + "00" * 17),
    (8, {}, 0, 0, "00" * 25),
)


def components(values, default):
    return [values.get(index, default) for index in range(24)]


def test_bfp_hand_worked():
    for width, values, default, shift, expected in HAND_WORKED:
        prb = components(values, default)
        assert exponent(prb, width) == shift
        assert compress(prb, width).hex() == expected


def test_bfp_sizes():
    prb = grid.prb_components(0x1234, 5, 200)
    assert [len(compress(prb, width)) for width in (8, 9, 12)] == [25, 28, 37]


def test_ring_layer_seven_meets_next_symbol():
    for symbol in (0, 1, 255, 510, 511, 0x12345):
        for prb in (1, 2, 136, 272):
            assert grid.ring_index(symbol + 1, 7, prb) == grid.ring_index(symbol, 0, prb - 1)


def test_banks_spread():
    for symbol in (3, 511):
        section = {grid.bank(grid.ring_index(symbol, 2, 40 + step)) for step in range(8)}
        layers = {grid.bank(grid.ring_index(symbol, layer, 99)) for layer in range(8)}
        assert section == layers == set(range(8))
    assert grid.symbol_of_first_row(grid.row(grid.first_slot(301))) == 301


def test_occupancy():
    frontier = grid.Frontier(True, 11, 1904)
    assert grid.classify(frontier, 10, 0) == grid.WRITTEN
    assert grid.classify(grid.Frontier(True, 11, 1905), 10, 0) == grid.OVERWRITTEN
    assert grid.classify(grid.Frontier(True, 11, 2184), 10, 280) == grid.WRITTEN
    assert grid.classify(grid.Frontier(True, 10, 500), 10, 500) == grid.NOT_WRITTEN
    assert grid.classify(grid.Frontier(True, 10, 500), 10, 499) == grid.WRITTEN
    assert grid.classify(grid.Frontier(True, 1, 5), 510, 2000) == grid.OVERWRITTEN
    assert grid.classify(grid.Frontier(True, 9, 2184), 10, 0) == grid.NOT_WRITTEN
    assert grid.classify(grid.Frontier(), 10, 0) == grid.NOT_WRITTEN


def test_frontier_follows_writes():
    frontier = grid.Frontier()
    assert not frontier.write(grid.slot(7, 5), 6)
    assert not frontier.known
    assert not frontier.write(grid.first_slot(7), 6)
    assert (frontier.known, frontier.symbol, frontier.count) == (True, 7, 1)
    for offset in range(1, 40):
        assert not frontier.write(grid.slot(7, offset), 6)
    assert not frontier.write(grid.first_slot(8), 6)
    assert (frontier.symbol, frontier.count) == (8, 1)
    assert frontier.write(grid.slot(8, 9), 6)
    assert not frontier.known


def test_frontier_start_needs_symbol_time():
    frontier = grid.Frontier()
    frontier.write(grid.first_slot(7))
    assert not frontier.known
    for count in (7, 4, 2):
        frontier.write(grid.first_slot(7), count)
        assert not frontier.known
    frontier.write(grid.first_slot(7), 5)
    assert (frontier.known, frontier.symbol) == (True, 7)
    frontier = grid.Frontier()
    frontier.write(grid.first_slot(0), 511)
    assert (frontier.known, frontier.symbol) == (True, 0)
    frontier.write(grid.first_slot(1), 511)
    assert (frontier.known, frontier.symbol) == (True, 1)


def test_frontier_ignores_bank_zero_inside_a_symbol():
    frontier = grid.Frontier()
    for offset in range(662, grid.SYMBOL_PRBS):
        frontier.write(grid.slot(1004, offset), 1003)
        assert not frontier.known
    frontier.write(grid.first_slot(1005), 1003)
    assert (frontier.known, frontier.symbol, frontier.count) == (True, 1005 % 512, 1)


def test_frontier_out_of_order_start():
    frontier = grid.Frontier(True, 20, 100)
    assert frontier.write(grid.first_slot(30), 19)
    assert not frontier.known
    frontier = grid.Frontier(True, 20, 100)
    assert not frontier.write(grid.first_slot(21), 19)
    assert (frontier.known, frontier.symbol, frontier.count) == (True, 21, 1)
    frontier = grid.Frontier(True, 20, 100)
    assert frontier.write(grid.first_slot(22), 20)
    assert (frontier.known, frontier.symbol) == (True, 22)


def test_full_section_sends_numprbu_zero():
    descriptor = Descriptor(ru=1, symbol=0x34, layer=2, eaxc=0x0A12, start=0, count=273, beam=5, width_code=2)
    prbs = [compress(grid.prb_components(0x134, 2, prb), 12) for prb in range(273)]
    packet = uplane_packet(0x02AABBCCDDEE, 0x021122334455, descriptor, 0x134, 0x7FF, 9, prbs)
    assert len(packet) == 32 + 273 * 37
    assert packet[16:18] == (14 + 273 * 37).to_bytes(2, "big")
    assert packet[26:30] == bytes([0x7F, 0xF0, 0x00, 0x00])
    assert packet[30] == 0xC1
    assert packet[32:69] == prbs[0]


def test_cplane_message_is_38_bytes():
    descriptor = Descriptor(ru=0, symbol=0, layer=3, eaxc=0x0103, start=137, count=136, beam=0x4321, width_code=1)
    message = cplane_message(0x02AABBCCDDEE, 0x021122334455, descriptor, 0x1B9, 0x123, 0x45)
    assert len(message) == 38
    assert message[12:22] == bytes([0xAE, 0xFE, 0x10, 0x02, 0x00, 0x14, 0x01, 0x03, 0x45, 0x80])
    assert message[22:30] == bytes([0x90, 1, 0x50, 0x47, 1, 1, 0x91, 0])
    assert message[30:38] == bytes([0x12, 0x30, 0x89, 136, 0xFF, 0xF1, 0x43, 0x21])


def test_descriptor_checks():
    def valid(start, count, width_code=2):
        return fields_valid(Descriptor(0, 0, 0, 0, start, count, 0, width_code))
    assert valid(0, 273) and valid(18, 255) and valid(272, 1)
    assert not valid(0, 0) and not valid(0, 256) and not valid(137, 137)
    assert not valid(1, 273) and not valid(0, 272) and not valid(0, 10, 3)
    word = Descriptor(3, 0xA5, 6, 0xBEEF, 300, 257, 0x7FFF, 1).encode()
    assert Descriptor.decode(word) == Descriptor(3, 0xA5, 6, 0xBEEF, 300, 257, 0x7FFF, 1)
    assert symbols_ahead(0x00, 0xFD) == 3 and in_window(0x04, 0xFD)
    assert not in_window(0x05, 0xFD) and not in_window(0xFC, 0xFD)


def test_time_fields():
    count = 280 * 258 + 28 * 7 + 14 + 9
    assert time_fields(count) == {"frame": 2, "subframe": 7, "slot": 1, "symbol": 9}


def test_release_cycles():
    assert lead(3, 3000, 10) == 8990
    scenario = Scenario("release")
    scenario.strobe_train(100, 0x200, 3000, 20000)
    scenario.ahb = [(0, "W", up_adv(2), 1800, 0), (0, "W", cp_adv(2), 4200, 0), (0, "W", 0x004, 3000, 0)]
    scenario.descriptors = [(400, Descriptor(2, 0x03, 1, 7, 0, 10, 0, 2)),
                            (400, Descriptor(2, 0x04, 3, 7, 0, 10, 0, 2))]
    simulation = Simulation(scenario, FAST, 16000)
    simulation.run()
    for section in simulation.sections:
        start = scenario.strobe_cycle(section.symbol)
        assert section.c_release == release_cycle(start, 4200)
        assert section.u_release == release_cycle(start, 1800)
    assert [section.section_id for section in simulation.sections] == [0, 1]


def test_strobe_jump_restarts_conversion():
    scenario = Scenario("jump")
    scenario.strobe_train(100, 0x200, 3000, 3100)
    scenario.strobe_train(5000, 280 * 255 + 278, 3000, 20000)
    scenario.ahb = [(0, "W", up_adv(1), 1800, 0), (0, "W", cp_adv(1), 4200, 0), (0, "W", 0x004, 3000, 0)]
    scenario.descriptors = [(5002, Descriptor(1, 0xFF, 1, 7, 0, 10, 0, 2))]
    simulation = Simulation(scenario, FAST, 12000)
    simulation.run()
    section = simulation.sections[0]
    assert section.taken == 5001 + FAST.conversion
    assert section.symbol == 280 * 255 + 279
    assert time_fields(section.symbol) == {"frame": 255, "subframe": 9, "slot": 1, "symbol": 13}
    assert section.u_release == release_cycle(8000, 1800)


def test_cplane_bound_left_off_where_releases_meet():
    scenario = Scenario("bound")
    scenario.cplane_bound = True
    scenario.strobe_train(100, 0x300, 3000, 30000)
    scenario.ahb = [(0, "W", up_adv(0), 1500, 0), (0, "W", cp_adv(0), 4500, 0), (0, "W", 0x004, 3000, 0)]
    scenario.writes = [(3000 * step - 3900, 0x300 + step, 0, grid.SYMBOL_PRBS) for step in range(2, 7)]
    scenario.descriptors = [(400 + 3000 * (step - 2), Descriptor(0, 0x302 + step, 0, 7, 0, 40, 0, 2))
                            for step in range(2, 5)]
    prediction = Prediction(scenario, 20000)
    flags = [message.flags for message in prediction.messages[0] if message.plane == "C"]
    # the second and third C-plane releases meet the U-plane release of the section before
    assert flags == [16, 0, 0]


def configured(scenario, units, sym_cycles=3000):
    for ru, (cplane, uplane) in units.items():
        scenario.ahb += [(0, "W", up_adv(ru), uplane, 0), (0, "W", cp_adv(ru), cplane, 0)]
    scenario.ahb.append((0, "W", 0x004, sym_cycles, 0))
    return scenario


def test_grid_order_after_core_reset():
    scenario = configured(Scenario("ring reset"), {0: (1800, 1600)})
    scenario.strobe_train(1500, 1000, 3000, 40000)
    start = scenario.strobe_cycle(1004) - 4084
    scenario.writes = [(start, 1004, 0, 662), (start + 700, 1004, 662, 1522),
                       (scenario.strobe_cycle(1005) - 4084, 1005, 0, grid.SYMBOL_PRBS)]
    scenario.core_resets = [(start + 662, 8)]
    simulation = Simulation(scenario, FAST, 30000)
    first_write = scenario.strobe_cycle(1005) - 4084 + FAST.frontier_delay
    assert not any(simulation.writes.at(cycle).known for cycle in range(start + 663, first_write))
    frontier = simulation.writes.at(first_write)
    assert (frontier.known, frontier.symbol, frontier.count) == (True, 1005 % 512, 1)


def test_first_slot_before_the_first_strobe_is_not_a_start():
    scenario = configured(Scenario("early write"), {0: (1800, 1600)})
    scenario.strobe_train(1500, 0x40, 3000, 20000)
    scenario.writes = [(100, 0x41, 0, grid.SYMBOL_PRBS), (3000, 0x42, 0, 10)]
    simulation = Simulation(scenario, FAST, 20000)
    assert not simulation.writes.at(2999).known
    assert simulation.writes.at(3000 + FAST.frontier_delay).known


def test_late_section_sends_its_cplane_message():
    scenario = configured(Scenario("late"), {1: (1800, 1500)})
    scenario.strobe_train(100, 0x200, 3000, 20000)
    scenario.writes = [(3000 * step - 3900, 0x200 + step, 0, grid.SYMBOL_PRBS) for step in range(2, 4)]
    scenario.descriptors = [(3600, Descriptor(1, 0x01, 0, 7, 0, 10, 0, 2))]
    simulation = Simulation(scenario, FAST, 12000)
    simulation.run()
    section = simulation.sections[0]
    assert (section.symbol, section.c_outcome, section.u_outcome) == (0x201, "sent", "late")
    assert simulation.counters["DROP_LATE"] == 1


def test_strobe_jump_drops_sections_outside_the_window():
    scenario = configured(Scenario("jump back"), {0: (1500, 1500), 3: (4500, 1500)}, 2400)
    scenario.strobe_train(100, 1000, 2400, 2600)
    scenario.strobe_train(4900, 986, 2400, 6000)
    scenario.strobe_train(9700, 990, 2400, 20000)
    scenario.writes = [(9800, 991, 0, grid.SYMBOL_PRBS)]
    scenario.descriptors = [(2600, Descriptor(ru, 0xEB, 0, 7, ru, 1, 0, 2)) for ru in (0, 3)]
    scenario.descriptors += [(7400, Descriptor(ru, symbol & 0xFF, 0, 7, ru, 1, 0, 2))
                             for symbol in (989, 991) for ru in (0, 3)]
    simulation = Simulation(scenario, FAST, 16000)
    simulation.run()
    outcomes = [(section.symbol, section.c_outcome, section.u_outcome) for section in simulation.sections]
    assert outcomes == [(1003, "window", "window"), (1003, "sent", "window"), (989, "window", "window"),
                        (989, "sent", "window"), (991, "sent", "sent"), (991, "sent", "sent")]
    assert simulation.counters["DROP_WINDOW"] == 4


def test_wrap_of_the_count_restarts_conversion():
    scenario = configured(Scenario("wrap"), {0: (1800, 1500)})
    scenario.strobe_train(100, 0xFFFFFFFE, 3000, 3100)
    scenario.strobe_train(6100, 0, 3000, 20000)
    scenario.descriptors = [(6102, Descriptor(0, 0x01, 0, 7, 0, 10, 0, 2))]
    simulation = Simulation(scenario, FAST, 12000)
    simulation.run()
    section = simulation.sections[0]
    assert section.taken == 6101 + FAST.conversion
    assert section.symbol == 1


def test_messages_behind_a_slow_link_keep_their_symbol():
    scenario = configured(Scenario("slow link"), {1: (1800, 1500)}, 2400)
    scenario.strobe_train(100, 0x300, 2400, 40000)
    scenario.writes = [(2400 * step - 3800, 0x300 + step, 0, grid.SYMBOL_PRBS) for step in range(2, 6)]
    scenario.descriptors = [(2400 * step - 1900, Descriptor(1, step, 2, 7, 100, 1, 0, 0)) for step in range(2, 6)]
    scenario.tready = [(2400 * 2 + 100, 0, 0)] + [(cycle, 0, mode) for pulse in range(7000, 21000, 2340)
                                                  for cycle, mode in ((pulse, 1), (pulse + 1, 0))]
    scenario.tready.append((21000, 0, 1))
    prediction = Prediction(scenario, 30000)
    for message in prediction.messages[0]:
        section = message.section
        assert message.symbol == section.symbol == 0x300 + section.descriptor.symbol
        assert message.data[22:26] == time_header(section.symbol)
    assert max(section.u_start or 0 for section in prediction.fast.sections) > 21000


def test_lane_depth_of_each_variant():
    scenario = configured(Scenario("held"), {1: (1800, 1500)}, 2400)
    scenario.strobe_train(100, 0x300, 2400, 40000)
    scenario.writes = [(2400 * step - 3800, 0x300 + step, 0, grid.SYMBOL_PRBS) for step in range(2, 9)]
    scenario.descriptors = [(2400 * step - 1900, Descriptor(1, step, 2, 7, 100, 1, 0, 0)) for step in range(2, 9)]
    scenario.tready = [(2400 * 2 + 100, 0, 0)] + [(cycle, 0, mode) for pulse in range(7000, 21000, 2340)
                                                  for cycle, mode in ((pulse, 1), (pulse + 1, 0))]
    scenario.tready.append((21000, 0, 1))
    for variant in (FAST, SLOW):
        simulation = Simulation(scenario, variant, 30000)
        simulation.run()
        # the variant's headers wait in the framer behind the C-plane backlog, the walker holds the next, the rest
        # are late
        depth = variant.headers
        outcomes = [section.u_outcome for section in simulation.sections]
        assert outcomes == ["sent"] * (depth + 1) + ["zero"] + ["late"] * (5 - depth)
        framed, held = simulation.sections[depth:depth + 2]
        assert held.offered < scenario.strobe_cycle(0x303 + depth) < held.first_read
        assert framed.u_start > 21000 and held.header_taken > simulation.sections[1].u_start
        assert simulation.counters["DROP_LATE"] == 5 - depth and simulation.counters["ZERO_SECTIONS"] == 1


def restart_behind_slow_link(back, offset):
    # one 200-PRB section of 1003, then one-PRB sections of 1004 to 1009 behind link 0 at one beat in 2,340 cycles,
    # and the strobe after that of 1008 comes offset cycles after a transfer with the count 1008 - back
    scenario = configured(Scenario("restart"), {0: (1800, 1500), 1: (1800, 1500)}, 2400)
    start = 1500 + 5 * 2400
    jump = start + 6 * 2340 + offset
    scenario.strobe_train(1500, 998, 2400, jump - 1)
    scenario.strobe_train(jump, 1008 - back, 2400, jump + 20000)
    scenario.writes = [(start + 2400 * (symbol - 1003) - 3900, symbol, 0, 1200) for symbol in range(1003, 1010)]
    scenario.descriptors = [(start - 2000, Descriptor(0, 1003 & 0xFF, 0, 0x0A00, 0, 200, 0, 2))]
    scenario.descriptors += [(start + 2400 * step - 2000, Descriptor(1, (1003 + step) & 0xFF, 2, 0x0A12, 100, 1, 0, 0))
                             for step in range(1, 7)]
    scenario.tready = [(start + 1, 0, 0), (jump, 0, 1)]
    scenario.tready += [(start + 2340 * pulse + shift, 0, 1 - shift) for pulse in range(1, 7) for shift in (0, 1)]
    scenario.tready.sort()
    return scenario, jump


def test_restart_offers_the_selected_release_again():
    scenario, jump = restart_behind_slow_link(3, 4)
    for variant in (FAST, SLOW):
        simulation = Simulation(scenario, variant, jump + 12000)
        simulation.run()
        sections = {section.symbol: section for section in simulation.sections}
        # 1007 is taken just after the transfer, 1008 is the release shown to the framer, 1009 is only due
        assert sections[1007].c_taken < jump < sections[1008].c_taken
        assert sections[1008].c_release == 1500 + 10 * 2400 + 1 - 1800
        assert sections[1008].c_start >= jump + 1 + variant.conversion
        assert sections[1009].c_release == jump + 4 * 2400 + 1 - 1800
        assert sections[1009].u_release == jump + 4 * 2400 + 1 - 1500
        assert [sections[symbol].c_outcome for symbol in range(1004, 1010)] == ["sent"] * 6
        assert [sections[symbol].u_outcome for symbol in (1007, 1008, 1009)] == ["late", "late", "sent"]
        assert simulation.counters["DROP_WINDOW"] == 0
    prediction = Prediction(scenario, jump + 12000)
    cplane = [message for message in prediction.messages[0] if message.plane == "C"]
    assert [message.section.section_id for message in cplane[1:]] == list(range(6))
    for message in cplane:
        assert message.data[22:26] == time_header(message.section.symbol)


def test_restart_drops_ended_sections_by_their_full_symbol():
    # the low 8 bits of 1008 lie 5 symbols ahead of 747
    scenario, jump = restart_behind_slow_link(261, 40)
    simulation = Simulation(scenario, FAST, jump + 12000)
    simulation.run()
    sections = {section.symbol: section for section in simulation.sections}
    assert [sections[symbol].c_outcome for symbol in range(1004, 1010)] == ["sent"] * 4 + ["window"] * 2
    assert sections[1008].u_outcome == "late" and sections[1009].u_outcome == "window"
    # 1008 was counted as late before the jump, and is not counted again
    assert simulation.counters["DROP_WINDOW"] == 1


def test_restart_drops_sections_that_ended_long_before():
    simulation = Simulation(Scenario("ended"), FAST, 10)
    simulation.epoch = simulation.activity = 0
    simulation.reset_core_state()
    simulation.symbol = 2000
    # both lie 2 or 3 symbols ahead of the new count, and the previous count is 2,257
    for number in range(2):
        section = Section(number, 0, Descriptor(0, 0x02 + number, 0, 7, number, 1, 0, 2))
        section.symbol, section.entry = 2002 + number, 0
        simulation.store[(0, 0)].append(section)
    simulation.drop_window(1, 2257)
    assert [section.symbol for section in simulation.store[(0, 0)]] == [2003]
    assert simulation.counters["DROP_WINDOW"] == 1


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print(f"{test.__name__}: FAILED {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
