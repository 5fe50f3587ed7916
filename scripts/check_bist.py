#!/usr/bin/env python3
"""Runs the memory test on the final netlist and expects every macro tested, bist_done on time and no failure."""

import argparse
import re
import sys
from pathlib import Path

from gate_sim import Netlist, simulate

BENCH = Path(__file__).with_name("bist_tb.sv")
MACRO_PREFIX = "RM_IHPSG13_"
WORDS = 512

# Accesses at every address of the single-port and two-port macros, as port A writes and reads and port B writes
# and reads, are looked up by the bist_done edge, because that edge tells the releases' memory tests apart.
ACCESSES = {
    5642: ((5, 5, 0, 0), (5, 5, 0, 1)),
    7178: ((5, 5, 0, 0), (2, 5, 5, 2)),
    8202: ((5, 5, 0, 0), (2, 7, 6, 2)),
}
MACRO = re.compile(r"^macro bist_tb\.dut\.(.+)\.probe: (\d+) writes, (\d+) reads, (\d+) of (\d+) addresses", re.M)
DONE = re.compile(r"^bist_done at edge (\d+) after", re.M)
FAIL_EDGE = re.compile(r"bist check: bist_fail high at edge (\d+)")
CHECK_ERROR = re.compile(r"bist check: (.+)$", re.M)
BUS_BIT = re.compile(r"^(\w+)\[(\d+)\]$")
NET = re.compile(r"\\\S+|[^\s{},]+")


def fail(message):
    print(f"FAIL bist: {message}")
    return 1


def plain_name(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def pin_net(netlist, instance, pin):
    """The net on one pin or bus bit of an instance, as the netlist names it."""
    bit = BUS_BIT.match(pin)
    bus = bit.group(1) if bit else pin
    connection = netlist.instances[instance]["pins"].get(bus)
    if connection is None:
        raise ValueError(f"{plain_name(instance)} has no pin {bus}")
    nets = NET.findall(connection)
    if not bit:
        if len(nets) != 1:
            raise ValueError(f"{plain_name(instance)} pin {bus} is a bus, give a bit")
        return nets[0]
    index = int(bit.group(2))
    if index >= len(nets):
        raise ValueError(f"{plain_name(instance)} pin {bus} has {len(nets)} bits")
    # concatenations list the most significant bit first
    return nets[len(nets) - 1 - index]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {seed}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=300.0)
    parser.add_argument("--done-edge", type=int, default=5642,
                        help="rising edge of bist_done, counted from the edge that first samples bist_start")
    parser.add_argument("--limit-cycles", type=int, default=8192, help="cycles to wait for bist_done")
    parser.add_argument("--period-ns", type=float, default=8.333, help="clk period")
    parser.add_argument("--vcd", help="write the activity of the test to this file")
    parser.add_argument("--stuck-bit", nargs=2, metavar=("MACRO", "PIN"),
                        help="hold one output bit of one macro low during the run, for example A_DOUT[7] or B_DOUT[3]")
    arguments = parser.parse_args()
    if arguments.done_edge not in ACCESSES:
        known = ", ".join(str(edge) for edge in ACCESSES)
        return fail(f"no memory test ends at edge {arguments.done_edge}, known edges {known}")
    if arguments.done_edge > arguments.limit_cycles:
        return fail(f"bist_done edge {arguments.done_edge} beyond the bound of {arguments.limit_cycles} cycles")

    # macros by master name
    try:
        netlist = Netlist(arguments.netlist)
    except (OSError, ValueError) as error:
        return fail(str(error))
    macros = {plain_name(name) for name, instance in netlist.instances.items()
              if instance["master"].startswith(MACRO_PREFIX)}
    if not macros:
        return fail(f"no {MACRO_PREFIX}* instance in {arguments.netlist}")

    single_port, two_port = ACCESSES[arguments.done_edge]
    plusargs = [f"+macros={len(macros)}", f"+done_edge={arguments.done_edge}",
                f"+limit_cycles={arguments.limit_cycles}", f"+period_ns={arguments.period_ns}",
                "+accesses_1p=" + ",".join(map(str, single_port)),
                "+accesses_2p=" + ",".join(map(str, two_port))]
    if arguments.vcd:
        vcd = Path(arguments.vcd).resolve()
        vcd.parent.mkdir(parents=True, exist_ok=True)
        vcd.unlink(missing_ok=True)
        plusargs.append(f"+vcd={vcd}")

    # stuck read data bit, forced on the net behind the pin so that the netlist stays as it is
    if arguments.stuck_bit:
        macro, pin = arguments.stuck_bit
        names = {plain_name(name): name for name in netlist.instances}
        if macro not in macros:
            return fail(f"no macro {macro} in the netlist")
        try:
            net = pin_net(netlist, names[macro], pin)
        except ValueError as error:
            return fail(str(error))
        if not net.startswith("\\") and not re.fullmatch(r"[A-Za-z_]\w*", net):
            return fail(f"{macro} pin {pin} is tied to {net}, not a net")
        plusargs.append(f"+define+STUCK_NET=bist_tb.dut.{net}")
        print(f"{macro} {pin} held low on net {plain_name(net)}")

    # run
    status, output, seconds = simulate(arguments.simulator, [*arguments.models, netlist.path, BENCH], "bist_tb",
                                       arguments.seed, plusargs, arguments.out, arguments.timeout)
    log = Path(arguments.out) / "simulation.log"
    reported = {name: (int(writes), int(reads), int(covered), int(words))
                for name, writes, reads, covered, words in MACRO.findall(output)}
    for name, (writes, reads, covered, words) in sorted(reported.items()):
        print(f"{name}: {writes} writes, {reads} reads, {covered} of {words} addresses written and read")
    done = DONE.search(output)
    if done:
        print(f"bist_done at edge {done.group(1)} after the edge that sampled bist_start")
    if status is None:
        return fail(f"no result within {arguments.timeout:.0f} s")
    if "bist check done" not in output:
        return fail(f"the simulation stopped with status {status}, see {log}")

    # verdict
    missing = sorted(macros - set(reported))
    if missing:
        return fail(f"{len(missing)} macros without a report, first {missing[0]}")
    extra = sorted(set(reported) - macros)
    if extra:
        return fail(f"{len(extra)} reports from instances that are not macros, first {extra[0]}")
    partial = sorted(name for name, (_, _, covered, words) in reported.items() if covered != WORDS or words != WORDS)
    if partial:
        return fail(f"macros {partial} not written and read at every address ({seconds:.1f} s)")
    failed = FAIL_EDGE.search(output)
    if failed:
        return fail(f"bist_fail high at edge {failed.group(1)} ({seconds:.1f} s)")
    if not done:
        return fail(f"no bist_done within {arguments.limit_cycles} cycles, see {log}")
    if int(done.group(1)) != arguments.done_edge:
        return fail(f"bist_done at edge {done.group(1)}, {arguments.done_edge} expected")
    errors = CHECK_ERROR.findall(output)
    if errors:
        return fail(f"{errors[0]} ({len(errors)} errors, see {log})")
    if status:
        return fail(f"the simulator ended with status {status}, see {log}")
    if "bist_fail low throughout" not in output:
        return fail(f"no bist_fail result, see {log}")
    if arguments.vcd and not vcd.is_file():
        return fail(f"no activity written to {vcd}")
    accesses = sum(writes + reads for writes, reads, _, _ in reported.values())
    print(f"PASS bist: {len(macros)} macros written and read at all {WORDS} addresses ({accesses} accesses), "
          f"bist_done at edge {arguments.done_edge}, bist_fail low ({seconds:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
