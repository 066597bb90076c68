import sys

# Largest difference allowed between the view and flat timing, in ns.
TOLERANCE = 0.015

slacks = {}
groups = {}
for log in sys.argv[1:]:
    with open(log) as lines:
        for line in lines:
            words = line.split()
            if len(words) == 7 and words[0] == "PORTS":
                label, mode, corner, group, setup, hold = words[1:]
                slacks[label, mode, corner, group] = (setup, hold)
                groups.setdefault(mode, [])
                if group not in groups[mode]:
                    groups[mode].append(group)

corners = sorted({key[2] for key in slacks if key[0] == "flat"}, key=["slow", "typ", "fast"].index)
if not corners:
    sys.exit("compare: no flat slacks in the logs")


def difference(view, flat):
    if view == "-" or flat == "-":
        return "-"
    return "%+.3f" % (float(view) - float(flat))


misses = []


def judge(first, mode, corner, group, check, one, other):
    if first != "view":
        return
    if (one == "-") != (other == "-"):
        misses.append("%s %s %s %s: timed in one of view and flat only (%s, %s)" % (mode, corner, group, check, one, other))
    elif one != "-" and abs(float(one) - float(other)) > TOLERANCE:
        misses.append("%s %s %s %s: view %s, flat %s, %+.3f ns" % (mode, corner, group, check, one, other, float(one) - float(other)))


pairs = [
    ("view", "flat", "the top's Liberty under the wrapper against both levels' netlists and parasitics"),
    ("copy", "source", "the hand-off copy against the source constraints, on the top with the lanes by their views"),
]
labels = {key[0] for key in slacks}
for first, second, text in pairs:
    # A bad view case gives the view and flat logs alone.
    if first not in labels and second not in labels:
        continue
    print("Worst port slack in ns, %s: %s, %s, and %s minus %s." % (text, first, second, first, second))
    for mode in groups:
        print()
        header = "%-5s %-9s" % (mode, "ports")
        for corner in corners:
            for check in ("setup", "hold"):
                header += " | %-22s" % ("%s %s" % (corner, check))
        print(header)
        for group in groups[mode]:
            row = "%-5s %-9s" % ("", group)
            for corner in corners:
                one = slacks.get((first, mode, corner, group))
                other = slacks.get((second, mode, corner, group))
                if one is None or other is None:
                    sys.exit("compare: %s %s %s is missing from the %s or the %s run" % (mode, corner, group, first, second))
                for index, check in enumerate(("setup", "hold")):
                    row += " | %6s %6s %7s" % (one[index], other[index], difference(one[index], other[index]))
                    judge(first, mode, corner, group, check, one[index], other[index])
            print(row)
    print()

for miss in misses:
    print("FAIL view against flat beyond %.3f ns: %s" % (TOLERANCE, miss))
if misses:
    sys.exit(1)
print("compare: every port slack of the view within %.3f ns of flat timing" % TOLERANCE)
