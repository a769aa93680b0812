#!/usr/bin/env python3
"""Shift simulation set-up from a netlist and its chain hand-off"""

import argparse
import json
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)^\s*endmodule", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\b([^;]*);", re.M)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}

# Typical-corner delays in ps (rise, fall) at 20 ps input slew and a light load.
# Every other cell stays at zero delay, so these decide the stagger and clock-to-output times.
DELAYS = {
    "SDFH": ("(posedge CLK)", "QN", 66, 66),
    "DFFLQN": ("(negedge CLK)", "QN", 65, 70),
    "DLL": ("CLK", "Q", 44, 56),
    "HB1xp67": ("A", "Y", 28, 28),
    "HB2xp67": ("A", "Y", 38, 42),
    "HB3xp67": ("A", "Y", 49, 57),
    "HB4xp67": ("A", "Y", 61, 73),
}


class SetupError(Exception):
    pass


def unescape(name):
    """Drop the database's backslashes before special characters."""
    return re.sub(r"\\(.)", r"\1", name)


def escaped(name):
    return "\\" + name + " "


def read_netlist(path, design):
    text = path.read_text()
    header = re.search(r"^\s*module\s+(\w+)\s*\(", text, re.M)
    if not header or header.group(1) != design:
        raise SetupError(f"{path}: top module is not {design}")
    ports = {}
    for direction, rest in DECLARATION.findall(text):
        width = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", rest)
        names = (width.group(3) if width else rest).split(",")
        for name in names:
            ports[name.strip()] = (direction, int(width.group(1)) + 1 if width else 1)
    cells = {}
    for match in INSTANCE.finditer(text):
        cell_type, name, body = match.groups()
        if cell_type in KEYWORDS:
            continue
        name = name.strip()
        name = name[1:] if name.startswith("\\") else name
        cells[name] = (cell_type, {pin: net.strip() for pin, net in PIN.findall(body)})
    if not cells:
        raise SetupError(f"{path}: no cell instances found")
    return ports, cells


def read_modules(paths):
    modules = {}
    for path in paths:
        for name, port_list, body in MODULE.findall(path.read_text()):
            directions = {}
            for direction, names in DECLARATION.findall(body):
                names = re.sub(r"\b(logic|reg|wire)\b|\[[^\]]*\]", "", names)
                for port in names.split(","):
                    if port.strip():
                        directions[port.strip()] = direction
            order = [port.strip() for port in port_list.split(",") if port.strip()]
            modules[name] = (order, directions)
    return modules


def write_wrappers(path, cell_types, kit):
    """LVT cells take the logic of their RVT twin, which is all the kit's Verilog holds."""
    lines = ["// LVT cells on their RVT models", "`timescale 1ns/10ps", ""]
    for cell_type in sorted(cell_types):
        twin = cell_type[:-1] + "R"
        order, directions = kit[twin]
        lines.append(f"module {cell_type} ({', '.join(order)});")
        for port in order:
            lines.append(f"  {directions[port]} {port};")
        connections = ", ".join(f".{port}({port})" for port in order)
        lines.append(f"  {twin} u_cell ({connections});")
        lines.append("endmodule")
        lines.append("")
    path.write_text("\n".join(lines))


def write_sdf(path, design, base_types):
    lines = ['(DELAYFILE', ' (SDFVERSION "3.0")', f' (DESIGN "{design}")', " (TIMESCALE 1ps)"]
    annotated = []
    for cell_type in sorted(base_types):
        for prefix, (source, sink, rise, fall) in DELAYS.items():
            if cell_type.startswith(prefix):
                lines.append(f' (CELL (CELLTYPE "{cell_type}") (INSTANCE *)')
                lines.append(f"  (DELAY (ABSOLUTE (IOPATH {source} {sink} ({rise}) ({fall})))))")
                annotated.append(f"{cell_type} {rise}/{fall} ps")
    lines.append(")")
    path.write_text("\n".join(lines) + "\n")
    return annotated


def check_chains(handoff, ports, cells):
    chains = handoff["chains"]
    scan_in_width = ports.get("scan_in", ("", 0))[1]
    scan_out_width = ports.get("scan_out", ("", 0))[1]
    if len(chains) != scan_in_width or len(chains) != scan_out_width:
        raise SetupError(f"{len(chains)} chains for scan_in[{scan_in_width}] and scan_out[{scan_out_width}]")

    # check each chain against the netlist
    placed = {}
    result = []
    for index, chain in enumerate(chains):
        if chain["scan_in"] != f"scan_in[{index}]" or chain["scan_out"] != f"scan_out[{index}]":
            raise SetupError(f"{chain['name']}: ports {chain['scan_in']} {chain['scan_out']} out of order")
        flops = []
        for entry in chain["cells"]:
            name = unescape(entry)
            if name not in cells:
                raise SetupError(f"{chain['name']}: {name} is not in the netlist")
            cell_type = cells[name][0]
            if cell_type.startswith("SDFH"):
                if name in placed:
                    raise SetupError(f"{name} is in {placed[name]} and {chain['name']}")
                placed[name] = chain["name"]
                flops.append(name)
            elif not cell_type.startswith("DLL"):
                raise SetupError(f"{chain['name']}: {name} is a {cell_type}, not a scan flop or lockup latch")
        if len(flops) != chain["length"]:
            raise SetupError(f"{chain['name']}: {len(flops)} scan flops, hand-off length {chain['length']}")
        result.append((chain["group"], flops))

    # every scan flop must sit in a chain
    loose = [name for name, (cell_type, _) in cells.items() if cell_type.startswith("SDFH") and name not in placed]
    if loose:
        raise SetupError(f"{len(loose)} scan flops are in no chain, {loose[0]} first")
    for group in handoff["groups"]:
        count = sum(len(flops) for chain_group, flops in result if chain_group == group["group"])
        if count != group["flops"]:
            raise SetupError(f"group {group['group']}: {count} flops in its chains, hand-off says {group['flops']}")
    return result


def write_include(path, handoff, chains, roots, se_types):
    lengths = [len(flops) for _, flops in chains]
    groups = [group for group, _ in chains]
    lines = [
        "// Chains and probes of the netlist under test",
        "",
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int GROUPS = {len(handoff['groups'])};",
        f"localparam int MAX_LENGTH = {max(lengths)};",
        f"localparam int FLOPS = {sum(lengths)};",
        f"localparam bit INVERTING = 1'b{1 if handoff['inverting'] else 0};",
        f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};",
        f"localparam int CHAIN_GROUP [CHAINS] = '{{{', '.join(map(str, groups))}}};",
        f"localparam int ROOTS = {len(roots)};",
        f"localparam int ROOT_GROUP [ROOTS] = '{{{', '.join(str(group) for group, _, _ in roots)}}};",
        f"localparam string ROOT_NAME [ROOTS] = '{{{', '.join(json.dumps(name) for _, name, _ in roots)}}};",
        "",
        "// clock roots",
        "wire [ROOTS-1:0] root_clock;",
    ]
    for index, (_, name, pin) in enumerate(roots):
        lines.append(f"assign root_clock[{index}] = dut.{escaped(name)}.{pin};")

    # SE checks on every scan flop
    lines += ["", "// SE probes"]
    for cell_type in sorted(se_types):
        lines.append(f"bind {cell_type} zdba_shift_se_probe u_se_probe (.clk(CLK), .se(SE));")

    # one stored value per flop
    lines += ["", "// read every flop", "task automatic read_chains(ref logic state [CHAINS][MAX_LENGTH]);"]
    for index, (_, flops) in enumerate(chains):
        for position, name in enumerate(flops):
            lines.append(f"  state[{index}][{position}] = dut.{escaped(name)}.QN;")
    lines += ["endtask", "", "// flop names", "task automatic read_names(ref string name [CHAINS][MAX_LENGTH]);"]
    for index, (_, flops) in enumerate(chains):
        for position, flop in enumerate(flops):
            lines.append(f"  name[{index}][{position}] = {json.dumps(flop)};")
    lines.append("endtask")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--kit", type=Path, nargs="+", required=True, help="the kit's cell models")
    parser.add_argument("--macros", type=Path, nargs="*", default=[], help="macro models")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        # read the inputs
        print(f"shift setup: reading {args.chains}")
        try:
            handoff = json.loads(args.chains.read_text())
        except (OSError, ValueError) as error:
            raise SetupError(f"{args.chains}: {error}") from error
        for key in ("design", "inverting", "boundaries_um", "groups", "chains"):
            if key not in handoff:
                raise SetupError(f"{args.chains}: no '{key}' entry")
        print(f"shift setup: reading {args.netlist}")
        try:
            ports, cells = read_netlist(args.netlist, handoff["design"])
            kit = read_modules(args.kit)
            macros = read_modules(args.macros)
        except OSError as error:
            raise SetupError(str(error)) from error
        print(f"shift setup: {len(cells)} cells, {len(kit)} kit models, {len(macros)} macro models")

        # find a model for every cell type
        used = {cell_type for cell_type, _ in cells.values()}
        wrapped = {t for t in used if t not in kit and t not in macros and t.endswith("_L") and t[:-1] + "R" in kit}
        missing = sorted(used - set(kit) - set(macros) - wrapped)
        if missing:
            raise SetupError(f"no model for {len(missing)} cell types: {' '.join(missing[:8])}")
        base_types = {t[:-1] + "R" if t in wrapped else t for t in used}
        se_types = {t for t in base_types if t.startswith("SDFH")}
        print(f"shift setup: {len(used)} cell types, {len(wrapped)} LVT types on RVT models")

        # check the chains and find the clock roots
        chains = check_chains(handoff, ports, cells)
        roots = []
        for group in handoff["groups"]:
            for root in group["clock_roots"]:
                name = unescape(root)
                if name not in cells:
                    raise SetupError(f"clock root {name} is not in the netlist")
                cell_type = cells[name][0]
                order, directions = kit[cell_type[:-1] + "R" if cell_type in wrapped else cell_type]
                outputs = [port for port in order if directions[port] == "output"]
                roots.append((group["group"], name, outputs[0]))
        for index, (group, flops) in enumerate(chains):
            print(f"shift setup: chain {index:2d} group {group}: {len(flops)} flops from {flops[0]}")

        # write the bench files
        args.out.mkdir(parents=True, exist_ok=True)
        write_wrappers(args.out / "shift_lvt_cells.v", wrapped, kit)
        for line in write_sdf(args.out / "shift_delays.sdf", handoff["design"], base_types):
            print(f"shift setup: model delay {line}")
        write_include(args.out / "shift_chains.svh", handoff, chains, roots, se_types)
        print(f"shift setup: wrote {args.out}")
    except SetupError as error:
        print(f"shift setup: error: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
