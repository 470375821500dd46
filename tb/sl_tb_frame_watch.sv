// Output frame watch at any bit rate

module sl_tb_frame_watch
  import sl_tb_pkg::*;
(
  input logic [2:0] lanes
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int LOCK_FRAMES = 24;

  // bits recovered from the edges of the three lanes
  longint last_edge = -1;

  always @(posedge lanes[0] or negedge lanes[0] or posedge lanes[1] or negedge lanes[1] or
           posedge lanes[2] or negedge lanes[2])
    last_edge = $time;

  // word alignment on parity and the marker over all three lanes
  logic [35:0] window;
  int          good [12];
  int          since [12];
  longint      bit_count;
  bit          locked;
  int          offset;
  int          index;

  // what was seen
  int     frames;
  int     lost_frames;
  int     violations;
  int     relocks;
  longint first_lost_ps = -1;
  longint last_lost_ps = -1;
  longint first_clear_ps = -1;
  bit     lost_seen;
  bit     cleared_after_lost;
  int     lost_after_clear;
  bit     field_image;

  initial field_image = $test$plusargs("field_image");

  function automatic logic [29:0] payload_of(logic [35:0] frames_in);
    logic [29:0] payload;
    for (int j = 0; j < 3; j++)
      payload[10 * j +: 10] = frames_in[12 * j +: 10];
    return payload;
  endfunction

  task automatic take_frame(logic [35:0] frame, longint at);
    logic [29:0] payload = payload_of(frame);
    frames++;
    if (payload[26]) begin
      lost_frames++;
      if (first_lost_ps < 0)
        first_lost_ps = at;
      last_lost_ps = at;
      lost_seen = 1'b1;
      if (cleared_after_lost)
        lost_after_clear++;
      if (payload[25:0] != '0) begin
        violations++;
        if (violations <= 6)
          $display("[%0t] watch: FAILED frame with the clock-lost bit and a candidate, payload 0x%08h", at, payload);
      end
      // A clock-lost frame of the field image marks both segment lanes masked and the check not run
      if (field_image && payload[29:28] != 2'b01) begin
        violations++;
        if (violations <= 6)
          $display("[%0t] watch: FAILED clock-lost frame with P[29:28] = %b, 01 expected in the field image", at,
                   payload[29:28]);
      end
    end else if (lost_seen && !cleared_after_lost) begin
      cleared_after_lost = 1'b1;
      first_clear_ps = at;
      $display("[%0t] watch: first frame without the clock-lost bit after the loss", at);
    end
  endtask

  // Times around the moves of REFERENCE_ARRIVAL, in which the frames shift by whole bits
  localparam int MAX_MOVES = 8;
  int     move_count;
  longint pause_from_ps [MAX_MOVES];
  longint pause_to_ps [MAX_MOVES];

  initial
    for (int k = 1; k <= MAX_MOVES; k++) begin
      string text;
      int    first;
      int    bits;
      int    last;
      if (!$value$plusargs($sformatf("reference_move_%0d=%%s", k), text))
        break;
      if ($sscanf(text, "%d,%d,%d", first, bits, last) != 3)
        $fatal(1, "+reference_move_%0d=%s is not a first crossing, a number of bit periods and a last crossing", k,
               text);
      pause_from_ps[move_count] = longint'(first) * CROSSING_PS;
      pause_to_ps[move_count] = longint'(last + 30) * CROSSING_PS;
      move_count++;
    end

  function automatic bit paused(longint at);
    for (int k = 0; k < move_count; k++)
      if (at >= pause_from_ps[k] && at < pause_to_ps[k])
        return 1'b1;
    return 1'b0;
  endfunction

  // restart the word alignment on every offset
  function automatic void drop_lock();
    locked = 1'b0;
    for (int i = 0; i < 12; i++) begin
      good[i] = 0;
      since[i] = -1;
    end
  endfunction

  task automatic take_bit(logic [2:0] value, longint at);
    int o = int'(bit_count % 12);
    logic [35:0] frame;
    bit parity_good;
    bit marker;
    bit_count++;
    for (int j = 0; j < 3; j++)
      window[12 * j +: 12] = {value[j], window[12 * j + 1 +: 11]};
    frame = window;

    // Take no frame while the output moves, because a frame cut at the old alignment can pass the
    // parity and marker checks, and align again afterwards
    if (paused(at)) begin
      drop_lock();
      return;
    end
    parity_good = ^frame[11:0] && ^frame[23:12] && ^frame[35:24];
    marker = frame[10];

    if (!locked) begin
      bit marker_good = frame[10] == frame[22] && frame[10] == frame[34] &&
                        (marker ? (since[o] < 0 || since[o] == 11) : since[o] < 11);
      since[o] = marker ? 0 : (since[o] < 0 ? -1 : since[o] + 1);
      good[o] = parity_good && marker_good ? good[o] + 1 : 0;
      if (good[o] >= LOCK_FRAMES && since[o] >= 0) begin
        locked = 1'b1;
        offset = o;
        index = since[o];
        relocks++;
      end
      return;
    end

    if (o != offset)
      return;
    index = (index + 1) % 12;
    if (!(parity_good && marker == (index == 0) && frame[10] == frame[22] && frame[10] == frame[34])) begin
      drop_lock();
      return;
    end
    take_frame(frame, at);
  endtask

  // sample each bit in its middle, following the edges
  initial begin
    longint next;
    longint shift;
    real    bit_ps = real'(BIT_PS);
    for (int i = 0; i < 12; i++)
      since[i] = -1;
    wait (last_edge >= 0);
    next = last_edge + BIT_PS / 2;
    forever begin
      if (next > $time)
        #(next - $time);
      take_bit(lanes, next);
      next += BIT_PS;

      // pull the sampling point towards the middle of the bit after the last edge
      shift = ((last_edge + BIT_PS / 2 - next) % BIT_PS + BIT_PS + BIT_PS / 2) % BIT_PS - BIT_PS / 2;
      if (last_edge > next - 3 * BIT_PS)
        next += shift;
    end
  end

  // bit period on the holdover clock, from the edges between the loss and the clock's return
  longint measure_from_ps = -1;
  longint measure_to_ps;
  longint period_edges [$];
  real    holdover_bit_ps;

  initial begin
    int stop;
    int length;
    if ($value$plusargs("clock_stop=%d", stop) && $value$plusargs("clock_stop_crossings=%d", length)) begin
      measure_from_ps = longint'(stop) * CROSSING_PS + 5_000_000;
      measure_to_ps = longint'(stop + length) * CROSSING_PS;
    end
  end

  always @(posedge lanes[0] or negedge lanes[0] or posedge lanes[1] or negedge lanes[1] or
           posedge lanes[2] or negedge lanes[2])
    if (measure_from_ps >= 0 && $time >= measure_from_ps && $time < measure_to_ps &&
        (period_edges.size() == 0 || period_edges[$] != $time))
      period_edges.push_back($time);

  // Count the bits between the first edge and ever farther edges, so that each step refines the
  // period enough to count the next one exactly
  function automatic real bit_period();
    real    period = real'(BIT_PS);
    longint span;
    longint bits;
    int     next = 0;
    for (longint target = 50; next < period_edges.size() - 1; target *= 4) begin
      while (next < period_edges.size() - 1 && real'(period_edges[next] - period_edges[0]) < real'(target) * period)
        next++;
      span = period_edges[next] - period_edges[0];
      bits = longint'(real'(span) / period);
      if (bits > 0)
        period = real'(span) / real'(bits);
    end
    return period;
  endfunction

  // start counting afresh, used when a case stops the crossing clock
  task automatic rearm();
    lost_frames = 0;
    first_lost_ps = -1;
    last_lost_ps = -1;
    first_clear_ps = -1;
    lost_seen = 1'b0;
    cleared_after_lost = 1'b0;
    lost_after_clear = 0;
  endtask

  task automatic report();
    if (period_edges.size() > 100) begin
      holdover_bit_ps = bit_period();
      if ($test$plusargs("watch_dump")) begin
        int file = $fopen("holdover_edges.txt", "w");
        foreach (period_edges[i])
          $fdisplay(file, "%0d", period_edges[i]);
        $fclose(file);
      end
      $display("[%0t] watch: output bit period %0.3f ps on the holdover clock, from %0d edges over %0.1f us", $time,
               holdover_bit_ps, period_edges.size(), real'(period_edges[$] - period_edges[0]) / 1.0e6);
    end
    $display("[%0t] watch: %0d frames, %0d with the clock-lost bit (%0d to %0d ps), %0d with a candidate beside it, %0d word alignments",
             $time, frames, lost_frames, first_lost_ps, last_lost_ps, violations, relocks);
  endtask

endmodule
