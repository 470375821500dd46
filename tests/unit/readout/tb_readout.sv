// Readout unit testbench

`timescale 1ps / 1ps

module tb_readout #(
  parameter int CANDIDATE_CYCLES = 35,
  parameter bit FIELD_IMAGE      = 1'b0
);
  import sl_pkg::*;

  localparam longint CORE_PERIOD   = 8317;
  localparam int     EVENT_WORDS   = FIELD_IMAGE ? 44 : 42;
  localparam int     VERSION       = FIELD_IMAGE ? 2 : 1;
  localparam int     SLOTS         = 32;
  localparam longint COPY_CYCLES   = 11;
  localparam longint COMMIT_CYCLES = 14;
  localparam int     ORBIT         = 3564;

  localparam logic [9:0] COMMAND_IDLE           = 10'h000;
  localparam logic [9:0] COMMAND_ACCEPT         = 10'h01F;
  localparam logic [9:0] COMMAND_CROSSING_RESET = 10'h3E0;
  localparam logic [9:0] COMMAND_EVENT_RESET    = 10'h3FF;

  // options
  string plant = "";
  int    crossings_total = 60000;
  string dump_name = "";
  int    dump_file = 0;
  int    failures = 0;

  function automatic void fail(string check, string message);
    failures++;
    if (failures <= 20)
      $display("FAIL %s: %s (t=%0t)", check, message, $time);
  endfunction

  // clocks
  logic core_clock = 1'b0;
  logic ethernet_clock = 1'b0;
  int   ethernet_half = 4000;

  initial forever begin
    #4158 core_clock = 1'b1;
    #4159 core_clock = 1'b0;
  end

  // Sweep the Ethernet clock by up to 500 ppm either way
  initial forever begin
    #(ethernet_half) ethernet_clock = 1'b1;
    #(ethernet_half) ethernet_clock = 1'b0;
  end

  initial forever begin
    #5000000;
    ethernet_half = 3998 + int'($urandom_range(0, 4));
  end

  // unit under test
  logic                 rst = 1'b1;
  logic                 in_strobe = 1'b0;
  logic [4:0]           crossing_skip = '0;
  logic                 crossing_skip_strobe = 1'b0;
  logic                 in_bank = 1'b0;
  logic [NUM_HITS-1:0]  hits = '0;
  logic [NUM_LANES-1:0] lane_mask = '0;
  logic                 clock_lost = 1'b0;
  logic                 candidate_strobe = 1'b0;
  candidate_t           candidate [2];
  logic                 command_strobe = 1'b0;
  logic                 command_valid = 1'b0;
  logic [9:0]           command_word = '0;
  logic                 command_up = 1'b1;
  logic                 crossing_locked = 1'b1;
  logic [8:0]           accept_latency = '0;
  logic [8:0]           unit_latency;
  logic                 send_enable = 1'b0;
  logic [23:0]          event_number;
  logic [15:0]          events_dropped;
  logic [15:0]          accepts_lost;
  logic                 synchronized;
  logic                 event_ready;
  logic [5:0]           event_word = '0;
  logic [31:0]          event_data;
  logic                 event_release = 1'b0;
  logic [1:0][9:0]      segment_word = '0;
  logic [1:0]           segment_mask = '0;
  logic                 check_active = 1'b0;
  logic [8:0]           crossing_number_read;
  logic                 crossing_synchronized_read;

  assign unit_latency = plant == "latency" ? accept_latency + 9'd1 : accept_latency;

  sl_readout #(.CANDIDATE_CYCLES(CANDIDATE_CYCLES), .FIELD_IMAGE(FIELD_IMAGE)) dut (
    .clk            (core_clock),
    .rst,
    // the strobes that sl_top registers in front of the unit
    .crossing_in    (in_strobe && !rst),
    .crossing_skip,
    .crossing_skip_strobe,
    .in_bank,
    .hits,
    .lane_mask,
    .clock_lost,
    .candidate_strobe,
    .candidate,
    .command_decoded (command_strobe && command_valid && !rst),
    .command_strobe,
    .command_valid,
    .command_word,
    .command_up,
    .crossing_locked,
    .accept_latency (unit_latency),
    .send_enable,
    .event_number,
    .events_dropped,
    .accepts_lost,
    .synchronized,
    .ethernet_clock,
    .event_ready,
    .event_word,
    .event_data,
    .event_release,
    .segment_word,
    .segment_mask,
    .check_active,
    .crossing_number_read,
    .crossing_synchronized_read
  );

  // Crossings as driven, indexed by their place in the sequence
  typedef struct {
    int          number;
    bit          lost;
    bit          bank;
    logic [319:0] hits;
    logic [31:0] mask;
    logic [12:0] first;
    logic [12:0] second;
    logic [1:0][9:0] segments;
    logic [1:0]  segment_mask;
    bit          check;
    bit          delivered;
  } record_t;

  record_t records [$];

  typedef struct {
    logic [EVENT_WORDS-1:0][31:0] words;
    int          block;
    int          number;
    logic [7:0]  flags;
    longint      start;
  } event_t;

  event_t open_copies [$];
  event_t expected [$];

  // Sort stand-in, which loses the crossings in flight at a core reset
  typedef struct {
    longint due;
    int     index;
  } flight_t;

  flight_t flights [$];

  // inputs of one core cycle, kept for the reference
  typedef struct {
    bit          rst;
    bit          in_strobe;
    bit          skip_strobe;
    int          skip;
    bit          command_strobe;
    bit          command_valid;
    logic [9:0]  command_word;
    bit          command_up;
    bit          crossing_locked;
    logic [8:0]  accept_latency;
    bit          send_enable;
    longint      start_time;
    longint      cycle;
  } cycle_inputs_t;

  cycle_inputs_t previous;

  // reference state
  int     reference_sequence = 0;
  int     reference_count = 0;
  bit     reference_crossing_reset = 0;
  bit     reference_synchronized = 0;
  int     reference_latency = 0;
  int     reference_events = 0;
  bit     reference_pending = 0;
  int     reference_pending_number = 0;
  bit     reference_pending_unsynchronized = 0;
  int     reference_dropped = 0;
  int     reference_lost = 0;
  bit     reference_lost_seen = 0;
  bit     reference_dropped_flag = 0;
  bit     reference_lost_flag = 1;
  longint reference_copy_start = -100;
  int     reserved = 0;
  longint release_times [$];
  int     releases_certain = 0;
  int     releases_possible = 0;

  // coverage
  int covered_events = 0;
  int covered_drop_off = 0;
  int covered_drop_busy = 0;
  int covered_drop_full = 0;
  int covered_drop_second = 0;
  int covered_back_to_back = 0;
  int covered_abandoned = 0;
  int covered_flags [4] = '{0, 0, 0, 0};
  int covered_crossing_resets = 0;
  int covered_event_resets = 0;
  int covered_lost_frames = 0;
  int covered_lost_accepts = 0;
  int covered_resets = 0;
  int covered_accept_after_reset = 0;
  int covered_latencies = 0;
  int covered_empty_candidates = 0;
  int covered_crossing_reads [2] = '{0, 0};
  int covered_masked_words = 0;
  int covered_cut_segments = 0;
  int covered_lost_segments = 0;
  int covered_marks [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int covered_skips [2] = '{0, 0};
  int covered_skip_wraps [2] = '{0, 0};
  int covered_far_skips [2] = '{0, 0};

  // Mark bits of block word 0 in format version 2, as {lane 1 masked, lane 0 masked, check active}
  function automatic logic [2:0] block_mark(record_t entry);
    if (!FIELD_IMAGE)
      return 3'b000;
    if ((entry.lost || !entry.delivered) && plant != "lost_mark")
      return 3'b110;
    return {entry.segment_mask, entry.check};
  endfunction

  // Segment field of one lane in words 42 and 43
  function automatic logic [9:0] segment_field(int index, int lane);
    record_t entry;
    entry = records[index];
    if ((entry.lost || !entry.delivered) && plant != "lost_segments")
      return '0;
    if (entry.segment_mask[lane])
      return plant == "masked_word" ? 10'h3FF : 10'h000;
    return entry.segments[lane];
  endfunction

  function automatic logic [31:0] segment_event_word(int block, int lane);
    if (plant == "segment_order")
      return {2'd0, segment_field(block + 1, lane), segment_field(block, lane), segment_field(block - 1, lane)};
    return {2'd0, segment_field(block - 1, lane), segment_field(block, lane), segment_field(block + 1, lane)};
  endfunction

  function automatic logic [31:0] block_word(int index, int offset);
    record_t entry;
    entry = records[index];
    if (offset == 0 && plant == "mark_shift")
      return {12'(entry.number), entry.lost, entry.bank, 1'b0, block_mark(entry), 14'd0};
    if (offset == 0)
      return {12'(entry.number), entry.lost, entry.bank, block_mark(entry), 15'd0};
    if (offset <= 10)
      return entry.hits[32 * (offset - 1) +: 32];
    if (offset == 11)
      return entry.mask;
    if (entry.lost || !entry.delivered)
      return 32'd0;
    return {3'd0, entry.first, 3'd0, entry.second};
  endfunction

  function automatic event_t build_event(int block, int number, logic [2:0] flags, longint start);
    event_t value;
    bit     lost;
    lost = records[block - 1].lost || records[block].lost || records[block + 1].lost;
    value.block  = block;
    value.number = number;
    value.flags  = {4'd0, lost, flags};
    value.start  = start;
    value.words[0] = {8'(plant == "version" ? 1 : VERSION), value.flags, 16'(EVENT_WORDS)};
    value.words[1] = {24'(number), 8'd0};
    value.words[2] = {12'(records[block].number), 20'd0};
    for (int crossing = 0; crossing < 3; crossing++)
      for (int offset = 0; offset < 13; offset++)
        value.words[3 + 13 * crossing + offset] = block_word(block - 1 + crossing, offset);
    if (FIELD_IMAGE)
      for (int lane = 0; lane < 2; lane++)
        value.words[EVENT_WORDS - 2 + lane] = segment_event_word(block, lane);
    return value;
  endfunction

  // Count the releases that the full check has seen for sure, or may have seen.
  // A release reaches it three core edges after the edge that first samples it.
  task automatic count_releases(longint start_time);
    while (releases_certain < release_times.size()
           && release_times[releases_certain] < start_time - 3 * CORE_PERIOD - 20)
      releases_certain++;
    while (releases_possible < release_times.size()
           && release_times[releases_possible] < start_time - 3 * CORE_PERIOD + 20)
      releases_possible++;
  endtask

  // Compare the number and flag that the lane block gets for a crossing, one cycle after its strobe
  task automatic check_crossing_read(int number, bit synchronized_now);
    int expected_number;
    expected_number = plant == "crossing_number" ? number + 1 : number;
    if (crossing_number_read !== 9'(expected_number) || crossing_synchronized_read !== synchronized_now)
      fail("crossing_read", $sformatf("crossing %0d read as %0d, synchronized %b, expected %0d and %b", number,
                                      crossing_number_read, crossing_synchronized_read, 9'(expected_number),
                                      synchronized_now));
    covered_crossing_reads[synchronized_now]++;
  endtask

  // Advance the reference by one core cycle, given the outcome the unit shows now
  task automatic reference_step(cycle_inputs_t inputs);
    bit decoded;
    bit crossing;
    bit pending_before;
    bit synchronized_before;
    bit lost_event;
    int capacity;

    decoded  = inputs.command_strobe && inputs.command_valid && !inputs.rst;
    crossing = inputs.in_strobe && !inputs.rst;
    lost_event = !inputs.command_up || (inputs.command_strobe && !inputs.command_valid);
    pending_before = reference_pending;
    synchronized_before = reference_synchronized;
    capacity = plant == "capacity" ? SLOTS + 1 : SLOTS;

    if (inputs.rst) begin
      if (reference_pending || open_copies.size() > 0)
        reference_dropped_flag = 1;
      covered_abandoned += open_copies.size();
      reserved -= open_copies.size();
      open_copies.delete();
      reference_count = 0;
      reference_crossing_reset = 0;
      reference_synchronized = 0;
      reference_events = 0;
      reference_pending = 0;
      reference_dropped = 0;
      reference_lost = 0;
      reference_lost_seen = 0;
      reference_lost_flag = 1;
      reference_copy_start = -100;
      return;
    end

    // Renumber from the skip of a move of the read point, only while synchronized
    if (inputs.skip_strobe) begin
      covered_skips[synchronized_before]++;
      if (synchronized_before && plant != "skip_ignored") begin
        int moved;
        moved = reference_count + inputs.skip;
        if (inputs.skip <= -6)
          covered_far_skips[0]++;
        if (inputs.skip >= 6)
          covered_far_skips[1]++;
        if (moved < 0)
          covered_skip_wraps[0]++;
        if (moved >= ORBIT)
          covered_skip_wraps[1]++;
        reference_count = moved < 0 ? moved + ORBIT : moved >= ORBIT ? moved - ORBIT : moved;
      end
    end

    if (crossing) begin
      int number;
      number = reference_crossing_reset ? 0 : reference_count;
      records[reference_sequence].number = number;
      if (FIELD_IMAGE)
        check_crossing_read(number, synchronized_before);
      reference_count = number == ORBIT - 1 ? 0 : number + 1;
      reference_crossing_reset = 0;

      if (reference_pending) begin
        bit busy;
        bit must_drop;
        bit must_store;
        bit observed;
        bit store;
        busy = inputs.cycle - reference_copy_start >= 1
               && inputs.cycle - reference_copy_start < COPY_CYCLES + (plant == "copy_long" ? 2 : 0);
        count_releases(inputs.start_time);
        must_drop  = !inputs.send_enable || busy || reserved - releases_possible >= capacity;
        must_store = !must_drop && reserved - releases_certain < capacity;
        observed   = events_dropped != 16'(reference_dropped);
        if (must_drop && !observed)
          fail("drop rule", $sformatf("event %0d stored, expected a drop (send %0b, busy %0b, slots in use %0d to %0d)",
               reference_pending_number, inputs.send_enable, busy, reserved - releases_possible,
               reserved - releases_certain));
        if (must_store && observed)
          fail("drop rule", $sformatf("event %0d dropped with %0d to %0d slots in use",
               reference_pending_number, reserved - releases_possible, reserved - releases_certain));
        store = must_drop ? 0 : must_store ? 1 : !observed;

        if (store) begin
          event_t value;
          value = build_event(reference_sequence - reference_latency, reference_pending_number,
                              {reference_pending_unsynchronized, reference_lost_flag || reference_lost_seen,
                               reference_dropped_flag}, inputs.cycle);
          if (inputs.cycle - reference_copy_start == 3 * 4)
            covered_back_to_back++;
          open_copies.push_back(value);
          reserved++;
          reference_copy_start = inputs.cycle;
          reference_dropped_flag = 0;
        end else begin
          if (!inputs.send_enable)
            covered_drop_off++;
          else if (busy)
            covered_drop_busy++;
          else
            covered_drop_full++;
          if (!(plant == "dropped" && !inputs.send_enable))
            reference_dropped++;
          reference_dropped_flag = 1;
        end

        if (reference_lost_seen)
          reference_lost_flag = 1;
        if (store)
          reference_lost_flag = 0;
      end else if (reference_lost_seen) begin
        reference_lost_flag = 1;
      end

      if (reference_lost_seen)
        reference_lost++;
      reference_pending = 0;
      reference_lost_seen = lost_event && !(plant == "lost_count" && inputs.command_up);
      reference_latency = int'(inputs.accept_latency);
      reference_sequence++;
    end else if (lost_event && !(plant == "lost_count" && inputs.command_up)) begin
      reference_lost_seen = 1;
    end

    if (decoded && inputs.command_word == COMMAND_ACCEPT) begin
      if (!pending_before || crossing) begin
        reference_pending = 1;
        reference_pending_number = reference_events;
        reference_pending_unsynchronized = !synchronized_before;
      end else begin
        covered_drop_second++;
        reference_dropped++;
        reference_dropped_flag = 1;
      end
      reference_events = (reference_events + 1) % (1 << 24);
    end
    if (decoded && inputs.command_word == COMMAND_EVENT_RESET && plant != "event_reset")
      reference_events = 0;
    if (decoded && inputs.command_word == COMMAND_CROSSING_RESET)
      reference_crossing_reset = 1;
    if (!inputs.crossing_locked && plant != "relock")
      reference_synchronized = 0;
    else if (decoded && inputs.command_word == COMMAND_CROSSING_RESET)
      reference_synchronized = 1;

    // Commit the copies that are complete
    while (open_copies.size() > 0 && open_copies[0].start + COMMIT_CYCLES <= inputs.cycle) begin
      expected.push_back(open_copies.pop_front());
    end
  endtask

  // scenario state
  longint cycle = 0;
  int     crossings = 0;
  int     phase = 0;
  int     command_phase = 1;
  int     reset_left = 0;
  bit     reset_armed = 0;
  int     reset_delay = 0;
  int     reset_length = 0;
  bit     accept_after_reset = 0;
  int     since_accept = 100;
  int     bucket = 0;
  int     bucket_drain = 0;
  bit     reader_stalled = 0;
  bit     draining = 0;
  int     latency = 0;
  int     busy_test = 0;
  int     pair_state = 0;
  int     targeted_accept = -1;
  int     since_skip = 0;
  logic [31:0] masked_lanes = '0;

  // Keep random accepts clear of the targeted one, so that it is never dropped for a running copy
  function automatic bit rules_allow();
    return since_accept >= 4 && bucket < 8 && !(targeted_accept - crossings >= 0 && targeted_accept - crossings <= 4);
  endfunction

  // Segment words of both lanes, a third of them without a segment and some all zero
  function automatic logic [1:0][9:0] random_segments();
    logic [1:0][9:0] value;
    for (int lane = 0; lane < 2; lane++) begin
      value[lane] = 10'($urandom);
      if ($urandom_range(0, 9) == 0)
        value[lane] = '0;
    end
    return value;
  endfunction

  function automatic logic [319:0] random_hits(logic [31:0] mask);
    logic [319:0] value;
    for (int word = 0; word < 10; word++)
      value[32 * word +: 32] = $urandom;
    for (int lane = 0; lane < NUM_LANES; lane++)
      if (mask[lane])
        value[10 * lane +: 10] = '0;
    return value;
  endfunction

  // Drive one core cycle
  task automatic drive_cycle();
    int fraction;
    bit frame;
    fraction = int'(longint'(crossings) * 1000 / longint'(crossings_total));

    // core reset
    if (reset_left > 0) begin
      reset_left--;
      rst = 1'b1;
      if (reset_left == 0)
        accept_after_reset = cycle > 100;
    end else if (reset_armed && reset_delay > 0) begin
      reset_delay--;
      if (reset_delay == 0) begin
        reset_armed = 0;
        reset_left = reset_length - 1;
        rst = 1'b1;
        covered_resets++;
        flights.delete();
        // Accept later a crossing whose candidates the reset removed
        targeted_accept = crossings + latency - 4;
      end else begin
        rst = 1'b0;
      end
    end else begin
      rst = 1'b0;
    end
    if (rst)
      flights.delete();

    // Move the read point now and then, one cycle after a crossing strobe
    // Skips come more often near the ends of the orbit, so that the numbers wrap both ways.
    crossing_skip_strobe = 1'b0;
    crossing_skip = '0;
    if (!rst && phase == 1 && since_skip >= 50) begin
      int skip;
      skip = 0;
      if (crossings == 50 || $urandom_range(0, 299) == 0) begin
        skip = int'($urandom_range(0, 21)) - 11;
        if (skip >= 0)
          skip++;
      end else if (reference_count <= 10 && $urandom_range(0, 2) == 0) begin
        skip = -int'($urandom_range(1, 11));
      end else if (reference_count >= ORBIT - 11 && $urandom_range(0, 2) == 0) begin
        skip = int'($urandom_range(1, 11));
      end
      if (skip != 0) begin
        crossing_skip_strobe = 1'b1;
        crossing_skip = 5'(skip);
        since_skip = 0;
      end
    end

    // crossings
    in_strobe = 1'b0;
    if (!rst) begin
      if (phase == 0) begin
        record_t entry;
        in_strobe = 1'b1;
        crossings++;
        if (crossings % 997 == 0)
          masked_lanes = $urandom_range(0, 3) == 0 ? (32'd1 << $urandom_range(0, 31)) | (32'd1 << $urandom_range(0, 31)) : '0;
        if (crossings % 5003 == 0)
          in_bank = !in_bank;
        clock_lost = (fraction >= 500 && fraction < 502) || (fraction >= 850 && fraction < 851)
                     || ($urandom_range(0, 49) == 0);
        crossing_locked = !(fraction >= 500 && fraction < 501);
        lane_mask = masked_lanes;
        hits = random_hits(masked_lanes);
        entry.number    = -1;
        entry.lost      = clock_lost;
        entry.bank      = in_bank;
        entry.hits      = hits;
        entry.mask      = masked_lanes;
        entry.first     = 13'($urandom);
        entry.second    = 13'($urandom);
        entry.segments  = random_segments();
        entry.segment_mask = {$urandom_range(0, 5) == 0, $urandom_range(0, 5) == 0};
        for (int lane = 0; lane < 2; lane++)
          if (entry.segment_mask[lane] && !entry.lost)
            entry.segments[lane] = '0;
        entry.check     = $urandom_range(0, 2) != 0;
        entry.delivered = 0;
        records.push_back(entry);
        flights.push_back('{cycle + longint'(CANDIDATE_CYCLES) + (plant == "sort_late" ? 1 : plant == "sort_early" ? -1 : 0),
                           records.size() - 1});

        // Drain the leaky bucket by one accept every 400 crossings
        if (bucket > 0) begin
          bucket_drain++;
          if (bucket_drain >= 400) begin
            bucket--;
            bucket_drain = 0;
          end
        end
        since_accept++;
        since_skip++;
      end
      phase = phase == 2 ? 0 : phase + 1;
    end else begin
      phase = $urandom_range(0, 2);
      command_phase = $urandom_range(0, 2);
    end

    // candidates from the sort stand-in, with segment inputs that change in every other cycle
    candidate_strobe = 1'b0;
    segment_word = {10'($urandom), 10'($urandom)};
    segment_mask = 2'($urandom);
    check_active = 1'($urandom);
    if (!rst && flights.size() > 0 && flights[0].due == cycle) begin
      flight_t flight;
      flight = flights.pop_front();
      records[flight.index].delivered = 1;
      candidate_strobe = 1'b1;
      candidate[0] = records[flight.index].first;
      candidate[1] = records[flight.index].second;
      segment_word = records[flight.index].segments;
      segment_mask = records[flight.index].segment_mask;
      check_active = records[flight.index].check;
    end

    // registers
    if (crossings == 40)
      latency = $urandom_range(24, 400);
    if (crossings == crossings_total * 65 / 100 && phase == 1)
      latency = $urandom_range(24, 400);
    if (crossings == crossings_total * 84 / 100 && phase == 1)
      latency = 400;
    if (crossings == crossings_total * 92 / 100 && phase == 1)
      latency = 24;
    if (accept_latency != 9'(latency)) begin
      accept_latency = 9'(latency);
      covered_latencies++;
    end
    send_enable = crossings >= 60 && !(fraction >= 450 && fraction < 480);

    // command lane
    command_up = !rst && !(fraction >= 400 && fraction < 401) && !(fraction >= 750 && fraction < 751);
    frame = command_up && phase == command_phase;
    command_strobe = 1'b0;
    command_valid  = 1'b0;
    command_word   = COMMAND_IDLE;
    if (accept_after_reset && !rst) begin
      command_strobe = 1'b1;
      command_valid  = 1'b1;
      command_word   = COMMAND_ACCEPT;
      accept_after_reset = 0;
      covered_accept_after_reset++;
      since_accept = 0;
      bucket++;
    end else if (pair_state >= 2 && !rst && !in_strobe) begin
      // Two accepts between the same two crossing boundaries
      command_strobe = 1'b1;
      command_valid  = 1'b1;
      command_word   = COMMAND_ACCEPT;
      pair_state     = pair_state == 2 ? 3 : 0;
    end else if (frame) begin
      command_strobe = 1'b1;
      command_valid  = 1'b1;
      if (crossings == 100 || crossings == crossings_total * 30 / 100
          || crossings == crossings_total * 52 / 100 || crossings == crossings_total * 60 / 100) begin
        command_word = COMMAND_CROSSING_RESET;
        covered_crossing_resets++;
      end else if (crossings == crossings_total * 35 / 100 || crossings == crossings_total * 80 / 100) begin
        command_word = COMMAND_EVENT_RESET;
        covered_event_resets++;
      end else if (crossings > 600 && !draining) begin
        bit accept;
        accept = 0;
        if (busy_test > 0) begin
          // Accepts exactly 4 crossings apart, then 2 apart, then two in one crossing
          busy_test--;
          accept = busy_test == 7 || busy_test == 3 || busy_test == 1;
          if (busy_test == 0)
            pair_state = 1;
        end else if (crossings == targeted_accept || (rules_allow() && $urandom_range(0, 999) < 15)) begin
          accept = 1;
        end
        if (accept) begin
          command_word = COMMAND_ACCEPT;
          since_accept = 0;
          bucket++;
        end
      end
      // Discard some frames, accepts more often than others
      if (crossings != targeted_accept && busy_test == 0
          && $urandom_range(0, 999) < (command_word == COMMAND_ACCEPT ? 50 : 1)) begin
        if (command_word == COMMAND_ACCEPT)
          covered_lost_accepts++;
        command_valid = 1'b0;
        command_word  = command_word ^ 10'h200;
        covered_lost_frames++;
      end
    end

    // scenario events
    if (pair_state == 1 && in_strobe)
      pair_state = 2;
    if (in_strobe) begin
      if (crossings == crossings_total * 55 / 100)
        reset_armed = 1;
      if (crossings == crossings_total * 70 / 100) begin
        reset_armed  = 1;
        reset_delay  = $urandom_range(1, 40);
        reset_length = $urandom_range(2, 60);
      end
      if (crossings == crossings_total * 95 / 100)
        busy_test = 10;
      reader_stalled = (fraction >= 200 && fraction < 200 + 20000 * 1000 / crossings_total)
                       || (fraction >= 880 && fraction < 890);
    end
  endtask

  // Compare the register outputs with the reference every cycle
  task automatic check_outputs();
    if (event_number != 24'(reference_events))
      fail("event_number", $sformatf("unit %0d, reference %0d", event_number, reference_events));
    if (events_dropped != 16'(reference_dropped))
      fail("events_dropped", $sformatf("unit %0d, reference %0d", events_dropped, reference_dropped));
    if (accepts_lost != 16'(reference_lost))
      fail("accepts_lost", $sformatf("unit %0d, reference %0d", accepts_lost, reference_lost));
    if (synchronized != reference_synchronized)
      fail("synchronized", $sformatf("unit %0b, reference %0b", synchronized, reference_synchronized));
  endtask

  // core side
  initial begin
    void'($value$plusargs("plant=%s", plant));
    void'($value$plusargs("crossings=%d", crossings_total));
    if ($value$plusargs("dump=%s", dump_name))
      dump_file = $fopen(dump_name, "w");
    candidate[0] = '0;
    candidate[1] = '0;
    $display("readout: %0d crossings, sort output after %0d cycles, plant '%s'", crossings_total, CANDIDATE_CYCLES,
             plant);

    // Read the outputs and drive the inputs 1 ps after each edge
    reset_left = 20;
    forever begin
      @(posedge core_clock);
      #1;
      if (cycle > 0) begin
        int started;
        started = open_copies.size();
        reference_step(previous);
        check_outputs();
        if (open_copies.size() > started && reset_armed && reset_delay == 0) begin
          // Cut the copy that just started with a core reset
          reset_delay  = 5;
          reset_length = 30;
        end
      end

      drive_cycle();
      previous.rst             = rst;
      previous.in_strobe       = in_strobe;
      previous.skip_strobe     = crossing_skip_strobe;
      previous.skip            = int'($signed(crossing_skip));
      previous.command_strobe  = command_strobe;
      previous.command_valid   = command_valid;
      previous.command_word    = command_word;
      previous.command_up      = command_up;
      previous.crossing_locked = crossing_locked;
      previous.accept_latency  = accept_latency;
      previous.send_enable     = send_enable;
      previous.start_time      = $time - 1;
      previous.cycle           = cycle;
      cycle++;

      if (crossings > 0 && crossings % 20000 == 0 && phase == 1)
        $display("readout: %0d crossings, %0d events read, %0d dropped", crossings, covered_events, events_dropped);

      if (crossings >= crossings_total)
        draining = 1;
      if (draining && expected.size() == 0 && open_copies.size() == 0 && crossings >= crossings_total + 2000)
        break;
      if (crossings >= crossings_total + 40000 || failures > 20)
        break;
    end
    finish();
  end

  // Read each event word by word on the Ethernet side, then release it
  int         word_index = -1;
  int         request_last = -1;
  int         request_before = -1;
  int         gap = 0;
  bit         release_sent = 0;
  logic [EVENT_WORDS-1:0][31:0] received;

  initial forever begin
    @(posedge ethernet_clock);
    #1;
    if (release_sent) begin
      release_times.push_back($time - 1);
      release_sent = 0;
    end
    event_release = 1'b0;

    // data of the request two cycles back
    if (request_before >= 0)
      received[request_before] = event_data;
    request_before = request_last;
    request_last = -1;

    if (word_index < 0) begin
      if (gap > 0) begin
        gap--;
      end else if (event_ready && !reader_stalled) begin
        word_index = 0;
      end
    end

    if (word_index >= 0 && word_index < EVENT_WORDS) begin
      if ($urandom_range(0, 19) == 0) begin
        event_word = 6'($urandom_range(0, 63));
      end else begin
        event_word = 6'(word_index);
        request_last = word_index;
        word_index++;
      end
    end else if (word_index == EVENT_WORDS && request_before < 0) begin
      check_event(received);
      event_release = 1'b1;
      release_sent = 1;
      word_index = -1;
      gap = $urandom_range(0, 3) == 0 ? 0 : $urandom_range(0, 300);
    end
  end

  task automatic check_event(logic [EVENT_WORDS-1:0][31:0] words);
    event_t value;
    int     mismatches;
    if (!event_ready)
      fail("words", "event_ready dropped while an event was read");
    if (expected.size() == 0) begin
      fail("words", $sformatf("unexpected event %0d", words[1] >> 8));
      return;
    end
    value = expected.pop_front();
    mismatches = 0;
    for (int word = 0; word < EVENT_WORDS; word++)
      if (words[word] !== value.words[word]) begin
        mismatches++;
        if (mismatches <= 3)
          fail("words", $sformatf("event %0d word %0d is %08h, expected %08h",
                                  value.number, word, words[word], value.words[word]));
      end
    covered_events++;
    for (int flag = 0; flag < 4; flag++)
      if (value.flags[flag])
        covered_flags[flag]++;
    for (int crossing = 0; crossing < 3; crossing++)
      if (!records[value.block - 1 + crossing].delivered)
        covered_empty_candidates++;
    if (FIELD_IMAGE)
      for (int crossing = 0; crossing < 3; crossing++) begin
        record_t entry;
        entry = records[value.block - 1 + crossing];
        if (entry.lost && entry.segments != '0)
          covered_lost_segments++;
        else if (!entry.delivered && entry.segments != '0)
          covered_cut_segments++;
        else if (!entry.lost && entry.delivered) begin
          covered_marks[{entry.segment_mask, entry.check}]++;
          for (int lane = 0; lane < 2; lane++)
            if (entry.segment_mask[lane])
              covered_masked_words++;
        end
      end

    // Pass the event and its crossings to the model check
    if (dump_file != 0) begin
      $fwrite(dump_file, "event %0d %0d", value.number, value.flags[2:0]);
      for (int word = 0; word < EVENT_WORDS; word++)
        $fwrite(dump_file, " %08h", words[word]);
      $fwrite(dump_file, "\n");
      for (int crossing = 0; crossing < 3; crossing++) begin
        record_t entry;
        entry = records[value.block - 1 + crossing];
        $fwrite(dump_file, "crossing %0d %0d %0d %080h %08h %04h %04h %0d", entry.number, entry.lost,
                entry.bank, entry.hits, entry.mask, entry.first, entry.second, entry.delivered);
        if (FIELD_IMAGE)
          $fwrite(dump_file, " %03h %03h %0d %0d", entry.segments[0], entry.segments[1], entry.segment_mask,
                  entry.check);
        $fwrite(dump_file, "\n");
      end
    end
  endtask

  task automatic finish();
    if (plant == "missing")
      expected.push_back(expected.size() > 0 ? expected[0] : build_event(600, 0, 0, 0));
    if (expected.size() != 0 || open_copies.size() != 0)
      fail("missing", $sformatf("%0d events expected but never read", expected.size() + open_copies.size()));

    $display("readout: events %0d, dropped with sending off %0d, busy %0d, full %0d, second in a crossing %0d",
             covered_events, covered_drop_off, covered_drop_busy, covered_drop_full, covered_drop_second);
    $display("readout: copies started 4 crossings after the one before %0d", covered_back_to_back);
    $display("readout: flags %0d %0d %0d %0d, copies cut by a reset %0d, crossings with candidates lost %0d",
             covered_flags[0], covered_flags[1], covered_flags[2], covered_flags[3], covered_abandoned,
             covered_empty_candidates);
    $display("readout: resets %0d, accepts right after a reset %0d, crossing-counter resets %0d, event-counter resets %0d",
             covered_resets, covered_accept_after_reset, covered_crossing_resets, covered_event_resets);
    $display("readout: discarded frames %0d with %0d accepts, accept latencies %0d",
             covered_lost_frames, covered_lost_accepts, covered_latencies);
    $display("readout: skips %0d not synchronized and %0d synchronized, wrapped below 0 %0d and above %0d %0d",
             covered_skips[0], covered_skips[1], covered_skip_wraps[0], ORBIT - 1, covered_skip_wraps[1]);
    $display("readout: synchronized skips of -6 to -11 %0d and of 6 to 11 %0d", covered_far_skips[0],
             covered_far_skips[1]);
    if (FIELD_IMAGE) begin
      $display("readout: crossing reads %0d not synchronized and %0d synchronized", covered_crossing_reads[0],
               covered_crossing_reads[1]);
      $display("readout: masked lanes %0d, clock-lost crossings with segments %0d, cut by a reset %0d",
               covered_masked_words, covered_lost_segments, covered_cut_segments);
      $display("readout: marks %0d %0d %0d %0d %0d %0d %0d %0d", covered_marks[0], covered_marks[1],
               covered_marks[2], covered_marks[3], covered_marks[4], covered_marks[5], covered_marks[6],
               covered_marks[7]);
    end

    // A case that did not happen is a failure, not a pass
    if (plant == "" || plant == "short") begin
      if (covered_events < 50) fail("coverage", "fewer than 50 events read");
      if (covered_drop_off == 0) fail("coverage", "no drop with sending off");
      if (covered_drop_busy == 0) fail("coverage", "no drop while a copy ran");
      if (covered_drop_full == 0) fail("coverage", "no drop with the derandomizer full");
      if (covered_drop_second == 0) fail("coverage", "no second accept in one crossing");
      if (covered_back_to_back == 0) fail("coverage", "no copy 4 crossings after the one before");
      if (covered_abandoned == 0) fail("coverage", "no copy cut by a core reset");
      for (int flag = 0; flag < 4; flag++)
        if (covered_flags[flag] == 0) fail("coverage", $sformatf("flag %0d never set", flag));
      if (covered_resets < 2 || covered_accept_after_reset < 2) fail("coverage", "core resets missing");
      if (covered_empty_candidates == 0) fail("coverage", "no event with candidates lost at a reset");
      if (covered_lost_accepts == 0) fail("coverage", "no accept in a discarded frame");
      if (covered_skips[0] == 0 || covered_skips[1] == 0)
        fail("coverage", "skips not seen both synchronized and not");
      if (covered_skip_wraps[0] == 0 || covered_skip_wraps[1] == 0)
        fail("coverage", "skips that wrap the number not seen both ways");
      if (covered_far_skips[0] == 0 || covered_far_skips[1] == 0)
        fail("coverage", "synchronized skips of 6 to 11 crossings not seen both ways");
      if (FIELD_IMAGE) begin
        if (covered_crossing_reads[0] == 0 || covered_crossing_reads[1] == 0)
          fail("coverage", "crossing reads not seen both synchronized and not");
        if (covered_masked_words == 0) fail("coverage", "no masked segment lane");
        if (covered_lost_segments == 0) fail("coverage", "no clock-lost crossing with segments");
        if (covered_cut_segments == 0) fail("coverage", "no crossing with segments cut by a core reset");
        for (int mark = 0; mark < 8; mark++)
          if (covered_marks[mark] == 0) fail("coverage", $sformatf("mark %03b never read", 3'(mark)));
      end
    end

    if (dump_file != 0)
      $fclose(dump_file);
    $display("readout: %0d failures", failures);
    if (failures > 0)
      $fatal(1, "readout: FAIL");
    $display("readout: PASS");
    $finish;
  endtask

endmodule
