#!/usr/bin/env python3
"""Copy of the layout netlist for the equivalence check."""

import argparse
import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def read_cells(text):
    cells = []
    for match in CELL.finditer(text):
        kind, name, body = match.groups()
        if kind in ("module", "input", "output", "wire", "inout"):
            continue
        cells.append((match, kind, name, dict(PIN.findall(body))))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--mutate", action="store_true", help="change one gate, for the check of the check")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    cells = read_cells(text)
    print(f"equiv_netlist: {len(cells)} cells in {args.netlist}")

    # index the readers of every net
    readers = {}
    for _, kind, name, pins in cells:
        for pin, net in pins.items():
            readers.setdefault(net, []).append((kind, name, pin))

    # Replace each lockup latch by a buffer from D to Q. The latch has no partner in the RTL, and it
    # may only feed scan inputs, which the check holds off with the scan enable.
    edits = []
    for match, kind, name, pins in cells:
        if not kind.startswith(("DLL", "DHL")):
            continue
        loads = [load for load in readers.get(pins["Q"], []) if load[1] != name]
        stray = [load for load in loads if not (load[0].startswith("SDF") and load[2] == "SI")]
        if stray or not loads:
            sys.exit(f"equiv_netlist: latch {name} drives more than scan inputs: {stray or 'nothing'}")
        buffer = f" BUFx2_ASAP7_75t_R {name} (.A({pins['D']}), .Y({pins['Q']}));"
        edits.append((match.start(), match.end(), buffer))
        print(f"equiv_netlist: lockup latch {name} ({kind}) read as a buffer, {len(loads)} scan input(s)")

    # swap one AND gate of the functional logic for an OR gate
    if args.mutate:
        for match, kind, name, pins in cells:
            if kind.startswith("AND2x2_") and name.startswith("\\u_intake."):
                body = text[match.start():match.end()].replace(kind, kind.replace("AND2", "OR2"), 1)
                edits.append((match.start(), match.end(), body))
                print(f"equiv_netlist: {name} changed from {kind} to {kind.replace('AND2', 'OR2')}")
                break
        else:
            sys.exit("equiv_netlist: no gate to change")

    # write the copy
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"equiv_netlist: wrote {args.output}")


if __name__ == "__main__":
    main()
