#!/usr/bin/env python3
"""Cell map of a placed DEF: macros, the cells of one block and the cells on a list of pins."""
import argparse
import re
import struct
import zlib

COLOURS = {"cell": (222, 222, 222), "macro": (90, 90, 90), "block": (120, 160, 230), "path": (220, 30, 30)}


def read_def(path):
    units, die, cells = 1000, None, []
    with open(path) as stream:
        text = stream.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    die = [int(value) / units for value in box.groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section):
        name, master, x, y, orient = match.groups()
        cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return die, cells


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--block", default="u_tracker/")
    parser.add_argument("--instances", help="file of instance names drawn in red")
    parser.add_argument("--lef", nargs="+", default=[], help="LEF files of the macros")
    parser.add_argument("--scale", type=float, default=5.0, help="pixels per micron")
    args = parser.parse_args()

    die, cells = read_def(args.def_file)
    marked = set()
    if args.instances:
        marked = {line.strip().replace("\\", "") for line in open(args.instances) if line.strip()}
    sizes = {}
    for lef in args.lef:
        with open(lef) as stream:
            for master, size_x, size_y in re.findall(r"^MACRO (\S+)\s*\n.*?SIZE ([\d.]+) BY ([\d.]+)", stream.read(), re.S | re.M):
                sizes[master] = (float(size_x), float(size_y))

    width = int((die[2] - die[0]) * args.scale) + 1
    height = int((die[3] - die[1]) * args.scale) + 1
    pixels = bytearray([255]) * (width * height * 3)

    def fill(x0, y0, x1, y1, colour):
        for y in range(max(0, int(y0)), min(height, int(y1) + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, int(x0)), min(width, int(x1) + 1)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    found = 0
    for layer in ("cell", "block", "macro", "path"):
        for name, master, x, y, orient in cells:
            if master.startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            kind = "macro" if master in sizes else "path" if name in marked else \
                "block" if name.startswith(args.block) else "cell"
            if kind != layer:
                continue
            px, py = (x - die[0]) * args.scale, (y - die[1]) * args.scale
            if kind == "macro":
                size_x, size_y = sizes[master] if orient in ("N", "S", "FN", "FS") else sizes[master][::-1]
                fill(px, py, px + size_x * args.scale, py + size_y * args.scale, COLOURS[kind])
            else:
                radius = 2 if kind == "path" else 1
                fill(px - radius, py - radius, px + radius, py + radius, COLOURS[kind])
                found += kind == "path"
    if marked and not found:
        raise SystemExit("cell_map: none of the listed instances is placed in the DEF")
    write_png(args.png, width, height, pixels)
    print(f"cell_map: {len(cells)} components, {found} of {len(marked)} listed instances drawn, {width} x {height} px")


if __name__ == "__main__":
    main()
