// Hit, command and reserved lanes

module sl_lanes #(
  parameter bit FIELD_IMAGE          = 1'b0,
  // crossings from the hit read to the segments leaving the block, field image only
  /* verilator lint_off UNUSEDPARAM */
  parameter int SEGMENT_DELAY        = 9,
  /* verilator lint_on UNUSEDPARAM */
  parameter bit EARLIER_OF_TWO       = 1'b1,
  // DELAYF tap and lane bit period
  parameter int TAP_PS               = 25,
  parameter int BIT_PS               = 2079,
  // pin to the sampling flip-flop, outside the DELAYF
  parameter int INPUT_DELAY_PS       = 0,
  // age of Q0 at the SCLK edge of IDDRX2F that presents it
  parameter int GEARING_LATENCY_BITS = 4
) (
  // pins
  input  logic [31:0]       hit_lane,
  input  logic              command_lane,
  input  logic [1:0]        reserved_lane,

  // clocks and reset
  input  logic              left_edge_clock,
  input  logic              core_clock,
  input  logic              core_reset,
  input  logic              right_edge_clock,
  // right edge clock after the left one at the I/O cells, in eighths of a bit (build constant)
  input  logic [4:0]        right_phase,

  // core domain control
  input  logic              core_strobe,
  input  logic              bank,
  input  logic              measure,
  input  logic              reference_write,
  input  logic [7:0]        reference_write_value,
  input  logic              reference_write_valid,
  input  logic [31:0]       force_mask,
  input  logic              retrain,
  input  logic              preset,
  // high while the core clock is stopped in a switch to or from holdover (monitor domain)
  input  logic              clock_switching,

  // aligned crossing
  output logic              out_strobe,
  // the value that out_strobe takes in the next cycle, for a register of the readout's strobe
  output logic              out_strobe_next,
  output logic              out_bank,
  output logic [3:0]        out_index,
  // change of the crossing number at the next out_strobe beyond its step of one, where the read point
  // has moved, and its strobe, in the cycle of the read
  output logic [4:0]        out_skip,
  output logic              out_skip_strobe,
  output logic [319:0]      hits,
  output logic [31:0]       lane_mask,

  // status
  output logic [31:0]       lane_up,
  output logic [31:0]       lane_late,
  output logic [31:0][15:0] lane_errors,
  output logic [31:0][7:0]  lane_arrival,
  output logic [7:0]        reference_arrival,
  output logic              reference_valid,
  output logic [6:0]        read_lag,
  output logic              preset_pending,

  // command lane
  output logic              command_strobe,
  output logic [9:0]        command_word,
  output logic              command_valid,
  // the value that command_valid takes in the next cycle, for a register of the readout's strobe
  output logic              command_valid_next,
  output logic              command_up,
  output logic [15:0]       command_errors,
  output logic [7:0]        command_arrival,
  output logic              command_arrival_valid,

  output logic [1:0][15:0]  reserved_activity,

  // crossing number of the crossing of out_strobe, from the readout one cycle after out_strobe
  input  logic [8:0]        crossing_number,
  input  logic              crossing_synchronized,
  // check control, taken at the hit read and carried with the segments
  input  logic [9:0]        inner_control,
  input  logic [1:0]        segment_force_mask,

  // segments of a crossing, 3 SEGMENT_DELAY cycles after its out_strobe
  output logic              segment_strobe,
  output logic [1:0][9:0]   segment_word,
  output logic [1:0]        segment_mask,
  output logic [9:0]        segment_control,

  // segment lane status
  output logic [1:0]        segment_lane_masked,
  output logic [1:0]        segment_up,
  output logic [1:0]        segment_late,
  output logic [1:0][15:0]  segment_errors,
  output logic [1:0][7:0]   segment_arrival,
  output logic [1:0][3:0]   segment_lag,
  output logic [1:0]        segment_measured
);

  localparam int SIDE_LANES  = 16;
  // Bit periods from the reference pin arrival to the earliest safe read, see the read point below
  localparam int READ_OFFSET = 41 + GEARING_LATENCY_BITS;
  localparam int READ_STAGES = 2;
  localparam int HOLD_CYCLES = 16;

  // Reset branches for the left lanes, the right lanes, and the centre with the command and reserved lanes
  logic left_reset;
  logic right_reset;
  logic centre_reset;

  sl_reset_tree #(.STAGES(1)) left_reset_tree (
    .clk       (core_clock),
    .reset_in  (core_reset),
    .reset_out (left_reset)
  );

  sl_reset_tree #(.STAGES(1)) right_reset_tree (
    .clk       (core_clock),
    .reset_in  (core_reset),
    .reset_out (right_reset)
  );

  sl_reset_tree #(.STAGES(1)) centre_reset_tree (
    .clk       (core_clock),
    .reset_in  (core_reset),
    .reset_out (centre_reset)
  );

  // Retrain every lane after a preset
  // A preset follows every core reset and every switch of the core clock, and the restart of CLKDIVF
  // in a switch can move the word boundary of every lane.
  logic lanes_retrain;

  assign lanes_retrain = retrain || preset;

  // Alignment count as a crossing (0 to 11) and a cycle within it (0 to 2)
  logic [3:0] count_crossing;
  logic [1:0] count_cycle;
  logic [3:0] crossing_next;
  logic [1:0] cycle_next;
  logic [5:0] count_ahead;
  logic [3:0] crossing_after;
  logic       count_slipped;
  logic       preset_commit;
  logic [3:0] preset_crossing;
  logic       read_strobe;

  // Count values by {crossing, cycle}, so that the count takes one lookup
  typedef logic [63:0][5:0] count_table_t;

  function automatic count_table_t count_values();
    count_table_t table_value;
    for (int crossing = 0; crossing < 16; crossing++)
      for (int cycle = 0; cycle < 4; cycle++)
        table_value[4 * crossing + cycle] = 6'((3 * crossing + cycle) % 36);
    return table_value;
  endfunction

  localparam count_table_t COUNT_NOW = count_values();

  assign count_slipped = core_strobe && count_cycle != 2'd0;
  assign crossing_after = count_crossing == 4'd11 ? 4'd0 : count_crossing + 4'd1;

  // Keep the crossing boundaries on core_strobe
  // A preset takes effect only in cycle 1 of a crossing, where the count does not advance its crossing.
  always_comb begin
    if (core_strobe)
      cycle_next = 2'd1;
    else if (count_cycle == 2'd2)
      cycle_next = 2'd0;
    else
      cycle_next = count_cycle + 2'd1;
    if (preset_commit)
      crossing_next = preset_crossing;
    else if (count_cycle == 2'd2 && !core_strobe)
      crossing_next = crossing_after;
    else
      crossing_next = count_crossing;
  end

  // Predict the next count from registers alone, for the copies in the sides
  // The prediction misses only a slip of core_strobe, which starts a preset and clears every lane, so
  // the copies may be one cycle wrong there. It keeps core_strobe, which comes from the clock network,
  // off the paths to the far side.
  assign count_ahead = COUNT_NOW[{preset_commit ? preset_crossing : count_cycle == 2'd2 ? crossing_after
                                                                                     : count_crossing,
                                  count_cycle == 2'd2 ? 2'd0 : count_cycle + 2'd1}];

  always_ff @(posedge core_clock)
    if (centre_reset) begin
      count_crossing <= '0;
      count_cycle <= '0;
      read_strobe <= 1'b1;
    end else begin
      count_crossing <= crossing_next;
      count_cycle <= cycle_next;
      read_strobe <= cycle_next == 2'd0;
    end

  // Read point
  // Crossing j of the reference lane reaches the pin at R + 12 j. A receiver writes a crossing into its
  // buffer at most 26 + GEARING_LATENCY_BITS bit periods after its own pin arrival, so a lane with
  // d = +11 has written it by R + 12 j + READ_OFFSET - 4. The spare core cycle covers a right lane
  // whose edge clock arrives late inside the gearing window. The buffers are read at the first crossing
  // boundary from there, and the data are taken one core cycle later. The boundary is found by
  // counting up in crossings whenever R changes.
  logic [7:0] reference;
  logic       reference_ok;
  logic [7:0] reference_seen;
  logic [8:0] reference_target;
  logic [8:0] boundary_bits;
  logic [4:0] boundary;
  logic [3:0] read_crossing;
  logic [7:0] reference_read;

  localparam int FIRST_BOUNDARY = (READ_OFFSET + 11) / 12;

  // Register the target, which lags R by one cycle, as reference_seen does
  always_ff @(posedge core_clock)
    reference_target <= 9'(reference) + 9'(READ_OFFSET);

  // Start from the values for R = 0 in a reset, so that read_lag is always in its range
  // The read point moves at the earliest 16 cycles after R is set, when the anchor of the move is in
  // place (read_open, below), and after a core reset as soon as it is found.
  logic read_open;
  logic read_load;

  always_ff @(posedge core_clock)
    if (centre_reset) begin
      reference_seen <= reference;
      boundary_bits <= '0;
      boundary <= '0;
    end else if (reference != reference_seen) begin
      reference_seen <= reference;
      boundary_bits <= '0;
      boundary <= '0;
    end else if (boundary_bits < reference_target) begin
      boundary_bits <= boundary_bits + 9'd12;
      boundary <= boundary + 5'd1;
    end

  // Load the read point a cycle after the search is found complete
  // The enable is a register, because the search compares reached the enables of the read point
  // across the die. A load in the cycle after a new R still takes the finished search and its own
  // reference_seen, so it reloads the values in place.
  always_ff @(posedge core_clock)
    read_load <= !centre_reset && reference == reference_seen && boundary_bits >= reference_target && read_open;

  always_ff @(posedge core_clock)
    if (centre_reset) begin
      read_crossing <= 4'(FIRST_BOUNDARY);
      reference_read <= '0;
      read_lag <= 7'(12 * FIRST_BOUNDARY + 4 * READ_STAGES);
    end else if (read_load) begin
      read_crossing <= boundary >= 5'd12 ? 4'(boundary - 5'd12) : boundary[3:0];
      reference_read <= reference_seen;
      read_lag <= 7'(boundary_bits - 9'(reference_seen) + 9'(4 * READ_STAGES));
    end

`ifndef SYNTHESIS
  // Check that the read point moves no earlier than 16 cycles after R is set
  // A setting to the value in place reloads the same read point at once, which is no move.
  int         cycles_since_set = 1000;
  logic [3:0] read_crossing_before;
  logic [6:0] read_lag_before;
  logic [7:0] reference_read_before;

  always @(posedge core_clock) begin
    read_crossing_before <= read_crossing;
    read_lag_before <= read_lag;
    reference_read_before <= reference_read;
    if (centre_reset)
      cycles_since_set <= 1000;
    else if (reference_set)
      cycles_since_set <= 1;
    else if (cycles_since_set < 1000)
      cycles_since_set <= cycles_since_set + 1;
    if (!centre_reset && (read_crossing != read_crossing_before || read_lag != read_lag_before
                          || reference_read != reference_read_before))
      assert (cycles_since_set >= 16)
        else $error("read point moved %0d cycles after R was set", cycles_since_set);
  end
`endif

  // Read address for the next crossing boundary, loaded here and in both sides
  // Clear it in the core reset, because the first read after a core reset takes the address before
  // the count has loaded it. A reset in mid-traffic then starts exactly as configuration does.
  logic [3:0] read_address;
  logic [3:0] address_next;

  assign address_next = crossing_after >= read_crossing ? crossing_after - read_crossing
                                                        : crossing_after + 4'd12 - read_crossing;

  always_ff @(posedge core_clock)
    if (centre_reset)
      read_address <= '0;
    else if (count_cycle == 2'd2)
      read_address <= address_next;

  // Carry a move of the read point to the crossing numbers
  // A read crossing k later reads the entry of the crossing k earlier, so the number steps by one less
  // k. The change of read_crossing gives k only modulo 12, and the anchor gives the way round: R moves
  // by d1 - d2, where d1 and d2 are the anchor's d = A - R before and after the move, each taken from
  // -72 to 71. The anchor stands for the latest hit lane, whose d agrees with that of every accepted
  // lane and, where none is accepted, of every late one.
  typedef logic [11:0][4:0] skip_table_t;

  logic [1:0]        anchor_found;
  logic [1:0][7:0]   anchor_arrival;
  logic [7:0]        anchor;
  logic              anchor_valid;
  logic [7:0]        reference_used;
  logic [3:0]        read_crossing_used;
  logic [3:0]        read_moved;
  logic [4:0]        move_wait;
  logic              reference_set;
  logic signed [8:0] used_offset;
  logic signed [8:0] now_offset;
  logic signed [7:0] used_d;
  logic signed [7:0] now_d;
  logic signed [8:0] reference_step;
  skip_table_t       move_skip;
  logic              move_turn;

  // Hold the anchor for 31 cycles after R is set or the count restarts
  // The read point may move from 16 cycles after R is set and settles at most 19 cycles after it, and
  // the skip goes out within 3 more, so every move takes the anchor held from before its change. The
  // gate of the read point is a register, so the count adds no comparison to its enable.
  always_ff @(posedge core_clock)
    if (centre_reset || reference_set)
      move_wait <= 5'd31;
    else if (move_wait != '0)
      move_wait <= move_wait - 5'd1;

  // Open the read point at once after a core reset, where the crossing counter is not synchronized
  always_ff @(posedge core_clock)
    if (centre_reset)
      read_open <= 1'b1;
    else if (reference_set)
      read_open <= 1'b0;
    else if (move_wait <= 5'd19)
      read_open <= 1'b1;

  // Read the anchor against R in use and the current R
  function automatic logic signed [7:0] wrapped(logic signed [8:0] offset);
    if (offset >= 9'sd72)
      return 8'(offset - 9'sd144);
    else if (offset < -9'sd72)
      return 8'(offset + 9'sd144);
    else
      return 8'(offset);
  endfunction

  always_ff @(posedge core_clock) begin
    used_offset <= signed'({1'b0, anchor}) - signed'({1'b0, reference_used});
    now_offset <= signed'({1'b0, anchor}) - signed'({1'b0, reference});
    used_d <= wrapped(used_offset);
    now_d <= wrapped(now_offset);
    reference_step <= 9'(used_d) - 9'(now_d);
  end

  // Skip for every move modulo 12, the candidate within 11 bit periods of the step of R over 12
  // A move of 0 modulo 12 can still be a whole turn of the buffers, where R moves by 133 or more.
  always_ff @(posedge core_clock) begin
    move_skip[0] <= reference_step > 9'sd72 ? -5'sd12 : reference_step < -9'sd72 ? 5'sd12 : 5'sd0;
    move_turn <= reference_step > 9'sd72 || reference_step < -9'sd72;
    for (int moved = 1; moved < 12; moved++)
      move_skip[moved] <= reference_step < 9'(12 * moved - 72) ? 5'(12 - moved) : 5'(-moved);
  end

  assign read_moved = read_crossing >= read_crossing_used ? read_crossing - read_crossing_used
                                                          : read_crossing + 4'd12 - read_crossing_used;

`ifndef SYNTHESIS
  // Check the skip against the read crossings of R before and after, read as the anchor reads them
  function automatic int read_boundary(int position);
    return (position + READ_OFFSET + 288 + 11) / 12 - 24;
  endfunction

  function automatic logic [4:0] skip_for(logic [7:0] arrival, logic [7:0] reference_before,
                                          logic [7:0] reference_after);
    int d_before;
    int d_after;

    d_before = (int'(arrival) - int'(reference_before) + 216) % 144 - 72;
    d_after = (int'(arrival) - int'(reference_after) + 216) % 144 - 72;
    return 5'(read_boundary(int'(reference_before)) - read_boundary(int'(reference_before) + d_before - d_after));
  endfunction

  logic read_changed;

  assign read_changed = read_moved != '0 || reference_read != reference_used;

  always @(posedge core_clock) begin
    if (!centre_reset)
      assert (move_turn == (move_skip[0] != '0))
        else $error("turn flag %b with skip %0d for a move of 0", move_turn, $signed(move_skip[0]));
    if (!centre_reset && count_cycle == 2'd2)
      assert ((read_crossing != read_crossing_used || reference_read != reference_used && move_turn)
              == (read_changed && move_skip[read_moved] != '0))
        else $error("skip strobe apart from the skip %0d of a move of %0d", $signed(move_skip[read_moved]),
                    read_moved);
  end

  always @(posedge core_clock)
    if (!centre_reset && count_cycle == 2'd2 && read_changed) begin
      assert (move_skip[read_moved] == skip_for(anchor, reference_used, reference_read))
        else $error("skip %0d for R %0d from %0d, where anchor %0d gives %0d",
                    $signed(move_skip[read_moved]), reference_read, reference_used, anchor,
                    $signed(skip_for(anchor, reference_used, reference_read)));
      assert (read_moved == 4'((read_boundary(int'(reference_read)) - read_boundary(int'(reference_used)) + 24) % 12))
        else $error("read crossing moved by %0d for R %0d from %0d", read_moved, reference_read, reference_used);
    end
`endif

  // Strobe every move that skips
  // A move of 1 to 11 entries always skips, and a move of none only where R turns the buffers whole, so
  // the strobe needs no look-up in the table.
  always_ff @(posedge core_clock)
    if (centre_reset) begin
      read_crossing_used <= 4'(FIRST_BOUNDARY);
      reference_used <= '0;
      out_skip <= '0;
      out_skip_strobe <= 1'b0;
    end else begin
      out_skip_strobe <= count_cycle == 2'd2 && (read_crossing != read_crossing_used
                                                 || reference_read != reference_used && move_turn);
      if (count_cycle == 2'd2) begin
        read_crossing_used <= read_crossing;
        reference_used <= reference_read;
        out_skip <= move_skip[read_moved];
      end
    end

  // Take an offer from each side in turn, one every two cycles
  logic [1:0][7:0]   offer_copy;
  logic [1:0]        offer_copy_found;
  logic [1:0]        offer_phase;
  logic [7:0]        offer;
  logic              offer_found;
  logic              offer_valid;

  always_ff @(posedge core_clock) begin
    offer_copy <= anchor_arrival;
    offer_copy_found <= anchor_found;
    offer_phase <= centre_reset ? 2'd0 : offer_phase + 2'd1;
    offer <= offer_copy[offer_phase[1]];
    offer_found <= offer_copy_found[offer_phase[1]];
    offer_valid <= !offer_phase[0];
  end

  // Find the latest arrival in every 64 cycles of offers
  // Every hit lane is offered once in 64 cycles. An offer is later than the latest so far when it lies
  // 1 to 71 bit periods after it, a raw difference from 1 to 71 or from -143 to -73. The bounds of that
  // range are registered with each offer, the compare with the latest so far is registered before the
  // sweep takes the offer, and offers come every other cycle, so each compare sees the sweep after the
  // previous take. The first offer of a sweep is taken whatever its compare.
  logic [7:0]        candidate;
  logic              candidate_found;
  logic [8:0]        candidate_first;
  logic [8:0]        candidate_last;
  logic [7:0]        candidate_wrap;
  logic              candidate_wrap_valid;
  logic              candidate_beyond;
  logic              candidate_later;
  logic [5:0]        sweep_count;
  logic              sweep_end;
  logic [7:0]        sweep_latest;
  logic [8:0]        sweep_first;
  logic [8:0]        sweep_last;
  logic [7:0]        sweep_wrap;
  logic              sweep_wrap_valid;
  logic              sweep_found;
  logic [7:0]        latest;
  logic              latest_found;

  always_ff @(posedge core_clock) begin
    candidate <= offer;
    candidate_found <= offer_valid && offer_found;
    candidate_first <= 9'(offer) + 9'd1;
    candidate_last <= 9'(offer) + 9'd71;
    candidate_wrap <= offer - 8'd73;
    candidate_wrap_valid <= offer >= 8'd73;
    candidate_beyond <= 9'(offer) >= sweep_first && 9'(offer) <= sweep_last
                     || sweep_wrap_valid && offer <= sweep_wrap;
  end

  assign candidate_later = candidate_found && (!sweep_found || candidate_beyond);

  // Close the sweep every 64 cycles
  always_ff @(posedge core_clock)
    if (centre_reset) begin
      sweep_count <= '0;
      sweep_end <= 1'b0;
      sweep_found <= 1'b0;
      latest_found <= 1'b0;
    end else begin
      sweep_count <= sweep_count + 6'd1;
      sweep_end <= sweep_count == 6'd62;
      if (sweep_end) begin
        latest <= candidate_later ? candidate : sweep_latest;
        latest_found <= candidate_later || sweep_found;
        sweep_found <= 1'b0;
      end else if (candidate_later) begin
        sweep_latest <= candidate;
        sweep_first <= candidate_first;
        sweep_last <= candidate_last;
        sweep_wrap <= candidate_wrap;
        sweep_wrap_valid <= candidate_wrap_valid;
        sweep_found <= 1'b1;
      end
    end

  // Take that arrival where it reads R as the anchor does, between changes
  // The anchor's d plus the step to the arrival must stay within -72 to 71 while R is valid, so a take
  // never turns the count by 12. Takes are 7 cycles apart, so that the step and the bounds come from
  // the anchor in place.
  logic signed [8:0] latest_offset;
  logic signed [7:0] latest_step;
  logic [7:0]        latest_held;
  logic              latest_held_found;
  logic [7:0]        latest_checked;
  logic              latest_checked_found;
  logic [7:0]        latest_taken;
  logic signed [8:0] step_low;
  logic signed [8:0] step_high;
  logic              take_ok;
  logic [2:0]        take_wait;
  logic              anchor_take;
  logic              measure_set;

  always_ff @(posedge core_clock) begin
    latest_offset <= signed'({1'b0, latest}) - signed'({1'b0, anchor});
    latest_held <= latest;
    latest_held_found <= latest_found;
    latest_step <= wrapped(latest_offset);
    latest_checked <= latest_held;
    latest_checked_found <= latest_held_found;
    step_low <= -9'sd72 - 9'(used_d);
    step_high <= 9'sd71 - 9'(used_d);
    take_ok <= latest_checked_found && latest_step != '0
            && (!reference_ok || 9'(latest_step) >= step_low && 9'(latest_step) <= step_high);
    latest_taken <= latest_checked;
  end

  assign anchor_take = move_wait == '0 && !reference_set && take_wait == '0 && take_ok;

  always_ff @(posedge core_clock)
    if (centre_reset) begin
      anchor <= '0;
      anchor_valid <= 1'b0;
      take_wait <= '0;
    end else if (measure_set) begin
      anchor <= reference;
      anchor_valid <= 1'b1;
      take_wait <= 3'd6;
    end else if (anchor_take) begin
      anchor <= latest_taken;
      anchor_valid <= 1'b1;
      take_wait <= 3'd6;
    end else begin
      if (move_wait == '0 && !reference_set && !anchor_valid)
        anchor <= reference;
      if (take_wait != '0)
        take_wait <= take_wait - 3'd1;
    end

`ifndef SYNTHESIS
  // Check that every search spans 64 cycles of offers
  int sweep_cycles = 0;

  always @(posedge core_clock)
    if (centre_reset)
      sweep_cycles <= 0;
    else if (sweep_end) begin
      assert (sweep_cycles == 63)
        else $error("search of %0d cycles of offers", sweep_cycles + 1);
      sweep_cycles <= 0;
    end else
      sweep_cycles <= sweep_cycles + 1;

  // Check that a take can only read the anchor and the R in use
  // The bounds of a take are four registers from the anchor and the R in use, and the step three, so
  // neither may have changed at the last four edges wherever the gates let a take through.
  logic [7:0] anchor_seen;
  logic [7:0] used_seen;
  logic [2:0] anchor_moved = '0;

  always @(posedge core_clock) begin
    anchor_seen <= anchor;
    used_seen <= reference_used;
    anchor_moved <= {anchor_moved[1:0], anchor != anchor_seen || reference_used != used_seen};
    if (!centre_reset && anchor_valid && move_wait == '0 && !reference_set && take_wait == '0)
      assert (anchor_moved == '0 && anchor == anchor_seen && reference_used == used_seen)
        else $error("take open %0d cycles after a change of the anchor %0d or of the R in use %0d",
                    anchor_moved[0] ? 1 : anchor_moved[1] ? 2 : 3, anchor, reference_used);
  end
`endif

  // Sides of the die
  // A side takes every signal from here into a register of its own and sends back only registers, so
  // no path crosses more than half the die in a cycle.
  logic              measure_start;
  logic              check_start;
  logic [7:0]        chosen;
  logic              capture_blocked;
  logic              clear_measured;
  logic [1:0]        scan_end;
  logic [1:0]        find_done;
  logic [1:0]        find_found;
  logic [1:0][7:0]   find_candidate;
  logic [1:0]        check_done;
  logic [1:0]        check_ok;
  // (read by the segment lanes of the field image only)
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]        side_read_strobe;
  logic [1:0][3:0]   side_read_address;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]        pick_found;
  logic [1:0][8:0]   pick_difference;
  logic [1:0]        record_any;
  logic [1:0][159:0] side_hits;
  logic [1:0][15:0]  side_mask;
  logic [1:0][15:0]  side_up;
  logic [1:0][15:0]  side_late;
  logic [1:0][15:0][15:0] side_errors;
  logic [1:0][15:0][7:0]  side_arrival;
  logic              command_word_valid;
  logic [3:0]        command_word_index;
  logic [9:0]        command_word_hits;
  logic              command_word_error;
  logic              command_word_up;
  logic              command_aligned;

  for (genvar s = 0; s < 2; s++) begin : side
    logic       unused_valid;
    logic [3:0] unused_index;
    logic [9:0] unused_hits;
    logic       unused_error;
    logic       unused_up;
    logic       unused_aligned;
    logic [7:0] unused_arrival;
    logic       unused_arrival_valid;
    (* keep *) logic read_next;

    // Register the read cycle of each side from the next count
    // A decode of the count shared with the centre was placed by the side and pulled the centre's
    // count paths across the die. The register equals count_cycle == 2 in every cycle.
    (* keep *)
    always_ff @(posedge core_clock)
      read_next <= !centre_reset && cycle_next == 2'd2;

`ifndef SYNTHESIS
    always @(posedge core_clock)
      if (!centre_reset)
        assert (read_next == (count_cycle == 2'd2))
          else $error("read cycle %b of side %0d in count cycle %0d", read_next, s, count_cycle);
`endif

    sl_lane_side #(
      .LANES                (SIDE_LANES),
      .WITH_COMMAND         (s == 0),
      .EARLIER_OF_TWO       (EARLIER_OF_TWO),
      .TAP_PS               (TAP_PS),
      .BIT_PS               (BIT_PS),
      .INPUT_DELAY_PS       (INPUT_DELAY_PS),
      .GEARING_LATENCY_BITS (GEARING_LATENCY_BITS)
    ) lanes (
      .core_clock            (core_clock),
      .reset                 (s == 0 ? left_reset : right_reset),
      .edge_clock            (s == 0 ? left_edge_clock : right_edge_clock),
      .hit_lane              (hit_lane[SIDE_LANES*s +: SIDE_LANES]),
      .command_lane          (s == 0 ? command_lane : 1'b0),
      .phase                 (s == 0 ? 5'd0 : right_phase),
      .count_next            (count_ahead),
      .retrain               (lanes_retrain),
      .force_mask            (force_mask[SIDE_LANES*s +: SIDE_LANES]),
      .reference             (reference),
      .reference_ok          (reference_ok),
      .reference_set         (reference_set),
      .preset_pending        (preset_pending),
      .capture_blocked       (capture_blocked),
      .clear_measured        (clear_measured),
      .read_next             (read_next),
      .address_load          (read_next),
      .address_next          (address_next),
      .read_strobe           (side_read_strobe[s]),
      .read_address          (side_read_address[s]),
      .measure_start         (measure_start),
      .check_start           (check_start),
      .check_candidate       (chosen),
      .scan_end              (scan_end[s]),
      .find_done             (find_done[s]),
      .find_found            (find_found[s]),
      .find_candidate        (find_candidate[s]),
      .check_done            (check_done[s]),
      .check_ok              (check_ok[s]),
      .pick_found            (pick_found[s]),
      .pick_difference       (pick_difference[s]),
      .record_any            (record_any[s]),
      .anchor_found          (anchor_found[s]),
      .anchor_arrival        (anchor_arrival[s]),
      .hits                  (side_hits[s]),
      .lane_mask             (side_mask[s]),
      .lane_up               (side_up[s]),
      .lane_late             (side_late[s]),
      .lane_errors           (side_errors[s]),
      .lane_arrival          (side_arrival[s]),
      .command_word_valid    (unused_valid),
      .command_word_index    (unused_index),
      .command_word_hits     (unused_hits),
      .command_word_error    (unused_error),
      .command_word_up       (unused_up),
      .command_up            (unused_aligned),
      .command_arrival       (unused_arrival),
      .command_arrival_valid (unused_arrival_valid)
    );

    if (s == 0) begin : command
      assign command_word_valid = unused_valid;
      assign command_word_index = unused_index;
      assign command_word_hits = unused_hits;
      assign command_word_error = unused_error;
      assign command_word_up = unused_up;
      assign command_aligned = unused_aligned;
      assign command_arrival = unused_arrival;
      assign command_arrival_valid = unused_arrival_valid;
    end
  end

  assign hits = {side_hits[1], side_hits[0]};
  assign lane_mask = {side_mask[1], side_mask[0]};
  assign lane_up = {side_up[1], side_up[0]};
  assign lane_late = {side_late[1], side_late[0]};
  assign lane_errors = {side_errors[1], side_errors[0]};
  assign lane_arrival = {side_arrival[1], side_arrival[0]};

  // Hold the decode from the cycle after a preset until the command receiver is up again
  // The retrain reaches the receiver 3 cycles after the preset, and until then the receiver cuts frames
  // at the old word boundary, where a crossing-counter reset and an idle frame can read as an accept.
  // The hold waits out those cycles before it looks for the receiver to come up again.
  localparam int RETRAIN_CYCLES = 3;

  logic       command_hold;
  logic [1:0] hold_wait;
  logic       command_decode;

  always_ff @(posedge core_clock)
    if (centre_reset) begin
      command_hold <= 1'b0;
      hold_wait <= '0;
    end else if (preset) begin
      command_hold <= 1'b1;
      hold_wait <= 2'(RETRAIN_CYCLES);
    end else if (hold_wait != '0)
      hold_wait <= hold_wait - 2'd1;
    else if (command_aligned)
      command_hold <= 1'b0;

  // Hold the decode from a switch of the core clock until its preset
  // The set is high only while the core clock is stopped, and when it falls the register already holds 1,
  // so the set crosses from the monitor domain without a synchronizer. A core reset clears it, because
  // the command receiver then trains from the start. Its name is kept for the crossing check, which
  // yosys otherwise drops for a flop with an asynchronous set.
  (* keep *) logic switch_hold = 1'b1;

  always_ff @(posedge core_clock or posedge clock_switching)
    if (clock_switching)
      switch_hold <= 1'b1;
    else if (centre_reset || preset)
      switch_hold <= 1'b0;

  assign command_up = command_aligned && !command_hold && !switch_hold;

  // Crossing of a command word from the reported arrival
  // The receiver delivers a word in the cycle that its sampled position gives, and that position moves
  // with the DELAYF setting, while the crossing that the word acts on must follow from COMMAND_ARRIVAL
  // alone. The word of index i acts on the crossing boundary of count crossing i + ceil((A + 22) / 12).
  // A word that comes one crossing early waits for that crossing, and any other word decodes at once.
  localparam int COMMAND_OFFSET = 22;

  typedef logic [143:0][3:0] command_table_t;

  function automatic command_table_t command_reads(int earlier);
    command_table_t table_value;
    for (int arrival = 0; arrival < 144; arrival++)
      table_value[arrival] = 4'(((arrival + COMMAND_OFFSET + 11) / 12 + 12 - earlier) % 12);
    return table_value;
  endfunction

  localparam command_table_t COMMAND_READ  = command_reads(0);
  localparam command_table_t COMMAND_EARLY = command_reads(1);

  logic [3:0] command_read;
  logic [3:0] command_early;
  logic       command_timed;
  logic [3:0] acted_next;
  logic [3:0] acted_value;
  logic [3:0] acted_index;
  logic [3:0] early_index;
  logic       index_timed;

  always_ff @(posedge core_clock)
    if (centre_reset) begin
      command_read <= '0;
      command_early <= 4'd11;
      command_timed <= 1'b0;
    end else begin
      command_read <= command_arrival < 8'd144 ? COMMAND_READ[command_arrival] : '0;
      command_early <= command_arrival < 8'd144 ? COMMAND_EARLY[command_arrival] : 4'd11;
      command_timed <= command_arrival_valid && command_arrival < 8'd144 && !preset_pending;
    end

  // Take the crossing that a decode in the next cycle acts on, and the indices that belong to it
  // A decode in cycle 0 of a crossing reaches the readout before that crossing's boundary, and a decode
  // in cycle 1 or 2 the next one, so the next cycle acts on the crossing after the present one. Only a
  // preset or a slip of the count breaks that, and the timing is off while their preset is pending.
  assign acted_next = crossing_after;
  assign acted_value = acted_next >= command_read ? acted_next - command_read : acted_next + 4'd12 - command_read;

  always_ff @(posedge core_clock) begin
    index_timed <= command_timed && !centre_reset;
    acted_index <= acted_value;
    early_index <= acted_next >= command_early ? acted_next - command_early
                                               : acted_next + 4'd12 - command_early;
  end

`ifndef SYNTHESIS
  // Check the early index against the acted index, from which it is no longer derived for timing
  always @(posedge core_clock)
    if (!centre_reset)
      assert (early_index == (acted_index == 4'd11 ? 4'd0 : acted_index + 4'd1))
        else $error("early index %0d with acted index %0d", early_index, acted_index);
`endif

  // Hold an early word until cycle 1 of the next crossing
  // A word that comes while another waits sends the waiting one on and takes its place, and if it is not
  // early it decodes in the next cycle, which acts on the same crossing where the two met in cycle 1.
  // Two words meet only where A or the receiver's alignment has just changed.
  logic       word_arrives;
  logic       word_early;
  logic       word_known;
  logic       held_valid;
  logic       held_next;
  logic [9:0] held_hits;
  logic       held_error;
  logic       held_known;
  logic       held_release;
  logic       decoded_error;
  logic       decoded_known;

  assign word_arrives = command_word_valid && command_word_up && !command_hold && !switch_hold;
  assign word_early = index_timed && command_word_index == early_index;
  assign held_release = held_valid && (count_cycle == 2'd1 || held_next || word_arrives);

  always_comb
    case (command_word_hits)
      10'h000, 10'h01F, 10'h3E0, 10'h3FF, 10'h2AA: word_known = 1'b1;
      default:                                     word_known = 1'b0;
    endcase

  always_ff @(posedge core_clock)
    if (centre_reset || preset || switch_hold)
      held_valid <= 1'b0;
    else if (word_arrives && (word_early || held_release)) begin
      held_valid <= 1'b1;
      held_next <= !word_early;
    end else if (held_release) begin
      held_valid <= 1'b0;
    end

  always_ff @(posedge core_clock)
    if (word_arrives && (word_early || held_release)) begin
      held_hits <= command_word_hits;
      held_error <= command_word_error;
      held_known <= word_known;
    end

  // Decode commands, discarding frames that fail or are no codeword
  // A decode takes the held word exactly when a word is held, because a held word is released by any
  // word that arrives, so the register held_valid selects the word instead of the release.
  assign command_decode = held_release || (word_arrives && !word_early);
  assign decoded_error = held_valid ? held_error : command_word_error;
  assign decoded_known = held_valid ? held_known : word_known;

`ifndef SYNTHESIS
  always @(posedge core_clock)
    if (command_decode)
      assert (held_valid == held_release)
        else $error("command decode with a held word %b and its release %b", held_valid, held_release);

  // Check that no word comes later than the crossing its arrival gives
  // The check holds from the record of A until the command lane trains again, because a stimulus can
  // move the lane while it trains, which leaves the record stale until the next measure. It starts when
  // the indices of the new record are in their registers, 4 cycles after R is set, and a count that
  // jumps by other means than its preset, which a testbench can force, ends it too.
  logic       command_fresh = 1'b0;
  logic [3:0] record_line = '0;
  logic [3:0] crossing_expected = '0;

  always @(posedge core_clock) begin
    record_line <= {record_line[2:0], reference_set};
    crossing_expected <= crossing_next;
    if (centre_reset || lanes_retrain || !command_aligned || count_crossing != crossing_expected)
      command_fresh <= 1'b0;
    else if (reference_set || record_line[2:0] != '0)
      command_fresh <= 1'b0;
    else if (record_line[3])
      command_fresh <= 1'b1;
  end

  always @(posedge core_clock)
    if (!centre_reset && word_arrives && index_timed && command_fresh)
      assert (command_word_index == acted_index || command_word_index == early_index)
        else $error("command word of index %0d decoded for index %0d, with COMMAND_ARRIVAL %0d",
                    command_word_index, acted_index, command_arrival);
`endif

  // Count a bad frame a cycle later, because the command receiver sits at the edge of the die
  logic command_failed;

  always_ff @(posedge core_clock)
    if (centre_reset) begin
      command_strobe <= 1'b0;
      command_valid <= 1'b0;
      command_failed <= 1'b0;
      command_errors <= '0;
    end else begin
      command_strobe <= command_decode;
      command_valid <= command_decode && !decoded_error && decoded_known;
      command_failed <= command_decode && (decoded_error || !decoded_known);
      // Load the word in every cycle, because every user reads it with command_valid and an enable from
      // the decode was the longest path of the block.
      command_word <= held_valid ? held_hits : command_word_hits;
      if (command_failed && command_errors != 16'hFFFF)
        command_errors <= command_errors + 16'd1;
    end

  assign command_valid_next = command_decode && !decoded_error && decoded_known && !centre_reset;

  // Reserved lanes, counted only
  // Drop frames from a preset until the retrained receivers have left their old alignment.
  localparam int HELD_CYCLES = 22;

  for (genvar r = 0; r < 2; r++) begin : reserved
    logic       lane_reset;
    logic       word_valid;
    logic [9:0] word_hits;
    logic       word_error;
    logic       word_up;
    // Reserved lanes are only counted
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0] word_index;
    logic       aligned;
    logic [7:0] arrival;
    logic       arrival_toggle;
    logic [3:0] eye_start;
    logic [4:0] eye_length;
    logic [6:0] delay_taps;
    /* verilator lint_on UNUSEDSIGNAL */

    assign lane_reset = r == 0 ? left_reset : right_reset;

    // Segment lane beside the receiver, on the side of its pins
    // The receiver keeps its golden count input, so the lane adds the count of the marker frame itself.
    if (FIELD_IMAGE) begin : segment
      sl_segment_lane #(
        .SEGMENT_DELAY        (SEGMENT_DELAY),
        .TAP_PS               (TAP_PS),
        .BIT_PS               (BIT_PS),
        .INPUT_DELAY_PS       (INPUT_DELAY_PS),
        .GEARING_LATENCY_BITS (GEARING_LATENCY_BITS)
      ) lane (
        .core_clock            (core_clock),
        .reset                 (lane_reset),
        .count_next            (count_ahead),
        .phase                 (r == 0 ? 5'd0 : right_phase),
        .reference             (reference),
        .reference_ok          (reference_ok),
        .reference_set         (reference_set),
        .preset_pending        (preset_pending),
        .capture_blocked       (capture_blocked),
        .clear_measured        (clear_measured),
        .read_strobe           (side_read_strobe[r]),
        .read_address          (side_read_address[r]),
        .out_strobe            (out_strobe),
        .crossing_number       (crossing_number),
        .crossing_synchronized (crossing_synchronized),
        .force_mask            (segment_force_mask[r]),
        .word_valid            (word_valid),
        .word_index            (word_index),
        .word_hits             (word_hits),
        .word_error            (word_error),
        .word_up               (word_up),
        .aligned               (aligned),
        .marker                (arrival[1:0]),
        .marker_toggle         (arrival_toggle),
        .eye_start             (eye_start),
        .eye_length            (eye_length),
        .segment_word          (segment_word[r]),
        .segment_mask          (segment_mask[r]),
        .up                    (segment_up[r]),
        .late                  (segment_late[r]),
        .errors                (segment_errors[r]),
        .arrival               (segment_arrival[r]),
        .lag                   (segment_lag[r]),
        .measured              (segment_measured[r])
      );
    end

    sl_lane_rx #(
      .EARLIER_OF_TWO (EARLIER_OF_TWO)
    ) receiver (
      .pin            (reserved_lane[r]),
      .edge_clock     (r == 0 ? left_edge_clock : right_edge_clock),
      .word_clock     (core_clock),
      .reset          (lane_reset),
      .retrain        (lanes_retrain),
      .count          (6'd0),
      .word_valid     (word_valid),
      .word_index     (word_index),
      .word_hits      (word_hits),
      .word_error     (word_error),
      .word_up        (word_up),
      .aligned        (aligned),
      .arrival        (arrival),
      .arrival_toggle (arrival_toggle),
      .eye_start      (eye_start),
      .eye_length     (eye_length),
      .delay_taps     (delay_taps)
    );

    // Take the preset into a register beside the lane
    // The lane sits at the edge of the die and the preset comes from the centre, so only a register
    // may sit at the end of that route. The frame is delayed by the same cycle, which keeps the window
    // of dropped frames and counts each frame one cycle later. The keep stops opt_merge from folding
    // the copies of both lanes into one.
    logic       preset_seen;
    logic [2:0] preset_quiet;
    logic       preset_recent;

    (* keep *)
    always_ff @(posedge core_clock)
      if (lane_reset) begin
        preset_seen <= 1'b0;
        preset_quiet <= '0;
      end else begin
        preset_seen <= preset;
        if (preset_seen)
          preset_quiet <= 3'd7;
        else if (preset_quiet != '0)
          preset_quiet <= preset_quiet - 3'd1;
      end

    assign preset_recent = preset_seen || preset_quiet != '0;

    // Count each good frame with a hit 25 cycles after its delivery, unless a preset came in between
    // Between a switch of the core clock and its preset the receiver still cuts frames at the old word
    // boundary, and such a frame of an idle lane passes parity with one hit bit set. The preset comes
    // about 8 cycles after the switch, so the frames held then, and those of the 8 cycles from the
    // preset, are dropped.
    logic                   frame_hit;
    logic                   activity;
    logic [HELD_CYCLES-1:0] held;

    always_ff @(posedge core_clock) begin
      frame_hit <= word_valid && word_up && !word_error && word_hits != 10'd0;
      activity <= frame_hit && !preset_recent;
    end

    always_ff @(posedge core_clock)
      if (lane_reset)
        held <= '0;
      else if (preset_recent)
        held <= '0;
      else
        held <= {held[HELD_CYCLES-2:0], activity};

    always_ff @(posedge core_clock)
      if (lane_reset)
        reserved_activity[r] <= '0;
      else if (held[HELD_CYCLES-1] && !preset_recent && reserved_activity[r] != 16'hFFFF)
        reserved_activity[r] <= reserved_activity[r] + 16'd1;
  end

  // Reference arrival, kept through a core reset
  /* verilator lint_off PROCASSINIT */
  logic [7:0] reference_held = '0;
  logic       reference_held_ok = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // Measure the latest of the lanes that are up: the one that every other lane precedes by 0 to 71
  // Each side finds its own latest lane in one scan, the later of the two is chosen here, and a second
  // scan on each side checks that every lane precedes it. A new measure command restarts the search,
  // and a write of R cancels it, so the last of them wins.
  logic              finding;
  logic              checking;
  logic [2:0]        measure_guard;
  logic              measure_commit;
  logic [1:0][7:0]   find_copy;
  logic signed [8:0] side_order;
  logic              right_later_held;
  logic [2:0]        find_seen;
  logic              find_ready;

  // Compare the two candidates three cycles before the choice
  // The candidates are copied here, subtracted and then compared, so that neither the paths from the
  // sides nor the comparison carry more than one step of logic. The sides hold their candidates until
  // the next search ends, so the comparison is current when the end of the search arrives three
  // registers later. The check scan starts at the next scan end of the sides, so the extra cycles do
  // not lengthen the measure. A difference modulo 144 from 1 to 71 is a raw difference from 1 to 71 or
  // from -143 to -73.
  always_ff @(posedge core_clock) begin
    find_copy <= find_candidate;
    side_order <= signed'(9'(find_copy[1]) - 9'(find_copy[0]));
    right_later_held <= (side_order >= 9'sd1 && side_order <= 9'sd71) || side_order <= -9'sd73;
  end

  always_ff @(posedge core_clock)
    if (centre_reset)
      find_seen <= '0;
    else
      find_seen <= {find_seen[1:0], find_done == 2'b11};

  assign find_ready = find_seen[2];

  always_ff @(posedge core_clock)
    if (centre_reset) begin
      finding <= 1'b0;
      checking <= 1'b0;
      measure_start <= 1'b0;
      check_start <= 1'b0;
      measure_commit <= 1'b0;
      measure_guard <= '0;
    end else begin
      measure_start <= 1'b0;
      check_start <= 1'b0;
      measure_commit <= 1'b0;
      if (measure_guard != '0)
        measure_guard <= measure_guard - 3'd1;

      // Ignore results for a few cycles after a start, because they can come from an earlier search
      if (measure) begin
        finding <= 1'b1;
        checking <= 1'b0;
        measure_start <= 1'b1;
        measure_guard <= 3'd6;
      end else if (reference_write) begin
        finding <= 1'b0;
        checking <= 1'b0;
      end else if (finding && find_ready && measure_guard == '0) begin
        finding <= 1'b0;
        if (find_found != 2'b00) begin
          checking <= 1'b1;
          check_start <= 1'b1;
          measure_guard <= 3'd3;
        end
      end else if (checking && check_done == 2'b11 && measure_guard == '0) begin
        checking <= 1'b0;
        measure_commit <= check_ok == 2'b11;
      end
    end

  // Choose the later side's candidate without the reset, which reached this enable across the die
  // A choice loaded in a reset is replaced at the end of the next find, before any check reads it.
  always_ff @(posedge core_clock)
    if (!measure && !reference_write && finding && find_ready && measure_guard == '0 && find_found != 2'b00)
      chosen <= !find_found[0] || (find_found[1] && right_later_held) ? find_candidate[1] : find_candidate[0];

  // Set R and have the sides record every arrival with it
  always_ff @(posedge core_clock)
    if (centre_reset)
      reference_set <= 1'b0;
    else
      reference_set <= reference_write || measure_commit;

  // Make the R of a measure, the latest lane that is up, the anchor of its change
  always_ff @(posedge core_clock)
    measure_set <= !centre_reset && measure_commit && !reference_write;

  always_ff @(posedge core_clock)
    if (reference_write || measure_commit) begin
      reference_held <= reference_write ? reference_write_value : chosen;
      reference_held_ok <= reference_write ? reference_write_valid : 1'b1;
    end

  assign reference = reference_held;
  assign reference_ok = reference_held_ok;

  // Preset the count after a reset or relock so that the recorded markers return to their record
  // The sides report, at the end of each scan, the first recorded lane that was measured again. The
  // shift, the nearest whole number of crossings, is found by counting down in crossings.
  // capture_blocked is set exactly while hold_count is not 0, so the decisions read the register
  // instead of comparing the count.
  logic [4:0]        hold_count;
  logic              preset_loading;
  logic [8:0]        preset_raw;
  logic signed [8:0] preset_signed;
  logic [8:0]        preset_rest;
  logic              preset_dividing;
  logic              preset_apply;
  logic              preset_ready;
  logic [3:0]        preset_shift;

  assign preset_signed = signed'(preset_raw);

  // Add the shift to the crossing a cycle ahead. In cycle 1 of a crossing the count kept its crossing
  // through the cycle before, so the registered sum is current when the shift has been ready that long.
  always_ff @(posedge core_clock)
    preset_crossing <= count_crossing + preset_shift >= 5'd12 ? count_crossing + preset_shift - 4'd12
                                                              : count_crossing + preset_shift;

  always_ff @(posedge core_clock)
    if (centre_reset)
      preset_ready <= 1'b0;
    else
      preset_ready <= preset_apply;

  assign preset_commit = preset_apply && preset_ready && count_cycle == 2'd1;

  // Load and divide the shift apart from the decisions, to keep the enables short
  // The pick is taken in every cycle before the load, and the division is set up in every cycle of the
  // load. Both match what the decisions below would write wherever the result is read, because a preset
  // or a slip clears the division before its registers are read again. Only a clear of the pending flag
  // also holds the division back, so its step waits for that.
  logic preset_clearing;
  logic preset_stepping;

  assign preset_clearing = preset_pending && !capture_blocked && record_any == 2'b00;
  assign preset_stepping = preset_dividing && !preset_apply && !preset_clearing;

  always_ff @(posedge core_clock) begin
    if (!preset_loading)
      preset_raw <= pick_found[0] ? pick_difference[0] : pick_difference[1];
    if (preset_loading) begin
      preset_rest <= preset_signed < 0 ? preset_raw + 9'd150 : preset_raw + 9'd6;
      preset_shift <= '0;
    end else if (preset_stepping) begin
      preset_rest <= preset_rest - 9'd12;
      preset_shift <= preset_shift == 4'd11 ? 4'd0 : preset_shift + 4'd1;
    end
  end

  always_ff @(posedge core_clock)
    if (centre_reset) begin
      preset_pending <= 1'b1;
      preset_loading <= 1'b0;
      preset_dividing <= 1'b0;
      preset_apply <= 1'b0;
      hold_count <= 5'(HOLD_CYCLES);
      capture_blocked <= 1'b1;
      clear_measured <= 1'b0;
    end else begin
      clear_measured <= 1'b0;
      capture_blocked <= hold_count > 5'd1;
      if (hold_count != '0)
        hold_count <= hold_count - 5'd1;
      if (preset || count_slipped) begin
        preset_pending <= 1'b1;
        preset_loading <= 1'b0;
        preset_dividing <= 1'b0;
        preset_apply <= 1'b0;
        hold_count <= 5'(HOLD_CYCLES);
        capture_blocked <= 1'b1;
        clear_measured <= 1'b1;
      end else if (preset_clearing) begin
        preset_pending <= 1'b0;
        hold_count <= 5'(HOLD_CYCLES);
        capture_blocked <= 1'b1;
        clear_measured <= 1'b1;
      end else if (preset_pending && !preset_loading && !preset_dividing && !capture_blocked && scan_end == 2'b11
                   && pick_found != 2'b00) begin
        preset_loading <= 1'b1;
      end else if (preset_loading) begin
        preset_loading <= 1'b0;
        preset_dividing <= 1'b1;
        preset_apply <= (preset_signed < 0 ? preset_raw + 9'd150 : preset_raw + 9'd6) < 9'd12;
      end else if (preset_dividing && !preset_apply) begin
        preset_apply <= preset_rest < 9'd24;
      end else if (preset_commit) begin
        preset_pending <= 1'b0;
        preset_dividing <= 1'b0;
        preset_apply <= 1'b0;
        hold_count <= 5'(HOLD_CYCLES);
        capture_blocked <= 1'b1;
        clear_measured <= 1'b1;
      end
    end

`ifndef SYNTHESIS
  // Check the equivalence that the preset decisions rely on
  always @(posedge core_clock)
    if (!centre_reset)
      assert (capture_blocked == (hold_count != '0))
        else $error("capture_blocked %0d with hold_count %0d", capture_blocked, hold_count);

  // Check the division against registers written only where the decisions are taken
  logic [8:0] decided_raw;
  logic [8:0] decided_rest;
  logic [3:0] decided_shift;

  always @(posedge core_clock)
    if (!centre_reset && !preset && !count_slipped && !preset_clearing)
      if (preset_pending && !preset_loading && !preset_dividing && !capture_blocked && scan_end == 2'b11
          && pick_found != 2'b00)
        decided_raw <= pick_found[0] ? pick_difference[0] : pick_difference[1];
      else if (preset_loading) begin
        decided_rest <= decided_raw[8] ? decided_raw + 9'd150 : decided_raw + 9'd6;
        decided_shift <= '0;
      end else if (preset_dividing && !preset_apply) begin
        decided_rest <= decided_rest - 9'd12;
        decided_shift <= decided_shift == 4'd11 ? 4'd0 : decided_shift + 4'd1;
      end

  always @(posedge core_clock)
    if (!centre_reset) begin
      assert (!preset_loading || preset_raw == decided_raw)
        else $error("preset_raw %0d where the decisions give %0d", preset_raw, decided_raw);
      assert (!preset_dividing || (preset_rest == decided_rest && preset_shift == decided_shift))
        else $error("preset_rest %0d and preset_shift %0d where the decisions give %0d and %0d", preset_rest,
                    preset_shift, decided_rest, decided_shift);
    end
`endif

  // Tag the crossing read from the buffers
  logic read_valid;
  logic read_bank;
  logic [3:0] read_index;

  always_ff @(posedge core_clock)
    if (centre_reset)
      read_valid <= 1'b0;
    else
      read_valid <= read_strobe;

  always_ff @(posedge core_clock)
    if (read_strobe) begin
      read_bank <= bank;
      read_index <= read_address;
    end

  always_ff @(posedge core_clock)
    if (centre_reset)
      out_strobe <= 1'b0;
    else begin
      out_strobe <= read_valid;
      if (read_valid) begin
        out_bank <= read_bank;
        out_index <= read_index;
      end
    end

  assign out_strobe_next = read_valid && !centre_reset;

  assign reference_arrival = reference;
  assign reference_valid = reference_ok;

  // Segment lanes
  // The lanes send each segment 3 SEGMENT_DELAY cycles after the out_strobe of its crossing, and the
  // control of the crossing leaves here with it
  if (FIELD_IMAGE) begin : segments
    localparam int DELAY_CYCLES = 3 * SEGMENT_DELAY;

    initial
      if (SEGMENT_DELAY < 8)
        $fatal(1, "sl_lanes: SEGMENT_DELAY %0d is below the largest read lag of 8", SEGMENT_DELAY);

    logic [DELAY_CYCLES-2:0] strobe_line;
    logic [9:0]              control_entry [16];
    logic [3:0]              control_in;
    logic [3:0]              control_out;

    always_ff @(posedge core_clock)
      if (out_strobe)
        control_entry[control_in] <= inner_control;

    always_ff @(posedge core_clock)
      if (centre_reset) begin
        strobe_line <= '0;
        control_in <= '0;
        control_out <= '0;
        segment_strobe <= 1'b0;
      end else begin
        strobe_line <= {strobe_line[DELAY_CYCLES-3:0], out_strobe};
        segment_strobe <= strobe_line[DELAY_CYCLES-2];
        if (out_strobe)
          control_in <= control_in + 4'd1;
        if (strobe_line[DELAY_CYCLES-2])
          control_out <= control_out + 4'd1;
      end

    always_ff @(posedge core_clock)
      if (strobe_line[DELAY_CYCLES-2])
        segment_control <= control_entry[control_out];

    // Show the mask of the last crossing sent
    assign segment_lane_masked = segment_mask;
  end else begin : no_segments
    /* verilator lint_off UNUSEDSIGNAL */
    logic [21:0] unused_segment_inputs;
    assign unused_segment_inputs = {crossing_number, crossing_synchronized, inner_control, segment_force_mask};
    /* verilator lint_on UNUSEDSIGNAL */

    assign segment_strobe = 1'b0;
    assign segment_word = '0;
    assign segment_mask = 2'b11;
    assign segment_control = '0;
    assign segment_lane_masked = 2'b11;
    assign segment_up = '0;
    assign segment_late = '0;
    assign segment_errors = '0;
    assign segment_arrival = '0;
    assign segment_lag = '0;
    assign segment_measured = '0;
  end

endmodule
