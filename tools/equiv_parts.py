#!/usr/bin/env python3
"""Part by part proof of the synthesis netlist."""

import argparse
import os
import subprocess
import sys
import time

import yaml

TOOLS = os.path.dirname(os.path.abspath(__file__))


def load_parts(path):
    with open(path) as handle:
        return yaml.safe_load(handle)


def flow_list(items):
    return "[" + ", ".join(str(item) for item in items) + "]"


def flow_map(items):
    return "{" + ", ".join(f"{key}: {value}" for key, value in items.items()) + "}"


def run_logged(command, log, cwd=None):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd).returncode


def write_reference(name, part, args, folder):
    command = ["gatesyn", "ref", "--top", part["module"]]
    if part.get("lanes") and args.lanes:
        command += ["-G", f"{part['lanes']}={args.lanes}"]
    for box in part.get("boxes", []):
        command += ["--blackbox", box]
    for library in args.lib:
        command += ["--lib", library]
    command += ["--threads", str(args.threads), "-o", f"{folder}/ref.v", "--findings", f"{folder}/ref.findings"]
    if run_logged(command + args.sources, f"{folder}/ref.log") != 0:
        sys.exit(f"equiv: no reference of {name}, see {folder}/ref.log")


def write_netlists(name, part, args, folder):
    script = [sys.executable, f"{TOOLS}/equiv_netlist.py", args.netlist]
    module = ["--module", part["module"]]
    if run_logged(script + [f"{folder}/netlist.v"] + module, f"{folder}/netlist.log") != 0:
        sys.exit(f"equiv: no netlist of {name}, see {folder}/netlist.log")

    # change one gate of the part, or swap two nets where no gate change shows
    change = ["--swap", *part["swap"]] if part.get("swap") else ["--mutate", "--prefix", ""]
    if run_logged(script + [f"{folder}/changed.v"] + module + change, f"{folder}/changed.log") != 0:
        sys.exit(f"equiv: no changed netlist of {name}, see {folder}/changed.log")


def write_job(part, args, folder, candidate, results):
    with open(args.template) as handle:
        text = handle.read()
    for key, value in {
        "@PART@": folder,
        "@CANDIDATE@": f"{folder}/{candidate}",
        "@MODULE@": part["module"],
        "@CLOCKS@": flow_list(part["clocks"]),
        "@HELD@": flow_map(part.get("held", {})),
        "@BUDGET@": str(args.budget),
        "@RESULTS@": f"{folder}/{results}",
    }.items():
        text = text.replace(key, value)
    for key, value in part.get("job", {}).items():
        text += f"{key}: {value}\n"
    text += f"liberty_files: {flow_list(args.lib)}\nthreads: {args.threads}\n"
    os.makedirs(f"{folder}/{results}", exist_ok=True)
    job = f"{folder}/{results}.yaml"
    with open(job, "w") as handle:
        handle.write(text)
    return job


def run_job(name, job, log):
    start = time.monotonic()
    code = run_logged(["eqcheck", "--config", job], log)
    print(f"equiv: {name} ended with exit {code} after {time.monotonic() - start:.0f} s", flush=True)
    return code


def run(args):
    parts = load_parts(args.parts)
    names = args.only or list(parts)

    # eqcheck refuses inputs in its own folder and paths through links, so it runs in the real
    # build folder and reads every part from a folder below it.
    os.chdir(os.path.realpath(args.dir))
    for name in names:
        folder = f"parts/{name}"
        os.makedirs(folder, exist_ok=True)
        print(f"equiv: part {name}, module {parts[name]['module']}", flush=True)
        write_reference(name, parts[name], args, folder)
        write_netlists(name, parts[name], args, folder)

    for name in names:
        folder = f"parts/{name}"
        proof = write_job(parts[name], args, folder, "netlist.v", "proof")
        changed = write_job(parts[name], args, folder, "changed.v", "changed")
        if run_job(f"{name} proof", proof, f"{folder}/proof/run.log") == 0:
            run_job(f"{name} changed copy", changed, f"{folder}/changed/run.log")
        else:
            print(f"equiv: {name} changed copy left out, because the part itself is not proved", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("parts", help="table of the parts")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("names", help="print the names of the parts")
    keep = commands.add_parser("modules", help="print the modules that synthesis keeps for the parts")
    keep.add_argument("--top", required=True)
    proof = commands.add_parser("run", help="write references, netlists and jobs, and run them")
    proof.add_argument("--dir", required=True, help="build folder of the proof")
    proof.add_argument("--netlist", required=True, help="hierarchical netlist")
    proof.add_argument("--template", default=f"{TOOLS}/equiv_part.yaml")
    proof.add_argument("--lib", action="append", default=[])
    proof.add_argument("--lanes", help="lane count of the build")
    proof.add_argument("--threads", type=int, default=4)
    proof.add_argument("--budget", type=int, default=90, help="wall seconds of each job")
    proof.add_argument("--only", action="append", help="run this part alone")
    proof.add_argument("sources", nargs="+")
    args = parser.parse_args()

    parts = load_parts(args.parts)
    if args.command == "names":
        print(" ".join(parts))
    elif args.command == "modules":
        print(" ".join(part["module"] for part in parts.values() if part["module"] != args.top))
    else:
        args.netlist = os.path.abspath(args.netlist)
        run(args)


if __name__ == "__main__":
    main()
