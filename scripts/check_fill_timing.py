#!/usr/bin/env python3
"""Worst setup and hold slack of every mode and corner must stay at its bound, or at zero where none is given, once
the metal fill is extracted."""

import argparse
import os
import re
import sys

STATES = ("without", "with")
SIDES = ("setup", "hold")

# one path a line in the timer's summary format: start (cell) end (cell) slack
PATH_LINE = re.compile(r"^(\S+) \(([^()]*)\)\s+(\S+) \(([^()]*)\)\s+(-?\d+\.\d+)$")
HEADER_LINE = re.compile(r"^Startpoint\s+Endpoint\s+Slack$")
RULE_LINE = re.compile(r"^-+$")


def read_report(path):
    """The worst path of a summary report as (slack, start, end), with the faults found in it."""
    if not os.path.isfile(path):
        return None, [f"no report {path}"]
    faults = []
    paths = []
    header = False
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if not line.strip() or (line.startswith("#") and not header):
                continue
            if HEADER_LINE.match(line):
                header = True
                continue
            if RULE_LINE.match(line) and header:
                continue
            match = PATH_LINE.match(line)
            if match and header:
                paths.append((float(match.group(5)), match.group(1), match.group(3)))
                continue
            faults.append(f"unparsed line {path}:{number}: {line[:100]}")
    if not header:
        faults.append(f"no path table in {path}")
    elif not paths:
        faults.append(f"no paths in {path}")
    return (min(paths) if paths else None), faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--setup-bound", nargs=2, action="append", default=[], metavar=("CORNER", "NS"))
    parser.add_argument("--hold-bound", nargs=2, action="append", default=[], metavar=("CORNER", "NS"))
    args = parser.parse_args()

    bounds = {}
    for side, given in (("setup", args.setup_bound), ("hold", args.hold_bound)):
        for corner, figure in given:
            try:
                bounds[(side, corner)] = float(figure)
            except ValueError:
                print(f"FAIL fill timing: {side} bound '{figure}' at {corner} is not a slack in ns")
                return 1
            if corner not in args.corners:
                print(f"FAIL fill timing: {side} bound at {corner}, a corner that is not timed")
                return 1

    faults = []
    rows = []
    for mode in args.modes:
        for corner in args.corners:
            for side in SIDES:
                worst = {}
                for state in STATES:
                    path = os.path.join(args.reports, f"{state}_{corner}_{mode}_{side}.rpt")
                    worst[state], found = read_report(path)
                    faults += found
                if None in worst.values():
                    continue
                rows.append((mode, corner, side, worst["without"], worst["with"]))

    print(f"{'mode':8} {'corner':6} {'check':5} {'without':>8} {'with':>8} {'delta':>8}  worst path with fill")
    for mode, corner, side, before, after in rows:
        print(f"{mode:8} {corner:6} {side:5} {before[0]:8.4f} {after[0]:8.4f} {after[0] - before[0]:+8.4f}  "
              f"{after[1]} to {after[2]}")

    for mode, corner, side, before, after in rows:
        bound = bounds.get((side, corner), 0.0)
        if after[0] < bound:
            faults.append(f"{mode} {corner} {side} {after[0]:.4f} ns with fill, under the bound of {bound:.4f} ns "
                          f"({before[0]:.4f} ns without), {after[1]} to {after[2]}")
    if faults:
        for fault in faults:
            print(f"FAIL fill timing: {fault}")
        return 1

    setup = min((row for row in rows if row[2] == "setup"), key=lambda row: row[4][0])
    hold = min((row for row in rows if row[2] == "hold"), key=lambda row: row[4][0])
    print(f"PASS fill timing: with fill, worst setup {setup[4][0]:.4f} ns ({setup[0]} {setup[1]}), "
          f"worst hold {hold[4][0]:.4f} ns ({hold[0]} {hold[1]})")
    for (side, corner), bound in sorted(bounds.items()):
        worst = min(row[4][0] for row in rows if row[2] == side and row[1] == corner)
        print(f"PASS fill timing: {side} at {corner} {worst:.4f} ns with fill, bound {bound:.4f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
