"""Layout picture"""

# Run as: openroad -python -exit scripts/layout_picture.py DATABASE PICTURE
import struct
import sys
import zlib

import odb

COLOURS = {
    "leaf_bounds": (230, 159, 0),
    "sequencer": (86, 180, 233),
    "arbiter": (0, 114, 178),
    "box_store": (0, 158, 115),
    "crossbar": (240, 228, 66),
    "merge": (204, 121, 167),
    "quantize": (213, 94, 0),
    "packer": (120, 80, 200),
    "regs": (160, 160, 160),
}
MACRO = (90, 90, 90)
OTHER = (215, 215, 215)
BACKGROUND = (255, 255, 255)


def write_png(path, width, height, pixels):
    # Write an RGB PNG with the standard library alone
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: openroad -python -exit scripts/layout_picture.py DATABASE PICTURE")
    database, picture = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    width = 800
    scale = width / die.dx()
    height = int(die.dy() * scale)
    pixels = bytearray(BACKGROUND * (width * height))

    # Paint each instance by its unit
    def paint(box, colour):
        left = int((box.xMin() - die.xMin()) * scale)
        right = max(left + 1, int((box.xMax() - die.xMin()) * scale))
        top = int((die.yMax() - box.yMax()) * scale)
        bottom = max(top + 1, int((die.yMax() - box.yMin()) * scale))
        for row in range(max(top, 0), min(bottom, height)):
            start = (row * width + max(left, 0)) * 3
            count = min(right, width) - max(left, 0)
            pixels[start:start + 3 * count] = bytes(colour) * count

    painted = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP_PRE", "ENDCAP_POST"):
            continue
        if master.isBlock():
            paint(inst.getBBox(), MACRO)
            continue
        unit = inst.getName().split(".")[0]
        paint(inst.getBBox(), COLOURS.get(unit, OTHER))
        painted += 1

    # Outline the keep-out
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        left = int((box.xMin() - die.xMin()) * scale)
        right = int((box.xMax() - die.xMin()) * scale)
        top = int((die.yMax() - box.yMax()) * scale)
        bottom = int((die.yMax() - box.yMin()) * scale)
        for column in range(max(left, 0), min(right, width)):
            for row in (top, bottom - 1):
                if 0 <= row < height:
                    pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = b"\x00\x00\x00"
        for row in range(max(top, 0), min(bottom, height)):
            for column in (left, right - 1):
                if 0 <= column < width:
                    pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = b"\x00\x00\x00"

    write_png(picture, width, height, pixels)
    print(f"picture {picture}: {width} x {height} pixels, {painted} cells painted")
    print("colours: " + ", ".join(f"{unit} {colour}" for unit, colour in COLOURS.items()) + ", macros grey")


main()
