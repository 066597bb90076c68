"""Duty table of the register groups: enable duty on the workload against sign-off's power.

Reads the duty counts that tests/power/duty.sv prints on the workload run, and a
level's routed netlist with sign-off's power/instances.tsv, and writes one row per
register group with the group's register power, its share of the leaf buffers, the
saving that a clock gate would bring after its own cost, and the decision taken.
"""
import argparse
import collections
import re

# The gate's own cost: sign-off's figure for the lane's snapshot gate, which is
# almost always closed, and about 3 uW more at full duty for its output net.
GATE_IDLE_UW = 1.7
GATE_ACTIVE_UW = 3.0

# GROUPS
# level, unit, group, register names, enable of the proposed gate (or of the
# registers where none is proposed), decision, reason
GROUPS = [
    ("lane", "lane", "reset", ["rst_q"], "every cycle", "free", "reset register"),
    ("lane", "input", "input_word", ["u_input.word"], "every cycle", "free",
     "loaded with every west word; a gate on west_valid would time from the port for 0.04 mW"),
    ("lane", "input", "input_control", ["u_input.word_valid", "u_input.west_ready"], "every cycle", "free", "flow control"),
    ("lane", "input", "input_dropped", ["u_input.status_dropped"], "dropped", "free",
     "saving under 0.1 mW"),
    ("lane", "fifo", "fifo_counts", ["u_fifo.write_count", "u_fifo.fetch_count", "u_fifo.emit_count", "u_fifo.emit_tag",
                                      "u_fifo.sram_count"], "every cycle", "free", "change with every event"),
    ("lane", "fifo", "fifo_ram_control", ["u_fifo.ram_write", "u_fifo.ram_read", "u_fifo.ram_returning"], "every cycle",
     "free", "access strobes"),
    ("lane", "fifo", "fifo_ram_ports", ["u_fifo.ram_write_addr", "u_fifo.ram_write_data", "u_fifo.ram_read_addr"],
     "to_sram | read_now", "gated", "loaded every cycle, read by the SRAM only after an access"),
    ("lane", "fifo", "fifo_slots", ["u_fifo.slot_data"], "slot_push | take_slot", "gated", "idle on the workload"),
    ("lane", "fifo", "fifo_slot_count", ["u_fifo.slot_count", "u_fifo.slots_empty"], "every cycle", "free", "4 registers"),
    ("lane", "fifo", "fifo_queue_count", ["u_fifo.queue_count"], "every cycle", "free", "2 registers"),
    ("lane", "fifo", "fifo_queue", ["u_fifo.queue_position0", "u_fifo.queue_number0", "u_fifo.queue_position1",
                                     "u_fifo.queue_number1"], "queue_push | queue_pop", "gated", "idle on the workload"),
    ("lane", "fifo", "fifo_bounds", ["u_fifo.prompt_span", "u_fifo.delayed_span", "u_fifo.delayed_end"], "every cycle",
     "free", "static, but an enable would time from the configuration ports through adders"),
    ("lane", "fifo", "fifo_item_valid", ["u_fifo.item_event", "u_fifo.item_marker"], "advance", "free", "2 registers"),
    ("lane", "fifo", "fifo_item_data", ["u_fifo.item_"], "an item taken", "gated", "bubbles need no fields"),
    ("lane", "window", "window_entries", ["u_window.open", "u_window.counts", "u_window.marker", "u_window.strip",
                                          "u_window.segment", "u_window.bin", "u_window.time_stamp", "u_window.tag",
                                          "u_window.distance", "u_window.pending", "u_window.pending_bin"],
     "reset, or advance & (item or window not empty)", "gated", "the largest group; idle between frames"),
    ("lane", "window", "window_exit_pending", ["u_window.exit_pending"], "every cycle", "free", "1 register"),
    ("lane", "window", "window_pulses", ["u_window.accidental_hit", "u_window.frame_closed", "u_window.accidental_segment"],
     "every cycle", "free", "pulses"),
    *[("lane", "accidental", f"accidental_live{segment}", [f"u_accidental.live[{24 * segment + bit}]" for bit in range(24)],
       f"reset, frame_closed | hit on segment {segment}", "gated", "one gate a segment") for segment in range(8)],
    ("lane", "accidental", "accidental_snapshot", ["u_accidental.snapshot"], "frame_closed", "gated (released)",
     "gated since release 1.0"),
    ("lane", "accidental", "accidental_select", ["u_accidental.select"], "every cycle", "free", "3 registers"),
    ("lane", "accidental", "accidental_read", ["u_accidental.acc_count"], "reset, or selected snapshot differs", "gated",
     "loaded every cycle with unchanged data"),
    ("lane", "counter", "counter_pipeline_valid", ["u_counter.enter_event", "u_counter.enter_marker",
                                                   "u_counter.request_event", "u_counter.request_marker",
                                                   "u_counter.access_event", "u_counter.access_marker",
                                                   "u_counter.update_event"], "every cycle", "free", "valid bits"),
    ("lane", "counter", "counter_pipeline_data", ["u_counter.enter_pixel", "u_counter.enter_bin", "u_counter.enter_tag",
                                                  "u_counter.enter_number", "u_counter.request_addr",
                                                  "u_counter.request_half", "u_counter.request_tag",
                                                  "u_counter.request_number", "u_counter.access_addr",
                                                  "u_counter.access_half", "u_counter.access_tag",
                                                  "u_counter.access_number", "u_counter.update_addr",
                                                  "u_counter.update_half", "u_counter.update_tag"], "every cycle", "free",
     "busy on 63% of the cycles; the collision compares read every stage"),
    ("lane", "counter", "counter_clear", ["u_counter.clearing", "u_counter.clear_addr"], "reset or clearing", "gated",
     "runs only after reset"),
    ("lane", "counter", "counter_state", ["u_counter.active_tag", "u_counter.other_state", "u_counter.frame_toggle",
                                          "u_counter.frame_number"], "marker or drain event", "free",
     "each state waits for one event, so a gate on all four events would leave hold branches that never run"),
    ("lane", "counter", "counter_bank_ports", ["u_counter.bank_read", "u_counter.bank_write", "u_counter.bank_count_write",
                                               "u_counter.bank_read_addr", "u_counter.bank_write_addr"], "every cycle",
     "free", "SRAM port registers, busy with every event"),
    ("lane", "counter", "counter_history", ["u_counter.newer_valid", "u_counter.hit_newer", "u_counter.hit_older",
                                            "u_counter.read_data", "u_counter.newer_addr", "u_counter.newer_tag",
                                            "u_counter.newer_data", "u_counter.older_data"], "every cycle", "free",
     "read data path; no enable may come after SRAM read data"),
    ("lane", "drain", "drain_start", ["u_drain.start"], "every cycle", "free", "1 register"),
    ("lane", "drain", "drain_unit", ["u_drain.draining", "u_drain.next_addr", "u_drain.issued", "u_drain.issued_addr",
                                     "u_drain.issued_last", "u_drain.fetched", "u_drain.fetched_last", "u_drain.slot",
                                     "u_drain.slot_count", "u_drain.valid"], "reset, drain under way or words held", "gated",
     "idle between drains"),
    ("top", "pixel_output", "output_east_data", ["u_pixel_output.east_data_q"], "reset, or a word enters east", "gated",
     "idle between frames"),
    ("top", "pixel_output", "output_control", ["u_pixel_output.east_valid_q", "u_pixel_output.east_last_q",
                                               "u_pixel_output.write_pointer", "u_pixel_output.read_pointer",
                                               "u_pixel_output.queue_count", "u_pixel_output.frame_sent_q",
                                               "u_pixel_output.owed"], "every cycle", "free", "flow control"),
    ("top", "pixel_output", "output_queue0", ["u_pixel_output.queue0"], "push to entry 0", "gated", "idle"),
    ("top", "pixel_output", "output_queue1", ["u_pixel_output.queue1"], "push to entry 1", "gated", "idle"),
    ("top", "pixel_path", "path_gated", ["u_pixel_path."], "path_enable", "gated (released)",
     "gated since release 1.0"),
    ("top", "core_access", "access_held", ["u_core_access.address_q", "u_core_access.write_q", "u_core_access.data_q"],
     "request in IDLE", "gated", "held between accesses"),
    ("top", "core_access", "access_read_data", ["u_core_access.read_data_q"], "read states", "gated",
     "held between accesses"),
    ("top", "core_access", "access_control", ["u_core_access.state", "u_core_access.wait_count",
                                              "u_core_access.acknowledge_q", "u_core_access.select_q",
                                              "u_core_access.reset_q", "u_core_access.deadtime_", "u_core_access.weight_",
                                              "u_core_access.config_write_q", "u_core_access.error_q"], "every cycle",
     "free", "state and strobes"),
    ("top", "sequencer", "sequencer_toggle", ["u_sequencer.toggle_q"], "every cycle", "free", "4 registers"),
    ("top", "sequencer", "sequencer_number", ["u_sequencer.number_q"], "reset, or a lane's number differs", "gated",
     "loaded every cycle with unchanged data"),
    ("top", "sequencer", "sequencer_control", ["u_sequencer.state", "u_sequencer.plan", "u_sequencer.active",
                                               "u_sequencer.send", "u_sequencer.word_count", "u_sequencer.seen_q",
                                               "u_sequencer.drain_start_q", "u_sequencer.drain_ready_q",
                                               "u_sequencer.output_pending", "u_sequencer.current_number_q",
                                               "u_sequencer.discarded_q"], "every cycle", "free", "state"),
    ("top", "config", "config_fields", ["u_config.enable_q", "u_config.window_q", "u_config.delay_q"], "config write",
     "gated (released)", "gated since release 1.0"),
    ("top", "config", "config_counters", ["u_config.frames_sent_q", "u_config.frames_discarded_q",
                                          "u_config.last_sent_q"], "reset, frame sent or discarded", "gated", "idle"),
    ("top", "config", "config_read_data", ["u_config.read_data_q"], "reset, or addressed word differs", "gated",
     "loaded every cycle with unchanged data"),
    ("top", "top", "synchronisers", ["u_core_reset_sync.", "u_bus_reset_sync.", "u_core_reset_bus_sync.",
                                     "u_core_access.u_", "u_ahb_slave.u_"], "every cycle", "free", "synchronisers"),
    ("top", "ahb_slave", "bus_read_data", ["u_ahb_slave.read_data_q"], "read acknowledge", "free",
     "hclk port registers, 0.17 mW for the whole slave; the port-skew bound outweighs the saving"),
    ("top", "ahb_slave", "bus_address", ["u_ahb_slave.address_q", "u_ahb_slave.write_q"], "address phase", "free",
     "as above"),
    ("top", "ahb_slave", "bus_write_data", ["u_ahb_slave.data_q"], "write data phase", "free", "as above"),
    ("top", "ahb_slave", "bus_control", ["u_ahb_slave.state", "u_ahb_slave.readyout_q", "u_ahb_slave.resp_q",
                                         "u_ahb_slave.request_q"], "every cycle", "free", "state"),
]

REGISTER = re.compile(r"sg13g2_(sdfrbp|dfrbp|sdfbbp|dllr|slgcp)")


def read_power(path):
    power = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            power[name] = (cell, float(internal) + float(switching) + float(leakage))
    return power


def read_clock_drivers(path):
    """Each register's clock driver and each driver's register count."""
    text = open(path).read()
    drivers = {}
    clocks = {}
    for match in re.finditer(r"\n\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S):
        cell, name, pins = match.groups()
        name = name.lstrip("\\")
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins))
        output = pins.get("X") or pins.get("GCLK")
        if output and (cell.startswith("sg13g2_buf") or "slgcp" in cell):
            drivers[output] = name
        if "CLK" in pins and "GATE" not in pins and REGISTER.match(cell):
            clocks[name] = pins["CLK"]
    owner = {register: drivers.get(net) for register, net in clocks.items()}
    fanout = collections.Counter(owner.values())
    return owner, fanout


def read_duty(path, scope):
    duty = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 8 and fields[0] == "DUTY" and fields[1].startswith(scope):
            name, width, cycles, enabled, gated, changed = fields[2], *map(int, fields[3:])
            duty[name] = (width, cycles, enabled, gated, changed)
    return duty


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--duty", required=True, help="log of the workload run with the duty monitor")
    parser.add_argument("--level", required=True, choices=["lane", "top"])
    parser.add_argument("--scope", required=True, help="monitor scope in the log, such as dsc_tb.dut.u_lane0.u_duty")
    parser.add_argument("--netlist", required=True, help="the level's routed netlist")
    parser.add_argument("--power", required=True, help="sign-off's power/instances.tsv of the level")
    args = parser.parse_args()

    duty = read_duty(args.duty, args.scope)
    if args.level == "top":
        duty.update(read_duty(args.duty, args.scope + "_bus"))
    power = read_power(args.power)
    owner, fanout = read_clock_drivers(args.netlist)
    registers = [name for name, (cell, _) in power.items() if REGISTER.match(cell) and "slgcp" not in cell]

    print(f"{'unit':<13}{'group':<24}{'regs':>5}  {'enable':<48}{'active':>8}{'regs mW':>9}{'leaf mW':>9}"
          f"{'saving mW':>11}  decision")
    claimed = set()
    total_saving = 0.0
    for level, unit, group, names, enable, decision, reason in GROUPS:
        if level != args.level:
            continue
        if group not in duty and enable == "every cycle":
            duty[group] = (0, 1, 1, 1, 0)
        if group not in duty:
            raise SystemExit(f"duty_table: no duty line for {group} in {args.duty}")
        members = [name for name in registers if name not in claimed and
                   any(name.startswith(prefix) if prefix.endswith((".", "_")) else
                       re.sub(r"\[\d+\]\$.*|\$.*", "", name) == prefix or name.startswith(prefix + "$") or
                       name.split("$")[0] == prefix for prefix in names)]
        if not members:
            raise SystemExit(f"duty_table: no register of {group} in {args.power}")
        claimed.update(members)
        register_mw = sum(power[name][1] for name in members) * 1e3
        leaf_mw = 0.0
        for name in members:
            driver = owner.get(name)
            if driver and driver in power and fanout[driver]:
                leaf_mw += power[driver][1] / fanout[driver] * 1e3
        width, cycles, enabled, gated, changed = duty[group]
        active = gated / cycles
        saving = (1.0 - active) * (register_mw + leaf_mw) - (GATE_IDLE_UW + GATE_ACTIVE_UW * active) * 1e-3
        counted = decision == "gated"
        if counted:
            total_saving += saving
        print(f"{unit:<13}{group:<24}{len(members):>5}  {enable:<48}{100 * active:>7.1f}%{register_mw:>9.3f}"
              f"{leaf_mw:>9.3f}{saving if counted else 0.0:>11.3f}  {decision}: {reason}")
    left = [name for name in registers if name not in claimed]
    print(f"registers in no group: {len(left)} ({', '.join(sorted(set(n.split('[')[0].split('$')[0] for n in left))) or 'none'})")
    print(f"expected saving of the new gates: {total_saving:.2f} mW")


if __name__ == "__main__":
    main()
