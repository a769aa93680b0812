#!/usr/bin/env python3
"""Routed layout check: unrouted nets, router violations and slack."""

import argparse
import pathlib
import re
import sys


def read_summary(path):
    figures = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            try:
                figures[words[0]] = float(words[1])
            except ValueError:
                figures[words[0]] = words[1]
    return figures


def read_violations(path):
    counts = {}
    text = pathlib.Path(path).read_text() if pathlib.Path(path).exists() else ""
    for kind, layer in re.findall(r"violation type: ([^\n]+)\n.*?on Layer (\S+)", text, re.S):
        key = f"{kind.strip()} on {layer}"
        counts[key] = counts.get(key, 0) + 1
    return counts


def read_pending(path):
    if not path or not pathlib.Path(path).exists():
        return {}
    rows = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split(None, 1)
        if words and not words[0].startswith("#"):
            rows[words[0]] = words[1] if len(words) > 1 else ""
    return rows


def listed(rows, check):
    # the level's row for a sign-off check, such as zastrugi_dba:slack
    return [key for key in rows if key.split(":")[1:2] == [check]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--summary", required=True, help="summary of the routed timing report")
    parser.add_argument("--drc", required=True, help="violation report of the detailed router")
    parser.add_argument("--pending", help="items that sign-off still lists as open")
    args = parser.parse_args()

    print(f"Reading {args.summary} and {args.drc}")
    figures = read_summary(args.summary)
    pending = read_pending(args.pending)
    failures = []
    opened = []

    unrouted = figures.get("unrouted_nets")
    if unrouted is None:
        failures.append("the summary holds no count of unrouted nets (not a routed stage?)")
    elif unrouted > 0:
        (opened if listed(pending, "routing") else failures).append(f"{unrouted:.0f} signal nets without wires")
    print(f"unrouted nets: {unrouted if unrouted is None else int(unrouted)}")

    violations = read_violations(args.drc)
    for key, count in sorted(violations.items()):
        print(f"router violation: {count} x {key}")
    if violations:
        (opened if listed(pending, "routing") else failures).append(f"{sum(violations.values())} router violations")
    print(f"router violations: {sum(violations.values())}")

    for check in ("setup", "hold"):
        for corner in ("slow", "fast"):
            key = f"{check}_wns_{corner}"
            if key not in figures:
                failures.append(f"no {check} slack at the {corner} corner")
                continue
            print(f"{check} WNS {corner}: {figures[key]:.1f} ps")
            if figures[key] < 0:
                (opened if listed(pending, "slack") else failures).append(
                    f"negative {check} slack at the {corner} corner ({figures[key]:.1f} ps)")

    for item in opened:
        print(f"OPEN  {item}: listed in {args.pending} as {', '.join(listed(pending, 'slack') + listed(pending, 'routing'))}")
    for failure in failures:
        print(f"FAIL  {failure}")
    print("route check: " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
