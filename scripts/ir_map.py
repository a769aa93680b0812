#!/usr/bin/env python3
"""IR drop map of one supply net, binned for hand-off."""

import argparse
import csv
import pathlib
import struct
import sys
import zlib


def read_voltages(path):
    points = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        for field in ("X location", "Y location", "Voltage"):
            if field not in (reader.fieldnames or []):
                raise SystemExit(f"{path}: no column {field!r}")
        for row in reader:
            points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    if not points:
        raise SystemExit(f"{path}: no voltages")
    return points


def write_png(path, width, height, pixels):
    # pixels: rows of (r, g, b) tuples, top row first
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def colour(share):
    # blue through green and yellow to red
    share = min(max(share, 0.0), 1.0)
    stops = [(0.0, (20, 40, 160)), (0.35, (30, 170, 80)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="NET.voltage.csv of the drop analysis")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=0.7, help="nominal supply in V")
    parser.add_argument("--bin", type=float, default=4.0, help="bin size in um")
    parser.add_argument("--csv", required=True, help="binned map to write")
    parser.add_argument("--png", help="picture to write")
    args = parser.parse_args()

    points = read_voltages(args.voltages)
    print(f"ir_map: {len(points)} points from {args.voltages}")

    # worst drop of each bin, in mV
    worst = {}
    for x, y, volts in points:
        drop = (args.supply - volts if args.net == "VDD" else volts) * 1000.0
        key = (int(x // args.bin), int(y // args.bin))
        worst[key] = max(worst.get(key, drop), drop)
    columns = max(key[0] for key in worst) + 1
    rows = max(key[1] for key in worst) + 1
    peak = max(worst.values())

    with open(args.csv, "w", newline="") as out:
        out.write(f"# {args.net} drop in mV, worst of each {args.bin:g} um bin, written by scripts/ir_map.py\n")
        writer = csv.writer(out)
        writer.writerow(["x_um", "y_um", "drop_mv"])
        for (column, row), drop in sorted(worst.items()):
            writer.writerow([f"{column * args.bin:.1f}", f"{row * args.bin:.1f}", f"{drop:.2f}"])
    print(f"ir_map: {len(worst)} bins, worst {peak:.2f} mV ({100 * peak / (args.supply * 1000):.2f}%) -> {args.csv}")

    if args.png:
        scale = 3
        pixels = []
        for row in reversed(range(rows)):
            line = []
            for column in range(columns):
                drop = worst.get((column, row))
                line.extend([(255, 255, 255) if drop is None else colour(drop / peak if peak > 0 else 0.0)] * scale)
            pixels.extend([line] * scale)
        write_png(pathlib.Path(args.png), columns * scale, rows * scale, pixels)
        print(f"ir_map: picture -> {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
