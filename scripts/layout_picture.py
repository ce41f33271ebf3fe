import struct
import sys
import zlib

import odb

WIDTH = 1200
UNITS = {
    "u_release": (214, 39, 40),
    "u_walker": (255, 127, 14),
    "u_gather": (44, 160, 44),
    "u_lane_buffer0": (31, 119, 180),
    "u_lane_buffer1": (23, 190, 207),
    "u_framer0": (148, 103, 189),
    "u_framer1": (227, 119, 194),
    "u_grid_write": (140, 86, 75),
    "u_regs": (188, 189, 34),
}
OTHER = (90, 90, 90)
PARTITION = (200, 200, 200)
NOTCH = (235, 235, 235)
BACKGROUND = (255, 255, 255)


def png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        block = kind + data
        return struct.pack(">I", len(data)) + block + struct.pack(">I", zlib.crc32(block) & 0xFFFFFFFF)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: openroad -python -exit scripts/layout_picture.py OUT.png DATABASE.odb")
    out, database = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = WIDTH / die.dx()
    height = int(die.dy() * scale) + 1
    pixels = bytearray(BACKGROUND * (WIDTH * height))

    def fill(box, colour, hatch=False):
        x0, x1 = int((box.xMin() - die.xMin()) * scale), int((box.xMax() - die.xMin()) * scale)
        y0, y1 = int((box.yMin() - die.yMin()) * scale), int((box.yMax() - die.yMin()) * scale)
        for y in range(max(y0, 0), min(y1, height)):
            row = height - 1 - y
            for x in range(max(x0, 0), min(x1, WIDTH)):
                if hatch and (x + y) % 8:
                    continue
                index = 3 * (row * WIDTH + x)
                pixels[index:index + 3] = bytes(colour)

    # notch blockage
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if not blockage.isSoft() and box.xMax() == die.xMax() and box.yMax() == die.yMax():
            fill(box, (150, 150, 150), hatch=True)

    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            fill(inst.getBBox(), PARTITION)
            continue
        if master.isFiller() or master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER") \
                or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        name = inst.getName()
        colour = OTHER
        for unit, unit_colour in UNITS.items():
            if name.startswith(unit + ".") or name.startswith(unit + "/"):
                colour = unit_colour
                break
        fill(inst.getBBox(), colour)
        cells += 1

    # die outline
    for x in range(WIDTH):
        for y in (0, height - 1):
            pixels[3 * (y * WIDTH + x):3 * (y * WIDTH + x) + 3] = bytes((0, 0, 0))
    for y in range(height):
        for x in (0, WIDTH - 1):
            pixels[3 * (y * WIDTH + x):3 * (y * WIDTH + x) + 3] = bytes((0, 0, 0))

    png(out, pixels, WIDTH, height)
    print(f"layout_picture: {cells} cells drawn, {WIDTH} x {height} pixels, {out}")


if __name__ == "__main__":
    main()
