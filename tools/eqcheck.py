#!/usr/bin/env python3
# eqcheck refuses paths through symbolic links and inputs in its working folder,
# so the job runs in the real folder of --work with every input copied one folder below it.

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

TEMPLATE = Path(__file__).with_name("eqcheck.yaml")

# kinds of reference findings under which an x of the RTL may take any value
X_KINDS = {"x", "undriven", "full_case", "parallel_case"}


def strip_ports(text, ports):
    """Turn the named outputs of the top into plain wires."""
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"eqcheck: no output {port} declared in the netlist")
        header = re.compile(r"(module\s+\S+\s*\()([^;]*?)(\)\s*;)", re.S)
        match = header.search(text)
        names = [name.strip() for name in match.group(2).split(",")]
        if port not in names:
            sys.exit(f"eqcheck: {port} is not in the port list of the netlist")
        names.remove(port)
        text = text[:match.start(2)] + ", ".join(names) + text[match.end(2):]
    return text


def read_findings(path):
    kinds = {}
    for line in path.read_text().splitlines():
        kind, _, place = line.partition(" ")
        kinds.setdefault(kind, []).append(place)
    return kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True, type=Path)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--stages", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[])
    parser.add_argument("--reset", action="append", default=[])
    parser.add_argument("--reset-cycles", type=int, default=4)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--ignore-cell", action="append", default=[])
    parser.add_argument("--budget", type=int, default=1800)
    args = parser.parse_args()

    for path in [args.reference, args.netlist, args.stages, *map(Path, args.lib)]:
        if not path.exists():
            sys.exit(f"eqcheck: {path} is missing")

    work = Path(os.path.realpath(args.work))
    inputs = work / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)
    for name in ["report.json", "eqcheck.log"]:
        (work / name).unlink(missing_ok=True)

    # inputs one folder below the working folder
    shutil.copy(args.reference, inputs / "reference.v")
    shutil.copy(args.reference.with_name(args.reference.name + ".boxes"), inputs / "reference.v.boxes")
    netlist = strip_ports(args.netlist.read_text(), args.remove_port)
    (inputs / "netlist.v").write_text(netlist)
    shutil.copytree(args.stages, inputs / "stages")
    libraries = []
    for lib in args.lib:
        target = inputs / Path(lib).name
        shutil.copy(os.path.realpath(lib), target)
        libraries.append(f"in/{target.name}")

    # an x in the RTL has to be left free where the reference says the text holds one
    findings = read_findings(args.reference.with_name(args.reference.name.replace(".v", ".findings")))
    open_kinds = sorted(X_KINDS & findings.keys())
    for kind in open_kinds:
        for place in findings[kind]:
            print(f"eqcheck: reference finding {kind}: {place}")
    golden_x = "dont_care" if open_kinds else "free"

    quoted = lambda names: "[" + ", ".join(f"'{name}'" for name in names) + "]"
    mapping = lambda pairs: "{" + ", ".join(f"{name}: {value}" for name, value in (p.split("=") for p in pairs)) + "}"
    job = TEMPLATE.read_text().format(
        top=args.top,
        libraries=quoted(libraries),
        golden_x=golden_x,
        clocks=quoted(args.clock),
        holds=mapping(args.hold),
        resets=mapping(args.reset),
        reset_cycles=args.reset_cycles,
        ignored=quoted(args.ignore_cell),
        budget=args.budget,
    )
    (work / "job.yaml").write_text(job)

    command = ["eqcheck", "--config", "job.yaml"]
    print("eqcheck: running", " ".join(command), "in", work, flush=True)
    try:
        result = subprocess.run(command, cwd=work, timeout=args.budget + 300)
    except subprocess.TimeoutExpired:
        sys.exit("eqcheck: no answer within the budget")
    verdicts = {0: "equivalent", 1: "NOT equivalent", 2: "no answer", 3: "netlist refused",
                4: "job, library or reference refused", 5: "the checker could not run"}
    print(f"eqcheck: exit {result.returncode}, {verdicts.get(result.returncode, 'unknown end')}")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
