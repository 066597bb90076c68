import argparse
import collections
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True)
parser.add_argument("--commit", required=True)
parser.add_argument("--release", required=True)
parser.add_argument("--form", required=True, choices=("115", "125", "lp", "spare"))
args = parser.parse_args()


def read(path):
    with open(os.path.join(args.handoff, path)) as handle:
        return handle.read()


def abstract(level):
    text = read("%s/%s.lef" % (level, level))
    width, height = (float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text).groups())
    edges = collections.Counter()
    supplies = {}
    for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        layers = re.findall(r"LAYER (\S+) ;", body)
        rects = [tuple(map(float, rect)) for rect in re.findall(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", body)]
        if "USE POWER" in body or "USE GROUND" in body:
            supplies[name] = (sorted(set(layers)), rects)
            continue
        for x1, y1, x2, y2 in rects:
            side = "west" if x1 == 0 else "east" if x2 == width else "south" if y1 == 0 else "north" if y2 == height else "inside"
            edges[side, layers[0]] += 1
    obstructions = re.findall(r"LAYER (\S+) ;", text[text.index("  OBS"):]) if "  OBS" in text else []
    return width, height, edges, supplies, obstructions


def reset_bound():
    bounds = set(re.findall(r"set_max_delay (\S+) -ignore_clock_latency -from \[get_ports \{core_rst_n hresetn\}\]",
                            read("dsc_top/dsc_top.func.slow.sdc")))
    if len(bounds) != 1:
        sys.exit("handoff_readme: %d reset bounds in the top's func constraints" % len(bounds))
    return bounds.pop()


def revision(level, mode, corner):
    text = read("%s/%s_%s_%s.lib" % (level, level, mode, corner))
    match = re.search(r"Cell library sg13g2_stdcell revision ([\d.]+)", text[:2000])
    if not match:
        sys.exit("handoff readme: %s %s %s view names no cell library revision" % (level, mode, corner))
    return match.group(1)


def clock_periods():
    periods = {}
    for mode in ("func", "shift"):
        for name, period in re.findall(r"create_clock -name (\S+) -period ([\d.]+)", read("dsc_top/dsc_top.%s.slow.sdc" % mode)):
            periods[name] = float(period)
    return periods


def clock_latency(level, mode, corner):
    text = read("%s/%s_%s_%s.lib" % (level, level, mode, corner))
    found = {}
    for pin, body in re.findall(r'pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        for kind in ("min", "max"):
            match = re.search(r"timing_type : %s_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\(\"([\d.]+)" % kind, body)
            if match:
                found.setdefault(pin, {})[kind] = float(match.group(1))
    return found


def clock_gates(level):
    return len(re.findall(r"^\s*sg13g2_slgcp_\d+ ", read("%s/%s.v" % (level, level)), re.M))


def spare_cells(level):
    names = re.findall(r"^\s*(sg13g2_\w+) (spare_c(\d+)_\w+) ", read("%s/%s.v" % (level, level)), re.M)
    return len(names), len({cluster for _, _, cluster in names})


def wire_corrections(level, mode, corner):
    text = read("%s/%s_%s_%s.lib" % (level, level, mode, corner))
    found = {}
    pattern = r'pin\("([^"]+)"\) \{\n(?:\s*/\* Asynchronous reset.*\n)?\s*/\* Arcs from this pin corrected for the resistance of its wire with a (\S+) driver: ' \
        r'setup and delay arcs less ([\d.]+)/([\d.]+) ns'
    for pin, driver, rise, fall in re.findall(pattern, text):
        found[pin] = (driver, max(float(rise), float(fall)))
    return found


def clock_wire_corrections(level, mode, corner):
    text = read("%s/%s_%s_%s.lib" % (level, level, mode, corner))
    found = {}
    pattern = r'pin\("([^"]+)"\) \{\n\s*/\* Arcs related to this clock pin corrected for the resistance of its wire with a (\S+) driver: ' \
        r'delay and hold arcs less ([-\d.]+)/([-\d.]+) ns, setup arcs plus ([-\d.]+)/([-\d.]+) ns'
    for pin, driver, late_rise, late_fall, early_rise, early_fall in re.findall(pattern, text):
        found[pin] = (driver, max(float(late_rise), float(late_fall)), max(float(early_rise), float(early_fall)))
    return found


lines = []
say = lines.append

say("Mistletoe-DSC hand-off views")
say("============================")
say("")
if args.form == "115":
    say("Release %s, the 115.2 MHz grade, built by 'make handoff' from commit %s. MANIFEST holds the" % (args.release, args.commit))
    say("sha256 of every file; 'grep -v \"^#\" MANIFEST | sha256sum -c' checks them.")
    say("")
    say("The lane is release 1.0's. The top is release 1.0's RTL with release 1.7's change to the AHB")
    say("slave, which sees the core reset through a synchroniser of its pin on hclk, laid out again and")
    say("then given the ECO of release 1.2, which rounds the pixel counts to the nearest, with the")
    say("scaled count kept in quarter counts (the specification's section Changes after release 1.0).")
    say("Both levels keep release 1.0's die, pin shapes and pin order, so the grade is a drop-in for")
    say("release 1.3. The views hold the shift mode, the reset bound in the func views and the coupled")
    say("parasitics, as release 1.3's did.")
    say("")
elif args.form == "125":
    periods = clock_periods()
    core = periods["clk_core"]
    say("Release %s, the %.0f MHz grade, built by 'make handoff' from commit %s. MANIFEST holds the" % (args.release, 1000 / core, args.commit))
    say("sha256 of every file; 'grep -v \"^#\" MANIFEST | sha256sum -c' checks them.")
    say("")
    say("clk_core runs at %.3f ns (%.0f MHz), hclk at %.1f ns and clk_scan at %.1f ns in shift mode." % (
        core, 1000 / core, periods["hclk"], periods["clk_scan"]))
    say("Both levels were built from release 1.2's RTL with the quarter-count rounding and with")
    say("release 1.7's change to the AHB slave, which sees the core reset through a synchroniser of")
    say("its pin on hclk (the specification's sections Changes after release 1.0 and The 125 MHz")
    say("grade), so the top is no ECO. The grade keeps release 1.0's die, pin shapes and pin order at")
    say("both levels, and its ports, modes and port budgets in ns are the 115.2 MHz grade's, so it is")
    say("a drop-in for release 1.4. Every bound of one clk_core period, the reset pins' and the")
    say("crossings', is %.3f ns. The views, parasitics and constraints are written as for the" % core)
    say("115.2 MHz grade.")
    say("")
elif args.form == "lp":
    periods = clock_periods()
    core = periods["clk_core"]
    gates = {level: clock_gates(level) for level in ("dsc_lane", "dsc_top")}
    if not all(gates.values()):
        sys.exit("handoff_readme: no clock gate in the netlist of %s" % " or ".join(level for level in gates if not gates[level]))
    say("Release %s, the low-power revision of the %.1f MHz grade, built by 'make handoff' from" % (args.release, 1000 / core))
    say("commit %s. MANIFEST holds the sha256 of every file; 'grep -v \"^#\" MANIFEST | sha256sum -c'" % args.commit)
    say("checks them.")
    say("")
    say("clk_core runs at %.3f ns, hclk at %.1f ns and clk_scan at %.1f ns in shift mode." % (
        core, periods["hclk"], periods["clk_scan"]))
    say("The revision is release 1.2's function with clock gates on the register groups that are")
    say("idle on most cycles and with release 1.7's change to the AHB slave, which sees the core")
    say("reset through a synchroniser of its pin on hclk. Both levels were built from that RTL, so the top is no ECO. The revision")
    say("keeps release 1.0's die, pin shapes and pin order at both levels, and its ports, modes,")
    say("constraints and port budgets are the 115.2 MHz grade's, so it is a drop-in for releases 1.3")
    say("and 1.5. The netlists hold the clock gates as sg13g2_slgcp cells, %d in dsc_lane.v and %d in" % (
        gates["dsc_lane"], gates["dsc_top"]))
    say("dsc_top.v, the gates that release 1.3 already had among them. Every gate has scan_en as its")
    say("test enable and is open in shift mode. The gates move the clock arrivals at the")
    say("registers, so the views' clock latency and the budgets' reference in the constraint copies")
    say("are the revision's own. The views, parasitics and constraints are written as for the")
    say("115.2 MHz grade.")
    say("")
elif args.form == "spare":
    periods = clock_periods()
    core = periods["clk_core"]
    spares = {level: spare_cells(level) for level in ("dsc_lane", "dsc_top")}
    if not all(count for count, _ in spares.values()):
        sys.exit("handoff_readme: no spare cell in the netlist of %s" % " or ".join(level for level in spares if not spares[level][0]))
    say("Release %s, the spare-cell base of the low-power revision at %.1f MHz, built by 'make" % (args.release, 1000 / core))
    say("handoff' from commit %s. MANIFEST holds the sha256 of every file;" % args.commit)
    say("'grep -v \"^#\" MANIFEST | sha256sum -c' checks them.")
    say("")
    say("clk_core runs at %.3f ns, hclk at %.1f ns and clk_scan at %.1f ns in shift mode." % (
        core, periods["hclk"], periods["clk_scan"]))
    say("The base has the low-power revision's function and synthesized netlists, with release")
    say("1.7's change to the AHB slave, which sees the core reset through a synchroniser of its pin")
    say("on hclk, laid out with clusters of spare cells, so that a later change of")
    say("function can be made on the metal and via masks alone. It keeps release 1.0's die, pin")
    say("shapes and pin order at both levels, and its ports, modes, constraints and port budgets are")
    say("the 115.2 MHz grade's, so it is a drop-in for releases 1.3 to 1.6. The netlists hold the")
    say("spares as spare_cNN_* cells, %d in %d clusters in dsc_lane.v" % spares["dsc_lane"])
    say("and %d in %d clusters in dsc_top.v. Their inputs are tied and their outputs left open. Each" % spares["dsc_top"])
    say("cluster's spare flop sits under the cluster's spare clock gate on the free clock tree and is")
    say("in a scan chain. The views, parasitics and constraints are written as for the 115.2 MHz")
    say("grade.")
    say("")
say("Each level has a folder of its own, dsc_lane and dsc_top. The top contains four dsc_lane")
say("instances and two table SRAMs, each lane three more, 14 RM_IHPSG13_2P_512x32_c2_bm_bist in all.")
say("")
say("Files of each level (LEVEL is dsc_lane or dsc_top)")
say("--------------------------------------------------")
say("")
files = [
    ("LEVEL.odb, LEVEL.def", "routed database of the router and its DEF"),
    ("LEVEL.gds", "merged layout; the top's holds the lanes' layout and the SRAMs"),
    ("LEVEL.lef", "abstract: pins on the edges, obstructions by layer, supply pins"),
    ("LEVEL_MODE_CORNER.lib", "timing view of the func or shift mode at slow, typ or fast"),
    ("LEVEL.v", "routed netlist with the scan chains, fill cells left out"),
    ("parasitics/CORNER.spef", "parasitics at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C"),
    ("LEVEL.MODE.CORNER.sdc", "constraints of the func and shift modes for one corner"),
    ("dsc_top.func.internal.sdc", "the top's own crossing exceptions, for timing it from its netlist"),
    ("LEVEL_offsets.txt", "scheduled SRAM clock pins with their offsets and slacks"),
]
for name, text in files:
    say("%-38s %s" % (name, text))
say("")
say("The .odb is in the router's own database format, which OpenROAD does not read; the DEF")
say("with the technology, cell, SRAM and lane LEFs serves other tools.")

say("")
say("Parasitics")
say("----------")
say("")
say("The kit's extraction rules hold a single process corner. typ_1p20V_25C.spef is the nominal")
say("extraction of the routed level with those rules and the via resistances of the technology LEF,")
say("with coupling capacitors kept: a coupling of less than 0.1 fF between two nets is grounded.")
say("Each coupling capacitor is listed in the sections of both its nets. slow_1p08V_125C.spef and")
say("fast_1p32V_m40C.spef are the same file with every capacitance, ground, coupling and net")
say("totals alike, multiplied by 1.12 or 0.88 and every resistance unchanged. Sign-off derives its")
say("slow and fast corners from the same rules by the same factors.")

say("")
say("Timing views")
say("------------")
say("")
revisions = sorted({revision(level, mode, corner) for level in ("dsc_lane", "dsc_top")
                    for mode in ("func", "shift") for corner in ("slow", "typ", "fast")})
say("The Liberty views are written on the kit's sg13g2_stdcell Liberty, revision %s, which each" % ", ".join(revisions))
say("view names in its second line. The func views model the functional mode (test_mode and")
say("scan_en low) on clk_core and hclk. The shift views model scan shift (test_mode and scan_en")
say("high) on clk_scan, which the lane takes on its clk_core pin. Each view is written in a session")
say("that loads its mode and corner alone, from the constraints without their driving cells, on")
say("its corner's SPEF above. The top's views time the lanes by the lanes' views of the same mode.")
say("Both levels carry their clock latency as min_clock_tree_path and max_clock_tree_path arcs.")
say("At the first table point (in ns):")
say("")
for level in ("dsc_lane", "dsc_top"):
    for mode in ("func", "shift"):
        for corner in ("slow", "typ", "fast"):
            for pin, latency in sorted(clock_latency(level, mode, corner).items()):
                say("  %-9s %-5s %-5s %-9s min %.3f  max %.3f" % (level, mode, corner, pin, latency.get("min", 0), latency.get("max", 0)))
say("")
say("core_rst_n and hresetn are asynchronous resets, synchronised inside the top. In the func")
say("constraints each is bounded by a maximum delay of %s ns to the registers, with clock latency" % reset_bound())
say("ignored. The model writer drops that bound and credits the clock latency, so the written setup")
say("arcs of both pins are raised to the block's own figure at zero slew, and count no latency. Time")
say("the pins with the constraints' bound (the set_max_delay on both pins) and these arcs. In shift")
say("mode both pins pass the synchronisers and are timed against clk_scan like the data ports.")
say("scan_en and test_mode have no arcs in either mode, since each mode's constraints hold them")
say("constant.")
say("")
corrections = wire_corrections("dsc_top", "func", "slow")
drivers = sorted({driver for driver, _ in corrections.values()})
say("The model writer lumps the wire from each input pin to its first cells into the pin's")
say("capacitance, so a driver outside sees that wire without its resistance and comes out slower")
say("than on the routed wire, while the arcs already hold the wire's own delay. Where the")
say("difference for the constraints' driving cell (%s) reaches 0.0005 ns, the arcs from" % ", ".join(drivers or ["sg13g2_buf_4"]))
say("the pin are moved by it: setup and delay arcs down, hold arcs up. Each such pin names its")
say("figures in a comment, and with another driving cell the figures differ. The top's pins at")
say("slow in the func mode, by the larger late figure:")
say("")
for pin, (driver, move) in sorted(corrections.items(), key=lambda item: -item[1][1]):
    say("  %-15s %.4f ns" % (pin, move))
say("")
say("The clock pins' wires are lumped in the same way, and the model's clock arcs take the pin's")
say("slew as a ramp into the routed wire, so under the driving cell the clock reaches the registers")
say("later in the view than on the routed wire. Where that lag reaches 0.0005 ns, every arc related")
say("to the clock pin is moved by it: delay and hold arcs down by the late figure, setup arcs up by")
say("the early one, and the pin's clock tree arcs down. The reset pins' bounded setup arcs keep")
say("their figure. The top's clock pins at slow, late and early figures:")
say("")
for mode in ("func", "shift"):
    for pin, (driver, late, early) in sorted(clock_wire_corrections("dsc_top", mode, "slow").items()):
        say("  %-6s %-15s %.4f %.4f ns" % (mode, pin, late, early))
say("")

say("Abstracts")
say("---------")
for level in ("dsc_lane", "dsc_top"):
    width, height, edges, supplies, obstructions = abstract(level)
    say("")
    say("%s is %.2f by %.2f um. Signal pins by edge and layer:" % (level, width, height))
    for (side, layer), count in sorted(edges.items()):
        say("  %-6s %-9s %4d" % (side, layer, count))
    say("Obstructions cover the whole outline on %s." % ", ".join(obstructions))
    for name, (layers, rects) in sorted(supplies.items()):
        horizontal = [rect for rect in rects if rect[2] - rect[0] > rect[3] - rect[1]]
        vertical = [rect for rect in rects if rect not in horizontal]
        text = "%s on %s: %d shapes" % (name, "/".join(layers), len(rects))
        for kind, group, across in (("east-west", horizontal, 1), ("north-south", vertical, 0)):
            if not group:
                continue
            spans = collections.Counter((round(rect[across + 2] - rect[across], 3)) for rect in group)
            starts = sorted(rect[across] for rect in group)
            steps = collections.Counter(round(b - a, 2) for a, b in zip(starts, starts[1:]))
            pitch = steps.most_common(1)[0][0] if steps else 0
            text += ", %d %s (width %s um, pitch %.1f um" % (
                len(group), kind, "/".join("%g" % span for span in sorted(spans)), pitch)
            lengths = collections.Counter(round(rect[3 - across] - rect[1 - across], 2) for rect in group)
            text += ", lengths %s um)" % ", ".join("%g x%d" % item for item in sorted(lengths.items()))
        say(text)

say("")
say("Constraints")
say("-----------")
say("")
say("The copies are written from the project's constraints by flow/handoff_sdc.tcl and stand alone:")
say("no sourced file, no variable, no conditional. The port budgets count from the mean clock")
say("arrival at the level's registers, which differs by corner, so each mode has one file a corner,")
say("and its comments give the figures and the register they came from. The port copies name ports")
say("and clocks alone, so they also serve a model of the level under a wrapper with the same port")
say("names. dsc_top.func.internal.sdc holds the exceptions on cells inside the top; read it after")
say("the corner's port copy when the top is timed from its netlist. The copies keep the ports'")
say("driving cell (sg13g2_buf_4) and load (10 fF).")

say("")
say("SRAM clock offsets")
say("------------------")
say("")
say("LEVEL_offsets.txt is the finish stage's table: each scheduled SRAM clock pin, its clock")
say("arrival and offset against the register mean, the path it serves, and the setup and hold")
say("slack before and after the offset at the slow and fast corners.")

sys.stdout.write("\n".join(lines) + "\n")
