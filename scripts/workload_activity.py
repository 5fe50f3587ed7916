#!/usr/bin/env python3
"""Runs the testbench's workload on the final netlist and keeps the activity of its output window as a dump."""

import argparse
import re
import sys
from pathlib import Path

from gate_sim import simulate

ROOT = Path(__file__).resolve().parent.parent
BENCH = [ROOT / "tb/ceq_ref_pkg.sv", ROOT / "tb/gusty_ceq_tb.sv"]
DATA = "tests/cases/converge_expected.hex"
PERIOD_NS = 8.333

# The window runs from the falling edge after the first output beat to the falling edge after the last, so that
# it holds exactly the rising edges that sample the beats, and no edge lies on its boundary.
DUMP = """module workload_dump;
    timeunit 1ps;
    timeprecision 1ps;
    int cycles = 0;

    initial begin
        @(negedge gusty_ceq_tb.clk iff gusty_ceq_tb.m_axis_eq_tvalid);
        $display("power window opens at %0d ps", $time);
        $dumpfile("{file}");
        $dumpvars(0, gusty_ceq_tb.dut);
        fork
            forever @(posedge gusty_ceq_tb.clk) cycles++;
        join_none
        @(negedge gusty_ceq_tb.clk iff !gusty_ceq_tb.m_axis_eq_tvalid);
        $display("power window closes at %0d ps after %0d clk cycles", $time, cycles);
    end
endmodule

bind gusty_ceq_tb workload_dump dump ();
"""
OPENS = re.compile(r"^power window opens at (\d+) ps", re.M)
CLOSES = re.compile(r"^power window closes at (\d+) ps after (\d+) clk cycles", re.M)
THROUGHPUT = re.compile(r"^FIGURE throughput_msps (\S+)", re.M)
TIMESTAMP = re.compile(rb"\n#(\d+)\n")
CHUNK = 1 << 24


def fail(message):
    print(f"FAIL workload activity: {message}")
    return 1


def cut_after(path, end):
    """Truncates a dump at its first time step after end, and returns the dump's last time step."""
    with open(path, "r+b") as handle:
        size = handle.seek(0, 2)
        cut = None
        last = None
        position = size
        while position > 0:
            start = max(0, position - CHUNK)
            handle.seek(start)
            # overlap by a line so that no time step is split between chunks
            text = handle.read(position - start + 64)
            steps = [(int(match.group(1)), start + match.start() + 1) for match in TIMESTAMP.finditer(text)]
            later = [offset for time, offset in steps if time > end]
            if later:
                cut = min(later)
            earlier = [time for time, _ in steps if time <= end]
            if earlier:
                last = max(earlier)
                break
            position = start
        if last is None:
            raise ValueError(f"{path} has no time step up to {end} ps")
        if cut is not None:
            handle.truncate(cut)
    return last


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {seed}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--window", required=True, help="file that receives the window's start, end and cycles")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=900.0)
    arguments = parser.parse_args()

    netlist = Path(arguments.netlist)
    if not netlist.is_file():
        return fail(f"no netlist {netlist}")
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    vcd = Path(arguments.vcd).resolve()
    vcd.parent.mkdir(parents=True, exist_ok=True)
    vcd.unlink(missing_ok=True)
    dump = out / "dump.sv"
    dump.write_text(DUMP.format(file=vcd))

    # the bench opens its data file by a path relative to the run's folder
    data = out / DATA
    data.parent.mkdir(parents=True, exist_ok=True)
    data.unlink(missing_ok=True)
    data.symlink_to(ROOT / DATA)

    # run
    status, output, seconds = simulate(arguments.simulator, [*arguments.models, netlist, *BENCH, dump],
                                       "gusty_ceq_tb", arguments.seed,
                                       ["+test=workload", f"+period_ns={PERIOD_NS}"], out, arguments.timeout)
    log = out / "simulation.log"
    if status is None:
        return fail(f"no result within {arguments.timeout:.0f} s")
    if status or "BENCH PASS" not in output:
        return fail(f"the workload run failed with status {status}, see {log}")
    opens = OPENS.search(output)
    closes = CLOSES.search(output)
    throughput = THROUGHPUT.search(output)
    if not opens or not closes or not throughput:
        return fail(f"no output window or throughput figure in {log}")
    start, end, cycles = int(opens.group(1)), int(closes.group(1)), int(closes.group(2))
    if end - start != round(cycles * PERIOD_NS * 1000):
        return fail(f"window of {end - start} ps holds {cycles} clk cycles of {PERIOD_NS} ns")
    if not vcd.is_file():
        return fail(f"no activity written to {vcd}")

    # the dump runs on to the end of the bench, and ends here at the window's close
    try:
        last = cut_after(vcd, end)
    except ValueError as error:
        return fail(str(error))
    if last != end:
        return fail(f"the dump ends at {last / 1000:.3f} ns, before the window closes at {end / 1000:.3f} ns")
    Path(arguments.window).write_text(f"start_ps {start}\nend_ps {end}\ncycles {cycles}\n")
    print(f"PASS workload activity: {cycles} clk cycles from {start / 1000:.3f} to {end / 1000:.3f} ns, throughput {throughput.group(1)} Msamples/s, {vcd.stat().st_size >> 20} MB "
          f"({seconds:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
