// Enable duty of every register group on the workload, bound into the lanes and the top.

// GROUP NAME, WIDTH, ENABLE, GATE, VALUE
// Counts the cycles on which the register's own enable and the proposed gate's
// enable are high, and the edges at which the group's value changed.
`define DUTY_GROUP(NAME, WIDTH, ENABLE, GATE, VALUE) \
  logic [WIDTH-1:0] NAME``_last; \
  longint NAME``_enabled = 0; \
  longint NAME``_gated = 0; \
  longint NAME``_changed = 0; \
  always @(posedge clock) begin \
    NAME``_enabled += (ENABLE) ? 1 : 0; \
    NAME``_gated += (GATE) ? 1 : 0; \
    NAME``_changed += ((VALUE) !== NAME``_last) ? 1 : 0; \
    NAME``_last = (VALUE); \
  end \
  final $display("DUTY %m %s %0d %0d %0d %0d %0d", `"NAME`", WIDTH, cycles, NAME``_enabled, NAME``_gated, NAME``_changed);

module dsc_duty_lane (input clock);
  longint cycles = 0;

  always @(posedge clock) cycles += 1;

  // INPUT
  `DUTY_GROUP(input_word, 40, 1'b1, 1'b1, u_input.word)
  `DUTY_GROUP(input_control, 2, 1'b1, 1'b1, {u_input.word_valid, u_input.west_ready})
  `DUTY_GROUP(input_dropped, 16, u_input.dropped, u_input.dropped, u_input.status_dropped)

  // FIFO
  `DUTY_GROUP(fifo_counts, 41, 1'b1, 1'b1, {u_fifo.write_count, u_fifo.fetch_count, u_fifo.emit_count, u_fifo.emit_tag, u_fifo.sram_count})
  `DUTY_GROUP(fifo_ram_control, 3, 1'b1, 1'b1, {u_fifo.ram_write, u_fifo.ram_read, u_fifo.ram_returning})
  `DUTY_GROUP(fifo_ram_ports, 50, 1'b1, u_fifo.to_sram | u_fifo.read_now,
    {u_fifo.ram_write_addr, u_fifo.ram_write_data, u_fifo.ram_read_addr})
  `DUTY_GROUP(fifo_slots, 120, u_fifo.slot_push | u_fifo.take_slot, u_fifo.slot_push | u_fifo.take_slot, u_fifo.slot_data)
  `DUTY_GROUP(fifo_slot_count, 4, 1'b1, 1'b1, {u_fifo.slot_count, u_fifo.slots_empty})
  `DUTY_GROUP(fifo_queue_count, 2, 1'b1, 1'b1, u_fifo.queue_count)
  `DUTY_GROUP(fifo_queue, 36, u_fifo.queue_push | u_fifo.queue_pop, u_fifo.queue_push | u_fifo.queue_pop,
    {u_fifo.queue_position0, u_fifo.queue_number0, u_fifo.queue_position1, u_fifo.queue_number1})
  `DUTY_GROUP(fifo_bounds, 30, 1'b1, 1'b1, {u_fifo.prompt_span, u_fifo.delayed_span, u_fifo.delayed_end})
  `DUTY_GROUP(fifo_item_valid, 2, u_fifo.advance, u_fifo.advance, {u_fifo.item_event, u_fifo.item_marker})
  `DUTY_GROUP(fifo_item_data, 113, u_fifo.advance,
    u_fifo.take_slot | u_fifo.take_bypass | u_fifo.take_queued_marker | u_fifo.take_new_marker,
    {u_fifo.item_strip, u_fifo.item_strip_above, u_fifo.item_strip_below, u_fifo.item_segment,
     u_fifo.item_segment_above, u_fifo.item_segment_below, u_fifo.item_bin, u_fifo.item_time, u_fifo.item_tag,
     u_fifo.item_prompt_low, u_fifo.item_prompt_wrap, u_fifo.item_delayed_high, u_fifo.item_delayed_low,
     u_fifo.item_delayed_wrap})

  // WINDOW
  `DUTY_GROUP(window_entries, 1118, u_window.advance,
    ~u_window.reset_n | u_window.advance & (u_window.item_event | u_window.item_marker | (|u_window.open) | (|u_window.counts)
      | (|u_window.marker) | (|u_window.pending)),
    {u_window.open, u_window.counts, u_window.marker, u_window.strip, u_window.segment, u_window.bin,
     u_window.time_stamp, u_window.tag, u_window.distance, u_window.pending, u_window.pending_bin})
  `DUTY_GROUP(window_exit_pending, 1, 1'b1, 1'b1, u_window.exit_pending)
  `DUTY_GROUP(window_pulses, 5, 1'b1, 1'b1, {u_window.accidental_hit, u_window.frame_closed, u_window.accidental_segment})

  // ACCIDENTAL
  `define DUTY_LIVE(SEGMENT) \
    `DUTY_GROUP(accidental_live``SEGMENT, 24, \
      u_accidental.frame_closed | (u_accidental.hit & (u_accidental.hit_segment == SEGMENT)), \
      ~u_accidental.reset_n | u_accidental.frame_closed | (u_accidental.hit & (u_accidental.hit_segment == SEGMENT)), \
      u_accidental.live[24 * SEGMENT +: 24])
  `DUTY_LIVE(0)
  `DUTY_LIVE(1)
  `DUTY_LIVE(2)
  `DUTY_LIVE(3)
  `DUTY_LIVE(4)
  `DUTY_LIVE(5)
  `DUTY_LIVE(6)
  `DUTY_LIVE(7)
  `DUTY_GROUP(accidental_snapshot, 192, u_accidental.frame_closed, u_accidental.frame_closed, u_accidental.snapshot)
  `DUTY_GROUP(accidental_select, 3, 1'b1, 1'b1, u_accidental.select)
  `DUTY_GROUP(accidental_read, 24, 1'b1,
    ~u_accidental.reset_n | (u_accidental.acc_count != u_accidental.snapshot[24 * u_accidental.select +: 24]),
    u_accidental.acc_count)

  // COUNTER
  `DUTY_GROUP(counter_pipeline_valid, 7, 1'b1, 1'b1,
    {u_counter.enter_event, u_counter.enter_marker, u_counter.request_event, u_counter.request_marker,
     u_counter.access_event, u_counter.access_marker, u_counter.update_event})
  `DUTY_GROUP(counter_pipeline_data, 68, 1'b1, 1'b1,
    {u_counter.enter_pixel, u_counter.enter_bin, u_counter.enter_tag, u_counter.enter_number,
     u_counter.request_addr, u_counter.request_half, u_counter.request_tag, u_counter.request_number,
     u_counter.access_addr, u_counter.access_half, u_counter.access_tag, u_counter.access_number,
     u_counter.update_addr, u_counter.update_half, u_counter.update_tag})
  `DUTY_GROUP(counter_clear, 10, 1'b1, ~u_counter.reset_n | u_counter.clearing, {u_counter.clearing, u_counter.clear_addr})
  `DUTY_GROUP(counter_state, 12, 1'b1,
    u_counter.marker_pass | u_counter.access_marker | u_counter.drain_begin | u_counter.drain_done,
    {u_counter.active_tag, u_counter.other_state, u_counter.frame_toggle, u_counter.frame_number})
  `DUTY_GROUP(counter_bank_ports, 40, 1'b1, 1'b1,
    {u_counter.bank_read, u_counter.bank_write, u_counter.bank_count_write, u_counter.bank_read_addr,
     u_counter.bank_write_addr})
  `DUTY_GROUP(counter_history, 109, 1'b1, 1'b1,
    {u_counter.newer_valid, u_counter.hit_newer, u_counter.hit_older, u_counter.read_data, u_counter.newer_addr,
     u_counter.newer_tag, u_counter.newer_data, u_counter.older_data})

  // DRAIN
  `DUTY_GROUP(drain_start, 1, 1'b1, 1'b1, u_drain.start)
  `DUTY_GROUP(drain_unit, 160, 1'b1,
    ~u_drain.reset_n | u_drain.drain_begin | u_drain.draining | u_drain.issued | u_drain.fetched | u_drain.valid,
    {u_drain.draining, u_drain.next_addr, u_drain.issued, u_drain.issued_addr, u_drain.issued_last,
     u_drain.fetched, u_drain.fetched_last, u_drain.slot, u_drain.slot_count, u_drain.valid})
endmodule

module dsc_duty_top (input clock);
  longint cycles = 0;

  always @(posedge clock) cycles += 1;

  // PIXEL OUTPUT
  `DUTY_GROUP(output_east_data, 64,
    u_pixel_output.east_free & (~u_pixel_output.queue_empty | u_pixel_output.bypass),
    ~u_pixel_output.rst_n | u_pixel_output.east_free & (~u_pixel_output.queue_empty | u_pixel_output.bypass),
    u_pixel_output.east_data_q)
  `DUTY_GROUP(output_control, 9, 1'b1, 1'b1,
    {u_pixel_output.east_valid_q, u_pixel_output.east_last_q, u_pixel_output.write_pointer,
     u_pixel_output.read_pointer, u_pixel_output.queue_count, u_pixel_output.frame_sent_q, u_pixel_output.owed})
  `DUTY_GROUP(output_queue0, 65, u_pixel_output.push & ~u_pixel_output.write_pointer,
    u_pixel_output.push & ~u_pixel_output.write_pointer, u_pixel_output.queue0)
  `DUTY_GROUP(output_queue1, 65, u_pixel_output.push & u_pixel_output.write_pointer,
    u_pixel_output.push & u_pixel_output.write_pointer, u_pixel_output.queue1)

  // PIXEL PATH
  `DUTY_GROUP(path_gated, 1174, u_pixel_path.path_enable, u_pixel_path.path_enable, u_pixel_path.pixel_data_q)
  `DUTY_GROUP(path_valid, 15, 1'b1, 1'b1,
    {u_pixel_path.input_valid, u_pixel_path.total_valid, u_pixel_path.lookup_valid, u_pixel_path.table_valid,
     u_pixel_path.slope_valid, u_pixel_path.factor_valid, u_pixel_path.second_pending, u_pixel_path.product_valid,
     u_pixel_path.scaled_valid, u_pixel_path.weighted_valid, u_pixel_path.value_valid, u_pixel_path.strip_done,
     u_pixel_path.frame_done, u_pixel_path.pixel_valid_q, u_pixel_path.pixel_last_q})

  // CORE ACCESS
  `DUTY_GROUP(access_held, 43, (u_core_access.state == 3'd0) & u_core_access.request_sync,
    (u_core_access.state == 3'd0) & u_core_access.request_sync,
    {u_core_access.address_q, u_core_access.write_q, u_core_access.data_q})
  `DUTY_GROUP(access_read_data, 32,
    (u_core_access.state == 3'd3) | ((u_core_access.state == 3'd6) & (u_core_access.wait_count == 2'd0)),
    (u_core_access.state == 3'd3) | ((u_core_access.state == 3'd6) & (u_core_access.wait_count == 2'd0)),
    u_core_access.read_data_q)
  `DUTY_GROUP(access_control, 18, 1'b1, 1'b1,
    {u_core_access.state, u_core_access.wait_count, u_core_access.acknowledge_q, u_core_access.select_q,
     u_core_access.reset_q, u_core_access.deadtime_men_q, u_core_access.deadtime_wen_q, u_core_access.deadtime_ren_q,
     u_core_access.weight_men_q, u_core_access.weight_wen_q, u_core_access.weight_ren_q, u_core_access.config_write_q,
     u_core_access.error_q})

  // SEQUENCER
  `DUTY_GROUP(sequencer_toggle, 4, 1'b1, 1'b1, u_sequencer.toggle_q)
  `DUTY_GROUP(sequencer_number, 32, 1'b1, ~u_sequencer.rst_n | (u_sequencer.frame_number != u_sequencer.number_q),
    u_sequencer.number_q)
  `DUTY_GROUP(sequencer_control, 48, 1'b1, 1'b1,
    {u_sequencer.state, u_sequencer.plan, u_sequencer.active, u_sequencer.send, u_sequencer.word_count,
     u_sequencer.seen_q, u_sequencer.drain_start_q, u_sequencer.drain_ready_q, u_sequencer.output_pending,
     u_sequencer.current_number_q, u_sequencer.discarded_q})

  // CONFIGURATION
  `DUTY_GROUP(config_fields, 19, u_config.config_enable, u_config.config_enable,
    {u_config.enable_q, u_config.window_q, u_config.delay_q})
  `DUTY_GROUP(config_counters, 40, u_config.frame_sent | u_config.frame_discarded,
    ~u_config.rst_n | u_config.frame_sent | u_config.frame_discarded,
    {u_config.frames_sent_q, u_config.frames_discarded_q, u_config.last_sent_q})
  `DUTY_GROUP(config_read_data, 32, 1'b1, ~u_config.rst_n | (u_config.read_word != u_config.read_data_q),
    u_config.read_data_q)
endmodule

module dsc_duty_bus (input clock);
  longint cycles = 0;

  always @(posedge clock) cycles += 1;

  `DUTY_GROUP(bus_read_data, 32, (u_ahb_slave.state == 3'd3) & u_ahb_slave.acknowledge_sync & ~u_ahb_slave.write_q,
    (u_ahb_slave.state == 3'd3) & u_ahb_slave.acknowledge_sync & ~u_ahb_slave.write_q, u_ahb_slave.read_data_q)
  `DUTY_GROUP(bus_address, 12, u_ahb_slave.address_phase & u_ahb_slave.legal,
    u_ahb_slave.address_phase & u_ahb_slave.legal, {u_ahb_slave.address_q, u_ahb_slave.write_q})
  `DUTY_GROUP(bus_write_data, 32, u_ahb_slave.state == 3'd1, u_ahb_slave.state == 3'd1, u_ahb_slave.data_q)
  `DUTY_GROUP(bus_control, 6, 1'b1, 1'b1,
    {u_ahb_slave.state, u_ahb_slave.readyout_q, u_ahb_slave.resp_q, u_ahb_slave.request_q})
endmodule

bind dsc_lane dsc_duty_lane u_duty (.clock(clk_core));
bind dsc_top dsc_duty_top u_duty (.clock(u_sequencer.clk));
bind dsc_top dsc_duty_bus u_duty_bus (.clock(u_ahb_slave.clk));
