#!/usr/bin/env python3
"""Runs the bench's capture edges on the RTL with the observe comparisons bound in, and expects every bank equal."""

import argparse
import json
import re
import sys
from pathlib import Path

from gate_sim import simulate

ROOT = Path(__file__).resolve().parent.parent
BIND = Path(__file__).with_name("observe_bind.sv")
RUN = "+test=converge"
BANKS = 16
COMPARED = re.compile(r"^observe: (\d+) banks compared over frames (\d+) to (\d+)", re.M)
CONSTANT = re.compile(r"^observe: \S*?\.dut\.(\S+)\.u_observe_check groups (\d+) kept one value", re.M)
ERROR = re.compile(r"^BENCH ERROR at [\d.]+ ns: (.+)$", re.M)
INSTANCE = re.compile(r"g_lane\[\d\]\.u_lane\.u_\w+")


def fail(message):
    print(f"FAIL observe: {message}")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {seed}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=300.0)
    parser.add_argument("--stuck-bank", metavar="WRAPPER",
                        help="hold the observe bank of one memory wrapper at 0, for example g_lane[1].u_lane.u_tracked")
    arguments = parser.parse_args()

    # the RTL and the bench as the design description gives them
    try:
        design = json.loads((ROOT / "design.json").read_text())
        rtl = [ROOT / name for name in design["files"]]
        bench = [ROOT / name for name in design["bench"]["files"]]
        top = design["bench"]["top"]
        period = design["clocks"][0]["period_ns"]
    except (OSError, ValueError, KeyError, IndexError) as error:
        return fail(f"design.json cannot be read: {error}")
    missing = [str(path) for path in rtl + bench if not path.is_file()]
    if missing:
        return fail(f"missing source {missing[0]}")

    plusargs = [RUN, f"+period_ns={period}", "+define+FUNCTIONAL"]
    if arguments.stuck_bank:
        if not INSTANCE.fullmatch(arguments.stuck_bank):
            return fail(f"{arguments.stuck_bank} is not a memory wrapper of a lane")
        plusargs.append(f"+define+STUCK_BANK={top}.dut.{arguments.stuck_bank}.observe")
        print(f"observe bank of {arguments.stuck_bank} held at 0")

    # The bench opens its data files by paths from the project's root, and the simulator runs in the output folder.
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in design["bench"].get("data", []):
        link = out / name
        link.parent.mkdir(parents=True, exist_ok=True)
        link.unlink(missing_ok=True)
        link.symlink_to(ROOT / name)
    status, output, seconds = simulate(arguments.simulator, [*arguments.models, *rtl, *bench, BIND], top,
                                       arguments.seed, plusargs, out, arguments.timeout)
    log = out / "simulation.log"
    for name, groups in CONSTANT.findall(output):
        print(f"{name}: groups {groups} kept one value")
    if status is None:
        return fail(f"no result within {arguments.timeout:.0f} s")
    errors = ERROR.findall(output)
    if errors:
        return fail(f"{errors[0].removeprefix('observe: ')} (first of {len(errors)} errors shown, see {log})")
    compared = COMPARED.search(output)
    if not compared:
        return fail(f"no observe bank compared, see {log}")
    if int(compared.group(1)) != BANKS:
        return fail(f"{compared.group(1)} banks compared, {BANKS} expected")
    if status or "BENCH PASS" not in output.splitlines():
        return fail(f"the run ended with status {status} and no BENCH PASS, see {log}")
    print(f"PASS observe: {BANKS} banks equal to the groups of their macro pins at every capture edge of frames "
          f"{compared.group(2)} to {compared.group(3)}, and held with test_mode low ({seconds:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
