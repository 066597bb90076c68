"""Power of the low-power revision with an event on every cycle, estimated from the workload's figures."""
import argparse
import os
import re
import subprocess
import sys
import tomllib

# Gated groups whose enable follows the events one to one, with their unit's instance.
# The window's gate opens for every item and while entries are pending, and the item
# fields load once per item taken, so both open on about the workload's 63% of cycles
# that carry an event. Every other gate opens per frame, per access or not at all on the
# workload, and stays at its measured duty.
TRACKED = {"window_entries": "u_window", "fifo_item_data": "u_fifo"}
LANES = 4

# Free lane groups loaded with every event, for the bound on data toggling
EVENT_LOADED = ["input_word", "fifo_counts", "counter_pipeline_data", "counter_bank_ports", "counter_history"]

DUTY_ROW = re.compile(r"^(\S+)\s+(\S+)\s+(\d+)\s+(.+?)\s+(\d+\.\d)%\s+(\d+\.\d+)\s+(\d+\.\d+)\s+(\d+\.\d+)\s+(\S.*)$")
POWER_LINE = re.compile(r"^power\s+(\d+\.\d+) mW$")
PART_LINE = re.compile(r"^\s+(registers|clock tree|SRAMs and blocks|other logic)\s+(\d+\.\d+) mW$")
UNIT_HEADER = re.compile(r"^unit\s+registers\s+register mW")
UNIT_ROW = re.compile(r"^(\S+(?: \S+)?)\s+(\d+)\s+(\d+\.\d+)\s+(\d+\.\d+)\s+(\d+\.\d+)\s+(\d+\.\d+)$")
PARTS = ["registers", "clock tree", "SRAMs and blocks", "other logic"]


def fail(message):
    sys.exit(f"full_rate: {message}")


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# DUTY TABLE
def read_duty(paths):
    groups = {}
    for path in paths:
        for number, line in enumerate(read_lines(path), 1):
            if not line.strip() or line.startswith("#") or line.startswith("unit ") or \
                    line.startswith(("registers in no group:", "expected saving of the new gates:")):
                continue
            match = DUTY_ROW.match(line)
            if not match:
                fail(f"{path}:{number}: not a duty table row: {line.strip()}")
            unit, group, _, _, active, registers, leaves, _, decision = match.groups()
            groups[group] = {"unit": unit, "active": float(active) / 100, "registers": float(registers),
                             "leaves": float(leaves), "decision": decision.split(":")[0]}
    if not groups:
        fail(f"no duty table row in {' '.join(paths)}")
    return groups


# POWER BY PART
def read_parts(lines, source):
    sections = {}
    figures = None
    for number, line in enumerate(lines, 1):
        if line.startswith("## "):
            figures = sections.setdefault(line[3:].strip(), {"parts": {}, "units": {}})
            continue
        if figures is None or not line.strip() or line.startswith("#") or UNIT_HEADER.match(line):
            continue
        if match := POWER_LINE.match(line):
            figures["power"] = float(match.group(1))
        elif match := PART_LINE.match(line):
            figures["parts"][match.group(1)] = float(match.group(2))
        elif match := UNIT_ROW.match(line):
            figures["units"][match.group(1)] = [float(value) for value in match.groups()[1:]]
        else:
            fail(f"{source}:{number}: not a power-by-part line: {line.strip()}")
    return sections


def parts_from_report(report):
    instances = os.path.join(os.path.dirname(report), "power", "instances.tsv")
    for path in (report, instances):
        if not os.path.isfile(path):
            fail(f"no {path}")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_parts.py")
    run = subprocess.run([sys.executable, script, report, instances], capture_output=True, text=True)
    if run.returncode:
        fail(f"power_parts on {report}: {run.stderr.strip() or run.stdout.strip()}")
    sections = read_parts(["## " + os.path.dirname(report)] + run.stdout.splitlines(), report)
    return next(iter(sections.values()))


def section(sections, name, source):
    found = [figures for title, figures in sections.items() if title.rstrip("/").endswith(name)]
    if len(found) != 1:
        fail(f"{len(found)} sections named {name} in {source}")
    figures = found[0]
    if "power" not in figures:
        fail(f"no total power in section {name} of {source}")
    missing = [part for part in PARTS if part not in figures["parts"]]
    if missing:
        fail(f"no {', '.join(missing)} in section {name} of {source}")
    return figures


def power_goal(path):
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")
    goals = [goal["max"] for goal in config.get("goal", []) if goal.get("figure") == "power_mw" and "max" in goal]
    if len(goals) != 1:
        fail(f"{path}: {len(goals)} power_mw goals with a max")
    return float(goals[0])


# ESTIMATE
def tracked_rows(duty, lane):
    """Each tracked group's register and clock branch power on the workload, with its duty."""
    rows = []
    for group, instance in TRACKED.items():
        if group not in duty:
            fail(f"no duty table row for {group}")
        if instance not in lane["units"]:
            fail(f"no unit {instance} in the lane's power by part")
        row = duty[group]
        if not 0.0 < row["active"] <= 1.0:
            fail(f"{group} is active on {100 * row['active']:.1f}% of cycles, so it cannot be scaled")

        # The unit's other groups are taken at the release 1.3 figures of the duty table,
        # scaled by their duty where a new gate holds them, and the rest of the unit's
        # register power goes to the tracked group. A gated register still draws some power
        # on idle cycles, so this leans high.
        others = 0.0
        for name, other in duty.items():
            if name == group or "u_" + other["unit"] != instance:
                continue
            others += other["registers"] * (other["active"] if other["decision"] == "gated" else 1.0)
        registers = lane["units"][instance][1] - others
        if registers <= 0.0:
            fail(f"{instance} draws {lane['units'][instance][1]:.3f} mW, less than its other groups' {others:.3f} mW")

        # The duty table gives each group's share of its leaves alone, so the buffers between
        # the gate and the leaves are left out.
        branch = row["leaves"] * row["active"]
        rows.append((group, row["active"], registers, branch))
    return rows


def line(label, workload, full, note="", digits=3):
    print(f"  {label:<40}{workload:>12.{digits}f}{full:>14.{digits}f}  {note}".rstrip())


def verdict(total, goal):
    return f"goal {goal:.2f}: " + (f"under by {goal - total:.2f}" if total <= goal else f"over by {total - goal:.2f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--duty", required=True, action="append", help="duty table, as make duty-table writes it")
    parser.add_argument("--parts", help="power by part of both levels, as power_parts.py prints it")
    parser.add_argument("--lane-section", default="dsc_lane_lp", help="the lane's section in --parts")
    parser.add_argument("--top-section", default="dsc_top_lp", help="the top's section in --parts")
    parser.add_argument("--lane-report", help="sign-off's power report.json of the lane, in place of --parts")
    parser.add_argument("--top-report", help="sign-off's power report.json of the top, in place of --parts")
    parser.add_argument("--lane-config", required=True, help="the lane's sign-off configuration, for its power goal")
    parser.add_argument("--top-config", required=True, help="the top's sign-off configuration, for its power goal")
    args = parser.parse_args()

    if args.parts and (args.lane_report or args.top_report):
        fail("give --parts or the two reports, not both")
    if args.parts:
        sections = read_parts(read_lines(args.parts), args.parts)
        lane = section(sections, args.lane_section, args.parts)
        top = section(sections, args.top_section, args.parts)
    elif args.lane_report and args.top_report:
        lane = section({"lane": parts_from_report(args.lane_report)}, "lane", args.lane_report)
        top = section({"top": parts_from_report(args.top_report)}, "top", args.top_report)
    else:
        fail("give --parts, or both --lane-report and --top-report")
    duty = read_duty(args.duty)
    lane_goal = power_goal(args.lane_config)
    top_goal = power_goal(args.top_config)

    # LANE
    rows = tracked_rows(duty, lane)
    print(f"{'lane':<42}{'workload mW':>12}{'full rate mW':>14}")
    rest = lane["power"]
    lane_full = 0.0
    for group, active, registers, branch in rows:
        line(f"{group} registers", registers, registers / active, f"x 1/{active:.3f}")
        line(f"{group} clock branch", branch, branch / active, f"x 1/{active:.3f}")
        rest -= registers + branch
        lane_full += (registers + branch) / active
    line("rest of the lane", rest, rest, "at its measured duty")
    lane_full += rest
    line("lane total", lane["power"], lane_full, verdict(lane_full, lane_goal), 2)

    # TOP
    top_own = top["power"] - LANES * lane["power"]
    top_full = LANES * lane_full + top_own
    print(f"{'top':<42}{'workload mW':>12}{'full rate mW':>14}")
    line(f"{LANES} lanes", LANES * lane["power"], LANES * lane_full)
    line("top's own logic", top_own, top_own, "at its measured duty")
    line("top total", top["power"], top_full, verdict(top_full, top_goal), 2)

    # LEFT OUT
    # Each bound takes the whole part to follow the event rate one to one, which it does
    # at most. The event rate is the item fields' duty, one item per event or marker.
    rate = duty["fifo_item_data"]["active"]
    rise = 1.0 / rate - 1.0
    missing = [group for group in EVENT_LOADED if group not in duty]
    if missing:
        fail(f"no duty table row for {', '.join(missing)}")
    loaded = sum(duty[group]["registers"] for group in EVENT_LOADED)
    bounds = [("free registers loaded per event", loaded * rise),
              ("other logic", lane["parts"]["other logic"] * rise),
              ("SRAMs", lane["parts"]["SRAMs and blocks"] * rise)]
    print(f"{'not in the estimate, upper bounds':<42}{'':>12}{'added mW':>14}")
    for label, bound in bounds:
        print(f"  {'lane ' + label:<40}{'':>12}{bound:>+14.3f}")
    top_other = top["parts"]["other logic"] * rise
    print(f"  {'top own other logic':<40}{'':>12}{top_other:>+14.3f}")
    lane_bound = sum(bound for _, bound in bounds)
    print(f"  {'lane with every bound':<40}{'':>12}{lane_full + lane_bound:>14.2f}")
    print(f"  {'top with every bound':<40}{'':>12}{top_full + LANES * lane_bound + top_other:>14.2f}")

if __name__ == "__main__":
    main()
