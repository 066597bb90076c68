#!/usr/bin/env python3
import argparse
import re
import sys

FLOP = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def flops(text):
    for found in FLOP.finditer(text):
        pins = dict(PIN.findall(found.group(3)))
        yield found, pins


def replace_scan_input(text, found, net):
    body = re.sub(r"\.SCD\([^()]*\)", lambda pin: f".SCD({net})", found.group(0), count=1)
    return text[:found.start()] + body + text[found.end():]


# The scan input of flop N is left open, so everything behind it in its chain shifts unknowns.
def cut(text, number):
    for index, (found, pins) in enumerate(flops(text), 1):
        if index == number:
            print(f"corrupt_chain: scan input of {found.group(2)} ({pins.get('SCD', '').strip()}) cut", file=sys.stderr)
            return replace_scan_input(text, found, "")
    sys.exit(f"corrupt_chain: the netlist has fewer than {number} scan flops")


# From flop N on, the first flop whose output feeds another flop's scan input directly is
# skipped: its successor takes the skipped flop's scan input, and the chain is one shorter.
def skip(text, number):
    scan_readers = {}
    for found, pins in flops(text):
        scan_readers.setdefault(pins.get("SCD", "").strip(), []).append(found)
    for index, (found, pins) in enumerate(flops(text), 1):
        readers = scan_readers.get(pins.get("Q", "").strip(), [])
        if index >= number and len(readers) == 1:
            successor = readers[0]
            print(f"corrupt_chain: {found.group(2)} skipped, {successor.group(2)} now reads {pins['SCD'].strip()}",
                  file=sys.stderr)
            return replace_scan_input(text, successor, pins["SCD"])
    sys.exit(f"corrupt_chain: no flop from number {number} on feeds a scan input directly")


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Copy a stitched netlist with one chain broken.")
    parser.add_argument("mode", choices=["cut", "skip"])
    parser.add_argument("netlist")
    parser.add_argument("--flop", type=int, default=1000, help="scan flop number, counted in file order")
    options = parser.parse_args()
    with open(options.netlist) as handle:
        netlist = handle.read()
    sys.stdout.write({"cut": cut, "skip": skip}[options.mode](netlist, options.flop))
