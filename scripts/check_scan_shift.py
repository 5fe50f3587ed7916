#!/usr/bin/env python3
"""Shifts a random pattern through every scan chain of the final netlist and expects it back after the chain's length."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

from gate_sim import Netlist, simulate

BENCH = Path(__file__).with_name("scan_shift_tb.sv")
CHAIN_RECORD = re.compile(r"^stitch: chain (\d+), (\d+) flip-flops", re.M)
CHAIN_RESULT = re.compile(r"^chain (\d+): (\d+) flip-flops, (\d+) of (\d+) bits wrong(, inverted)?", re.M)
# The dump starts once every chain is full, so that no flip-flop is still unknown in it.
DUMP = """module scan_shift_dump;
    initial begin
        repeat ({edges}) @(posedge scan_shift_tb.clk);
        $dumpfile("{file}");
        $dumpvars(0, scan_shift_tb.dut);
    end
endmodule

bind scan_shift_tb scan_shift_dump dump ();
"""


def read_settings(path, names):
    script = f"source {{{path}}}\n" + "".join(f"puts \"{name}\\t[set {name}]\"\n" for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True,
                            env={**os.environ, "FLOW_RESULTS": "", "FLOW_SDC": ""})
    if result.returncode:
        raise ValueError(f"settings unreadable: {result.stderr.strip()}")
    return dict(line.split("\t", 1) for line in result.stdout.splitlines())


def fail(message):
    print(f"FAIL scan shift: {message}")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--record", required=True, help="log of the stitching stage")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {seed}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=120.0)
    parser.add_argument("--cut-chain", type=int, help="cut this chain halfway in a copy of the netlist")
    parser.add_argument("--vcd", help="write the activity of the shift to this file, from the edge that fills the "
                        "longest chain")
    arguments = parser.parse_args()

    # chains as stitched
    try:
        settings = read_settings(arguments.settings, ["scan_masters", "scan_chain_count"])
        record = Path(arguments.record).read_text()
        netlist = Netlist(arguments.netlist)
    except (OSError, ValueError) as error:
        return fail(str(error))
    chains = int(settings["scan_chain_count"])
    lengths = {int(chain): int(length) for chain, length in CHAIN_RECORD.findall(record)}
    if sorted(lengths) != list(range(chains)):
        return fail(f"the stitching record lists chains {sorted(lengths)}, {chains} expected")
    flops = netlist.count(set(settings["scan_masters"].split()))
    if sum(lengths.values()) != flops:
        return fail(f"the chains hold {sum(lengths.values())} flip-flops, the netlist {flops} scan flip-flops")

    # a chain cut halfway, its second half fed from a constant
    netlist_path = Path(arguments.netlist)
    if arguments.cut_chain is not None:
        chain = arguments.cut_chain
        net = f"scan_in[{chain}]"
        try:
            for _ in range(lengths[chain] // 2):
                flop = [name for name, pin in netlist.next_loads(net) if pin == "SCD"][0]
                net = netlist.instances[flop]["pins"]["Q"]
            flop = [name for name, pin in netlist.next_loads(net) if pin == "SCD"][0]
        except (IndexError, KeyError):
            return fail(f"chain {chain} cannot be followed from scan_in[{chain}] to cut it")
        netlist_path = Path(arguments.out) / "cut.v"
        netlist_path.parent.mkdir(parents=True, exist_ok=True)
        netlist.reconnect(flop, "SCD", "1'b0", netlist_path)
        print(f"chain {chain} cut after {lengths[chain] // 2} flip-flops, at the scan input of {flop}")

    # activity dump
    extra_files = []
    if arguments.vcd:
        vcd = Path(arguments.vcd).resolve()
        vcd.parent.mkdir(parents=True, exist_ok=True)
        vcd.unlink(missing_ok=True)
        dump = Path(arguments.out) / "dump.sv"
        dump.parent.mkdir(parents=True, exist_ok=True)
        dump.write_text(DUMP.format(edges=max(lengths.values()), file=vcd))
        extra_files.append(dump)

    # shift
    plusargs = [f"+chain{chain}={length}" for chain, length in sorted(lengths.items())]
    status, output, seconds = simulate(arguments.simulator, [*arguments.models, netlist_path, BENCH, *extra_files],
                                       "scan_shift_tb", arguments.seed, plusargs, arguments.out, arguments.timeout)
    results = {int(chain): (int(wrong), int(compared), bool(inverted))
               for chain, _, wrong, compared, inverted in CHAIN_RESULT.findall(output)}
    for line in output.splitlines():
        if line.startswith("chain "):
            print(line)
    if status is None:
        return fail(f"no result within {arguments.timeout:.0f} s")
    if "scan shift done" not in output or sorted(results) != list(range(chains)):
        return fail(f"the simulation stopped with status {status}, see {Path(arguments.out) / 'simulation.log'}")
    broken = [chain for chain, (wrong, _, _) in sorted(results.items()) if wrong]
    if broken:
        return fail(f"chains {broken} do not shift through their length ({seconds:.1f} s)")
    if status:
        return fail(f"the simulator ended with status {status}, see {Path(arguments.out) / 'simulation.log'}")
    if arguments.vcd and not vcd.is_file():
        return fail(f"no activity written to {vcd}")
    compared = min(compared for _, compared, _ in results.values())
    print(f"PASS scan shift: {chains} chains, {flops} flip-flops, {compared} bits through each ({seconds:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
