#!/usr/bin/env python3
"""Hand-off summary."""

import argparse
import pathlib
import sys

KINDS = {
    ".gds": "routed GDS",
    ".lef": "abstract",
    ".lib": "timing model",
    ".v": "netlist",
    ".spef": "parasitics",
    ".sdc": "constraints",
    ".json": "scan chains",
    ".csv": "IR map",
    ".png": "IR map picture",
    ".txt": "hook list",
}


def size_text(size):
    for unit in ("B", "KiB", "MiB", "GiB"):
        if size < 1024 or unit == "GiB":
            return f"{size:.0f} {unit}" if unit == "B" else f"{size:.1f} {unit}"
        size /= 1024


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("views", nargs="+", help="file names that must be there and not empty")
    parser.add_argument("--times", type=pathlib.Path, help="lines of step and seconds")
    args = parser.parse_args()

    # list every view
    faults = []
    print(f"{'view':<36} {'kind':<16} {'size':>10}")
    for name in args.views:
        path = args.folder / name
        kind = KINDS.get(path.suffix, "")
        if not path.is_file():
            faults.append(f"{name} is missing")
            print(f"{name:<36} {kind:<16} {'missing':>10}")
            continue
        size = path.stat().st_size
        if size == 0:
            faults.append(f"{name} is empty")
        print(f"{name:<36} {kind:<16} {size_text(size):>10}")

    # list the step times
    if args.times:
        total = 0
        for line in args.times.read_text().splitlines():
            step, seconds = line.split()
            total += int(seconds)
            print(f"step {step:<31} {int(seconds):>5} s")
        print(f"steps in all {'':<26} {total:>5} s")

    for fault in faults:
        print(f"handoff: {fault}")
    print(f"handoff: {len(args.views) - len(faults)} of {len(args.views)} views written"
          f"{'' if not faults else ', FAILED'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
