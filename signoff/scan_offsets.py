#!/usr/bin/env python3
"""Shift stagger offsets"""

import argparse
import collections
import json
import pathlib
import re
import sys

SCRIPT = "signoff/scan_offsets.py"
CLOCK_PORTS = {"core_clk", "fab_clk", "scan_clk"}
CLOCK_PINS = {"CLK", "clk"}
CLOCK_GATE = re.compile(r"^ICG")

# Shift holds scan_mode and scan_en by case analysis and cuts timing to the
# scan flop D pins and the clock-gate enables, so paths through these are not timed.
SHIFT_CONSTANTS = {"scan_mode", "scan_en"}
SHIFT_CUT = [(re.compile(r"^SDFH"), "D"), (CLOCK_GATE, "ENA")]

# Case analysis also sets the stagger select, and the values pass through simple gates,
# so that the functional outputs, which the two pins hold at 0 in shift, carry no timed path.
SHIFT_CASES = {"scan_mode": 1, "scan_en": 1}
SHIFT_CASE_PINS = {("u_clock_reset.u_stagger_retime", "QN"): 1}
SIMPLE_GATE = re.compile(r"^(INV|BUF|HB\d|AND\d|NAND\d|OR\d|NOR\d)")

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+\s|[^()\s]*)\s*\)", re.S)
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", re.M)


class InputError(Exception):
    pass


def plain(name):
    return re.sub(r"\\(.)", r"\1", name.strip())


def read_lef(lef_dir):
    masters = {}
    files = sorted(pathlib.Path(lef_dir).glob("*.lef"))
    if not files:
        raise InputError(f"no LEF files in {lef_dir}")
    for lef in files:
        macro = pin = None
        for line in lef.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macro = words[1]
                masters[macro] = {"outputs": set(), "pins": set()}
            elif macro and len(words) == 2 and words[0] == "PIN":
                pin = words[1]
                masters[macro]["pins"].add(pin)
            elif macro and pin and words[:1] == ["DIRECTION"] and words[1] == "OUTPUT":
                masters[macro]["outputs"].add(pin)
            elif len(words) == 2 and words[0] == "END" and words[1] in (macro, pin):
                if words[1] == pin:
                    pin = None
                else:
                    macro = None
    return masters


def read_netlist(path, masters):
    text = pathlib.Path(path).read_text()
    body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]

    # ports, one bit at a time
    ports = {"input": set(), "output": set()}
    for direction, high, low, name in DECLARATION.findall(body):
        if high:
            ports[direction].update(f"{name}[{bit}]" for bit in range(int(low), int(high) + 1))
        else:
            ports[direction].add(name)

    # instances with the net on each pin
    cells = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "assign"):
            continue
        if master not in masters:
            raise InputError(f"{plain(name)}: master {master} is in no LEF")
        connections = collections.defaultdict(list)
        for pin, nets in CONNECTION.findall(pins):
            for net in nets.strip("{}").split(","):
                if net.strip():
                    connections[pin].append(plain(net))
        cells[plain(name)] = (master, connections)
    if not cells:
        raise InputError(f"{path}: no instances")
    return ports, cells


def is_register(master, masters):
    return not CLOCK_GATE.match(master) and bool(masters[master]["pins"] & CLOCK_PINS)


def is_cut(master, pin):
    return any(pattern.match(master) and pin == cut for pattern, cut in SHIFT_CUT)


def gate_value(master, inputs):
    kind = SIMPLE_GATE.match(master).group(1).rstrip("0123456789")
    if kind in ("INV", "BUF", "HB"):
        value = inputs[0] if len(inputs) == 1 else None
        return None if value is None else (1 - value if kind == "INV" else value)
    controlling = 0 if kind in ("AND", "NAND") else 1
    if controlling in inputs:
        value = controlling
    elif None in inputs:
        return None
    else:
        value = 1 - controlling
    return 1 - value if kind in ("NAND", "NOR") else value


def shift_constants(cells, masters, loads):
    # nets that case analysis fixes in shift, through simple gates
    values = dict(SHIFT_CASES)
    for (name, pin), value in SHIFT_CASE_PINS.items():
        if name not in cells or pin not in cells[name][1]:
            raise InputError(f"no pin {name}/{pin} for the shift case analysis")
        values[cells[name][1][pin][0]] = value
    stack = list(values)
    while stack:
        net = stack.pop()
        for name, pin in loads[net]:
            master, connections = cells[name]
            if not SIMPLE_GATE.match(master):
                continue
            inputs = [values.get(nets[0]) for input_pin, nets in connections.items()
                      if input_pin not in masters[master]["outputs"] and input_pin not in ("VDD", "VSS")]
            value = gate_value(master, inputs)
            for out in masters[master]["outputs"]:
                for out_net in connections.get(out, []):
                    if value is not None and out_net not in values:
                        values[out_net] = value
                        stack.append(out_net)
    return values


def port_registers(ports, cells, masters):
    drivers, loads = {}, collections.defaultdict(list)
    for name, (master, connections) in cells.items():
        for pin, nets in connections.items():
            for net in nets:
                if pin in masters[master]["outputs"]:
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))
    constants = shift_constants(cells, masters, loads)
    held = sorted(net for net in ports["output"] if net in constants)
    print(f"scan_offsets: {len(held)} outputs held constant in shift")

    # registers whose outputs reach an output port through logic
    found = set()
    seen = set()
    stack = list(ports["output"])
    while stack:
        net = stack.pop()
        if net in seen or net not in drivers or net in constants:
            continue
        seen.add(net)
        name = drivers[net]
        master, connections = cells[name]
        if is_register(master, masters):
            found.add(name)
            continue
        stack += [net for pin, nets in connections.items() if pin not in masters[master]["outputs"] for net in nets]

    # registers that an input port reaches at a timed pin
    seen = set()
    stack = sorted(ports["input"] - CLOCK_PORTS - SHIFT_CONSTANTS)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads[net]:
            master, connections = cells[name]
            if is_register(master, masters):
                if pin not in CLOCK_PINS and not is_cut(master, pin):
                    found.add(name)
            elif not is_cut(master, pin) and pin not in CLOCK_PINS:
                stack += [net for out in masters[master]["outputs"] for net in connections.get(out, []) if net not in constants]
    return found, drivers


def clock_root(name, cells, drivers, roots):
    # follow the clock pin back through buffers, inverters and clock gates
    master, connections = cells[name]
    net = next((nets[0] for pin, nets in connections.items() if pin in CLOCK_PINS), None)
    for _ in range(64):
        source = drivers.get(net)
        if source is None:
            return None
        if source in roots:
            return source
        master, connections = cells[source]
        inputs = [nets[0] for pin, nets in connections.items() if pin in CLOCK_PINS or pin == "A"]
        if len(inputs) != 1:
            return None
        net = inputs[0]
    return None


def read_chains(path):
    try:
        handoff = json.loads(pathlib.Path(path).read_text())
        roots = {plain(root): int(group["group"]) for group in handoff["groups"] for root in group["clock_roots"]}
        chains = [(chain["name"], int(chain["group"]), [plain(cell) for cell in chain["cells"]]) for chain in handoff["chains"]]
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: not a scan hand-off ({error!r})")
    if not chains:
        raise InputError(f"{path}: no chains")
    return roots, chains


def reason(group, step, kind, chains):
    if group == 0:
        clock = f"whose shift clock the stagger leaves undelayed, {3 * step} ps (typical) ahead of group 3"
    else:
        clock = f"whose shift clock the stagger delays by {group * step} ps (typical) after group 0"
    if kind == "chain ends":
        return f"scan_in and scan_out registers of chains {chains[0]} to {chains[-1]} in stagger group {group}, {clock}"
    return f"registers at functional ports in stagger group {group}, {clock}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="chain definitions of the stitching step (JSON)")
    parser.add_argument("--netlist", required=True, help="routed netlist (Verilog)")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--step", type=int, default=250, help="stagger step at the typical corner, ps")
    args = parser.parse_args()

    try:
        print(f"scan_offsets: reading {args.chains}")
        roots, chains = read_chains(args.chains)
        print(f"scan_offsets: reading LEF in {args.lef_dir}")
        masters = read_lef(args.lef_dir)
        print(f"scan_offsets: reading {args.netlist}")
        ports, cells = read_netlist(args.netlist, masters)
    except (InputError, OSError) as error:
        sys.exit(f"scan_offsets: {error}")

    # chain ends and the group of every stitched register
    group_of, ends, chains_of = {}, set(), collections.defaultdict(list)
    for name, group, members in chains:
        chains_of[group].append(int(name.rpartition("_")[2]))
        flops = [cell for cell in members if not cell.startswith("scan_lockup")]
        if not flops:
            sys.exit(f"scan_offsets: {name} has no scan flop")
        for cell in flops:
            group_of[cell] = group
        ends.update((flops[0], flops[-1]))
    missing = sorted(cell for cell in group_of if cell not in cells)
    if missing:
        sys.exit(f"scan_offsets: {len(missing)} chain registers are not in the netlist, e.g. {missing[0]}")

    found, drivers = port_registers(ports, cells, masters)
    print(f"scan_offsets: {len(found)} port registers in shift, {len(ends)} chain ends")

    # group of each register by its clock root, checked against its chain
    entries = collections.defaultdict(lambda: {"chain ends": [], "port registers": []})
    unstaggered = []
    for name in sorted(found | ends):
        root = clock_root(name, cells, drivers, roots)
        if root is None:
            unstaggered.append(name)
            continue
        group = roots[root]
        if group_of.get(name, group) != group:
            sys.exit(f"scan_offsets: {name} is in a group {group_of[name]} chain but is clocked from {root} of group {group}")
        entries[group]["chain ends" if name in ends else "port registers"].append(name)
    if unstaggered:
        print(f"scan_offsets: {len(unstaggered)} port registers are clocked from no group root and are not listed: "
              f"{', '.join(unstaggered[:5])}")

    lines = [f"# Generated by {SCRIPT} from the routed netlist and the scan chains. Do not edit."]
    for group in sorted(entries):
        for kind, names in entries[group].items():
            if not names:
                continue
            lines += ["", "[[timing.offset]]", "name = ["]
            lines += [f'  "{name}",' for name in names]
            lines += ["]", f'reason = "{reason(group, args.step, kind, chains_of[group])}"']
            print(f"scan_offsets: group {group}, {len(names)} {kind}")
    pathlib.Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"scan_offsets: {sum(len(names) for kinds in entries.values() for names in kinds.values())} registers -> {args.output}")


if __name__ == "__main__":
    main()
