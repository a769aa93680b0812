#!/usr/bin/env python3
"""Bump feed points for the static IR analysis."""

import argparse
import os
import re
import sys

LAYER = "M9"
# feed points along each strap under a pad
STEP_UM = 2.0


def read_bumps(path):
    bumps = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.strip().split(",")
            if not line.strip():
                continue
            if len(fields) < 3:
                raise SystemExit(f"{path}:{number}: expected x,y,pad,volts, found {line.strip()!r}")
            bumps.append((float(fields[0]), float(fields[1]), float(fields[2])))
    return bumps


def read_straps(path):
    # vertical M9 stripes of each supply net, from the special nets of a DEF
    units = None
    straps = {}
    net = None
    in_special = False
    pattern = re.compile(r"(?:ROUTED|NEW)\s+" + LAYER + r"\s+(\d+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if units is None:
                found = re.search(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if not in_special:
                continue
            if line.startswith("END SPECIALNETS"):
                break
            started = re.match(r"\s*-\s+(\S+)", line)
            if started:
                net = started.group(1)
            found = pattern.search(line)
            if found and net:
                width, x0, y0, x1, y1 = found.groups()
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                if x0 == x1:
                    straps.setdefault(net, []).append(
                        (int(x0) / units, min(int(y0), int(y1)) / units, max(int(y0), int(y1)) / units, int(width) / units))
    if units is None or not straps:
        raise SystemExit(f"{path}: no {LAYER} stripes in its special nets")
    return straps


def feed_points(bumps, straps, net):
    points = []
    for x, y, pad in bumps:
        under = [strap for strap in straps.get(net, [])
                 if abs(strap[0] - x) + strap[3] / 2 <= pad / 2 and strap[1] <= y - pad / 2 and strap[2] >= y + pad / 2]
        if not under:
            raise SystemExit(f"the {net} bump at ({x:.3f}, {y:.3f}) has no {LAYER} strap of its net under its pad")
        count = int(pad // STEP_UM)
        for strap in under:
            for index in range(count + 1):
                points.append((strap[0], y - pad / 2 + index * pad / count))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bumps", required=True, help="folder with the grid script's bumps_VDD.csv and bumps_VSS.csv")
    parser.add_argument("--def", dest="def_file", required=True, help="a placed or routed DEF with the power grid")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    print(f"power_sources: reading {args.def_file}")
    straps = read_straps(args.def_file)
    sections = []
    total = {}
    for net in ("VDD", "VSS"):
        bumps = read_bumps(os.path.join(args.bumps, f"bumps_{net}.csv"))
        if not bumps:
            raise SystemExit(f"no {net} bump in {args.bumps}")
        points = feed_points(bumps, straps, net)
        total[net] = (len(bumps), len(points))
        rows = ",\n".join(f'  ["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in points)
        sections.append(f"sources.{net} = [\n{rows}\n]\n")

    with open(args.output, "w") as out:
        out.write(f"# Feed points on the {LAYER} straps under each bump pad, written by signoff/power_sources.py\n")
        out.write(f"# from the grid script's bumps and the power grid of the layout\n")
        out.write("[power]\n")
        out.writelines(sections)
    for net, (bumps, points) in total.items():
        print(f"power_sources: {bumps} {net} bumps, {points} feed points")
    print(f"power_sources: wrote {args.output}")


if __name__ == "__main__":
    sys.exit(main())
