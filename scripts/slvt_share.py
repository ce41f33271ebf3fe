#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import gzip
import re
import sys

ASAP7_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0", "supply1",
            "assign", "parameter", "localparam", "defparam", "genvar", "integer", "specify"}


class Unreadable(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_verilog(path):
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    # instances by module
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S):
        name, body = match.group(1).lstrip("\\"), match.group(2)
        header_end = body.find(";")
        cells = []
        for statement in body[header_end + 1:].split(";"):
            words = statement.split()
            if not words or words[0] in KEYWORDS or words[0].startswith("`"):
                continue
            if not re.match(r"^(\\\S+|[A-Za-z_][\w$]*)$", words[0]) or "(" not in statement:
                raise Unreadable(f"{path}: statement not understood in module {name}: {statement.strip()[:80]}")
            cells.append(words[0].lstrip("\\"))
        modules[name] = cells
    if not modules:
        raise Unreadable(f"{path}: no module")

    instantiated = {cell for cells in modules.values() for cell in cells}
    tops = [name for name in modules if name not in instantiated]
    if len(tops) != 1:
        raise Unreadable(f"{path}: expected one top module, found {tops}")
    return tops[0], modules


def read_def(path):
    design = None
    cells = []
    with open_text(path) as handle:
        text = handle.read()
    match = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, flags=re.M)
    if match:
        design = match.group(1)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.S | re.M)
    if design is None or section is None:
        raise Unreadable(f"{path}: no DESIGN or COMPONENTS section")
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"{path}: component not understood: {entry.strip()[:80]}")
        cells.append(words[2])
    if len(cells) != int(section.group(1)):
        raise Unreadable(f"{path}: COMPONENTS says {section.group(1)}, found {len(cells)}")
    return design, {design: cells}


def count(top, modules, macros):
    vts = collections.Counter()
    excluded = collections.Counter()
    physical = collections.Counter()
    unknown = collections.Counter()

    # walk the hierarchy
    pending = [(top, 1)]
    while pending:
        module, copies = pending.pop()
        for cell in modules[module]:
            if any(fnmatch.fnmatchcase(cell, pattern) for pattern in macros):
                excluded[cell] += copies
            elif PHYSICAL_ONLY.match(cell):
                physical[PHYSICAL_ONLY.match(cell).group(1)] += copies
            elif ASAP7_CELL.match(cell):
                vts[VT_NAMES[ASAP7_CELL.match(cell).group(1)]] += copies
            elif cell in modules:
                pending.append((cell, copies))
            else:
                unknown[cell] += copies
    return vts, excluded, physical, unknown


def report(path, bar, macros):
    kind = "DEF" if re.search(r"\.def(\.gz)?$", path) else "Verilog"
    top, modules = read_def(path) if kind == "DEF" else read_verilog(path)
    vts, excluded, physical, unknown = count(top, modules, macros)
    cells = sum(vts.values())

    print(f"{top}: {path} ({kind})")
    for vt in ("SLVT", "LVT", "RVT", "SRAM"):
        if vts[vt]:
            print(f"  {vt:<28} {vts[vt]:>8}  {100.0 * vts[vt] / cells:6.2f}%")
    print(f"  {'standard cells':<28} {cells:>8}")
    listed = ", ".join(f"{name} {n}" for name, n in sorted(excluded.items())) or "none"
    print(f"  {'macros, not counted':<28} {sum(excluded.values()):>8}  ({listed})")
    listed = ", ".join(f"{name} {n}" for name, n in sorted(physical.items())) or "TAPCELL, FILLER, DECAP: none in this file"
    print(f"  {'physical-only, not counted':<28} {sum(physical.values()):>8}  ({listed})")

    if unknown:
        names = ", ".join(f"{name} {n}" for name, n in sorted(unknown.items())[:5])
        print(f"FAIL slvt {top}: {sum(unknown.values())} instances of unknown cells ({names})")
        return False
    if cells == 0:
        print(f"FAIL slvt {top}: no standard cell found")
        return False
    share = 100.0 * vts["SLVT"] / cells
    verdict = "PASS" if share <= bar else "FAIL"
    print(f"{verdict} slvt {top}: {share:.2f}% SLVT of {cells} standard cells, at most {bar:g}%")
    return share <= bar


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of each netlist or DEF.")
    parser.add_argument("--max", type=float, required=True, help="highest SLVT share, percent")
    parser.add_argument("--macro", action="append", default=[], help="cell name or pattern left out as a macro")
    parser.add_argument("files", nargs="+", help="final netlist (.v) or DEF of one level each")
    args = parser.parse_args()

    passed = True
    for path in args.files:
        try:
            passed = report(path, args.max, args.macro) and passed
        except (OSError, Unreadable, UnicodeDecodeError) as error:
            print(f"FAIL slvt: {error}")
            passed = False
    sys.exit(0 if passed else 1)


main()
