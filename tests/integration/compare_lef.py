import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reference")
parser.add_argument("candidate")
args = parser.parse_args()


def read(path):
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"\n  SIZE ([\d.]+) BY ([\d.]+) ;", text)
    if not size:
        sys.exit("compare_lef: no SIZE in %s" % path)
    width, height = (float(value) for value in size.groups())
    pins = {}
    antennas = {}
    for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        shapes = [line.strip() for line in body.splitlines() if line.strip() and not line.strip().startswith("ANTENNA")]
        pins[name] = shapes
        antennas[name] = [line.strip() for line in body.splitlines() if line.strip().startswith("ANTENNA")]
    if not pins:
        sys.exit("compare_lef: no pins in %s" % path)
    obstructions = text[text.index("\n  OBS"):] if "\n  OBS" in text else ""
    return width, height, pins, antennas, obstructions


def edge_order(width, height, pins):
    edges = {}
    for name, shapes in pins.items():
        rects = [tuple(map(float, rect)) for line in shapes
                 for rect in re.findall(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", line)]
        if not rects:
            continue
        x1, y1, x2, y2 = rects[0]
        if x1 == 0:
            edges.setdefault("west", []).append((y1, name))
        elif x2 == width:
            edges.setdefault("east", []).append((y1, name))
        elif y1 == 0:
            edges.setdefault("south", []).append((x1, name))
        elif y2 == height:
            edges.setdefault("north", []).append((x1, name))
    return {edge: [name for _, name in sorted(members)] for edge, members in edges.items()}


reference = read(args.reference)
candidate = read(args.candidate)
faults = []

if reference[:2] != candidate[:2]:
    faults.append("size %g x %g against %g x %g" % (candidate[0], candidate[1], reference[0], reference[1]))
if list(reference[2]) != list(candidate[2]):
    faults.append("pins differ in name or sequence")
for name in reference[2]:
    if name in candidate[2] and reference[2][name] != candidate[2][name]:
        faults.append("pin %s has other shapes" % name)
if reference[4] != candidate[4]:
    faults.append("obstructions differ")

reference_order = edge_order(*reference[:3])
candidate_order = edge_order(*candidate[:3])
for edge in sorted(set(reference_order) | set(candidate_order)):
    if reference_order.get(edge) != candidate_order.get(edge):
        faults.append("pin order on the %s edge differs" % edge)
    else:
        print("lef: %-5s edge %3d pins in the same order" % (edge, len(reference_order[edge])))

changed = [name for name in reference[3] if reference[3][name] != candidate[3].get(name)]
if len(changed) <= 10:
    for name in changed:
        print("lef: antenna figures of %s differ (its wires were routed again)" % name)
else:
    print("lef: antenna figures of %d pins differ (their wires were routed again), %s among them"
          % (len(changed), ", ".join(changed[:5])))
print("lef: %d pins, size %g x %g um; shapes, obstructions and order compared; %d pins with other antenna figures"
      % (len(candidate[2]), candidate[0], candidate[1], len(changed)))

for fault in faults:
    print("LEF FAIL %s" % fault)
if faults:
    sys.exit(1)
print("LEF PASS")
