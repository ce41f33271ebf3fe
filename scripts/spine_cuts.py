import collections
import re
import sys

import odb


def unit(name):
    if re.match(r"_|(place|input|output|rebuffer|split|clkbuf|holdfix|wire)\d", name):
        return "logic"
    return ".".join(re.sub(r"\\?\[.*", "", name).split(".")[:2])


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: spine_cuts.py ODB X [X ...]")
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    chip = database.getChip()
    if chip is None:
        sys.exit(f"spine_cuts: {sys.argv[1]} holds no design")
    block = chip.getBlock()
    micron = block.getDbUnitsPerMicron()
    cuts = [float(x) for x in sys.argv[2:]]
    crossing = {cut: collections.Counter() for cut in cuts}

    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        xs = []
        driver = "?"
        loads = set()
        for iterm in net.getITerms():
            box = iterm.getBBox()
            xs.append((box.xMin() + box.xMax()) / 2 / micron)
            inst = iterm.getInst()
            name = "partition" if inst.getMaster().isBlock() else unit(inst.getName())
            if iterm.isOutputSignal():
                driver = name
            else:
                loads.add(name)
        for bterm in net.getBTerms():
            box = bterm.getBBox()
            xs.append((box.xMin() + box.xMax()) / 2 / micron)
            if bterm.getIoType() == "INPUT":
                driver = "port"
            else:
                loads.add("port")
        if len(xs) < 2:
            continue
        for cut in cuts:
            if min(xs) < cut < max(xs):
                crossing[cut][(driver, ", ".join(sorted(loads)))] += 1

    for cut in cuts:
        counts = crossing[cut]
        print(f"cut at x {cut:.0f} um: {sum(counts.values())} nets")
        for (driver, loads), count in counts.most_common(8):
            print(f"  {count:6d}  {driver} -> {loads}")


main()
