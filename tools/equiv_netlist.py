#!/usr/bin/env python3
"""Copies of a netlist for the equivalence checks."""

import argparse
import re
import sys

MODULE = re.compile(r"^module\s+(\S+?)\s*\(.*?^endmodule\b[^\n]*\n", re.S | re.M)
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
SWAPS = (("AND2x2_", "OR2x2_"), ("OR2x2_", "AND2x2_"))


def read_cells(text):
    cells = []
    for match in CELL.finditer(text):
        kind, name, body = match.groups()
        if kind in ("module", "input", "output", "wire", "inout"):
            continue
        cells.append((match, kind, name, dict(PIN.findall(body))))
    return cells


def pick_modules(text, names):
    found = {match.group(1): match.group(0) for match in MODULE.finditer(text)}
    missing = [name for name in names if name not in found]
    if missing:
        sys.exit(f"equiv_netlist: no module {', '.join(missing)}")
    header = text.split("\n", 1)[0] + "\n" if text.startswith("/*") else ""
    return header + "".join(found[name] for name in names)


def replace_latches(text, cells, edits):
    readers = {}
    for _, kind, name, pins in cells:
        for pin, net in pins.items():
            readers.setdefault(net, []).append((kind, name, pin))

    # Replace each lockup latch by a buffer from D to Q. The latch has no partner in the RTL, and it
    # may only feed scan inputs, which the check holds off with the scan enable.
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


def change_gate(text, cells, prefix, edits, module=None):
    # with a module, only a gate inside that module's text
    span = (0, len(text))
    if module:
        found = {match.group(1): match.span() for match in MODULE.finditer(text)}
        if module not in found:
            sys.exit(f"equiv_netlist: no module {module}")
        span = found[module]
    for old, new in SWAPS:
        for match, kind, name, pins in cells:
            if not span[0] <= match.start() < span[1]:
                continue
            if kind.startswith(old) and name.startswith(prefix):
                body = text[match.start():match.end()].replace(kind, kind.replace(old, new, 1), 1)
                edits.append((match.start(), match.end(), body))
                print(f"equiv_netlist: {name} changed from {kind} to {kind.replace(old, new, 1)}")
                return
    sys.exit("equiv_netlist: no gate to change")


def swap_pins(text, cells, instance, first, second, edits):
    for match, kind, name, pins in cells:
        if name.lstrip("\\").strip() != instance:
            continue
        if first not in pins or second not in pins:
            sys.exit(f"equiv_netlist: {instance} has no pin {first} or {second}")
        body = text[match.start():match.end()]
        body = body.replace(f".{first}(", ".@FIRST@(").replace(f".{second}(", f".{first}(")
        edits.append((match.start(), match.end(), body.replace(".@FIRST@(", f".{second}(")))
        print(f"equiv_netlist: {instance} has the nets of {first} and {second} swapped")
        return
    sys.exit(f"equiv_netlist: no instance {instance}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--module", action="append", default=[], help="write only these modules")
    parser.add_argument("--mutate", action="store_true", help="change one gate, for the check of the check")
    parser.add_argument("--prefix", default="\\u_intake.", help="name start of the gate that --mutate changes")
    parser.add_argument("--mutate-module", help="module in which --mutate changes a gate")
    parser.add_argument("--swap", nargs=3, metavar=("INSTANCE", "PIN", "PIN"),
                        help="swap the nets of two pins instead of changing a gate")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    if args.module:
        text = pick_modules(text, args.module)
        print(f"equiv_netlist: module {', '.join(args.module)} of {args.netlist}")
    cells = read_cells(text)
    print(f"equiv_netlist: {len(cells)} cells in {args.netlist}")

    edits = []
    replace_latches(text, cells, edits)
    if args.swap:
        swap_pins(text, cells, *args.swap, edits)
    elif args.mutate:
        change_gate(text, cells, args.prefix, edits, args.mutate_module)

    # write the copy
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"equiv_netlist: wrote {args.output}")


if __name__ == "__main__":
    main()
