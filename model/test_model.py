import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import grid
from bfp import compress, exponent
from descriptor import Descriptor, fields_valid, symbols_ahead, in_window
from engine import FAST, Prediction, Scenario, Simulation, cp_adv, up_adv
from framing import uplane_packet, cplane_message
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
    assert not frontier.write(grid.slot(7, 5))
    assert not frontier.known
    assert not frontier.write(grid.first_slot(7))
    assert (frontier.known, frontier.symbol, frontier.count) == (True, 7, 1)
    for offset in range(1, 40):
        assert not frontier.write(grid.slot(7, offset))
    assert not frontier.write(grid.first_slot(8))
    assert (frontier.symbol, frontier.count) == (8, 1)
    assert frontier.write(grid.slot(8, 9))
    assert not frontier.known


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
