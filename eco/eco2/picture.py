#!/usr/bin/env python3
"""Picture of a release 1.2 top with its spare clusters marked.

    picture.py DEF OUT.png LEF...

Reads the layout as the picture of release 1.1 does (eco/eco1/picture.py).
Standard cells grey, partitions green, spare cells blue, each spare marked
9 pixels wide so that a cluster shows at the top's scale.
"""
import struct
import sys
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "eco1"))

import picture  # noqa: E402

WIDTH = picture.WIDTH
SPARE_MARK = 9


def main():
    def_path, out_path, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    sizes = picture.read_sizes(lefs)
    (x0, y0, x1, y1), cells = picture.read_def(def_path)
    scale = WIDTH / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    image = [bytearray(3 * WIDTH) for _ in range(height)]

    def fill(xa, ya, xb, yb, colour, least=0):
        px0, px1 = int((xa - x0) * scale), int((xb - x0) * scale)
        py0, py1 = int((y1 - yb) * scale), int((y1 - ya) * scale)
        if least:
            cx, cy = (px0 + px1) // 2, (py0 + py1) // 2
            px0, px1 = min(px0, cx - least // 2), max(px1, cx + least // 2)
            py0, py1 = min(py0, cy - least // 2), max(py1, cy + least // 2)
        for py in range(max(py0, 0), min(max(py1, py0 + 1), height)):
            for px in range(max(px0, 0), min(max(px1, px0 + 1), WIDTH)):
                image[py][3 * px:3 * px + 3] = bytes(colour)

    spares = []
    for name, master, x, y, orient in cells:
        if master.startswith(("FILLER", "TAPCELL")) or master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if name.startswith("spare_"):
            spares.append((x, y, w, h))
        else:
            fill(x, y, x + w, y + h, picture.GREEN if master == "pusch_carrier" else picture.GREY)
    for x, y, w, h in spares:
        fill(x, y, x + w, y + h, picture.BLUE, least=SPARE_MARK)
    for py in (0, height - 1):
        image[py][:] = bytes(picture.EDGE) * WIDTH
    for row in image:
        row[0:3] = bytes(picture.EDGE)
        row[-3:] = bytes(picture.EDGE)

    raw = b"".join(b"\x00" + bytes(row) for row in image)

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    with open(out_path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))
    print(f"picture: {len(spares)} spare cells, {out_path}")


if __name__ == "__main__":
    main()
