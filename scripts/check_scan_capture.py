#!/usr/bin/env python3
"""Stuck-at faults on the nets between the registers and the functional macro pins, each to be seen at a scan output
after one capture."""

import argparse
import hashlib
import random
import re
import shutil
import sys
import time
from collections import Counter, defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from gate_sim import simulate
from macro_cones import PIN_CLASSES, Design, Failure, TestPoints
from scan_description import read_description

BENCH = Path(__file__).with_name("scan_capture_tb.sv")
BUS_WIDTH = 8
CAUGHT = re.compile(r"^caught pattern (\d+) shift (\d+) ", re.M)
MISSED = re.compile(r"^missed after (\d+) patterns", re.M)
SITES = re.compile(r"^sites (\d+) ([01xz]+)$", re.M)


def fail(message):
    print(f"FAIL scan capture: {message}")
    return 1


def reference(net):
    """A hierarchical reference to a net of the netlist under the testbench."""
    return f"scan_capture_tb.dut.{net}" + (" " if net.startswith("\\") else "")


def fault_module(sites):
    references = [reference(site["net"]) for site in sites]
    lines = ["module scan_capture_faults;", "    always @(scan_capture_tb.plant)", "        case (scan_capture_tb.site)"]
    lines += [f"            {index}: force {name} = scan_capture_tb.stuck;" for index, name in enumerate(references)]
    lines += ["        endcase", "", "    always @(scan_capture_tb.lift)", "        case (scan_capture_tb.site)"]
    lines += [f"            {index}: release {name};" for index, name in enumerate(references)]
    lines += ["        endcase", ""]
    # the fault-free values of the sites, first site leftmost
    lines += ["    always @(scan_capture_tb.plant)", "        if (scan_capture_tb.site < 0)",
              '            $display("sites %0d %b", scan_capture_tb.pattern, {',
              ",\n".join(f"                {name}" for name in references) + "});"]
    lines += ["endmodule", "", "bind scan_capture_tb scan_capture_faults faults ();", ""]
    return "\n".join(lines)


class Cones:
    """The fan-in of every functional macro pin that is not on a constant, as fault sites."""

    def __init__(self, design, test_points):
        self.design = design
        self.pins = [pin for pin in design.pins if not design.is_tied(pin)]
        self.pins_of = defaultdict(set)
        self.sources = {}
        for pin in self.pins:
            nets, _, sources = design.fan_in([pin.net])
            for net in nets:
                self.pins_of[net].add(pin)
            self.sources[pin] = sorted(name for kind, name in sources if kind == "register")

        # Nets that only ports or constants drive, such as the scan enable's tree, are left out: in capture they
        # hold their one value, so a stuck fault on them either breaks the capture as a whole or changes nothing.
        registered = set()
        for net in self.pins_of:
            driver = design.driver(net)
            if driver and design.role(driver[0]) in ("flip-flop", "latch", "clock gate", "macro"):
                registered.add(net)
        changed = True
        while changed:
            changed = False
            for net in set(self.pins_of) - registered:
                driver = design.driver(net)
                if driver and design.role(driver[0]) in ("repeater", "logic") and \
                        any(input_net in registered for _, input_net in design.inputs(driver[0])):
                    registered.add(net)
                    changed = True
        self.sites = sorted(registered)
        self.site_set = registered

        # test points of each observe group that each site reaches
        self.leaves_of = defaultdict(list)
        for name, pin, net, groups in test_points.leaves:
            nets, _, _ = design.fan_in([net])
            for cone_net in nets & registered:
                for group in groups:
                    self.leaves_of[cone_net].append((group, net, test_points.entry(name)))

    def shared(self):
        """Sites whose fan-out reaches two inputs of one observe group."""
        found = {}
        for net in self.sites:
            by_group = defaultdict(set)
            for group, leaf_net, entry in self.leaves_of.get(net, []):
                by_group[group].add((leaf_net, entry))
            groups = sorted(group for group, inputs in by_group.items() if len(inputs) > 1)
            if groups:
                found[net] = groups
        return found


def macro_fed(design):
    """Flip-flops whose data a macro output reaches through combinational cells."""
    pending = [design.resolve(net) for name in design.macros for net in design.outputs(name)]
    seen = set()
    flops = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in design.loads.get(net, []):
            role = design.role(name)
            if role in ("repeater", "logic"):
                pending.extend(design.outputs(name))
            elif role == "flip-flop" and pin == "D":
                flops.add(name)
    return flops


def choose_sites(cones, values, patterns, generator, sample):
    """Sites of every pin class of every kind, the shared nets and a random sample of the rest. Only nets that the
    fault-free captures hold at 0 and at 1 are drawn, so that both faults of a drawn net are excited."""
    index = {net: position for position, net in enumerate(cones.sites)}
    excited = {net for net in cones.sites if {values[pattern][index[net]] for pattern in range(patterns)} == {"0", "1"}}
    chosen = {}
    unexcited_classes = []

    def add(net, reason):
        if net not in chosen:
            chosen[net] = {"net": net, "index": index[net], "reason": reason}

    # one pin net and one register output of each class
    for kind, classes in PIN_CLASSES.items():
        for pin_class in classes:
            pins = [pin for pin in cones.pins if pin.kind == kind and pin.pin_class == pin_class]
            if not pins:
                continue
            candidates = [pin for pin in pins if pin.net in excited]
            if not candidates:
                unexcited_classes.append(f"{kind} {pin_class}")
                continue
            pin = generator.choice(candidates)
            add(pin.net, f"pin {pin.name}")
            outputs = sorted(net for net in excited if cones.design.role(cones.design.driver(net)[0])
                             not in ("repeater", "logic") and cones.pins_of[net] & set(pins))
            if outputs:
                net = generator.choice(outputs)
                add(net, f"register output to {min(pin.name for pin in cones.pins_of[net] & set(pins))}")
    classes = len(chosen)

    # every shared net, excited or not
    shared = cones.shared()
    for net, groups in sorted(shared.items()):
        add(net, "shared in " + ", ".join(f"{wrapper}.observe[{bit}]" for wrapper, bit in groups))

    # the rest at random
    rest = sorted(excited - set(chosen))
    for net in sorted(generator.sample(rest, min(sample, len(rest)))):
        pins = sorted(pin.name for pin in cones.pins_of[net])
        add(net, f"random, to {pins[0]}" + (f" and {len(pins) - 1} more pins" if len(pins) > 1 else ""))
    return list(chosen.values()), classes, len(shared), len(cones.sites) - len(excited), unexcited_classes


def run(arguments, files, plusargs, folder):
    status, output, seconds = simulate(arguments.simulator, files, "scan_capture_tb", arguments.seed, plusargs,
                                       folder, arguments.timeout, cache=Path(arguments.out) / "cache")
    if status is None:
        return "error", f"no result within {arguments.timeout:.0f} s", output, seconds
    caught = CAUGHT.search(output)
    if status == 0 and caught:
        return "caught", (int(caught.group(1)), int(caught.group(2))), output, seconds
    if status == 0 and (MISSED.search(output) or "scan capture recorded" in output):
        return "done", None, output, seconds
    return "error", f"the simulation stopped with status {status}, see {Path(folder) / 'simulation.log'}", output, \
        seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--description", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files}, {top}, {seed} and {cache}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="gusty_ceq")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--patterns", type=int, default=16, help="random patterns of the fault-free run")
    parser.add_argument("--captures", type=int, default=8, help="captures a fault at most, each one that excites it")
    parser.add_argument("--sample", type=int, default=60, help="nets drawn at random beside the chosen ones")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=600.0)
    arguments = parser.parse_args()
    started = time.monotonic()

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
    modes = description["modes"]
    for mode in ("shift", "capture"):
        if set(modes.get(mode, {})) != {"test_mode", "scan_en"}:
            return fail(f"the {mode} mode holds {sorted(modes.get(mode, {}))}, the testbench drives test_mode and "
                        "scan_en")
    periods = {description["clocks"].get(chain["clock"], {}).get("shift") for chain in chains.values()}
    if len(periods) != 1 or None in periods:
        return fail(f"the chains' clocks have shift periods {sorted(map(str, periods))}, one period expected")
    period = periods.pop()
    length = max(chain["length"] for chain in chains.values())
    position = {name: (index, chain["length"] - place) for index, chain in chains.items()
                for place, (name, _) in enumerate(chain["flops"], start=1)}

    # fault sites from the macro pins
    try:
        design = Design(arguments.netlist, arguments.models, arguments.top)
        test_points = TestPoints(design)
        cones = Cones(design, test_points)
        masked = macro_fed(design)
    except (OSError, Failure) as error:
        return fail(str(error))
    print(f"{len(cones.pins)} functional macro pins off constants, {len(cones.sites)} nets between them and "
          f"{len({name for names in cones.sources.values() for name in names})} source registers")
    print(f"{len(test_points.flops)} observe flip-flops, {len(test_points.cells)} test point cells, "
          f"{len(test_points.leaves)} test point inputs")
    for name in sorted(test_points.flops):
        if name not in position:
            return fail(f"observe flip-flop {name} is on no chain of the description")

    # runs of an earlier netlist would mislead, its compiled design would not
    out = Path(arguments.out)
    for folder in ("fault_free", "faults"):
        shutil.rmtree(out / folder, ignore_errors=True)
    out.mkdir(parents=True, exist_ok=True)
    generator = random.Random(arguments.seed)
    vectors = out / "vectors.mem"
    vectors.write_text("".join("".join(str(generator.randint(0, 1)) if bit in chains else "0"
                                       for bit in reversed(range(BUS_WIDTH))) + "\n"
                               for _ in range(arguments.patterns * length)))
    faults_file = out / "faults.sv"
    faults_file.write_text(fault_module([{"net": net} for net in cones.sites]))
    files = [*arguments.models, arguments.netlist, BENCH, faults_file]
    plusargs = [f"+period={period}", f"+length={length}", f"+patterns={arguments.patterns}",
                f"+vectors={vectors.resolve()}"]
    for mode in ("shift", "capture"):
        plusargs += [f"+{mode}_{port}={value}" for port, value in sorted(modes[mode].items())]

    # Fault-free runs, a share of the patterns each. The flip-flops that take a macro's read data depend on the
    # captures before, so they are left out of every comparison, and the other bits of a pattern's unload depend on
    # its own load alone. The last pattern of each share starts the next one, which shows that.
    shares = [list(range(arguments.patterns))[part::arguments.jobs] for part in range(arguments.jobs)]
    shares = [sorted(share) for share in shares if share]
    orders = [share + ([shares[(part + 1) % len(shares)][0]] if len(shares) > 1 else [])
              for part, share in enumerate(shares)]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        runs = list(pool.map(lambda part: run(arguments, files, [
            *plusargs, "+site=-1", "+order=" + ",".join(map(str, orders[part])),
            f"+record={(out / 'fault_free' / str(part) / 'unload.mem').resolve()}"],
            out / "fault_free" / str(part)), range(len(orders))))
    unloads = defaultdict(list)
    values = {}
    busy = 0.0
    for part, (verdict, detail, output, seconds) in enumerate(runs):
        busy += seconds
        if verdict != "done":
            return fail(f"fault-free run {part}: {detail}")
        lines = (out / "fault_free" / str(part) / "unload.mem").read_text().split()
        if len(lines) != len(orders[part]) * length:
            return fail(f"fault-free run {part} recorded {len(lines)} shifts, {len(orders[part]) * length} expected")
        for step, pattern in enumerate(orders[part]):
            unloads[pattern].append(lines[step * length:(step + 1) * length])
        for pattern, bits in SITES.findall(output):
            values[int(pattern)] = bits
    if sorted(values) != list(range(arguments.patterns)) or \
            any(len(bits) != len(cones.sites) for bits in values.values()):
        return fail("the fault-free runs did not report every site at every capture")

    # The unload of each pattern, masked. Past a chain's length its output shows the next load, which differs with
    # the order of the patterns.
    mask = defaultdict(set)
    for index, chain in chains.items():
        for shift in range(chain["length"], length):
            mask[shift].add(BUS_WIDTH - 1 - index)
    for name in masked:
        if name in position:
            index, shift = position[name]
            mask[shift].add(BUS_WIDTH - 1 - index)
    expected = []
    for pattern in range(arguments.patterns):
        copies = [["".join("x" if place in mask[shift] else bit for place, bit in enumerate(line))
                   for shift, line in enumerate(copy)] for copy in unloads[pattern]]
        if any(copy != copies[0] for copy in copies[1:]):
            return fail(f"pattern {pattern} unloads differently after different patterns, beyond the "
                        f"{len(masked)} flip-flops that take read data")
        expected += copies[0]
    expected_file = out / "expected.mem"
    expected_file.write_text("\n".join(expected) + "\n")
    print(f"fault-free: {arguments.patterns} patterns in {len(shares)} runs, {len(masked)} flip-flops after the "
          f"macros' outputs left out of the comparison, {sum(len(copies) > 1 for copies in unloads.values())} "
          f"patterns unloaded alike after different patterns")

    # observe bits as unloaded
    unknown = 0
    constant = 0
    for name in test_points.flops:
        index, shift = position[name]
        seen = {expected[pattern * length + shift][BUS_WIDTH - 1 - index] for pattern in range(arguments.patterns)}
        unknown += not seen <= {"0", "1"}
        constant += len(seen) == 1
    print(f"observe flip-flops: {unknown} unknown in some pattern, {constant} the same in every pattern")

    # sites
    sites, class_sites, shared_sites, unexcited, unexcited_classes = choose_sites(
        cones, values, arguments.patterns, generator, arguments.sample)
    (out / "sites.txt").write_text("".join(f"{site['net']} {site['reason']}\n" for site in sites))
    print(f"sites: {class_sites} for the pin classes, {shared_sites} shared by two inputs of one observe group, "
          f"{len(sites) - class_sites - shared_sites} drawn at random with seed {arguments.seed} from the nets held "
          f"at 0 and at 1 ({unexcited} nets are not); {2 * len(sites)} stuck-at faults, each in at most "
          f"{arguments.captures} of its exciting captures")

    # every site stuck at 0 and at 1, in the captures that hold it at the other value
    faults = []
    for site in sites:
        for stuck in (0, 1):
            exciting = [pattern for pattern in range(arguments.patterns)
                        if values[pattern][site["index"]] == str(1 - stuck)]
            faults.append((site, stuck, exciting[:arguments.captures]))

    def fault_run(fault):
        site, stuck, exciting = fault
        if not exciting:
            return "done", None, "", 0.0
        return run(arguments, files, [*plusargs, f"+site={site['index']}", f"+stuck={stuck}",
                                      "+order=" + ",".join(map(str, exciting)), f"+expected={expected_file.resolve()}"],
                   out / "faults" / f"{site['index']}_{stuck}")

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(fault_run, faults))

    missed = 0
    errors = 0
    caught_at = Counter()
    for (site, stuck, exciting), (verdict, detail, _, seconds) in zip(faults, results):
        busy += seconds
        if verdict == "caught":
            caught_at[exciting.index(detail[0]) + 1] += 1
        elif verdict == "error":
            errors += 1
            print(f"FAIL scan capture: {site['net']} stuck at {stuck}: {detail}")
        else:
            missed += 1
            excited = f"at {1 - stuck} in {len(exciting)} captures run" if exciting else \
                f"never at {1 - stuck} in the {arguments.patterns} patterns"
            print(f"MISSED {site['net']} stuck at {stuck} ({site['reason']}), {excited}")
    for kind_class in unexcited_classes:
        print(f"FAIL scan capture: no {kind_class} pin net is at 0 and at 1 in the {arguments.patterns} patterns")
    print("caught in exciting capture: " + ", ".join(f"{number}: {count}" for number, count in
                                                     sorted(caught_at.items())))
    seconds = time.monotonic() - started
    summary = (f"{len(faults)} faults on {len(sites)} nets, {len(faults) - missed - errors} caught, {missed} missed, "
               f"{errors} not run; seed {arguments.seed}, {arguments.patterns} patterns "
               f"({seconds:.0f} s, {busy:.0f} s of simulation in {arguments.jobs} jobs)")
    if missed or errors or unexcited_classes:
        print(f"FAIL scan capture: {summary}")
        return 1
    print(f"PASS scan capture: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
