"""A speed grade's design description against the main one: equal in everything but the grade's clock periods."""

import argparse
import json
import sys


def differences(main, grade, path=""):
    if isinstance(main, dict) and isinstance(grade, dict):
        for key in sorted(main.keys() | grade.keys()):
            if key not in grade:
                yield f"{path}{key} is missing in the grade"
            elif key not in main:
                yield f"{path}{key} is only in the grade"
            else:
                yield from differences(main[key], grade[key], f"{path}{key}.")
    elif isinstance(main, list) and isinstance(grade, list):
        if len(main) != len(grade):
            yield f"{path.rstrip('.')} has {len(grade)} entries in the grade, {len(main)} in the main description"
        for index, (one, other) in enumerate(zip(main, grade)):
            yield from differences(one, other, f"{path}{index}.")
    elif main != grade:
        yield f"{path.rstrip('.')} is {json.dumps(grade)} in the grade, {json.dumps(main)} in the main description"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--main", required=True)
    parser.add_argument("--grade", required=True)
    parser.add_argument("--clock", required=True, action="append", metavar="PORT=NS",
                        help="a clock that the grade runs at another period")
    args = parser.parse_args()

    main_design = json.load(open(args.main))
    grade_design = json.load(open(args.grade))
    failures = []

    # the grade's clocks, then everything else with them set aside
    periods = {}
    for entry in args.clock:
        port, _, period = entry.partition("=")
        periods[port] = float(period)
    for design in (main_design, grade_design):
        for clock in design.get("clocks", []):
            if clock.get("port") in periods:
                if design is grade_design:
                    for key in ("period_ns", "target_ns"):
                        if clock.get(key) != periods[clock["port"]]:
                            failures.append(f"clock {clock['port']} {key} is {clock.get(key)} in the grade, "
                                            f"{periods[clock['port']]} expected")
                clock.pop("period_ns", None)
                clock.pop("target_ns", None)
    ports = {clock.get("port") for clock in grade_design.get("clocks", [])}
    for port in sorted(periods.keys() - ports):
        failures.append(f"the grade has no clock {port}")
    failures += differences(main_design, grade_design)

    for failure in failures:
        print(f"FAIL design grade: {args.grade}: {failure}")
    if failures:
        return 1
    print(f"PASS design grade: {args.grade} equals {args.main} but for the period of "
          f"{', '.join(f'{port} ({period:g} ns)' for port, period in sorted(periods.items()))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
