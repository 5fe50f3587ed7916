#!/usr/bin/env python3
"""Runs the comparison bench of the current RTL against a renamed release, one simulation a seed."""

import argparse
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from gate_sim import simulate

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "ceq_compare_tb.sv"
TOP = "ceq_compare_tb"
RESULT = re.compile(r"^compare seed (\d+): (\d+) cycles compared .*?, (\d+) mismatches.*: (PASS|FAIL)$", re.M)
DETAIL = re.compile(r"^(MISMATCH .*|compare seed \d+: no .*)$", re.M)


def run(arguments, files, seed):
    folder = Path(arguments.out) / f"seed_{seed}"
    plusargs = [f"+seed={seed}", f"+cycles={arguments.cycles}", f"+period_ns={arguments.period}"]
    status, output, seconds = simulate(arguments.simulator, files, TOP, seed, plusargs, folder, arguments.timeout)
    log = folder / "simulation.log"
    details = DETAIL.findall(output)
    results = [match for match in RESULT.finditer(output) if int(match.group(1)) == seed]
    if status is None:
        return False, [f"FAIL rtl compare: seed {seed} gave no result within {arguments.timeout:.0f} s, see {log}"]
    if len(results) != 1:
        return False, [f"FAIL rtl compare: seed {seed} ended with status {status} and no result line, see {log}"]
    result = results[0]
    lines = [result.group(0), *details]
    if result.group(4) != "PASS" or status != 0:
        lines.append(f"FAIL rtl compare: seed {seed}, status {status}, {result.group(3)} mismatches, see {log}")
        return False, lines
    lines.append(f"seed {seed}: {seconds:.1f} s")
    return True, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", nargs="+", required=True, help="the current RTL files")
    parser.add_argument("--reference", required=True, help="list of the renamed release's files")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {seed}")
    parser.add_argument("--seeds", nargs="+", type=int, required=True)
    parser.add_argument("--cycles", type=int, required=True)
    parser.add_argument("--period", type=float, default=7.5)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=900.0)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        reference = [line.strip() for line in Path(arguments.reference).read_text().splitlines() if line.strip()]
    except OSError as error:
        print(f"FAIL rtl compare: {error}")
        return 1
    files = [*arguments.models, *arguments.design, *reference, BENCH]
    missing = [str(path) for path in files if not Path(path).is_file()]
    if missing or not reference:
        print(f"FAIL rtl compare: missing source {missing[0] if missing else arguments.reference}")
        return 1

    started = time.monotonic()
    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        outcomes = list(pool.map(lambda seed: run(arguments, files, seed), arguments.seeds))
    failed = [seed for seed, (passed, _) in zip(arguments.seeds, outcomes) if not passed]
    for _, lines in outcomes:
        print("\n".join(lines))
    seconds = time.monotonic() - started
    if failed:
        print(f"FAIL rtl compare: seeds {' '.join(map(str, failed))} of {len(arguments.seeds)} ({seconds:.0f} s)")
        return 1
    print(f"PASS rtl compare: {len(arguments.seeds)} seeds of {arguments.cycles} cycles at {arguments.period} ns, "
          f"every output port equal at every falling edge of clk and ring_clk, every event seen ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
