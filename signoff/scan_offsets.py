#!/usr/bin/env python3
"""Chain heads and tails as [[timing.offset]] entries, from the chain definitions."""

import argparse
import json
import re

FIRST = "chain {kind} in group 0, which the shift stagger clocks first, {spread} ps (typical) before group 3"
LATER = "chain {kind} in group {group}, whose shift clock the stagger delays by {delay} ps (typical) after group 0"


def register_name(cell):
    # sign-off names a register without Verilog escapes and without the suffix that synthesis adds to an inferred flop
    return re.sub(r"\$_\w+_$", "", re.sub(r"\\(.)", r"\1", cell))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="chain definitions written by the stitching step (JSON)")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--step", type=int, default=250, help="stagger step at the typical corner, ps")
    args = parser.parse_args()

    with open(args.chains) as handle:
        chains = json.load(handle)["chains"]

    entries = []
    for chain in chains:
        flops = [cell for cell in chain["cells"] if "lockup" not in cell]
        if not flops:
            raise SystemExit(f"{chain['name']} has no scan flop")
        for kind, cell in (("head", flops[0]), ("tail", flops[-1])):
            group = chain["group"]
            if group == 0:
                reason = FIRST.format(kind=kind, spread=3 * args.step)
            else:
                reason = LATER.format(kind=kind, group=group, delay=group * args.step)
            entries.append((register_name(cell), reason))

    with open(args.output, "w") as out:
        out.write(f"# Chain heads and tails of {len(chains)} chains, written by signoff/scan_offsets.py\n")
        for name, reason in entries:
            out.write(f'\n[[timing.offset]]\nname = ["{name}"]\nreason = "{reason}"\n')
    print(f"scan_offsets: {len(entries)} registers of {len(chains)} chains -> {args.output}")


if __name__ == "__main__":
    main()
