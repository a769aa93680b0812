#!/usr/bin/env python3
"""Picture of global-route overflow over the macros of a placed or routed DEF."""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

SCALE = 2  # pixels a micron


def read_overflow(path):
    text = Path(path).read_text()
    pattern = re.compile(
        r"violation type: (\w+) congestion.*?congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
        re.S)
    cells = [(kind, int(over), *map(float, box)) for kind, over, *box in pattern.findall(text)]
    if text.count("violation type:") != len(cells):
        sys.exit(f"error: {path}: {text.count('violation type:')} entries, {len(cells)} read")
    return cells


def read_def(path):
    die = None
    units = 1000
    macros = []
    in_components = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = (numbers[2] / units, numbers[3] / units)
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and "fakeram" in line:
            match = re.search(r"- \S+ (\S+) .*\( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                macros.append((match.group(1), int(match.group(2)) / units, int(match.group(3)) / units, match.group(4)))
    if die is None:
        sys.exit(f"error: {path} has no DIEAREA")
    return die, macros


def macro_size(lef_dir, name):
    text = (Path(lef_dir) / f"{name}.lef").read_text()
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not match:
        sys.exit(f"error: no SIZE in {name}.lef")
    return float(match.group(1)), float(match.group(2))


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--congestion", required=True, help="global route congestion report")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # read the overflow and the macros
    cells = read_overflow(args.congestion)
    (die_x, die_y), macros = read_def(args.def_file)
    print(f"{len(cells)} congested gcells, overflow {sum(c[1] for c in cells)} tracks, {len(macros)} macros")
    width = int(die_x * SCALE) + 1
    height = int(die_y * SCALE) + 1
    pixels = bytearray(width * height * 3)

    def paint(x0, y0, x1, y1, colour, outline=False):
        px0, px1 = max(0, int(x0 * SCALE)), min(width - 1, int(x1 * SCALE))
        py0, py1 = max(0, int(y0 * SCALE)), min(height - 1, int(y1 * SCALE))
        for py in range(py0, py1 + 1):
            for px in range(px0, px1 + 1):
                if outline and px0 < px < px1 and py0 < py < py1:
                    continue
                row = height - 1 - py
                pixels[(row * width + px) * 3:(row * width + px) * 3 + 3] = bytes(colour)

    # draw macros grey, then each congested gcell from yellow (1 track) to red (4 or more)
    sizes = {}
    for name, x, y, orient in macros:
        if name not in sizes:
            sizes[name] = macro_size(args.lef_dir, name)
        w, h = sizes[name]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        paint(x, y, x + w, y + h, (70, 70, 70))
        paint(x, y, x + w, y + h, (160, 160, 160), outline=True)
    for kind, over, x0, y0, x1, y1 in cells:
        level = min(over, 4)
        paint(x0, y0, x1, y1, (255, 255 - 60 * level, 0) if kind == "Horizontal" else (0, 255 - 60 * level, 255))
    paint(0, 0, die_x, die_y, (255, 255, 255), outline=True)
    write_png(args.output, width, height, pixels)
    print(f"wrote {args.output} ({width} x {height})")


if __name__ == "__main__":
    main()
