#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys
import time

# expectation and ABC time limit in seconds
PROOFS = {
    'realign_load_valid': ('holds', 600),
    'fft_fill_valid_pins': ('fails', 600),
    'control_fill_start': ('open', 120),
    'control_fill_unmatched': ('fails', 600),
}

CORES = '0-3'
SYNTH_LIMIT = 900

STATS = re.compile(r'i/o =\s*(\d+)/\s*(\d+)\s+lat =\s*(\d+)\s+and =\s*(\d+)')
RESULTS = {
    'equivalent': re.compile(r'^Networks are equivalent\.\s+Time =\s*([\d.]+) sec', re.M),
    'counterexample': re.compile(r'^Networks are (?:NOT EQUIVALENT|not equivalent)\.', re.M),
    'undecided': re.compile(r'^Networks are UNDECIDED\.\s+Time =\s*([\d.]+) sec', re.M),
}
FRAME = re.compile(r'^Output \d+ of miter "\S+" was asserted in frame (\d+)\.', re.M)


def run(command, folder, log, limit):
    with open(folder / log, 'w') as output:
        try:
            return subprocess.run(['taskset', '-c', CORES] + command, cwd=folder, stdout=output,
                                  stderr=subprocess.STDOUT, timeout=limit).returncode
        except subprocess.TimeoutExpired:
            return 'timeout'
        except OSError as error:
            output.write('%s\n' % error)
            return 'missing'


def prove(name, folder, script):
    expect, limit = PROOFS[name]
    aiger = folder / 'miter.aig'
    if aiger.exists():
        aiger.unlink()

    status = run(['yosys', '-q', '-l', 'yosys.log', '-s', str(script)], folder, 'yosys.out', SYNTH_LIMIT)
    if status == 'timeout':
        return 'FAIL', 'synthesis of the miter timed out after %d s' % SYNTH_LIMIT
    if status != 0 or not aiger.exists():
        return 'FAIL', 'synthesis of the miter failed (%s), see %s' % (status, folder / 'yosys.out')

    # dprove may overrun its limit while it reduces the miter, so the hard limit is wider
    command = 'read_aiger miter.aig; print_stats; dprove -v -T %d' % limit
    status = run(['yosys-abc', '-c', command], folder, 'abc.log', 2 * limit + 300)
    if status == 'timeout':
        return 'FAIL', 'ABC timed out after %d s' % (2 * limit + 300)
    if status == 'missing':
        return 'FAIL', 'ABC did not start, see %s' % (folder / 'abc.log')
    text = (folder / 'abc.log').read_text(errors='replace')
    stats = STATS.search(text)
    found = {kind: pattern.search(text) for kind, pattern in RESULTS.items()}
    kinds = [kind for kind, match in found.items() if match]
    if status != 0 or not stats or stats.group(2) != '1' or len(kinds) != 1:
        return 'FAIL', 'ABC log not understood (exit %s), see %s' % (status, folder / 'abc.log')

    size = 'i/o %s/%s, latches %s, and %s' % stats.groups()
    kind = kinds[0]
    if kind == 'counterexample':
        frame = FRAME.search(text)
        if not frame:
            return 'FAIL', 'counterexample without its frame, see %s' % (folder / 'abc.log')
        result = 'counterexample in frame %s' % frame.group(1)
    elif kind == 'equivalent':
        result = 'equivalent after %s s' % found[kind].group(1)
    else:
        result = 'undecided after %s s' % found[kind].group(1)

    if expect == 'holds':
        verdict = 'PASS' if kind == 'equivalent' else 'FAIL'
        return verdict, '%s, must be equivalent (%s)' % (result, size)
    if expect == 'fails':
        verdict = 'PASS' if kind == 'counterexample' else 'FAIL'
        return verdict, '%s, must fail (%s)' % (result, size)
    verdict = {'equivalent': 'PROVED', 'undecided': 'UNDECIDED', 'counterexample': 'FAIL'}[kind]
    return verdict, '%s, open survivor, limit %d s (%s)' % (result, limit, size)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('proof', choices=sorted(PROOFS))
    parser.add_argument('folder', type=pathlib.Path)
    args = parser.parse_args()
    script = pathlib.Path(__file__).resolve().parent / 'miter.ys'

    start = time.monotonic()
    verdict, detail = prove(args.proof, args.folder, script)
    print('%-10s %-24s %s, %d s' % (verdict, args.proof, detail, time.monotonic() - start), flush=True)
    return 1 if verdict == 'FAIL' else 0


if __name__ == '__main__':
    sys.exit(main())
