#!/usr/bin/env python3
"""Put back the wire capacitance that a global route's SPEF leaves out of its cap lines.

estimate_parasitics -global_routing -spef_file writes each net's whole wire capacitance on
its *D_NET line, but its *CAP lines leave out the share that lies at the pins. Read back as
written, every net is lighter than the router's own parasitics. This script puts each net's
shortfall (the *D_NET total less its *CAP lines) on the net's pins, in proportion to the
resistance that joins each pin to the net, or in equal shares where none does.

usage: spef_pin_caps.py IN.spef OUT.spef

It stops with an error on a line that it can't parse, a net without *END, or a net whose cap
lines exceed its total by more than rounding.
"""
import sys

TOLERANCE = 1e-5  # fF, rounding of the writer's figures


def fail(number, message):
    sys.exit(f"spef_pin_caps: line {number}: {message}")


def fix_net(lines, first):
    """Return the net's lines with the shortfall on its pins, and the shortfall."""
    head = lines[0].split()
    if len(head) != 3:
        fail(first, f"unparsed *D_NET line: {lines[0].strip()}")
    try:
        total = float(head[2])
    except ValueError:
        fail(first, f"unparsed *D_NET total: {lines[0].strip()}")
    section = None
    pins, caps, joined = [], 0.0, {}
    res_at, count = None, 0
    for offset, line in enumerate(lines[1:], 1):
        fields = line.split()
        number = first + offset
        if not fields:
            continue
        if fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
            section = fields[0]
            if section == "*RES":
                res_at = offset
            continue
        if fields[0].startswith("*") and section != "*CONN":
            fail(number, f"unexpected keyword in {section}: {line.strip()}")
        try:
            if section == "*CONN":
                if fields[0] not in ("*I", "*P", "*C", "*L", "*S", "*D"):
                    fail(number, f"unparsed *CONN line: {line.strip()}")
                if fields[0] in ("*I", "*P"):
                    pins.append(fields[1])
            elif section == "*CAP":
                if len(fields) not in (3, 4):
                    fail(number, f"unparsed *CAP line: {line.strip()}")
                caps += float(fields[-1])
                count += 1
            elif section == "*RES":
                if len(fields) != 4:
                    fail(number, f"unparsed *RES line: {line.strip()}")
                value = float(fields[3])
                for node in fields[1:3]:
                    joined[node] = joined.get(node, 0.0) + value
            else:
                fail(number, f"line outside a section: {line.strip()}")
        except ValueError:
            fail(number, f"unparsed value: {line.strip()}")
    if section != "*END":
        fail(first, f"net {head[1]} has no *END")
    shortfall = total - caps
    if shortfall < -TOLERANCE:
        fail(first, f"net {head[1]}: cap lines {caps:g} exceed the total {total:g}")
    if shortfall <= TOLERANCE:
        return lines, 0.0
    if not pins:
        fail(first, f"net {head[1]}: {shortfall:g} fF short and no pins to put it on")
    if res_at is None:
        fail(first, f"net {head[1]} has no *RES section")
    weights = [joined.get(pin, 0.0) for pin in pins]
    whole = sum(weights)
    if whole <= 0:
        weights, whole = [1.0] * len(pins), float(len(pins))
    added = []
    for pin, weight in zip(pins, weights):
        count += 1
        added.append(f"{count} {pin} {shortfall * weight / whole:.6g}\n")
    return lines[:res_at] + added + lines[res_at:], shortfall


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1], sys.argv[2]
    nets = changed = 0
    shortfall = total = 0.0
    with open(source) as spef, open(target, "w") as out:
        net, first = None, 0
        for number, line in enumerate(spef, 1):
            if line.startswith("*D_NET"):
                if net is not None:
                    fail(first, "net without *END")
                net, first = [line], number
                total += float(line.split()[2]) if len(line.split()) == 3 else 0.0
                continue
            if net is None:
                out.write(line)
                continue
            net.append(line)
            if line.startswith("*END"):
                fixed, short = fix_net(net, first)
                out.writelines(fixed)
                nets += 1
                changed += short > 0
                shortfall += short
                net = None
        if net is not None:
            fail(first, "net without *END at the end of the file")
    if nets == 0:
        sys.exit(f"spef_pin_caps: no nets in {source}")
    print(f"spef_pin_caps: {source}: {nets} nets, {total:.1f} fF of wire, "
          f"{shortfall:.1f} fF ({100 * shortfall / total:.2f}%) put on the pins of {changed} nets")


if __name__ == "__main__":
    main()
