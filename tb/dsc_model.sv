// Transaction-level reference model of the depth-segment combiner, used by dsc_tb as its scoreboard.
`timescale 1ns/1ps

package dsc_model;

  // CONSTANTS
  localparam int TIMESTAMP_MASK = (1 << 20) - 1;
  localparam int OFFSET_GONE = 31;
  localparam int UNKNOWN = -1;

  typedef enum bit [1:0] {BUBBLE, EVENT, ABSORBED, MARKER} entry_kind_t;

  typedef struct {
    entry_kind_t kind;
    int strip;                            // in-lane strip
    int segment;
    int bin;
    int timestamp;
    bit closed;
    bit combined;
    int offset;
    int number;                           // frame number of a marker
    int accept_edge;
  } entry_t;

  typedef struct {
    logic [39:0] word;
    int accept_edge;
  } accepted_t;

  // LANE WORDS
  function automatic logic [39:0] event_word(int strip, int segment, int bin, int timestamp);
    logic [39:0] word;
    word = '0;
    word[31:25] = strip[6:0];
    word[24:22] = segment[2:0];
    word[21:20] = bin[1:0];
    word[19:0] = timestamp[19:0];
    return word;
  endfunction

  function automatic logic [39:0] marker_word(int number);
    logic [39:0] word;
    word = '0;
    word[39:38] = 2'd1;
    word[7:0] = number[7:0];
    return word;
  endfunction

  function automatic bit neighbours(int strip_a, int segment_a, int strip_b, int segment_b);
    int strip_step;
    int segment_step;
    strip_step = strip_a > strip_b ? strip_a - strip_b : strip_b - strip_a;
    segment_step = segment_a > segment_b ? segment_a - segment_b : segment_b - segment_a;
    return strip_step <= 1 && segment_step <= 1 && (strip_step + segment_step) != 0;
  endfunction

  // ONE LANE FRAME
  class lane_frame;
    int lane;
    int number;
    int unsigned counts [512];
    int last_event_leave;                 // edge at which the last counted event left the window
    int marker_accept;
    int marker_leave;
    int drain_end;                        // edge at which its drain completed, UNKNOWN until seen
    int stall_cycles;                     // cycles its marker waited at the window exit

    function new(int lane);
      this.lane = lane;
      number = 0;
      last_event_leave = UNKNOWN;
      marker_accept = UNKNOWN;
      marker_leave = UNKNOWN;
      drain_end = UNKNOWN;
      stall_cycles = 0;
      foreach (counts[i]) counts[i] = 0;
    endfunction

    function int unsigned count(int strip, int segment, int bin);
      int unsigned word;
      word = counts[strip * 16 + segment * 2 + bin / 2];
      return bin % 2 ? word[31:16] : word[15:0];
    endfunction
  endclass

  // ACCIDENTAL SNAPSHOT
  class snapshot;
    int edge_taken;
    int unsigned counts [8];
  endclass

  // LANE
  class lane_model;
    int lane;
    int depth;
    int window;
    int delay;
    int entry_latency;                    // acceptance edge to entry edge with the FIFO empty
    int resume_latency;                   // drain completion edge to the first window step after a stall

    entry_t ring [];
    int newest;
    accepted_t pending [$];
    int done_edge;                        // last edge stepped

    lane_frame open;
    lane_frame closed [$];                // closed frames not yet taken by the sequencer
    lane_frame undrained;                 // closed frame whose bank is not yet free
    int unsigned accidental [8];
    snapshot snapshots [$];
    int unsigned dropped;
    int last_closed_number;
    int stalled_cycles;
    bit paused;

    function new(int lane, int depth);
      this.lane = lane;
      this.depth = depth;
      entry_latency = 2;
      resume_latency = 1;
      ring = new[depth];
      reset(0);
    endfunction

    // Core reset, which also returns WINDOW to W = 32, D = 96
    function void reset(int edge_now);
      snapshot first;
      window = 32;
      delay = 96;
      foreach (ring[i]) ring[i] = bubble();
      newest = 0;
      pending.delete();
      done_edge = edge_now;
      open = new(lane);
      closed.delete();
      undrained = null;
      foreach (accidental[i]) accidental[i] = 0;
      snapshots.delete();
      first = new;
      first.edge_taken = edge_now;
      foreach (first.counts[i]) first.counts[i] = 0;
      snapshots.push_back(first);
      dropped = 0;
      last_closed_number = 0;
      stalled_cycles = 0;
      paused = 0;
    endfunction

    function entry_t bubble();
      entry_t item;
      item.kind = BUBBLE;
      item.strip = 0;
      item.segment = 0;
      item.bin = 0;
      item.timestamp = 0;
      item.closed = 0;
      item.combined = 0;
      item.offset = OFFSET_GONE;
      item.number = 0;
      item.accept_edge = 0;
      return item;
    endfunction

    function int slot(int index);
      return (newest + index) % depth;
    endfunction

    // Input filter
    function void accept(int accept_edge, logic [39:0] word);
      accepted_t item;
      if (word[39:38] == 2'd1 || (word[39:38] == 2'd0 && word[31:30] == lane[1:0])) begin
        item.word = word;
        item.accept_edge = accept_edge;
        pending.push_back(item);
      end else if (dropped < 65535) begin
        dropped++;
      end
    endfunction

    // Step the window up to edge_now, unless a marker waits for a drain whose end is not known yet
    function void advance(int edge_now);
      while (done_edge < edge_now) begin
        if (!step(done_edge + 1))
          return;
      end
    endfunction

    function bit step(int edge_now);
      entry_t leaving;
      entry_t item;
      leaving = ring[slot(depth - 1)];
      paused = 0;

      // Stall at the exit
      if (leaving.kind == MARKER && undrained != null) begin
        if (undrained.drain_end == UNKNOWN) begin
          paused = 1;
          return 0;
        end
        if (edge_now < undrained.drain_end + resume_latency) begin
          stalled_cycles++;
          open.stall_cycles++;
          done_edge = edge_now;
          return 1;
        end
      end
      if (undrained != null && undrained.drain_end != UNKNOWN &&
          edge_now >= undrained.drain_end + resume_latency)
        undrained = null;

      // Item from the FIFO output
      item = bubble();
      if (pending.size() > 0 && pending[0].accept_edge + entry_latency <= edge_now) begin
        accepted_t head;
        head = pending.pop_front();
        item.accept_edge = head.accept_edge;
        if (head.word[39:38] == 2'd1) begin
          item.kind = MARKER;
          item.number = head.word[7:0];
        end else begin
          item.kind = EVENT;
          item.strip = head.word[29:25];
          item.segment = head.word[24:22];
          item.bin = head.word[21:20];
          item.timestamp = head.word[19:0];
        end
      end

      shift(item, edge_now);
      done_edge = edge_now;
      return 1;
    endfunction

    function void shift(entry_t item, int edge_now);
      entry_t leaving;
      leaving = ring[slot(depth - 1)];

      // Compares against the entries before the shift, the leaving one included
      if (item.kind == EVENT)
        compare(item);
      if (item.kind == MARKER) begin
        snapshot taken;
        for (int i = 0; i < depth; i++)
          ring[slot(i)].closed = 1;
        taken = new;
        taken.edge_taken = edge_now;
        taken.counts = accidental;
        snapshots.push_back(taken);
        foreach (accidental[i]) accidental[i] = 0;
      end

      // Survivor updates above may have touched the leaving entry
      leaving = ring[slot(depth - 1)];
      newest = (newest + depth - 1) % depth;
      ring[newest] = item;
      retire(leaving, edge_now);
    endfunction

    function void compare(ref entry_t item);
      int partner;
      int survivor;
      bit delayed_match;
      partner = -1;
      delayed_match = 0;
      for (int i = depth - 1; i >= 0; i--) begin
        entry_t other;
        other = ring[slot(i)];
        if ((other.kind == EVENT || other.kind == ABSORBED) && !other.closed &&
            neighbours(item.strip, item.segment, other.strip, other.segment)) begin
          if (partner < 0 && ((item.timestamp - other.timestamp) & TIMESTAMP_MASK) <= window)
            partner = i;
          if (((item.timestamp - delay - other.timestamp) & TIMESTAMP_MASK) <= window)
            delayed_match = 1;
        end
      end

      if (delayed_match && accidental[item.segment] < (1 << 24) - 1)
        accidental[item.segment]++;

      if (partner < 0)
        return;
      if (ring[slot(partner)].kind == EVENT)
        survivor = partner;
      else if (ring[slot(partner)].offset == OFFSET_GONE || partner + ring[slot(partner)].offset >= depth)
        survivor = -1;
      else
        survivor = partner + ring[slot(partner)].offset;

      item.kind = ABSORBED;
      if (survivor < 0) begin
        item.offset = OFFSET_GONE;
      end else begin
        ring[slot(survivor)].combined = 1;
        if (item.bin > ring[slot(survivor)].bin)
          ring[slot(survivor)].bin = item.bin;
        item.offset = survivor + 1 > 30 ? OFFSET_GONE : survivor + 1;
      end
    endfunction

    function void retire(entry_t leaving, int edge_now);
      int address;
      int unsigned word;
      if (leaving.kind == EVENT) begin
        address = leaving.strip * 16 + leaving.segment * 2 + leaving.bin / 2;
        word = open.counts[address];
        if (leaving.bin % 2) begin
          if (word[31:16] != 16'hFFFF)
            word[31:16] = word[31:16] + 1;
        end else begin
          if (word[15:0] != 16'hFFFF)
            word[15:0] = word[15:0] + 1;
        end
        open.counts[address] = word;
        open.last_event_leave = edge_now;
      end else if (leaving.kind == MARKER) begin
        open.number = leaving.number;
        open.marker_accept = leaving.accept_edge;
        open.marker_leave = edge_now;
        last_closed_number = leaving.number;
        closed.push_back(open);
        undrained = open;
        open = new(lane);
      end
    endfunction

    // Snapshot in force at an edge, as the model sees it
    function snapshot snapshot_at(int edge_at);
      for (int i = snapshots.size() - 1; i >= 0; i--)
        if (snapshots[i].edge_taken <= edge_at)
          return snapshots[i];
      return snapshots[0];
    endfunction

    function bit idle();
      if (pending.size() > 0)
        return 0;
      for (int i = 0; i < depth; i++)
        if (ring[i].kind != BUBBLE)
          return 0;
      return 1;
    endfunction
  endclass

  // PIXEL FRAME EXPECTED EAST
  class pixel_frame;
    int index;                            // position in the output sequence
    int number;
    lane_frame part [4];
    bit [63:0] options [4][128];          // table versions that a drain during a table write may mix
    int option_count;
    int decided_edge;
  endclass

  typedef struct {
    bit weight;                           // 0 dead-time, 1 weight
    int index;
    int unsigned value;
  } table_write_t;

  typedef struct {
    int frame_index;
    int lane;
    int edge_seen;
  } drain_seen_t;

  // TOP
  class top_model;
    lane_model lanes [4];
    int depth;
    int unsigned deadtime [512];
    int unsigned weight [512];
    bit deadtime_known [512];
    bit weight_known [512];
    table_write_t planned [$];            // writes that may land during a drain

    pixel_frame expected [$];             // decided, not yet fully compared
    int frames_decided;
    int frames_sent;
    int frames_discarded;
    int last_sent_number;
    int drain_length;                     // edges from one drain start to the next, for estimates
    int busy_until;                       // estimated end of the sequencer's last drain
    int unknown_table_reads;
    drain_seen_t drain_seen [$];          // drain ends seen at the east port

    function new(int depth);
      this.depth = depth;
      foreach (lanes[k]) lanes[k] = new(k, depth);
      foreach (deadtime[i]) begin
        deadtime[i] = 0;
        weight[i] = 0;
        deadtime_known[i] = 0;
        weight_known[i] = 0;
      end
      drain_length = 520;
      reset(0);
    endfunction

    // Core reset: lanes, sequencer and counters, not the tables
    function void reset(int edge_now);
      foreach (lanes[k]) lanes[k].reset(edge_now);
      expected.delete();
      frames_decided = 0;
      frames_sent = 0;
      frames_discarded = 0;
      last_sent_number = 0;
      busy_until = edge_now;
      unknown_table_reads = 0;
      drain_seen.delete();
    endfunction

    function void set_window(int window, int delay);
      foreach (lanes[k]) begin
        lanes[k].window = window;
        lanes[k].delay = delay;
      end
    endfunction

    function void write_table(bit is_weight, int index, int unsigned value);
      if (is_weight) begin
        weight[index] = value;
        weight_known[index] = 1;
      end else begin
        deadtime[index] = value;
        deadtime_known[index] = 1;
      end
    endfunction

    function void advance(int edge_now);
      foreach (lanes[k]) lanes[k].advance(edge_now);
      run_sequencer(edge_now);
    endfunction

    // Sequencer
    function void run_sequencer(int edge_now);
      forever begin
        int numbers [4];
        int target;
        bit equal;
        foreach (lanes[k])
          if (lanes[k].closed.size() == 0)
            return;
        foreach (lanes[k]) numbers[k] = lanes[k].closed[0].number;
        equal = numbers[0] == numbers[1] && numbers[0] == numbers[2] && numbers[0] == numbers[3];
        if (equal) begin
          pixel_frame frame;
          frame = new;
          frame.index = frames_decided;
          frame.number = numbers[0];
          frame.decided_edge = edge_now;
          foreach (lanes[k]) frame.part[k] = lanes[k].closed.pop_front();
          compute(frame);
          expected.push_back(frame);
          frames_decided++;
          frames_sent++;
          last_sent_number = numbers[0];
          if (busy_until < edge_now)
            busy_until = edge_now;
          busy_until += 4 * drain_length;
          apply_observed(frame);
        end else begin
          // With no number level with or ahead of every other, every lane frame is discarded
          target = newest(numbers);
          if (busy_until < edge_now)
            busy_until = edge_now;
          foreach (lanes[k])
            if (numbers[k] != target) begin
              lane_frame dropped_frame;
              dropped_frame = lanes[k].closed.pop_front();
              busy_until += drain_length;
              dropped_frame.drain_end = busy_until;
              frames_discarded++;
            end
        end
      end
    endfunction

    // Number that no other is ahead of, by the sign of the 8-bit difference
    function int newest(int numbers [4]);
      foreach (numbers[candidate]) begin
        bit ahead;
        ahead = 1;
        foreach (numbers[k]) begin
          logic [7:0] difference;
          difference = numbers[candidate] - numbers[k];
          if (difference[7])
            ahead = 0;
        end
        if (ahead)
          return numbers[candidate];
      end
      return -1;
    endfunction

    // Drain ends seen at the east port, matched to decided frames in order
    function void note_drain_end(int frame_index, int lane, int edge_seen);
      drain_seen_t seen;
      seen.frame_index = frame_index;
      seen.lane = lane;
      seen.edge_seen = edge_seen;
      drain_seen.push_back(seen);
      foreach (expected[i])
        if (expected[i].index == frame_index)
          apply_observed(expected[i]);
    endfunction

    function void apply_observed(pixel_frame frame);
      foreach (drain_seen[i])
        if (drain_seen[i].frame_index == frame.index && frame.part[drain_seen[i].lane].drain_end == UNKNOWN)
          frame.part[drain_seen[i].lane].drain_end = drain_seen[i].edge_seen;
    endfunction

    // Every still unknown drain end is taken as seen now; used where the east port cannot show it
    function void assume_drained(int edge_now);
      foreach (lanes[k])
        if (lanes[k].undrained != null && lanes[k].undrained.drain_end == UNKNOWN) begin
          lanes[k].undrained.drain_end = edge_now;
        end
    endfunction

    // Pixel datapath
    function void compute(pixel_frame frame);
      int combinations;
      combinations = 1 << planned.size();
      if (combinations > 4)
        combinations = 4;
      frame.option_count = combinations;
      for (int option = 0; option < combinations; option++) begin
        int unsigned deadtime_used [512];
        int unsigned weight_used [512];
        deadtime_used = deadtime;
        weight_used = weight;
        foreach (planned[i])
          if (i < 2 && option[i]) begin
            if (planned[i].weight)
              weight_used[planned[i].index] = planned[i].value;
            else
              deadtime_used[planned[i].index] = planned[i].value;
          end
        for (int strip = 0; strip < 128; strip++)
          frame.options[option][strip] = pixel(frame.part[strip / 32], strip % 32, deadtime_used, weight_used);
      end
    endfunction

    function bit [63:0] pixel(lane_frame part, int strip, ref int unsigned deadtime_used [512],
                              ref int unsigned weight_used [512]);
      longint unsigned sums [4];
      bit [63:0] word;
      foreach (sums[b]) sums[b] = 0;
      for (int segment = 0; segment < 8; segment++) begin
        longint unsigned counts [4];
        longint unsigned total;
        longint unsigned factor;
        int unsigned point;
        int index;
        int weight_index;
        for (int b = 0; b < 4; b++)
          counts[b] = part.count(strip, segment, b);
        total = counts[0] + counts[1] + counts[2] + counts[3];
        index = segment * 64 + int'(total >> 12);
        if (!deadtime_known[index])
          unknown_table_reads++;
        point = deadtime_used[index];
        factor = point[15:0] + ((longint'(point[31:16]) * (total & 12'hFFF)) >> 12);
        for (int b = 0; b < 4; b++) begin
          longint unsigned corrected;
          int unsigned weight_word;
          longint unsigned scale;
          weight_index = strip * 16 + segment * 2 + b / 2;
          if (!weight_known[weight_index])
            unknown_table_reads++;
          weight_word = weight_used[weight_index];
          scale = b % 2 ? weight_word[31:16] : weight_word[15:0];
          corrected = (counts[b] * factor) >> 14;
          sums[b] += (corrected * scale) >> 14;
        end
      end
      foreach (sums[b])
        word[16 * b +: 16] = sums[b] > 65535 ? 16'hFFFF : sums[b][15:0];
      return word;
    endfunction

    function bit idle();
      foreach (lanes[k])
        if (!lanes[k].idle() || lanes[k].closed.size() > 0)
          return 0;
      return 1;
    endfunction
  endclass

endpackage
