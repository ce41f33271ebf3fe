def time_fields(count):
    return {
        "frame": (count // 280) % 256,
        "subframe": (count // 28) % 10,
        "slot": (count // 14) % 2,
        "symbol": count % 14,
    }


def lead(ahead, sym_cycles, phase):
    return ahead * sym_cycles - phase


def release_cycle(strobe_cycle, advance):
    # first cycle with lead <= advance when strobes come every SYM_CYCLES
    return strobe_cycle + 1 - advance
