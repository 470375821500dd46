// Segment lane

module sl_segment_lane #(
  // crossings from the hit read to the segment leaving the lane block
  parameter int SEGMENT_DELAY        = 9,
  parameter int TAP_PS               = 25,
  parameter int BIT_PS               = 2079,
  parameter int INPUT_DELAY_PS       = 0,
  parameter int GEARING_LATENCY_BITS = 4
) (
  input  logic        core_clock,
  // this side's own branch of the core reset
  input  logic        reset,

  // from the centre, each taken into a register here
  input  logic [5:0]  count_next,
  input  logic [4:0]  phase,
  input  logic [7:0]  reference,
  input  logic        reference_ok,
  input  logic        reference_set,
  input  logic        preset_pending,
  input  logic        capture_blocked,
  input  logic        clear_measured,
  // read strobe and address of the side's buffers, which this lane reads at the same points
  input  logic        read_strobe,
  input  logic [3:0]  read_address,
  input  logic        out_strobe,
  input  logic [8:0]  crossing_number,
  input  logic        crossing_synchronized,
  input  logic        force_mask,

  // receiver
  input  logic        word_valid,
  input  logic [3:0]  word_index,
  input  logic [9:0]  word_hits,
  input  logic        word_error,
  input  logic        word_up,
  input  logic        aligned,
  // bit offset of the last good marker frame, and its toggle
  input  logic [1:0]  marker,
  input  logic        marker_toggle,
  input  logic [3:0]  eye_start,
  input  logic [4:0]  eye_length,

  // segment of the crossing read 3 SEGMENT_DELAY cycles before
  output logic [9:0]  segment_word,
  output logic        segment_mask,

  // status
  output logic        up,
  output logic        late,
  output logic [15:0] errors,
  output logic [7:0]  arrival,
  output logic [3:0]  lag,
  output logic        measured
);

  localparam int RING       = 16;
  localparam int GO_CYCLES  = 3 * SEGMENT_DELAY - 2;
  // The word of a lane with k below 2 is read at lag 2, after the crossing number of its crossing is in
  // the ring. The buffer entry is not written again for at least 50 more bit periods.
  localparam int LAG_FLOOR  = 2;

  // Stop the build when the ring of crossings cannot hold every crossing in flight
  initial
    if (SEGMENT_DELAY < 8 || SEGMENT_DELAY > RING - 1)
      $fatal(1, "sl_segment_lane: SEGMENT_DELAY %0d outside 8 to %0d", SEGMENT_DELAY, RING - 1);

  // Take the centre's signals
  // The keep stops opt_merge from folding these registers with those of the side or the other lane.
  logic [5:0] count;
  logic [4:0] lane_phase;
  logic [7:0] lane_reference;
  logic       lane_reference_ok;
  logic       lane_reference_set;
  logic       lane_preset_pending;
  logic       lane_capture_blocked;
  logic       lane_clear_measured;
  logic [8:0] number_copy;
  logic       synchronized_copy;
  logic       force_copy;
  logic       strobe_copy;

  (* keep *)
  always_ff @(posedge core_clock) begin
    count <= count_next;
    lane_phase <= phase;
    lane_reference <= reference;
    lane_reference_ok <= reference_ok;
    lane_reference_set <= reference_set;
    lane_preset_pending <= preset_pending;
    lane_capture_blocked <= capture_blocked;
    lane_clear_measured <= clear_measured;
    number_copy <= crossing_number;
    synchronized_copy <= crossing_synchronized;
    force_copy <= force_mask;
  end

  (* keep *)
  always_ff @(posedge core_clock)
    if (reset)
      strobe_copy <= 1'b0;
    else
      strobe_copy <= out_strobe;

  // Arrival at the pin, converted as in the sides
  localparam int POSITIONS    = 16;
  localparam int ARRIVAL_BASE = 144 - (15 + GEARING_LATENCY_BITS);

  typedef logic [POSITIONS:0][4:0] eighths_table_t;
  typedef logic [POSITIONS-1:0][5:0] lower_table_t;

  function automatic eighths_table_t position_eighths();
    eighths_table_t table_value;
    for (int p = 0; p <= POSITIONS; p++)
      table_value[p] = 5'(((8 * p * TAP_PS + INPUT_DELAY_PS) * 16 / BIT_PS + 1) / 2);
    return table_value;
  endfunction

  localparam eighths_table_t POSITION_EIGHTHS = position_eighths();

  function automatic lower_table_t lower_edges();
    lower_table_t table_value;
    table_value[0] = '0;
    for (int p = 1; p < POSITIONS; p++)
      table_value[p] = 6'(POSITION_EIGHTHS[p - 1]) + 6'd8;
    return table_value;
  endfunction

  localparam lower_table_t LOWER_EDGE = lower_edges();

  logic [5:0] count_frame [2];
  logic       aligned_core;
  logic       toggle_last;
  logic       capture;
  logic [7:0] convert;
  logic [7:0] marker_taken;
  logic [3:0] start_taken;
  logic [4:0] end_taken;
  logic [5:0] upper_edge;
  logic [5:0] lower_edge;
  logic       start_first;
  logic       end_last;
  logic [4:0] bit_edge;
  logic signed [3:0] correction;
  logic [8:0] arrival_offset;
  logic [8:0] arrival_sum;
  logic [7:0] converted;

  assign capture = marker_toggle != toggle_last && !lane_capture_blocked;

  // Rebuild the count of the marker frame, which the toggle shows two cycles after its check
  always_ff @(posedge core_clock) begin
    count_frame <= '{count, count_frame[0]};
    aligned_core <= aligned;
    toggle_last <= marker_toggle;
  end

  // Drop a conversion in flight at a clear or a retrain
  always_ff @(posedge core_clock)
    if (reset || lane_clear_measured || !aligned_core)
      convert <= '0;
    else
      convert <= {convert[6:0], capture};

  always_ff @(posedge core_clock) begin
    logic signed [6:0] margin;

    if (capture) begin
      marker_taken <= {count_frame[1], marker};
      start_taken <= eye_start;
      end_taken <= 5'(eye_start) + eye_length;
    end

    upper_edge <= 6'(POSITION_EIGHTHS[end_taken]);
    lower_edge <= LOWER_EDGE[start_taken];
    start_first <= start_taken == 4'd0;
    end_last <= end_taken == 5'(POSITIONS);

    if (start_first)
      bit_edge <= 5'(upper_edge);
    else if (end_last)
      bit_edge <= 5'(lower_edge);
    else
      bit_edge <= 5'((upper_edge + lower_edge + 6'd1) >> 1);

    margin = 7'(signed'({2'b00, lane_phase})) - 7'(signed'({2'b00, bit_edge})) + 7'sd4;
    correction <= 4'(margin >>> 3);
    arrival_offset <= 9'(ARRIVAL_BASE) + 9'(correction);
    arrival_sum <= 9'(marker_taken) + arrival_offset;
    converted <= arrival_sum >= 9'd144 ? 8'(arrival_sum - 9'd144) : 8'(arrival_sum);
  end

  // Accept the arrival when two marker frames in a row give the same one
  logic known;
  logic checked;

  always_ff @(posedge core_clock)
    if (reset || lane_clear_measured || !aligned_core) begin
      known <= 1'b0;
      checked <= 1'b0;
    end else if (convert[7]) begin
      known <= 1'b1;
      checked <= known && converted == arrival;
    end

  always_ff @(posedge core_clock)
    if (convert[7])
      arrival <= converted;

  // Window and read lag against R
  // d = A - R modulo 144 is accepted from -24 to +107, and +108 to +119 is late. The lag is
  // max(0, ceil((d - 11) / 12)), which equals floor(d / 12) from d = 12 on.
  typedef logic [143:0][3:0] lag_table_t;

  function automatic lag_table_t lags();
    lag_table_t table_value;
    for (int d = 0; d < 144; d++)
      table_value[d] = d < 12 || d >= 108 ? 4'd0 : 4'(d / 12);
    return table_value;
  endfunction

  localparam lag_table_t LAG = lags();

  logic [8:0] difference;
  logic [7:0] distance;
  logic       late_window;
  logic [3:0] lag_read;
  logic [1:0] reference_settle;
  logic [7:0] reference_before;
  logic [4:0] move_settle;
  logic       slipped;
  logic       accepted;

  always_ff @(posedge core_clock) begin
    difference <= 9'(arrival) - 9'(lane_reference);
    distance <= difference[8] ? 8'(difference + 9'd144) : 8'(difference);
    late_window <= lane_reference_ok && distance >= 8'd108 && distance <= 8'd119;
    lag <= LAG[distance];
    lag_read <= LAG[distance] < 4'(LAG_FLOOR) ? 4'(LAG_FLOOR) : LAG[distance];
  end

  // Hold the lane off until the window has been computed with the new R
  always_ff @(posedge core_clock)
    if (reset)
      reference_settle <= '0;
    else if (lane_reference_set)
      reference_settle <= 2'd3;
    else if (reference_settle != '0)
      reference_settle <= reference_settle - 2'd1;

  // Hold the lane off for 24 crossings after a change of R
  // The hit read moves within 6 crossings of the change and the lag at once, so for up to k crossings
  // after the move, at most 11, a word joins the ring entry of another crossing and would fail the
  // crossing-number compare. A new R that equals the old one moves nothing.
  always_ff @(posedge core_clock)
    reference_before <= lane_reference;

  always_ff @(posedge core_clock)
    if (reset)
      move_settle <= '0;
    else if (lane_reference_set && lane_reference != reference_before)
      move_settle <= 5'd24;
    else if (move_settle != '0 && strobe_copy)
      move_settle <= move_settle - 5'd1;

  always_ff @(posedge core_clock)
    if (reset)
      accepted <= 1'b0;
    else
      accepted <= known && checked && aligned_core && lane_reference_ok && !lane_preset_pending && !late_window
                  && !slipped && reference_settle == '0 && move_settle == '0 && !lane_reference_set;

  // Crossing ring
  // Every crossing takes an entry at its out_strobe, with its number, synchronized flag and forced mask.
  // Its word joins it there when read, and the entry leaves at the segment strobe. The valid flag is
  // cleared with the crossing and set by its word, so a crossing that a change of k skips reads masked.
  logic [10:0]     crossing_entry [RING];
  logic [10:0]     word_entry [RING];
  logic [RING-1:0] word_written;
  logic [3:0]      next_crossing;
  logic            take_crossing;
  logic            force_taken;

  always_ff @(posedge core_clock)
    if (strobe_copy)
      force_taken <= force_copy;

  always_ff @(posedge core_clock)
    if (reset)
      take_crossing <= 1'b0;
    else
      take_crossing <= strobe_copy;

  always_ff @(posedge core_clock)
    if (take_crossing)
      crossing_entry[next_crossing] <= {synchronized_copy, number_copy, force_taken};

  // Read the word of crossing n - k at the hit read of crossing n
  logic [3:0]  lag_address;
  logic [3:0]  read_slot;
  logic [15:0][3:0] lag_map;
  logic [11:0] entry;
  logic [10:0] expected;
  logic        read_valid;
  logic        read_accepted;
  logic [3:0]  slot_read;

  always_ff @(posedge core_clock) begin
    read_slot <= next_crossing + 4'd1 - lag_read;
    for (int address = 0; address < 16; address++)
      lag_map[address] <= 4'(address) >= lag_read ? 4'(address) - lag_read : 4'(address) + 4'd12 - lag_read;
  end

  // Register the buffer address of the read, and read the buffer a cycle later
  // The read address comes from the side's register, which may lie far from this lane, so only the lag
  // map may follow it in a cycle. Every write is delayed by the same cycle, so the late read returns
  // exactly the entry that a read at the side's address would have returned, even where a write lands
  // on it.
  logic        write_valid;
  logic [3:0]  write_index;
  logic [11:0] write_data;
  logic [11:0] buffer [12];

  always_ff @(posedge core_clock)
    lag_address <= lag_map[read_address];

  always_ff @(posedge core_clock) begin
    write_valid <= word_valid;
    write_index <= word_index;
    write_data <= {word_up, word_error, word_hits};
  end

  always_ff @(posedge core_clock)
    if (write_valid)
      buffer[write_index] <= write_data;

  assign entry = buffer[lag_address];

`ifndef SYNTHESIS
  // Check the late read against a read of the undelayed writes at the side's address
  /* verilator lint_off PROCASSINIT */
  logic [11:0] shadow [12];
  logic [11:0] shadow_written = '0;
  logic [11:0] shadow_entry;
  logic        shadow_known = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge core_clock) begin
    if (word_valid) begin
      shadow[word_index] <= {word_up, word_error, word_hits};
      shadow_written[word_index] <= 1'b1;
    end
    if (read_strobe) begin
      shadow_entry <= shadow[lag_map[read_address]];
      shadow_known <= shadow_written[lag_map[read_address]];
    end
  end

  always @(posedge core_clock)
    if (read_valid && shadow_known)
      assert (entry == shadow_entry)
        else $error("segment buffer read %03h where the read at the side's address gives %03h", entry, shadow_entry);
`endif

  always_ff @(posedge core_clock)
    if (reset)
      read_valid <= 1'b0;
    else
      read_valid <= read_strobe;

  always_ff @(posedge core_clock)
    if (read_strobe) begin
      expected <= crossing_entry[read_slot];
      slot_read <= read_slot;
      read_accepted <= accepted;
    end

  // Register every reason to mask the word a cycle before they are combined
  // Only a good word without a segment of a lane that nothing else masks for the crossing is compared,
  // so a forced crossing never marks the lane late.
  logic [9:0] word_checked;
  logic       frame_good;
  logic       frame_failed;
  logic       low_equal;
  logic       high_equal;
  logic       compared;
  logic       held;
  logic       checked_valid;
  logic [3:0] slot_checked;
  logic       mismatch;

  always_ff @(posedge core_clock) begin
    word_checked <= entry[9:0];
    frame_good <= entry[11] && !entry[10];
    low_equal <= entry[4:0] == expected[5:1];
    high_equal <= entry[8:5] == expected[9:6];
    compared <= expected[10] && read_accepted && !expected[0] && entry[11] && !entry[10] && !entry[9];
    held <= !read_accepted || expected[0] || slipped;
    slot_checked <= slot_read;
  end

  // Count failed frames from the first alignment of the receiver after a reset. The reads before it take
  // buffer entries from before the reset, which are no frames of the retrained lane.
  logic counting;

  always_ff @(posedge core_clock)
    if (reset)
      counting <= 1'b0;
    else if (aligned_core)
      counting <= 1'b1;

  always_ff @(posedge core_clock)
    if (reset) begin
      checked_valid <= 1'b0;
      frame_failed <= 1'b0;
    end else begin
      checked_valid <= read_valid;
      frame_failed <= read_valid && counting && entry[11] && entry[10];
    end

  assign mismatch = compared && !(low_equal && high_equal);

  // Mask the lane from a failed compare on, until it retrains or R is set
  always_ff @(posedge core_clock)
    if (reset || !aligned_core || lane_reference_set)
      slipped <= 1'b0;
    else if (checked_valid && mismatch)
      slipped <= 1'b1;

  logic [9:0] word_kept;
  logic       word_masked;
  logic       word_store;
  logic [3:0] slot_stored;

  always_ff @(posedge core_clock) begin
    word_masked <= held || !frame_good || mismatch;
    word_kept <= held || !frame_good || mismatch ? 10'd0 : word_checked;
    slot_stored <= slot_checked;
  end

  always_ff @(posedge core_clock)
    if (reset)
      word_store <= 1'b0;
    else
      word_store <= checked_valid;

  always_ff @(posedge core_clock)
    if (word_store)
      word_entry[slot_stored] <= {word_masked, word_kept};

  // Count failed frames at the read, as for the hit lanes
  always_ff @(posedge core_clock)
    if (reset)
      errors <= '0;
    else if (frame_failed && errors != 16'hFFFF)
      errors <= errors + 16'd1;

  // Send the crossing 3 SEGMENT_DELAY cycles after its out_strobe
  logic [GO_CYCLES-1:0] go;
  logic [3:0]           next_out;

  always_ff @(posedge core_clock)
    if (reset)
      go <= '0;
    else
      go <= {go[GO_CYCLES-2:0], strobe_copy};

  always_ff @(posedge core_clock)
    if (reset) begin
      next_crossing <= '0;
      next_out <= '0;
      word_written <= '0;
    end else begin
      if (word_store)
        word_written[slot_stored] <= 1'b1;
      if (take_crossing) begin
        word_written[next_crossing] <= 1'b0;
        next_crossing <= next_crossing + 4'd1;
      end
      if (go[GO_CYCLES-1])
        next_out <= next_out + 4'd1;
    end

  // Send a word read at lag 8 straight from the read when SEGMENT_DELAY is 8
  // Its crossing then leaves in the cycle after the read, before the ring has the word. The compare and
  // the mask sit in that one cycle, so a delay of 9 or more leaves this path out.
  logic       direct;
  logic [9:0] direct_word;
  logic       direct_mask;

  if (SEGMENT_DELAY == 8) begin : direct_read
    assign direct = read_valid && slot_read == next_out;
    assign direct_mask = !read_accepted || expected[0] || slipped || !entry[11] || entry[10]
                      || (expected[10] && !entry[9] && entry[8:0] != expected[9:1]);
    assign direct_word = direct_mask ? 10'd0 : entry[9:0];
  end else begin : ring_read
    assign direct = 1'b0;
    assign direct_mask = 1'b1;
    assign direct_word = '0;
  end

  always_ff @(posedge core_clock)
    if (reset) begin
      segment_word <= '0;
      segment_mask <= 1'b1;
    end else if (go[GO_CYCLES-1]) begin
      if (direct) begin
        segment_word <= direct_word;
        segment_mask <= direct_mask;
      end else begin
        segment_word <= word_written[next_out] ? word_entry[next_out][9:0] : 10'd0;
        segment_mask <= !word_written[next_out] || word_entry[next_out][10];
      end
    end

  assign up = known && checked;
  assign measured = known;
  assign late = (known && late_window) || slipped;

endmodule
