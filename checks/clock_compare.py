#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path

HEADER = ["pin", "clock", "arrival_ns", "slew_ns"]


def read_sinks(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        sys.exit(f"FAIL: {path} does not start with the header {' '.join(HEADER)}")
    sinks = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4:
            sys.exit(f"FAIL: {path}:{number}: unreadable line")
        pin, clock, arrival, slew = fields
        if pin in sinks:
            sys.exit(f"FAIL: {path}:{number}: {pin} is listed twice")
        sinks[pin] = (clock, arrival, slew)
    if not sinks:
        sys.exit(f"FAIL: {path} lists no clock sink")
    return sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    arguments = parser.parse_args()

    base = read_sinks(arguments.base)
    revision = read_sinks(arguments.revision)
    failures = []
    for pin in sorted(set(base) ^ set(revision)):
        failures.append(f"{pin} is a clock sink of {'the base' if pin in base else 'the revision'} only")

    worst = {"arrival": (0.0, ""), "slew": (0.0, "")}
    for pin in sorted(set(base) & set(revision)):
        if base[pin][0] != revision[pin][0]:
            failures.append(f"{pin} is clocked by {revision[pin][0] or 'nothing'}, in the base by {base[pin][0] or 'nothing'}")
            continue
        for index, figure in ((1, "arrival"), (2, "slew")):
            before, after = base[pin][index], revision[pin][index]
            if "none" in (before, after):
                if before != after:
                    failures.append(f"{pin} has {figure} {after}, in the base {before}")
                continue
            difference = (float(after) - float(before)) * 1000.0
            if abs(difference) > abs(worst[figure][0]):
                worst[figure] = (difference, pin)
            if abs(difference) > arguments.tolerance_ps:
                failures.append(f"{pin} {figure} {float(after):.4f} ns, in the base {float(before):.4f} ns "
                                f"({difference:+.1f} ps)")

    print(f"clock comparison: {len(base.keys() & revision.keys())} sinks in both")
    for figure, (difference, pin) in worst.items():
        print(f"  largest {figure} difference {difference:+.1f} ps{' at ' + pin if pin else ''}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"clock comparison: {len(failures)} failures against {arguments.tolerance_ps:g} ps")
        sys.exit(1)
    print(f"clock comparison: passed within {arguments.tolerance_ps:g} ps")


if __name__ == "__main__":
    main()
