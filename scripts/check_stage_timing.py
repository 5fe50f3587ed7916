"""Worst slack of a final layout stage against the sign-off timing, by grade, mode and corner."""

import argparse
import json
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "bist", "shift", "capture")

# scan shift runs at 25 MHz in every grade and has one scene, which each grade's sign-off is compared with
SHARED_MODES = ("shift",)


def read_stage(path):
    stage = {}
    with open(path) as table:
        header = table.readline().split()
        if header != ["scene", "setup_ns", "hold_ns"]:
            raise ValueError(f"{path} does not start with the line 'scene setup_ns hold_ns'")
        for line in table:
            words = line.split()
            if not words:
                continue
            if len(words) != 3:
                raise ValueError(f"unread line in {path}: {line.strip()}")
            stage[words[0]] = (float(words[1]), float(words[2]))
    return stage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True, help="the stage's table: scene setup_ns hold_ns")
    parser.add_argument("--signoff", required=True, help="the sign-off run's report.json, for scenes MODE_CORNER")
    parser.add_argument("--grade", action="append", default=[], metavar="NAME=REPORT",
                        help="another grade's sign-off report.json, for scenes MODE_NAME_CORNER")
    parser.add_argument("--corners", nargs="+", choices=sorted(CORNERS), default=sorted(CORNERS))
    parser.add_argument("--tolerance", type=float, default=0.010, help="ns")
    args = parser.parse_args()

    try:
        stage = read_stage(args.stage)
    except (OSError, ValueError) as error:
        print(f"FAIL stage timing: {error}")
        return 1
    reports = {"": args.signoff}
    for entry in args.grade:
        name, _, report = entry.partition("=")
        reports[name] = report

    # every scene of the table must belong to a grade and mode
    known = {f"{mode}{f'_{grade}' if grade else ''}_{corner}"
             for grade in reports for mode in MODES for corner in CORNERS}
    unknown = sorted(set(stage) - known)
    if unknown:
        print(f"FAIL stage timing: {args.stage} has scenes of no known grade and mode: {' '.join(unknown)}")
        return 1

    failures = 0
    compared = 0
    worst = 0.0
    for grade, report in reports.items():
        at = f" ({grade} grade)" if grade else ""
        try:
            figures = json.load(open(report)).get("figures", {})
        except (OSError, ValueError) as error:
            print(f"FAIL stage timing: sign-off{at}: {error}")
            return 1
        for mode in MODES:
            for corner in args.corners:
                scene = f"{mode}_{grade}_{corner}" if grade else f"{mode}_{corner}"
                if grade and mode in SHARED_MODES and scene not in stage:
                    scene = f"{mode}_{corner}"
                if scene not in stage:
                    print(f"FAIL stage timing: {args.stage} has no scene {scene}")
                    failures += 1
                    continue
                for index, check in enumerate(("setup", "hold")):
                    key = f"{check}_slack_{mode}_{CORNERS[corner]}_ns"
                    if key not in figures:
                        print(f"FAIL stage timing: sign-off{at} gives no {key}")
                        failures += 1
                        continue
                    difference = stage[scene][index] - figures[key]
                    compared += 1
                    worst = max(worst, abs(difference))
                    if abs(difference) > args.tolerance:
                        print(f"FAIL stage timing: {scene} {check} {stage[scene][index]:+.4f} ns in the stage, "
                              f"{figures[key]:+.4f} ns at sign-off{at} ({difference:+.4f} ns)")
                        failures += 1
    expected = 2 * len(args.corners) * len(MODES) * len(reports)
    if compared != expected:
        print(f"FAIL stage timing: {compared} figures compared, {expected} expected ({len(reports)} grades, "
              f"{len(MODES)} modes, {len(args.corners)} corners, setup and hold)")
        return 1
    if failures:
        return 1
    print(f"PASS stage timing: {compared} worst slacks within {1000 * args.tolerance:.0f} ps of sign-off, "
          f"largest difference {1000 * worst:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
