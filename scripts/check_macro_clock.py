"""Clock pin slew of every SRAM macro on the final layout, with each macro's read data bank and its clock."""

import argparse
import sys

MODES = ("func", "bist", "shift", "capture")
CLOCK_PINS = {"two-port": 4, "single-port": 2}


def read_table(path):
    """mode, {macro: {pin: slew_ps}}, {macro: read row}"""
    pins = {}
    reads = {}
    with open(path) as table:
        words = table.readline().split()
        if len(words) != 4 or words[0] != "mode" or words[2] != "corner":
            raise ValueError(f"{path} does not start with 'mode NAME corner NAME'")
        mode = words[1]
        for number, line in enumerate(table, 2):
            words = line.split()
            if not words:
                continue
            if words[0] == "pin" and len(words) == 4:
                pins.setdefault(words[1], {})[words[2]] = float(words[3])
            elif words[0] == "read" and len(words) == 11:
                reads[words[1]] = {
                    "flops": int(words[2]),
                    "macro": (float(words[3]), float(words[4])),
                    "bank": (float(words[5]), float(words[6])),
                    "shared": words[7],
                    "shared_at": (float(words[8]), float(words[9])),
                    "slack": float(words[10]),
                }
            elif words[0] == "read" and len(words) == 3 and words[2] == "0":
                reads[words[1]] = None
            else:
                raise ValueError(f"unread line {number} in {path}: {line.strip()}")
    return mode, pins, reads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="one table a mode, from flow/macro_clock.tcl")
    parser.add_argument("--max-slew-ps", type=float, required=True)
    parser.add_argument("--macros", type=int, default=16)
    parser.add_argument("--bank-flops", type=int, default=32)
    args = parser.parse_args()

    failures = []
    seen_modes = []
    worst = (0.0, "")
    for path in args.tables:
        try:
            mode, pins, reads = read_table(path)
        except (OSError, ValueError) as error:
            print(f"FAIL macro clock: {error}")
            return 1
        seen_modes.append(mode.removesuffix("_133"))

        if len(pins) != args.macros:
            failures.append(f"{mode}: {len(pins)} macros with clock pins, {args.macros} expected")
        for macro, slews in sorted(pins.items()):
            if len(slews) not in CLOCK_PINS.values():
                failures.append(f"{mode}: {macro} has {len(slews)} clock pins")
            for pin, slew in sorted(slews.items()):
                if slew > worst[0]:
                    worst = (slew, f"{mode} {macro}/{pin}")
                if slew > args.max_slew_ps:
                    failures.append(f"{mode}: {macro}/{pin} slew {slew:.1f} ps, over {args.max_slew_ps:g} ps")
            read = reads.get(macro)
            if read is None or read["flops"] != args.bank_flops:
                failures.append(f"{mode}: {macro} has {read['flops'] if read else 0} read data flip-flops, "
                                f"{args.bank_flops} expected")

        # the table of the mode
        print(f"{mode} at slow: the worst clock pin's slew, the rising clk arrival early/late (ns) at the macro's "
              f"A_CLK, at its read data bank and at the last clock pin that both share, and the read's worst setup slack")
        print(f"{'macro':<44} {'slew ps':>7} {'macro clock':>15} {'bank clock':>15} {'shared pin':<22} "
              f"{'shared clock':>15} {'slack ns':>8}")
        for macro in sorted(reads):
            read = reads[macro]
            slew = max(pins.get(macro, {0: 0.0}).values())
            if read is None:
                print(f"{macro:<44} {slew:>7.1f}   no read data bank")
                continue
            print(f"{macro:<44} {slew:>7.1f} {read['macro'][0]:>7.3f}/{read['macro'][1]:<7.3f} "
                  f"{read['bank'][0]:>7.3f}/{read['bank'][1]:<7.3f} {read['shared']:<22} "
                  f"{read['shared_at'][0]:>7.3f}/{read['shared_at'][1]:<7.3f} {read['slack']:>+8.3f}")
        print()

    missing = [mode for mode in MODES if mode not in seen_modes]
    if missing:
        failures.append(f"no table for {', '.join(missing)}")
    for failure in failures:
        print(f"FAIL macro clock: {failure}")
    if failures:
        return 1
    print(f"PASS macro clock: {args.macros} macros in {len(seen_modes)} modes, every clock pin within "
          f"{args.max_slew_ps:g} ps, worst {worst[0]:.1f} ps ({worst[1]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
