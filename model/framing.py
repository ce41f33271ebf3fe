from bfp import PRB_BYTES
from descriptor import number_of_prbs_field
from timing import time_fields

ETHERTYPE = b"\xae\xfe"
HEADER_BYTES = 32
CPLANE_BYTES = 38


def mac_bytes(address):
    return address.to_bytes(6, "big")


def common_header(destination, source, message_type, payload, eaxc, sequence):
    return (mac_bytes(destination) + mac_bytes(source) + ETHERTYPE
            + bytes([0x10, message_type]) + payload.to_bytes(2, "big")
            + eaxc.to_bytes(2, "big") + bytes([sequence & 0xFF, 0x80]))


def time_header(symbol_count):
    fields = time_fields(symbol_count)
    packed = fields["subframe"] << 12 | fields["slot"] << 6 | fields["symbol"]
    return bytes([0x90, fields["frame"]]) + packed.to_bytes(2, "big")


def section_word(section_id, start):
    return ((section_id & 0xFFF) << 12 | start & 0x3FF).to_bytes(3, "big")


def comp_header(width):
    return (width & 0xF) << 4 | 1


def uplane_packet(destination, source, descriptor, symbol_count, section_id, sequence, prbs):
    width = descriptor.width
    payload = 14 + descriptor.count * PRB_BYTES[width]
    packet = (common_header(destination, source, 0, payload, descriptor.eaxc, sequence)
              + time_header(symbol_count)
              + section_word(section_id, descriptor.start)
              + bytes([number_of_prbs_field(descriptor.count), comp_header(width), 0]))
    packet += b"".join(prbs)
    assert len(packet) == HEADER_BYTES + payload - 14
    return packet


def cplane_message(destination, source, descriptor, symbol_count, section_id, sequence):
    message = (common_header(destination, source, 2, 20, descriptor.eaxc, sequence)
               + time_header(symbol_count)
               + bytes([1, 1, comp_header(descriptor.width), 0])
               + section_word(section_id, descriptor.start)
               + bytes([number_of_prbs_field(descriptor.count), 0xFF, 0xF1])
               + (descriptor.beam & 0x7FFF).to_bytes(2, "big"))
    assert len(message) == CPLANE_BYTES
    return message
