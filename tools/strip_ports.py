#!/usr/bin/env python3
import re
import sys


def strip(text, top, names):
    header = re.compile(rf"(\bmodule\s+\\?{re.escape(top)}\s*)\((.*?)\)\s*;", re.S)
    found = header.search(text)
    if not found:
        sys.exit(f"strip_ports: module {top} not found")
    ports = [port.strip() for port in found.group(2).split(",")]
    kept = [port for port in ports if port not in names]
    if len(kept) == len(ports):
        sys.exit(f"strip_ports: {top} has none of the ports {' '.join(names)}")
    text = text[:found.start()] + found.group(1) + "(" + ", ".join(kept) + ");" + text[found.end():]

    # Only the top module's declarations change; it runs to the first endmodule after its header.
    start = found.start()
    end = text.index("endmodule", start)
    body = text[start:end]
    for name in names:
        body = re.sub(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(name)}\s*;)", r"\1wire\2", body, flags=re.M)
    return text[:start] + body + text[end:]


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit("usage: strip_ports.py NETLIST TOP PORT..")
    source, top, names = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        sys.stdout.write(strip(handle.read(), top, names))
