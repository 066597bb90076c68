#!/usr/bin/env python3
import argparse
import os
import sys

CAP_UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "UF": 1e6}


class SpefError(Exception):
    pass


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise SpefError(f"{path}:{line_number}: '{text}' is not a number") from None


def read_spef(path):
    if not os.path.isfile(path):
        raise SpefError(f"{path}: no such file")

    scale = None
    names = {}
    nets = 0
    ground = 0.0
    declared = 0.0
    owner = {}
    couplings = {}
    section = None
    net = None
    header_seen = False

    def resolve(node):
        if node.startswith("*"):
            index, colon, rest = node[1:].partition(":")
            if index in names:
                return names[index] + colon + rest
        return node

    with open(path, errors="replace") as spef:
        for line_number, line in enumerate(spef, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            keyword = words[0]

            if keyword == "*SPEF":
                header_seen = True
            elif keyword == "*C_UNIT":
                if len(words) != 3 or words[2].upper() not in CAP_UNITS:
                    raise SpefError(f"{path}:{line_number}: capacitance unit '{line.strip()}' not understood")
                scale = number(words[1], path, line_number) * CAP_UNITS[words[2].upper()]
            elif keyword == "*NAME_MAP":
                section = "NAME_MAP"
            elif keyword in ("*PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE", "*VARIABLES"):
                section = keyword
            elif keyword == "*R_NET":
                raise SpefError(f"{path}:{line_number}: reduced nets (*R_NET) are not read")
            elif keyword == "*D_NET":
                if scale is None:
                    raise SpefError(f"{path}:{line_number}: net before *C_UNIT")
                if len(words) != 3:
                    raise SpefError(f"{path}:{line_number}: malformed *D_NET")
                net = resolve(words[1])
                nets += 1
                declared += number(words[2], path, line_number) * scale
                section = "D_NET"
            elif keyword in ("*CONN", "*CAP", "*RES", "*INDUC"):
                if net is None:
                    raise SpefError(f"{path}:{line_number}: {keyword} outside a net")
                section = keyword
            elif keyword == "*END":
                if net is None:
                    raise SpefError(f"{path}:{line_number}: *END outside a net")
                net = None
                section = None
            elif keyword.startswith("*") and net is None and section != "NAME_MAP":
                continue
            elif section == "NAME_MAP":
                if len(words) < 2 or not keyword.startswith("*"):
                    raise SpefError(f"{path}:{line_number}: malformed name map entry")
                names[keyword[1:]] = words[1]
            elif section == "*CONN":
                if keyword == "*N":
                    continue
                if keyword not in ("*P", "*I") or len(words) < 3:
                    raise SpefError(f"{path}:{line_number}: malformed connection")
                owner[resolve(words[1])] = net
            elif section == "*CAP":
                if len(words) == 3:
                    node = resolve(words[1])
                    owner.setdefault(node, net)
                    ground += number(words[2], path, line_number) * scale
                elif len(words) == 4:
                    value = number(words[3], path, line_number) * scale
                    key = frozenset((resolve(words[1]), resolve(words[2])))
                    listed = couplings.setdefault(key, {})
                    listed[net] = listed.get(net, 0.0) + value
                else:
                    raise SpefError(f"{path}:{line_number}: malformed capacitance")

    if not header_seen:
        raise SpefError(f"{path}: no *SPEF header")
    if nets == 0:
        raise SpefError(f"{path}: no nets")
    if net is not None:
        raise SpefError(f"{path}: last net has no *END")

    # A capacitor listed in both nets' sections is counted once, and it loads both nets.
    coupling = 0.0
    seen_by_nets = 0.0
    nonzero = 0
    both = 0
    uneven = 0
    for key, listed in couplings.items():
        values = list(listed.values())
        value = values[0]
        coupling += value
        if value > 0:
            nonzero += 1
        if len(listed) > 1:
            both += 1
            if abs(values[0] - values[1]) > 1e-6 * max(abs(values[0]), abs(values[1])):
                uneven += 1
        touched = {owner.get(node) for node in key} - {None}
        seen_by_nets += value * max(len(touched | set(listed)), 1)

    return {
        "nets": nets,
        "ground": ground,
        "coupling": coupling,
        "per_net": ground + seen_by_nets,
        "declared": declared,
        "capacitors": len(couplings),
        "nonzero": nonzero,
        "both": both,
        "uneven": uneven,
    }


def percent(new, old):
    if old == 0:
        return "n/a" if new == 0 else "inf"
    return f"{100.0 * (new - old) / old:+.2f}"


def row(label, totals):
    return (f"{label:<24} {totals['nets']:>6} {totals['ground']:>9.3f} {totals['coupling']:>9.3f} "
            f"{totals['per_net']:>9.3f} {totals['declared']:>9.3f} {totals['capacitors']:>10} "
            f"{totals['nonzero']:>8} {totals['both']:>8}")


def main():
    parser = argparse.ArgumentParser(
        description="Capacitance totals of SPEF files, each beside sign-off's file of the same level and corner.")
    parser.add_argument("spef", nargs="+")
    parser.add_argument("--signoff", metavar="FOLDER",
                        help="sign-off's parasitics of the same level; its file of the same name is compared")
    parser.add_argument("--coupling", action="store_true", help="fail on a file without a coupling capacitor")
    parser.add_argument("--label", default="", help="name of the level in the table")
    arguments = parser.parse_args()

    print(f"{arguments.label or 'file':<24} {'nets':>6} {'ground':>9} {'coupling':>9} {'per net':>9} "
          f"{'D_NET sum':>9} {'capacitors':>10} {'nonzero':>8} {'in both':>8}")
    faults = []
    for path in arguments.spef:
        pairs = [(os.path.basename(path).removesuffix(".spef"), path)]
        if arguments.signoff:
            pairs.append(("  sign-off", os.path.join(arguments.signoff, os.path.basename(path))))
        results = []
        for label, file in pairs:
            try:
                totals = read_spef(file)
            except (SpefError, OSError) as error:
                faults.append(str(error))
                continue
            if arguments.coupling and totals["nonzero"] == 0:
                faults.append(f"{file}: no coupling capacitor")
            if totals["uneven"]:
                faults.append(f"{file}: {totals['uneven']} couplings differ between their two nets")
            results.append(totals)
            print(row(label, totals))
        if len(results) == 2:
            new, old = results
            print(f"{'  difference %':<24} {percent(new['nets'], old['nets']):>6} {percent(new['ground'], old['ground']):>9} "
                  f"{percent(new['coupling'], old['coupling']):>9} {percent(new['per_net'], old['per_net']):>9} "
                  f"{percent(new['declared'], old['declared']):>9}")

    print("Capacitance in pF. Coupling counts each capacitor once, and per net adds it to each net it loads.")
    for fault in faults:
        print(f"capacitance: {fault}", file=sys.stderr)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
