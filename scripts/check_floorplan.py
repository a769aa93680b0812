#!/usr/bin/env python3
"""Floorplan and scan targets of a placed zastrugi_dba layout.

Reads the placed DEF, the scan chain hand-off file, the flow settings and the
sign-off limits, and exits 1 if any target is missed.
"""

import argparse
import json
import pathlib
import re
import sys
import tomllib

PIN_SIDES = [
    ("north", re.compile(r"^(rpt_|mpcp_time)")),
    ("south", re.compile(r"^gnt_")),
    ("west", re.compile(r"^(ahb_|core_clk$|fab_clk$|scan_clk$|core_rst_n$|fab_rst_n$|scan_)")),
]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
HALO_UM = 5.0
NARROW_UM = 10.0
START_UTILIZATION = 0.62
START_TOLERANCE = 0.005
# With the outline frozen, later RTL changes raise the starting utilization; the bonded
# search start added 3,850 cells (63.4%). A larger rise means the outline needs a new look.
FROZEN_CEILING = 0.65
PLACED_CEILING = 0.80
GROUP_MARGIN_UM = 5.0
STRAY_SHARE = 0.005


def read_lef_sizes(lef_dir):
    sizes = {}
    for lef in pathlib.Path(lef_dir).glob("*.lef"):
        macro = None
        for line in lef.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_statements(text, section):
    body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not body:
        return []
    return [statement.strip() for statement in body.group(1).split(";") if statement.strip().startswith("-")]


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", statement)
        components[words[1]] = {
            "master": words[2],
            "x": float(placed.group(2)) / units if placed else None,
            "y": float(placed.group(3)) / units if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    pins = {}
    for statement in def_statements(text, "PINS"):
        words = statement.split()
        layer = re.search(r"\+ LAYER (\S+)", statement)
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \)", statement)
        pins[words[1]] = {
            "layer": layer.group(1) if layer else None,
            "x": float(placed.group(2)) / units if placed else None,
            "y": float(placed.group(3)) / units if placed else None,
        }
    nets = {}
    for statement in def_statements(text, "NETS"):
        name = statement.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
    return die, components, pins, nets


def read_make_settings(*paths):
    settings = {}
    for path in paths:
        if not pathlib.Path(path).exists():
            continue
        for line in pathlib.Path(path).read_text().splitlines():
            match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


class Check:
    def __init__(self):
        self.failures = 0

    def report(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--limits", required=True)
    args = parser.parse_args()

    print(f"Reading {args.def_file}")
    sizes = read_lef_sizes(args.lef_dir)
    die, components, pins, nets = read_def(args.def_file)
    settings = read_make_settings(*args.settings)
    limits = tomllib.loads(pathlib.Path(args.limits).read_text())
    check = Check()

    core = [float(value) for value in settings["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = {name: component for name, component in components.items() if component["master"].startswith("fakeram")}
    cells = {name: component for name, component in components.items() if name not in macros}

    # every instance placed
    unplaced = [name for name, component in components.items() if component["x"] is None]
    check.report("placement", not unplaced, f"{len(components)} instances, {len(unplaced)} unplaced")

    # outline at the starting utilization, which repair may raise
    start = float(settings.get("FLOORPLAN_UTILIZATION", "nan"))
    if settings.get("FLOORPLAN_CORE"):
        frozen = [float(value) for value in settings["FLOORPLAN_CORE"].split()]
        same = abs(core[2] - core[0] - frozen[0]) < 1e-3 and abs(core[3] - core[1] - frozen[1]) < 1e-3
        check.report("starting utilization", same and START_UTILIZATION - START_TOLERANCE <= start <= FROZEN_CEILING,
                     f"{100 * start:.1f}% of cells and macros over the frozen core of {frozen[0]:.3f} x {frozen[1]:.3f} um "
                     f"({'kept' if same else 'not kept'}), allowed {100 * START_UTILIZATION:.0f} to {100 * FROZEN_CEILING:.0f}%")
    else:
        check.report("starting utilization", abs(start - START_UTILIZATION) <= START_TOLERANCE,
                     f"{100 * start:.1f}% of cells and macros over the core, planned {100 * START_UTILIZATION:.0f}%")
    used = sum(sizes[component["master"]][0] * sizes[component["master"]][1] for component in components.values()
               if not component["master"].startswith(("FILLER", "DECAP")))
    utilization = used / core_area
    check.report("placed utilization", START_UTILIZATION - START_TOLERANCE <= utilization <= PLACED_CEILING,
                 f"{100 * utilization:.1f}% of {core_area:.0f} um2 with taps and repair, "
                 f"allowed {100 * START_UTILIZATION:.0f} to {100 * PLACED_CEILING:.0f}%")

    # macros: count, grid, keep-outs, and pins that face room
    boxes = {name: box_of(component, sizes) for name, component in macros.items()}
    check.report("macros", len(macros) == 24, f"{len(macros)} SRAMs, 24 planned")
    off_grid = [name for name, component in macros.items()
                if round(component["y"] * 1000) % 48 or round(component["x"] * 1000) % 1]
    check.report("macro grid", not off_grid, f"{len(off_grid)} SRAMs off the M4 pitch in y: {off_grid[:3]}")
    overlaps = [(a, b) for a in boxes for b in boxes if a < b
                and min(boxes[a][2], boxes[b][2]) > max(boxes[a][0], boxes[b][0]) + 1e-6
                and min(boxes[a][3], boxes[b][3]) > max(boxes[a][1], boxes[b][1]) + 1e-6]
    check.report("macro overlap", not overlaps, f"{len(overlaps)} overlapping pairs: {overlaps[:2]}")
    outside = [name for name, box in boxes.items()
               if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6]
    check.report("macros in core", not outside, f"{len(outside)} outside the core")

    intruders = []
    for name, component in cells.items():
        if component["x"] is None or component["master"] not in sizes:
            continue
        cell = box_of(component, sizes)
        for macro, box in boxes.items():
            if (cell[0] < box[2] + HALO_UM and cell[2] > box[0] - HALO_UM
                    and cell[1] < box[3] + HALO_UM and cell[3] > box[1] - HALO_UM):
                intruders.append((name, macro))
                break
    check.report("keep-outs", not intruders,
                 f"{len(intruders)} cells within {HALO_UM} um of an SRAM" + (f", such as {intruders[0]}" if intruders else ""))

    # The SRAM pins sit on the left edge of the master, so R0 faces west and MY east.
    blocked = []
    for name, component in macros.items():
        box = boxes[name]
        facing_west = component["orient"] in ("N", "FS")
        if facing_west:
            room = box[0] - max([core[0]] + [other[2] for other_name, other in boxes.items() if other_name != name
                                              and other[2] <= box[0] + 1e-6 and min(other[3], box[3]) > max(other[1], box[1])])
        else:
            room = min([core[2]] + [other[0] for other_name, other in boxes.items() if other_name != name
                                     and other[0] >= box[2] - 1e-6 and min(other[3], box[3]) > max(other[1], box[1])]) - box[2]
        if room < NARROW_UM:
            blocked.append(f"{name} ({component['orient']}, {room:.1f} um)")
    check.report("macro orientation", not blocked, f"{len(blocked)} SRAMs whose pins face under {NARROW_UM} um: {blocked[:3]}")

    # pins on their edges and layers
    top_layer = limits["routing"]["top_layer"]
    wrong_side = []
    for name, pin in pins.items():
        if name in ("VDD", "VSS"):
            continue
        if pin["x"] is None:
            wrong_side.append(f"{name} unplaced")
            continue
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        side = min(distances, key=distances.get)
        wanted = next((edge for edge, pattern in PIN_SIDES if pattern.match(name)), "none")
        if side != wanted:
            wrong_side.append(f"{name} on {side}, wanted {wanted}")
        if LAYERS.index(pin["layer"]) > LAYERS.index(top_layer):
            wrong_side.append(f"{name} on {pin['layer']}")
    signal_pins = len([name for name in pins if name not in ("VDD", "VSS")])
    check.report("pin sides", not wrong_side, f"{signal_pins} pins, {len(wrong_side)} misplaced: {wrong_side[:3]}")

    # routing layers of the flow against the limits
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    check.report("routing layers", layers[1] == top_layer and layers[0] in LAYERS,
                 f"signals on {layers[0]} to {layers[1]}, limit {top_layer}")

    # scan chains
    handoff = json.loads(pathlib.Path(args.chains).read_text())
    chains = handoff["chains"]
    connections = {}
    for net, terminals in nets.items():
        for instance, pin in terminals:
            connections[(instance, pin)] = net
    flops = {name for name, component in cells.items() if component["master"].startswith("SDFH")}
    in_chains = [cell for chain in chains for cell in chain["cells"] if cell in flops]
    groups = {}
    for chain in chains:
        groups.setdefault(chain["group"], []).append(chain["length"])
    check.report("chain count", len(chains) == 16 and sorted(groups) == [0, 1, 2, 3]
                 and all(len(lengths) == 4 for lengths in groups.values()),
                 f"{len(chains)} chains in groups {sorted(groups)}")
    lengths = [chain["length"] for chain in chains]
    counted = [len([cell for cell in chain["cells"] if cell in flops]) for chain in chains]
    check.report("chain balance", max(lengths) - min(lengths) <= 1 and counted == lengths,
                 f"{min(counted)} to {max(counted)} flops per chain, "
                 + ", ".join(f"group {group}: {sum(lengths)}" for group, lengths in sorted(groups.items())))
    check.report("chain cover", len(in_chains) == len(set(in_chains)) == len(flops),
                 f"{len(flops)} scan flops, {len(set(in_chains))} in chains, {len(in_chains) - len(set(in_chains))} twice")

    # Repair may put buffers, or pairs of inverters, into the chain's nets: follow them back.
    drivers = {}
    for net, terminals in nets.items():
        for instance, pin in terminals:
            if instance != "PIN" and pin in ("Y", "QN", "Q", "GCLK"):
                drivers[net] = instance

    def source(net):
        inversions = 0
        while net in drivers and re.match(r"^(BUF|HB|INV|CKINV)", components[drivers[net]]["master"]):
            if components[drivers[net]]["master"].startswith(("INV", "CKINV")):
                inversions += 1
            net = connections.get((drivers[net], "A"))
        return net, inversions % 2

    broken = []
    for chain in chains:
        previous = connections.get(("PIN", chain["scan_in"]))
        for cell in chain["cells"]:
            pin = "SI" if cell in flops else "D"
            if previous is None or source(connections.get((cell, pin))) != (previous, 0):
                broken.append(f"{chain['name']} at {cell}")
                break
            previous = connections.get((cell, "QN" if cell in flops else "Q"))
        else:
            out_net = connections.get(("PIN", chain["scan_out"]))
            gate_net, inverted = source(out_net)
            gate = drivers.get(gate_net)
            if gate is None or inverted or not any(source(connections.get((gate, pin))) == (previous, 0) for pin in ("A", "B")):
                broken.append(f"{chain['name']} tail does not reach {chain['scan_out']}")
    check.report("chain wiring", not broken, f"{len(broken)} broken: {broken[:3]}")

    sync_tails = [chain["name"] for chain in chains if re.search(r"u_stage1$", chain["cells"][-1].replace("\\", ""))]
    check.report("chain tails", not sync_tails, f"{len(sync_tails)} chains end on a synchronizer's first stage")

    # A flop belongs to the group whose root mux clocks it, straight or through one clock gate.
    def clock_root(cell):
        net, _ = source(connections.get((cell, "CLK")))
        gate = drivers.get(net)
        if gate is not None and components[gate]["master"].startswith("ICG"):
            net, _ = source(connections.get((gate, "CLK")))
        root = re.search(r"u_clock_reset[./]u_(core_root_\d+|fab_root)[./]", (drivers.get(net) or "").replace("\\", ""))
        return root.group(1) if root else f"net {net}"

    wrong_root = []
    for chain in chains:
        roots = {f"core_root_{chain['group']}"} | ({"fab_root"} if chain["group"] == 0 else set())
        wrong_root += [f"{cell} on {clock_root(cell)}" for cell in chain["cells"] if cell in flops and clock_root(cell) not in roots]
    check.report("group roots", not wrong_root, f"{len(wrong_root)} flops clocked from another group's root: {wrong_root[:2]}")

    # Every gate in front of scan flops must open in shift, so its SE is the scan enable.
    gated = {source(connections.get((cell, "CLK")))[0] for cell in flops}
    gates = [drivers[net] for net in gated if net in drivers and components[drivers[net]]["master"].startswith("ICG")]
    closed = [gate for gate in gates if source(connections.get((gate, "SE"))) != ("se", 0)]
    check.report("gate test enables", not closed, f"{len(gates)} clock gates before scan flops, {len(closed)} with SE off the scan enable: {closed[:2]}")

    # groups side by side in x, as the stitching step divided them
    spans = {group["group"]: (group["x_min_um"], group["x_max_um"]) for group in handoff["groups"]}
    strays = []
    for chain in chains:
        low, high = spans[chain["group"]]
        for cell in chain["cells"]:
            if cell in flops:
                centre = cells[cell]["x"] + sizes[cells[cell]["master"]][0] / 2
                if centre < low - GROUP_MARGIN_UM or centre > high + GROUP_MARGIN_UM:
                    strays.append(cell)
    check.report("group spans", len(strays) <= STRAY_SHARE * len(flops),
                 f"boundaries at {', '.join(f'{x:.1f}' for x in handoff['boundaries_um'])} um, "
                 f"{len(strays)} flops more than {GROUP_MARGIN_UM:.0f} um outside their group, "
                 f"allowed {100 * STRAY_SHARE:.1f}%")

    print(f"{check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
