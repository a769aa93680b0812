#!/usr/bin/env python3
"""Verdict of an equivalence job."""

import argparse
import json
import sys


def load(path):
    with open(path) as handle:
        return json.load(handle)


def differing(report):
    if report.get("verdict") == "EQUIVALENT":
        return 0
    return report.get("diagnosis", {}).get("failing_found", 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", nargs="?", help="report of the job; without one the step counts as not proved")
    parser.add_argument("--name", required=True)
    parser.add_argument("--expect", choices=["equivalent", "different"], default="equivalent")
    parser.add_argument("--beyond", help="report of the unchanged netlist, for --expect different")
    parser.add_argument("--pending", help="open items of the project")
    parser.add_argument("--row", help="the row of --pending that keeps a missing proof open")
    args = parser.parse_args()

    if args.report:
        try:
            report = load(args.report)
        except (OSError, ValueError) as error:
            sys.exit(f"{args.name}: no report ({error})")
        verdict = report.get("verdict", "none")
        print(f"{args.name}: {verdict} (exit {report.get('exit_code')}) in {report['resources']['wall_s']:.0f} s")
        print(f"{args.name}: {report.get('why') or 'no difference'}")
        for assumption in report.get("assumes", []):
            print(f"{args.name}: assumes {assumption}")
    else:
        verdict = "none"
        print(f"{args.name}: not proved in every step")

    # a pass needs the tool's own word, and only a listed row keeps a miss open
    listed = None
    if args.pending and args.row:
        with open(args.pending) as handle:
            rows = [line.split(None, 1) for line in handle if line.strip() and not line.startswith("#")]
        for row in rows:
            if row[0] == args.row:
                listed = row[1].strip() if len(row) > 1 else ""
    if args.expect == "equivalent":
        if verdict == "EQUIVALENT":
            sys.exit(0)
        if listed is not None:
            print(f"{args.name}: OPEN, not proved, listed as {args.row}: {listed}")
            sys.exit(0)
        sys.exit(1)

    # The changed netlist must differ at more points than the unchanged one, so that the
    # change is seen even while the unchanged netlist has faults of its own. A listed row
    # keeps an undecided check of the check open, and must go once the change is found.
    if verdict != "NOT-EQUIVALENT":
        if listed is not None:
            print(f"{args.name}: OPEN, the changed netlist was not found different, listed as {args.row}: {listed}")
            sys.exit(0)
        sys.exit(f"{args.name}: the changed netlist was not found different")
    if listed is not None:
        sys.exit(f"{args.name}: found different, so the row {args.row} must go")
    unchanged = load(args.beyond) if args.beyond else {"verdict": "EQUIVALENT"}
    baseline = differing(unchanged)
    count = differing(report)
    print(f"{args.name}: {count} points differ, against {baseline} in the unchanged netlist")

    # A short budget can end the search for further points after the first difference, so
    # against a proved netlist the verdict alone counts.
    if unchanged.get("verdict") == "EQUIVALENT":
        sys.exit(0)
    sys.exit(0 if count > baseline else 1)


if __name__ == "__main__":
    main()
