from dataclasses import dataclass

from bfp import WIDTH_CODES

WINDOW_SYMBOLS = 8


@dataclass(frozen=True)
class Descriptor:
    ru: int
    symbol: int
    layer: int
    eaxc: int
    start: int
    count: int
    beam: int
    width_code: int

    @property
    def link(self):
        return self.layer & 1

    @property
    def width(self):
        return WIDTH_CODES.get(self.width_code)

    def encode(self):
        return ((self.ru & 3) << 62 | (self.symbol & 0xFF) << 54 | (self.layer & 7) << 51
                | (self.eaxc & 0xFFFF) << 35 | (self.start & 0x1FF) << 26
                | (self.count & 0x1FF) << 17 | (self.beam & 0x7FFF) << 2 | (self.width_code & 3))

    @classmethod
    def decode(cls, word):
        return cls(ru=word >> 62 & 3, symbol=word >> 54 & 0xFF, layer=word >> 51 & 7,
                   eaxc=word >> 35 & 0xFFFF, start=word >> 26 & 0x1FF, count=word >> 17 & 0x1FF,
                   beam=word >> 2 & 0x7FFF, width_code=word & 3)


def fields_valid(descriptor):
    if descriptor.width_code == 3 or descriptor.count == 0:
        return False
    if descriptor.count > 255 and not (descriptor.start == 0 and descriptor.count == 273):
        return False
    return descriptor.start + descriptor.count <= 273


def symbols_ahead(symbol, current):
    return (symbol - current) % 256


def in_window(symbol, current):
    return symbols_ahead(symbol, current) < WINDOW_SYMBOLS


def number_of_prbs_field(count):
    return 0 if count == 273 else count
