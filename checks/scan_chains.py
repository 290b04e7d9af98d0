#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

CHAINS = 16
MAX_LENGTH = 4096


def read_chains(path):
    headers = {}
    flops = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "chain":
            if len(fields) != 6:
                sys.exit(f"{path}:{number}: bad header line")
            chain, length = int(fields[1]), int(fields[3])
            headers[chain] = (fields[2], length, fields[4], fields[5])
            flops.setdefault(chain, {})
        else:
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: bad flop line")
            chain, position = int(fields[0]), int(fields[1])
            if position in flops.setdefault(chain, {}):
                sys.exit(f"{path}:{number}: chain {chain} position {position} is listed twice")
            flops[chain][position] = fields[2].replace("\\", "")
    return headers, flops


def check_chains(path, headers, flops):
    if sorted(headers) != list(range(CHAINS)):
        sys.exit(f"{path}: chains listed are {sorted(headers)}, not 0 to {CHAINS - 1}")
    for chain, (_, length, _, _) in sorted(headers.items()):
        if not 0 < length <= MAX_LENGTH:
            sys.exit(f"{path}: chain {chain} has length {length}")
        if sorted(flops.get(chain, {})) != list(range(length)):
            sys.exit(f"{path}: chain {chain} lists {len(flops.get(chain, {}))} flops "
                     f"against a length of {length}")


def write_taps(arguments):
    headers, flops = read_chains(arguments.chains)
    check_chains(arguments.chains, headers, flops)
    lines = []
    for chain in range(CHAINS):
        for position in range(headers[chain][1]):
            lines.append(f"assign chain_state[{chain}][{position}] = "
                         f"dut.\\{flops[chain][position]} .Q;")
    Path(arguments.out).write_text("\n".join(lines) + "\n")


def scan_input(netlist, instance):
    # the instance's connection list runs up to the first ");" after its name
    start = netlist.find(f"\\{instance} ")
    if start < 0:
        sys.exit(f"instance {instance} is not in the netlist")
    end = netlist.find(");", start)
    match = re.search(r"\.SCD\(([^()]*)\)", netlist[start:end])
    if match is None:
        sys.exit(f"instance {instance} has no SCD connection")
    return start + match.start(1), start + match.end(1)


def write_broken(arguments):
    headers, flops = read_chains(arguments.chains)
    check_chains(arguments.chains, headers, flops)
    chain, first, second = arguments.chain, arguments.first, arguments.second

    # netlist with the scan inputs of two flops of one chain exchanged
    netlist = Path(arguments.netlist).read_text()
    spans = sorted([scan_input(netlist, flops[chain][first]), scan_input(netlist, flops[chain][second])])
    nets = [netlist[a:b] for a, b in spans]
    netlist = (netlist[:spans[0][0]] + nets[1] + netlist[spans[0][1]:spans[1][0]] + nets[0]
               + netlist[spans[1][1]:])
    Path(arguments.out_dir, "swapped.v").write_text(netlist)

    # chain file whose length for the chain is one longer than the netlist's
    text = Path(arguments.chains).read_text()
    header = re.compile(rf"^chain {chain} (\S+) (\d+) ", re.M)
    longer = header.sub(lambda m: f"chain {chain} {m.group(1)} {int(m.group(2)) + 1} ", text, count=1)
    # the extra position names the last flop again, so that the taps still elaborate
    longer += f"{chain} {headers[chain][1]} {flops[chain][headers[chain][1] - 1]}\n"
    Path(arguments.out_dir, "longer.txt").write_text(longer)

    # chain file that lists the same two flops in each other's place
    rows = []
    for line in text.splitlines():
        fields = line.split()
        if len(fields) == 3 and int(fields[0]) == chain and int(fields[1]) in (first, second):
            other = second if int(fields[1]) == first else first
            line = f"{chain} {fields[1]} {flops[chain][other]}"
        rows.append(line)
    Path(arguments.out_dir, "misordered.txt").write_text("\n".join(rows) + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    taps = commands.add_parser("taps", help="name each chain's flops in order for the bench")
    taps.add_argument("--chains", required=True)
    taps.add_argument("--out", required=True)
    taps.set_defaults(run=write_taps)

    broken = commands.add_parser("break", help="write broken copies for the failing run")
    broken.add_argument("--netlist", required=True)
    broken.add_argument("--chains", required=True)
    broken.add_argument("--chain", type=int, default=3)
    broken.add_argument("--first", type=int, default=500)
    broken.add_argument("--second", type=int, default=501)
    broken.add_argument("--out-dir", required=True)
    broken.set_defaults(run=write_broken)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
