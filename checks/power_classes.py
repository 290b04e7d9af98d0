#!/usr/bin/env python3
"""Power by class, from sign-off's power table (power/instances.tsv of a power run).

Each row of the table is one instance: its name, its cell and its internal, switching,
leakage and total power in watts. Every instance is put in one class by its name and cell,
and the classes are summed in milliwatts. The SRAMs' own figure is what their Liberty
states; sign-off's power_mw adds the power that the limits assume for each macro, and the
table gives both so that its total can be read against power_mw.

A table with a missing column, a row with the wrong count of fields, a value that is not a
number, or a cell outside the standard cells and SRAMs, stops the script with status 1:
nothing is skipped.

Usage: power_classes.py TABLE [--limits LIMITS.toml] [--eco-log LOG] [--run NAME]
"""

import argparse
import collections
import re
import sys
import tomllib

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
CELL = re.compile(r"^(sky130_fd_sc_hd__([a-z0-9]+?)(?:_[0-9]+)?|(sky130_sram_[a-z0-9_]+))$")
FLOP = re.compile(r"^(s?e?df|sdfr|sdfs|dfr|dfs|dfb|sdfb)")
PHYSICAL = {"fill", "tapvpwrvgnd", "decap", "diode"}

# the order of the table; the sample-clock tree's total follows its five classes
CLASSES = (
    ("ring", "lane ring flops"),
    ("shadow", "lane shadow flops"),
    ("flops", "other flops"),
    ("combinational", "combinational"),
    ("sram", "SRAM macros (Liberty)"),
    ("stages", "drawn stages"),
    ("gates", "clock gates"),
    ("drivers", "group drivers"),
    ("delay", "clock delay cells"),
    ("builder", "tree builder's buffers on smp_clk"),
    ("reg_clk", "reg_clk tree"),
    ("physical", "taps, fill and diodes"),
)
SAMPLE_TREE = ("stages", "gates", "drivers", "delay", "builder")


class TableError(Exception):
    pass


def classify(name, cell):
    match = CELL.match(cell)
    if not match:
        raise TableError(f"cell {cell!r} of {name} is neither a standard cell nor an SRAM")
    if match.group(3):
        return "sram"
    base = match.group(2)
    if base in PHYSICAL:
        return "physical"
    if re.match(r"clock_(last_|parity_)?stage_[0-9]+$", name):
        return "stages"
    if "dlclkp" in base:
        return "reg_clk" if "reg_clk" in name else "gates"
    if name.startswith("clock_driver_"):
        return "drivers"
    if name.startswith(("clock_delay_buffer", "clock_port_delay")):
        return "delay"
    if name.startswith(("clkbuf_", "clkload")) and base.startswith("clk"):
        return "reg_clk" if "reg_clk" in name else "builder"
    if FLOP.match(base):
        if ".u_lane.ring_" in name:
            return "ring"
        if ".u_lane.shadow_" in name:
            return "shadow"
        return "flops"
    return "combinational"


def read_table(path):
    rows = []
    with open(path, encoding="utf-8") as table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise TableError(f"{path}: missing column(s) {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise TableError(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
            name, cell, *values = (fields[i] for i in index)
            try:
                internal, switching, leakage, total = (float(value) for value in values)
            except ValueError:
                raise TableError(f"{path}:{number}: a power value is not a number: {line.strip()!r}") from None
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise TableError(f"{path}:{number}: total {total} is not the sum of its parts")
            rows.append((name, cell, internal, switching, leakage, total))
    if not rows:
        raise TableError(f"{path}: no rows")
    return rows


def macro_assumed(rows, limits):
    if not limits:
        return 0.0, {}
    with open(limits, "rb") as handle:
        macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    counts = collections.Counter(cell for _, cell, *_ in rows if cell.startswith("sky130_sram_"))
    unknown = [cell for cell in counts if cell not in macro_mw]
    if unknown:
        raise TableError(f"{limits}: no assumed power for {', '.join(unknown)}")
    return sum(macro_mw[cell] * count for cell, count in counts.items()), counts


def read_shadow(path, rows):
    power = {name: total * 1e3 for name, _, _, _, _, total in rows}
    sums = {"gate": 0.0, "tree": 0.0, "register": 0.0, "count": 0}
    with open(path, encoding="utf-8") as listing:
        for number, line in enumerate(listing, start=1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or fields[0] not in ("gate", "tree", "register"):
                raise TableError(f"{path}:{number}: not a kind and a name: {line.strip()!r}")
            # the layout escapes brackets in names, the power table does not
            name = fields[1].replace("\\", "")
            if name not in power:
                raise TableError(f"{path}:{number}: {name} is not in the power table")
            sums[fields[0]] += power[name]
            sums["count"] += 1
    if sums["count"] == 0:
        raise TableError(f"{path}: no instances")
    return sums


def eco_counts(log):
    split = sized = 0
    with open(log, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            if "FLW-0973" in line and " split into " in line:
                split += 1
            elif "FLW-0978" in line and " sized up to " in line:
                sized += 1
    return split, sized


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table")
    parser.add_argument("--limits", help="limits with [power.macro_mw], to add the assumed macro power")
    parser.add_argument("--eco-log", help="the routed repair's log, for the leaves it split or sized up")
    parser.add_argument("--run", default="", help="the run's name, printed with the table")
    parser.add_argument("--shadow", help="kind and name of each shadow-clocked instance (checks/shadow_clocked.tcl), "
                        "for the estimate at the specification's block length")
    parser.add_argument("--record-duty", type=float, help="share of cycles the shadow clock runs in the window")
    parser.add_argument("--spec-duty", type=float, help="share of cycles it runs at the specification's block length")
    args = parser.parse_args()
    try:
        rows = read_table(args.table)
        sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        cells = collections.defaultdict(collections.Counter)
        for name, cell, internal, switching, leakage, total in rows:
            kind = classify(name, cell)
            entry = sums[kind]
            entry[0] += 1
            entry[1] += total * 1e3
            entry[2] += internal * 1e3
            entry[3] += switching * 1e3
            entry[4] += leakage * 1e3
            cells[kind][cell.replace("sky130_fd_sc_hd__", "")] += 1
        assumed, macros = macro_assumed(rows, args.limits)
        split = None
        if args.eco_log:
            split = eco_counts(args.eco_log)
        shadow = None
        if args.shadow:
            if args.record_duty is None or args.spec_duty is None or not 0 < args.spec_duty <= args.record_duty <= 1:
                raise TableError("--shadow needs --record-duty and --spec-duty with 0 < spec <= record <= 1")
            shadow = read_shadow(args.shadow, rows)
    except (OSError, TableError, tomllib.TOMLDecodeError) as error:
        print(f"power_classes: {error}", file=sys.stderr)
        return 1

    liberty = sum(entry[1] for entry in sums.values())
    print(f"Power by class{' (run ' + args.run + ')' if args.run else ''}, from {args.table}")
    print("written by checks/power_classes.py")
    print()
    rule = "=" * 36 + " " + "=" * 9 + " " + "=" * 8 + " " + "=" * 8 + " " + "=" * 9 + " " + "=" * 8
    print(rule)
    print(f"{'class':36} {'instances':>9} {'mW':>8} {'internal':>8} {'switching':>9} {'leakage':>8}")
    print(rule)
    for kind, label in CLASSES:
        count, total, internal, switching, leakage = sums.get(kind, [0, 0.0, 0.0, 0.0, 0.0])
        print(f"{label:36} {count:9d} {total:8.2f} {internal:8.2f} {switching:9.2f} {leakage:8.3f}")
    tree = [sum(sums.get(kind, [0, 0.0])[i] for kind in SAMPLE_TREE) for i in (0, 1)]
    print(f"{'smp_clk tree (five classes above)':36} {tree[0]:9d} {tree[1]:8.2f}")
    print(f"{'Liberty total':36} {len(rows):9d} {liberty:8.2f}")
    if args.limits:
        detail = ", ".join(f"{count} {cell}" for cell, count in sorted(macros.items()))
        print(f"{'macro power assumed by the limits':36} {'':9} {assumed:8.2f}")
        print(f"{'total with the assumed macro power':36} {'':9} {liberty + assumed:8.2f}")
    print(rule)
    print()
    if args.limits:
        print(f"assumed macro power: {detail}")
    for kind in ("gates", "drivers", "delay", "builder", "stages"):
        listing = ", ".join(f"{count} {cell}" for cell, count in sorted(cells[kind].items()))
        print(f"{dict(CLASSES)[kind]}: {sum(cells[kind].values())} ({listing or 'none'})")
    if split is not None:
        print(f"routed repair: {split[0]} leaves split, {split[1]} leaf drivers sized up instead")
    if shadow is not None:
        total = liberty + assumed
        scale = 1 - args.spec_duty / args.record_duty
        saved = (shadow["tree"] + shadow["register"]) * scale
        print()
        print("Estimate at the specification's block length (method: the shadow gates' clock trees and the")
        print("registers they clock scale with the share of cycles the shadow clock runs; the gate copies,")
        print("whose clock pins run every cycle, and every other instance stay as in the window)")
        print(f"shadow gate copies {shadow['gate']:.2f} mW, their trees {shadow['tree']:.2f} mW, "
              f"their registers {shadow['register']:.2f} mW ({shadow['count']} instances)")
        print(f"shadow clock duty {args.record_duty:.4f} in the window, {args.spec_duty:.6f} at the block length")
        print(f"estimate: {total:.2f} - {saved:.2f} = {total - saved:.2f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
