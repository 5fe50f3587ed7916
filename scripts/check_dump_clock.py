"""The clk period of a power dump against the period of the constraints that its power report was taken with."""

import argparse
import re
import sys

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def dump_period(path, scope, clock, edges=4):
    """The mean time between the first rising edges of the clock in the scope, in ns."""
    code = None
    unit = None
    stack = []
    rises = []
    time = 0
    value = None
    with open(path, errors="replace") as dump:
        for line in dump:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                text = " ".join(words[1:-1]) if words[-1] == "$end" else " ".join(words[1:]) + next(dump)
                found = re.match(r"\s*(\d+)\s*(\w+)", text)
                unit = int(found[1]) * UNITS[found[2]]
            elif words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var" and "/".join(stack) == scope and words[4] == clock:
                code = words[3]
            elif words[0] == "$enddefinitions":
                break
        if code is None or unit is None:
            raise ValueError(f"{path} declares no {scope}/{clock} or no time scale")
        for line in dump:
            if line.startswith("#"):
                time = int(line[1:])
            elif line.rstrip("\n") in (f"1{code}", f"0{code}"):
                if line[0] == "1" and value == "0":
                    rises.append(time)
                    if len(rises) == edges:
                        break
                value = line[0]
    if len(rises) < 2:
        raise ValueError(f"{path} holds fewer than two rising edges of {scope}/{clock}")
    return (rises[-1] - rises[0]) / (len(rises) - 1) * unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="the design's scope, for example bist_tb/dut")
    parser.add_argument("--report", required=True, help="the power report, with its line 'clock clk period N ns'")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--tolerance", type=float, default=0.01, help="share of the period")
    args = parser.parse_args()

    try:
        period = dump_period(args.vcd, args.scope, args.clock)
        text = open(args.report).read()
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL activity: {error}")
        return 1
    found = re.search(rf"^clock {re.escape(args.clock)} period (\S+) ns$", text, re.M)
    if not found:
        print(f"FAIL activity: {args.report} gives no period of {args.clock}")
        return 1
    constrained = float(found[1])
    if abs(period - constrained) > args.tolerance * constrained:
        print(f"FAIL activity: the dump's {args.clock} period is {period:.3f} ns, the constraints' {constrained:.3f} ns")
        return 1
    print(f"activity: {args.clock} period {period:.3f} ns in the dump and the constraints")
    return 0


if __name__ == "__main__":
    sys.exit(main())
