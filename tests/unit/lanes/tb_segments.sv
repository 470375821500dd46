// Segment lanes unit test

`ifndef SEGMENT_DELAY_VALUE
`define SEGMENT_DELAY_VALUE 9
`endif

module tb_segments;
  import lanes_tb_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int     HIT_LANES   = 32;
  localparam int     PINS        = 35;
  localparam int     COMMAND     = 32;
  localparam int     SEGMENT     = 33;
  localparam longint ORIGIN_PS   = 400_000;
  localparam int     BUDGET      = 1000;
  localparam int     ORBIT       = 3564;
  localparam real    TOLERANCE   = 0.65;
  localparam int     DELAY       = `SEGMENT_DELAY_VALUE;
`ifdef GOLDEN
  localparam bit     FIELD_IMAGE = 1'b0;
`else
  localparam bit     FIELD_IMAGE = 1'b1;
`endif

  string scenario;
  int    seed;

  `include "check.svh"

  // Clocks from one time base, as in the lane testbench
  localparam longint EDGE_DELAY_PS = 2000;

  logic base_clock = 1'b0;
  logic left_edge_clock = 1'b0;
  logic core_clock;
  logic right_edge_clock = 1'b0;

  initial forever #(BIT_PS) base_clock = !base_clock;

  always @(posedge base_clock or negedge base_clock) begin
    automatic logic value = base_clock;
    fork
      begin
        #(EDGE_DELAY_PS);
        left_edge_clock = value;
        right_edge_clock = value;
      end
    join_none
  end

  CLKDIVF core_divider (
    .CLKI    (left_edge_clock),
    .RST     (1'b0),
    .ALIGNWD (1'b0),
    .CDIVX   (core_clock)
  );

  logic [1:0] strobe_count = '0;
  logic       core_strobe;

  always_ff @(posedge core_clock)
    strobe_count <= strobe_count == 2'd2 ? 2'd0 : strobe_count + 2'd1;

  assign core_strobe = strobe_count == 2'd0;

  // Crossing numbers of the board, as the readout gives them
  // Crossing-counter resets are listed by the crossing that takes number 0. Before the first one the
  // counter runs from an arbitrary number and is not synchronized.
  int counter_resets [$];

  function automatic int board_number(int n);
    int zero;
    zero = -1;
    foreach (counter_resets[i])
      if (counter_resets[i] <= n)
        zero = counter_resets[i];
    return zero < 0 ? (n + 777) % ORBIT : (n - zero) % ORBIT;
  endfunction

  function automatic bit board_synchronized(int n);
    return counter_resets.size() > 0 && counter_resets[0] <= n;
  endfunction

  // Segment senders: a segment on about half the crossings, otherwise the crossing number
  int sender_offset [2] = '{0, 0};

  function automatic logic [9:0] segment_sent(int lane, int n);
    logic [31:0] h;
    h = mix(32'(seed) * 32'h9E3779B9 ^ mix(32'(lane + 40) * 32'h85EBCA6B ^ 32'(n)));
    if (h[0])
      return {1'b1, h[9:1]};
    return {1'b0, 9'((board_number(n) + sender_offset[lane]) % ORBIT)};
  endfunction

  function automatic bit has_segment(int lane, int n);
    logic [9:0] word;
    word = segment_sent(lane, n);
    return word[9];
  endfunction

  // Stimulus per pin
  longint lane_delay [PINS];
  bit     lane_enabled [PINS];
  int     flip_lane [$];
  int     flip_crossing [$];
  int     flip_bit [$];
  logic [PINS-1:0] pins = '0;

  function automatic logic [9:0] sent_hits(int k, int n);
    if (k >= SEGMENT)
      return segment_sent(k - SEGMENT, n);
    return lane_hits(seed, k, n, k == COMMAND ? MODE_COMMAND : MODE_RANDOM);
  endfunction

  function automatic bit flipped(int k, int n);
    foreach (flip_lane[i])
      if (flip_lane[i] == k && flip_crossing[i] == n)
        return 1'b1;
    return 1'b0;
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

  // Device under test
  logic              core_reset = 1'b1;
  logic              measure = 1'b0;
  logic              retrain = 1'b0;
  logic              preset = 1'b0;
  logic              reference_write = 1'b0;
  logic [7:0]        reference_write_value = '0;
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
  logic              command_up;
  logic [1:0][15:0]  reserved_activity;
  logic [8:0]        crossing_number = '0;
  logic              crossing_synchronized = 1'b0;
  logic [9:0]        inner_control = 10'h300;
  logic [1:0]        segment_force_mask = '0;
  logic              segment_strobe;
  logic [1:0][9:0]   segment_word;
  logic [1:0]        segment_mask;
  logic [9:0]        segment_control;
  logic [1:0]        segment_lane_masked;
  logic [1:0]        segment_up;
  logic [1:0]        segment_late;
  logic [1:0][15:0]  segment_errors;
  logic [1:0][7:0]   segment_arrival;
  logic [1:0][3:0]   segment_lag;
  logic [1:0]        segment_measured;

  sl_lanes #(
    .FIELD_IMAGE   (FIELD_IMAGE),
    .SEGMENT_DELAY (DELAY),
    .BIT_PS        (int'(BIT_PS))
  ) dut (
    .hit_lane              (pins[31:0]),
    .command_lane          (pins[COMMAND]),
    .reserved_lane         (pins[34:33]),
    .left_edge_clock       (left_edge_clock),
    .core_clock            (core_clock),
    .core_reset            (core_reset),
    .right_edge_clock      (right_edge_clock),
    .right_phase           (5'd0),
    .core_strobe           (core_strobe),
    .bank                  (1'b0),
    .measure               (measure),
    .reference_write       (reference_write),
    .reference_write_value (reference_write_value),
    .reference_write_valid (1'b1),
    .force_mask            ('0),
    .retrain               (retrain),
    .preset                (preset),
    .clock_switching       (1'b0),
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
    .command_strobe        (),
    .command_word          (),
    .command_valid         (),
    .command_up            (command_up),
    .command_errors        (),
    .command_arrival       (),
    .command_arrival_valid (),
    .reserved_activity     (reserved_activity),
    .crossing_number       (crossing_number),
    .crossing_synchronized (crossing_synchronized),
    .inner_control         (inner_control),
    .segment_force_mask    (segment_force_mask),
    .segment_strobe        (segment_strobe),
    .segment_word          (segment_word),
    .segment_mask          (segment_mask),
    .segment_control       (segment_control),
    .segment_lane_masked   (segment_lane_masked),
    .segment_up            (segment_up),
    .segment_late          (segment_late),
    .segment_errors        (segment_errors),
    .segment_arrival       (segment_arrival),
    .segment_lag           (segment_lag),
    .segment_measured      (segment_measured)
  );

  function automatic int crossing_now();
    return int'((longint'($time) - ORIGIN_PS) / CROSSING_PS);
  endfunction

  // Control values of each crossing, changed between the reads of two crossings
  int force_from = 1 << 30;
  int force_until = 1 << 30;

  function automatic logic [9:0] control_of(int n);
    return 10'(mix(32'(n) ^ 32'h5A5A0000));
  endfunction

  function automatic logic [1:0] force_of(int n);
    logic [31:0] h;
    h = mix(32'(n) ^ 32'hF0F00000);
    return n >= force_from && n < force_until && h[3:0] < 4'd5 ? 2'(h[5:4] == 2'd0 ? 2'b11 : h[5:4]) : 2'b00;
  endfunction

  // Crossing of each out_strobe, from its time against the reference lane
  longint reference_delay = 0;
  int     hit_wrong = 0;

  // Stand in for the readout and the control registers: the number of the crossing of out_strobe from
  // the cycle after it, and the control values of the next crossing from the same cycle on. The outputs
  // are sampled at the falling edge, so no sample races the register updates of the rising edge.
  typedef struct {
    longint cycle;
    int     crossing;
  } read_t;

  read_t  reads [$];
  longint cycle = 0;
  bit     tracking = 1'b0;
  bit     update_due = 1'b0;
  int     update_crossing;

  function automatic int strobe_crossing();
    longint start;
    real    offset;
    start = longint'($time) - CORE_PS / 2;
    offset = real'(start - ORIGIN_PS - reference_delay) / real'(BIT_PS) - real'(read_lag);
    return int'($floor(offset / 12.0 + 0.5));
  endfunction

  always @(posedge core_clock) begin
    cycle++;
    if (update_due) begin
      crossing_number <= 9'(board_number(update_crossing));
      crossing_synchronized <= board_synchronized(update_crossing);
      inner_control <= control_of(update_crossing + 1);
      segment_force_mask <= force_of(update_crossing + 1);
      update_due = 1'b0;
    end
  end

  always @(negedge core_clock)
    if (out_strobe && tracking) begin
      read_t r;
      r.cycle = cycle;
      r.crossing = strobe_crossing();
      reads.push_back(r);
      update_crossing = r.crossing;
      update_due = 1'b1;
      for (int k = 0; k < HIT_LANES; k++)
        if (!lane_mask[k] && hits[10*k +: 10] != lane_hits(seed, k, r.crossing, MODE_RANDOM))
          hit_wrong++;
    end

  // Expected segments
  // expect_up says the lane is up and accepted, slip the crossings by which its read is off, and the
  // compare model follows the crossing numbers of every crossing in order.
  bit expect_up [2] = '{1'b0, 1'b0};
  int slip [2] = '{0, 0};
  bit compare_failed [2] = '{1'b0, 1'b0};
  int compare_failed_at [2] = '{-1, -1};

  // Counts of the checked crossings
  bit     checking = 1'b0;
  int     segments_checked;
  int     timing_wrong;
  int     word_wrong [2];
  int     mask_wrong [2];
  int     control_wrong;
  int     masked_seen [2];
  int     strobes_unmatched;

  always @(negedge core_clock)
    if (segment_strobe && tracking) begin
      read_t r;
      if (reads.size() == 0)
        strobes_unmatched++;
      else begin
        r = reads.pop_front();
        if (checking) begin
          segments_checked++;
          if (cycle - r.cycle != longint'(3 * DELAY)) begin
            if (timing_wrong < 3)
              $display("    crossing %0d: segment_strobe %0d cycles after out_strobe", r.crossing, cycle - r.cycle);
            timing_wrong++;
          end
          if (segment_control != control_of(r.crossing))
            control_wrong++;
        end
        for (int lane = 0; lane < 2; lane++) begin
          logic [9:0] word;
          bit         mask;
          word = segment_sent(lane, r.crossing - slip[lane]);
          mask = !expect_up[lane] || force_of(r.crossing)[lane] || flipped(SEGMENT + lane, r.crossing - slip[lane]);
          // Compare a good word without a segment with the number of the crossing it is read as
          if (!mask && !compare_failed[lane] && board_synchronized(r.crossing) && !word[9]
              && word[8:0] != 9'(board_number(r.crossing))) begin
            compare_failed[lane] = 1'b1;
            compare_failed_at[lane] = r.crossing;
          end
          mask = mask || compare_failed[lane];
          if (checking) begin
            if (segment_mask[lane] != mask) begin
              if (mask_wrong[lane] < 3)
                $display("    crossing %0d lane %0d: mask %0d, expected %0d", r.crossing, lane, segment_mask[lane],
                         mask);
              mask_wrong[lane]++;
            end
            if (segment_word[lane] != (mask ? 10'd0 : word)) begin
              if (word_wrong[lane] < 3)
                $display("    crossing %0d lane %0d: word %03h, expected %03h", r.crossing, lane, segment_word[lane],
                         mask ? 10'd0 : word);
              word_wrong[lane]++;
            end
            if (mask)
              masked_seen[lane]++;
          end
        end
      end
    end

  task automatic run_checks(int count, string what);
    segments_checked = 0;
    timing_wrong = 0;
    word_wrong = '{0, 0};
    mask_wrong = '{0, 0};
    control_wrong = 0;
    masked_seen = '{0, 0};
    strobes_unmatched = 0;
    hit_wrong = 0;
    checking = 1'b1;
    while (segments_checked < count)
      @(posedge core_clock);
    checking = 1'b0;
    check(timing_wrong == 0 && strobes_unmatched == 0,
          $sformatf("%s: %0d segment_strobe exactly %0d cycles after the out_strobe of their crossing (%0d wrong, %0d without a crossing)",
                    what, segments_checked, 3 * DELAY, timing_wrong, strobes_unmatched));
    for (int lane = 0; lane < 2; lane++)
      check(word_wrong[lane] == 0 && mask_wrong[lane] == 0,
            $sformatf("%s: lane %0d words and masks of their own crossing (%0d words, %0d masks wrong, %0d masked)",
                      what, lane, word_wrong[lane], mask_wrong[lane], masked_seen[lane]));
    check(control_wrong == 0, $sformatf("%s: segment_control taken at the hit read of each crossing (%0d wrong)",
                                        what, control_wrong));
    check(hit_wrong == 0, $sformatf("%s: hits of every unmasked hit lane from their crossing (%0d wrong)", what,
                                    hit_wrong));
  endtask

  // one-cycle control pulses
  task automatic pulse(string name);
    @(posedge core_clock);
    case (name)
      "measure": measure <= 1'b1;
      "retrain": retrain <= 1'b1;
      "preset":  preset <= 1'b1;
      default:   reference_write <= 1'b1;
    endcase
    @(posedge core_clock);
    measure <= 1'b0;
    retrain <= 1'b0;
    preset <= 1'b0;
    reference_write <= 1'b0;
  endtask

  // Wait until every hit lane, the command lane and the given segment lanes are up
  task automatic wait_up(logic [1:0] segments, int limit, output int taken);
    int start;
    start = crossing_now();
    taken = -1;
    while (crossing_now() - start < limit) begin
      @(posedge core_clock);
      if (lane_up == '1 && command_up && !preset_pending && (segment_up & segments) == segments) begin
        taken = crossing_now() - start;
        return;
      end
    end
  endtask

  // Hit lanes: lane 5 the latest, the others up to 3 crossings before it, all at the same bit phase
  int latest = 5;

  task automatic place_hit_lanes(longint base);
    for (int k = 0; k <= COMMAND; k++) begin
      lane_delay[k] = base - longint'($urandom_range(35, 1)) * BIT_PS;
      lane_enabled[k] = 1'b1;
    end
    lane_delay[latest] = base;
    reference_delay = base;
  endtask

  function automatic int read_lag_of_d(int d);
    return d <= 11 ? 0 : (d - 11 + 11) / 12;
  endfunction

  // Distance of a segment lane's arrival after R, modulo 144, taken in -36 to 107
  function automatic int measured_d(int lane);
    int d;
    d = (int'(segment_arrival[lane]) - int'(reference_arrival) + 288) % 144;
    return d > 107 ? d - 144 : d;
  endfunction

  task automatic place_segment(int lane, int d);
    lane_delay[SEGMENT + lane] = reference_delay + longint'(d) * BIT_PS;
    lane_enabled[SEGMENT + lane] = 1'b1;
  endtask

  task automatic start_up();
    tracking = 1'b1;
    repeat (8) @(posedge core_clock);
    core_reset <= 1'b0;
  endtask

  task automatic measure_reference();
    real truth;
    pulse("measure");
    repeat (250) @(posedge core_clock);
    truth = real'(reference_delay % (144 * BIT_PS)) / real'(BIT_PS);
    check(reference_valid && lane_arrival[latest] == reference_arrival,
          $sformatf("R = %0d from hit lane %0d (arrival %0d), segment lanes later than it take no part", reference_arrival,
                    latest, lane_arrival[latest]));
  endtask

  // Retrain every lane and wait for the segment lanes that should come up
  task automatic retrain_all(logic [1:0] segments, string what);
    int taken;
    expect_up = '{1'b0, 1'b0};
    pulse("retrain");
    repeat (3 * 40) @(posedge core_clock);
    wait_up(segments, BUDGET, taken);
    check(taken >= 0, $sformatf("%s: every lane and segment lanes %b up after %0d crossings", what, segments, taken));
    repeat (60) @(posedge core_clock);
    start_compare(segments);
  endtask

  // Start the compare model where the lanes come up. A lane with a known numbering fault may already have
  // failed before the model starts, and the model then takes the failure from the status.
  task automatic start_compare(logic [1:0] segments);
    for (int lane = 0; lane < 2; lane++) begin
      compare_failed[lane] = (slip[lane] != 0 || sender_offset[lane] != 0) && segment_late[lane]
                             && segments[lane] && board_synchronized(crossing_now());
      compare_failed_at[lane] = -1;
      expect_up[lane] = segments[lane];
    end
  endtask

  // scenarios

  // Both lanes at every d of the window and beyond, with the read lag that each d needs
  task automatic scenario_window();
    int  window_d [8] = '{-24, -1, 0, 11, 12, 23, 59, 107};
    int  late_d [3] = '{108, 119, -30};
    int  taken;
    $display("window: segment lanes from 24 bit periods before R to 107 after it, then late");
    place_hit_lanes(3 * CROSSING_PS + BIT_PS / 2);
    place_segment(0, 107);
    place_segment(1, 59);
    start_up();
    repeat (3) @(posedge core_clock);
    check(segment_lane_masked == 2'b11 && segment_up == 2'b00 && segment_late == 2'b00,
          $sformatf("after the reset: masked %b, up %b, late %b", segment_lane_masked, segment_up, segment_late));
    repeat (3 * 30) @(posedge core_clock);
    run_checks(30, "while the lanes train");
    wait_up(2'b11, BUDGET, taken);
    check(taken >= 0, $sformatf("every lane and both segment lanes up after %0d crossings", taken));
    measure_reference();
    check(segment_up == 2'b11 && segment_late == 2'b00 && segment_measured == 2'b11,
          $sformatf("segment lanes up %b, late %b, measured %b after the measure", segment_up, segment_late,
                    segment_measured));
    foreach (window_d[i]) begin
      int d [2];
      d[0] = window_d[i];
      d[1] = window_d[(i + 3) % 8];
      place_segment(0, d[0]);
      place_segment(1, d[1]);
      retrain_all(2'b11, $sformatf("d = %0d and %0d", d[0], d[1]));
      for (int lane = 0; lane < 2; lane++)
        check(measured_d(lane) == d[lane] && segment_lag[lane] == 4'(read_lag_of_d(d[lane])) && segment_measured[lane]
              && !segment_late[lane] && !segment_lane_masked[lane],
              $sformatf("d = %0d: lane %0d arrival %0d after R, read lag %0d (expected %0d), late %0d, masked %0d", d[lane],
                        lane, measured_d(lane), segment_lag[lane], read_lag_of_d(d[lane]), segment_late[lane],
                        segment_lane_masked[lane]));
      run_checks(60, $sformatf("d = %0d and %0d", d[0], d[1]));
    end
    check(reserved_activity[0] > 16'd50 && reserved_activity[1] > 16'd50,
          $sformatf("reserved lanes still counted %0d and %0d frames with hits", reserved_activity[0],
                    reserved_activity[1]));

    // One crossing beyond the window, and the same arrival seen before R
    foreach (late_d[i]) begin
      place_segment(0, late_d[i]);
      place_segment(1, i == 0 ? 0 : late_d[i - 1]);
      retrain_all(i == 0 ? 2'b10 : 2'b00, $sformatf("lane 0 at d = %0d", late_d[i]));
      repeat (200) @(posedge core_clock);
      check(segment_late[0] && segment_lane_masked[0] && (i > 0 || !segment_late[1]),
            $sformatf("lane 0 at d = %0d: late %b, masked %b", late_d[i], segment_late, segment_lane_masked));
      run_checks(40, $sformatf("lane 0 late at d = %0d", late_d[i]));
    end

    // Back inside, the late lane is accepted again
    place_segment(0, 50);
    place_segment(1, -10);
    retrain_all(2'b11, "back at d = 50 and -10");
    run_checks(60, "back at d = 50 and -10");
  endtask

  // Crossing-number compare: slipped or misnumbered lanes, before and after synchronization
  task automatic scenario_compare();
    int taken;
    int start;
    $display("compare: lane 0 twelve crossings late, lane 1 misnumbered, then a crossing-counter reset");
    place_hit_lanes(3 * CROSSING_PS + BIT_PS / 2);
    // 130 bit periods after R reads like -14, the word of crossing n - 12
    place_segment(0, 130);
    place_segment(1, 20);
    sender_offset[1] = 1;
    start_up();
    wait_up(2'b11, BUDGET, taken);
    check(taken >= 0, $sformatf("every lane and both segment lanes up after %0d crossings", taken));
    measure_reference();
    repeat (60) @(posedge core_clock);
    expect_up = '{1'b1, 1'b1};
    slip[0] = 12;
    check(measured_d(0) == -14, $sformatf("lane 0 at 130 bit periods after R measured at %0d", measured_d(0)));
    run_checks(80, "not synchronized, nothing compared, the slipped lane used");

    // A crossing-counter reset starts the compare
    start = crossing_now() + 20;
    counter_resets.push_back(start);
    $display("compare: crossing-counter reset at crossing %0d", start);
    run_checks(150, "after the crossing-counter reset");
    check(compare_failed_at[0] >= start, $sformatf("slipped lane first failed at crossing %0d, from %0d on",
                                                   compare_failed_at[0], start));
    for (int lane = 0; lane < 2; lane++)
      check(compare_failed[lane] && segment_late[lane] && segment_lane_masked[lane],
            $sformatf("lane %0d: compare failed at crossing %0d, late %0d, masked %0d", lane, compare_failed_at[lane],
                      segment_late[lane], segment_lane_masked[lane]));
    check(compare_failed_at[1] >= start && compare_failed_at[1] < start + 8,
          $sformatf("misnumbered lane failed at its first word without a segment from crossing %0d on (%0d)", start,
                    compare_failed_at[1]));

    // Still masked and late many crossings on, also after lane 1 is numbered right
    repeat (3 * 300) @(posedge core_clock);
    check(segment_late == 2'b11 && segment_lane_masked == 2'b11,
          $sformatf("300 crossings later both still late (%b) and masked (%b)", segment_late, segment_lane_masked));
    sender_offset[1] = 0;
    run_checks(100, "lane 1 numbered right, without a retrain or a change of R");
    check(segment_late == 2'b11, $sformatf("both still late (%b)", segment_late));

    // A write of R compares both again: lane 1 passes, lane 0 is still 12 crossings off and fails again
    reference_write_value = reference_arrival == 8'd0 ? 8'd143 : reference_arrival - 8'd1;
    $display("compare: R written from %0d to %0d", reference_arrival, reference_write_value);
    expect_up = '{1'b0, 1'b0};
    pulse("reference_write");
    reference_delay -= BIT_PS;
    repeat (3 * 40) @(posedge core_clock);
    start_compare(2'b11);
    check(segment_late == 2'b01 && segment_lag[1] == 4'(read_lag_of_d(measured_d(1))) && measured_d(1) == 21,
          $sformatf("after R moved by a write: late %b, lane 1 at %0d with read lag %0d", segment_late, measured_d(1),
                    segment_lag[1]));
    run_checks(80, "after R moved by a write");

    // A retrain compares again and finds lane 0 off again
    retrain_all(2'b11, "retrain with lane 0 still 12 crossings late");
    run_checks(80, "after the retrain");
    check(segment_late == 2'b01, $sformatf("lane 0 late again after the retrain, lane 1 not (%b)", segment_late));

    // A second crossing-counter reset on both sides leaves the compare running without a failure
    start = crossing_now() + 20;
    counter_resets.push_back(start);
    run_checks(80, "second crossing-counter reset on both sides");
    check(!compare_failed[1] && segment_late == 2'b01, $sformatf("lane 1 kept, late %b", segment_late));
  endtask

  // Frames that fail parity or the marker: one crossing masked, counted, not compared
  task automatic scenario_parity();
    int taken;
    int base;
    int back;
    int other_masked;
    $display("parity: single failed frames on lane 0, then two within 16 crossings");
    place_hit_lanes(3 * CROSSING_PS + BIT_PS / 2);
    place_segment(0, 40);
    place_segment(1, -5);
    start_up();
    wait_up(2'b11, BUDGET, taken);
    check(taken >= 0, $sformatf("every lane and both segment lanes up after %0d crossings", taken));
    measure_reference();
    counter_resets.push_back(crossing_now() + 5);
    repeat (3 * 20) @(posedge core_clock);
    expect_up = '{1'b1, 1'b1};
    run_checks(40, "before");

    // Flip the valid bit of a segment, the marker of a marker frame, and the parity of a word without one,
    // each 30 crossings apart
    base = (crossing_now() / 12 + 4) * 12;
    flip_lane = '{SEGMENT, SEGMENT, SEGMENT};
    flip_crossing = '{base + 5, base + 36, base + 67};
    flip_bit = '{9, 10, 11};
    while (!has_segment(0, flip_crossing[0]))
      flip_crossing[0]++;
    while (has_segment(0, flip_crossing[2]) || board_number(flip_crossing[2]) % 512 == 0)
      flip_crossing[2]++;
    run_checks(120, "three single failed frames");
    check(segment_errors[0] == 16'd3 && segment_errors[1] == 16'd0 && !segment_late[0],
          $sformatf("errors counted %0d and %0d, lane 0 not late", segment_errors[0], segment_errors[1]));

    // Two failed frames 10 crossings apart mask lane 0 and retrain it, while lane 1 goes on
    flip_lane = '{SEGMENT, SEGMENT};
    flip_crossing = '{crossing_now() + 10, crossing_now() + 20};
    flip_bit = '{11, 11};
    back = -1;
    other_masked = 0;
    begin
      bit seen_masked;
      seen_masked = 1'b0;
      while (crossing_now() < flip_crossing[1] + BUDGET + 10) begin
        @(posedge core_clock);
        if (segment_lane_masked[0] && !segment_up[0])
          seen_masked = 1'b1;
        if (seen_masked && segment_up[0] && !segment_lane_masked[0]) begin
          back = crossing_now() - flip_crossing[1];
          break;
        end
        if (segment_strobe && segment_mask[1])
          other_masked++;
      end
      check(seen_masked, "lane 0 masked and retraining after its second error");
      check(other_masked == 0, $sformatf("lane 1 masked for no crossing meanwhile (%0d)", other_masked));
    end
    check(back >= 0 && back <= BUDGET, $sformatf("lane 0 back %0d crossings after the second error", back));
    check(segment_errors[0] == 16'd5 && segment_errors[1] == 16'd0 && segment_up[1] && !segment_lane_masked[1],
          $sformatf("errors %0d and %0d, lane 1 up through it", segment_errors[0], segment_errors[1]));
    flip_lane = '{};
    flip_crossing = '{};
    flip_bit = '{};
    repeat (60) @(posedge core_clock);
    run_checks(60, "after the recovery");
  endtask

  // Per-crossing force mask and control, changed on every crossing
  task automatic scenario_force();
    int taken;
    $display("force: SEGMENT_FORCE_MASK and INNER_CONTROL changed on every crossing");
    place_hit_lanes(3 * CROSSING_PS + BIT_PS / 2);
    place_segment(0, 90);
    place_segment(1, 3);
    start_up();
    wait_up(2'b11, BUDGET, taken);
    check(taken >= 0, $sformatf("every lane and both segment lanes up after %0d crossings", taken));
    measure_reference();
    counter_resets.push_back(crossing_now() + 5);
    repeat (3 * 20) @(posedge core_clock);
    expect_up = '{1'b1, 1'b1};
    force_from = crossing_now() + 5;
    force_until = force_from + 320;
    repeat (3 * 20) @(posedge core_clock);
    run_checks(300, "forced crossings");
    check(masked_seen[0] > 20 && masked_seen[1] > 20 && masked_seen[0] < 200,
          $sformatf("forced crossings seen: %0d and %0d", masked_seen[0], masked_seen[1]));
    check(segment_up == 2'b11 && segment_late == 2'b00, "the force leaves both lanes up and not late");
    while (crossing_now() < force_until + 20)
      @(posedge core_clock);
    run_checks(60, "force released");
  endtask

  // A preset retrains the segment lanes with every other lane
  task automatic scenario_preset();
    int taken;
    bit went_down [2];
    $display("preset: retrain of the segment lanes at a preset of the alignment count");
    place_hit_lanes(3 * CROSSING_PS + BIT_PS / 2);
    place_segment(0, 70);
    place_segment(1, -20);
    start_up();
    wait_up(2'b11, BUDGET, taken);
    check(taken >= 0, $sformatf("every lane and both segment lanes up after %0d crossings", taken));
    measure_reference();
    counter_resets.push_back(crossing_now() + 5);
    repeat (3 * 20) @(posedge core_clock);
    expect_up = '{1'b1, 1'b1};
    run_checks(60, "before the preset");
    expect_up = '{1'b0, 1'b0};
    pulse("preset");
    went_down = '{1'b0, 1'b0};
    repeat (3 * 30) begin
      @(posedge core_clock);
      for (int lane = 0; lane < 2; lane++)
        if (!segment_up[lane])
          went_down[lane] = 1'b1;
    end
    check(went_down[0] && went_down[1], $sformatf("both segment lanes left up after the preset (%0d %0d)",
                                                  went_down[0], went_down[1]));
    wait_up(2'b11, BUDGET, taken);
    check(taken >= 0, $sformatf("segment lanes back %0d crossings after the preset", taken));
    repeat (60) @(posedge core_clock);
    expect_up = '{1'b1, 1'b1};
    run_checks(60, "after the preset");
  endtask

  // The golden image ties every segment output off
  task automatic scenario_golden();
    int taken;
    int strobes;
    bit other;
    $display("golden: FIELD_IMAGE = 0 with segment frames on the reserved lanes");
    place_hit_lanes(3 * CROSSING_PS + BIT_PS / 2);
    place_segment(0, 10);
    place_segment(1, 10);
    start_up();
    wait_up(2'b00, BUDGET, taken);
    check(taken >= 0, $sformatf("every hit lane up after %0d crossings", taken));
    measure_reference();
    strobes = 0;
    other = 1'b0;
    force_from = crossing_now();
    repeat (3 * 300) begin
      @(posedge core_clock);
      if (segment_strobe)
        strobes++;
      if (segment_word != '0 || segment_mask != 2'b11 || segment_control != '0 || segment_lane_masked != 2'b11
          || segment_up != '0 || segment_late != '0 || segment_errors != '0 || segment_arrival != '0
          || segment_lag != '0 || segment_measured != '0)
        other = 1'b1;
    end
    check(strobes == 0 && !other, $sformatf("no segment_strobe (%0d) and every segment output tied off", strobes));
    check(reserved_activity[0] > 16'd50 && reserved_activity[1] > 16'd50,
          $sformatf("reserved lanes counted %0d and %0d frames", reserved_activity[0], reserved_activity[1]));
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "window";
    void'($urandom(seed));
    $display("tb_segments: scenario %s, seed %0d, field image %0d, segment delay %0d", scenario, seed, FIELD_IMAGE,
             DELAY);
    for (int k = 0; k < PINS; k++) begin
      lane_delay[k] = 0;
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
    case (scenario)
      "window":  scenario_window();
      "compare": scenario_compare();
      "parity":  scenario_parity();
      "force":   scenario_force();
      "preset":  scenario_preset();
      "golden":  scenario_golden();
      default:   check(1'b0, {"unknown scenario ", scenario});
    endcase
    $display("tb_segments %s: %0d passed, %0d failed", scenario, passed, failed);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
