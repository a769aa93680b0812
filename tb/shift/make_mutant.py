#!/usr/bin/env python3
"""Copy of a netlist with one scan fault, for the shift testbench to find"""

import argparse
import json
import re
import sys
from pathlib import Path

PIN_TEMPLATE = r"\.{pin}\(\s*(\\\S+\s|[^()\s]*)\s*\)"


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def find_instance(text, name):
    match = re.search(r"^\s*\w+\s+" + re.escape("\\" + name) + r"\s+\((.*?)\);", text, re.M | re.S)
    if not match:
        match = re.search(r"^\s*\w+\s+" + re.escape(name) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        raise SystemExit(f"make mutant: error: {name} is not in the netlist")
    return match


def pin_net(text, name, pin):
    body = find_instance(text, name)
    net = re.search(PIN_TEMPLATE.format(pin=pin), body.group(1))
    if not net:
        raise SystemExit(f"make mutant: error: {name} has no {pin} pin")
    return net.group(1)


def connect(text, name, pin, net):
    body = find_instance(text, name)
    new_body = re.sub(PIN_TEMPLATE.format(pin=pin), lambda _: f".{pin}({net})", body.group(1), count=1)
    return text[: body.start(1)] + new_body + text[body.end(1) :]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kind", choices=("swap", "se-low"), required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--chain", type=int, default=6)
    parser.add_argument("--position", type=int, default=400)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    text = args.netlist.read_text()
    chain = json.loads(args.chains.read_text())["chains"][args.chain]
    flops = [unescape(name) for name in chain["cells"] if "lockup" not in name]
    first, second, third = flops[args.position : args.position + 3]

    # Move the flop at the position one place down its chain. The chain keeps its length.
    if args.kind == "swap":
        nets = [pin_net(text, flop, "SI") for flop in (first, second, third)]
        text = connect(text, first, "SI", nets[2])
        text = connect(text, second, "SI", nets[0])
        text = connect(text, third, "SI", nets[1])
        print(f"make mutant: chain {args.chain} positions {args.position} and {args.position + 1} swapped ({first}, {second})")

    # hold one SE pin low
    if args.kind == "se-low":
        text = connect(text, first, "SE", "1'b0")
        print(f"make mutant: SE of {first} (chain {args.chain} position {args.position}) tied low")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
