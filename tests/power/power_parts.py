"""Power of a level by part and by unit, from sign-off's figures and power/instances.tsv."""
import argparse
import collections
import json
import re

PARTS = [("registers", "sequential_power_mw"), ("clock tree", "clock_power_mw"), ("SRAMs and blocks", "macro_power_mw"),
         ("other logic", "combinational_power_mw")]
REGISTER = re.compile(r"sg13g2_(sdfrbp|dfrbp|dllr)")
CLOCK_CELL = re.compile(r"^(clkbuf|clock_|sram_clock|clock_pad|bus_clock)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="sign-off's report.json")
    parser.add_argument("instances", help="sign-off's power/instances.tsv")
    args = parser.parse_args()

    with open(args.report) as handle:
        figures = json.load(handle)["figures"]
    for name in ["power_mw"] + [figure for _, figure in PARTS]:
        if name not in figures:
            raise SystemExit(f"power_parts: no {name} in {args.report}")
    print(f"power {figures['power_mw']:.2f} mW")
    for part, figure in PARTS:
        print(f"  {part:<18}{figures[figure]:>8.2f} mW")

    units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    with open(args.instances) as handle:
        next(handle)
        for line in handle:
            name, cell, _, _, _, total = line.rstrip("\n").split("\t")
            total = float(total) * 1e3
            unit = name.split(".")[0] if "." in name else "spares" if name.startswith("spare_c") else "top level"
            if CLOCK_CELL.match(name):
                unit, key = "clock tree", 4
            elif "slgcp" in cell:
                key = 4
            elif not cell.startswith("sg13g2_"):
                key = 3
            else:
                key = 1 if REGISTER.match(cell) else 2
            units[unit][key] += total
            if REGISTER.match(cell):
                units[unit][0] += 1
    print(f"{'unit':<22}{'registers':>10}{'register mW':>13}{'logic mW':>10}{'macro mW':>10}{'clock mW':>10}")
    for unit, (count, registers, logic, macro, clock) in sorted(units.items(), key=lambda item: -sum(item[1][1:])):
        if registers + logic + macro + clock >= 0.005:
            print(f"{unit:<22}{count:>10}{registers:>13.3f}{logic:>10.3f}{macro:>10.3f}{clock:>10.3f}")


if __name__ == "__main__":
    main()
