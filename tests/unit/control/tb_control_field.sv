// Control register unit test of the inner-station check

module tb_control_field #(
  parameter bit FIELD_IMAGE = 1'b1
);
  import sl_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  // 120.24 MHz core clock
  localparam longint HALF_PS = 4158;

  localparam logic [15:0] FIRMWARE           = 16'h0001;
  localparam logic [15:0] CONTROL            = 16'h0003;
  localparam logic [15:0] TABLE_BANK         = 16'h0020;
  localparam logic [15:0] TABLE_COMMIT       = 16'h0021;
  localparam logic [15:0] TABLE_ADDRESS      = 16'h0022;
  localparam logic [15:0] TABLE_DATA         = 16'h0023;
  localparam logic [15:0] INNER_CONTROL      = 16'h0090;
  localparam logic [15:0] SEGMENT_STATUS     = 16'h0091;
  localparam logic [15:0] SEGMENT_FORCE_MASK = 16'h0092;
  localparam logic [15:0] SEGMENT_COUNT      = 16'h0093;
  localparam logic [15:0] CHECK_KEPT         = 16'h0095;
  localparam logic [15:0] CHECK_DROPPED      = 16'h0096;
  localparam logic [15:0] SEGMENT_ARRIVAL    = 16'h0097;
  localparam logic [15:0] SEGMENT_ERRORS     = 16'h0099;

  localparam logic [9:0] COMMAND_SOFT_RESET = 10'h2AA;

  localparam int TRANSFER_LIMIT      = 1000;
  localparam bit TWO_CYCLE_TRANSFERS = 1'b0;

  string bad;

  `include "check.svh"
  `include "bench.svh"

  // crossing strobe, one cycle in three
  logic [1:0] strobe_count = '0;
  logic       core_strobe;

  always_ff @(posedge clk)
    strobe_count <= strobe_count == 2'd2 ? 2'd0 : strobe_count + 2'd1;

  assign core_strobe = strobe_count == 2'd0;

  // device under test
  logic [15:0]          lane_errors [NUM_LANES];
  logic [8:0]           lane_arrival [NUM_LANES];
  logic [15:0]          reserved_activity [2];
  logic                 measure;
  logic                 reference_write;
  logic [8:0]           reference_value;
  logic [NUM_LANES-1:0] force_mask;
  logic                 retrain;
  logic                 soft_reset;
  logic                 command_valid = 1'b0;
  logic [9:0]           command_word = '0;
  logic [8:0]           accept_latency;
  logic                 send_enable;
  logic                 active_bank;
  table_write_t         table_write;

  logic [1:0]           segment_lane_masked = 2'b11;
  logic [1:0]           segment_up = 2'b00;
  logic [1:0]           segment_late = 2'b00;
  logic [1:0][15:0]     segment_errors = '0;
  logic [1:0][7:0]      segment_arrival = '0;
  logic [1:0][3:0]      segment_lag = '0;
  logic [1:0]           segment_measured = '0;
  logic [9:0]           inner_control;
  logic [1:0]           segment_force_mask;

  logic                 check_strobe = 1'b0;
  logic                 check_lost = 1'b0;
  logic [1:0]           check_segment_valid = '0;
  logic [1:0]           check_segment_mask = '0;
  logic [4:0]           check_kept = '0;
  logic [4:0]           check_dropped = '0;

  for (genvar k = 0; k < NUM_LANES; k++) begin : lane
    assign lane_errors[k]  = 16'(100 + k);
    assign lane_arrival[k] = {1'b1, 8'(k + 3)};
  end
  assign reserved_activity[0] = 16'h0011;
  assign reserved_activity[1] = 16'h0022;

  sl_control #(.FIELD_IMAGE(FIELD_IMAGE)) control (
    .clk,
    .rst,
    .core_strobe,
    .request,
    .write,
    .address,
    .write_data,
    .done,
    .error,
    .reason,
    .read_data,
    .crossing_locked      (1'b1),
    .holdover             (1'b0),
    .right_locked         (1'b1),
    .ethernet_locked      (1'b1),
    .ethernet_frames_gray (16'h0),
    .lane_mask            (32'h0000_0F00),
    .lane_up              (32'hFFFF_F0FF),
    .lane_late            (32'h0),
    .lane_errors,
    .lane_arrival,
    .reference_arrival    (9'h140),
    .command_arrival      (9'h105),
    .command_errors       (16'd9),
    .reserved_activity,
    .measure,
    .reference_write,
    .reference_value,
    .force_mask,
    .retrain,
    .command_valid,
    .command_word,
    .soft_reset,
    .accept_latency,
    .send_enable,
    .event_number         (24'd0),
    .events_dropped       (16'd0),
    .accepts_lost         (16'd0),
    .synchronized         (1'b0),
    .active_bank,
    .table_write,
    .segment_lane_masked,
    .segment_up,
    .segment_late,
    .segment_errors,
    .segment_arrival,
    .segment_lag,
    .segment_measured,
    .inner_control,
    .segment_force_mask,
    .check_strobe,
    .check_lost,
    .check_segment_valid,
    .check_segment_mask,
    .check_kept,
    .check_dropped
  );

  // Count the core cycles at the rising edge, so that the falling edge sees a settled count
  longint cycle = 0;
  longint done_cycle_last = 0;
  int     soft_resets = 0;

  always @(posedge clk)
    cycle++;

  always @(negedge clk) begin
    if (done)
      done_cycle_last = cycle;
    if (soft_reset)
      soft_resets++;
  end

  // Record every change of the two check outputs with the cycle in which it is first seen
  typedef struct {
    longint     cycle;
    logic [9:0] control;
    logic [1:0] force_mask;
  } change_t;

  change_t changes [$];
  logic [9:0] control_seen;
  logic [1:0] force_seen;
  bit         watching = 1'b0;

  always @(negedge clk) begin
    if (watching && (inner_control !== control_seen || segment_force_mask !== force_seen))
      changes.push_back('{cycle, inner_control, segment_force_mask});
    control_seen = inner_control;
    force_seen   = segment_force_mask;
  end

  // Record every table write that the loader drives
  table_write_t writes_seen [$];
  table_write_t write_last = '0;

  always @(negedge clk) begin
    if (table_write.valid && table_write !== write_last)
      writes_seen.push_back(table_write);
    write_last = table_write.valid ? table_write : '0;
  end

  // A read of SEGMENT_ARRIVAL or SEGMENT_ERRORS completes three cycles after request, every other two
  function automatic int read_cycles(logic [15:0] where);
    return where >= SEGMENT_ARRIVAL && where <= SEGMENT_ERRORS ? 3 : 2;
  endfunction

  task automatic write_register(logic [15:0] where, logic [31:0] value, logic [1:0] expected, string what);
    logic [1:0]  status;
    logic [31:0] result;
    int          cycles;
    transfer(1'b1, where, value, status, result, cycles);
    check(status == expected && (cycles == 2 || status == IN_RESET),
          $sformatf("%s (status %0d, expected %0d, %0d cycles)", what, status, expected, cycles));
  endtask

  task automatic read_expect(logic [15:0] where, logic [31:0] expected, string what);
    logic [1:0]  status;
    logic [31:0] result;
    int          cycles;
    transfer(1'b0, where, '0, status, result, cycles);
    check(status == DONE && result == expected && cycles == read_cycles(where),
          $sformatf("%s (%h, expected %h, status %0d, %0d cycles, expected %0d)", what, result, expected, status,
                    cycles, read_cycles(where)));
  endtask

  task automatic read_refused(logic [15:0] where, string what);
    logic [1:0]  status;
    logic [31:0] result;
    int          cycles;
    transfer(1'b0, where, '0, status, result, cycles);
    check(status == REFUSED && cycles == 2 && result == 0,
          $sformatf("%s (status %0d, %0d cycles, read %h)", what, status, cycles, result));
  endtask

  // Hold the core reset for the given number of cycles, and release it so that the next transfer
  // starts in the first cycle after it
  task automatic core_reset(int length);
    rst = 1'b1;
    repeat (length) @(negedge clk);
    end_reset(bad == "early");
  endtask

  // Wait for a soft reset request of the unit and answer it with a core reset, as the top does
  task automatic answer_soft_reset(int seen_before, string source);
    repeat (4) @(negedge clk);
    check(soft_resets == seen_before + 1, $sformatf("one soft reset requested by %s (%0d)", source,
                                                    soft_resets - seen_before));
    core_reset(6);
  endtask

  // check counters of the reference
  logic [31:0] count_segments [2] = '{0, 0};
  logic [31:0] count_kept = '0;
  logic [31:0] count_dropped = '0;
  int          lost_with_counts = 0;
  int          masked_with_valid = 0;

  // Drive one crossing of check results in the cycle of its strobe
  task automatic drive_check(bit lost, logic [1:0] valid, logic [1:0] mask, logic [4:0] kept, logic [4:0] dropped);
    while (!core_strobe)
      @(negedge clk);
    check_strobe        = 1'b1;
    check_lost          = lost;
    check_segment_valid = valid;
    check_segment_mask  = mask;
    check_kept          = kept;
    check_dropped       = dropped;
    for (int lane = 0; lane < 2; lane++)
      if (valid[lane] && !mask[lane])
        count_segments[lane]++;
    if (!lost) begin
      count_kept    += 32'(kept);
      count_dropped += 32'(dropped);
    end else if (kept != 0 || dropped != 0) begin
      lost_with_counts++;
    end
    if ((valid & mask) != 0)
      masked_with_valid++;
    @(negedge clk);
    check_strobe        = 1'b0;
    check_lost          = $urandom_range(0, 1);
    check_segment_valid = 2'($urandom);
    check_segment_mask  = 2'($urandom);
    check_kept          = 5'($urandom_range(0, 16));
    check_dropped       = 5'($urandom_range(0, 16));
  endtask

  // Set the check counters near their wrap, which no bus write can do. The path names the counters of
  // the unit and is given by the build of the field image only.
  task automatic preload_counters(logic [31:0] value);
`ifdef COUNTERS
    `COUNTERS.segment_count = {value, value};
    `COUNTERS.kept_count    = value;
    `COUNTERS.dropped_count = value;
`else
    check(1'b0, "counter preload: no path to the counters in this build");
`endif
  endtask

  task automatic random_crossings(int count);
    repeat (count)
      drive_check($urandom_range(0, 9) == 0, 2'($urandom), $urandom_range(0, 3) == 0 ? 2'($urandom) : 2'b00,
                  5'($urandom_range(0, 16)), 5'($urandom_range(0, 16)));
    repeat (6) @(negedge clk);
  endtask

  task automatic read_counters(string when);
    read_expect(SEGMENT_COUNT, count_segments[0], $sformatf("SEGMENT_COUNT of lane 0 %s", when));
    read_expect(SEGMENT_COUNT + 16'd1, count_segments[1], $sformatf("SEGMENT_COUNT of lane 1 %s", when));
    read_expect(CHECK_KEPT, count_kept + (bad == "kept" ? 1 : 0), $sformatf("CHECK_KEPT %s", when));
    read_expect(CHECK_DROPPED, count_dropped, $sformatf("CHECK_DROPPED %s", when));
  endtask

  // Count one kept track in the cycle offset from the first cycle of a CHECK_KEPT read. The port list of
  // the unit registers the check once, so the read, taken one cycle after its request, contains a count
  // from two cycles before the take and earlier.
  task automatic read_beside_count(int offset);
    logic [31:0] earlier;
    logic [31:0] result;
    int          cycles;
    bit          answered;
    bit          counted;
    string       outcome;
    earlier  = count_kept;
    answered = 1'b0;
    cycles   = 0;
    result   = '0;
    check_lost          = 1'b0;
    check_segment_valid = 2'b00;
    check_segment_mask  = 2'b00;
    check_kept          = 5'd1;
    check_dropped       = 5'd0;
    for (int step = 0; step < 10; step++) begin
      check_strobe = step == 3 + offset;
      if (step == 3) begin
        request = 1'b1;
        write   = 1'b0;
        address = CHECK_KEPT;
      end
      @(negedge clk);
      if (request && done) begin
        answered = !error;
        result   = read_data;
        cycles   = step - 2;
        request  = 1'b0;
      end
    end
    check_strobe = 1'b0;
    count_kept++;
    counted = offset <= (bad == "count_cycle" ? 0 : -1);
    outcome = counted ? "contains the count" : "leaves the count out";
    check(answered && cycles == 2 && result == earlier + (counted ? 1 : 0),
          $sformatf("CHECK_KEPT read %0d cycles after a count %s (%0d, earlier %0d, %0d cycles)", -offset, outcome,
                    result, earlier, cycles));
  endtask

  // Write a check register at the given phase of the crossing strobe and compare the outputs at every
  // crossing boundary around it
  task automatic write_at_phase(logic [15:0] where, logic [31:0] value, int phase);
    logic [9:0]  control_before;
    logic [1:0]  force_before;
    logic [9:0]  control_after;
    logic [1:0]  force_after;
    longint      done_cycle;
    longint      boundaries [$];
    logic [9:0]  boundary_control [$];
    logic [1:0]  boundary_force [$];
    logic [1:0]  status;
    logic [31:0] result;
    int          cycles;
    bit          ordered;
    string       name;

    name = where == INNER_CONTROL ? "INNER_CONTROL" : "SEGMENT_FORCE_MASK";
    while (strobe_count != 2'(phase))
      @(negedge clk);
    control_before = inner_control;
    force_before   = segment_force_mask;
    control_after  = where == INNER_CONTROL ? 10'(value) & 10'h3F1 : control_before;
    force_after    = where == SEGMENT_FORCE_MASK ? 2'(value) : force_before;
    changes.delete();
    watching = 1'b1;
    fork
      transfer(1'b1, where, value, status, result, cycles);
      // sample the outputs at every crossing boundary for four crossings
      repeat (12) begin
        @(negedge clk);
        if (core_strobe) begin
          boundaries.push_back(cycle);
          boundary_control.push_back(inner_control);
          boundary_force.push_back(segment_force_mask);
        end
      end
    join
    watching = 1'b0;
    done_cycle = done_cycle_last;

    // Every boundary up to the take keeps the old value, every boundary after done has the new one
    ordered = 1'b1;
    foreach (boundaries[index]) begin
      if (boundaries[index] < done_cycle
          && (boundary_control[index] !== control_before || boundary_force[index] !== force_before))
        ordered = 1'b0;
      if (boundaries[index] > done_cycle
          && (boundary_control[index] !== (bad == "boundary" ? control_before : control_after)
              || boundary_force[index] !== force_after))
        ordered = 1'b0;
    end
    check(status == DONE && ordered,
          $sformatf("%s write at phase %0d: old value at the boundaries up to the take, new one after done",
                    name, phase));
    check(changes.size() == (control_after !== control_before || force_after !== force_before ? 1 : 0)
          && (changes.size() == 0 || changes[0].cycle == done_cycle),
          $sformatf("%s write at phase %0d: one change, seen in the cycle of done (%0d changes)", name, phase,
                    changes.size()));
  endtask

  // Write a table word and return the writes that the loader drives for it
  task automatic table_word(logic [1:0] kind, logic [5:0] index, logic [10:0] word, logic [17:0] data,
                            output table_write_t seen [$], input string what);
    writes_seen.delete();
    write_register(TABLE_ADDRESS, {6'd0, kind, 2'd0, index, 5'd0, word}, DONE, $sformatf("%s: TABLE_ADDRESS", what));
    write_register(TABLE_DATA, 32'(data), DONE, $sformatf("%s: TABLE_DATA done", what));
    repeat (12) @(negedge clk);
    read_expect(TABLE_ADDRESS, {6'd0, kind, 2'd0, index, 5'd0, word + 11'd1},
                $sformatf("%s: TABLE_ADDRESS incremented", what));
    seen = writes_seen;
  endtask

  // A segment-table word must reach merge unit index of the shadow bank only
  task automatic segment_word_routed(logic [5:0] index, logic [10:0] word, logic [17:0] data, string what);
    table_write_t seen [$];
    bit           shadow;
    shadow = !active_bank;
    table_word(2'd3, index, word, data, seen, what);
    check(seen.size() == 1 && seen[0].kind == TABLE_SEGMENT && seen[0].index == index
          && seen[0].address == {shadow, word} && seen[0].data == data,
          $sformatf("%s: one write of kind 3 to unit %0d at {bank %0d, word %0d} (%0d writes, first %p)", what,
                    index, shadow, word, seen.size(), seen.size() > 0 ? seen[0] : table_write_t'('0)));
  endtask

  // A segment-table word that no RAM may take. The golden image has no segment RAM, so only a write
  // of another kind would reach one there.
  task automatic segment_word_dropped(logic [5:0] index, logic [10:0] word, logic [17:0] data, string what);
    table_write_t seen [$];
    bit           taken;
    table_word(2'd3, index, word, data, seen, what);
    taken = 1'b0;
    foreach (seen[k])
      if (seen[k].kind != TABLE_SEGMENT || (FIELD_IMAGE && seen[k].index < 6'd4))
        taken = 1'b1;
    check(!taken, $sformatf("%s: no write that a merge unit or another table takes (%0d writes)", what,
                            seen.size()));
  endtask

  // tests
  initial begin
    logic [1:0]  status;
    logic [31:0] result;
    int          cycles;
    int          resets_before;

    if (!$value$plusargs("bad=%s", bad))
      bad = "";
    $display("tb_control_field: %s image%s", FIELD_IMAGE ? "field" : "golden",
             bad != "" ? $sformatf(", bad input %s", bad) : "");

    $display("configuration and reset");
    repeat (4) @(negedge clk);
    check(inner_control == 10'h300 && segment_force_mask == 2'b00,
          $sformatf("INNER_CONTROL 0x300 and SEGMENT_FORCE_MASK 0 at configuration (%h, %b)", inner_control,
                    segment_force_mask));
    repeat (4) @(negedge clk);
    end_reset(bad == "early");
    read_expect(FIRMWARE, FIELD_IMAGE ? 32'h0201_0001 : 32'h0102_0000,
                FIELD_IMAGE ? "FIRMWARE reads 0x0201 with the field bit" : "FIRMWARE reads 0x0102 of the golden image");

    if (!FIELD_IMAGE) begin
      $display("golden image");
      for (int where = 16'h0090; where <= 16'h0099; where++) begin
        read_refused(16'(where), $sformatf("read of 0x%04h refused", where));
        write_register(16'(where), 32'h0000_0001, REFUSED, $sformatf("write to 0x%04h refused", where));
      end
      check(inner_control == 10'h300 && segment_force_mask == 2'b00,
            "check outputs keep their tied values after the refused writes");
      segment_word_dropped(6'd0, 11'd5, 18'h2_5A5A, "segment word to unit 0 in the golden image");
      segment_word_dropped(6'd3, 11'd1023, 18'h1_0001, "segment word to unit 3 in the golden image");
    end else begin
      $display("registers of the check after configuration");
      read_expect(INNER_CONTROL, 32'h0000_0300, "INNER_CONTROL reads 0x0300");
      read_expect(SEGMENT_STATUS, 32'h0000_0003, "SEGMENT_STATUS reads 0x0003 with both lanes masked and down");
      read_expect(SEGMENT_FORCE_MASK, 0, "SEGMENT_FORCE_MASK reads 0");
      read_counters("after the reset");
      read_expect(SEGMENT_ARRIVAL, 0, "SEGMENT_ARRIVAL of lane 0 reads 0");
      read_expect(SEGMENT_ARRIVAL + 16'd1, 0, "SEGMENT_ARRIVAL of lane 1 reads 0");
      read_expect(SEGMENT_ERRORS, 0, "SEGMENT_ERRORS reads 0");

      $display("status fields");
      segment_lane_masked = 2'b01;
      segment_up          = 2'b10;
      segment_late        = 2'b01;
      read_expect(SEGMENT_STATUS, 32'h0000_0019, "SEGMENT_STATUS with lane 0 masked and late, lane 1 up");
      segment_lane_masked = 2'b10;
      segment_up          = 2'b01;
      segment_late        = 2'b10;
      read_expect(SEGMENT_STATUS, bad == "status" ? 32'h0000_0025 : 32'h0000_0026,
                  "SEGMENT_STATUS with lane 1 masked and late, lane 0 up");
      segment_arrival  = {8'd131, 8'd17};
      segment_lag      = {4'd8, 4'd1};
      segment_measured = 2'b01;
      segment_errors   = {16'hFFFF, 16'h1234};
      read_expect(SEGMENT_ARRIVAL, 32'h8000_0111, "SEGMENT_ARRIVAL of lane 0, measured, lag 1, arrival 17");
      read_expect(SEGMENT_ARRIVAL + 16'd1, 32'h0000_0883, "SEGMENT_ARRIVAL of lane 1 right after lane 0");
      read_expect(SEGMENT_ERRORS, 32'hFFFF_1234, "SEGMENT_ERRORS with lane 1 saturated");
      read_expect(SEGMENT_ARRIVAL, 32'h8000_0111, "SEGMENT_ARRIVAL of lane 0 right after SEGMENT_ERRORS");
      read_expect(INNER_CONTROL, 32'h0000_0300, "INNER_CONTROL read right after a three-cycle read");

      $display("writes and refusals");
      write_register(INNER_CONTROL, 32'hFFFF_FFFF, DONE, "INNER_CONTROL write of all ones");
      read_expect(INNER_CONTROL, 32'h0000_03F1, "INNER_CONTROL reads its listed fields only");
      write_register(SEGMENT_FORCE_MASK, 32'hFFFF_FFFF, DONE, "SEGMENT_FORCE_MASK write of all ones");
      read_expect(SEGMENT_FORCE_MASK, 32'h0000_0003, "SEGMENT_FORCE_MASK reads bits 1 and 0 only");
      check(segment_force_mask == 2'b11, "segment_force_mask port holds 11");
      write_register(INNER_CONTROL, 32'h0000_02C1, DONE, "INNER_CONTROL write of 0x2C1");
      read_expect(INNER_CONTROL, 32'h0000_02C1, "INNER_CONTROL reads 0x2C1");
      check(inner_control == 10'h2C1, $sformatf("inner_control port holds 0x2C1 (%h)", inner_control));
      write_register(SEGMENT_FORCE_MASK, 32'h0000_0002, DONE, "SEGMENT_FORCE_MASK write of 2");
      write_register(SEGMENT_STATUS, 0, REFUSED, "SEGMENT_STATUS write refused");
      for (int where = 16'h0093; where <= 16'h0099; where++)
        write_register(16'(where), 32'hFFFF_FFFF, REFUSED, $sformatf("write to read-only 0x%04h refused", where));
      read_refused(16'h009A, "read of 0x009A refused");
      write_register(16'h009A, 1, REFUSED, "write to 0x009A refused");
      read_expect(INNER_CONTROL, 32'h0000_02C1, "INNER_CONTROL unchanged by the refusals");
      read_expect(SEGMENT_FORCE_MASK, 32'h0000_0002, "SEGMENT_FORCE_MASK unchanged by the refusals");

      $display("check counters");
      random_crossings(300);
      read_counters("after 300 crossings");
      check(lost_with_counts > 0 && masked_with_valid > 0,
            $sformatf("counted crossings include clock-lost ones with counts (%0d) and masked valid words (%0d)",
                      lost_with_counts, masked_with_valid));
      // A clock-lost crossing still counts its segments, but no kept or dropped track
      drive_check(1'b1, 2'b11, 2'b00, 5'd16, 5'd16);
      drive_check(1'b0, 2'b11, 2'b11, 5'd0, 5'd0);
      repeat (6) @(negedge clk);
      read_counters("after a clock-lost crossing and one with both lanes masked");

      $display("read and count in neighbouring cycles");
      for (int offset = -3; offset <= 1; offset++)
        read_beside_count(offset);

      $display("counter wrap");
      preload_counters(32'hFFFF_FFF8);
      count_segments = '{32'hFFFF_FFF8, 32'hFFFF_FFF8};
      count_kept     = 32'hFFFF_FFF8;
      count_dropped  = 32'hFFFF_FFF8;
      repeat (10)
        drive_check(1'b0, 2'b11, 2'b00, 5'd16, 5'd15);
      repeat (6) @(negedge clk);
      read_counters("after wrapping");
      check(count_kept == 32'd152 && count_segments[0] == 32'd2, "the reference wrapped too");

      $display("core resets");
      write_register(INNER_CONTROL, 32'h0000_01F1, DONE, "INNER_CONTROL write of 0x1F1");
      write_register(SEGMENT_FORCE_MASK, 32'h0000_0001, DONE, "SEGMENT_FORCE_MASK write of 1");
      random_crossings(20);
      fork
        write_register(INNER_CONTROL, 32'h0000_0300, IN_RESET,
                       "INNER_CONTROL write as the reset starts gets the in-reset status");
        begin
          @(negedge clk);
          rst = 1'b1;
        end
      join
      write_register(INNER_CONTROL, 32'h0000_0000, IN_RESET, "INNER_CONTROL write during the reset gets the in-reset status");
      write_register(SEGMENT_FORCE_MASK, 32'h0000_0002, IN_RESET,
                     "SEGMENT_FORCE_MASK write during the reset gets the in-reset status");
      transfer(1'b0, SEGMENT_ERRORS, '0, status, result, cycles);
      check(status == IN_RESET && cycles == 1, "SEGMENT_ERRORS read during the reset gets the in-reset status in one cycle");
      check(inner_control == 10'h1F1 && segment_force_mask == 2'b01,
            $sformatf("check outputs kept during the reset (%h, %b)", inner_control, segment_force_mask));
      repeat (4) @(negedge clk);
      end_reset(bad == "early");
      read_expect(INNER_CONTROL, 32'h0000_01F1, "INNER_CONTROL read in the first cycle after the reset keeps 0x1F1");
      read_expect(SEGMENT_FORCE_MASK, 32'h0000_0001, "SEGMENT_FORCE_MASK kept through the reset");
      count_segments = '{0, 0};
      count_kept     = '0;
      count_dropped  = '0;
      read_counters("cleared by the reset");

      write_register(INNER_CONTROL, 32'h0000_0040, DONE, "INNER_CONTROL write of 0x040, check off with both lane bits 0");
      write_register(SEGMENT_FORCE_MASK, 32'h0000_0003, DONE, "SEGMENT_FORCE_MASK write of 3");
      random_crossings(10);
      resets_before = soft_resets;
      write_register(CONTROL, 32'h0000_0002, DONE, "CONTROL soft reset");
      answer_soft_reset(resets_before, "CONTROL[1]");
      read_expect(INNER_CONTROL, 32'h0000_0040, "INNER_CONTROL kept through the soft reset from CONTROL[1]");
      read_expect(SEGMENT_FORCE_MASK, 32'h0000_0003, "SEGMENT_FORCE_MASK kept through the soft reset from CONTROL[1]");
      count_segments = '{0, 0};
      count_kept     = '0;
      count_dropped  = '0;
      read_counters("cleared by the soft reset from CONTROL[1]");

      write_register(INNER_CONTROL, 32'h0000_0200, DONE, "INNER_CONTROL write of 0x200, check off");
      write_register(SEGMENT_FORCE_MASK, 32'h0000_0002, DONE, "SEGMENT_FORCE_MASK write of 2");
      random_crossings(10);
      resets_before = soft_resets;
      @(negedge clk);
      command_valid = 1'b1;
      command_word  = COMMAND_SOFT_RESET;
      @(negedge clk);
      command_valid = 1'b0;
      command_word  = '0;
      answer_soft_reset(resets_before, "the command lane");
      read_expect(INNER_CONTROL, 32'h0000_0200, "INNER_CONTROL kept through the soft reset from the command lane");
      read_expect(SEGMENT_FORCE_MASK, 32'h0000_0002,
                  "SEGMENT_FORCE_MASK kept through the soft reset from the command lane");
      count_segments = '{0, 0};
      count_kept     = '0;
      count_dropped  = '0;
      read_counters("cleared by the soft reset from the command lane");

      $display("writes in mid-crossing");
      for (int phase = 0; phase < 3; phase++) begin
        write_at_phase(INNER_CONTROL, 32'h0000_0001 | 32'(phase) << 4, phase);
        write_at_phase(SEGMENT_FORCE_MASK, 32'(phase + 1), phase);
      end
      write_at_phase(INNER_CONTROL, 32'h0000_0300, 1);
      write_at_phase(SEGMENT_FORCE_MASK, 0, 2);

      $display("segment window tables");
      segment_word_routed(6'd0, 11'd0, 18'h3_F01C, "segment word to unit 0");
      segment_word_routed(6'd1, 11'd513, 18'h1_2345, "segment word to unit 1");
      segment_word_routed(6'd2, 11'd1022, 18'h2_AAAA, "segment word to unit 2");
      segment_word_routed(6'd3, 11'd1023, 18'h0_5555, "segment word to unit 3");
      segment_word_dropped(6'd4, 11'd7, 18'h3_FFFF, "segment word to index 4");
      segment_word_dropped(6'd63, 11'd8, 18'h3_FFFF, "segment word to index 63");
      write_register(TABLE_COMMIT, 1, DONE, "commit of bank 1");
      repeat (100) @(negedge clk);
      read_expect(TABLE_BANK, 32'h1, "TABLE_BANK shows bank 1 after the lock");
      segment_word_routed(6'd2, 11'd100, 18'h0_0F0F, "segment word to unit 2 after the commit of bank 1");
    end

    check(timing_errors == 0, $sformatf("every transfer ended with a consistent status (%0d)", timing_errors));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL  time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
