"""Design descriptions of the 125 MHz grade, written from the released ones.

The RTL and bench files move to the grade's patched copy, the clk_core figures
take the grade's period, and every bench run gets +period_ns. Nothing else
changes.
"""
import argparse
import json
import os

GRADE_CONSTRAINTS = "constraints/g125"
GRADE_FLOW = "flow/g125"


def grade(description, source, period):
    copy = dict(description)
    copy["files"] = [os.path.join(source, name) for name in description["files"]]

    bench = dict(description["bench"])
    bench["files"] = [os.path.join(source, name) for name in bench["files"]]
    bench["plusargs"] = [f"{run} +period_ns={period}" for run in bench["plusargs"]]
    copy["bench"] = bench
    copy["model"] = os.path.join(source, description["model"])

    clocks = []
    for clock in description["clocks"]:
        clock = dict(clock)
        if clock["port"] == "clk_core":
            clock["period_ns"] = period
            clock["target_ns"] = period
        clocks.append(clock)
    copy["clocks"] = clocks

    flow = dict(description["flow"])
    flow["config"] = flow["config"].replace("flow/", GRADE_FLOW + "/", 1)
    flow["sdc"] = [name.replace("constraints/", GRADE_CONSTRAINTS + "/", 1) for name in flow["sdc"]]
    copy["flow"] = flow
    return copy


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--source", required=True, help="folder of the grade's patched RTL and bench")
    parser.add_argument("--period", type=float, required=True, help="clk_core period in ns")
    parser.add_argument("released", nargs="+", help="released descriptions; each is written under --source")
    args = parser.parse_args()

    for path in args.released:
        with open(path) as handle:
            description = json.load(handle)
        for name in description["files"] + description["bench"]["files"] + [description["model"]]:
            if not os.path.isfile(os.path.join(args.source, name)):
                raise SystemExit(f"g125: {name} is missing from {args.source}")
        out = os.path.join(args.source, os.path.basename(path))
        with open(out, "w") as handle:
            json.dump(grade(description, args.source, args.period), handle, indent=2)
            handle.write("\n")
        print(f"g125: {out} from {path}, clk_core {args.period} ns")


if __name__ == "__main__":
    main()
