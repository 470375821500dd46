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

  DELAYF #(
    .DEL_MODE  ("USER_DEFINED"),
    .DEL_VALUE (0)
  ) delay_cell (
    .A         (pin),
    .LOADN     (load_n),
    .MOVE      (move),
    .DIRECTION (direction),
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

  // training state
  typedef enum logic [2:0] {
    LOAD,
    SETTLING,
    CHECK,
    DECIDE,
    STEP,
    MARK,
    UP
  } state_t;

  state_t     state;
  logic       deciding;
  logic [3:0] decide_step;
  logic       decide_end;
  logic       decide_last;
  logic       aligning;
  logic [3:0] position;
  logic [6:0] taps;
  logic [6:0] target;
  logic [1:0] settle_count;
  logic [4:0] window_count;
  logic [3:0] slot;
  logic [3:0] slot_following;
  logic [3:0] run_start;
  logic [4:0] run_length;
  logic [3:0] best_start;
  logic [4:0] best_length;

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

  // Register the state address one cycle ahead, so that no select sits between a register and the read
  // In CHECK the next address is the next beat. DECIDE starts after the last beat of a crossing, where the
  // next beat is 0 as well, and then steps through the offsets one per cycle.
  logic [1:0] check_address;

  always_ff @(posedge word_clock)
    check_address <= deciding ? 2'((decide_step + 4'd1) >> 2) : beat == 2'd2 ? 2'd0 : beat + 2'd1;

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

    // A first marker in the second half means that the first 12 frames had none
    always_comb begin
      state_now = offset_state[check_address];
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

    always_ff @(posedge word_clock)
      if (state == CHECK)
        offset_state[beat] <= {seen_next, failed_next, slot_next == slot_following, slot_next};
  end

  // Note whether any offset passes in the last crossing of the window, one cycle behind the checks
  always_ff @(posedge word_clock) begin
    passing_valid <= state == CHECK && last;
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
  logic       evaluate;
  logic [3:0] quiet;
  logic       recent;
  logic       frame_marker;
  logic       frame_parity;
  logic       frame_bad;
  logic       second_error;

  assign bit_offset = offset[1:0];
  assign evaluate = beat == offset[3:2];
  assign frame_bad = !frame_parity || frame_marker != (index == 4'd0);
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

  // Count the DECIDE steps and the passing offsets
  // Both are read only in DECIDE, which is always entered from CHECK, so they are cleared in CHECK
  // and need no decode of the other states.
  logic step_counted;

  assign step_counted = decide_step != 4'd0 && decide_step <= 4'(OFFSETS) && step_pass;

  always_ff @(posedge word_clock)
    if (state == CHECK) begin
      decide_step <= '0;
      pass_count <= '0;
    end else begin
      decide_step <= decide_step + 4'd1;
      if (state == DECIDE && aligning && step_counted && pass_count != 2'd3)
        pass_count <= pass_count + 2'd1;
    end

  // Flag the last DECIDE step of the sweep (4) and of the alignment (OFFSETS + 2) one cycle ahead
  always_ff @(posedge word_clock) begin
    decide_end <= state == DECIDE && !aligning && decide_step == 4'd3 && !restart;
    decide_last <= state == DECIDE && aligning && decide_step == 4'(OFFSETS + 1) && !restart;
  end

  // Count the settling crossings, from zero at every entry to SETTLING
  always_ff @(posedge word_clock)
    if (state != SETTLING)
      settle_count <= '0;
    else if (crossing_end)
      settle_count <= settle_count + 2'd1;

  // training sequence
  always_ff @(posedge word_clock)
    if (restart) begin
      state <= LOAD;
      deciding <= 1'b0;
      aligning <= 1'b0;
      move <= 1'b0;
      direction <= 1'b0;
      if (restart_clear)
        offset <= '0;
    end else
      case (state)
        LOAD: begin
          taps <= '0;
          position <= '0;
          run_length <= '0;
          run_start <= '0;
          best_length <= '0;
          best_start <= '0;
          aligning <= 1'b0;
          state <= SETTLING;
        end

        SETTLING:
          if (crossing_end) begin
            if (settle_count == 2'(SETTLE - 1)) begin
              window_count <= '0;
              first <= 1'b1;
              second_half <= 1'b0;
              last <= 1'b0;
              state <= CHECK;
            end
          end

        CHECK:
          if (crossing_end) begin
            window_count <= window_count + 5'd1;
            first <= 1'b0;
            second_half <= window_count >= 5'd11;
            last <= window_count == 5'(WINDOW - 2);
            if (last) begin
              deciding <= 1'b1;
              state <= DECIDE;
            end
          end

        DECIDE:
          if (aligning) begin
            step_pass <= step_passing[decide_step[1:0]];
            if (step_counted) begin
              if (pass_count == 2'd0)
                first_pass <= decide_step - 4'd1;
              else
                second_pass <= decide_step - 4'd1;
            end
            if (decide_last) begin
              deciding <= 1'b0;
              if (choice_found) begin
                offset <= choice;
                window_count <= '0;
                state <= MARK;
              end else
                state <= LOAD;
            end
          end else if (decide_step == 4'd2) begin
            run_start <= run_start_held;
            run_length <= run_length_held;
            best_start <= best_start_held;
            best_length <= best_length_held;
          end else if (decide_end) begin
            deciding <= 1'b0;
            if (!sweep_last) begin
              position <= position + 4'd1;
              direction <= 1'b0;
              target <= next_target;
              step_wait <= 1'b1;
              state <= STEP;
            end else if (eye_empty)
              state <= LOAD;
            else begin
              // Walk back down to the centre of the longest run
              aligning <= 1'b1;
              direction <= 1'b1;
              target <= centre_target;
              step_wait <= 1'b1;
              state <= STEP;
            end
          end

        STEP:
          if (step_wait)
            step_wait <= 1'b0;
          else if (move) begin
            move <= 1'b0;
            taps <= direction ? taps - 7'd1 : taps + 7'd1;
            step_wait <= 1'b1;
          end else if (at_target)
            state <= SETTLING;
          else
            move <= 1'b1;

        // Number the crossings from the first marker at the chosen offset
        MARK:
          if (evaluate) begin
            window_count <= window_count + 5'd1;
            recent <= 1'b0;
            quiet <= '0;
            if (frame_marker && frame_parity)
              state <= UP;
            else if (window_count == 5'(OFFSETS))
              state <= LOAD;
          end

        UP:
          if (evaluate) begin
            if (frame_bad) begin
              recent <= 1'b1;
              quiet <= '0;
            end else if (recent) begin
              quiet <= quiet + 4'd1;
              if (quiet == 4'(ERROR_WINDOW - 2))
                recent <= 1'b0;
            end
            // Retrain at once after the second error within the window
            if (second_error)
              state <= LOAD;
          end

        default: begin
          deciding <= 1'b0;
          state <= LOAD;
        end
      endcase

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
  assign index_now = state == MARK && frame_marker ? 4'd0 : index;

  always_ff @(posedge word_clock)
    if (reset)
      index <= '0;
    else if (evaluate)
      index <= index_now == 4'(OFFSETS - 1) ? 4'd0 : index_now + 4'd1;

  assign load_n = state != LOAD;
  assign aligned = state == UP;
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
      word_up <= state == UP;
      word_error <= state == UP && frame_bad;
      word_hits <= state == UP && !frame_bad ? history[4'(bit_offset) +: 10] : 10'd0;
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
      marker_good <= evaluate && state == UP && !frame_bad && index == 4'd0;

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
