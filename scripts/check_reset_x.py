#!/usr/bin/env python3
"""Runs both resets at their minimum length on the final netlist from an unknown state and expects known outputs."""

import argparse
import re
import sys
from pathlib import Path

from gate_sim import Netlist, simulate

BENCH = Path(__file__).with_name("reset_x_tb.sv")
KNOWN = re.compile(r"(\w+) known in all (\d+) samples after reset")
UNKNOWN = re.compile(r"(\w+) unknown in (\d+) of (\d+) samples after reset, first at ([\d.]+ ns)")
OUTPUTS = 6


def fail(message):
    print(f"FAIL reset x: {message}")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {seed}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=120.0)
    parser.add_argument("--drop-reset", metavar="PORT",
                        help="tie off the reset of the register behind this output in a copy of the netlist")
    arguments = parser.parse_args()

    netlist_path = Path(arguments.netlist)
    if not netlist_path.is_file():
        return fail(f"no netlist {netlist_path}")

    # output register without its reset
    if arguments.drop_reset:
        try:
            netlist = Netlist(netlist_path)
        except (OSError, ValueError) as error:
            return fail(str(error))
        register = netlist.source(arguments.drop_reset)
        if register is None or "RESET_B" not in netlist.instances[register]["pins"]:
            return fail(f"no register with a reset drives {arguments.drop_reset}")
        netlist_path = Path(arguments.out) / "reset_dropped.v"
        netlist_path.parent.mkdir(parents=True, exist_ok=True)
        netlist.reconnect(register, "RESET_B", "1'b1", netlist_path)
        print(f"reset of {register} tied high")

    # reset and run
    status, output, seconds = simulate(arguments.simulator, [*arguments.models, netlist_path, BENCH],
                                       "reset_x_tb", arguments.seed, [], arguments.out, arguments.timeout)
    if status is None:
        return fail(f"no result within {arguments.timeout:.0f} s")
    known = KNOWN.findall(output)
    unknown = UNKNOWN.findall(output)
    if "reset check done" not in output or len(known) + len(unknown) != OUTPUTS:
        return fail(f"the simulation stopped with status {status}, see {Path(arguments.out) / 'simulation.log'}")
    for name, count, samples, first in unknown:
        print(f"{name} unknown in {count} of {samples} samples, first at {first}")
    if unknown:
        return fail(f"{', '.join(name for name, *_ in unknown)} unknown after reset ({seconds:.1f} s)")
    if status:
        return fail(f"the simulator ended with status {status}, see {Path(arguments.out) / 'simulation.log'}")
    samples = sum(int(count) for _, count in known)
    print(f"PASS reset x: {len(known)} outputs known in all {samples} samples after reset ({seconds:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
