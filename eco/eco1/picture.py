#!/usr/bin/env python3
"""Picture of the release 1.1 partition with the ECO's cells marked.

    picture.py DEF OUT.png LEF...

Standard cells grey, macros green, the ECO's cone cells and new registers
red, spare cells blue (each marked at least 3 pixels wide so that it shows
at this scale). Fill and tap cells are left out.
"""
import re
import struct
import sys
import zlib

WIDTH = 800
GREY, GREEN, RED, BLUE, EDGE = (120, 120, 120), (150, 200, 120), (230, 40, 40), (60, 120, 255), (200, 200, 200)


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        name = None
        for line in open(lef):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section):
        cells.append((name, master, int(x) / units, int(y) / units, orient))
    return [v / units for v in die], cells


def kind(name, master):
    if master.startswith(("FILLER", "TAPCELL")):
        return None
    if name.startswith("spare_"):
        return "spare"
    if name.startswith("eco1_") or re.match(r"u_regs\.(discarded_count|slot_discarded_flag)", name):
        return "eco"
    if master.startswith("fakeram"):
        return "macro"
    return "cell"


def main():
    def_path, out_path, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    sizes = read_sizes(lefs)
    (x0, y0, x1, y1), cells = read_def(def_path)
    scale = WIDTH / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    image = [bytearray(b"\x00" * (3 * WIDTH)) for _ in range(height)]

    def fill(xa, ya, xb, yb, colour, least=0):
        px0, px1 = int((xa - x0) * scale), int((xb - x0) * scale)
        py0, py1 = int((y1 - yb) * scale), int((y1 - ya) * scale)
        if least:
            cx, cy = (px0 + px1) // 2, (py0 + py1) // 2
            px0, px1 = min(px0, cx - least // 2), max(px1, cx + least // 2)
            py0, py1 = min(py0, cy - least // 2), max(py1, cy + least // 2)
        for py in range(max(py0, 0), min(max(py1, py0 + 1), height)):
            row = image[py]
            for px in range(max(px0, 0), min(max(px1, px0 + 1), WIDTH)):
                row[3 * px:3 * px + 3] = bytes(colour)

    marked = {"eco": [], "spare": []}
    for name, master, x, y, orient in cells:
        what = kind(name, master)
        if what is None or master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if what in marked:
            marked[what].append((x, y, w, h))
        else:
            fill(x, y, x + w, y + h, GREEN if what == "macro" else GREY)
    for x, y, w, h in marked["eco"]:
        fill(x, y, x + w, y + h, RED, least=3)
    for x, y, w, h in marked["spare"]:
        fill(x, y, x + w, y + h, BLUE, least=3)
    for py in (0, height - 1):
        image[py][:] = bytes(EDGE) * WIDTH
    for row in image:
        row[0:3] = bytes(EDGE)
        row[-3:] = bytes(EDGE)

    raw = b"".join(b"\x00" + bytes(row) for row in image)

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    with open(out_path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))
    print(f"picture: {len(marked['eco'])} ECO cells, {len(marked['spare'])} spare cells, {out_path}")


if __name__ == "__main__":
    main()
