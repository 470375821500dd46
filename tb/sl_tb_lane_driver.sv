// Serial lane driver

module sl_tb_lane_driver
  import sl_tb_pkg::*;
#(
  parameter int LANE = 0
) (
  output logic   lane,
  output longint offset_ps
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int MAX_EVENTS = 256;

  logic [11:0] frames [MAX_CROSSINGS];
  string       folder;
  int          crossings;
  longint      origin_ps;
  int          source;

  // drift steps, each a linear ramp
  int     drift_count;
  int     drift_start [MAX_EVENTS];
  longint drift_ps    [MAX_EVENTS];
  int     drift_ramp  [MAX_EVENTS];

  // no signal before this crossing, nor inside the quiet windows
  int absent_until;
  int quiet_count;
  int quiet_first [MAX_EVENTS];
  int quiet_last  [MAX_EVENTS];

  // inverted bits
  int flip_count;
  int flip_crossing [MAX_EVENTS];
  int flip_bit      [MAX_EVENTS];

  // read the timing of this physical lane
  task automatic read_config(string name);
    int     file;
    string  line;
    string  word;
    longint a;
    longint b;
    longint c;
    offset_ps = 0;
    drift_count = 0;
    flip_count = 0;
    absent_until = 0;
    quiet_count = 0;
    file = $fopen(name, "r");
    if (file == 0)
      $fatal(1, "lane %0d: cannot open %s", LANE, name);
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "offset %d", a) == 1)
        offset_ps = a;
      else if ($sscanf(line, "drift %d %d %d", a, b, c) == 3) begin
        if (drift_count == MAX_EVENTS)
          $fatal(1, "lane %0d: more than %0d drift steps in %s", LANE, MAX_EVENTS, name);
        drift_start[drift_count] = int'(a);
        drift_ps[drift_count] = b;
        drift_ramp[drift_count] = int'(c);
        drift_count++;
      end else if ($sscanf(line, "flip %d %d", a, b) == 2) begin
        if (flip_count == MAX_EVENTS)
          $fatal(1, "lane %0d: more than %0d inverted bits in %s", LANE, MAX_EVENTS, name);
        flip_crossing[flip_count] = int'(a);
        flip_bit[flip_count] = int'(b);
        flip_count++;
      end else if ($sscanf(line, "absent %d", a) == 1)
        absent_until = int'(a);
      else if ($sscanf(line, "quiet %d %d", a, b) == 2) begin
        if (quiet_count == MAX_EVENTS)
          $fatal(1, "lane %0d: more than %0d quiet windows in %s", LANE, MAX_EVENTS, name);
        quiet_first[quiet_count] = int'(a);
        quiet_last[quiet_count] = int'(b);
        quiet_count++;
      end
    end
    $fclose(file);
  endtask

  // offset of one bit after the drift steps so far
  function automatic longint bit_offset(int crossing, int position);
    longint total = offset_ps;
    for (int i = 0; i < drift_count; i++) begin
      longint done = (longint'(crossing) - longint'(drift_start[i])) * FRAME_BITS + longint'(position);
      longint span = longint'(drift_span(i));
      if (done >= span)
        total += drift_ps[i];
      else if (done > 0)
        total += drift_ps[i] * done / span;
    end
    return total;
  endfunction

  function automatic int drift_span(int i);
    return drift_ramp[i] > 0 ? drift_ramp[i] * FRAME_BITS : 1;
  endfunction

  function automatic bit quiet_at(int crossing);
    for (int i = 0; i < quiet_count; i++)
      if (crossing >= quiet_first[i] && crossing <= quiet_last[i])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [11:0] frame_at(int crossing);
    logic [11:0] frame = frames[crossing];
    for (int i = 0; i < flip_count; i++)
      if (flip_crossing[i] == crossing)
        frame[flip_bit[i]] = ~frame[flip_bit[i]];
    return frame;
  endfunction

  initial begin
    int          swap_a;
    int          swap_b;
    logic [11:0] frame;
    longint      at;
    lane = 1'b0;
    if (!$value$plusargs("stimulus=%s", folder))
      $fatal(1, "no +stimulus folder");
    if (!$value$plusargs("crossings=%d", crossings))
      $fatal(1, "no +crossings count");
    if (!$value$plusargs("origin_ps=%d", origin_ps))
      origin_ps = 0;
    read_config($sformatf("%s/lane_%02d.cfg", folder, LANE));

    // take the frames of another lane when a swap is planted
    source = LANE;
    if ($value$plusargs("swap_a=%d", swap_a) && $value$plusargs("swap_b=%d", swap_b)) begin
      if (LANE == swap_a) source = swap_b;
      else if (LANE == swap_b) source = swap_a;
    end
    $readmemh($sformatf("%s/lane_%02d.hex", folder, source), frames, 0, crossings - 1);

    // send every bit at its own time
    for (int n = 0; n < crossings; n++) begin
      frame = frame_at(n);
      for (int b = 0; b < FRAME_BITS; b++) begin
        at = origin_ps + longint'(n) * CROSSING_PS + longint'(b) * BIT_PS + bit_offset(n, b);
        if (at > $time)
          #(at - $time);
        lane = n < absent_until || quiet_at(n) ? 1'b0 : frame[b];
      end
    end
  end

endmodule
