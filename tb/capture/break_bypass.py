#!/usr/bin/env python3
"""Copy of a netlist with one SRAM bypass bit stuck at 0"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "shift"))
from generate_probes import SetupError, read_netlist  # noqa: E402

BUS = re.compile(r"\.(\w+)\(\{(.*?)\}\)", re.S)
NET = re.compile(r"\\\S+\s|[^,\s]+")
THROUGH = ("BUF", "HB", "INV")


def bus_nets(text, macro, pin):
    """Nets of one bus pin of a macro, bit 0 first"""
    match = re.search(r"^\s*\w+\s+" + re.escape("\\" + macro) + r"\s+\((.*?)\);", text, re.M | re.S)
    if not match:
        raise SetupError(f"{macro} is not in the netlist")
    for name, nets in BUS.findall(match.group(1)):
        if name == pin:
            return [net.strip() for net in reversed(NET.findall(nets))]
    raise SetupError(f"{macro} has no bus on {pin}")


def source(net, drivers, cells):
    """Net and inversion count behind buffers and inverters"""
    inversions = 0
    while net in drivers:
        cell_type, pins = cells[drivers[net]]
        if not cell_type.startswith(THROUGH) or "A" not in pins:
            break
        inversions += cell_type.startswith("INV")
        net = pins["A"]
    return net, inversions % 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--macro", required=True, help="SRAM instance, as in the netlist")
    parser.add_argument("--bit", type=int, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        text = args.netlist.read_text()
        _, cells = read_netlist(args.netlist, re.search(r"^\s*module\s+(\w+)", text, re.M).group(1))
        drivers = {}
        readers = {}
        for name, (_, pins) in cells.items():
            for pin, net in pins.items():
                if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN"):
                    drivers[net] = name
                else:
                    readers.setdefault(net, []).append((name, pin))

        # the gates that read the macro's output bit
        read_net = bus_nets(text, args.macro, "rd_out")[args.bit]
        write_net = bus_nets(text, args.macro, "wd_in")[args.bit]
        wanted = source(write_net, drivers, cells)
        broken = 0
        for gate in sorted({gate for gate, _ in readers.get(read_net, [])}):
            cell_type, pins = cells[gate]

            # its input on the write data of the same bit
            matches = [pin for pin, net in pins.items() if net != read_net and source(net, drivers, cells) == wanted]
            if not matches:
                continue
            if len(matches) > 1:
                raise SetupError(f"{gate} ({cell_type}) has {len(matches)} inputs on wd_in[{args.bit}], one expected")

            # tie that input low
            match = re.search(r"^\s*\w+\s+" + re.escape("\\" + gate) + r"\s+\((.*?)\);", text, re.M | re.S)
            if not match:
                match = re.search(r"^\s*\w+\s+" + re.escape(gate) + r"\s*\((.*?)\);", text, re.M | re.S)
            body = re.sub(r"\." + matches[0] + r"\(\s*(\\\S+\s|[^()\s]*)\s*\)", f".{matches[0]}(1'b0)", match.group(1),
                          count=1)
            text = text[: match.start(1)] + body + text[match.end(1) :]
            broken += 1
            print(f"break bypass: {gate} ({cell_type}) pin {matches[0]} tied low")
        if broken == 0:
            raise SetupError(f"no gate reads both rd_out[{args.bit}] and wd_in[{args.bit}] of {args.macro}")
        print(f"break bypass: bit {args.bit} of {args.macro} tied low at {broken} gate inputs")
    except SetupError as error:
        print(f"break bypass: error: {error}")
        return 1

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
