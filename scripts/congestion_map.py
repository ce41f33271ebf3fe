import os
import struct
import sys
import zlib

import numpy as np
import odb

LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
WIDTH = 1200
MARGIN = 10
GAP = 20
PANEL = (WIDTH - 2 * MARGIN - GAP) // 2
TITLE = 26
SCALE = [0.0, 0.7, 0.9]
COLOURS = [(255, 255, 255), (255, 225, 40), (255, 140, 0)]
OVER = (210, 20, 20)
FULL = (140, 140, 140)
NO_CAPACITY = (215, 215, 215)
GLYPHS = {
    "0": ("111", "101", "101", "101", "111"),
    "1": ("010", "110", "010", "010", "111"),
    "2": ("111", "001", "111", "100", "111"),
    "3": ("111", "001", "111", "001", "111"),
    "4": ("101", "101", "111", "001", "001"),
    "5": ("111", "100", "111", "001", "111"),
    "6": ("111", "100", "111", "101", "111"),
    "7": ("111", "001", "001", "001", "001"),
    "8": ("111", "101", "111", "101", "111"),
    "9": ("111", "101", "111", "001", "111"),
    ".": ("0", "0", "0", "0", "1"),
    " ": ("0", "0", "0", "0", "0"),
    "M": ("10001", "11011", "10101", "10001", "10001"),
}


def fail(message):
    sys.exit(f"congestion_map: {message}")


def outlines(block):
    boxes = [block.getDieArea()]
    boxes += [obstruction.getBBox() for obstruction in block.getObstructions()]
    boxes += [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    return sorted({(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in boxes})


def colours(values):
    result = np.empty(values.shape + (3,), dtype=np.uint8)
    for channel in range(3):
        result[..., channel] = np.interp(np.nan_to_num(values), SCALE, [colour[channel] for colour in COLOURS])
    result[values > 1.0] = OVER
    result[values == 1.0] = FULL
    result[np.isnan(values)] = NO_CAPACITY
    return result


def text(image, x, y, string, size=2):
    for char in string:
        glyph = GLYPHS[char]
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    image[y + row * size:y + (row + 1) * size, x + column * size:x + (column + 1) * size] = 0
        x += (len(glyph[0]) + 1) * size


def png(path, image):
    height, width = image.shape[:2]
    rows = np.zeros((height, 1 + 3 * width), dtype=np.uint8)
    rows[:, 1:] = image.reshape(height, -1)

    def chunk(kind, data):
        block = kind + data
        return struct.pack(">I", len(data)) + block + struct.pack(">I", zlib.crc32(block) & 0xFFFFFFFF)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"tEXt", b"Software\x00scripts/congestion_map.py"))
        file.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        file.write(chunk(b"IEND", b""))


def draw(path, block, edges_x, edges_y, worst, titles):
    die = block.getDieArea()
    height = round(PANEL * die.dy() / die.dx())
    image = np.full((MARGIN + TITLE + height + 60, WIDTH, 3), 255, dtype=np.uint8)

    # worst gcell per pixel
    left = die.xMin() + np.arange(PANEL) * die.dx() / PANEL
    bottom = die.yMin() + np.arange(height) * die.dy() / height
    columns = np.clip(np.searchsorted(edges_x, left, "right") - 1, 0, len(edges_x) - 2)
    rows = np.clip(np.searchsorted(edges_y, bottom, "right") - 1, 0, len(edges_y) - 2)
    top = MARGIN + TITLE
    for panel, (values, title) in enumerate(zip(worst, titles)):
        x = MARGIN + panel * (PANEL + GAP)
        pooled = np.fmax.reduceat(np.fmax.reduceat(values, rows, axis=0), columns, axis=1)
        image[top:top + height, x:x + PANEL] = colours(pooled[::-1])
        text(image, x, MARGIN, title, 3)

        # partitions, notch and die
        for x0, y0, x1, y1 in outlines(block):
            left_edge = x + min(int((x0 - die.xMin()) * PANEL / die.dx()), PANEL - 1)
            right_edge = x + min(int((x1 - die.xMin()) * PANEL / die.dx()), PANEL - 1)
            top_edge = top + height - 1 - min(int((y1 - die.yMin()) * height / die.dy()), height - 1)
            bottom_edge = top + height - 1 - min(int((y0 - die.yMin()) * height / die.dy()), height - 1)
            image[top_edge:bottom_edge + 1, [left_edge, right_edge]] = 0
            image[[top_edge, bottom_edge], left_edge:right_edge + 1] = 0

    # colour legend
    bar = 360
    y = top + height + 14
    image[y:y + 14, MARGIN:MARGIN + bar] = colours(np.arange(bar) * 1.2 / bar)[None, :, :]
    image[y:y + 14, MARGIN + bar + 20:MARGIN + bar + 40] = FULL
    image[y:y + 14, MARGIN + bar + 50:MARGIN + bar + 70] = NO_CAPACITY
    for value in (0.0, 0.7, 0.9, 1.0):
        x = MARGIN + int(value / 1.2 * bar)
        image[y + 14:y + 20, x] = 0
        text(image, max(x - 6, MARGIN), y + 24, f"{value:.1f}" if value else "0")
    png(path, image)
    return image.shape


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: openroad -python -exit scripts/congestion_map.py OUT.png DATABASE.odb [REPORT.txt]")
    out, database = sys.argv[1:3]
    if not os.path.isfile(database):
        fail(f"no database {database}")
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"no block in {database}")
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()

    # gcell edges to the die
    grid = block.getGCellGrid()
    if grid is None or not grid.getGridX() or not grid.getGridY():
        fail(f"no gcell grid in {database}")
    die = block.getDieArea()
    edges_x = np.unique(np.append(grid.getGridX(), die.xMax()))
    edges_y = np.unique(np.append(grid.getGridY(), die.yMax()))
    nx, ny = len(edges_x) - 1, len(edges_y) - 1

    # router capacity and usage
    layers = []
    for name in LAYERS:
        layer = db.getTech().findLayer(name)
        if layer is None:
            fail(f"no layer {name} in {database}")
        layers.append(layer)
    capacity = np.array([[[grid.getCapacity(layer, x, y) for x in range(nx)] for y in range(ny)]
                         for layer in layers])
    usage = np.array([[[grid.getUsage(layer, x, y) for x in range(nx)] for y in range(ny)]
                      for layer in layers])
    if not usage.any():
        fail(f"no gcell usage on {' '.join(LAYERS)} in {database}")

    # blocked tracks count as used, so full gcells under the partitions and the notch are drawn
    # dark grey
    open_gcells = capacity > 0
    ratios = np.full(usage.shape, np.nan)
    ratios[open_gcells] = usage[open_gcells] / capacity[open_gcells]
    stranded = ~open_gcells & (usage > 0)
    ratios[stranded] = np.inf
    overflow = np.maximum(usage - capacity, 0)

    def centre(row, column):
        return ((edges_x[column] + edges_x[column + 1]) / 2 / micron, (edges_y[row] + edges_y[row + 1]) / 2 / micron)

    # per layer
    lines = [f"congestion map written by scripts/congestion_map.py from {database}",
             f"gcell {(edges_x[1] - edges_x[0]) / micron:.3f} x {(edges_y[1] - edges_y[0]) / micron:.3f} um,"
             f" {nx} x {ny} gcells, capacity and usage from the global router",
             "",
             "layer  direction     capacity     usage  gcells over  no capacity  overflow  worst  at x, y (um)"]
    horizontal = [layer.getDirection() == "HORIZONTAL" for layer in layers]
    finite = np.where(open_gcells, ratios, -1.0)
    for index, name in enumerate(LAYERS):
        worst = np.argmax(finite[index])
        x, y = centre(*divmod(worst, nx))
        lines.append(f"{name:<6} {'horizontal' if horizontal[index] else 'vertical':<10}"
                     f" {int(capacity[index].sum()):11d} {int(usage[index].sum()):9d}"
                     f"  {int(np.sum(open_gcells[index] & (usage[index] > capacity[index]))):11d}"
                     f"  {int(stranded[index].sum()):11d}  {int(overflow[index].sum()):8d}"
                     f"  {finite[index].flat[worst]:5.2f}  {x:.1f}, {y:.1f}")
    lines.append(f"total  {'':<10} {int(capacity.sum()):11d} {int(usage.sum()):9d}"
                 f"  {int(np.sum(open_gcells & (usage > capacity))):11d}"
                 f"  {int(stranded.sum()):11d}  {int(overflow.sum()):8d}")

    # ten worst gcells
    flat = finite.ravel()
    candidates = np.argpartition(flat, -10)[-10:]
    candidates = candidates[np.lexsort((-usage.ravel()[candidates], -flat[candidates]))]
    lines += ["", "worst gcells: layer, centre x, y (um), usage, capacity, ratio"]
    for index, row, column in zip(*np.unravel_index(candidates[flat[candidates] > 0], usage.shape)):
        x, y = centre(row, column)
        lines.append(f"{LAYERS[index]:<6} {x:7.1f}, {y:7.1f}  {int(usage[index, row, column]):4d}"
                     f"  {int(capacity[index, row, column]):4d}  {ratios[index, row, column]:5.2f}")
    lines.append("")

    # per direction
    worst = []
    titles = []
    for direction in (True, False):
        chosen = [index for index in range(len(LAYERS)) if horizontal[index] == direction]
        worst.append(np.fmax.reduce(ratios[chosen], axis=0))
        titles.append(" ".join(LAYERS[index] for index in chosen))
        lines.append(f"{'horizontal' if direction else 'vertical'} layers: {int(np.sum(worst[-1] > 1.0))} gcells"
                     f" over capacity, {int(np.sum(worst[-1] == 1.0))} exactly full,"
                     f" {int(np.sum((worst[-1] >= 0.9) & (worst[-1] < 1.0)))} from 0.9 to 1.0")
    height, width = draw(out, block, edges_x, edges_y, worst, titles)[:2]
    lines.append(f"picture {out}, {width} x {height} pixels, horizontal layers left, vertical layers right")

    report = "\n".join(lines) + "\n"
    print(report, end="")
    if len(sys.argv) == 4:
        with open(sys.argv[3], "w") as file:
            file.write(report)


if __name__ == "__main__":
    main()
