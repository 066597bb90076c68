import argparse
import sys

# Largest difference allowed between the view and flat timing of a port, in ns.
TOLERANCE = 0.015

parser = argparse.ArgumentParser()
parser.add_argument("--ports", help="file for the view and flat slack of every port")
parser.add_argument("logs", nargs="+")
args = parser.parse_args()

slacks = {}
groups = {}
members = {}
for log in args.logs:
    with open(log) as lines:
        for line in lines:
            words = line.split()
            if len(words) == 8 and words[0] == "PORT":
                label, mode, corner, group, port, setup, hold = words[1:]
                slacks[label, mode, corner, port] = (setup, hold)
                groups.setdefault(mode, [])
                if group not in groups[mode]:
                    groups[mode].append(group)
                members.setdefault((mode, group), [])
                if port not in members[mode, group]:
                    members[mode, group].append(port)

corners = sorted({key[2] for key in slacks if key[0] == "flat"}, key=["slow", "typ", "fast"].index)
if not corners:
    sys.exit("compare: no flat slacks in the logs")

CHECKS = ("setup", "hold")


def difference(one, other):
    if one == "-" or other == "-":
        return "-"
    return "%+.3f" % (float(one) - float(other))


def pair(first, second, mode, corner, port):
    one = slacks.get((first, mode, corner, port))
    other = slacks.get((second, mode, corner, port))
    if one is None or other is None:
        sys.exit("compare: %s %s %s is missing from the %s or the %s run" % (mode, corner, port, first, second))
    return one, other


def worst(values):
    timed = [float(value) for value in values if value != "-"]
    return "%.3f" % min(timed) if timed else "-"


# GROUP TABLES
pairs = [
    ("view", "flat", "the top's Liberty under the wrapper against both levels' netlists and parasitics"),
    ("copy", "source", "the hand-off copy against the source constraints, on the top with the lanes by their views"),
]
labels = {key[0] for key in slacks}
for first, second, text in pairs:
    # A bad view case gives the view and flat logs alone.
    if first not in labels and second not in labels:
        continue
    print("Worst port slack of each group in ns, %s: %s, %s, and %s minus %s." % (text, first, second, first, second))
    for mode in groups:
        print()
        header = "%-5s %-9s" % (mode, "ports")
        for corner in corners:
            for check in CHECKS:
                header += " | %-22s" % ("%s %s" % (corner, check))
        print(header)
        for group in groups[mode]:
            row = "%-5s %-9s" % ("", group)
            for corner in corners:
                values = [pair(first, second, mode, corner, port) for port in members[mode, group]]
                for index in range(len(CHECKS)):
                    one = worst(value[0][index] for value in values)
                    other = worst(value[1][index] for value in values)
                    row += " | %6s %6s %7s" % (one, other, difference(one, other))
            print(row)
    print()

# PORT BY PORT
# Every port of the view against flat timing, and in each group the port that differs most.
misses = []
largest = None
rows = []
print("Largest difference of a port in each group in ns, view minus flat.")
for mode in groups:
    print()
    header = "%-5s %-9s" % (mode, "ports")
    for corner in corners:
        for check in CHECKS:
            header += " | %-22s" % ("%s %s" % (corner, check))
    print(header)
    for group in groups[mode]:
        row = "%-5s %-9s" % ("", group)
        for corner in corners:
            for index, check in enumerate(CHECKS):
                chosen = None
                for port in members[mode, group]:
                    view, flat = (value[index] for value in pair("view", "flat", mode, corner, port))
                    if (view == "-") != (flat == "-"):
                        misses.append("%s %s %s %s: timed in one of view and flat only (%s, %s)" % (mode, corner, port, check, view, flat))
                        continue
                    if view == "-":
                        continue
                    change = round(float(view) - float(flat), 3)
                    if abs(change) > TOLERANCE:
                        misses.append("%s %s %s %s: view %s, flat %s, %+.3f ns" % (mode, corner, port, check, view, flat, change))
                    if chosen is None or abs(change) > abs(chosen[1]):
                        chosen = (port, change)
                    if largest is None or abs(change) > abs(largest[0]):
                        largest = (change, "%s %s %s %s" % (mode, corner, port, check))
                row += " | %-22s" % ("-" if chosen is None else "%-14s %+.3f" % chosen)
        print(row)
        for port in members[mode, group]:
            for corner in corners:
                line = "%-5s %-4s %-9s %-15s" % (mode, corner, group, port)
                for index in range(len(CHECKS)):
                    view, flat = (value[index] for value in pair("view", "flat", mode, corner, port))
                    line += " | %7s %7s %7s" % (view, flat, difference(view, flat))
                rows.append(line)
print()

if args.ports:
    with open(args.ports, "w") as handle:
        handle.write("Slack of every port in ns: view, flat, and view minus flat.\n")
        handle.write("%-10s %-9s %-15s | %-23s | %-23s\n" % ("mode", "group", "port", "setup", "hold"))
        handle.write("\n".join(rows) + "\n")

for miss in misses:
    print("FAIL view against flat beyond %.3f ns: %s" % (TOLERANCE, miss))
if misses:
    sys.exit(1)
if largest is None:
    sys.exit("compare: no port is timed in both the view and flat timing")
ports = len({key[3] for key in slacks if key[0] == "view"})
print("compare: every slack of the %d ports of the view within %.3f ns of flat timing, the largest difference %+.3f ns (%s)"
      % (ports, TOLERANCE, largest[0], largest[1]))
