#!/usr/bin/env python3
"""Writes a module with the ports of a module of a source file and every output tied low."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = Path(arguments.source).read_text()
    header = re.search(rf"^\s*module\s+{re.escape(arguments.module)}\s*(#\s*\(.*?\)\s*)?\((.*?)\);", text, re.M | re.S)
    if not header:
        print(f"FAIL idle module: no module {arguments.module} in {arguments.source}")
        return 1
    if header.group(1):
        print(f"FAIL idle module: {arguments.module} has parameters")
        return 1
    ports = [line.strip().rstrip(",") for line in header.group(2).splitlines() if line.strip()]
    outputs = []
    for port in ports:
        match = re.fullmatch(r"(input|output)\s+logic\s+(\[[^\]]+\]\s+)?(\w+)", port)
        if not match:
            print(f"FAIL idle module: port line '{port}' of {arguments.module} not understood")
            return 1
        if match.group(1) == "output":
            outputs.append(match.group(3))
    if not outputs:
        print(f"FAIL idle module: {arguments.module} has no outputs")
        return 1

    lines = [f"module {arguments.module} ("]
    lines += [f"    {port}," for port in ports[:-1]] + [f"    {ports[-1]}", ");", ""]
    lines += [f"    assign {name} = '0;" for name in outputs]
    lines += ["", "endmodule", ""]
    Path(arguments.out).write_text("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
