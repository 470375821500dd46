// Lanes of one side of the die

module sl_lane_side #(
  parameter int LANES                = 16,
  parameter bit WITH_COMMAND         = 1'b0,
  parameter bit EARLIER_OF_TWO       = 1'b1,
  parameter int TAP_PS               = 25,
  parameter int BIT_PS               = 2079,
  parameter int INPUT_DELAY_PS       = 0,
  parameter int GEARING_LATENCY_BITS = 4
) (
  input  logic                    core_clock,
  // this side's own branch of the core reset
  input  logic                    reset,
  input  logic                    edge_clock,
  input  logic [LANES-1:0]        hit_lane,
  input  logic                    command_lane,
  // delay of this edge clock behind the left one at the I/O cells, in eighths of a bit (build constant)
  input  logic [4:0]              phase,

  // from the centre, each taken into a register here
  input  logic [5:0]              count_next,
  input  logic                    retrain,
  input  logic [LANES-1:0]        force_mask,
  input  logic [7:0]              reference,
  input  logic                    reference_ok,
  input  logic                    reference_set,
  input  logic                    preset_pending,
  input  logic                    capture_blocked,
  input  logic                    clear_measured,
  input  logic                    read_next,
  input  logic                    address_load,
  input  logic [3:0]              address_next,
  input  logic                    measure_start,
  input  logic                    check_start,
  input  logic [7:0]              check_candidate,

  // read strobe and address of the buffers, for the segment lane beside this side
  output logic                    read_strobe,
  output logic [3:0]              read_address,

  // to the centre, all registered
  output logic                    scan_end,
  output logic                    find_done,
  output logic                    find_found,
  output logic [7:0]              find_candidate,
  output logic                    check_done,
  output logic                    check_ok,
  output logic                    pick_found,
  output logic [8:0]              pick_difference,
  output logic                    record_any,
  // arrival of one hit lane after another, for the anchor of a move of the read point
  output logic                    anchor_found,
  output logic [7:0]              anchor_arrival,

  // aligned hits, from the read two cycles after read_next
  output logic [10*LANES-1:0]     hits,
  output logic [LANES-1:0]        lane_mask,

  // status
  output logic [LANES-1:0]        lane_up,
  output logic [LANES-1:0]        lane_late,
  output logic [LANES-1:0][15:0]  lane_errors,
  output logic [LANES-1:0][7:0]   lane_arrival,

  // command lane
  output logic                    command_word_valid,
  output logic [3:0]              command_word_index,
  output logic [9:0]              command_word_hits,
  output logic                    command_word_error,
  output logic                    command_word_up,
  output logic                    command_up,
  output logic [7:0]              command_arrival,
  output logic                    command_arrival_valid
);

  localparam int ENTRIES     = LANES + (WITH_COMMAND ? 1 : 0);
  localparam int COMMAND     = LANES;
  localparam int GROUPS      = LANES / 4;
  // One scan visits every entry once, and the last index has no lane on either side
  localparam int SCAN_PERIOD = 18;
  localparam int SCAN_STAGES = 11;

  // Take the centre's signals
  logic [5:0]       count;
  logic             side_retrain;
  logic [LANES-1:0] side_force_mask;
  logic [7:0]       side_reference;
  logic             side_reference_ok;
  logic             side_reference_set;
  logic             side_preset_pending;
  logic             side_capture_blocked;
  logic             side_clear_measured;
  logic             side_measure_start;
  logic             side_check_start;
  logic [7:0]       side_candidate;

  // Read at the first cycle after a reset, as the centre does
  // The centre tags that read as a crossing, so the hits must come from a read here too and not from
  // the last read before the reset.
  (* keep *)
  always_ff @(posedge core_clock)
    if (reset) begin
      read_strobe <= 1'b1;
      read_address <= '0;
    end else begin
      read_strobe <= read_next;
      if (address_load)
        read_address <= address_next;
    end

  // Keep the registers that equal those of the other side
  // opt_merge would fold each pair into one register feeding both sides, which is the path across the
  // die that the sides exist to avoid. tests/unit/lanes/side_paths.py checks the netlist for such paths.
  (* keep *)
  always_ff @(posedge core_clock) begin
    count <= count_next;
    side_retrain <= retrain;
    side_force_mask <= force_mask;
    side_reference <= reference;
    side_reference_ok <= reference_ok;
    side_reference_set <= reference_set;
    side_preset_pending <= preset_pending;
    side_capture_blocked <= capture_blocked;
    side_clear_measured <= clear_measured;
    side_measure_start <= measure_start;
    side_check_start <= check_start;
    if (check_start)
      side_candidate <= check_candidate;
  end

  // Lane status as the scan sees it
  typedef struct packed {
    logic       captured;
    logic [7:0] arrival;
    logic [7:0] marker;
    logic [8:0] eye;
  } scan_entry_t;

  scan_entry_t [ENTRIES-1:0] lane_entry;
  logic [ENTRIES-1:0]        known;
  logic [ENTRIES-1:0][7:0]   arrival_held;
  logic [LANES-1:0]          late;
  logic [LANES-1:0]          accepted;
  logic [LANES-1:0][11:0]    entry;
  logic [ENTRIES-1:0]        write_select;
  logic [ENTRIES-1:0]        write_open;
  logic [ENTRIES-1:0]        write_scanned;
  logic [ENTRIES-1:0]        captured_next;
  logic [ENTRIES-1:0]        record_select;
  logic [1:0]                reference_settle;
  logic                      write_blocked;
  logic [7:0]                write_arrival;
  logic                      write_same;
  logic                      write_late;
  logic                      write_captured;

  // Reference record, kept through a core reset
  /* verilator lint_off PROCASSINIT */
  logic [ENTRIES-1:0][7:0] record = '0;
  logic [ENTRIES-1:0]      record_valid = '0;
  /* verilator lint_on PROCASSINIT */

  for (genvar k = 0; k < ENTRIES; k++) begin : lane
    logic       pin;
    logic       word_valid;
    logic [9:0] word_hits;
    logic       word_error;
    logic       word_up;
    logic       aligned;
    logic       aligned_core;
    logic [7:0] arrival;
    logic       arrival_toggle;
    logic [7:0] marker_copy;
    logic [8:0] eye_copy;
    logic       toggle_last;
    logic [3:0] eye_start;
    logic [4:0] eye_length;
    logic       captured;
    logic       capture;
    logic       scanned;
    logic       write;
    logic [3:0] word_index;
    // The command lane is never accepted, and the delay setting is for debugging in simulation
    /* verilator lint_off UNUSEDSIGNAL */
    logic       checked;
    logic [6:0] delay_taps;
    /* verilator lint_on UNUSEDSIGNAL */

    assign pin = k == COMMAND ? command_lane : hit_lane[k % LANES];

    sl_lane_rx #(
      .EARLIER_OF_TWO (EARLIER_OF_TWO),
      .COMMAND_CODE   (k == COMMAND)
    ) receiver (
      .pin            (pin),
      .edge_clock     (edge_clock),
      .word_clock     (core_clock),
      .reset          (reset),
      .retrain        (side_retrain),
      .count          (count),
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

    always_ff @(posedge core_clock)
      aligned_core <= aligned;

    // Note a new marker position
    assign capture = arrival_toggle != toggle_last && !side_capture_blocked;
    assign captured_next[k] = !side_clear_measured && aligned_core && (captured || capture);
    // Skip a scan that started before the first capture, so that no arrival from before a clear is written
    assign scanned = write_select[k] && captured && write_captured;
    assign write = write_open[k] && !write_blocked;
    assign write_scanned[k] = scanned;

    always_ff @(posedge core_clock)
      toggle_last <= arrival_toggle;

    // Accept a lane on the second scan that finds the same arrival
    always_ff @(posedge core_clock)
      if (reset) begin
        captured <= 1'b0;
        known[k] <= 1'b0;
        checked <= 1'b0;
      end else if (side_clear_measured || !aligned_core) begin
        captured <= 1'b0;
        known[k] <= 1'b0;
        checked <= 1'b0;
      end else begin
        if (capture)
          captured <= 1'b1;
        if (write_blocked)
          checked <= 1'b0;
        else if (write)
          checked <= known[k] && write_same;
        if (write)
          known[k] <= 1'b1;
      end

    // Store the arrival behind its valid flag
    // The write is left out of the clear, which resets known alone, so that its enable is one LUT
    // behind registers. A write in the cycle of a clear changes only an arrival that reads as not measured.
    always_ff @(posedge core_clock)
      if (write)
        arrival_held[k] <= write_arrival;

    // Record the arrival whenever R is set
    always_ff @(posedge core_clock)
      if (side_reference_set) begin
        record[k] <= arrival_held[k];
        record_valid[k] <= known[k];
      end

    // Give the scan its own copy of the marker and the eye
    // The copy keeps the fanout of the scan tree off the receiver's training registers, which the
    // placer otherwise pulls away from the rest of the receiver.
    always_ff @(posedge core_clock) begin
      marker_copy <= arrival;
      eye_copy <= {eye_start, eye_length};
    end

    assign lane_entry[k] = '{captured: captured, arrival: arrival_held[k], marker: marker_copy,
                             eye: eye_copy};

    if (k < LANES) begin : hit
      always_ff @(posedge core_clock)
        if (reset)
          late[k] <= 1'b0;
        else if (side_clear_measured || !aligned_core)
          late[k] <= 1'b0;
        else if (write)
          late[k] <= write_late;

      assign accepted[k] = known[k] && checked && !late[k] && !side_force_mask[k] && side_reference_ok
                        && !side_preset_pending;

      sl_deskew buffer (
        .write_clock  (core_clock),
        .write_enable (word_valid),
        .write_index  (word_index),
        .write_data   ({word_up, word_error, word_hits}),
        .read_clock   (core_clock),
        .read_enable  (read_strobe),
        .read_index   (read_address),
        .read_data    (entry[k])
      );
    end else begin : command
      assign command_word_valid = word_valid;
      assign command_word_index = word_index;
      assign command_word_hits = word_hits;
      assign command_word_error = word_error;
      assign command_word_up = word_up;
      assign command_up = aligned;
    end
  end

  if (!WITH_COMMAND) begin : no_command
    assign command_word_valid = 1'b0;
    assign command_word_index = '0;
    assign command_word_hits = '0;
    assign command_word_error = 1'b0;
    assign command_word_up = 1'b0;
    assign command_up = 1'b0;
    assign command_arrival = '0;
    assign command_arrival_valid = 1'b0;
  end else begin : with_command
    assign command_arrival = record[COMMAND];
    assign command_arrival_valid = record_valid[COMMAND];
  end

  always_ff @(posedge core_clock)
    record_any <= |record_valid[LANES-1:0] || (WITH_COMMAND && record_valid[ENTRIES-1]);

  // Offer the hit lanes' arrivals to the anchor in turn
  // Each arrival is offered for four cycles, because the centre takes an offer from each side in turn,
  // one every two cycles. The arrival is the measured one while the lane is measured and the recorded
  // one otherwise.
  logic [LANES-1:0][7:0]  anchor_source;
  logic [LANES-1:0]       anchor_known;
  logic [1:0]             offer_phase;
  logic [3:0]             offer_lane;
  logic [LANES-1:0]       offer_select;
  logic [GROUPS-1:0][7:0] group_next;
  logic [GROUPS-1:0]      group_known_next;
  logic [GROUPS-1:0][7:0] group_arrival;
  logic [GROUPS-1:0]      group_known;
  logic [7:0]             anchor_next;

  always_ff @(posedge core_clock)
    for (int k = 0; k < LANES; k++) begin
      anchor_source[k] <= known[k] ? arrival_held[k] : record[k];
      anchor_known[k] <= known[k] || record_valid[k];
    end

  (* keep *)
  always_ff @(posedge core_clock)
    if (reset) begin
      offer_phase <= '0;
      offer_lane <= '0;
    end else begin
      offer_phase <= offer_phase + 2'd1;
      if (offer_phase == 2'd3)
        offer_lane <= offer_lane == 4'(LANES - 1) ? 4'd0 : offer_lane + 4'd1;
    end

  always_ff @(posedge core_clock)
    for (int k = 0; k < LANES; k++)
      offer_select[k] <= offer_lane == 4'(k);

  always_comb begin
    group_next = '0;
    group_known_next = '0;
    for (int k = 0; k < LANES; k++) begin
      group_next[k / 4] = group_next[k / 4] | (anchor_source[k] & {8{offer_select[k]}});
      group_known_next[k / 4] = group_known_next[k / 4] | (anchor_known[k] && offer_select[k]);
    end
    anchor_next = '0;
    for (int group = 0; group < GROUPS; group++)
      anchor_next = anchor_next | group_arrival[group];
  end

  always_ff @(posedge core_clock) begin
    group_arrival <= group_next;
    group_known <= group_known_next;
    anchor_arrival <= anchor_next;
    anchor_found <= |group_known;
  end

  // Arrival at the pin
  // The marker position counts the first bit of a marker frame where it sits in the history. The pin
  // edge of the sampled bit follows from the failing sweep positions around the passing run: the
  // position above it put the next bit edge on the sampling edge, the one below it the edge one bit
  // earlier. Either alone places the edge to half a sweep step, even when the run is cut by the end
  // of the sweep.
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

  // Lower bit edge by the start of the run, zero when the run starts at the first position
  function automatic lower_table_t lower_edges();
    lower_table_t table_value;
    table_value[0] = '0;
    for (int p = 1; p < POSITIONS; p++)
      table_value[p] = 6'(POSITION_EIGHTHS[p - 1]) + 6'd8;
    return table_value;
  endfunction

  localparam lower_table_t LOWER_EDGE = lower_edges();

  // The read offset allows a bit edge up to 21 eighths of a bit behind the pin
  initial
    if (POSITION_EIGHTHS[POSITIONS - 1] + 8 > 21)
      $error("DELAYF range beyond the deskew read offset");

  // Scan one entry per core cycle
  logic [4:0]                scan;
  logic [4:0]                scan_next;
  logic [SCAN_STAGES:1][4:0] scan_lane;
  logic [GROUPS-1:0][1:0]    group_scan;
  logic [2:0]                pick_scan;
  scan_entry_t [GROUPS-1:0]  group_entry;
  scan_entry_t               command_entry;
  scan_entry_t               picked;

  assign scan_next = scan == 5'(SCAN_PERIOD - 1) ? 5'd0 : scan + 5'd1;

  (* keep *)
  always_ff @(posedge core_clock)
    if (reset)
      scan <= '0;
    else
      scan <= scan_next;

  (* keep *)
  always_ff @(posedge core_clock)
    scan_lane <= {scan_lane[SCAN_STAGES-1:1], scan};

  // Give every select stage its own copy of the scan count
  // Each copy sits in a block with keep, because opt_merge folds equal registers back into the
  // central count that drives the whole tree. The copies are packed, since an unpacked element
  // loses keep.
  for (genvar g = 0; g < GROUPS; g++) begin : group_copy
    (* keep *)
    always_ff @(posedge core_clock)
      if (reset)
        group_scan[g] <= '0;
      else
        group_scan[g] <= scan_next[1:0];
  end

  (* keep *)
  always_ff @(posedge core_clock)
    pick_scan <= scan[4:2];

  // Select within each group of four lanes, then the group
  for (genvar g = 0; g < GROUPS; g++) begin : group
    scan_entry_t [3:0] members;

    assign members = lane_entry[4*g +: 4];

    always_ff @(posedge core_clock)
      group_entry[g] <= members[group_scan[g]];
  end

  if (WITH_COMMAND) begin : command_scan
    always_ff @(posedge core_clock)
      command_entry <= lane_entry[COMMAND];
  end else begin : no_command_scan
    assign command_entry = '0;
  end

  always_ff @(posedge core_clock)
    picked <= pick_scan < 3'(GROUPS) ? group_entry[pick_scan[1:0]] : command_entry;

  // Convert the marker position to an arrival at the pin
  logic [7:0]        marker_step [3:7];
  logic [7:0]        previous_step [3:10];
  logic              captured_step [3:10];
  logic [4:0]        phase_step [3:5];
  logic [3:0]        eye_start_now;
  logic [4:0]        eye_end_now;
  logic [5:0]        upper_edge;
  logic [5:0]        lower_edge;
  logic              start_first;
  logic              end_last;
  logic [4:0]        bit_edge;
  logic signed [3:0] correction;
  logic [8:0]        arrival_offset;
  logic [8:0]        arrival_sum;
  logic [7:0]        scan_arrival;
  logic [8:0]        reference_raw;
  logic [7:0]        compared_arrival;
  logic              same_step;

  always_ff @(posedge core_clock) begin
    marker_step[3] <= picked.marker;
    previous_step[3] <= picked.arrival;
    captured_step[3] <= picked.captured;
    phase_step[3] <= phase;
    for (int i = 4; i <= 7; i++)
      marker_step[i] <= marker_step[i-1];
    for (int i = 4; i <= 10; i++)
      previous_step[i] <= previous_step[i-1];
    for (int i = 4; i <= 10; i++) begin
      captured_step[i] <= captured_step[i-1];
    end
    for (int i = 4; i <= 5; i++)
      phase_step[i] <= phase_step[i-1];
  end

  // Find the pin edge of the sampled bit from the run of passing positions
  always_ff @(posedge core_clock) begin
    eye_start_now <= picked.eye[8:5];
    eye_end_now <= 5'(picked.eye[8:5]) + picked.eye[4:0];

    upper_edge <= 6'(POSITION_EIGHTHS[eye_end_now]);
    lower_edge <= LOWER_EDGE[eye_start_now];
    start_first <= eye_start_now == 4'd0;
    end_last <= eye_end_now == 5'(POSITIONS);

    if (start_first)
      bit_edge <= 5'(upper_edge);
    else if (end_last)
      bit_edge <= 5'(lower_edge);
    else
      bit_edge <= 5'((upper_edge + lower_edge + 6'd1) >> 1);
  end

  // Round the pin time of the marker's first bit to the core bit grid
  always_ff @(posedge core_clock) begin
    logic signed [6:0] margin;
    margin = 7'(signed'({2'b00, phase_step[5]})) - 7'(signed'({2'b00, bit_edge})) + 7'sd4;
    correction <= 4'(margin >>> 3);

    arrival_offset <= 9'(ARRIVAL_BASE) + 9'(correction);
    arrival_sum <= 9'(marker_step[7]) + arrival_offset;
    scan_arrival <= arrival_sum >= 9'd144 ? 8'(arrival_sum - 9'd144) : 8'(arrival_sum);
  end

  // Compare with R and with the arrival of the last scan
  logic signed [8:0] reference_difference;
  logic              write_valid;
  logic              write_odd;
  logic [7:0]        write_held;
  logic              write_take;
  logic [LANES-1:0]  measured;
  logic [LANES-1:0]  up_delayed [2];
  logic              write_end;
  logic [7:0]        record_step;
  logic              record_valid_step;
  logic [7:0]        record_found;
  logic              record_valid_found;
  logic              command_step;

  assign reference_difference = signed'(reference_raw);

  always_ff @(posedge core_clock) begin
    reference_raw <= 9'(scan_arrival) - 9'(side_reference);
    same_step <= scan_arrival == previous_step[9];
    compared_arrival <= scan_arrival;
    command_step <= WITH_COMMAND && scan_lane[SCAN_STAGES-1] == 5'(COMMAND);
    record_step <= record_found;
    record_valid_step <= record_valid_found;
  end

  // Decode the scan index of the record lookup one stage early
  // The lookup is then an AND-OR of the current record instead of a multiplexer tree behind the index,
  // and an index beyond the last entry still reads zero.
  (* keep *)
  always_ff @(posedge core_clock)
    for (int k = 0; k < ENTRIES; k++)
      record_select[k] <= scan_lane[SCAN_STAGES-2] == 5'(k);

  always_comb begin
    record_found = '0;
    record_valid_found = 1'b0;
    for (int k = 0; k < ENTRIES; k++) begin
      record_found = record_found | (record[k] & {8{record_select[k]}});
      record_valid_found = record_valid_found | (record_valid[k] && record_select[k]);
    end
  end

  // A difference modulo 144 from 12 to 71 is a raw difference in either of two ranges
  (* keep *)
  always_ff @(posedge core_clock) begin
    write_late <= side_reference_ok
               && ((reference_difference >= 9'sd12 && reference_difference <= 9'sd71)
                   || (reference_difference >= -9'sd132 && reference_difference <= -9'sd73));
    write_arrival <= compared_arrival;
    write_same <= same_step;
    write_held <= previous_step[10];
    write_take <= scan_lane[SCAN_STAGES-1] < 5'(LANES) && measured[scan_lane[SCAN_STAGES-1][3:0]];
    write_captured <= captured_step[10];
    write_odd <= scan_lane[SCAN_STAGES-1][0];
  end

  (* keep *)
  always_ff @(posedge core_clock)
    if (reset) begin
      write_valid <= 1'b0;
      write_end <= 1'b0;
      write_select <= '0;
      write_open <= '0;
    end else begin
      write_valid <= scan_lane[SCAN_STAGES-1] < 5'(ENTRIES);
      write_end <= scan_lane[SCAN_STAGES-1] == 5'(SCAN_PERIOD - 1);
      for (int k = 0; k < ENTRIES; k++) begin
        write_select[k] <= scan_lane[SCAN_STAGES-1] == 5'(k);
        write_open[k] <= scan_lane[SCAN_STAGES-1] == 5'(k) && captured_step[10] && captured_next[k];
      end
    end

  // Hold off the writes until the scans in flight have compared with the new R
  (* keep *)
  always_ff @(posedge core_clock)
    if (reset)
      reference_settle <= '0;
    else if (side_reference_set)
      reference_settle <= 2'd3;
    else if (reference_settle != '0)
      reference_settle <= reference_settle - 2'd1;

  assign write_blocked = side_reference_set || reference_settle != '0;

  // Find the latest hit lane of this side, then check the centre's choice against every lane
  // The arrivals held in the lanes are compared in the scan, one lane every other cycle so that each
  // comparison has a register before it updates the candidate. Finding takes two scans, even lanes then
  // odd lanes, and the check one more. The lanes that take part are those up in the cycle of the
  // command, which reaches this side two cycles later.
  logic              find_armed;
  logic              finding;
  logic              find_odd;
  logic              check_armed;
  logic              checking;
  logic              take;
  logic              found;
  logic [7:0]        candidate;
  logic              compare_valid;
  logic              compare_later;
  logic [7:0]        compare_value;
  logic              precede_valid;
  logic              precede_ok;
  logic              all_precede;
  logic [8:0]        later_first;
  logic [8:0]        later_last;
  logic [7:0]        later_wrap;
  logic              later_wrap_valid;
  logic [7:0]        precede_first;
  logic [8:0]        precede_wrap;
  logic              later;
  logic              precedes;

  assign take = write_valid && write_take;

  // Bound the arrivals that lie 1 to 71 bit periods after the candidate
  // A difference modulo 144 from 1 to 71 is a raw difference from 1 to 71 or from -143 to -73. The
  // bounds are registered with the candidate, so the compare is one comparison of the written arrival
  // against each bound instead of a subtraction and three comparisons.
  assign later = 9'(write_held) >= later_first && 9'(write_held) <= later_last
              || later_wrap_valid && write_held <= later_wrap;

  // Bound the arrivals that precede the centre's candidate by 0 to 71
  always_ff @(posedge core_clock) begin
    precede_first <= side_candidate >= 8'd71 ? side_candidate - 8'd71 : 8'd0;
    precede_wrap <= 9'(side_candidate) + 9'd73;
  end

  assign precedes = write_held >= precede_first && write_held <= side_candidate
                 || 9'(write_held) >= precede_wrap;

  always_ff @(posedge core_clock)
    up_delayed <= '{known[LANES-1:0], up_delayed[0]};

  // Compare in one cycle, update in the next
  always_ff @(posedge core_clock) begin
    compare_valid <= finding && take && write_odd == find_odd;
    compare_later <= !found || later;
    compare_value <= write_held;
    precede_valid <= checking && take;
    precede_ok <= precedes;
  end

  // Keep the candidate off the reset, which would reach its enable from across the side
  // After a reset, found is cleared at the start of the next find, before it or the candidate is read.
  always_ff @(posedge core_clock)
    if (compare_valid && compare_later) begin
      candidate <= compare_value;
      later_first <= 9'(compare_value) + 9'd1;
      later_last <= 9'(compare_value) + 9'd71;
      later_wrap <= compare_value - 8'd73;
      later_wrap_valid <= compare_value >= 8'd73;
      found <= 1'b1;
    end else if (find_armed && write_end && !side_measure_start)
      found <= 1'b0;

  (* keep *)
  always_ff @(posedge core_clock)
    if (reset) begin
      find_armed <= 1'b0;
      finding <= 1'b0;
      check_armed <= 1'b0;
      checking <= 1'b0;
      find_done <= 1'b0;
      check_done <= 1'b0;
    end else begin
      find_done <= finding && find_odd && write_end;
      check_done <= checking && write_end;

      // Start at the next scan
      if (side_measure_start) begin
        measured <= up_delayed[1];
        find_armed <= 1'b1;
        finding <= 1'b0;
        check_armed <= 1'b0;
        checking <= 1'b0;
      end else if (find_armed && write_end) begin
        find_armed <= 1'b0;
        finding <= 1'b1;
        find_odd <= 1'b0;
      end else if (finding && write_end) begin
        find_odd <= 1'b1;
        if (find_odd) begin
          finding <= 1'b0;
          find_found <= found;
          find_candidate <= candidate;
        end
      end

      if (side_check_start) begin
        check_armed <= 1'b1;
        checking <= 1'b0;
      end else if (check_armed && write_end) begin
        check_armed <= 1'b0;
        checking <= 1'b1;
        all_precede <= 1'b1;
      end else if (checking && write_end) begin
        checking <= 1'b0;
        check_ok <= all_precede;
      end

      if (precede_valid && !precede_ok)
        all_precede <= 1'b0;
    end

  // Pick the lane for the preset
  // The first scan that measures a recorded lane again gives its difference to the record. Lanes of one
  // scan tie, and the command lane goes before the lowest hit lane. Each lane is noted in one cycle and
  // weighed in the next, so the scan closes a cycle after its last index.
  logic       scan_closing;
  logic       pick_hit;
  logic       pick_hit_command;
  logic [8:0] pick_hit_raw;
  logic       pick_valid;
  logic       pick_command;
  logic [8:0] pick_raw;

  // Drop a write in the cycle of a clear, which still carries an arrival from before it
  (* keep *)
  always_ff @(posedge core_clock) begin
    scan_closing <= write_end;
    pick_hit <= |write_scanned && record_valid_step && !side_clear_measured;
    pick_hit_command <= command_step;
    pick_hit_raw <= 9'(record_step) - 9'(write_arrival);
  end

  (* keep *)
  always_ff @(posedge core_clock)
    if (reset) begin
      scan_end <= 1'b0;
      pick_valid <= 1'b0;
      pick_command <= 1'b0;
    end else begin
      scan_end <= scan_closing;
      if (side_clear_measured || scan_closing) begin
        pick_valid <= 1'b0;
        pick_command <= 1'b0;
        if (scan_closing) begin
          pick_found <= pick_valid && side_preset_pending && !side_clear_measured;
          pick_difference <= pick_raw;
        end
      end else if (pick_hit && (pick_hit_command || !pick_valid) && !pick_command) begin
        pick_valid <= 1'b1;
        pick_command <= pick_hit_command;
        pick_raw <= pick_hit_raw;
      end
    end

  // Read the buffers at the crossing boundary and mask what is not accepted
  logic             read_valid;
  logic [LANES-1:0] accepted_core;
  logic [LANES-1:0] error_seen;

  (* keep *)
  always_ff @(posedge core_clock)
    accepted_core <= accepted;

  (* keep *)
  always_ff @(posedge core_clock)
    if (reset)
      read_valid <= 1'b0;
    else
      read_valid <= read_strobe;

  // Give every lane its own copy of the read flag, because one flag fanning out over the buffers of
  // the whole side set the longest route of the lane block
  logic [LANES-1:0] read_lane;

  for (genvar k = 0; k < LANES; k++) begin : read_copy
    (* keep *)
    always_ff @(posedge core_clock)
      if (reset)
        read_lane[k] <= 1'b0;
      else
        read_lane[k] <= read_strobe;

    always_ff @(posedge core_clock)
      if (reset)
        lane_mask[k] <= 1'b1;
      else if (read_lane[k]) begin
        hits[10*k +: 10] <= entry[k][11] && accepted_core[k] ? entry[k][9:0] : 10'd0;
        lane_mask[k] <= !(entry[k][11] && accepted_core[k]);
      end
  end

  // Count frame errors one cycle after the read
  always_ff @(posedge core_clock)
    if (reset) begin
      error_seen <= '0;
      lane_errors <= '0;
    end else
      for (int k = 0; k < LANES; k++) begin
        error_seen[k] <= read_valid && entry[k][11] && entry[k][10];
        if (error_seen[k] && lane_errors[k] != 16'hFFFF)
          lane_errors[k] <= lane_errors[k] + 16'd1;
      end

  assign lane_up = known[LANES-1:0];
  assign lane_late = late;
  assign lane_arrival = arrival_held[LANES-1:0];

endmodule
