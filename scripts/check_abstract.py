#!/usr/bin/env python3
"""Abstract check of the hand-off LEF."""

import argparse
import csv
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_floorplan import PIN_SIDES  # noqa: E402

SIGNAL_LAYERS = [f"M{level}" for level in range(1, 8)]
SUPPLY_LAYERS = ["M8", "M9"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
EDGE_TOLERANCE = 0.001


def parse_lef(text, macro):
    # {size, pins: {name: {use, rects: [(layer, x0, y0, x1, y1)]}}, obs: [(layer, ...)]}
    found = {"size": None, "pins": {}, "obs": []}
    inside = False
    pin = None
    in_obs = False
    layer = None
    for raw in text.splitlines():
        words = raw.split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
            continue
        if not inside:
            continue
        if words[0] == "SIZE":
            found["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = found["pins"].setdefault(words[1], {"use": "SIGNAL", "rects": []})
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "OBS":
            in_obs, pin = True, None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            numbers = [float(word) for word in words[1:5]]
            target = found["obs"] if in_obs else pin["rects"]
            target.append((layer, *numbers))
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            break
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
    if found["size"] is None:
        raise ValueError(f"no MACRO {macro} with a SIZE")
    return found


def read_bumps(folder):
    bumps = {}
    for net in SUPPLIES:
        path = folder / f"bumps_{net}.csv"
        with open(path, newline="") as handle:
            bumps[net] = [(float(row[0]), float(row[1]), float(row[2])) for row in csv.reader(handle) if row]
        if not bumps[net]:
            raise ValueError(f"{path}: no bumps")
    return bumps


def edges_of(rect, width, height):
    _, x0, y0, x1, y1 = rect
    touched = set()
    if x0 <= EDGE_TOLERANCE:
        touched.add("west")
    if x1 >= width - EDGE_TOLERANCE:
        touched.add("east")
    if y0 <= EDGE_TOLERANCE:
        touched.add("south")
    if y1 >= height - EDGE_TOLERANCE:
        touched.add("north")
    return touched


def check(lef, bumps):
    # list of (name, passed, detail)
    results = []
    width, height = lef["size"]

    # signal pins on their own edges and layers
    misplaced = []
    counts = {"north": 0, "south": 0, "west": 0, "east": 0}
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in sorted(signals.items()):
        wanted = next((edge for edge, pattern in PIN_SIDES if pattern.match(name)), "none")
        if not pin["rects"]:
            misplaced.append(f"{name} has no shape")
            continue
        for rect in pin["rects"]:
            touched = edges_of(rect, width, height)
            for edge in touched:
                counts[edge] += 1
            if touched != {wanted}:
                misplaced.append(f"{name} on {'/'.join(sorted(touched)) or 'no edge'}, wanted {wanted}")
            if rect[0] not in SIGNAL_LAYERS:
                misplaced.append(f"{name} on {rect[0]}")
    results.append(("signal pins on their edges", not misplaced and len(signals) > 0,
                    f"{len(signals)} pins, north {counts['north']}, south {counts['south']}, "
                    f"west {counts['west']}, east {counts['east']}; {len(misplaced)} wrong {misplaced[:3]}"))
    empty = [edge for edge in ("north", "south", "west") if not counts[edge]]
    results.append(("pins on north, south and west", not empty, f"no pin on {empty}" if empty else "all three used"))

    # obstructions on the signal layers alone
    obstructed = {rect[0] for rect in lef["obs"] if re.fullmatch(r"M\d+", rect[0])}
    missing = [layer for layer in SIGNAL_LAYERS if layer not in obstructed]
    above = sorted(obstructed - set(SIGNAL_LAYERS))
    results.append(("obstructions on M1 to M7", not missing and not above,
                    f"obstructed {sorted(obstructed)}, missing {missing}, above M7 {above}"))

    # supply pins on M8 and M9, and M9 pins of their net under every bump pad
    for net, use in SUPPLIES.items():
        pin = lef["pins"].get(net)
        if pin is None or pin["use"] != use:
            results.append((f"{net} supply pin", False, f"no {net} pin with USE {use}"))
            continue
        layers = {rect[0] for rect in pin["rects"]}
        results.append((f"{net} pins on M8 and M9", set(SUPPLY_LAYERS) <= layers, f"layers {sorted(layers)}"))
        uncovered = []
        least = None
        for x, y, pad in bumps[net]:
            under = [r for r in pin["rects"] if r[0] == "M9" and r[1] >= x - pad / 2 and r[3] <= x + pad / 2
                     and r[2] <= y - pad / 2 and r[4] >= y + pad / 2]
            least = len(under) if least is None else min(least, len(under))
            if not under:
                uncovered.append(f"({x:.3f}, {y:.3f})")
        results.append((f"{net} bump pads over its M9 pins", not uncovered,
                        f"{len(bumps[net])} bumps, at least {least} pins under each pad, {len(uncovered)} with none {uncovered[:3]}"))
    return results


def run(text, macro, bumps, quiet=False):
    try:
        results = check(parse_lef(text, macro), bumps)
    except (ValueError, IndexError, TypeError) as error:
        results = [("abstract readable", False, str(error))]
    if not quiet:
        for name, passed, detail in results:
            print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    return all(passed for _, passed, _ in results)


def bad_cases(text, bumps):
    # each case breaks one rule of the abstract
    def without_layer_in(block, layer):
        start = text.index(f"  PIN {block}\n")
        end = text.index(f"  END {block}\n", start)
        body = re.sub(rf"      LAYER {layer} ;\n(        RECT [^\n]*\n)+", "", text[start:end])
        return text[:start] + body + text[end:]

    east_pin = re.sub(r"(  PIN gnt_valid\n(?:.*\n)*?        RECT  )[^;]*;",
                      lambda match: match.group(1) + "444.444 50 444.528 50.024 ;", text, count=1)
    no_m3 = re.sub(r"    LAYER M3 ;\n(     RECT [^\n]*\n)+", "", text.split("  OBS")[0]) + "  OBS" + \
        re.sub(r"    LAYER M3 ;\n(     RECT [^\n]*\n)+", "", text.split("  OBS", 1)[1])
    size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
    m9_obs = text.replace("  OBS\n", f"  OBS\n    LAYER M9 ;\n     RECT  0 0 {size.group(1)} {size.group(2)} ;\n", 1)
    def dropped_under_pads(block, layer, bumps):
        lines = text.splitlines(keepends=True)
        start = lines.index(f"  PIN {block}\n")
        current = None
        kept = lines[:start]
        for number in range(start, len(lines)):
            words = lines[number].split()
            if words and words[0] == "LAYER":
                current = words[1]
            if words and words[0] == "RECT" and current == layer and number < end_of(lines, start, block):
                x0, x1 = float(words[1]), float(words[3])
                if any(x0 < x + pad / 2 and x1 > x - pad / 2 for x, _, pad in bumps[block]):
                    continue
            kept.append(lines[number])
        return "".join(kept)

    def end_of(lines, start, block):
        return next(number for number in range(start, len(lines)) if lines[number].split()[:2] == ["END", block])

    return {
        "VDD without M8 pins": without_layer_in("VDD", "M8"),
        "grant pin on the east edge": east_pin,
        "no M3 obstruction": no_m3,
        "M9 obstruction": m9_obs,
        "VSS straps off the bump pads": dropped_under_pads("VSS", "M9", bumps),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", type=pathlib.Path)
    parser.add_argument("--macro", default="zastrugi_dba")
    parser.add_argument("--bumps", type=pathlib.Path, required=True, help="folder of bumps_VDD.csv and bumps_VSS.csv")
    parser.add_argument("--self-test", action="store_true", help="also check that a broken copy of each rule fails")
    args = parser.parse_args()

    text = args.lef.read_text()
    bumps = read_bumps(args.bumps)
    passed = run(text, args.macro, bumps)
    if not args.self_test:
        return 0 if passed else 1

    mistakes = 0
    for name, broken in bad_cases(text, bumps).items():
        caught = broken != text and not run(broken, args.macro, bumps, quiet=True)
        print(f"self-test {name}: {'caught' if caught else 'MISSED'}")
        mistakes += not caught
    print(f"self-test: {len(bad_cases(text, bumps))} broken copies, {mistakes} missed")
    return 0 if passed and not mistakes else 1


if __name__ == "__main__":
    sys.exit(main())
