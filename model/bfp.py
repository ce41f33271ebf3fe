WIDTH_CODES = {0: 8, 1: 9, 2: 12}
PRB_BYTES = {8: 25, 9: 28, 12: 37}


def exponent(components, width):
    magnitude = 0
    for value in components:
        magnitude |= ~value if value < 0 else value
    needed = magnitude.bit_length() + 1 if magnitude else 1
    return max(0, needed - width)


def mantissas(components, width):
    shift = exponent(components, width)
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    result = []
    for value in components:
        if shift:
            value = (value + (1 << (shift - 1))) >> shift
        result.append(min(high, max(low, value)))
    return shift, result


def compress(components, width):
    shift, values = mantissas(components, width)
    bits = 0
    for value in values:
        bits = (bits << width) | (value & ((1 << width) - 1))
    payload = bits.to_bytes(len(values) * width // 8, "big")
    return bytes([shift]) + payload


def zero_prb(width):
    return bytes(PRB_BYTES[width])
