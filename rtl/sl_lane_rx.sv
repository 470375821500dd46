// Lane receiver

module sl_lane_rx #(
  // take the earlier of two adjacent passing offsets
  parameter bit EARLIER_OF_TWO = 1'b1,
  // pass an offset only where every frame is a command codeword
  parameter bit COMMAND_CODE   = 1'b0
) (
  input  logic       pin,
  input  logic       edge_clock,
  input  logic       word_clock,
  input  logic       reset,
  input  logic       retrain,

  // alignment count in this word domain, in core cycles (0 to 35)
  input  logic [5:0] count,

  // one word per crossing, for the deskew buffer
  output logic       word_valid,
  output logic [3:0] word_index,
  output logic [9:0] word_hits,
  output logic       word_error,
  output logic       word_up,

  // start {count, bit} of the last good marker frame in the history, and the passing run of the sweep
  output logic       aligned,
  output logic [7:0] arrival,
  output logic       arrival_toggle,
  output logic [3:0] eye_start,
  output logic [4:0] eye_length,
  output logic [6:0] delay_taps
);

  localparam int OFFSETS      = 12;
  localparam int WINDOW       = 24;
  localparam int POSITIONS    = 16;
  localparam int SETTLE       = 3;
  localparam int ERROR_WINDOW = 16;
  localparam int HISTORY      = 15;

  // I/O cell
  logic       delayed;
  logic       load_n;
  logic       move;
  logic       direction;
  logic [3:0] sample;
  // The tap is tracked here, so the limit flag is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  logic       delay_limit;
  /* verilator lint_on UNUSEDSIGNAL */

  // Pass the delay controls through a LUT each, because a flip-flop wired straight to the I/O cell can
  // fall below the hold bound of the global clock skew, as at the EBR pins
  logic [2:0] delay_control;

  sl_hold_buffer #(.WIDTH(3)) delay_control_buffer (.in({load_n, move, direction}), .out(delay_control));

  DELAYF #(
    .DEL_MODE  ("USER_DEFINED"),
    .DEL_VALUE (0)
  ) delay_cell (
    .A         (pin),
    .LOADN     (delay_control[2]),
    .MOVE      (delay_control[1]),
    .DIRECTION (delay_control[0]),
    .Z         (delayed),
    .CFLAG     (delay_limit)
  );

  IDDRX2F gearing_cell (
    .D       (delayed),
    .SCLK    (word_clock),
    .ECLK    (edge_clock),
    .RST     (reset),
    .ALIGNWD (1'b0),
    .Q3      (sample[3]),
    .Q2      (sample[2]),
    .Q1      (sample[1]),
    .Q0      (sample[0])
  );

  // Bit history, oldest bit at index 0
  logic [HISTORY-1:0] history;
  logic [HISTORY-1:0] history_next;
  logic [3:0]         parity_next;
  logic [3:0]         parity_good;

  assign history_next = {sample[3], sample[2], sample[1], sample[0], history[HISTORY-1:4]};

  // Register the parity of the four frames with the history, to keep the XOR tree off the checks
  always_comb
    for (int r = 0; r < 4; r++)
      parity_next[r] = ^history_next[r +: 12];

  always_ff @(posedge word_clock) begin
    history <= history_next;
    parity_good <= parity_next;
  end

  // Check the four frames that end in the newest word.
  // Offset 4 q + r is the frame that starts at history bit r in beat q of the crossing, so the
  // twelve offsets are seen once per crossing, in bit-stream order.
  logic [1:0] beat;
  logic       crossing_end;
  logic [3:0] marker;

  // Keep a beat and slot count in every receiver
  // Without keep, opt_merge folds the equal counts of all receivers into one, whose fanout then spans the
  // side of the die and sets the longest paths of the offset checks. The last beat is registered with
  // the beat, so that the training steps start from a flip-flop.
  (* keep *)
  always_ff @(posedge word_clock)
    if (reset) begin
      beat <= 2'd0;
      crossing_end <= 1'b0;
    end else begin
      beat <= beat == 2'd2 ? 2'd0 : beat + 2'd1;
      crossing_end <= beat == 2'd1;
    end

  always_comb
    for (int r = 0; r < 4; r++)
      marker[r] = history[r + 10];

  // Training state, one flag per step
  // Every enable and clear of the training registers then decodes a single flip-flop of the state.
  // SETTLING is bit 0, so the state reads as 1 while the receiver settles.
  localparam int SETTLING = 0;
  localparam int LOAD     = 1;
  localparam int CHECK    = 2;
  localparam int DECIDE   = 3;
  localparam int STEP     = 4;
  localparam int MARK     = 5;
  localparam int UP       = 6;

  logic [6:0] state;
  logic       deciding;
  logic [3:0] decide_step;
  logic       decide_end;
  logic       decide_last;
  logic       aligning;
  logic [3:0] position;
  logic [6:0] taps;
  logic [6:0] target;
  logic [1:0] settle_count;
  logic       settle_full;
  logic [4:0] window_count;
  logic [3:0] slot;
  logic [3:0] slot_following;
  logic [3:0] run_start;
  logic [4:0] run_length;
  logic [3:0] best_start;
  logic [4:0] best_length;

  assign deciding = state[DECIDE];

  // Track parity and the marker sequence of every offset over the window.
  // The state of offset 4 q + r sits at address q of a small LUT RAM per bit position r, so four
  // checkers serve the twelve offsets. Each entry also keeps whether its marker slot comes up at the
  // next visit, one crossing later, so the check needs no slot comparison. The window flags are set with
  // the window count, so that no compare of the count sits in front of the checks.
  logic       first;
  logic       second_half;
  logic       last;
  logic [3:0] checked_passing;
  logic [3:0] step_passing;
  logic [3:0] passing_offsets;
  logic       passing_valid;
  logic       passing_first;
  logic       any_passing;

  // Check the command codewords of the four frames, on the command lane only
  // Every codeword has an even number of ones in h0 to h3, so parity alone passes the window 4 bits
  // late, and accepts 12 crossings apart then fake its marker sequence.
  logic [3:0] code_good;

  if (COMMAND_CODE) begin : code_check
    logic [3:0] code_next;

    always_comb
      for (int r = 0; r < 4; r++)
        case (history_next[r +: 10])
          10'h000, 10'h01F, 10'h3E0, 10'h3FF, 10'h2AA: code_next[r] = 1'b1;
          default:                                     code_next[r] = 1'b0;
        endcase

    always_ff @(posedge word_clock)
      code_good <= code_next;
  end else begin : no_code_check
    assign code_good = '1;
  end

  // Set the state address two cycles ahead of its use
  // The read of the state is registered, so an entry is read one cycle ahead of its check, two cycles
  // after the write of its last visit. In CHECK the address is the beat two cycles on. DECIDE starts
  // after the last beat of a crossing, reads address 0 in its first two steps and then steps through
  // the offsets one per cycle.
  logic [1:0] read_address;

  always_ff @(posedge word_clock)
    if (deciding)
      read_address <= 2'((decide_step + 4'd2) >> 2);
    else if (state[CHECK] && last && crossing_end)
      read_address <= 2'd0;
    else
      read_address <= beat == 2'd0 ? 2'd2 : beat - 2'd1;

  for (genvar r = 0; r < 4; r++) begin : offset_check
    (* ram_style = "distributed" *)
    logic [6:0] offset_state [4];
    logic [6:0] state_now;
    logic       seen;
    logic       failed;
    logic       on_slot;
    logic [3:0] marker_slot;
    logic [3:0] slot_next;
    logic       seen_next;
    logic       failed_next;

    always_ff @(posedge word_clock) begin
      state_now <= offset_state[read_address];
      if (state[CHECK])
        offset_state[beat] <= {seen_next, failed_next, slot_next == slot_following, slot_next};
    end

    // A first marker in the second half means that the first 12 frames had none
    always_comb begin
      {seen, failed, on_slot, marker_slot} = state_now;
      if (first) begin
        seen = 1'b0;
        failed = 1'b0;
      end
      seen_next = seen || marker[r];
      failed_next = failed || !parity_good[r] || !code_good[r]
                 || (marker[r] && (seen ? !on_slot : second_half)) || (!marker[r] && seen && on_slot);
      slot_next = marker[r] && !seen ? slot : marker_slot;
      checked_passing[r] = seen_next && !failed_next;
      step_passing[r] = state_now[6] && !state_now[5];
    end
  end

  // Note whether any offset passes in the last crossing of the window, one cycle behind the checks
  always_ff @(posedge word_clock) begin
    passing_valid <= state[CHECK] && last;
    passing_first <= beat == 2'd0;
    passing_offsets <= checked_passing;
    if (passing_valid)
      any_passing <= (any_passing && !passing_first) || |passing_offsets;
  end

  // Extend the run of passing delay positions
  logic       position_passes;
  logic [3:0] run_start_next;
  logic [4:0] run_length_next;
  logic [3:0] best_start_next;
  logic [4:0] best_length_next;
  logic [4:0] centre;

  logic [4:0] run_extended;
  logic       run_longer;

  // Precompute the extended run
  // The run and the best run change only in DECIDE, many cycles before they are read again.
  always_ff @(posedge word_clock) begin
    run_extended <= run_length + 5'd1;
    run_longer <= run_length + 5'd1 > best_length;
  end

  always_comb begin
    position_passes = any_passing;
    run_start_next = run_length == 5'd0 ? position : run_start;
    run_length_next = position_passes ? run_extended : 5'd0;
    best_start_next = best_start;
    best_length_next = best_length;
    if (position_passes && run_longer) begin
      best_start_next = run_start_next;
      best_length_next = run_length_next;
    end
    centre = 5'(2 * int'(best_start) + int'(best_length) - 1);
  end

  // Register the next delay targets and the sweep decision
  // The best run changes in DECIDE step 2 and the targets are taken in step 4, so they are current there.
  logic [6:0] next_target;
  logic [6:0] centre_target;
  logic       sweep_last;
  logic       eye_empty;

  always_ff @(posedge word_clock) begin
    next_target <= {position + 4'd1, 3'b000};
    centre_target <= {centre, 2'b00};
    sweep_last <= position == 4'(POSITIONS - 1);
    eye_empty <= best_length == 5'd0;
  end

  // Register the run update, which is taken one DECIDE step later
  logic [3:0] run_start_held;
  logic [4:0] run_length_held;
  logic [3:0] best_start_held;
  logic [4:0] best_length_held;

  always_ff @(posedge word_clock) begin
    run_start_held <= run_start_next;
    run_length_held <= run_length_next;
    best_start_held <= best_start_next;
    best_length_held <= best_length_next;
  end

  // Pick the offset one at a time after the alignment window
  logic [1:0] pass_count;
  logic       step_pass;
  logic [3:0] first_pass;
  logic [3:0] second_pass;
  logic       offset_found;
  logic [3:0] offset_choice;
  logic       choice_found;
  logic [3:0] choice;

  always_comb begin
    offset_found = 1'b0;
    offset_choice = first_pass;
    if (!EARLIER_OF_TWO)
      offset_found = pass_count != 2'd0;
    else if (pass_count == 2'd1)
      offset_found = 1'b1;
    else if (pass_count == 2'd2 && second_pass == first_pass + 4'd1)
      offset_found = 1'b1;
    else if (pass_count == 2'd2 && first_pass == 4'd0 && second_pass == 4'(OFFSETS - 1)) begin
      offset_found = 1'b1;
      offset_choice = second_pass;
    end
  end

  // Register the choice, which is final from step OFFSETS + 1 and taken at step OFFSETS + 2
  always_ff @(posedge word_clock) begin
    choice_found <= offset_found;
    choice <= offset_choice;
  end

  // in-use frame
  logic [3:0] offset;
  logic [1:0] bit_offset;
  logic [1:0] bit_offset_next;
  logic [3:0] index;
  logic [3:0] index_now;
  logic       index_first;
  logic       evaluate;
  logic [3:0] quiet;
  logic       recent;
  logic       frame_marker;
  logic       frame_parity;
  logic       frame_bad;
  logic       second_error;

  assign bit_offset = offset[1:0];
  assign frame_bad = !frame_parity || frame_marker != index_first;
  assign second_error = frame_bad && recent;

  // Select the marker and parity of the chosen frame one cycle ahead, with the offset of the next cycle.
  // A reset or retrain in that cycle is left out, because the frame is not looked at again before MARK.
  assign bit_offset_next = decide_last && choice_found ? choice[1:0] : bit_offset;

  always_ff @(posedge word_clock) begin
    frame_marker <= history_next[4'd10 + {2'b00, bit_offset_next}];
    frame_parity <= parity_next[bit_offset_next];
  end

  // Register the restart in every receiver
  // The training state leaves a reset one cycle after the reset input, because the reset and retrain
  // nets then drive one flip-flop per receiver instead of the logic of every training register. The
  // keep on the block stops opt_merge from folding the copies of all receivers into one register.
  logic restart;
  logic restart_clear;

  (* keep *)
  always_ff @(posedge word_clock) begin
    restart <= reset || retrain;
    restart_clear <= reset;
  end

  // Compare the tap count with the target one cycle ahead of its use
  // STEP waits one cycle after entry and after each move, so the flag is current when it is read.
  logic at_target;
  logic step_wait;

  always_ff @(posedge word_clock)
    at_target <= taps == target;

  // Training events, each from one state flag and registered conditions
  logic loading;
  logic check_start;
  logic check_crossing;
  logic check_done;
  logic sweep_next;
  logic sweep_centre;
  logic sweep_failed;
  logic align_found;
  logic align_failed;
  logic stepping;
  logic tap_move;
  logic step_done;
  logic marking;
  logic mark_timeout;
  logic mark_found;
  logic mark_failed;
  logic watching;
  logic up_failed;

  always_comb begin
    loading = state[LOAD] && !restart;
    check_start = state[SETTLING] && crossing_end && settle_full && !restart;
    check_crossing = state[CHECK] && crossing_end && !restart;
    check_done = check_crossing && last;
    sweep_next = decide_end && !sweep_last && !restart;
    sweep_centre = decide_end && sweep_last && !eye_empty && !restart;
    sweep_failed = decide_end && sweep_last && eye_empty && !restart;
    align_found = decide_last && choice_found && !restart;
    align_failed = decide_last && !choice_found && !restart;
    stepping = state[STEP] && !step_wait && !restart;
    tap_move = stepping && move;
    step_done = stepping && !move && at_target;
    marking = state[MARK] && evaluate && !restart;
    mark_found = marking && frame_marker && frame_parity;
    mark_failed = marking && !(frame_marker && frame_parity) && mark_timeout;
    watching = state[UP] && evaluate && !restart;
    up_failed = watching && second_error;
  end

  // Step the training state
  // Write the flags as logic rather than as clears and loads, so that restart is their only LSR net.
  // The two flip-flops of a slice share one LSR, and single-register clears scattered the training
  // flip-flops over the die. Copies of the UP and LOAD flags drive the side and the DELAYF, so the
  // state flags stay beside the training logic.
  logic fail;

  assign fail = sweep_failed || align_failed || mark_failed || up_failed;

  (* keep *)
  always_ff @(posedge word_clock)
    if (restart) begin
      state <= 7'(1 << LOAD);
      aligned <= 1'b0;
      load_n <= 1'b0;
    end else begin
      state[LOAD] <= fail;
      state[SETTLING] <= loading || step_done || (state[SETTLING] && !check_start);
      state[CHECK] <= check_start || (state[CHECK] && !check_done);
      state[DECIDE] <= check_done || (state[DECIDE] && !decide_end && !decide_last);
      state[STEP] <= sweep_next || sweep_centre || (state[STEP] && !step_done);
      state[MARK] <= align_found || (state[MARK] && !mark_found && !mark_failed);
      state[UP] <= mark_found || (state[UP] && !up_failed);
      aligned <= mark_found || (state[UP] && !up_failed);
      load_n <= !fail;
    end

  // Walk up to the next position or back down to the centre of the longest run, one MOVE pulse at a time
  always_ff @(posedge word_clock)
    if (restart) begin
      aligning <= 1'b0;
      direction <= 1'b0;
      move <= 1'b0;
      step_wait <= 1'b0;
    end else begin
      aligning <= !loading && (aligning || sweep_centre);
      direction <= !sweep_next && (direction || sweep_centre);
      move <= (stepping && !move && !at_target) || (!stepping && move);
      step_wait <= sweep_next || sweep_centre || tap_move || (step_wait && !state[STEP]);
    end

  always_ff @(posedge word_clock)
    if (sweep_next)
      target <= next_target;
    else if (sweep_centre)
      target <= centre_target;

  // Count the DECIDE steps and the passing offsets
  // Both are read only in DECIDE, which is always entered from CHECK, so they are cleared in CHECK
  // and need no decode of the other states. Steps 1 to OFFSETS count, flagged one cycle ahead.
  logic counting;

  always_ff @(posedge word_clock)
    if (state[CHECK]) begin
      decide_step <= '0;
      pass_count <= '0;
    end else begin
      decide_step <= decide_step + 4'd1;
      if (counting && step_pass && pass_count != 2'd3)
        pass_count <= pass_count + 2'd1;
    end

  always_ff @(posedge word_clock)
    step_pass <= step_passing[decide_step[1:0]];

  always_ff @(posedge word_clock) begin
    if (counting && step_pass && pass_count == 2'd0)
      first_pass <= decide_step - 4'd1;
    if (counting && step_pass && pass_count != 2'd0)
      second_pass <= decide_step - 4'd1;
  end

  // Flag the run update (2), the last step of the sweep (4) and of the alignment (OFFSETS + 2) one cycle ahead
  logic run_update;

  always_ff @(posedge word_clock) begin
    counting <= deciding && aligning && decide_step < 4'(OFFSETS) && !restart;
    run_update <= deciding && !aligning && decide_step == 4'd1 && !restart;
    decide_end <= deciding && !aligning && decide_step == 4'd3 && !restart;
    decide_last <= deciding && aligning && decide_step == 4'(OFFSETS + 1) && !restart;
  end

  // Count the settling crossings, from zero at every entry to SETTLING
  // The full count is flagged one cycle late, which is exact at every crossing end.
  always_ff @(posedge word_clock) begin
    if (!state[SETTLING])
      settle_count <= '0;
    else if (crossing_end)
      settle_count <= settle_count + 2'd1;
    settle_full <= state[SETTLING] && settle_count == 2'(SETTLE - 1);
  end

  // Sweep the delay
  always_ff @(posedge word_clock)
    if (loading)
      taps <= '0;
    else if (tap_move)
      taps <= direction ? taps - 7'd1 : taps + 7'd1;

  always_ff @(posedge word_clock)
    if (loading)
      position <= '0;
    else if (sweep_next)
      position <= position + 4'd1;

  always_ff @(posedge word_clock)
    if (loading) begin
      run_length <= '0;
      run_start <= '0;
      best_length <= '0;
      best_start <= '0;
    end else if (run_update && !restart) begin
      run_start <= run_start_held;
      run_length <= run_length_held;
      best_start <= best_start_held;
      best_length <= best_length_held;
    end

  // Count the crossings of the window and of the wait for the first marker
  // The end of the wait is flagged one cycle late. The count is then current at every evaluation in
  // MARK except the first one after DECIDE, where the flag still holds the compare of 24, also false.
  always_ff @(posedge word_clock) begin
    if (check_start || align_found)
      window_count <= '0;
    else if (check_crossing || marking)
      window_count <= window_count + 5'd1;
    mark_timeout <= window_count == 5'(OFFSETS);
  end

  always_ff @(posedge word_clock)
    if (check_start) begin
      first <= 1'b1;
      second_half <= 1'b0;
      last <= 1'b0;
    end else if (check_crossing) begin
      first <= 1'b0;
      second_half <= window_count >= 5'd11;
      last <= window_count == 5'(WINDOW - 2);
    end

  always_ff @(posedge word_clock)
    if (restart_clear)
      offset <= '0;
    else if (align_found)
      offset <= choice;

  // Flag the beat of the chosen frame one cycle ahead, from the next beat and the next offset
  logic [1:0] beat_following;
  logic [1:0] word_beat_following;

  assign beat_following = reset || beat == 2'd2 ? 2'd0 : beat + 2'd1;
  assign word_beat_following = restart_clear ? 2'd0 : align_found ? choice[3:2] : offset[3:2];

  always_ff @(posedge word_clock)
    evaluate <= beat_following == word_beat_following;

  // Mask after the second frame error within the error window
  always_ff @(posedge word_clock)
    if (marking) begin
      recent <= 1'b0;
      quiet <= '0;
    end else if (watching) begin
      if (frame_bad) begin
        recent <= 1'b1;
        quiet <= '0;
      end else if (recent) begin
        quiet <= quiet + 4'd1;
        if (quiet == 4'(ERROR_WINDOW - 2))
          recent <= 1'b0;
      end
    end

  // Count crossings modulo 12 for the marker slots
  (* keep *)
  always_ff @(posedge word_clock)
    if (reset) begin
      slot <= '0;
      slot_following <= 4'd1;
    end else if (crossing_end) begin
      slot <= slot_following;
      slot_following <= slot_following == 4'(OFFSETS - 1) ? 4'd0 : slot_following + 4'd1;
    end

  // Keep the buffer index running while the lane trains, so that training words never overwrite
  // entries that the core has not read yet
  // The index moves only when a frame is evaluated, so its first value is flagged one cycle late. Two
  // evaluations come in consecutive cycles only where the offset changes at the start of MARK, and MARK
  // does not read the flag.
  assign index_now = state[MARK] && frame_marker ? 4'd0 : index;

  always_ff @(posedge word_clock)
    if (reset)
      index <= '0;
    else if (evaluate)
      index <= index_now == 4'(OFFSETS - 1) ? 4'd0 : index_now + 4'd1;

  always_ff @(posedge word_clock)
    index_first <= index == 4'd0;

  assign delay_taps = taps;
  assign eye_start = best_start;
  assign eye_length = best_length;

  // Write out one word per crossing, zero when the frame fails
  always_ff @(posedge word_clock)
    if (reset)
      word_valid <= 1'b0;
    else
      word_valid <= evaluate;

  always_ff @(posedge word_clock)
    if (evaluate) begin
      word_up <= state[UP];
      word_error <= state[UP] && frame_bad;
      word_hits <= state[UP] && !frame_bad ? history[4'(bit_offset) +: 10] : 10'd0;
      word_index <= index_now;
    end

  // Note where each good marker frame starts
  // Take the count with the frame and store it one cycle later from a registered enable, which keeps
  // the frame checks off the arrival registers. The arrival is read only after its toggle has
  // changed, so the toggle and the enable alone are reset. The keep holds a copy of the count in
  // every receiver, because opt_merge would fold them into one register with the fanout of the side.
  logic       marker_good;
  logic [7:0] marker_start;

  always_ff @(posedge word_clock)
    if (reset)
      marker_good <= 1'b0;
    else
      marker_good <= evaluate && state[UP] && !frame_bad && index_first;

  (* keep *)
  always_ff @(posedge word_clock)
    marker_start <= {count, bit_offset};

  always_ff @(posedge word_clock)
    if (marker_good)
      arrival <= marker_start;

  always_ff @(posedge word_clock)
    if (reset)
      arrival_toggle <= 1'b0;
    else if (marker_good)
      arrival_toggle <= !arrival_toggle;

endmodule
