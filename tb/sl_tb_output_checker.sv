// Output lane receiver and checker

module sl_tb_output_checker
  import sl_tb_pkg::*;
(
  input  logic [2:0] lanes,
  input  bit         armed,
  input  longint     reference_ps,
  input  int         first_crossing,
  input  int         last_crossing,
  output bit         finished,
  output int         mismatches,
  output int         alternatives,
  output int         excused,
  output int         off_grid_edges
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam longint DEPTH = 4096;
  localparam int SEARCH_BITS = 24;
  localparam int REPORT_LIMIT = 6;
  localparam longint WAIT_BITS = longint'(FRAME_BITS) + longint'(SEARCH_BITS) + 1;

  logic [79:0] expected [MAX_CROSSINGS];
  logic [2:0]  samples  [4096];
  longint      sample_index [4096];
  longint      grid_ps = -1;

  localparam int MAX_RUNS = 20;
  int run_count;
  int run_first [MAX_RUNS];
  int run_last  [MAX_RUNS];
  int run_size  [MAX_RUNS];

  int excuse_limit;
  int bit_shift;
  bit shift_chosen;
  longint return_shift_ps;
  int return_shift_crossing;
  localparam int MAX_MOVES = 8;
  int move_count;
  int move_crossing [MAX_MOVES];
  int move_bits [MAX_MOVES];
  int search_bits = SEARCH_BITS;
  int progress_every;
  bit expect_alternative;
  // the field image sets P[28] in a frame whose segment lanes are masked
  bit excuse_segment_mask;
  int reports;

  // bank switch and disturbance state
  bit switched;
  int switch_crossing;
  int first_alternative = -1;
  int last_alternative = -1;
  int first_excused = -1;
  int last_excused = -1;
  longint earliest_ps;
  longint latest_ps;
  int checked;
  int exact;
  int ignored;

  // core reset state
  typedef enum int {BEFORE_RESET, HELD_LOW, AFTER_RESET, AFTER_PRESET, LANES_RETURN} reset_phase_t;
  int           reset_first = -1;
  int           reset_last = -1;
  logic [35:0]  masked_frame [2];
  reset_phase_t reset_phase = BEFORE_RESET;
  int           held_first = -1;
  int           read_first = -1;
  int           preset_crossing = -1;
  int           return_crossing = -1;
  int           cut_frames;
  int           returning;
  int           numbering_phase = -1;
  int           count_phase = -1;
  int           marker_first = -1;

  function automatic longint positive_mod(longint value, longint divisor);
    longint r = value % divisor;
    return r < 0 ? r + divisor : r;
  endfunction

  // crossing whose frame is at the pins at a given time
  function automatic bit ignored_at(longint at);
    longint n = (at - reference_ps - LATENCY_BITS * BIT_PS) / CROSSING_PS;
    return n >= 0 && n < longint'(MAX_CROSSINGS) && expected[int'(n)][73:72] == CHECK_IGNORED;
  endfunction

  // learn the bit grid from the edges
  always @(posedge lanes[0] or negedge lanes[0] or posedge lanes[1] or negedge lanes[1] or
           posedge lanes[2] or negedge lanes[2]) begin
    if (grid_ps < 0)
      grid_ps = $time;
    else if (positive_mod($time - grid_ps, BIT_PS) != 0) begin
      if (armed && !ignored_at($time)) begin
        off_grid_edges++;
        if (off_grid_edges <= REPORT_LIMIT)
          $display("[%0t] checker: output edge off the bit grid by %0d ps", $time,
                   positive_mod($time - grid_ps, BIT_PS));
      end
      grid_ps = $time;
    end
  end

  // sample every bit in its middle
  initial begin
    longint next;
    longint index;
    wait (grid_ps >= 0);
    next = grid_ps + BIT_PS / 2;
    forever begin
      if (next > $time)
        #(next - $time);
      index = (next - BIT_PS / 2 - positive_mod(grid_ps, BIT_PS)) / BIT_PS;
      samples[int'(positive_mod(index, DEPTH))] = lanes;
      sample_index[int'(positive_mod(index, DEPTH))] = index;
      next += BIT_PS;
      next -= positive_mod(next - BIT_PS / 2 - grid_ps, BIT_PS);
      if (next <= $time)
        next += BIT_PS;
    end
  end

  function automatic bit frame_at(longint index, output logic [35:0] frames);
    frames = '0;
    for (int b = 0; b < FRAME_BITS; b++) begin
      int slot = int'(positive_mod(index + longint'(b), DEPTH));
      if (sample_index[slot] != index + longint'(b))
        return 1'b0;
      for (int j = 0; j < 3; j++)
        frames[12 * j + b] = samples[slot][j];
    end
    return 1'b1;
  endfunction

  function automatic logic [29:0] payload_of(logic [35:0] frames);
    logic [29:0] payload;
    for (int j = 0; j < 3; j++)
      payload[10 * j +: 10] = frames[12 * j +: 10];
    return payload;
  endfunction

  function automatic string describe(logic [35:0] frames);
    logic [29:0] p = payload_of(frames);
    return $sformatf("c1 thr %0d region 0x%02h q %0d, c2 thr %0d region 0x%02h q %0d, lost %0d masked %0d spare %0d, markers %b, parity %b%b%b",
                     p[3:0], p[11:4], p[12], p[16:13], p[24:17], p[25], p[26], p[27], p[29:28],
                     {frames[34], frames[22], frames[10]},
                     ^frames[35:24], ^frames[23:12], ^frames[11:0]);
  endfunction

  // a frame that may be excused must still be well formed
  function automatic bit well_formed(logic [35:0] frames, logic [35:0] clean);
    bit good = 1'b1;
    for (int j = 0; j < 3; j++) begin
      good &= ^frames[12 * j +: 12];
      good &= frames[12 * j + 10] == clean[12 * j + 10];
    end
    good &= frames[33] == 1'b0 && (excuse_segment_mask || frames[32] == 1'b0);
    return good;
  endfunction

  task automatic report_mismatch(int crossing, longint index, string why, logic [35:0] want,
                                 logic [35:0] got, logic [35:0] other);
    logic [35:0] probe;
    mismatches++;

    // keep a list of the runs of mismatching crossings, and print the first few of each run
    if (run_count == 0 || crossing - run_last[run_count - 1] > 50) begin
      if (run_count < MAX_RUNS) begin
        run_first[run_count] = crossing;
        run_count++;
      end
      reports = 0;
    end
    run_last[run_count - 1] = crossing;
    run_size[run_count - 1]++;
    if (reports >= REPORT_LIMIT)
      return;
    reports++;
    $display("[%0t] checker: MISMATCH crossing %0d: %s", $time, crossing, why);
    $display("    expected %s", describe(want));
    $display("    received %s", describe(got));
    for (int d = 1; d <= search_bits; d++)
      for (int sign = -1; sign <= 1; sign += 2)
        if (frame_at(index + sign * d, probe) && (probe == want || probe == other)) begin
          if (sign > 0)
            $display("    the expected frame is %0d bit periods late at the pins", d);
          else
            $display("    the expected frame is %0d bit periods early at the pins", d);
          return;
        end

    // look for each lane on its own
    for (int j = 0; j < 3; j++) begin
      bit found = 1'b0;
      for (int d = -search_bits; d <= search_bits && !found; d++)
        if (frame_at(index + longint'(d), probe) && probe[12 * j +: 12] == want[12 * j +: 12]) begin
          $display("    output lane %0d: expected frame 0x%03h found %0d bit periods from the target", j,
                   want[12 * j +: 12], d);
          found = 1'b1;
        end
      if (!found)
        $display("    output lane %0d: expected frame 0x%03h not found within %0d bits, received 0x%03h", j,
                 want[12 * j +: 12], search_bits, got[12 * j +: 12]);
    end
  endtask

  // Follow the output through a core reset. The frames are exact until the reset reaches the serializer,
  // then the lanes are held low, and the first frame after that carries the first crossing read after
  // the reset. Every lane is masked until the alignment count has been preset, with the marker counted
  // from the restarted count and then from the crossing numbering of the stimulus. The lanes then come back.
  // The first crossing read comes from entry 0 and carries a marker. The restarted count gives its own first
  // marker 1 to 12 crossings later, at an offset that depends on where the reset left the count, so the
  // count's phase is taken from that marker.
  task automatic check_through_reset(int n, longint index, logic [35:0] got, logic [35:0] normal);
    logic [35:0] counted;
    logic [35:0] numbered;
    if (n == reset_first)
      $display("[%0t] checker: following the output through a core reset from crossing %0d to %0d", $time, n,
               reset_last);
    numbered = masked_frame[normal[10]];
    if (normal[10])
      numbering_phase = n % 12;

    if (reset_phase == BEFORE_RESET) begin
      if (got == normal) begin
        exact++;
        return;
      end
      if (got != '0) begin
        // The frame on the wire when the serializer enters its reset is cut off
        cut_frames++;
        if (cut_frames > 1)
          report_mismatch(n, index, "a second frame that is neither the clean frame nor held low before the core reset",
                          normal, got, '0);
        return;
      end
      reset_phase = HELD_LOW;
      held_first = n;
    end

    if (reset_phase == HELD_LOW) begin
      if (got == '0)
        return;
      reset_phase = AFTER_RESET;
      read_first = n;
      $display("[%0t] checker: output held low on crossings %0d to %0d, the first crossing read after the core reset leaves on crossing %0d",
               $time, held_first, n - 1, n);
      $display("[%0t] record core_reset_first 0x%08h", $time, n);
    end

    // The first crossing read after the reset comes from entry 0 of every buffer, so it carries the marker
    if (reset_phase == AFTER_RESET && n == read_first) begin
      if (got == masked_frame[1])
        exact++;
      else
        report_mismatch(n, index, "the first crossing read after the core reset is not the masked frame of entry 0",
                        masked_frame[1], got, masked_frame[0]);
      return;
    end

    if (reset_phase == AFTER_RESET && count_phase < 0) begin
      if (got == masked_frame[1]) begin
        count_phase = n % 12;
        marker_first = n;
        exact++;
        $display("[%0t] checker: first marker of the restarted count on crossing %0d, %0d after the first read",
                 $time, n, n - read_first);
      end else if (got == masked_frame[0] && n - read_first < 12)
        exact++;
      else
        report_mismatch(n, index, $sformatf("no marker of the restarted count within 12 crossings of the first read, crossing %0d after it",
                                            n - read_first), masked_frame[1], got, masked_frame[0]);
      return;
    end

    if (reset_phase == AFTER_RESET) begin
      counted = masked_frame[n % 12 == count_phase];
      if (got == counted) begin
        exact++;
        return;
      end
      if (got == numbered) begin
        reset_phase = AFTER_PRESET;
        preset_crossing = n;
        $display("[%0t] checker: the marker follows the crossing numbering again from crossing %0d", $time, n);
      end else if (numbering_phase == count_phase && well_formed(got, normal)) begin
        // A preset that leaves the crossing index where it was does not move the marker
        reset_phase = AFTER_PRESET;
        preset_crossing = n;
        $display("[%0t] checker: the count after the core reset already follows the crossing numbering", $time);
      end else begin
        report_mismatch(n, index, $sformatf("not the frame with every lane masked, crossing %0d after the core reset",
                                            n - read_first), counted, got, numbered);
        return;
      end
    end

    if (reset_phase == AFTER_PRESET) begin
      if (got == numbered) begin
        exact++;
        return;
      end
      reset_phase = LANES_RETURN;
      return_crossing = n;
      $display("[%0t] checker: the first lane is back on crossing %0d", $time, n);
    end

    // A lane that is back adds its hits, so a frame is either the clean one or well formed
    if (got == normal)
      exact++;
    else if (well_formed(got, normal))
      returning++;
    else
      report_mismatch(n, index, "not well formed while the lanes come back after the core reset", normal, got,
                      numbered);
  endtask

  initial begin
    logic [35:0] got;
    logic [35:0] normal;
    logic [35:0] other;
    logic [1:0]  mode;
    string       folder;
    longint      target;
    longint      index;
    longint      error_ps;

    if (!$value$plusargs("stimulus=%s", folder))
      $fatal(1, "no +stimulus folder");
    $readmemh({folder, "/expected.hex"}, expected);
    if (!$value$plusargs("excuse_limit=%d", excuse_limit))
      excuse_limit = 0;
    if (!$value$plusargs("progress=%d", progress_every))
      progress_every = 200;
    expect_alternative = $test$plusargs("expect_alternative");
    excuse_segment_mask = $test$plusargs("excuse_segment_mask");
    void'($value$plusargs("search_bits=%d", search_bits));
    if ($value$plusargs("core_reset_first=%d", reset_first) &&
        !($value$plusargs("core_reset_last=%d", reset_last) &&
          $value$plusargs("reset_masked_marker=%h", masked_frame[1]) &&
          $value$plusargs("reset_masked_plain=%h", masked_frame[0])))
      $fatal(1, "core_reset_first needs core_reset_last, reset_masked_marker and reset_masked_plain");
    if (!$value$plusargs("return_shift_ps=%d", return_shift_ps) ||
        !$value$plusargs("return_shift_crossing=%d", return_shift_crossing))
      return_shift_ps = 0;
    // Moves of REFERENCE_ARRIVAL, each the first crossing that takes it and its shift from the measured value,
    // and the last crossing left unchecked
    for (int k = 1; k <= MAX_MOVES; k++) begin
      string text;
      int    last;
      if (!$value$plusargs($sformatf("reference_move_%0d=%%s", k), text))
        break;
      if ($sscanf(text, "%d,%d,%d", move_crossing[move_count], move_bits[move_count], last) != 3)
        $fatal(1, "+reference_move_%0d=%s is not a first crossing, a number of bit periods and a last crossing", k,
               text);
      $display("[%0t] checker: frames from crossing %0d on start %0d bit periods after the reference lane's latency target",
               $time, move_crossing[move_count], move_bits[move_count]);
      move_count++;
    end

    wait (armed);
    earliest_ps = BIT_PS;
    latest_ps = -BIT_PS;
    $display("[%0t] checker: checking crossings %0d to %0d", $time, first_crossing, last_crossing);

    for (int n = first_crossing; n <= last_crossing; n++) begin
      // wait until the frame and the search range have passed the pins
      target = reference_ps + longint'(n) * CROSSING_PS + LATENCY_BITS * BIT_PS;
      if (return_shift_ps != 0 && n >= return_shift_crossing)
        target += return_shift_ps;
      for (int k = move_count - 1; k >= 0; k--)
        if (n >= move_crossing[k]) begin
          target += longint'(move_bits[k]) * BIT_PS;
          break;
        end
      if (target + WAIT_BITS * BIT_PS > $time)
        #(target + WAIT_BITS * BIT_PS - $time);

      // Take the bit nearest the target. When the first checked frame is found one bit away instead,
      // still within the latency tolerance of 0.65 bits, keep that bit for the rest of the run.
      index = (target - positive_mod(grid_ps, BIT_PS) + BIT_PS / 2) / BIT_PS + longint'(bit_shift);
      error_ps = positive_mod(grid_ps, BIT_PS) + index * BIT_PS - target;

      normal = expected[n][35:0];
      other = expected[n][71:36];
      mode = expected[n][73:72];
      if (mode == CHECK_IGNORED) begin
        ignored++;
        continue;
      end
      if (!shift_chosen) begin
        logic [35:0] nearest;
        logic [35:0] beside;
        bit          nearest_seen;
        bit          beside_seen;
        longint      side;
        side = error_ps < 0 ? 1 : -1;
        shift_chosen = 1'b1;
        nearest_seen = frame_at(index, nearest);
        beside_seen = frame_at(index + side, beside);
        if (nearest_seen && nearest != normal && nearest != other && beside_seen &&
            (beside == normal || beside == other) &&
            error_ps + side * BIT_PS <= LATENCY_TOLERANCE_PS && error_ps + side * BIT_PS >= -LATENCY_TOLERANCE_PS) begin
          bit_shift = int'(side);
          index += side;
          error_ps += side * BIT_PS;
          $display("[%0t] checker: frames start %0d ps from the latency target, one bit from the nearest", $time,
                   error_ps);
        end
      end
      if (error_ps < earliest_ps) earliest_ps = error_ps;
      if (error_ps > latest_ps) latest_ps = error_ps;
      checked++;
      if (!frame_at(index, got)) begin
        report_mismatch(n, index, "no output bits were sampled", normal, '0, other);
        continue;
      end

      if (n >= reset_first && n <= reset_last && reset_first >= 0) begin
        check_through_reset(n, index, got, normal);
        continue;
      end

      case (mode)
        CHECK_BANK_SWITCH: begin
          if (normal == other)
            exact++;
          else if (got == normal) begin
            exact++;
            if (switched)
              report_mismatch(n, index, "decided by the old bank after the switch", other, got, normal);
          end else if (got == other) begin
            alternatives++;
            if (!switched) begin
              switched = 1'b1;
              switch_crossing = n;
              $display("[%0t] checker: crossing %0d is the first decided by the new bank", $time, n);
            end
          end else
            report_mismatch(n, index, "decided by neither bank", normal, got, other);
        end

        CHECK_DISTURBED: begin
          if (got == normal)
            exact++;
          else if (got == other) begin
            alternatives++;
            if (first_alternative < 0) first_alternative = n;
            last_alternative = n;
          end else if (well_formed(got, normal) && excused < excuse_limit) begin
            excused++;
            if (first_excused < 0) first_excused = n;
            last_excused = n;
          end else
            report_mismatch(n, index, "neither the clean nor the masked result", normal, got, other);
        end

        default: begin
          switched = 1'b0;
          if (got == normal)
            exact++;
          else
            report_mismatch(n, index, "frame differs", normal, got, other);
        end
      endcase

      if ((n - first_crossing + 1) % progress_every == 0)
        $display("[%0t] checker: %0d crossings checked, %0d mismatches", $time, checked, mismatches);
    end

    // sum up
    $display("[%0t] checker: %0d crossings checked, %0d exact, %0d alternative, %0d excused, %0d mismatches, %0d not checked",
             $time, checked, exact, alternatives, excused, mismatches, ignored);
    $display("[%0t] checker: frame start from the latency target %0d to %0d ps", $time, earliest_ps, latest_ps);
    if (first_alternative >= 0)
      $display("[%0t] checker: alternative result on crossings %0d to %0d", $time, first_alternative,
               last_alternative);
    for (int r = 0; r < run_count; r++)
      $display("[%0t] checker: %0d mismatches on crossings %0d to %0d", $time, run_size[r], run_first[r],
               run_last[r]);
    if (first_excused >= 0)
      $display("[%0t] checker: excused crossings %0d to %0d", $time, first_excused, last_excused);
    if (reset_first >= 0) begin
      $display("[%0t] checker: core reset: %0d cut frames, first read on crossing %0d, first marker on crossing %0d, numbering from crossing %0d, first lane back on crossing %0d, %0d frames while the lanes came back",
               $time, cut_frames, read_first, marker_first, preset_crossing, return_crossing, returning);
      if (read_first < 0 || marker_first < 0 || preset_crossing < 0 || return_crossing < 0) begin
        $display("[%0t] checker: MISMATCH the output did not go through every step of the core reset", $time);
        mismatches++;
      end
    end
    if (expect_alternative && alternatives == 0) begin
      $display("[%0t] checker: MISMATCH the alternative result was never seen", $time);
      mismatches++;
    end
    finished = 1'b1;
  end

endmodule
