#!/usr/bin/env python3
"""Runs the testbench's workload on the final netlist and keeps the activity of its full-rate window as a dump."""

import argparse
import re
import sys
from pathlib import Path

from gate_sim import simulate

ROOT = Path(__file__).resolve().parent.parent
BENCH = [ROOT / "tb/ceq_ref_pkg.sv", ROOT / "tb/gusty_ceq_tb.sv"]
DATA = "tests/cases/converge_expected.hex"
PERIOD_NS = 8.333

# Without the bench's full-rate figures the window runs from the falling edge after the first output beat to the
# falling edge after the last, so that it holds exactly the rising edges that sample the beats. The first run only
# finds the window, and the second dumps it.
WINDOW = """module workload_window;
    timeunit 1ps;
    timeprecision 1ps;

    initial begin
        @(negedge gusty_ceq_tb.clk iff gusty_ceq_tb.m_axis_eq_tvalid);
        $display("output beats start at %0d ps", $time);
        @(negedge gusty_ceq_tb.clk iff !gusty_ceq_tb.m_axis_eq_tvalid);
        $display("output beats end at %0d ps", $time);
    end
endmodule

bind gusty_ceq_tb workload_window window ();
"""
DUMP = """module workload_dump;
    timeunit 1ps;
    timeprecision 1ps;
    longint start;
    longint stop;
    int cycles = 0;

    initial begin
        void'($value$plusargs("power_from_ps=%d", start));
        void'($value$plusargs("power_to_ps=%d", stop));
        #(start);
        $display("power window opens at %0d ps", $time);
        $dumpfile("{file}");
        $dumpvars(0, gusty_ceq_tb.dut);
        fork
            forever @(posedge gusty_ceq_tb.clk) cycles++;
        join_none
        #(stop - start);
        $display("power window closes at %0d ps after %0d clk cycles", $time, cycles);
    end
endmodule

bind gusty_ceq_tb workload_dump dump ();
"""
BEATS_START = re.compile(r"^output beats start at (\d+) ps", re.M)
BEATS_END = re.compile(r"^output beats end at (\d+) ps", re.M)
FULL_RATE = re.compile(r"^FIGURE full_rate_(start|end)_ns (\S+)", re.M)
OPENS = re.compile(r"^power window opens at (\d+) ps", re.M)
CLOSES = re.compile(r"^power window closes at (\d+) ps after (\d+) clk cycles", re.M)
THROUGHPUT = re.compile(r"^FIGURE throughput_msps (\S+)", re.M)
TIMESTAMP = re.compile(rb"\n#(\d+)\n")
CHUNK = 1 << 24


class Failure(Exception):
    pass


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


# The bench sees its beats on falling edges of clk. A figure between edges is moved outward to one, so that no
# sampling edge lies on the window's boundary.
def falling_edge(nanoseconds, later):
    period = round(PERIOD_NS * 1000)
    picoseconds = round(float(nanoseconds) * 1000)
    edges = picoseconds // period + (1 if later and picoseconds % period else 0)
    return edges * period


def window_of(output):
    figures = dict(FULL_RATE.findall(output))
    if figures:
        if set(figures) != {"start", "end"}:
            raise ValueError(f"the bench prints full_rate_{next(iter(figures))}_ns alone")
        return falling_edge(figures["start"], False), falling_edge(figures["end"], True), "the bench's full-rate figures"
    start = BEATS_START.search(output)
    end = BEATS_END.search(output)
    if not start or not end:
        raise ValueError("no output beats in the workload run")
    return int(start.group(1)), int(end.group(1)), "the first to the last output beat"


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
    try:
        return activity(arguments, netlist, out, vcd)
    except Failure as error:
        return fail(str(error))


def activity(arguments, netlist, out, vcd):
    def run(name, module, plusargs):
        folder = out / name
        # the bench opens its data file by a path relative to the run's folder
        data = folder / DATA
        data.parent.mkdir(parents=True, exist_ok=True)
        data.unlink(missing_ok=True)
        data.symlink_to(ROOT / DATA)
        source = folder / f"{name}.sv"
        source.write_text(module)
        status, output, seconds = simulate(arguments.simulator, [*arguments.models, netlist, *BENCH, source],
                                           "gusty_ceq_tb", arguments.seed,
                                           ["+test=workload", f"+period_ns={PERIOD_NS}", *plusargs], folder,
                                           arguments.timeout)
        if status is None:
            raise Failure(f"no result within {arguments.timeout:.0f} s in {folder}")
        if status or "BENCH PASS" not in output:
            raise Failure(f"the workload run failed with status {status}, see {folder / 'simulation.log'}")
        return output, seconds

    # window
    output, first_seconds = run("window", WINDOW, [])
    try:
        start, end, rule = window_of(output)
    except ValueError as error:
        raise Failure(f"{error}, see {out / 'window/simulation.log'}")
    if end <= start:
        raise Failure(f"the window ends at {end / 1000:.3f} ns, not after its start at {start / 1000:.3f} ns")

    # dump of the window
    output, seconds = run("dump", DUMP.format(file=vcd), [f"+power_from_ps={start}", f"+power_to_ps={end}"])
    opens = OPENS.search(output)
    closes = CLOSES.search(output)
    throughput = THROUGHPUT.search(output)
    if not opens or not closes or not throughput:
        raise Failure(f"no power window or throughput figure in {out / 'dump/simulation.log'}")
    if (int(opens.group(1)), int(closes.group(1))) != (start, end):
        raise Failure(f"the dump ran from {opens.group(1)} to {closes.group(1)} ps, the window from {start} to {end} ps")
    cycles = int(closes.group(2))
    if end - start != round(cycles * PERIOD_NS * 1000):
        raise Failure(f"window of {end - start} ps holds {cycles} clk cycles of {PERIOD_NS} ns")
    if not vcd.is_file():
        raise Failure(f"no activity written to {vcd}")

    # the dump runs on to the end of the bench, and ends here at the window's close
    try:
        last = cut_after(vcd, end)
    except ValueError as error:
        raise Failure(str(error))
    if last != end:
        raise Failure(f"the dump ends at {last / 1000:.3f} ns, before the window closes at {end / 1000:.3f} ns")
    Path(arguments.window).write_text(f"start_ps {start}\nend_ps {end}\ncycles {cycles}\nrule {rule}\n")
    print(f"PASS workload activity: {cycles} clk cycles from {start / 1000:.3f} to {end / 1000:.3f} ns ({rule}), "
          f"throughput {throughput.group(1)} Msamples/s, {vcd.stat().st_size >> 20} MB "
          f"({first_seconds + seconds:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
