RING_SLOTS = 4096
SYMBOL_PRBS = 2184
LAYER_PRBS = 273
LAYERS = 8
BANKS = 8
SYMBOL_MODULUS = 512
OVERWRITE_LIMIT = 4088
ROW_TO_SYMBOL = 497

MASK32 = 0xFFFFFFFF

NOT_WRITTEN = "not written"
OVERWRITTEN = "overwritten"
WRITTEN = "written"


def prb_offset(layer, prb):
    return LAYER_PRBS * layer + prb


def slot(symbol, offset):
    return (SYMBOL_PRBS * symbol + offset) % RING_SLOTS


def ring_index(symbol, layer, prb):
    return slot(symbol, prb_offset(layer, prb))


def bank(index):
    return index % BANKS


def row(index):
    return index // BANKS


def first_slot(symbol):
    return slot(symbol, 0)


def symbol_of_first_row(first_row):
    return (ROW_TO_SYMBOL * first_row) % SYMBOL_MODULUS


# grid data, as the testbench drives it

def mix(x):
    x &= MASK32
    x ^= x >> 16
    x = (x * 0x7FEB352D) & MASK32
    x ^= x >> 15
    x = (x * 0x846CA68B) & MASK32
    x ^= x >> 16
    return x


def signed16(x):
    x &= 0xFFFF
    return x - 0x10000 if x & 0x8000 else x


def prb_components(symbol, layer, prb):
    k = symbol & 0xFFF
    base = (k << 20) | (layer << 17) | (prb << 8)
    h = mix(base | 0xFF)
    shift = h % 9
    saturated = ((h >> 8) & 15) == 15
    values = []
    for re in range(12):
        for part in range(2):
            word = mix(base | (re << 1) | part)
            if saturated:
                values.append(32767 if word & 1 else -32768)
            else:
                values.append(signed16(word) >> shift)
    return values


def gw_data(symbol, layer, prb):
    data = 0
    for index, value in enumerate(prb_components(symbol, layer, prb)):
        data |= (value & 0xFFFF) << (16 * index)
    return data


# occupancy

class Frontier:
    def __init__(self, known=False, symbol=0, count=0):
        self.known = known
        self.symbol = symbol % SYMBOL_MODULUS
        self.count = count

    def copy(self):
        return Frontier(self.known, self.symbol, self.count)

    def next_slot(self):
        return slot(self.symbol, self.count)

    def write(self, index, count=None):
        # count is the symbol count of the last strobe, or None while the symbol time is not valid
        if self.known and index == self.next_slot():
            if self.count == SYMBOL_PRBS:
                self.symbol = (self.symbol + 1) % SYMBOL_MODULUS
                self.count = 0
            self.count += 1
            return False
        was_known = self.known
        next_start = first_slot(self.symbol + 1)
        start = symbol_of_first_row(row(index))
        if bank(index) == 0 and count is not None and (start - count) % SYMBOL_MODULUS in (1, 2):
            self.known = True
            self.symbol = start
            self.count = 1
        else:
            self.known = False
        # writes while the order is unknown are not counted
        return was_known and index != next_start

    def __repr__(self):
        if not self.known:
            return "Frontier(unknown)"
        return f"Frontier({self.symbol}, {self.count})"


def classify(frontier, symbol, offset):
    if not frontier.known:
        return NOT_WRITTEN
    distance = (frontier.symbol - symbol) % SYMBOL_MODULUS
    if distance >= SYMBOL_MODULUS // 2:
        distance -= SYMBOL_MODULUS
    if distance < 0 or (distance == 0 and frontier.count <= offset):
        return NOT_WRITTEN
    if distance >= 3 or SYMBOL_PRBS * distance + frontier.count - offset > OVERWRITE_LIMIT:
        return OVERWRITTEN
    return WRITTEN
