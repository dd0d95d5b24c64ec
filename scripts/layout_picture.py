import re
import struct
import sys
import zlib

import numpy
import odb

# unit colours, matched on the instance name
UNITS = [
    ("u_core.u_btb", (230, 120, 40)),
    ("u_core.u_indirect", (200, 60, 160)),
    ("u_core.u_queue", (60, 140, 230)),
    ("u_core.u_predict", (230, 200, 40)),
    ("u_core.u_next_block", (240, 60, 60)),
    ("u_core.u_l0", (250, 150, 150)),
    ("u_core.u_history", (120, 200, 90)),
    ("u_core.u_ras", (40, 170, 150)),
    ("u_core.u_commit", (150, 110, 220)),
    ("u_core.u_redirect", (180, 180, 180)),
    ("u_core.u_table_port", (110, 80, 50)),
    ("u_ahb", (250, 250, 250)),
    ("u_csr", (220, 220, 160)),
    ("u_refill", (100, 100, 250)),
]
OTHER = (120, 120, 120)
MACRO = (70, 70, 90)
EDGE = (20, 20, 30)
BACKGROUND = (0, 0, 0)
CORE = (28, 28, 36)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    database, target = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1000
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = width / die.dx()
    height = int(die.dy() * scale) + 1
    pixels = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    pixels[:, :] = BACKGROUND

    def fill(box, colour, outline=None):
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
        y0 = int((die.yMax() - box.yMax()) * scale)
        y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
        pixels[y0:y1, x0:x1] = colour
        if outline:
            pixels[y0:y1, x0] = outline
            pixels[y0:y1, x1 - 1] = outline
            pixels[y0, x0:x1] = outline
            pixels[y1 - 1, x0:x1] = outline

    fill(block.getCoreArea(), CORE)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            fill(inst.getBBox(), MACRO, EDGE)
            continue
        if master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        name = inst.getName().replace("\\", "")
        colour = next((rgb for prefix, rgb in UNITS if name.startswith(prefix)), OTHER)
        fill(inst.getBBox(), colour)
    write_png(target, pixels)
    print(f"layout picture: {target}, {width} x {height} pixels")


main()
