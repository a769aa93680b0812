#!/usr/bin/env python3
"""Routed layout targets of zastrugi_dba"""

import argparse
import contextlib
import io
import json
import os
import pathlib
import re
import shutil
import sys
import tempfile
import time

PROJECT = pathlib.Path(__file__).resolve().parent.parent
FLOW = PROJECT / "build" / "flow"
RESULTS = FLOW / "results" / "asap7" / "zastrugi_dba" / "base"
REPORTS = FLOW / "reports" / "asap7" / "zastrugi_dba" / "base"
LEF_DIR = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
FIXTURES = PROJECT / "tests" / "cases" / "layout"

CHAINS = 16
GROUPS = 4
SLVT_SHARE_PCT = 25.0
HOLD_AREA_PCT = 7.0
NOT_COUNTED = ("BLOCK", "CORE SPACER", "CORE WELLTAP")
HOLD_MASTERS = re.compile(r"^(BUF|HB|CKBUF)")
GROUP_MARGIN_UM = 5.0
STRAY_SHARE = 0.005
NUMBER = r"(-?\d+(?:\.\d+)?)"


class InputError(Exception):
    pass


def read_lef(lef_dir):
    masters = {}
    sites = {}
    files = sorted(pathlib.Path(lef_dir).glob("*.lef"))
    if not files:
        raise InputError(f"no LEF files in {lef_dir}")
    for lef in files:
        macro = None
        site = None
        for line in lef.read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
                masters[macro] = {"class": None, "size": None}
            elif words[0] == "SITE" and len(words) == 2 and macro is None:
                site = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] in (macro, site):
                macro = site = None
            elif words[0] == "PIN" and macro:
                # Pin ports can carry a CLASS of their own, so only the lines before the first pin count.
                macro = None
            elif words[0] == "CLASS" and macro and masters[macro]["class"] is None:
                masters[macro]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if macro:
                    masters[macro]["size"] = size
                elif site:
                    sites[site] = size
    incomplete = [name for name, master in masters.items() if master["class"] is None or master["size"] is None]
    if incomplete:
        raise InputError(f"LEF macros without CLASS or SIZE: {incomplete[:3]}")
    return masters, sites


def read_def(path):
    layout = {"units": None, "die": None, "rows": [], "components": {}}
    statement = None
    with open(path, errors="replace") as handle:
        section = None
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    layout["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    values = re.findall(NUMBER, line)
                    layout["die"] = [float(value) for value in values[:4]]
                elif words[0] == "ROW":
                    match = re.match(rf"ROW \S+ (\S+) {NUMBER} {NUMBER} \S+ DO (\d+) BY (\d+) STEP {NUMBER} {NUMBER}", line.strip())
                    if not match:
                        raise InputError(f"{path}:{number}: unparsed ROW")
                    site, x, y, columns, rows, step_x, step_y = match.groups()
                    layout["rows"].append((site, float(x), float(y), int(columns), int(rows), float(step_x), float(step_y)))
                elif words[0] == "COMPONENTS":
                    section = "components"
                    declared = int(words[1])
                continue

            # one component a statement, which may run over several lines
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            if words[0] == "-":
                statement = words
            elif statement is not None:
                statement += words
            else:
                raise InputError(f"{path}:{number}: unparsed component line")
            if statement[-1] == ";":
                if len(statement) < 3:
                    raise InputError(f"{path}:{number}: component without a master")
                source = statement[statement.index("SOURCE") + 1] if "SOURCE" in statement else None
                placed = re.search(rf"\+ (?:PLACED|FIXED|FIRM|COVER) \( {NUMBER} {NUMBER} \)", " ".join(statement))
                x = float(placed.group(1)) if placed else None
                layout["components"][statement[1]] = {"master": statement[2], "source": source, "x": x}
                statement = None
        else:
            raise InputError(f"{path}: no COMPONENTS section, or no END COMPONENTS")
    if layout["units"] is None or layout["die"] is None or not layout["rows"]:
        raise InputError(f"{path}: no UNITS, DIEAREA or ROW")
    if len(layout["components"]) != declared:
        raise InputError(f"{path}: {len(layout['components'])} components read, {declared} declared")
    return layout


def read_outline(path):
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    try:
        core = [float(value) for value in settings["CORE_AREA"].split()]
        die = [float(value) for value in settings["DIE_AREA"].split()]
    except (KeyError, ValueError) as error:
        raise InputError(f"{path}: no CORE_AREA or DIE_AREA ({error})")
    if len(core) != 4 or len(die) != 4:
        raise InputError(f"{path}: CORE_AREA and DIE_AREA need four numbers")
    return core, die


def read_summary(path):
    figures = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            try:
                figures[words[0]] = float(words[1])
            except ValueError:
                figures[words[0]] = words[1]
    needed = ["cells", "cell_area_um2", "hold_buffers", "hold_area_pct", "slvt_cells", "lvt_cells", "rvt_cells"]
    missing = [key for key in needed if not isinstance(figures.get(key), float)]
    if missing:
        raise InputError(f"{path}: no figure for {', '.join(missing)}")
    return figures


def read_clock_report(path):
    groups = {}
    means = None
    last = None
    row = re.compile(rf"^(\d+|fab)\s+(\d+)" + rf"\s+{NUMBER}" * 6 + r"\s+(.*)$")
    skew = re.compile(rf"^skew within group: SS {NUMBER} ps, FF {NUMBER} ps$")
    spread = re.compile(rf"^(?:core )?group means at SS from {NUMBER} to {NUMBER} ps, {NUMBER} ps apart$")
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or re.match(r"^group\s+flops\s", text):
            continue
        match = row.match(text)
        if match:
            values = [float(value) for value in match.groups()[2:8]]
            last = match.group(1)
            groups[last] = {"flops": int(match.group(2)), "ss": values[0:3], "ff": values[3:6], "skew": None}
            continue
        match = skew.match(text)
        if match and last is not None:
            skews = (float(match.group(1)), float(match.group(2)))
            spans = (groups[last]["ss"][2] - groups[last]["ss"][0], groups[last]["ff"][2] - groups[last]["ff"][0])
            if any(abs(a - b) > 0.15 for a, b in zip(skews, spans)):
                raise InputError(f"{path}:{number}: skew of group {last} differs from its arrival range")
            groups[last]["skew"] = skews
            continue
        match = spread.match(text)
        if match:
            means = [float(value) for value in match.groups()]
            continue
        raise InputError(f"{path}:{number}: unparsed line: {text[:60]}")
    missing = [str(group) for group in range(GROUPS) if str(group) not in groups]
    if missing or means is None or any(group["skew"] is None for group in groups.values()):
        raise InputError(f"{path}: groups {missing or 'all'} present, group means {'found' if means else 'missing'}, "
                         "or a group without its skew line")
    return groups, means


def read_chains(path):
    try:
        handoff = json.loads(pathlib.Path(path).read_text())
        chains = [(chain["name"], int(chain["group"]), int(chain["length"]), list(chain["cells"])) for chain in handoff["chains"]]
        groups = {int(group["group"]): int(group["flops"]) for group in handoff["groups"]}
        spans = {int(group["group"]): (float(group["x_min_um"]), float(group["x_max_um"])) for group in handoff["groups"]}
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: not a scan hand-off ({error!r})")
    return chains, groups, spans


class Report:
    def __init__(self):
        self.failed = []
        self.skipped = []

    def line(self, key, label, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {label}: {detail}")
        if not passed:
            self.failed.append(key)

    def unreadable(self, name, error, checks):
        print(f"FAIL  {name}: {error}")
        self.failed.append("input")
        self.skipped += checks


def load(report, name, reader, *paths, checks):
    print(f"Reading {name} {' '.join(str(path) for path in paths)}")
    try:
        for path in paths:
            if not pathlib.Path(path).exists():
                raise InputError(f"{path} is missing")
        return reader(*paths)
    except (InputError, OSError, ValueError) as error:
        report.unreadable(name, error, checks)
        return None


def run(args):
    report = Report()
    started = time.time()

    # read every input, noting which checks each one holds up
    lef = load(report, "LEF", read_lef, args.lef_dir, checks=["slvt", "hold", "utilization", "spans", "summary"])
    layout = load(report, "DEF", read_def, args.def_file, checks=["slvt", "hold", "utilization", "cover", "lengths", "spans", "summary"])
    outline = load(report, "outline", read_outline, args.outline, checks=["utilization"])
    summary = load(report, "summary", read_summary, args.summary, checks=["summary"])
    clock = load(report, "clock report", read_clock_report, args.clock_report, checks=["insertion", "skew", "roots", "clock_flops"])
    handoff = load(report, "scan chains", read_chains, args.chains, checks=["chains", "lengths", "groups", "cover", "spans", "clock_flops"])
    print(f"Inputs read in {time.time() - started:.1f} s")

    # sort the components by class
    cells = {}
    macros = {}
    area = {}
    if lef and layout:
        masters, sites = lef
        unknown = sorted({component["master"] for component in layout["components"].values()} - set(masters))
        if unknown:
            report.unreadable("DEF", f"masters missing from the LEFs: {unknown[:3]}", ["slvt", "hold", "utilization", "spans", "summary"])
            lef = None
        else:
            for name, component in layout["components"].items():
                master = masters[component["master"]]
                area[name] = master["size"][0] * master["size"][1]
                if master["class"] == "BLOCK":
                    macros[name] = component
                elif master["class"] not in NOT_COUNTED:
                    cells[name] = component
            print(f"{len(layout['components'])} components: {len(cells)} standard cells, {len(macros)} macros, "
                  f"{len(layout['components']) - len(cells) - len(macros)} fill, decap and tap cells")
    cell_area = sum(area[name] for name in cells)
    flavours = {flavour: sum(1 for cell in cells.values() if cell["master"].endswith(f"_{flavour}")) for flavour in ("R", "L", "SL")}
    holds = {name: cell for name, cell in cells.items() if name.startswith("hold")}
    hold_area = sum(area[name] for name in holds)

    # SLVT share of the standard cells
    if lef and layout:
        share = 100.0 * flavours["SL"] / max(len(cells), 1)
        report.line("slvt", "SLVT share", share <= SLVT_SHARE_PCT,
                    f"{flavours['SL']} of {len(cells)} cells ({share:.2f}%), bar {SLVT_SHARE_PCT:.0f}%")

    # hold buffers, which repair names hold<n>
    if lef and layout:
        odd = sorted(f"{name} ({cell['master']})" for name, cell in holds.items() if not HOLD_MASTERS.match(cell["master"]))
        share = 100.0 * hold_area / max(cell_area, 1e-9)
        kinds = {}
        for cell in holds.values():
            kind = re.sub(r"_ASAP7_75t_\w+$", "", cell["master"])
            kinds[kind] = kinds.get(kind, 0) + 1
        mix = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items(), key=lambda item: -item[1]))
        report.line("hold", "hold buffer area", share < HOLD_AREA_PCT and not odd,
                    f"{len(holds)} cells, {hold_area:.1f} of {cell_area:.1f} um2 ({share:.2f}%), bar under {HOLD_AREA_PCT:.0f}%"
                    + (f" ({mix})" if mix else "") + (f", not buffers: {odd[:3]}" if odd else ""))

    # utilization of the core by standard cells and macros
    if lef and layout and outline:
        core, die = outline
        units = layout["units"]
        row_box = [min(row[1] for row in layout["rows"]) / units, min(row[2] for row in layout["rows"]) / units, 0.0, 0.0]
        for site, x, y, columns, rows, step_x, step_y in layout["rows"]:
            width, height = sites.get(site, (step_x / units, 0.0))
            row_box[2] = max(row_box[2], (x + (columns - 1) * step_x) / units + width)
            row_box[3] = max(row_box[3], (y + (rows - 1) * step_y) / units + height)
        die_def = [value / units for value in layout["die"]]
        agree = all(abs(a - b) < 0.002 for a, b in zip(core + die, row_box + die_def))
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        macro_area = sum(area[name] for name in macros)
        used = 100.0 * (cell_area + macro_area) / core_area
        report.line("utilization", "utilization", used <= args.utilization and agree,
                    f"{cell_area:.1f} um2 of standard cells and {macro_area:.1f} um2 of {len(macros)} macros over a core of "
                    f"{core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um ({used:.1f}%), fill, decap and taps left out, "
                    f"bar {args.utilization:.0f}%"
                    + ("" if agree else f", but the outline's core {core} or die {die} differs from the DEF's rows "
                       f"{[round(value, 3) for value in row_box]} or die {die_def}"))

    # clock tree by scan group
    # The report gives arrivals from the clock ports, so the trunks along the spine count as insertion delay.
    if clock:
        groups, means = clock
        for group, figures in groups.items():
            slow_low, slow_mean, slow_high = figures["ss"]
            report.line("insertion", f"insertion group {group} SS", slow_high <= args.insertion,
                        f"latest clock pin {slow_high:.1f} ps, mean {slow_mean:.1f} ps, bar {args.insertion:.0f} ps")
        for group, figures in groups.items():
            for corner, skew in zip(("SS", "FF"), figures["skew"]):
                report.line("skew", f"skew group {group} {corner}", skew <= args.skew,
                            f"{skew:.1f} ps across {figures['flops']} flops, bar {args.skew:.0f} ps")

        # Recompute the spread of the core group means, to catch a table that was edited or cut short.
        core_means = [groups[str(group)]["ss"][1] for group in range(GROUPS)]
        spread = max(core_means) - min(core_means)
        consistent = abs(spread - means[2]) <= 0.15 and abs(min(core_means) - means[0]) <= 0.15
        report.line("roots", "group root spread", means[2] <= args.roots and consistent,
                    f"core group means at SS {means[0]:.1f} to {means[1]:.1f} ps, {means[2]:.1f} ps apart, bar {args.roots:.0f} ps"
                    + ("" if consistent else f", but the table gives {spread:.1f} ps"))

    # scan chains and groups
    if handoff:
        chains, group_flops, spans = handoff
        by_group = {}
        for index, (name, group, length, members) in enumerate(chains):
            by_group.setdefault(group, []).append((index, length))
        report.line("chains", "chain count", len(chains) == CHAINS, f"{len(chains)} chains, {CHAINS} wanted")
        placed = all(group == index // (CHAINS // GROUPS) for index, (name, group, length, members) in enumerate(chains))
        sums = {group: sum(length for index, length in members) for group, members in sorted(by_group.items())}
        sizes = [len(members) for members in by_group.values()]
        even = sorted(by_group) == list(range(GROUPS)) and sizes == [CHAINS // GROUPS] * GROUPS
        matched = sums == dict(sorted(group_flops.items()))
        balanced = bool(sums) and max(sums.values()) - min(sums.values()) <= CHAINS // GROUPS
        report.line("groups", "group balance", even and matched and balanced and placed,
                    ", ".join(f"group {group}: {len(by_group[group])} chains, {flops} flops" for group, flops in sums.items())
                    + ("" if placed else ", but chain k is not in group k / 4")
                    + ("" if matched else f", but the hand-off gives {dict(sorted(group_flops.items()))}"))

    if handoff and layout:
        components = layout["components"]
        flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
        counted = [sum(1 for cell in members if cell in flops) for name, group, length, members in chains]
        stated = [length for name, group, length, members in chains]
        others = sorted({cell for name, group, length, members in chains for cell in members if cell not in flops
                         and not components.get(cell, {}).get("master", "").startswith("DLL")})
        lengths_ok = bool(counted) and max(counted) - min(counted) <= 1 and counted == stated and not others
        report.line("lengths", "chain lengths", lengths_ok,
                    f"{min(counted, default=0)} to {max(counted, default=0)} scan flops per chain, within 1 wanted"
                    + ("" if counted == stated else ", but the hand-off states other lengths")
                    + (f", cells neither scan flops nor lockup latches: {others[:3]}" if others else ""))
        seen = {}
        for name, group, length, members in chains:
            for cell in members:
                if cell in flops:
                    seen[cell] = seen.get(cell, 0) + 1
        twice = sorted(cell for cell, count in seen.items() if count > 1)
        missing = sorted(flops - set(seen))
        report.line("cover", "chain cover", not twice and not missing,
                    f"{len(flops)} scan flops in the DEF, {len(seen)} on chains, {len(missing)} on none, {len(twice)} on two or more"
                    + (f" (such as {(missing + twice)[0]})" if missing or twice else ""))

    # A hand-off from another placement still covers every flop, but its groups no longer match the flops' places.
    if handoff and layout and lef:
        units = layout["units"]
        strays = []
        for name, group, length, members in chains:
            low, high = spans.get(group, (0.0, 0.0))
            for cell in members:
                component = components.get(cell)
                if cell not in flops or component["x"] is None:
                    continue
                centre = component["x"] / units + lef[0][component["master"]]["size"][0] / 2
                if centre < low - GROUP_MARGIN_UM or centre > high + GROUP_MARGIN_UM:
                    strays.append(cell)
        report.line("spans", "group spans", len(strays) <= STRAY_SHARE * len(flops),
                    f"{len(strays)} scan flops more than {GROUP_MARGIN_UM:.0f} um outside their group's x span, "
                    f"allowed {100 * STRAY_SHARE:.1f}%" + (f" (such as {strays[0]})" if strays else ""))

    if handoff and clock:
        groups, means = clock
        reported = {int(group): figures["flops"] for group, figures in groups.items() if group != "fab"}
        if "fab" in groups:
            reported[0] = reported.get(0, 0) + groups["fab"]["flops"]
        report.line("clock_flops", "clock report groups", reported == dict(sorted(group_flops.items())),
                    f"flops per group {[reported.get(group) for group in range(GROUPS)]} in the clock report, "
                    f"{[group_flops.get(group) for group in range(GROUPS)]} in the hand-off")

    # summary of the flow against the DEF
    if summary and lef and layout:
        pairs = [("cells", len(cells), 0), ("cell_area_um2", cell_area, 0.06), ("hold_buffers", len(holds), 0),
                 ("hold_area_pct", 100.0 * hold_area / max(cell_area, 1e-9), 0.006), ("slvt_cells", flavours["SL"], 0),
                 ("lvt_cells", flavours["L"], 0), ("rvt_cells", flavours["R"], 0)]
        differ = [f"{key} {summary[key]:g} against {value:.6g}" for key, value, tolerance in pairs if abs(summary[key] - value) > tolerance]
        report.line("summary", "summary against DEF", not differ,
                    f"stage {summary.get('stage', '?')}: " + ("cells, area, hold buffers and flavours agree" if not differ else "; ".join(differ)))

    if report.skipped:
        print(f"not checked: {', '.join(sorted(set(report.skipped)))}")
    print(f"{len(report.failed)} failed, {time.time() - started:.1f} s")
    return report


def self_test(args):
    # run the good case, then every bad case over it
    good = FIXTURES / "good"
    cases = sorted(path for path in FIXTURES.iterdir() if path.is_dir() and path.name != "good")
    inputs = {"def_file": "layout.def", "lef_dir": "lef", "outline": "outline.mk", "clock_report": "clock.rpt",
              "chains": "chains.json", "summary": "summary.txt"}
    mistakes = 0
    with tempfile.TemporaryDirectory() as work:
        for case in [good] + cases:
            folder = pathlib.Path(work) / case.name
            shutil.copytree(good, folder)
            if case != good:
                shutil.copytree(case, folder, dirs_exist_ok=True)
            # drop the inputs that a case lists as absent
            if (folder / "remove").exists():
                for name in (folder / "remove").read_text().split():
                    (folder / name).unlink()

            expect_file = folder / "expect"
            expected = set(expect_file.read_text().split()) if case != good else set()
            run_args = argparse.Namespace(**vars(args))
            for key, name in inputs.items():
                setattr(run_args, key, folder / name)
            output = io.StringIO()
            with contextlib.redirect_stdout(output):
                failed = set(run(run_args).failed)
            verdict = "ok" if failed == expected else "WRONG"
            mistakes += failed != expected
            print(f"case {case.name}: fails {', '.join(sorted(failed)) or 'nothing'}, "
                  f"expected {', '.join(sorted(expected)) or 'nothing'}: {verdict}")
            for line in output.getvalue().splitlines():
                if line.startswith("FAIL") or verdict != "ok":
                    print(f"    {line}")
    print(f"self-test: {len(cases) + 1} cases, {mistakes} wrong")
    return 1 if mistakes else 0


def main():
    parser = argparse.ArgumentParser(description="Check a routed zastrugi_dba layout against its targets.")
    parser.add_argument("--def", dest="def_file", default=RESULTS / "6_final.def")
    parser.add_argument("--lef-dir", default=LEF_DIR)
    parser.add_argument("--outline", default=FLOW / "outline.mk")
    parser.add_argument("--clock-report", default=REPORTS / "5_route_clock.rpt")
    parser.add_argument("--chains", default=FLOW / "scan_chains.json")
    parser.add_argument("--summary", default=REPORTS / "5_route_summary.txt")
    parser.add_argument("--utilization", type=float, default=75.0, help="bar on cells and macros over the core, percent")
    parser.add_argument("--insertion", type=float, default=350.0, help="bar on the latest clock pin at SS, ps")
    parser.add_argument("--skew", type=float, default=30.0, help="bar on the skew within a group at SS and FF, ps")
    parser.add_argument("--roots", type=float, default=10.0, help="bar on the spread of the core group means at SS, ps")
    parser.add_argument("--pending", help="open items; a row keyed layout_CHECK keeps that check's failure open")
    parser.add_argument("--self-test", action="store_true", help=f"run the good and bad inputs of {FIXTURES.relative_to(PROJECT)}")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args)
    failed = set(run(args).failed)

    # keep listed failures open, and fail on the rest
    listed = {}
    if args.pending:
        for line in pathlib.Path(args.pending).read_text().splitlines():
            words = line.split(None, 1)
            if words and words[0].startswith("layout_"):
                listed[words[0][len("layout_"):]] = words[1] if len(words) > 1 else ""
    for key in sorted(failed & set(listed)):
        print(f"OPEN  {key}: listed as pending ({listed[key]})")
    for key in sorted(set(listed) - failed):
        print(f"FAIL  {key}: listed as pending but passes, so the row must go")
    unlisted = (failed - set(listed)) | (set(listed) - failed)
    print("layout check: " + ("failed" if unlisted else "passed with listed items open" if failed else "passed"))
    return 1 if unlisted else 0


if __name__ == "__main__":
    sys.exit(main())
