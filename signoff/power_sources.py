#!/usr/bin/env python3
"""Bump feed points for the static IR analysis."""

import argparse
import os
import re

PITCH = 50.0
OFFSET = 25.0
LAYER = "M9"
# a bump closer than one M9 strap width to the die edge has no strap under it
EDGE = 1.6


def die_from_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    x0, y0, x1, y1 = (int(value) / units for value in corners.groups())
    return x0, y0, x1, y1


def read_bumps(path):
    points = []
    with open(path) as handle:
        for line in handle:
            fields = line.strip().split(",")
            if len(fields) >= 2:
                points.append((float(fields[0]), float(fields[1])))
    return points


def grid(low, high, start):
    points = []
    position = low + start
    while position <= high - EDGE:
        points.append(round(position, 3))
        position += PITCH
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", help="floorplan or layout DEF")
    source.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), help="die size in um")
    source.add_argument("--bumps", help="folder with the grid script's bumps_VDD.csv and bumps_VSS.csv")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    if args.bumps:
        vdd = read_bumps(os.path.join(args.bumps, "bumps_VDD.csv"))
        vss = read_bumps(os.path.join(args.bumps, "bumps_VSS.csv"))
        label = f"the {len(vdd) + len(vss)} bumps of the grid script"
    else:
        if args.def_file:
            x0, y0, x1, y1 = die_from_def(args.def_file)
        else:
            x0, y0, x1, y1 = 0.0, 0.0, args.die[0], args.die[1]
        label = f"a {x1 - x0:.3f} x {y1 - y0:.3f} um die"

        # VDD bumps on the 50 um grid at 25 um, VSS bumps on the same grid at 0 um
        vdd = [(x, y) for y in grid(y0, y1, OFFSET) for x in grid(x0, x1, OFFSET)]
        vss = [(x, y) for y in grid(y0, y1, PITCH) for x in grid(x0, x1, PITCH)]
    if not vdd or not vss:
        raise SystemExit(f"{label} holds no bump of one of the rails")

    def rows(points):
        return ",\n".join(f'  ["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in points)

    with open(args.output, "w") as out:
        out.write(f"# Bump feed points for {label}, written by signoff/power_sources.py\n")
        out.write("[power]\n")
        out.write(f"sources.VDD = [\n{rows(vdd)}\n]\n")
        out.write(f"sources.VSS = [\n{rows(vss)}\n]\n")
    print(f"power_sources: {len(vdd)} VDD and {len(vss)} VSS bumps on {LAYER} -> {args.output}")


if __name__ == "__main__":
    main()
