#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

# bench signal, its bits, the register that drives them; a register keeps
# its name in the netlist as the flop's instance name with a cell suffix
GROUP = "u_lane_array.g_group[{}]."
PROBES = [
    ("port_count", 0, "u_track_port.sample_count", 32),
    ("port_data", 0, "u_track_port.sample_data", 16),
    ("control_phase", 0, "u_control.phase", 3),
    ("wiped", 0, "u_wipeoff.wipe_i", 16),
    ("wiped", 16, "u_wipeoff.wipe_q", 16),
    ("root", 0, "u_lane_array.sample_root_a_i", 8),
    ("root", 8, "u_lane_array.sample_root_a_q", 8),
    ("root", 16, "u_lane_array.sample_root_b_i", 8),
    ("root", 24, "u_lane_array.sample_root_b_q", 8),
]


def group_probes(watched, group):
    prefix = GROUP.format(group)
    return [
        (f"group_a_i[{watched}]", 0, prefix + "sample_group_a_i", 8),
        (f"group_a_q[{watched}]", 0, prefix + "sample_group_a_q", 8),
        (f"group_b_i[{watched}]", 0, prefix + "sample_group_b_i", 8),
        (f"group_b_q[{watched}]", 0, prefix + "sample_group_b_q", 8),
        ("group_enable", watched, prefix + "pair_enable", 0),
        ("group_b", watched, prefix + "pair_b", 0),
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--last-group", type=int, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    flops = {}
    for name in re.findall(r"^\s*sky130_fd_sc_hd__\S*df\S*\s+\\(\S+)\s", Path(arguments.netlist).read_text(), re.M):
        flops[name.rsplit("$", 1)[0]] = name

    lines = []
    missing = []
    for signal, offset, register, width in PROBES + group_probes(0, 0) + group_probes(1, arguments.last_group):
        bits = [(f"[{offset}]", register)] if width == 0 else \
            [(f"[{offset + bit}]", f"{register}[{bit}]") for bit in range(width)]
        for index, name in bits:
            if name not in flops:
                missing.append(name)
                continue
            lines.append(f"assign {signal}{index} = dut.\\{flops[name]} .Q;")
    if missing:
        sys.exit(f"no flop in {arguments.netlist} for {len(missing)} watched bits, among them {' '.join(missing[:4])}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
