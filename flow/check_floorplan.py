import argparse
import re
import sys

import odb

# floorplan targets
ASPECT = 1.4
NOTCH_WIDTH = 0.40
NOTCH_HEIGHT = 0.45
SHARE_TOLERANCE = 0.01
CHANNEL_MAX = 12.0
BANK_UTILIZATION = 53.0
BANK_UTILIZATION_BAND = (50.0, 58.0)
TOP_LAYERS = ("M1", "M7")
BANK_LAYERS = ("M1", "M6")
SUPPLY_LAYERS = ("M8", "M9")
# supply layers allowed
TOP_SUPPLY_ALLOWED = ("M1", "M2", "M7", "M8", "M9")
BANK_SUPPLY_ALLOWED = ("M1", "M2", "M3", "M4", "M5", "M6")
BANK_SUPPLY_PIN_LAYER = "M6"
TOP_ROW = ("u_bank5", "u_bank6", "u_bank7")
BOTTOM_ROW = ("u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_bank4")

SOUTH_PORTS = re.compile(
    r"^(desc_.*|sym_.*|clk|rst_n|hclk|hresetn|scan_.*|hsel|haddr.*|htrans.*|hwrite|"
    r"hsize.*|hwdata.*|hready|hreadyout|hresp|hrdata.*)$"
)
WEST_PORTS = re.compile(r"^gw_")
PARTITION_SCAN = re.compile(r"^scan_(?:in|out)\[([0-9]|[12][0-9]|3[01])\]$")
NOTCH_PORTS = re.compile(r"^tx[01]_")
LANE_REGISTERS = re.compile(r"^u_gather[./]lane_(?:data|valid)\\\[\d+\\\]")
# partition crossings
CROSSING_LAYER = "M7"
PIN_REACH = 2.0
GUIDE_REACH = 5.0


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def layer_number(name):
    return int(re.match(r"^M(\d+)$", name).group(1))


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def rect_um(block, box):
    return tuple(um(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner, slack=0.0):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def std_cells(block):
    return [i for i in block.getInsts() if not i.getMaster().isBlock()]


def cell_area(block, insts):
    return sum(um(block, i.getMaster().getWidth()) * um(block, i.getMaster().getHeight()) for i in insts)


def pin_rects(block, bterm):
    rects = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            rects.append((box.getTechLayer().getName(), rect_um(block, box)))
    return rects


def signal_bterms(block):
    return [t for t in block.getBTerms() if t.getSigType() not in ("POWER", "GROUND")]


# layers with supply wires of 10 um or more, since via stacks leave short patches on the layers between
def supply_layers(block):
    layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if not sbox.isVia() and max(um(block, sbox.getDX()), um(block, sbox.getDY())) >= 10.0:
                    layers.add(sbox.getTechLayer().getName())
    return layers


def check_routing_layers(c, block, settings, signal_range, supply_allowed, supply_required):
    low, high = settings.get("MIN_ROUTING_LAYER", "?"), settings.get("MAX_ROUTING_LAYER", "?")
    c.check("routing layers", high == signal_range[1]
            and layer_number(signal_range[0]) <= layer_number(low) <= layer_number(high),
            f"signals routed {low} to {high}, target {signal_range[0]} to {signal_range[1]}")
    top = layer_number(signal_range[1])
    bad = [(t.getName(), layer) for t in signal_bterms(block) for layer, _ in pin_rects(block, t)
           if layer_number(layer) > top]
    c.check("pin layers", not bad, f"{len(bad)} signal pins above {signal_range[1]} {bad[:3]}")
    layers = supply_layers(block)
    stray = sorted(l for l in layers if l not in supply_allowed)
    missing = [l for l in supply_required if l not in layers]
    c.check("supply layers", not stray and not missing,
            f"supply straps on {sorted(layers, key=layer_number)}, required {list(supply_required)}, "
            f"allowed {list(supply_allowed)}")


def check_top(c, block, settings):
    die = rect_um(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    c.check("outline aspect", abs(width / height - ASPECT) <= ASPECT * SHARE_TOLERANCE,
            f"{width:.2f} x {height:.2f} um, ratio {width / height:.3f}, target {ASPECT}")

    # notch in the northeast corner
    notch = None
    for blockage in block.getBlockages():
        box = rect_um(block, blockage.getBBox())
        if not blockage.isSoft() and abs(box[2] - die[2]) < 0.01 and abs(box[3] - die[3]) < 0.01:
            notch = box
    c.check("notch blockage", notch is not None, "hard placement blockage in the northeast corner")
    if notch is None:
        return
    notch_w, notch_h = notch[2] - notch[0], notch[3] - notch[1]
    c.check("notch width", abs(notch_w / width - NOTCH_WIDTH) <= SHARE_TOLERANCE,
            f"{notch_w:.2f} x {notch_h:.2f} um, {100 * notch_w / width:.1f}% of the width, target 40%")
    c.check("notch height", abs(notch_h / height - NOTCH_HEIGHT) <= SHARE_TOLERANCE,
            f"{notch_w:.2f} x {notch_h:.2f} um, {100 * notch_h / height:.1f}% of the height, target 45%")
    covered = {o.getBBox().getTechLayer().getName() for o in block.getObstructions()
               if o.getBBox().getTechLayer() is not None
               and covers(rect_um(block, o.getBBox()), notch, 0.001)}
    routing = [l.getName() for l in block.getDataBase().getTech().getLayers() if l.getType() == "ROUTING"]
    missing = [l for l in routing if l not in covered]
    c.check("notch obstructions", not missing, f"routing obstruction over the notch on every layer, missing {missing}")
    in_notch = [i.getName() for i in block.getInsts() if overlaps(rect_um(block, i.getBBox()), notch)]
    c.check("notch empty", not in_notch, f"{len(in_notch)} instances in the notch {in_notch[:3]}")
    wires = [n.getName() for n in block.getNets() for w in n.getSWires() for b in w.getWires()
             if overlaps(rect_um(block, b), notch)]
    c.check("notch supply", not wires, f"{len(wires)} supply shapes in the notch")
    rows = [r.getName() for r in block.getRows() if overlaps(rect_um(block, r.getBBox()), notch)]
    c.check("notch rows", not rows, f"{len(rows)} rows reach into the notch")

    # partition instances
    banks = {i.getName(): i for i in block.getInsts() if i.getMaster().getName() == "grid_bank"}
    c.check("partitions", sorted(banks) == sorted(TOP_ROW + BOTTOM_ROW), f"grid_bank instances {sorted(banks)}")
    if sorted(banks) != sorted(TOP_ROW + BOTTOM_ROW):
        return
    boxes = {n: rect_um(block, i.getBBox()) for n, i in banks.items()}
    for name, inst in sorted(banks.items()):
        orient = inst.getOrient()
        expected = "MX" if name in TOP_ROW else "R0"
        c.check("orientation", orient == expected, f"{name} is {orient}, expected {expected}")
        c.check("fixed", inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                f"{name} placement status {inst.getPlacementStatus()}")
        c.check("inside", covers(die, boxes[name]) and not overlaps(boxes[name], notch),
                f"{name} at {boxes[name][0]:.2f} {boxes[name][1]:.2f} lies in the L")
    for row in (BOTTOM_ROW, TOP_ROW):
        ys = {round(boxes[n][1], 3) for n in row}
        c.check("row alignment", len(ys) == 1, f"{', '.join(row)} share one y ({sorted(ys)})")
        for left, right in zip(row, row[1:]):
            gap = boxes[right][0] - boxes[left][2]
            c.check("channel", 0.0 < gap <= CHANNEL_MAX + 0.001, f"{left} to {right}: {gap:.3f} um, at most {CHANNEL_MAX}")
    spine = (die[0], max(boxes[n][3] for n in BOTTOM_ROW), die[2], min(boxes[n][1] for n in TOP_ROW))
    spine_h = float(settings.get("FHTX_SPINE_HEIGHT", "0"))
    c.check("spine", spine_h > 0 and spine[3] - spine[1] >= spine_h - 0.001,
            f"spine from y {spine[1]:.2f} to {spine[3]:.2f} um, {spine[3] - spine[1]:.2f} um tall, at least {spine_h}")
    arm = notch[1] - spine[1]
    c.check("spine beneath the notch", spine_h > 0 and arm >= spine_h - 0.001,
            f"from the bottom row at y {spine[1]:.2f} to the notch at {notch[1]:.2f} um, {arm:.2f} um, at least {spine_h}")
    c.check("top row west of the notch", max(boxes[n][2] for n in TOP_ROW) <= notch[0],
            f"east edge of the top row at {max(boxes[n][2] for n in TOP_ROW):.2f}, notch at {notch[0]:.2f}")

    # keep-outs around the partitions
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    for name, inst in sorted(banks.items()):
        halo = inst.getHalo()
        sizes = (um(block, halo.xMin()), um(block, halo.yMin()), um(block, halo.xMax()), um(block, halo.yMax())) \
            if halo is not None else None
        c.check("halo", sizes is not None and min(sizes) >= min(halo_x, halo_y) > 0,
                f"{name} halo {sizes}, rows cut {halo_x} x {halo_y} um")
    cells = std_cells(block)
    keepouts = [(b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y) for b in boxes.values()]
    intruders = [i.getName() for i in cells if i.isPlaced()
                 and any(overlaps(rect_um(block, i.getBBox()), k) for k in keepouts)]
    c.check("keep-out", not intruders, f"{len(intruders)} cells inside a partition or its halo {intruders[:3]}")

    # partition supply through V6
    landings = {name: 0 for name in banks}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                via = (sbox.getBlockVia() or sbox.getTechVia()) if sbox.isVia() else None
                if via is None or via.getBottomLayer().getName() != BANK_SUPPLY_PIN_LAYER:
                    continue
                for name in banks:
                    if overlaps(rect_um(block, sbox), boxes[name]):
                        landings[name] += 1
    for name in sorted(banks):
        c.check("partition supply", landings[name] > 0, f"{name}: {landings[name]} vias from its M6 pins to M7")

    # top utilization
    free = width * height - (notch[2] - notch[0]) * (notch[3] - notch[1]) \
        - sum((k[2] - k[0]) * (k[3] - k[1]) for k in keepouts)
    area = cell_area(block, cells)
    c.check("top utilization", area < free,
            f"{area:.0f} um2 of cells in {free:.0f} um2 outside the partitions and notch ({100 * area / free:.1f}%)")

    # pin sides by interface
    south = (boxes["u_bank2"][2], boxes["u_bank3"][0])
    # partition scan port gaps
    columns = [die[0]] + [boxes[n][2] for n in BOTTOM_ROW]
    gaps = {}
    for bank in range(8):
        column = bank if bank < 5 else bank - 5
        gaps[bank] = (columns[column], boxes[BOTTOM_ROW[column]][0])
    wrong = {"west": [], "notch": [], "south": [], "scan": [], "none": []}
    for term in signal_bterms(block):
        name = term.getName()
        rects = [r for _, r in pin_rects(block, term)]
        if not rects:
            wrong["none"].append(name)
            continue
        x0, y0, x1, y1 = rects[0]
        if WEST_PORTS.match(name):
            if not (abs(x0 - die[0]) < 0.001 and y0 >= spine[1] and y1 <= spine[3]):
                wrong["west"].append(name)
        elif NOTCH_PORTS.match(name):
            if not (abs(x1 - notch[0]) < 0.001 and y0 >= notch[1] and y1 <= notch[3]):
                wrong["notch"].append(name)
        elif PARTITION_SCAN.match(name):
            bank = int(PARTITION_SCAN.match(name).group(1)) // 4
            if not (abs(y0 - die[1]) < 0.001 and x0 >= gaps[bank][0] and x1 <= gaps[bank][1]):
                wrong["scan"].append(name)
        elif SOUTH_PORTS.match(name):
            if not (abs(y0 - die[1]) < 0.001 and x0 >= south[0] and x1 <= south[1]):
                wrong["south"].append(name)
        else:
            wrong["none"].append(name)
    c.check("pins west", not wrong["west"],
            f"gw_* on the west edge between y {spine[1]:.2f} and {spine[3]:.2f}, {len(wrong['west'])} off {wrong['west'][:3]}")
    c.check("pins notch", not wrong["notch"],
            f"tx0_*, tx1_* on the notch's west edge at x {notch[0]:.2f}, {len(wrong['notch'])} off {wrong['notch'][:3]}")
    c.check("pins south", not wrong["south"],
            f"south group on the south edge between x {south[0]:.2f} and {south[1]:.2f}, "
            f"{len(wrong['south'])} off {wrong['south'][:3]}")
    c.check("pins scan", not wrong["scan"],
            f"scan_in/scan_out 0 to 31 on the south edge west of their partition's column, "
            f"{len(wrong['scan'])} off {wrong['scan'][:3]}")
    c.check("pins known", not wrong["none"], f"{len(wrong['none'])} pins unplaced or of no interface {wrong['none'][:3]}")

    # lane registers at the elbow
    elbow = (max(boxes[n][2] for n in TOP_ROW), spine[1], notch[0], spine[3])
    lanes = [i for i in cells if LANE_REGISTERS.match(i.getName()) and i.getMaster().findMTerm("CLK") is not None]
    if lanes and not any(i.isPlaced() for i in lanes):
        print(f"SKIP lane registers: {len(lanes)} lane registers not placed yet, judged on the placed database")
    else:
        outside = [i.getName() for i in lanes if not covers(elbow, rect_um(block, i.getBBox()))]
        c.check("lane registers", lanes and not outside,
                f"{len(lanes)} lane registers, {len(outside)} outside the spine at the elbow, x {elbow[0]:.2f} to "
                f"{elbow[2]:.2f} {outside[:3]}")

    check_routing_layers(c, block, settings, TOP_LAYERS, TOP_SUPPLY_ALLOWED, SUPPLY_LAYERS)
    return boxes


def wire_boxes(net):
    wire = net.getWire()
    if wire is None:
        return []
    boxes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                layers = [box.getTechVia().getTopLayer(), box.getTechVia().getBottomLayer()] \
                    if box.getTechVia() is not None else [shape.layer]
            else:
                layers = [box.getTechLayer()]
            for layer in layers:
                if layer is not None:
                    boxes.append((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


# partition crossings on M7
def check_crossings(c, block, boxes):
    scale = block.getDbUnitsPerMicron()
    routed = guided = 0
    crossing = {}
    for net in block.getNets():
        if net.getSigType() != "SIGNAL" or net.isSpecial():
            continue
        shapes = wire_boxes(net)
        reach = PIN_REACH
        if shapes:
            routed += 1
        else:
            shapes = [(g.getLayer().getName(), g.getBox().xMin(), g.getBox().yMin(), g.getBox().xMax(),
                       g.getBox().yMax()) for g in net.getGuides()]
            reach = GUIDE_REACH
            if shapes:
                guided += 1
        for layer, *box in shapes:
            if layer == CROSSING_LAYER:
                continue
            rect = tuple(v / scale for v in box)
            for name, bank in boxes.items():
                inner = (bank[0] + reach, bank[1] + reach, bank[2] - reach, bank[3] - reach)
                if overlaps(rect, inner):
                    crossing.setdefault(net.getName(), set()).add((name, layer))
    c.check("routes present", routed + guided > 0, f"{routed} nets with wires, {guided} with global-route guides only")
    if routed + guided == 0:
        return
    names = sorted(crossing)
    c.check("crossings", not names,
            f"{len(names)} top nets cross a partition on a layer other than {CROSSING_LAYER} "
            f"{[(n, sorted(crossing[n])[:2]) for n in names[:3]]}")


def check_bank(c, block, settings):
    die = rect_um(block, block.getDieArea())
    core = rect_um(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
    cells = std_cells(block)
    target = settings.get("CORE_UTILIZATION", "unset")
    c.check("utilization setting", target != "unset" and float(target) == BANK_UTILIZATION,
            f"CORE_UTILIZATION {target}, target {BANK_UTILIZATION}")
    measured = 100 * (cell_area(block, cells) + cell_area(block, macros)) / core_area
    c.check("utilization", BANK_UTILIZATION_BAND[0] <= measured <= BANK_UTILIZATION_BAND[1],
            f"{measured:.1f}% of the core, band {BANK_UTILIZATION_BAND[0]} to {BANK_UTILIZATION_BAND[1]}%")

    # SRAM placement and halos
    centroid_x = sum((i.getBBox().xMin() + i.getBBox().xMax()) / 2 for i in cells) / max(len(cells), 1)
    centroid_y = sum((i.getBBox().yMin() + i.getBBox().yMax()) / 2 for i in cells) / max(len(cells), 1)
    for inst in sorted(macros, key=lambda i: i.getName()):
        box = inst.getBBox()
        pins = [it for it in inst.getITerms() if it.getSigType() not in ("POWER", "GROUND") and it.getBBox() is not None]
        pin_x = sum((it.getBBox().xMin() + it.getBBox().xMax()) / 2 for it in pins) / max(len(pins), 1)
        pin_y = sum((it.getBBox().yMin() + it.getBBox().yMax()) / 2 for it in pins) / max(len(pins), 1)
        centre_x, centre_y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        facing = (pin_x - centre_x) * (centroid_x - centre_x) + (pin_y - centre_y) * (centroid_y - centre_y)
        c.check("SRAM orientation", facing > 0,
                f"{inst.getName()} {inst.getOrient()} has its pins toward the logic")
        c.check("SRAM halo", inst.getHalo() is not None, f"{inst.getName()} has a placement halo")
        c.check("SRAM fixed", inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                f"{inst.getName()} placement status {inst.getPlacementStatus()}")

    # ports on the north edge
    off = [t.getName() for t in signal_bterms(block)
           if not pin_rects(block, t) or abs(pin_rects(block, t)[0][1][3] - die[3]) > 0.001]
    c.check("pins north", not off, f"{len(off)} ports off the north edge {off[:3]}")

    supply_pins = [(t.getName(), layer) for t in block.getBTerms() if t.getSigType() in ("POWER", "GROUND")
                   for layer, _ in pin_rects(block, t)]
    wrong = [p for p in supply_pins if p[1] != BANK_SUPPLY_PIN_LAYER]
    c.check("supply pins", supply_pins and not wrong,
            f"{len(supply_pins)} supply pin shapes, all on {BANK_SUPPLY_PIN_LAYER} (off: {wrong[:3]})")
    check_routing_layers(c, block, settings, BANK_LAYERS, BANK_SUPPLY_ALLOWED, (BANK_SUPPLY_PIN_LAYER,))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed database and its flow settings to the floorplan targets.")
    parser.add_argument("--level", choices=("fhtx", "grid_bank"), required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--routes", action="store_true",
                        help="also hold the routed wires or global-route guides to the partition crossings")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    settings = read_settings(args.config)

    checker = Checker()
    if args.level == "fhtx":
        boxes = check_top(checker, block, settings)
        if args.routes:
            if boxes:
                check_crossings(checker, block, boxes)
            else:
                checker.check("crossings", False, "the partitions were not found, so no crossing was judged")
    else:
        check_bank(checker, block, settings)
    print(f"floorplan: {checker.passed} passed, {checker.failed} failed")
    sys.exit(1 if checker.failed else 0)


main()
