#!/usr/bin/env python3
"""Loads every chain through its scan-in port and reads each flip-flop of the scan description by instance name."""

import argparse
import hashlib
import random
import re
import sys
from pathlib import Path

from gate_sim import simulate
from scan_description import Failure, read_description, verilog_name

BENCH = Path(__file__).with_name("scan_order_tb.sv")
BUS_WIDTH = 8
GROUP = 256
FLOP_READING = re.compile(r"^shift (\d+) chain (\d+) from (\d+) (\S+)$", re.M)
PORT_READING = re.compile(r"^shift (\d+) scan_out (\S+)$", re.M)

# An m-sequence of degree 13 makes any two places less than 8,191 apart differ, in value or in polarity, in at
# least one of 14 consecutive readings, so 16 readings catch every pair of swapped flip-flops.
DEGREE = 13
PERIOD = 2 ** DEGREE - 1
SAMPLES = 16


def m_sequence(start, length):
    bits = list(start)
    while len(bits) < length:
        bits.append(bits[-13] ^ bits[-12] ^ bits[-10] ^ bits[-9])
    return bits


def probe_module(chains):
    lines = ["module scan_order_probe;", "    always @(scan_order_tb.sample) begin"]
    for index, chain in sorted(chains.items()):
        names = [name for name, _ in chain["flops"]]
        for start in range(0, len(names), GROUP):
            references = ",\n            ".join(f"scan_order_tb.dut.{verilog_name(name)}.Q"
                                                for name in names[start:start + GROUP])
            lines.append(f'        $display("shift %0d chain {index} from {start + 1} %b", scan_order_tb.shift, {{\n'
                         f"            {references}}});")
    lines += ["    end", "endmodule", "", "bind scan_order_tb scan_order_probe probe ();", ""]
    return "\n".join(lines)


def fail(message):
    print(f"FAIL scan order: {message}")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--description", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {seed}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=120.0)
    arguments = parser.parse_args()

    # description against the netlist
    try:
        description = read_description(arguments.description)
        digest = hashlib.sha256(Path(arguments.netlist).read_bytes()).hexdigest()
    except (OSError, Failure) as error:
        return fail(str(error))
    if description.get("netlist_sha256") != digest:
        return fail(f"{arguments.description} was not written from {arguments.netlist}")
    chains = description["chains"]
    if not chains:
        return fail(f"{arguments.description} lists no chains")
    for index, chain in sorted(chains.items()):
        if index >= BUS_WIDTH or (chain["scan_in"], chain["scan_out"]) != (f"scan_in[{index}]", f"scan_out[{index}]"):
            return fail(f"chain {index} runs from {chain['scan_in']} to {chain['scan_out']}, which the testbench "
                        "does not drive")

    # shift protocol
    shift_mode = description["modes"].get("shift", {})
    if set(shift_mode) != {"test_mode", "scan_en"}:
        return fail(f"the shift mode holds {sorted(shift_mode)}, the testbench drives test_mode and scan_en")
    periods = {description["clocks"][chain["clock"]]["shift"] for chain in chains.values()
               if chain["clock"] in description["clocks"]}
    if len(periods) != 1 or any(chain["clock"] not in description["clocks"] for chain in chains.values()):
        return fail(f"the chains' clocks have shift periods {sorted(periods)}, one period expected")
    period = periods.pop()

    # one m-sequence a chain, each from its own start
    longest = max(chain["length"] for chain in chains.values())
    shifts = longest + SAMPLES
    if longest >= PERIOD:
        return fail(f"a chain of {longest} flip-flops is longer than the sequence's period")
    generator = random.Random(arguments.seed)
    streams = {}
    for index in chains:
        start = [generator.randint(0, 1) for _ in range(DEGREE)]
        start[generator.randrange(DEGREE)] = 1
        streams[index] = m_sequence(start, shifts)
    check = m_sequence(streams[min(chains)][:DEGREE], PERIOD + DEGREE)
    if check[PERIOD:] != check[:DEGREE]:
        return fail("the scan-in sequence is not an m-sequence")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    vectors = out / "vectors.mem"
    vectors.write_text("".join("".join(str(streams[bit][shift]) if bit in streams else "0"
                                       for bit in reversed(range(BUS_WIDTH))) + "\n" for shift in range(shifts)))
    probe = out / "probe.sv"
    probe.write_text(probe_module(chains))

    # load and read
    plusargs = [f"+period={period}", f"+shifts={shifts}", f"+samples={SAMPLES}", f"+vectors={vectors.resolve()}",
                f"+test_mode={shift_mode['test_mode']}", f"+scan_en={shift_mode['scan_en']}"]
    status, output, seconds = simulate(arguments.simulator, [*arguments.models, arguments.netlist, BENCH, probe],
                                       "scan_order_tb", arguments.seed, plusargs, out, arguments.timeout)
    if status is None:
        return fail(f"no result within {arguments.timeout:.0f} s")
    if status or "scan order done" not in output:
        return fail(f"the simulation stopped with status {status}, see {out / 'simulation.log'}")

    # each flip-flop against its place
    readings = {}
    for shift, index, start, bits in FLOP_READING.findall(output):
        for offset, value in enumerate(bits):
            readings[(int(index), int(start) + offset, int(shift))] = value
    port_readings = {int(shift): bits for shift, bits in PORT_READING.findall(output)}
    sampled = range(shifts - SAMPLES + 1, shifts + 1)
    wrong_flops = 0
    failed_chains = []
    for index, chain in sorted(chains.items()):
        stream = streams[index]
        wrong = []
        for position, (name, inverted) in enumerate(chain["flops"], start=1):
            for shift in sampled:
                expected = str(stream[shift - position] ^ inverted)
                value = readings.get((index, position, shift), "none")
                if value != expected:
                    wrong.append((position, name, value, shift, expected))
                    break
        for position, name, value, shift, expected in wrong[:20]:
            print(f"FAIL scan order: chain {index} position {position} ({name}) reads {value} after shift {shift}, "
                  f"{expected} expected")
        if len(wrong) > 20:
            print(f"FAIL scan order: chain {index} has {len(wrong) - 20} more flip-flops out of place")

        # the chain's last flip-flop at its scan-out port
        port_wrong = 0
        for shift in sampled:
            bits = port_readings.get(shift, "")
            value = bits[BUS_WIDTH - 1 - index] if len(bits) == BUS_WIDTH else "none"
            if value != str(stream[shift - chain["length"]] ^ chain["inverted"]):
                port_wrong += 1
        if port_wrong:
            print(f"FAIL scan order: {chain['scan_out']} differs from position {chain['length']} after {port_wrong} "
                  f"of {SAMPLES} shifts")
        print(f"chain {index}: {chain['length']} flip-flops on {chain['clock']}, {len(wrong)} out of place")
        wrong_flops += len(wrong)
        if wrong or port_wrong:
            failed_chains.append(index)

    flops = sum(chain["length"] for chain in chains.values())
    if failed_chains:
        return fail(f"chains {failed_chains} do not match the description, {wrong_flops} of {flops} flip-flops out "
                    f"of place ({seconds:.1f} s)")
    print(f"PASS scan order: {len(chains)} chains, {flops} flip-flops read by name in their described places after "
          f"{SAMPLES} shifts each ({seconds:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
