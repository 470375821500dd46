// Lanes, deskew and output latency unit test

module tb_lanes;
  import lanes_tb_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int     HIT_LANES   = 32;
  localparam int     PINS        = 35;
  localparam int     COMMAND     = 32;
  localparam int     MIDDLE      = 35;
  localparam longint ORIGIN_PS   = 400_000;
  localparam int     BUDGET      = 1000;
  // rounding to the bit grid plus half a sweep step and the eighth-bit delay table
  localparam real    TOLERANCE   = 0.65;

  string scenario;
  int    seed;

  `include "check.svh"

  // Clocks from one time base
  // Both edge clocks follow the base clock, the right one by right_skew more. The core clock is divided
  // from the left edge clock and is the word clock of every I/O cell, as on the device.
  localparam longint EDGE_DELAY_PS = 2000;

  logic   base_clock = 1'b0;
  logic   left_edge_clock = 1'b0;
  logic   core_clock;
  logic   right_edge_clock = 1'b0;
  longint right_skew;
  // edge clocks held low and the divider held in reset, as in a switch of the core clock
  bit     edges_stopped = 1'b0;
  logic   divider_reset = 1'b0;

  initial forever #(BIT_PS) base_clock = !base_clock;

  always @(posedge base_clock or negedge base_clock) begin
    automatic logic value = base_clock;
    fork
      begin
        #(EDGE_DELAY_PS);
        left_edge_clock = value && !edges_stopped;
      end
      begin
        #(EDGE_DELAY_PS + right_skew);
        right_edge_clock = value && !edges_stopped;
      end
    join_none
  end

  CLKDIVF core_divider (
    .CLKI    (left_edge_clock),
    .RST     (divider_reset),
    .ALIGNWD (1'b0),
    .CDIVX   (core_clock)
  );

  // The clocking unit drives clock_switching from the divider reset. With +no_switch_set it stays low,
  // as before the lane block had the input.
  bit   switch_set;
  logic clock_switching;

  assign clock_switching = divider_reset && switch_set;

  // crossing strobe, one core cycle in three
  logic [1:0] strobe_count = '0;
  logic       core_strobe;

  always_ff @(posedge core_clock)
    strobe_count <= strobe_count == 2'd2 ? 2'd0 : strobe_count + 2'd1;

  assign core_strobe = strobe_count == 2'd0;

  // stimulus configuration per pin: hit lanes, command lane, reserved lanes
  longint lane_delay [PINS];
  int     lane_mode [PINS];
  bit     lane_enabled [PINS];
  int     flip_lane [$];
  int     flip_crossing [$];
  int     flip_bit [$];
  logic [PINS-1:0] pins = '0;

  // Commands by crossing for a scheduled command lane
  logic [9:0] command_schedule [int];

  function automatic logic [9:0] sent_hits(int k, int n);
    if (lane_mode[k] == MODE_SCHEDULED)
      return command_schedule.exists(n) ? command_schedule[n] : 10'h000;
    return lane_hits(seed, k, n, lane_mode[k]);
  endfunction

  task automatic drive(int k);
    int n;
    n = 0;
    forever begin
      logic [11:0] bits;
      longint      start;
      while (ORIGIN_PS + longint'(n) * CROSSING_PS + lane_delay[k] < longint'($time))
        n++;
      start = ORIGIN_PS + longint'(n) * CROSSING_PS + lane_delay[k];
      bits = lane_frame(sent_hits(k, n), n);
      foreach (flip_lane[i])
        if (flip_lane[i] == k && flip_crossing[i] == n)
          bits[flip_bit[i]] = !bits[flip_bit[i]];
      if (!lane_enabled[k])
        bits = '0;
      for (int b = 0; b < 12; b++) begin
        longint t;
        t = start + longint'(b) * BIT_PS;
        if (t > longint'($time))
          #(t - longint'($time));
        pins[k] = bits[b];
      end
      n++;
    end
  endtask

  // device under test
  logic              core_reset = 1'b1;
  logic [4:0]        right_phase = '0;
  logic              measure = 1'b0;
  logic              reference_write = 1'b0;
  logic [7:0]        reference_write_value = '0;
  logic              retrain = 1'b0;
  logic              preset = 1'b0;
  logic [31:0]       force_mask = '0;
  logic              out_strobe;
  logic              out_bank;
  logic [3:0]        out_index;
  logic [4:0]        out_skip;
  logic              out_skip_strobe;
  logic [319:0]      hits;
  logic [31:0]       lane_mask;
  logic [31:0]       lane_up;
  logic [31:0]       lane_late;
  logic [31:0][15:0] lane_errors;
  logic [31:0][7:0]  lane_arrival;
  logic [7:0]        reference_arrival;
  logic              reference_valid;
  logic [6:0]        read_lag;
  logic              preset_pending;
  logic              command_strobe;
  logic [9:0]        command_word;
  logic              command_valid;
  logic              command_up;
  logic [15:0]       command_errors;
  logic [7:0]        command_arrival;
  logic              command_arrival_valid;
  logic [1:0][15:0]  reserved_activity;

  sl_lanes #(
    .BIT_PS (int'(BIT_PS))
  ) dut (
    .hit_lane              (pins[31:0]),
    .command_lane          (pins[32]),
    .reserved_lane         (pins[34:33]),
    .left_edge_clock       (left_edge_clock),
    .core_clock            (core_clock),
    .core_reset            (core_reset),
    .right_edge_clock      (right_edge_clock),
    .right_phase           (right_phase),
    .core_strobe           (core_strobe),
    .bank                  (1'b0),
    .measure               (measure),
    .reference_write       (reference_write),
    .reference_write_value (reference_write_value),
    .reference_write_valid (1'b1),
    .force_mask            (force_mask),
    .retrain               (retrain),
    .preset                (preset),
    .clock_switching       (clock_switching),
    .out_strobe            (out_strobe),
    .out_bank              (out_bank),
    .out_index             (out_index),
    .out_skip              (out_skip),
    .out_skip_strobe       (out_skip_strobe),
    .hits                  (hits),
    .lane_mask             (lane_mask),
    .lane_up               (lane_up),
    .lane_late             (lane_late),
    .lane_errors           (lane_errors),
    .lane_arrival          (lane_arrival),
    .reference_arrival     (reference_arrival),
    .reference_valid       (reference_valid),
    .read_lag              (read_lag),
    .preset_pending        (preset_pending),
    .command_strobe        (command_strobe),
    .command_word          (command_word),
    .command_valid         (command_valid),
    .command_up            (command_up),
    .command_errors        (command_errors),
    .command_arrival       (command_arrival),
    .command_arrival_valid (command_arrival_valid),
    .reserved_activity     (reserved_activity),
    .crossing_number       (9'd0),
    .crossing_synchronized (1'b0),
    .inner_control         (10'd0),
    .segment_force_mask    (2'b00),
    .segment_strobe        (),
    .segment_word          (),
    .segment_mask          (),
    .segment_control       (),
    .segment_lane_masked   (),
    .segment_up            (),
    .segment_late          (),
    .segment_errors        (),
    .segment_arrival       (),
    .segment_lag           (),
    .segment_measured      ()
  );

  // Stand in for the trigger path with a fixed delay and a frame of lanes 0 to 2
  logic [MIDDLE-1:0]      middle_strobe = '0;
  logic [2:0][11:0]       middle_frame [MIDDLE];
  logic [4:0]             pad_build;
  logic [2:0]             output_lane;

  always_ff @(posedge core_clock) begin
    middle_strobe <= {middle_strobe[MIDDLE-2:0], out_strobe};
    for (int j = 0; j < 3; j++)
      middle_frame[0][j] <= lane_frame(hits[10*j +: 10], int'(out_index));
    for (int i = 1; i < MIDDLE; i++)
      middle_frame[i] <= middle_frame[i-1];
  end

  sl_output_serializer #(
    .MIDDLE_CYCLES (MIDDLE),
    .READ_LAG_MAX  (READ_LAG_MAX)
  ) serializer (
    .core_clock  (core_clock),
    .edge_clock  (left_edge_clock),
    .reset       (core_reset),
    .in_strobe   (middle_strobe[MIDDLE-1]),
    .frame       (middle_frame[MIDDLE-1]),
    .read_lag    (read_lag),
    .output_pad  (pad_build),
    .pad_build   (pad_build),
    .output_lane (output_lane)
  );

  // deskew reads closer than one core cycle to their write, per lane
  int close_reads [HIT_LANES];

  for (genvar k = 0; k < HIT_LANES; k++) begin : margin
    if (k < 16) begin : left
      assign close_reads[k] = dut.side[0].lanes.lane[k].hit.buffer.close_reads;
    end else begin : right
      assign close_reads[k] = dut.side[1].lanes.lane[k - 16].hit.buffer.close_reads;
    end
  end

  // receivers in UP, by pin
  logic [PINS-1:0] receiver_up;

  for (genvar k = 0; k < HIT_LANES; k++) begin : aligned
    if (k < 16) begin : left
      assign receiver_up[k] = dut.side[0].lanes.lane[k].aligned;
    end else begin : right
      assign receiver_up[k] = dut.side[1].lanes.lane[k - 16].aligned;
    end
  end

  assign receiver_up[COMMAND] = dut.side[0].lanes.lane[16].aligned;
  assign receiver_up[COMMAND + 1] = dut.reserved[0].aligned;
  assign receiver_up[COMMAND + 2] = dut.reserved[1].aligned;

  // Word alignment of the command receiver: the settle before its check, and its decision
  logic       command_settling;
  logic       command_deciding;
  logic [1:0] command_passes;

  assign command_settling = dut.side[0].lanes.lane[16].receiver.aligning
                         && int'(dut.side[0].lanes.lane[16].receiver.state) == 1;
  assign command_deciding = dut.side[0].lanes.lane[16].receiver.deciding
                         && dut.side[0].lanes.lane[16].receiver.aligning
                         && dut.side[0].lanes.lane[16].receiver.decide_step == 4'd14;
  assign command_passes = dut.side[0].lanes.lane[16].receiver.pass_count;

  // bit time of the alignment count
  longint edge_time = 0;
  int     edge_bits = 0;

  always @(posedge core_clock) begin
    #1;
    edge_time = longint'($time) - 1;
    edge_bits = 12 * int'(dut.count_crossing) + 4 * int'(dut.count_cycle);
  end

  function automatic real bits_at(longint t);
    real b;
    b = real'(edge_bits) + real'(t - edge_time) / real'(BIT_PS);
    while (b >= 144.0)
      b -= 144.0;
    while (b < 0.0)
      b += 144.0;
    return b;
  endfunction

  function automatic int crossing_now();
    return int'((longint'($time) - ORIGIN_PS) / CROSSING_PS);
  endfunction

  // Check every aligned crossing against the transmitted one, and its time against the reference lane
  bit     checking = 1'b0;
  bit     check_outputs = 1'b1;
  longint reference_delay;
  int     crossings_checked;
  int     data_wrong;
  int     mask_wrong;
  int     timing_wrong;
  int     index_slip;
  real    timing_worst;
  logic [31:0] mask_expected;

  // Crossing numbers kept from out_skip, against the crossings that the unmasked lanes deliver
  // The bench numbers every read one more than the read before plus its skip, and a crossing read with
  // unmasked lanes whose hits are all those of the transmitted crossing must keep the offset of the first
  // such read. The offset is taken again after a core reset or a jump of the alignment count, and after a
  // wrong number, so that every wrong move fails once. It is also taken again when the bench moves a hit
  // lane, because a cable that changes while no lane is read can move the crossings by a whole 12 that no
  // arrival shows. A lane moved while it is forced masked is not read, so the offset is kept over its move.
  int number_kept = 0;
  bit number_lost = 1'b1;
  int number_offset;
  int numbers_compared;
  int numbers_wrong = 0;
  int numbers_reported = 0;
  longint delay_seen [HIT_LANES];

  always @(posedge core_clock)
    for (int k = 0; k < HIT_LANES; k++)
      if (lane_delay[k] != delay_seen[k]) begin
        delay_seen[k] = lane_delay[k];
        if (!force_mask[k])
          number_lost = 1'b1;
      end

  always @(posedge core_clock)
    if (out_strobe && checking) begin
      longint start;
      real    offset;
      int     n;
      bit     read_true;
      bit     read_unmasked;
      start = longint'($time) - CORE_PS;
      offset = real'(start - ORIGIN_PS - reference_delay) / real'(BIT_PS) - real'(read_lag);
      n = int'($floor(offset / 12.0 + 0.5));
      offset = offset - 12.0 * real'(n);
      crossings_checked++;
      if (offset > timing_worst || -offset > timing_worst)
        timing_worst = offset < 0.0 ? -offset : offset;
      if (offset > TOLERANCE || offset < -TOLERANCE || n % 12 != int'(out_index))
        timing_wrong++;
      index_slip = ((n - int'(out_index)) % 12 + 12) % 12;
      if (lane_mask != mask_expected) begin
        if (mask_wrong < 3 || mask_wrong % 20 == 0)
          $display("    crossing %0d: mask %h, expected %h", n, lane_mask, mask_expected);
        mask_wrong++;
      end
      read_true = 1'b1;
      read_unmasked = 1'b0;
      for (int k = 0; k < HIT_LANES; k++) begin
        if (hits[10*k +: 10] != (lane_mask[k] ? 10'd0 : lane_hits(seed, k, n, lane_mode[k]))) begin
          data_wrong++;
          read_true = 1'b0;
        end
        if (!lane_mask[k])
          read_unmasked = 1'b1;
      end

      // Compare the kept number with the crossing that the lanes deliver
      if (read_true && read_unmasked) begin
        if (number_lost) begin
          number_offset = n - number_kept;
          number_lost = 1'b0;
        end else begin
          numbers_compared++;
          if (n - number_kept != number_offset) begin
            if (numbers_wrong - numbers_reported < 3)
              $display("    crossing %0d numbered %0d lower than the crossing that its lanes deliver", n,
                       n - number_kept - number_offset);
            numbers_wrong++;
            number_offset = n - number_kept;
          end
        end
      end

      if (checking && check_outputs)
        fork
          check_output(n);
        join_none
    end

  // Check the skips of the crossing numbers against the move that the anchor gives
  // A change of R moves the read point k crossings, and the first crossing read at the new point must
  // come with a skip of -k. The design finds the latest held arrival once in every 64 cycles, so the
  // bench keeps every anchor that a take of it can have reached and accepts the move of any of them.
  // Once the arrivals, R and the hold have been still for SETTLE_CYCLES, only the anchors that do not
  // take the latest arrival remain, and from one anchor that is exactly one. A core reset restarts the read
  // point, and the crossing counter is not synchronized after it, so the first skip after a reset need
  // only agree with the buffer index. Every other read must come without a skip, and the buffer index
  // must step by one plus the skip modulo 12. A reset or a jump of the alignment count moves the index
  // without a move of R, so the index is not compared for 4 crossings after either, and a skip in that
  // time ends the move.
  localparam int MOVE_READS    = 12;
  localparam int CHANGE_CYCLES = 31;
  localparam int SWEEP_CYCLES  = 64;
  localparam int SETTLE_CYCLES = 2 * SWEEP_CYCLES;
  localparam int ANCHOR_R      = -1;

  int          skip_sum = 0;
  int          skip_quiet = 0;
  int          index_before = -1;
  int          moves_seen = 0;
  int          skips_wrong = 0;
  int          skips_reported = 0;
  int          count_before = 0;
  logic [7:0]  reference_before = '0;
  int          reference_from;
  bit          move_pending = 1'b0;
  bit          move_free = 1'b0;
  int          move_expected = 0;
  int          move_carried = 0;
  int          move_reads = 0;
  int          move_choices [$];
  bit          move_determined;
  int          move_anchor = -1;

  // Arrivals recorded with R, those held now and at the start of a change, and the possible anchors
  int          recorded_arrival [HIT_LANES];
  bit          recorded [HIT_LANES];
  int          held [HIT_LANES] = '{default: -1};
  int          change_arrival [HIT_LANES];
  bit          change_known [HIT_LANES];
  bit          change_measured [HIT_LANES];
  int          anchors [$];
  int          change_anchors [$];
  int          core_cycles = 0;
  int          setting_cycle = -CHANGE_CYCLES;
  int          quiet_cycle = 0;
  int          change_settings = 0;
  int          setting_gap;

  function automatic bit contains(int values [$], int value);
    foreach (values[i])
      if (values[i] == value)
        return 1'b1;
    return 1'b0;
  endfunction

  // d = A - R from -72 to 71
  function automatic int offset(int arrival, int reference);
    return (arrival - reference + 216) % 144 - 72;
  endfunction

  function automatic int ceiling_twelfth(int bits);
    return bits >= 0 ? (bits + 11) / 12 : -(-bits / 12);
  endfunction

  // Move for an anchor held over the change from reference_from
  function automatic int anchor_move(int anchor, int reference);
    return ceiling_twelfth(reference_from + offset(anchor, reference_from) - offset(anchor, reference) + READ_OFFSET)
           - ceiling_twelfth(reference_from + READ_OFFSET);
  endfunction

  // Arrival of hit lane k for the anchor, or -1
  function automatic int held_arrival(int k);
    if (lane_up[k])
      return int'(lane_arrival[k]);
    return recorded[k] ? recorded_arrival[k] : -1;
  endfunction

  // Latest held arrival, the one that every other precedes by 0 to 71 bit periods, or -1
  function automatic int latest_held();
    for (int k = 0; k < HIT_LANES; k++) begin
      bit latest;
      if (held[k] < 0)
        continue;
      latest = 1'b1;
      for (int j = 0; j < HIT_LANES; j++)
        if (held[j] >= 0 && (held[k] - held[j] + 144) % 144 > 71)
          latest = 1'b0;
      if (latest)
        return held[k];
    end
    return -1;
  endfunction

  // The anchor takes the latest arrival where both read R the same way, or while R is not valid, and R
  // after a core reset takes it whatever its place
  function automatic bit takes(int anchor, int arrival, int reference);
    int step;
    if (arrival < 0)
      return 1'b0;
    if (anchor == ANCHOR_R)
      return 1'b1;
    step = offset(arrival, anchor);
    if (step == 0)
      return 1'b0;
    return !reference_valid || (offset(anchor, reference) + step >= -72 && offset(anchor, reference) + step <= 71);
  endfunction

  // Add the latest arrival to the anchors that take it, and once settled keep the anchors that do not
  task automatic ratchet(bit settled);
    int kept [$];
    int latest;
    latest = latest_held();
    for (int i = 0; i < anchors.size(); i++)
      if (takes(anchors[i], latest, int'(reference_arrival)) && !contains(anchors, latest))
        anchors.push_back(latest);
    if (settled) begin
      foreach (anchors[i])
        if (!takes(anchors[i], latest, int'(reference_arrival)))
          kept.push_back(anchors[i]);
      anchors = kept;
    end
  endtask

  function automatic string anchor_name(int anchor);
    for (int k = 0; k < HIT_LANES; k++)
      if (change_known[k] && change_arrival[k] == anchor)
        return $sformatf("%0d (lane %0d, %s)", anchor, k, change_measured[k] ? "measured" : "recorded");
    return $sformatf("%0d (held by no hit lane)", anchor);
  endfunction

  initial
    anchors.push_back(ANCHOR_R);

  always @(posedge core_clock) begin
    int    count_now;
    int    step;
    string names;
    string moves;
    #1;
    core_cycles++;
    count_now = 3 * int'(dut.count_crossing) + int'(dut.count_cycle);
    if (dut.centre_reset || count_now != (count_before + 1) % 36)
      skip_quiet = 12;
    count_before = count_now;

    // Note every change of a held arrival
    for (int k = 0; k < HIT_LANES; k++)
      if (held_arrival(k) != held[k]) begin
        held[k] = held_arrival(k);
        quiet_cycle = core_cycles;
      end

    if (dut.centre_reset) begin
      anchors.delete();
      anchors.push_back(ANCHOR_R);
      move_pending = 1'b1;
      move_free = 1'b1;
      move_reads = 0;
      reference_before = reference_arrival;
      setting_cycle = core_cycles - CHANGE_CYCLES;
      quiet_cycle = core_cycles;
    end else if (dut.reference_set) begin
      // Open a change, or add the setting to the open change
      if (core_cycles - setting_cycle >= CHANGE_CYCLES) begin
        move_carried = move_pending && !move_free ? move_expected : 0;
        move_free = 1'b0;
        reference_from = int'(reference_before);
        change_settings = 0;
        change_anchors.delete();
        foreach (anchors[i])
          if (!contains(change_anchors, anchors[i] == ANCHOR_R ? reference_from : anchors[i]))
            change_anchors.push_back(anchors[i] == ANCHOR_R ? reference_from : anchors[i]);
        for (int k = 0; k < HIT_LANES; k++) begin
          change_arrival[k] = held[k];
          change_known[k] = held[k] >= 0;
          change_measured[k] = lane_up[k];
        end
      end
      // A measure sets the anchor to its new R
      if (dut.measure_set) begin
        anchors.delete();
        anchors.push_back(int'(reference_arrival));
        change_anchors.delete();
        change_anchors.push_back(int'(reference_arrival));
      end
      change_settings++;
      setting_gap = core_cycles - setting_cycle;
      setting_cycle = core_cycles;
      quiet_cycle = core_cycles;

      // Take the move of every anchor held over the change
      move_choices.delete();
      names = "";
      foreach (change_anchors[i]) begin
        if (!contains(move_choices, move_carried + anchor_move(change_anchors[i], int'(reference_arrival))))
          move_choices.push_back(move_carried + anchor_move(change_anchors[i], int'(reference_arrival)));
        if (i < 3)
          names = {names, i == 0 ? "" : " or ", anchor_name(change_anchors[i])};
      end
      if (change_anchors.size() > 3)
        names = $sformatf("%s or %0d more", names, change_anchors.size() - 3);
      moves = $sformatf("%0d", move_choices[0]);
      for (int i = 1; i < move_choices.size(); i++)
        moves = $sformatf("%s or %0d", moves, move_choices[i]);
      move_expected = move_choices[0];
      move_determined = move_choices.size() == 1;
      move_anchor = change_anchors.size() == 1 ? change_anchors[0] : -1;
      move_pending = 1'b1;
      move_reads = 0;
      $display("    R %0d after %0d, anchor %s, move %s crossings", reference_arrival, reference_from, names, moves);

      // Record the arrivals of the lanes that are up
      for (int k = 0; k < HIT_LANES; k++) begin
        recorded[k] = lane_up[k];
        recorded_arrival[k] = int'(lane_arrival[k]);
      end
      reference_before = reference_arrival;
    end else if (core_cycles - setting_cycle >= CHANGE_CYCLES) begin
      // Offer the held arrivals between changes
      if (core_cycles - setting_cycle == CHANGE_CYCLES)
        quiet_cycle = core_cycles;
      if (core_cycles == quiet_cycle || core_cycles - quiet_cycle == SETTLE_CYCLES)
        ratchet(core_cycles - quiet_cycle == SETTLE_CYCLES);
    end

    if (skip_quiet > 0) begin
      skip_quiet--;
      index_before = -1;
      skip_sum = 0;
      number_lost = 1'b1;
      if (out_skip_strobe && !dut.centre_reset) begin
        move_pending = 1'b0;
        move_free = 1'b0;
      end
    end else begin
      if (out_skip_strobe)
        skip_sum += int'($signed(out_skip));
      if (out_strobe) begin
        step = index_before >= 0 ? (int'(out_index) - index_before + 23) % 12 : 0;
        if (move_pending && (step != 0 || skip_sum != 0 || move_reads == MOVE_READS)) begin
          if (move_free ? skip_sum != 0 : move_expected != 0)
            moves_seen++;
          if ((!move_free && !contains(move_choices, -skip_sum))
              || (index_before >= 0 && ((step - skip_sum) % 12 + 12) % 12 != 0)) begin
            if (skips_wrong - skips_reported < 12)
              $display("    index %0d after %0d, skip %0d reported, move of %0d crossings", out_index,
                       index_before, skip_sum, move_expected);
            skips_wrong++;
          end
          move_pending = 1'b0;
          move_free = 1'b0;
        end else if (!move_pending && (step != 0 || skip_sum != 0)) begin
          if (skips_wrong - skips_reported < 12)
            $display("    index %0d after %0d, skip %0d reported without a change of R", out_index, index_before,
                     skip_sum);
          skips_wrong++;
        end
        if (move_pending)
          move_reads++;
        index_before = int'(out_index);
        number_kept += 1 + skip_sum;
        skip_sum = 0;
      end
    end
  end

  // Find the output frame of crossing n at the pin, 288 bit periods after the reference lane
  int  outputs_checked;
  int  outputs_wrong;
  real output_worst;

  // The output leaves on the core bit grid, so look for it on the grid points around the due time
  task automatic check_output(int n);
    longint      due;
    longint      start;
    logic [11:0] expected;
    logic [13:0] seen;
    real         error;
    int          found;
    due = ORIGIN_PS + longint'(n) * CROSSING_PS + reference_delay + 288 * BIT_PS;
    start = (due + BIT_PS / 2) / BIT_PS * BIT_PS - BIT_PS;
    expected = lane_frame(lane_mask[0] ? 10'd0 : lane_hits(seed, 0, n, lane_mode[0]), n);
    for (int b = 0; b < 14; b++) begin
      longint t;
      t = start + longint'(b) * BIT_PS + BIT_PS / 2;
      if (t > longint'($time))
        #(t - longint'($time));
      seen[b] = output_lane[0];
    end
    found = -1;
    for (int shift = 0; shift < 3; shift++)
      if (seen[shift +: 12] == expected && found < 0)
        found = shift;
    outputs_checked++;
    error = real'(start + longint'(found) * BIT_PS - due) / real'(BIT_PS);
    if (found >= 0 && (error > output_worst || -error > output_worst))
      output_worst = error < 0.0 ? -error : error;
    if (found < 0 || error > TOLERANCE || error < -TOLERANCE) begin
      if (outputs_wrong < 3)
        $display("    output frame of crossing %0d: %b around the due time, expected %b", n, seen, expected);
      outputs_wrong++;
    end
  endtask

  int close_before [HIT_LANES];

  // The scenarios call run_checks many times, and Verilator expands each call of a task in place, so one
  // process runs the body for every caller and each call is a short handshake with it
  bit    checks_request;
  int    checks_count;
  string checks_what;

  task automatic run_checks(int count, string what);
    checks_count = count;
    checks_what = what;
    checks_request = 1'b1;
    wait (!checks_request);
  endtask

  initial
    forever begin
      wait (checks_request);
      run_checks_body(checks_count, checks_what);
      checks_request = 1'b0;
    end

  task automatic run_checks_body(int count, string what);
    int  margin_reads;
    crossings_checked = 0;
    data_wrong = 0;
    mask_wrong = 0;
    timing_wrong = 0;
    timing_worst = 0.0;
    outputs_checked = 0;
    outputs_wrong = 0;
    output_worst = 0.0;
    numbers_compared = 0;
    for (int k = 0; k < HIT_LANES; k++)
      close_before[k] = close_reads[k];
    checking = 1'b1;
    while (crossings_checked < count)
      @(posedge core_clock);
    checking = 1'b0;
    repeat (400) @(posedge core_clock);
    margin_reads = 0;
    for (int k = 0; k < HIT_LANES; k++)
      if (!mask_expected[k])
        margin_reads += close_reads[k] - close_before[k];
    check(data_wrong == 0 && mask_wrong == 0,
          $sformatf("%s: %0d crossings, hits of every lane equal to the transmitted crossing (%0d wrong, %0d masks wrong)",
                    what, crossings_checked, data_wrong, mask_wrong));
    check(timing_wrong == 0,
          $sformatf("%s: out_strobe at reference pin arrival + read_lag %0d, worst %.2f bit", what,
                    read_lag, timing_worst));
    check(outputs_wrong == 0 && outputs_checked > 0,
          $sformatf("%s: %0d output frames at reference pin + 288 bit periods, worst %.2f bit, %0d wrong",
                    what, outputs_checked, output_worst, outputs_wrong));
    check(margin_reads == 0, $sformatf("%s: no deskew read within one core cycle of its write (%0d)", what,
                                       margin_reads));
    check(skips_wrong == skips_reported,
          $sformatf("%s: every step of the crossing index beyond one reported by out_skip (%0d moves, %0d wrong)",
                    what, moves_seen, skips_wrong - skips_reported));
    check(numbers_wrong == numbers_reported && (numbers_compared > 0 || mask_expected == '1),
          $sformatf("%s: crossing numbers kept from out_skip equal to the transmitted crossings (%0d compared, %0d wrong)",
                    what, numbers_compared, numbers_wrong - numbers_reported));
    skips_reported = skips_wrong;
    numbers_reported = numbers_wrong;
  endtask

  // pin arrival of lane k in core bit time
  function automatic real true_arrival(int k);
    return bits_at(ORIGIN_PS + lane_delay[k]);
  endfunction

  bit command_expected = 1'b1;

  task automatic wait_up(logic [31:0] lanes, int limit, output int taken);
    int start;
    start = crossing_now();
    taken = -1;
    while (crossing_now() - start < limit) begin
      @(posedge core_clock);
      if ((lane_up & lanes) == lanes && (command_up || !command_expected) && !preset_pending) begin
        taken = crossing_now() - start;
        return;
      end
    end
  endtask

  // one-cycle control pulses
  task automatic pulse_measure();
    @(posedge core_clock);
    measure <= 1'b1;
    @(posedge core_clock);
    measure <= 1'b0;
  endtask

  task automatic pulse_retrain();
    @(posedge core_clock);
    retrain <= 1'b1;
    @(posedge core_clock);
    retrain <= 1'b0;
  endtask

  task automatic pulse_preset();
    @(posedge core_clock);
    preset <= 1'b1;
    @(posedge core_clock);
    preset <= 1'b0;
  endtask

  // Measure R from the lanes that are up and check it against the latest of them
  task automatic measure_reference(logic [31:0] lanes);
    real truth;
    real worst;
    int  latest;
    latest = 0;
    for (int k = 0; k < HIT_LANES; k++)
      if (lanes[k] && lane_delay[k] > lane_delay[latest])
        latest = k;
    if (!lanes[latest])
      for (int k = 0; k < HIT_LANES; k++)
        if (lanes[k])
          latest = k;
    pulse_measure();
    begin
      int cycles;
      cycles = 0;
      while (!dut.reference_set && cycles < 250) begin
        @(posedge core_clock);
        cycles++;
      end
      check(cycles <= 95, $sformatf("measure sets R %0d core cycles after the command", cycles));
      // Leave the lanes a scan or two to be accepted against the new R
      repeat (250 - cycles) @(posedge core_clock);
    end
    reference_delay = lane_delay[latest];
    truth = true_arrival(latest);
    check(reference_valid && wrapped(real'(reference_arrival), truth) <= TOLERANCE
          && wrapped(real'(reference_arrival), truth) >= -TOLERANCE,
          $sformatf("R = %0d from lane %0d, pin arrival %.2f", reference_arrival, latest, truth));
    for (int side = 0; side < 2; side++) begin
      worst = 0.0;
      for (int k = 16 * side; k < 16 * side + 16; k++)
        if (lanes[k]) begin
          real e;
          e = wrapped(real'(lane_arrival[k]), true_arrival(k));
          if (e > worst || -e > worst)
            worst = e < 0.0 ? -e : e;
        end
      check(worst <= TOLERANCE, $sformatf("every %0s lane arrival within %.2f bit of its pin",
                                          side == 0 ? "left" : "right", worst));
    end
  endtask

  // Delays: whole crossings of skew plus a random phase
  task automatic random_skews(int max_skew);
    for (int k = 0; k < PINS; k++) begin
      lane_delay[k] = longint'($urandom_range(max_skew, 0)) * CROSSING_PS
                    + longint'($urandom_range(int'(CROSSING_PS) - 1, 0));
      lane_mode[k] = MODE_RANDOM;
      lane_enabled[k] = 1'b1;
    end
    lane_mode[COMMAND] = MODE_COMMAND;
  endtask

  task automatic start_up();
    // Tell the design the right edge clock delay, as the build would, rounded to an eighth of a bit
    right_phase = right_skew <= 0 ? 5'd0 : 5'((right_skew * 8 + BIT_PS / 2) / BIT_PS);
    $display("right edge clock %0d ps after the left one, right_phase %0d", right_skew, right_phase);
    repeat (8) @(posedge core_clock);
    core_reset <= 1'b0;
  endtask

  // Start the lanes, wait for every one of them and measure R on all
  task automatic start_and_measure(string what);
    int taken;
    start_up();
    wait_up('1, BUDGET, taken);
    check(taken >= 0, $sformatf("%s after %0d crossings", what, taken));
    measure_reference('1);
    mask_expected = '0;
  endtask

  // Command words must follow the transmitted sequence
  logic [9:0] commands [$];

  bit collecting = 1'b0;

  always @(posedge core_clock)
    if (command_strobe && (checking || collecting))
      commands.push_back(command_valid ? command_word : 10'h3FF);

  // Show the command frames decoded around a switch
  bit show_commands = 1'b0;

  always @(posedge core_clock)
    if (show_commands && command_strobe)
      $display("    crossing %0d: command %03h %s", crossing_now(), command_word,
               command_valid ? "decoded" : "discarded");

  // scenarios

  task automatic scenario_skew();
    $display("skew: 32 lanes with skews of 0 to 4 crossings and random bit phases");
    random_skews(4);
    start_and_measure("every lane and the command lane up");
    commands.delete();
    run_checks(150, "skew");
    check(lane_late == '0 && lane_errors == '0 && command_errors == 16'd0,
          "no late lane, no frame error, no discarded command");
    check(commands.size() > 100 && commands_match(),
          $sformatf("%0d command words follow the transmitted commands", commands.size()));
    check(reserved_activity[0] > 16'd50 && reserved_activity[1] > 16'd50,
          $sformatf("reserved lanes counted %0d and %0d frames with hits", reserved_activity[0],
                    reserved_activity[1]));
  endtask

  // Write R across the whole range that accepts every lane, with every lane at one pin time
  // R from 11 bit periods before the lanes to 72 after them moves the read point by up to 7 crossings
  // either way. A measure from the far end moves it back by 6.
  int     moves_done [int];
  logic [31:0] late_expected = '0;
  int     measured;
  int     written_bits;
  longint measured_delay;

  function automatic int read_count(int bits);
    return 12 * ((measured + bits + 144 + READ_OFFSET + 11) / 12);
  endfunction

  // Write R for one core cycle, the given bit periods from the measured value
  task automatic pulse_reference(int bits);
    @(posedge core_clock);
    reference_write <= 1'b1;
    reference_write_value <= 8'((measured + bits + 144) % 144);
    @(posedge core_clock);
    reference_write <= 1'b0;
  endtask

  // Check the lanes and the reads a scan or two after the last setting
  task automatic settle_reference(int bits, string what);
    repeat (250) @(posedge core_clock);
    written_bits = bits;
    reference_delay = measured_delay + longint'(bits) * BIT_PS;
    moves_done[move_expected] = 1;
    check(lane_mask == mask_expected && (lane_late == late_expected || force_mask != '0),
          $sformatf("%s: R %0d, lanes masked %h and late %h (expected %h and %h)", what, reference_arrival,
                    lane_mask, lane_late, mask_expected, late_expected));
    run_checks(20, what);
  endtask

  task automatic write_reference(int bits, string what);
    $display("moves: %s, R %0d bit periods from the measured %0d", what, bits, measured);
    pulse_reference(bits);
    settle_reference(bits, what);
  endtask

  // Write R twice, the second setting the given number of core cycles after the first
  task automatic write_reference_twice(int first, int bits, int cycles, string what);
    $display("moves: %s, R %0d and %0d core cycles later %0d bit periods from the measured %0d", what, first,
             cycles, bits, measured);
    pulse_reference(first);
    repeat (cycles - 2) @(posedge core_clock);
    pulse_reference(bits);
    settle_reference(bits, what);
  endtask

  // Retrain every lane after a move of the lanes, and measure again
  task automatic retrain_and_measure(string what, output int low, output int high);
    int taken;
    pulse_retrain();
    repeat (20) @(posedge core_clock);
    wait_up('1, BUDGET, taken);
    check(taken >= 0, $sformatf("every lane retrained %s after %0d crossings", what, taken));
    measure_ends(low, high);
  endtask

  // Measure R and find the reported arrivals of the earliest and the latest lane from it
  task automatic measure_ends(output int low, output int high);
    measure_reference('1);
    measured = int'(reference_arrival);
    measured_delay = reference_delay;
    written_bits = 0;
    low = 0;
    high = 0;
    for (int k = 0; k < HIT_LANES; k++) begin
      int d;
      d = (int'(lane_arrival[k]) - measured + 216) % 144 - 72;
      if (d < low) low = d;
      if (d > high) high = d;
    end
    $display("moves: R %0d, lanes from %0d to %0d bit periods after it", measured, low, high);
  endtask

  // Stop the signal of every hit lane and wait until each one is down
  task automatic stop_hit_lanes();
    int cycles;
    for (int k = 0; k < HIT_LANES; k++)
      lane_enabled[k] = 1'b0;
    cycles = 0;
    while (lane_up != '0 && cycles < 3 * BUDGET) begin
      @(posedge core_clock);
      cycles++;
    end
    check(lane_up == '0, $sformatf("every hit lane down %0d core cycles after its signal stops", cycles));

    // Leave the sides a few scans to take the lanes out, as a host would after it reads LANE_UP
    repeat (250) @(posedge core_clock);
  endtask

  // Start every hit lane again and wait until each one is trained and measured
  task automatic start_hit_lanes();
    int taken;
    for (int k = 0; k < HIT_LANES; k++)
      lane_enabled[k] = 1'b1;
    wait_up('1, BUDGET, taken);
    check(taken >= 0, $sformatf("every hit lane back and measured after %0d crossings", taken));
    repeat (200) @(posedge core_clock);
  endtask

  // Move every hit lane later in hops of at most 60 bit periods, each retrained and measured
  // The anchor reads a step of the latest arrival in -72 to 71, so a larger hop would read as a move earlier.
  task automatic move_lanes_later(int bits, inout int low, inout int high);
    int hops;
    int taken;
    hops = (bits + 59) / 60;
    for (int hop = 0; hop < hops; hop++) begin
      int part;
      part = bits * (hop + 1) / hops - bits * hop / hops;
      $display("moves: every lane %0d bit periods later", part);
      for (int k = 0; k < HIT_LANES; k++)
        lane_delay[k] += longint'(part) * BIT_PS;
      pulse_retrain();
      repeat (20) @(posedge core_clock);
      wait_up('1, BUDGET, taken);
      check(taken >= 0, $sformatf("every lane retrained %0d bit periods later after %0d crossings", part, taken));

      // Leave the anchor the time to take the new arrival before the measure
      repeat (SETTLE_CYCLES) @(posedge core_clock);
      measure_ends(low, high);
    end
  endtask

  task automatic scenario_moves();
    longint base;
    int     low;
    int     high;
    int     far;
    int     far_moves [$];
    int     wide_moves [$];
    int     every_late_moves [$];
    int     earlier_moves [$];
    int     waiting;
    $display("moves: every lane at one pin time, R written from 11 bit periods before it to 72 after it");
    random_skews(0);
    base = 6 * CROSSING_PS + longint'($urandom_range(int'(CROSSING_PS) - 1, 0));
    for (int k = 0; k < HIT_LANES; k++)
      lane_delay[k] = base - longint'($urandom_range(300, 0));
    start_up();
    begin
      int taken;
      wait_up('1, BUDGET, taken);
      check(taken >= 0, $sformatf("every lane up after %0d crossings", taken));
    end
    measure_ends(low, high);
    mask_expected = '0;

    // Place the latest lane a tenth of a bit period after a whole bit
    // Every retrain then measures the same arrivals, and the writes to d = +71 and -72 below find the anchor
    // where they expect it.
    begin
      int  latest;
      real phase;
      latest = 0;
      for (int k = 1; k < HIT_LANES; k++)
        if (lane_delay[k] > lane_delay[latest])
          latest = k;
      phase = 0.1 - (true_arrival(latest) - $floor(true_arrival(latest)));
      if (phase < 0.0)
        phase += 1.0;
      $display("moves: every lane %.2f bit periods later, the latest at %.2f", phase, true_arrival(latest) + phase);
      for (int k = 0; k < HIT_LANES; k++)
        lane_delay[k] += longint'(phase * real'(BIT_PS));
      retrain_and_measure("at a tenth of a bit period", low, high);
    end

    // Move the lanes 3 bit periods later when their count modulo 12 leaves no move of 7 crossings
    if (read_count(low + 72) - read_count(high - 11) != 84) begin
      for (int k = 0; k < HIT_LANES; k++)
        lane_delay[k] += 3 * BIT_PS;
      retrain_and_measure("3 bit periods later", low, high);
    end
    run_checks(20, "measured");

    // The setting from which 77 bit periods back reach a read count 6 crossings earlier
    far = low + 72;
    while (read_count(far) - read_count(far - 77) != 72 && far > high + 66)
      far--;
    write_reference(high - 11, "R 11 bit periods before the latest lane");
    write_reference(low + 72, "R 72 bit periods after the earliest lane");
    write_reference(high - 11, "R 11 bit periods before the latest lane again");
    write_reference(far, "R at the start of a move of -6 crossings");
    write_reference(far - 77, "R 77 bit periods earlier");
    write_reference(low + 72, "R 72 bit periods after the earliest lane again");
    $display("moves: a measure from R %0d bit periods after the measured %0d", written_bits, measured);
    measure_reference('1);
    moves_done[move_expected] = 1;
    run_checks(20, "measured again");

    // The anchor is a lane of the left side: with lanes 16 to 31 40 bit periods earlier, an anchor of the
    // right side gives a move of -5 for the move of +7 that leaves them late
    $display("moves: lanes 16 to 31 40 bit periods earlier");
    for (int k = 16; k < HIT_LANES; k++)
      lane_delay[k] -= 40 * BIT_PS;
    retrain_and_measure("with lanes 16 to 31 earlier", low, high);
    write_reference(-11, "R 11 bit periods before lanes 0 to 15");
    mask_expected = 32'hFFFF0000;
    late_expected = 32'hFFFF0000;
    write_reference(72, "R 72 bit periods after lanes 0 to 15, lanes 16 to 31 late");
    mask_expected = '0;
    late_expected = '0;
    write_reference(-11, "R 11 bit periods before lanes 0 to 15 again");

    // Forced lanes keep their part in the anchor, which stays at lanes 0 to 15 while they turn late at 90
    $display("moves: every lane forced masked, R from 136 to 90");
    force_mask = '1;
    mask_expected = '1;
    repeat (30) @(posedge core_clock);
    write_reference(136 - measured, "R 136 with every lane masked");
    write_reference(90 - measured, "R 90 with every lane masked");
    check(move_determined && move_anchor == int'(lane_arrival[0]),
          $sformatf("forced from 136 to 90: move of %0d crossings from the anchor at %0d, lane 0 at %0d",
                    move_expected, move_anchor, lane_arrival[0]));
    force_mask = '0;
    mask_expected = '0;

    // Bring every lane to arrival 136 in moves later, the first of lanes 16 to 31 back to lanes 0 to 15
    // From 136 to 90 every lane turns late at d = +46, and the move is -4 each way.
    $display("moves: lanes 16 to 31 back with lanes 0 to 15, then every lane later to arrival 136");
    for (int k = 16; k < HIT_LANES; k++)
      lane_delay[k] += 40 * BIT_PS;
    retrain_and_measure("with lanes 16 to 31 back", low, high);
    move_lanes_later((136 - measured + 144) % 144, low, high);
    check(measured == 136 && low == 0 && high == 0,
          $sformatf("R %0d and every lane from %0d to %0d bit periods after it", measured, low, high));
    run_checks(20, "measured at arrival 136");
    mask_expected = '1;
    late_expected = '1;
    write_reference(90 - measured, "R 90 with every lane at 136 and late");
    mask_expected = '0;
    late_expected = '0;
    write_reference(0, "R 136 again");

    // Move every lane on to arrival 80
    // From R 69 (c = 120) to 8 (c = 60) the move is 7 crossings and the move back -7, where an anchor at
    // arrival 0 gives -5 and 5.
    $display("moves: every lane later to arrival 80");
    move_lanes_later((80 - measured + 144) % 144, low, high);
    check(measured == 80 && low == 0 && high == 0,
          $sformatf("R %0d and every lane from %0d to %0d bit periods after it", measured, low, high));
    run_checks(20, "measured at arrival 80");
    write_reference(-11, "R 11 bit periods before the lanes at 80");
    write_reference(72, "R 72 bit periods after the lanes at 80");
    far_moves.push_back(move_expected);
    write_reference(-11, "R 11 bit periods before the lanes at 80 again");
    far_moves.push_back(move_expected);
    check(far_moves.size() == 2 && far_moves[0] == 7 && far_moves[1] == -7 && move_determined && move_anchor == 80,
          $sformatf("moves of %0d and %0d crossings from the anchor at %0d", far_moves[0], far_moves[1],
                    move_anchor));

    // Move R 143 bit periods each way at the same read count
    // The anchor goes from d = +71 against 9 to -72 against 8, so R moves 143 bit periods later and the read
    // point 12 crossings, although c stays at 60. The move back is -12.
    $display("moves: R 71 bit periods before the lanes at 80 and 72 after them, at one read count");
    mask_expected = '1;
    late_expected = '1;
    write_reference(-71, "R 71 bit periods before the lanes, every lane late");
    mask_expected = '0;
    late_expected = '0;
    write_reference(72, "R 72 bit periods after the lanes, at the read count of 71 before them");
    wide_moves.push_back(move_expected);
    mask_expected = '1;
    late_expected = '1;
    write_reference(-71, "R 71 bit periods before the lanes again");
    wide_moves.push_back(move_expected);
    mask_expected = '0;
    late_expected = '0;
    write_reference(-11, "R 11 bit periods before the lanes after the moves of 12 crossings");
    check(wide_moves.size() == 2 && wide_moves[0] == 12 && wide_moves[1] == -12 && move_determined
          && (read_count(72) - read_count(-71)) % 144 == 0,
          $sformatf("moves of %0d and %0d crossings at read counts %0d and %0d", wide_moves[0], wide_moves[1],
                    read_count(-71) % 144, read_count(72) % 144));
    check(moves_done.exists(7) && moves_done.exists(-7) && moves_done.exists(-6) && moves_done.exists(12)
          && moves_done.exists(-12), "moves of 7, -7, -6, 12 and -12 crossings made");

    // Move R 63 bit periods earlier while every lane is forced masked
    $display("moves: every lane forced masked while R moves from 63 bit periods after the lanes back to them");
    write_reference(0, "R at the lanes at 80");
    write_reference(63, "R 63 bit periods after the lanes");
    force_mask = '1;
    mask_expected = '1;
    repeat (30) @(posedge core_clock);
    write_reference(0, "R back at the lanes with every lane forced");
    check(move_expected == -5 && move_determined && move_anchor == 80 && change_measured[0],
          $sformatf("forced: move of %0d crossings from the anchor at %0d", move_expected, move_anchor));
    force_mask = '0;
    mask_expected = '0;
    repeat (30) @(posedge core_clock);
    run_checks(20, "force released");

    // Move R back while every hit lane is down, with the arrivals recorded when R was set 63 after them
    $display("moves: every hit lane down while R moves from 63 bit periods after the lanes back to them");
    write_reference(63, "R 63 bit periods after the lanes, before they go down");
    stop_hit_lanes();
    mask_expected = '1;
    write_reference(0, "R back at the lanes with every hit lane down");
    check(lane_up == '0 && move_expected == -5 && move_determined && move_anchor == 80 && change_known[0]
          && !change_measured[0],
          $sformatf("down: move of %0d crossings from the anchor at %0d, lanes up %h", move_expected, move_anchor,
                    lane_up));
    start_hit_lanes();
    mask_expected = '0;
    run_checks(20, "lanes back");

    // Move lane 0 40 bit periods later while it is forced masked and R leaves every lane late
    // The anchor at the lanes has d = +40, and lane 0 would take it to +80, so the anchor waits until R is
    // back at the lanes. Taken at once, lane 0 (d = -64) would give -9 for the move of +3.
    $display("moves: lane 0 forced masked and moved 40 bit periods later while every lane is late");
    force_mask = 32'h1;
    mask_expected = 32'h1;
    repeat (30) @(posedge core_clock);
    mask_expected = '1;
    write_reference(-40, "R 40 bit periods before the lanes, lane 0 forced");
    lane_delay[0] += 40 * BIT_PS;
    pulse_retrain();
    repeat (20) @(posedge core_clock);
    begin
      int taken;
      wait_up('1, BUDGET, taken);
      check(taken >= 0, $sformatf("every lane retrained with lane 0 later after %0d crossings", taken));
    end
    repeat (250) @(posedge core_clock);
    run_checks(20, "lane 0 40 bit periods later and forced, every other lane late");
    mask_expected = 32'h1;
    write_reference(0, "R back at the lanes, lane 0 forced 40 bit periods after them");
    waiting = anchor_move(int'(lane_arrival[0]), int'(reference_arrival));
    check(move_expected == 3 && move_determined && move_anchor == int'(lane_arrival[1]) && waiting == -9
          && lane_up[0] && change_measured[0] && (int'(lane_arrival[0]) - move_anchor + 144) % 144 == 40,
          $sformatf("lane 0 waits: move of %0d crossings from the anchor at %0d, lane 0 at %0d would give %0d",
                    move_expected, move_anchor, lane_arrival[0], waiting));
    force_mask = '0;
    late_expected = 32'h1;
    repeat (30) @(posedge core_clock);
    run_checks(20, "lane 0 released 40 bit periods after the lanes");

    // Measure R at lane 0, which the anchor has taken after the hold
    $display("moves: a measure at lane 0, 40 bit periods after the other lanes");
    measure_ends(low, high);
    moves_done[move_expected] = 1;
    check(measured == 120 && low == -40 && high == 0 && move_anchor == int'(lane_arrival[0]),
          $sformatf("R %0d, the lanes from %0d to %0d bit periods after it, anchor at %0d", measured, low, high,
                    move_anchor));
    mask_expected = '0;
    late_expected = '0;
    run_checks(20, "lane 0 40 bit periods later");

    // Write R 48 bit periods earlier, which leaves lane 0 late, and back
    mask_expected = 32'h1;
    late_expected = 32'h1;
    write_reference(-48, "R 48 bit periods earlier, lane 0 late");
    check(move_expected == -4 && move_determined && move_anchor == int'(lane_arrival[0]),
          $sformatf("lane 0 late: move of %0d crossings from the anchor at %0d", move_expected, move_anchor));
    mask_expected = '0;
    late_expected = '0;
    write_reference(0, "R back at lane 0");
    check(move_expected == 4 && move_anchor == int'(lane_arrival[0]),
          $sformatf("lane 0 back: move of %0d crossings from the anchor at %0d", move_expected, move_anchor));

    // Write R 48 bit periods earlier and 6 core cycles later 72 bit periods after lane 0
    // Both settings form one change, over which lane 0 stays the anchor and goes to d = -72, a move of +6.
    // An anchor taken between the settings is lane 1, which gives -6.
    $display("moves: R 48 bit periods earlier and 6 core cycles later 72 bit periods after lane 0");
    mask_expected = 32'hFFFFFFFE;
    late_expected = 32'hFFFFFFFE;
    write_reference_twice(-48, 72, 6, "R 72 bit periods after lane 0, lanes 1 to 31 late");
    check(change_settings == 2 && setting_gap == 6 && move_expected == 6 && move_determined
          && move_anchor == int'(lane_arrival[0]),
          $sformatf("%0d settings %0d core cycles apart in one change: move of %0d crossings from the anchor at %0d",
                    change_settings, setting_gap, move_expected, move_anchor));
    mask_expected = '0;
    late_expected = '0;
    write_reference(0, "R back at lane 0 after two settings");
    check(move_expected == -6 && move_determined && move_anchor == int'(lane_arrival[0]),
          $sformatf("lane 0 back after two settings: move of %0d crossings from the anchor at %0d", move_expected,
                    move_anchor));

    // Write R 48 bit periods earlier while every hit lane is down
    // Lane 0 holds the anchor with the arrival recorded at the last setting, so the move is -4.
    $display("moves: every hit lane down while R moves 48 bit periods earlier, lane 0 late when the lanes return");
    stop_hit_lanes();
    mask_expected = '1;
    write_reference(-48, "R 48 bit periods earlier with every hit lane down");
    check(lane_up == '0 && move_expected == -4 && move_determined && move_anchor == change_arrival[0]
          && change_known[0] && !change_measured[0],
          $sformatf("down, lane 0 out: move of %0d crossings from the anchor at %0d, lanes up %h", move_expected,
                    move_anchor, lane_up));
    start_hit_lanes();
    mask_expected = 32'h1;
    late_expected = 32'h1;
    check(lane_mask == mask_expected && lane_late == late_expected,
          $sformatf("lanes back: masked %h and late %h (expected %h and %h)", lane_mask, lane_late, mask_expected,
                    late_expected));
    run_checks(20, "lanes back with lane 0 late");
    mask_expected = '0;
    late_expected = '0;
    write_reference(0, "R back at lane 0 with every lane up");
    check(move_expected == 4 && move_determined && move_anchor == int'(lane_arrival[0]),
          $sformatf("lane 0 back after the lanes: move of %0d crossings from the anchor at %0d", move_expected,
                    move_anchor));

    // Write R 60 bit periods before lane 0, where every lane is late, then 12 later and back
    // Lane 0 stays the anchor, so the moves are -5, +1 and +4. An anchor that passes to lane 1 at the second
    // value, where lanes 1 to 31 are accepted, takes the way round of the first move from elsewhere and
    // leaves every later number 12 off.
    $display("moves: R 60 bit periods before lane 0, 12 bit periods later and back");
    mask_expected = '1;
    late_expected = '1;
    write_reference(-60, "R 60 bit periods before lane 0, every lane late");
    every_late_moves.push_back(move_expected);
    mask_expected = 32'h1;
    late_expected = 32'h1;
    write_reference(-48, "R 12 bit periods later, lanes 1 to 31 accepted");
    every_late_moves.push_back(move_expected);
    mask_expected = '0;
    late_expected = '0;
    write_reference(0, "R back at lane 0 after every lane was late");
    every_late_moves.push_back(move_expected);
    check(every_late_moves.size() == 3 && every_late_moves[0] == -5 && every_late_moves[1] == 1
          && every_late_moves[2] == 4 && move_determined && move_anchor == int'(lane_arrival[0]),
          $sformatf("through every lane late: moves of %0d, %0d and %0d crossings from the anchor at %0d",
                    every_late_moves[0], every_late_moves[1], every_late_moves[2], move_anchor));

    // Move every lane 20 bit periods earlier without a measure, then write R 80 bit periods earlier and back
    // The anchor takes lane 0 at d = -20, and R moves 80 bit periods earlier, 6 or 7 crossings. An anchor
    // left at the old arrival of lane 0 reads d = +80 as -64 and gives 5 or 6 crossings later.
    $display("moves: every lane 20 bit periods earlier, R 80 bit periods earlier and back");
    for (int k = 0; k < HIT_LANES; k++)
      lane_delay[k] -= 20 * BIT_PS;
    pulse_retrain();
    repeat (20) @(posedge core_clock);
    begin
      int taken;
      wait_up('1, BUDGET, taken);
      check(taken >= 0, $sformatf("every lane retrained 20 bit periods earlier after %0d crossings", taken));
    end
    repeat (SETTLE_CYCLES) @(posedge core_clock);
    run_checks(20, "every lane 20 bit periods earlier");
    mask_expected = '1;
    late_expected = '1;
    write_reference(-80, "R 80 bit periods earlier, every lane late");
    earlier_moves.push_back(move_expected);
    check(move_determined && move_anchor == int'(lane_arrival[0]),
          $sformatf("anchor at %0d after the lanes moved earlier, lane 0 at %0d", move_anchor, lane_arrival[0]));
    mask_expected = '0;
    late_expected = '0;
    write_reference(0, "R back at the measured value, lane 0 20 bit periods before it");
    earlier_moves.push_back(move_expected);
    check(earlier_moves[0] <= -6 && earlier_moves[0] >= -7 && earlier_moves[0] + earlier_moves[1] == 0
          && move_determined && move_anchor == int'(lane_arrival[0]),
          $sformatf("lanes earlier: moves of %0d and %0d crossings from the anchor at %0d", earlier_moves[0],
                    earlier_moves[1], move_anchor));

    // Let the anchor take the latest arrival at d = +71 exactly, with every lane forced masked
    // With R 40 bit periods before lane 0 every lane moves 31 bit periods later, so lane 0 comes to d = +71
    // and the anchor takes it. A write of R one bit period earlier then reads the anchor at d = +72 as -72,
    // and R moves 143 bit periods later, 11 or 12 crossings. An anchor left at d = +40 gives 0 or -1.
    $display("moves: every lane forced and 31 bit periods later, lane 0 at d = +71");
    force_mask = '1;
    mask_expected = '1;
    repeat (30) @(posedge core_clock);
    late_expected = 32'h1;
    write_reference(-60, "R 40 bit periods before lane 0, every lane forced");
    for (int k = 0; k < HIT_LANES; k++)
      lane_delay[k] += 31 * BIT_PS;
    pulse_retrain();
    repeat (20) @(posedge core_clock);
    begin
      int taken;
      wait_up('1, BUDGET, taken);
      check(taken >= 0, $sformatf("every lane retrained 31 bit periods later after %0d crossings", taken));
    end
    repeat (SETTLE_CYCLES) @(posedge core_clock);
    late_expected = 32'hFFFFFFFE;
    write_reference(-61, "R one bit period earlier, lane 0 at d = -72");
    check(move_determined && move_anchor == int'(lane_arrival[0]) && move_expected >= 11 && move_expected <= 12,
          $sformatf("anchor taken at d = +71: move of %0d crossings from the anchor at %0d, lane 0 at %0d",
                    move_expected, move_anchor, lane_arrival[0]));
    late_expected = '0;
    write_reference(11, "R at lane 0, every lane forced");
    force_mask = '0;
    mask_expected = '0;
    repeat (30) @(posedge core_clock);
    run_checks(20, "force released at lane 0");
  endtask

  // Two groups exactly four crossings apart, first the right group late, then the left group
  task automatic scenario_groups();
    int     taken;
    longint base;
    $display("groups: lanes 0-15 and 16-31 skewed by exactly +4 and -4 crossings");
    random_skews(0);
    base = lane_delay[0] % BIT_PS + 2 * BIT_PS;
    for (int k = 0; k < PINS; k++)
      lane_delay[k] = base + (k >= 16 && k < HIT_LANES ? 4 * CROSSING_PS : 0);
    start_and_measure("+4: every lane up");
    run_checks(100, "+4");
    for (int k = 0; k < PINS; k++)
      lane_delay[k] = base + (k < 16 ? 4 * CROSSING_PS : 0);
    pulse_retrain();
    repeat (20) @(posedge core_clock);
    wait_up('1, BUDGET, taken);
    check(taken >= 0, $sformatf("-4: every lane retrained after %0d crossings", taken));
    measure_reference('1);
    run_checks(100, "-4");
  endtask

  // Lanes on both sides of arrival 0, so the latest lane lies across the wrap of 144 from the others
  task automatic scenario_wrap();
    longint base;
    real    shift;
    int     low;
    int     high;
    $display("wrap: the even lanes of each side 8 bit periods before the odd lanes, across arrival 0");
    random_skews(0);
    base = 8 * CROSSING_PS + longint'($urandom_range(int'(CROSSING_PS) - 1, 0));
    for (int k = 0; k < HIT_LANES; k++)
      lane_delay[k] = base - (k % 2 == 0 ? 8 * BIT_PS : 0) - longint'($urandom_range(200, 0));
    start_up();
    begin
      int taken;
      wait_up('1, BUDGET, taken);
      check(taken >= 0, $sformatf("every lane up after %0d crossings", taken));
    end

    // Move every lane so that lane 1 reaches its pin at arrival 4.5, and measure there
    shift = 4.5 - true_arrival(1);
    if (shift > 72.0)
      shift -= 144.0;
    else if (shift <= -72.0)
      shift += 144.0;
    for (int k = 0; k < HIT_LANES; k++)
      lane_delay[k] += longint'(shift * real'(BIT_PS));
    retrain_and_measure("with lane 1 at arrival 4.5", low, high);
    mask_expected = '0;
    check(reference_arrival >= 8'd3 && reference_arrival <= 8'd5 && low >= -9 && low <= -7 && high == 0,
          $sformatf("R %0d at the odd lanes, the lanes from %0d to %0d bit periods after it", reference_arrival, low,
                    high));
    run_checks(60, "wrap");
  endtask

  // A lane absent at the measure arrives later than R allows, another one within it
  task automatic scenario_late();
    int     taken;
    int     latest;
    int     second;
    int     back;
    $display("late: lane 7 absent at the measure, then 20 bit periods late; lane 12 moves 8 bits late");
    random_skews(3);
    lane_enabled[7] = 1'b0;
    start_up();
    wait_up(~32'h80, BUDGET, taken);
    check(taken >= 0, $sformatf("lanes other than 7 up after %0d crossings", taken));
    measure_reference(~32'h80);
    latest = 0;
    for (int k = 0; k < HIT_LANES; k++)
      if (k != 7 && lane_delay[k] > lane_delay[latest])
        latest = k;
    lane_delay[7] = lane_delay[latest] + 20 * BIT_PS;
    lane_enabled[7] = 1'b1;
    second = latest == 12 ? 13 : 12;
    lane_delay[second] = lane_delay[latest] + 8 * BIT_PS;
    wait_up('1, BUDGET, taken);
    repeat (200) @(posedge core_clock);
    check(taken >= 0 && lane_late == 32'h80 && lane_mask == 32'h80,
          $sformatf("lane 7 trained after %0d crossings, reported late and kept masked (late %h, mask %h)",
                    taken, lane_late, lane_mask));
    mask_expected = 32'h80;
    run_checks(100, "late");

    // Two errors within 16 crossings mask lane 3, which must be back within the budget
    $display("late: two parity errors on lane 3, 10 crossings apart");
    flip_lane = '{3, 3};
    flip_crossing = '{crossing_now() + 10, crossing_now() + 20};
    flip_bit = '{11, 11};
    back = -1;
    begin
      bit seen_masked;
      seen_masked = 1'b0;
      while (crossing_now() < flip_crossing[1] + BUDGET + 10) begin
        @(posedge core_clock);
        if (lane_mask[3])
          seen_masked = 1'b1;
        if (seen_masked && !lane_mask[3]) begin
          back = crossing_now() - flip_crossing[1]
               - int'((lane_delay[3] + CROSSING_PS - 1) / CROSSING_PS);
          break;
        end
      end
      check(seen_masked, "lane 3 masked after its second error");
    end
    check(back >= 0 && back <= BUDGET, $sformatf("lane 3 accepted again %0d crossings after the second error",
                                                  back));
    check(lane_errors[3] == 16'd2, $sformatf("lane 3 counted %0d frame errors", lane_errors[3]));
    flip_lane = '{};
    flip_crossing = '{};
    flip_bit = '{};
    run_checks(60, "after recovery");
  endtask

  // Make one lane the latest at eight bit phases, on the right side and then on the left
  // R and the output frames must lie within the tolerance of the reference pin. An arrival read from R
  // carries two roundings, so it is held to twice the tolerance, and the worst one is printed.
  task automatic scenario_reference();
    int     taken;
    int     latest;
    longint base;
    $display("reference: a right lane and then a left lane the latest, at eight bit phases");
    random_skews(0);
    start_up();
    for (int side = 1; side >= 0; side--)
      for (int step = 0; step < 8; step++) begin
        int  far;
        real far_error;
        latest = 16 * side + 3 * step % 16;
        base = 3 * CROSSING_PS + longint'(step) * BIT_PS / 8 + longint'($urandom_range(60, 0));
        for (int k = 0; k < PINS; k++)
          lane_delay[k] = base - 200 - longint'($urandom_range(3 * int'(CROSSING_PS) - 400, 0));
        lane_delay[latest] = base;
        $display("reference: lane %0d latest, %0d ps into its bit", latest, base % BIT_PS);
        pulse_retrain();
        repeat (20) @(posedge core_clock);
        wait_up('1, BUDGET, taken);
        check(taken >= 0, $sformatf("lane %0d: every lane retrained after %0d crossings", latest, taken));
        measure_reference('1);
        far = 0;
        far_error = 0.0;
        for (int k = 0; k < HIT_LANES; k++) begin
          real e;
          e = wrapped(real'(lane_arrival[k]) - real'(reference_arrival),
                      real'(lane_delay[k] - lane_delay[latest]) / real'(BIT_PS));
          if (e > far_error || -e > far_error) begin
            far_error = e < 0.0 ? -e : e;
            far = k;
          end
        end
        check(far_error <= 2.0 * TOLERANCE,
              $sformatf("lane %0d: every arrival from R within %.2f bit of the stimulus, worst %.2f bit on lane %0d",
                        latest, 2.0 * TOLERANCE, far_error, far));
        mask_expected = '0;
        run_checks(30, $sformatf("lane %0d latest", latest));
      end
  endtask

  // Corrupt command frames with one or two flipped bits, the marker among them
  // Each flipped frame must be discarded and counted exactly once, and the frames around it decoded.
  // The flips lie 20 crossings or more apart, so that the command lane is never masked.
  int discarded_seen = 0;
  bit command_dropped = 1'b0;

  always @(posedge core_clock) begin
    if (checking && command_strobe && !command_valid)
      discarded_seen++;
    if (checking && !command_up)
      command_dropped = 1'b1;
  end

  function automatic bit flipped(int lane, int n);
    foreach (flip_lane[i])
      if (flip_lane[i] == lane && flip_crossing[i] == n)
        return 1'b1;
    return 1'b0;
  endfunction

  // Find the crossing of the first decoded word, with a discarded frame read as 0x3FF
  function automatic bit commands_match();
    for (int n0 = crossing_now() - 500; n0 < crossing_now(); n0++) begin
      bit same;
      same = 1'b1;
      foreach (commands[i])
        if (commands[i] != (flipped(COMMAND, n0 + i) ? 10'h3FF : sent_hits(COMMAND, n0 + i)))
          same = 1'b0;
      if (same)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic scenario_commands();
    int          base;
    int          frames;
    logic [15:0] errors_before;
    // crossing after the base and the bits flipped there, two bits as bit + 12 * second bit
    int          offsets [10] = '{8, 32, 48, 68, 96, 116, 140, 164, 188, 212};
    int          bits [10] = '{11, 3 + 12 * 7, 10, 10 + 12 * 8, 10 + 12 * 8, 6, 6 + 12 * 5, 11 + 12 * 10, 10,
                               2 + 12 * 6};
    $display("commands: 10 command frames with one or two flipped bits, the marker bit in five");
    random_skews(1);
    start_and_measure("every lane and the command lane up");

    // Flip parity, payload and marker bits, on marker crossings and between them
    base = (crossing_now() / 12 + 3) * 12;
    flip_lane = '{};
    flip_crossing = '{};
    flip_bit = '{};
    foreach (offsets[i]) begin
      flip_lane.push_back(COMMAND);
      flip_crossing.push_back(base + offsets[i]);
      flip_bit.push_back(bits[i] % 12);
      if (bits[i] >= 12) begin
        flip_lane.push_back(COMMAND);
        flip_crossing.push_back(base + offsets[i]);
        flip_bit.push_back(bits[i] / 12);
      end
    end
    frames = $size(offsets);
    errors_before = command_errors;
    discarded_seen = 0;
    command_dropped = 1'b0;
    commands.delete();
    checking = 1'b1;
    while (crossing_now() < base + offsets[frames - 1] + 24)
      @(posedge core_clock);
    checking = 1'b0;
    check(!command_dropped && command_up, "command lane kept up through the flipped frames");
    check(discarded_seen == frames, $sformatf("%0d of %0d flipped frames discarded", discarded_seen, frames));
    check(command_errors - errors_before == 16'(frames),
          $sformatf("command_errors rose by %0d for %0d discarded frames", command_errors - errors_before, frames));
    check(commands.size() > 200 && commands_match(),
          $sformatf("%0d command words follow the transmitted commands, flipped frames discarded", commands.size()));
    flip_lane = '{};
    flip_crossing = '{};
    flip_bit = '{};
  endtask

  // Three groups of lanes four crossings apart have no latest lane, so a measure must leave R alone
  task automatic scenario_spread();
    int     taken;
    longint base;
    $display("spread: lanes in three groups 0, 4 and 8 crossings late");
    random_skews(0);
    base = lane_delay[0] % BIT_PS + 2 * BIT_PS;
    for (int k = 0; k < PINS; k++)
      lane_delay[k] = base + (k >= 22 && k < HIT_LANES ? 8 * CROSSING_PS : k >= 11 && k < HIT_LANES ? 4 * CROSSING_PS : 0);
    start_up();
    wait_up('1, BUDGET, taken);
    check(taken >= 0, $sformatf("every lane up after %0d crossings", taken));
    pulse_measure();
    repeat (250) @(posedge core_clock);
    check(!reference_valid && lane_mask == '1,
          $sformatf("no latest lane: R stays invalid (valid %0d) and every lane masked (mask %h)", reference_valid,
                    lane_mask));

    // Bring the last group within four crossings, and the measure sets R
    for (int k = 22; k < HIT_LANES; k++)
      lane_delay[k] = base + 2 * CROSSING_PS;
    pulse_retrain();
    repeat (20) @(posedge core_clock);
    wait_up('1, BUDGET, taken);
    check(taken >= 0, $sformatf("every lane retrained after %0d crossings", taken));
    measure_reference('1);
    mask_expected = '0;
    run_checks(60, "spread");
  endtask

  // Move the count 2 crossings behind, as a holdover would, and check that the output slips with it
  logic [3:0] slipped_crossing;

  task automatic slip_count();
    @(posedge core_clock);
    #(CORE_PS / 2);
    slipped_crossing = dut.count_crossing >= 4'd2 ? dut.count_crossing - 4'd2 : dut.count_crossing + 4'd10;
    force dut.count_crossing = slipped_crossing;
    #1;
    release dut.count_crossing;
    repeat (150) @(posedge core_clock);
    crossings_checked = 0;
    timing_wrong = 0;
    check_outputs = 1'b0;
    checking = 1'b1;
    while (crossings_checked < 20)
      @(posedge core_clock);
    checking = 1'b0;
    check_outputs = 1'b1;
    check(timing_wrong == 20 && index_slip == 2,
          $sformatf("without a preset every crossing leaves %0d crossings late", index_slip));
    repeat (400) @(posedge core_clock);
  endtask

  task automatic core_reset_pulse();
    repeat ($urandom_range(200, 20)) @(posedge core_clock);
    core_reset <= 1'b1;
    repeat (30) @(posedge core_clock);
    core_reset <= 1'b0;
    repeat (20) @(posedge core_clock);
  endtask

  // Lose the count phase and restore it from the command lane marker
  task automatic scenario_preset();
    int         taken;
    logic [7:0] held_reference;
    logic [7:0] held_command;
    $display("preset: count slip of 2 crossings, then a core reset");
    random_skews(4);
    start_and_measure("every lane up");
    check(command_arrival_valid, $sformatf("command marker recorded with R at %0d", command_arrival));
    held_reference = reference_arrival;
    held_command = command_arrival;
    run_checks(40, "before");

    slip_count();
    pulse_preset();
    wait_up('1, BUDGET, taken);
    repeat (200) @(posedge core_clock);
    check(taken >= 0 && command_arrival == held_command && reference_arrival == held_reference,
          $sformatf("preset applied, R %0d and command marker %0d kept", reference_arrival, command_arrival));
    run_checks(60, "after the preset");

    // A core reset restarts the count at an arbitrary crossing
    $display("preset: core reset in mid-traffic");
    core_reset_pulse();
    wait_up('1, BUDGET, taken);
    repeat (200) @(posedge core_clock);
    check(taken >= 0 && reference_valid && reference_arrival == held_reference
          && command_arrival == held_command,
          $sformatf("lanes back %0d crossings after the core reset, R and command marker kept", taken));
    run_checks(80, "after the core reset");
  endtask

  // Wait for the lanes after a preset and compare R and every arrival with their record
  task automatic check_restored(string what, logic [7:0] held_reference, logic [31:0][7:0] held_arrival);
    int  taken;
    real worst;
    wait_up('1, BUDGET, taken);
    repeat (200) @(posedge core_clock);
    worst = 0.0;
    for (int k = 0; k < HIT_LANES; k++) begin
      real e;
      e = wrapped(real'(lane_arrival[k]), real'(held_arrival[k]));
      if (e > worst || -e > worst)
        worst = e < 0.0 ? -e : e;
    end
    check(taken >= 0 && reference_valid && reference_arrival == held_reference && worst <= 1.0,
          $sformatf("%s: lanes back after %0d crossings, R %0d kept, arrivals within %.0f bit of their record",
                    what, taken, reference_arrival, worst));
    run_checks(60, what);
  endtask

  // Preset from a hit lane, first with the command lane absent at the measure, then with it masked
  task automatic scenario_fallback();
    int               taken;
    logic [7:0]       held_reference;
    logic [31:0][7:0] held_arrival;
    $display("fallback: command lane absent, preset after a count slip and after a core reset");
    random_skews(4);
    lane_enabled[COMMAND] = 1'b0;
    command_expected = 1'b0;
    start_up();
    wait_up('1, BUDGET, taken);
    check(taken >= 0 && !command_up, $sformatf("hit lanes up after %0d crossings, command lane down", taken));
    measure_reference('1);
    mask_expected = '0;
    check(!command_arrival_valid, "no command marker recorded with R");
    held_reference = reference_arrival;
    held_arrival = lane_arrival;
    run_checks(40, "absent, before");
    slip_count();
    pulse_preset();
    check_restored("absent, after a relock", held_reference, held_arrival);
    $display("fallback: core reset in mid-traffic, command lane absent");
    core_reset_pulse();
    check_restored("absent, after a core reset", held_reference, held_arrival);

    $display("fallback: command lane recorded with R, then masked");
    lane_enabled[COMMAND] = 1'b1;
    command_expected = 1'b1;
    wait_up('1, BUDGET, taken);
    check(taken >= 0, $sformatf("command lane up after %0d crossings", taken));
    measure_reference('1);
    check(command_arrival_valid, $sformatf("command marker recorded with R at %0d", command_arrival));
    held_reference = reference_arrival;
    held_arrival = lane_arrival;
    lane_enabled[COMMAND] = 1'b0;
    command_expected = 1'b0;
    while (command_up)
      @(posedge core_clock);
    slip_count();
    pulse_preset();
    check_restored("masked, after a relock", held_reference, held_arrival);
    $display("fallback: core reset in mid-traffic, command lane masked");
    core_reset_pulse();
    check_restored("masked, after a core reset", held_reference, held_arrival);
  endtask

  // Switch the core clock as the clocking unit does: the lanes move against the core by shift_ps, the
  // count slips by slip crossings, and the preset follows 8 core cycles later. Every receiver must leave
  // UP within 4 cycles of the preset.
  task automatic switch_core(longint shift_ps, int slip);
    logic [PINS-1:0] stayed_up;
    @(posedge core_clock);
    #(CORE_PS / 2);
    for (int k = 0; k < PINS; k++)
      lane_delay[k] += shift_ps;
    if (slip != 0) begin
      slipped_crossing = 4'((int'(dut.count_crossing) + 12 - slip) % 12);
      force dut.count_crossing = slipped_crossing;
      #1;
      release dut.count_crossing;
    end
    repeat (8) @(posedge core_clock);
    stayed_up = receiver_up;
    preset <= 1'b1;
    @(posedge core_clock);
    preset <= 1'b0;
    repeat (4) begin
      @(posedge core_clock);
      stayed_up &= receiver_up;
    end
    check(stayed_up == '0, $sformatf("every receiver retrained at the preset (still up %h)", stayed_up));
  endtask

  // Go to holdover and back with idle reserved lanes, which must count no frame
  task automatic scenario_return();
    int               taken;
    longint           shift;
    logic [7:0]       held_reference;
    logic [31:0][7:0] held_arrival;
    $display("return: switch to holdover and back, with the reserved lanes idle");
    random_skews(4);
    lane_mode[COMMAND + 1] = MODE_QUIET;
    lane_mode[COMMAND + 2] = MODE_QUIET;
    start_and_measure("every lane up");
    held_reference = reference_arrival;
    held_arrival = lane_arrival;
    run_checks(40, "before");
    check(reserved_activity == '0, $sformatf("idle reserved lanes counted %0d and %0d frames", reserved_activity[0],
                                             reserved_activity[1]));

    // Move the lanes by a fraction of a crossing at the switch to holdover
    shift = 5 * BIT_PS + longint'($urandom_range(int'(BIT_PS) - 1, 0));
    $display("return: lanes %0d ps later on holdover", shift);
    switch_core(shift, 0);
    wait_up('1, BUDGET, taken);
    check(taken >= 0, $sformatf("every lane up on holdover after %0d crossings", taken));

    // Return with the count two crossings behind
    $display("return: back to the crossing clock, count 2 crossings behind");
    switch_core(-shift, 2);
    check_restored("after the return", held_reference, held_arrival);
    check(reserved_activity == '0, $sformatf("idle reserved lanes counted %0d and %0d frames across both switches",
                                             reserved_activity[0], reserved_activity[1]));
  endtask

  // Reset the core in mid-traffic and check the first crossing read after it
  // The first out_strobe must carry no hit of a crossing read before the reset, because every lane is
  // masked until it is measured again.
  task automatic scenario_restart();
    int           taken;
    int           cycles;
    logic [319:0] hits_before;
    $display("restart: core reset in mid-traffic, first crossing after it");
    random_skews(4);
    start_and_measure("every lane up");
    run_checks(40, "before");

    // Reset just after a crossing with hits, for a random time
    repeat ($urandom_range(200, 20)) @(posedge core_clock);
    hits_before = '0;
    while (hits_before == '0) begin
      @(posedge core_clock);
      if (out_strobe)
        hits_before = hits;
    end
    core_reset <= 1'b1;
    repeat ($urandom_range(12, 1)) @(posedge core_clock);
    core_reset <= 1'b0;
    check(hits_before != '0, "the last crossing read before the reset carries hits");

    // Look at the first out_strobe after the release
    cycles = 0;
    do begin
      @(posedge core_clock);
      cycles++;
    end while (!out_strobe && cycles < 20);
    check(out_strobe && hits == '0 && lane_mask == '1 && out_index == 4'd0,
          $sformatf("first crossing after the core reset, %0d cycles after the release: index %0d, %0d hit bits, mask %h",
                    cycles, out_index, $countones(hits), lane_mask));

    wait_up('1, BUDGET, taken);
    repeat (200) @(posedge core_clock);
    check(taken >= 0, $sformatf("lanes back %0d crossings after the core reset", taken));
    run_checks(60, "after the core reset");
  endtask

  // Hold back of the reserved-lane count around a preset
  // The receiver outputs are forced, so that a frame can be placed in any cycle against the preset.
  int hold_cycle;

  task automatic hold_step();
    @(posedge core_clock);
    #1;
    hold_cycle++;
  endtask

  // Deliver one frame with a hit frame_offset cycles after a preset, or alone, and check its count
  task automatic hold_frame(int frame_offset, bit with_preset, bit counted, string what);
    int         frame_at;
    int         preset_at;
    int         changed_at;
    logic [1:0][15:0] start_count;
    logic [1:0][15:0] previous;
    preset_at = with_preset ? hold_cycle + 40 : -1;
    frame_at = hold_cycle + 40 + frame_offset;
    start_count = reserved_activity;
    previous = start_count;
    changed_at = -1;
    repeat (frame_offset + 120) begin
      hold_step();
      if (hold_cycle == frame_at) begin
        force dut.reserved[0].word_valid = 1'b1;
        force dut.reserved[1].word_valid = 1'b1;
      end else begin
        force dut.reserved[0].word_valid = 1'b0;
        force dut.reserved[1].word_valid = 1'b0;
      end
      preset = hold_cycle == preset_at;
      if (reserved_activity != previous && changed_at < 0)
        changed_at = hold_cycle;
      previous = reserved_activity;
    end
    if (counted)
      check(reserved_activity[0] == start_count[0] + 16'd1 && reserved_activity[1] == start_count[1] + 16'd1
            && changed_at == frame_at + 25,
            $sformatf("%s: counted %0d cycles after delivery on both lanes (%0d and %0d)", what,
                      changed_at < 0 ? -1 : changed_at - frame_at, reserved_activity[0] - start_count[0],
                      reserved_activity[1] - start_count[1]));
    else
      check(reserved_activity == start_count,
            $sformatf("%s: not counted (%0d and %0d)", what, reserved_activity[0] - start_count[0],
                      reserved_activity[1] - start_count[1]));
  endtask

  task automatic scenario_hold();
    $display("hold: reserved frames counted 25 cycles after delivery, none of P - 23 to P + 7 around a preset P");
    start_up();
    repeat (50) @(posedge core_clock);
    hold_cycle = 0;
    force dut.reserved[0].word_valid = 1'b0;
    force dut.reserved[1].word_valid = 1'b0;
    repeat (40) @(posedge core_clock);
    force dut.reserved[0].word_up = 1'b1;
    force dut.reserved[0].word_error = 1'b0;
    force dut.reserved[0].word_hits = 10'h001;
    force dut.reserved[1].word_up = 1'b1;
    force dut.reserved[1].word_error = 1'b0;
    force dut.reserved[1].word_hits = 10'h200;
    hold_frame(0, 1'b0, 1'b1, "no preset");
    hold_frame(-24, 1'b1, 1'b1, "frame at P - 24");
    hold_frame(-23, 1'b1, 1'b0, "frame at P - 23");
    hold_frame(-1, 1'b1, 1'b0, "frame at P - 1");
    hold_frame(0, 1'b1, 1'b0, "frame at P");
    hold_frame(6, 1'b1, 1'b0, "frame at P + 6");
    hold_frame(7, 1'b1, 1'b0, "frame at P + 7");
    hold_frame(8, 1'b1, 1'b1, "frame at P + 8");
    release dut.reserved[0].word_valid;
    release dut.reserved[1].word_valid;
    release dut.reserved[0].word_up;
    release dut.reserved[1].word_up;
    release dut.reserved[0].word_error;
    release dut.reserved[1].word_error;
    release dut.reserved[0].word_hits;
    release dut.reserved[1].word_hits;
  endtask

  // Send accepts from every word alignment of the command receiver, at crossings counted from its settle,
  // and count the alignments in which more than one offset passed
  bit   schedule_on = 1'b0;
  int   schedule_offsets [$];
  int   alignments;
  int   alignments_ambiguous;
  logic settling_last = 1'b0;

  function automatic int command_crossing();
    return int'((longint'($time) - ORIGIN_PS - lane_delay[COMMAND]) / CROSSING_PS);
  endfunction

  always @(posedge core_clock) begin
    if (schedule_on && command_settling && !settling_last)
      foreach (schedule_offsets[i])
        command_schedule[command_crossing() + schedule_offsets[i]] = 10'h01F;
    settling_last = command_settling;
    if (schedule_on && command_deciding) begin
      alignments++;
      if (command_passes != 2'd1)
        alignments_ambiguous++;
      $display("    word alignment at crossing %0d: %0d offsets passed", crossing_now(), command_passes);
    end
  end

  // Send two accepts on an idle command lane and compare the decoded words with the stream
  task automatic check_decode(string what);
    int start;
    int accepts;
    start = command_crossing();
    command_schedule[start + 10] = 10'h01F;
    command_schedule[start + 30] = 10'h01F;
    commands.delete();
    collecting = 1'b1;
    while (command_crossing() < start + 50)
      @(posedge core_clock);
    collecting = 1'b0;
    accepts = 0;
    foreach (commands[i])
      if (commands[i] == 10'h01F)
        accepts++;
    check(commands.size() > 40 && accepts == 2 && commands_match(),
          $sformatf("%s: %0d command words with %0d accepts follow the transmitted commands", what,
                    commands.size(), accepts));
  endtask

  // Cut the command lane for two crossings, so that its receiver masks itself, and retrain it with the
  // accepts of offsets in every word alignment
  task automatic retrain_command(string what, int offsets [$]);
    int start;
    int taken;
    int decoded;
    command_schedule.delete();
    schedule_offsets = offsets;
    alignments = 0;
    alignments_ambiguous = 0;
    schedule_on = 1'b1;
    start = crossing_now();
    lane_enabled[COMMAND] = 1'b0;
    repeat (7) @(posedge core_clock);
    lane_enabled[COMMAND] = 1'b1;
    while (command_up && crossing_now() - start < 20)
      @(posedge core_clock);
    decoded = 0;
    taken = -1;
    while (crossing_now() - start < BUDGET) begin
      @(posedge core_clock);
      if (command_strobe && command_valid && command_word != 10'h000)
        decoded++;
      if (command_up) begin
        taken = crossing_now() - start;
        break;
      end
    end
    schedule_on = 1'b0;
    check(taken >= 0, $sformatf("%s: command lane up %0d crossings after the cut", what, taken));
    check(alignments > 0 && alignments_ambiguous == 0,
          $sformatf("%s: exactly one offset passed in each word alignment (%0d of %0d with more)", what,
                    alignments_ambiguous, alignments));
    check(decoded == 0, $sformatf("%s: no command decoded while the lane retrained (%0d)", what, decoded));
    check_decode(what);
  endtask

  // Retrain the command lane under the densest accept patterns in its word alignment
  task automatic scenario_alignment();
    $display("alignment: command lane retrained with accepts 12 crossings apart, then 8 accepts 4 crossings apart");
    random_skews(4);
    lane_mode[COMMAND] = MODE_SCHEDULED;
    start_and_measure("every lane up, command lane idle");
    retrain_command("accepts 12 crossings apart", '{7, 19});
    retrain_command("8 accepts 4 crossings apart", '{2, 6, 10, 14, 18, 22, 26, 30});
  endtask

  // Send crossing-counter resets on 12 crossings, the first one lead crossings after the command receiver
  // reaches index 3, and return 4 crossings later
  // Cut 5 bits late, a reset and the idle or reset after it read as an accept with good parity.
  task automatic send_counter_resets(int lead);
    int first;
    while (dut.side[0].lanes.lane[16].receiver.index != 4'd3)
      @(posedge core_clock);
    first = command_crossing() + lead;
    for (int n = first; n < first + 12; n++)
      command_schedule[n] = 10'h3E0;
    show_commands = 1'b1;
    repeat (3 * 4) @(posedge core_clock);
  endtask

  // Watch the command lane from the next core cycle until it is up again after its retrain
  // No frame may be decoded or counted and command_up must stay low until the receiver has left UP and come
  // back. The error count is taken after the first cycle, which can still count a frame from before.
  task automatic watch_command_hold(string from, string origin);
    int          start;
    int          held;
    int          accepts;
    int          taken;
    bit          down;
    bit          up_early;
    bit          first;
    logic [15:0] errors_before;
    start = crossing_now();
    held = 0;
    accepts = 0;
    taken = -1;
    down = 1'b0;
    up_early = 1'b0;
    first = 1'b1;
    errors_before = command_errors;
    while (crossing_now() - start < BUDGET) begin
      @(posedge core_clock);
      #1;
      if (first)
        errors_before = command_errors;
      first = 1'b0;
      if (command_strobe || command_valid)
        held++;
      if (command_strobe && command_valid && command_word == 10'h01F)
        accepts++;
      if (!receiver_up[COMMAND])
        down = 1'b1;
      if (command_up && !down)
        up_early = 1'b1;
      if (command_up && down) begin
        taken = crossing_now() - start;
        break;
      end
    end
    show_commands = 1'b0;
    check(held == 0, $sformatf("no command frame decoded %s to the lane up (%0d)", from, held));
    check(accepts == 0, $sformatf("no accept decoded from a cut frame %s (%0d)", from, accepts));
    check(command_errors == errors_before,
          $sformatf("no frame counted in command_errors %s (%0d)", from, command_errors - errors_before));
    check(!up_early, $sformatf("command_up low %s until the receiver is up again", from));
    check(taken >= 0, $sformatf("command lane up %0d crossings after %s", taken, origin));
  endtask

  // Switch the core clock while crossing-counter resets are sent, with the lanes 7 bits later after it.
  // The command receiver then cuts every frame 5 bits late, where a reset and the next frame read as an
  // accept with good parity, until the retrain of the preset reaches it.
  task automatic scenario_cut();
    int early;
    $display("cut: switch of the core clock during crossing-counter resets, frames cut 5 bits late");
    random_skews(4);
    lane_mode[COMMAND] = MODE_SCHEDULED;
    start_and_measure("every lane up, command lane idle");
    send_counter_resets(2);

    // Move the lanes and count the accepts decoded before the preset
    @(posedge core_clock);
    #(CORE_PS / 2);
    for (int k = 0; k < PINS; k++)
      lane_delay[k] += 7 * BIT_PS;
    early = 0;
    repeat (8) begin
      @(posedge core_clock);
      #1;
      if (command_strobe && command_valid && command_word == 10'h01F)
        early++;
    end
    preset <= 1'b1;
    @(posedge core_clock);
    #1;
    preset <= 1'b0;
    if (command_strobe && command_valid && command_word == 10'h01F)
      early++;

    // From the cycle after the preset no frame may be decoded until the lane is up again
    $display("  note  %0d accepts decoded from cut frames between the switch and the preset (not checked)", early);
    watch_command_hold("from the cycle after the preset", "the preset");
    command_schedule.delete();
    check_decode("after the switch");
  endtask

  // Stop the core clock as the clocking unit does in a switch, and move every lane by shift_ps while it is
  // stopped
  // The edge clocks stop low after a core cycle, the divider is held in reset, and both start again so
  // that exactly STOP_CYCLES core edges are missed, a whole number of 12 crossings. The alignment count
  // and the receivers then keep their crossing, and only the shift moves the word boundary. The task
  // returns after the divider leaves reset, before the first core edge.
  localparam int STOP_CYCLES = 108;

  longint restart_time;
  longint first_edge_time;

  task automatic stop_core(longint shift_ps);
    longint last;
    @(posedge core_clock);
    last = longint'($time);

    // Stop the edge clocks after their fall, then hold the divider
    #(3 * BIT_PS + 1);
    edges_stopped = 1'b1;
    #(BIT_PS);
    divider_reset = 1'b1;
    for (int k = 0; k < PINS; k++)
      lane_delay[k] += shift_ps;

    // Start the edge clocks and release the divider between two rising edges
    restart_time = last + longint'(STOP_CYCLES + 1) * CORE_PS;
    #(restart_time - 3 * BIT_PS + 1 - longint'($time));
    edges_stopped = 1'b0;
    #(2 * BIT_PS);
    divider_reset = 1'b0;
  endtask

  // Switch the core clock during crossing-counter resets, with every lane 5 bits earlier after it
  // The command receiver cuts every frame 5 bits late until the retrain of the preset reaches it, so a
  // decode from the restart on reads accepts. The preset follows 8 core cycles after the restart.
  task automatic scenario_command_switch();
    int stopped;
    $display("command_switch: core clock stopped for %0d cycles during crossing-counter resets, lanes 5 bits earlier after it",
             STOP_CYCLES);
    if (!switch_set)
      $display("command_switch: clock_switching held low");
    random_skews(3);
    lane_mode[COMMAND] = MODE_SCHEDULED;
    start_and_measure("every lane up, command lane idle");
    send_counter_resets(2 + STOP_CYCLES / 3);

    // Stop the clocks, and preset 8 core cycles after the restart
    stopped = crossing_now();
    stop_core(-5 * BIT_PS);
    check(!command_up, $sformatf("command_up low before the restart, %0d crossings after the stop",
                                 crossing_now() - stopped));
    fork
      begin
        @(posedge core_clock);
        first_edge_time = longint'($time);
        repeat (7) @(posedge core_clock);
        preset <= 1'b1;
        @(posedge core_clock);
        preset <= 1'b0;
      end
    join_none

    // From the second core edge on no frame may be decoded until the lane is up again
    watch_command_hold("from the second core edge after the restart", "the restart");
    check(first_edge_time == restart_time,
          $sformatf("first core edge %0d ps after the end of the stop", first_edge_time - restart_time));
    command_schedule.delete();
    check_decode("after the switch");
    begin
      int taken;
      wait_up('1, BUDGET, taken);
      check(taken >= 0, $sformatf("every lane up after the switch, %0d crossings after the command lane", taken));
    end
  endtask

  // Each scenario runs in a process of its own, which Verilator compiles as a function of its own, so no one
  // function holds every scenario and the C++ compiler's time stays short
  bit scenario_started, scenario_done;
`define SCENARIOS \
  `SCENARIO(skew) \
  `SCENARIO(groups) \
  `SCENARIO(late) \
  `SCENARIO(preset) \
  `SCENARIO(fallback) \
  `SCENARIO(spread) \
  `SCENARIO(wrap) \
  `SCENARIO(commands) \
  `SCENARIO(reference) \
  `SCENARIO(return) \
  `SCENARIO(restart) \
  `SCENARIO(hold) \
  `SCENARIO(alignment) \
  `SCENARIO(cut) \
  `SCENARIO(command_switch) \
  `SCENARIO(moves)

`define SCENARIO(name) \
  initial begin \
    wait (scenario_started); \
    if (scenario == `"name`") begin \
      scenario_``name(); \
      scenario_done = 1'b1; \
    end \
  end
  `SCENARIOS
`undef SCENARIO

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "skew";
    void'($urandom(seed));
    if (!$value$plusargs("right_skew=%d", right_skew))
      right_skew = 0;
    switch_set = !$test$plusargs("no_switch_set");
    $display("tb_lanes: scenario %s, seed %0d, right edge clock skew %0d ps", scenario, seed, right_skew);
    for (int k = 0; k < PINS; k++) begin
      lane_delay[k] = 0;
      lane_mode[k] = MODE_RANDOM;
      lane_enabled[k] = 1'b1;
    end
    for (int k = 0; k < PINS; k++)
      fork
        automatic int lane = k;
        begin
          #(ORIGIN_PS);
          drive(lane);
        end
      join_none
    #(ORIGIN_PS / 2);
    scenario_started = 1'b1;
`define SCENARIO(known) scenario == `"known`" ||
    if (`SCENARIOS 1'b0)
`undef SCENARIO
      wait (scenario_done);
    else
      check(1'b0, {"unknown scenario ", scenario});
`undef SCENARIOS
    check(skips_wrong == skips_reported && numbers_wrong == numbers_reported,
          $sformatf("no wrong skip (%0d) or crossing number (%0d) after the last checks", skips_wrong - skips_reported,
                    numbers_wrong - numbers_reported));
    $display("tb_lanes %s: %0d passed, %0d failed", scenario, passed, failed);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
