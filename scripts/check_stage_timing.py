"""Worst slack of the final layout stage against the sign-off timing, by mode and corner."""

import argparse
import json
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True, help="the final timing stage's table: scene setup_ns hold_ns")
    parser.add_argument("--signoff", required=True, help="the sign-off run's report.json")
    parser.add_argument("--tolerance", type=float, default=0.010, help="ns")
    args = parser.parse_args()

    stage = {}
    with open(args.stage) as table:
        header = table.readline().split()
        if header != ["scene", "setup_ns", "hold_ns"]:
            print(f"FAIL stage timing: {args.stage} does not start with the line 'scene setup_ns hold_ns'")
            return 1
        for line in table:
            words = line.split()
            if not words:
                continue
            if len(words) != 3:
                print(f"FAIL stage timing: unread line in {args.stage}: {line.strip()}")
                return 1
            stage[words[0]] = (float(words[1]), float(words[2]))
    figures = json.load(open(args.signoff)).get("figures", {})

    failures = 0
    compared = 0
    worst = 0.0
    for scene in sorted(stage):
        mode, corner = scene.rsplit("_", 1)
        for index, check in enumerate(("setup", "hold")):
            key = f"{check}_slack_{mode}_{CORNERS[corner]}_ns"
            if key not in figures:
                print(f"FAIL stage timing: sign-off gives no {key}")
                failures += 1
                continue
            difference = stage[scene][index] - figures[key]
            compared += 1
            worst = max(worst, abs(difference))
            if abs(difference) > args.tolerance:
                print(f"FAIL stage timing: {scene} {check} {stage[scene][index]:+.4f} ns in the stage, "
                      f"{figures[key]:+.4f} ns at sign-off ({difference:+.4f} ns)")
                failures += 1
    expected = 2 * len(CORNERS) * 4
    if compared != expected:
        print(f"FAIL stage timing: {compared} figures compared, {expected} expected (4 modes, 2 corners, setup and hold)")
        return 1
    if failures:
        return 1
    print(f"PASS stage timing: {compared} worst slacks within {1000 * args.tolerance:.0f} ps of sign-off, "
          f"largest difference {1000 * worst:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
