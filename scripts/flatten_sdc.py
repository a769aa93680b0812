#!/usr/bin/env python3
"""Flat SDC of one mode."""

import argparse
import pathlib
import re
import sys

SOURCE = re.compile(r"^\s*source\s+(.+?)\s*$")
JOINED = re.compile(r"^\[file join \$here (\S+)\]$")
HERE = re.compile(r"^\s*set here \[file dirname \[info script\]\]\s*$")


def logical_lines(path):
    # join backslash continuations so that a dropped command goes whole
    pending = ""
    for line in path.read_text().splitlines():
        if line.endswith("\\"):
            pending += line + "\n"
            continue
        yield pending + line
        pending = ""
    if pending:
        yield pending.rstrip("\n")


def resolve(argument, folder):
    joined = JOINED.match(argument)
    if joined:
        return folder / joined.group(1)
    if re.fullmatch(r"[\w./-]+", argument):
        return (folder / argument) if not argument.startswith("/") else pathlib.Path(argument)
    raise SystemExit(f"cannot follow 'source {argument}'")


def flatten(path, project, drop, out, seen, depth=0):
    if depth > 8:
        raise SystemExit(f"{path}: sources nest too deep")
    for line in logical_lines(path):
        if HERE.match(line):
            continue
        if drop and re.match(rf"^\s*({'|'.join(drop)})\b", line):
            out.append(f"# dropped: {line.splitlines()[0]}")
            continue

        source = SOURCE.match(line)
        if not source:
            out.append(line)
            continue
        target = resolve(source.group(1), path.parent)
        if not target.is_file():
            raise SystemExit(f"{path}: sourced file {target} does not exist")

        # inline the project's files, keep outside helpers as one source line
        if project in target.resolve().parents:
            out.append(f"# from {target.name}")
            flatten(target, project, drop, out, seen, depth + 1)
        elif target not in seen:
            seen.add(target)
            out.append(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", type=pathlib.Path, help="mode file")
    parser.add_argument("-o", "--output", type=pathlib.Path, required=True)
    parser.add_argument("--project", type=pathlib.Path, default=pathlib.Path(__file__).resolve().parents[1])
    parser.add_argument("--drop", action="append", default=[], help="command whose lines are left out")
    args = parser.parse_args()

    lines = []
    flatten(args.sdc.resolve(), args.project.resolve(), args.drop, lines, set())
    text = "\n".join(lines) + "\n"
    if "$here" in text:
        raise SystemExit(f"{args.sdc}: a path through $here is left after flattening")
    dropped = [line for line in lines if line.startswith("# dropped:")]
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"{args.output.name}: {len(lines)} lines from {args.sdc.name}, {len(dropped)} dropped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
