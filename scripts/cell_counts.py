#!/usr/bin/env python3
"""Cell count and area of a flat netlist, by unit of the top level."""

import collections
import pathlib
import re
import sys


def cell_sizes(lef_dir):
    sizes = {}
    for lef in pathlib.Path(lef_dir).glob("*.lef"):
        macro = None
        for line in lef.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def main():
    netlist, lef_dir = sys.argv[1], sys.argv[2]
    sizes = cell_sizes(lef_dir)
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    cells = collections.Counter()
    area = collections.Counter()
    macros = collections.Counter()
    for line in open(netlist):
        match = instance.match(line)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        cell, name = match.group(1), match.group(2).lstrip("\\")
        if cell not in sizes:
            continue
        unit = re.split(r"[./]", name)[0] if re.match(r"u_\w+[./]", name) else "top"
        if cell.startswith("fake"):
            macros[unit] += 1
            continue
        cells[unit] += 1
        area[unit] += sizes[cell]
    print(f"{'unit':<18}{'cells':>9}{'area um2':>12}{'macros':>8}")
    for unit in sorted(cells, key=lambda name: -cells[name]):
        print(f"{unit:<18}{cells[unit]:>9}{area[unit]:>12.1f}{macros[unit]:>8}")
    print(f"{'total':<18}{sum(cells.values()):>9}{sum(area.values()):>12.1f}{sum(macros.values()):>8}")


if __name__ == "__main__":
    main()
