// Output serializer latency unit test

module tb_output_serializer;
  import lanes_tb_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

`ifdef MIDDLE
  localparam int MIDDLE_CYCLES = `MIDDLE;
`else
  localparam int MIDDLE_CYCLES = 35;
`endif

  int seed;

  `include "check.svh"

  `include "edge_clock.svh"

  // Core bit grid: bit g starts at grid_origin + g bit periods, on a core edge for g = 4 k
  longint grid_origin = -1;
  longint cycle = 0;

  // Stand in for the lanes and the middle pipeline: crossing n leaves the lanes read_lag bit periods
  // after R + 12 n and reaches the serializer MIDDLE_CYCLES later. The strobe set on an edge is
  // high in the cycle that the edge starts.
  int               reference = 0;
  logic             reset = 1'b1;
  logic             in_strobe = 1'b0;
  logic [2:0][11:0] frame = '0;
  logic [6:0]       read_lag;
  logic [4:0]       output_pad;
  logic [4:0]       pad_build;
  logic [2:0]       output_lane;
  int               pad_extra = 0;

  assign read_lag = 7'(read_lag_of(reference));
  assign output_pad = 5'(int'(pad_build) + pad_extra);

  function automatic logic [11:0] output_frame(int n, int lane);
    return lane_frame(lane_hits(seed, 40 + lane, n, MODE_RANDOM), n);
  endfunction

  // A divider that starts high gives a rising edge at time 0 off the grid, so the grid starts later
  always @(posedge core_clock) begin
    longint arrival_bits;
    if (grid_origin < 0 && $time > 0)
      grid_origin = longint'($time);
    cycle = grid_origin < 0 ? 0 : (longint'($time) - grid_origin) / CORE_PS;
    arrival_bits = 4 * cycle - longint'(reference) - longint'(read_lag_of(reference))
                 - 4 * longint'(MIDDLE_CYCLES);
    if (grid_origin >= 0 && arrival_bits >= 0 && arrival_bits % 12 == 0) begin
      in_strobe <= 1'b1;
      for (int j = 0; j < 3; j++)
        frame[j] <= output_frame(int'(arrival_bits / 12), j);
    end else
      in_strobe <= 1'b0;
  end

  sl_output_serializer #(
    .MIDDLE_CYCLES (MIDDLE_CYCLES),
    .READ_LAG_MAX  (READ_LAG_MAX)
  ) dut (
    .core_clock  (core_clock),
    .edge_clock  (edge_clock),
    .reset       (reset),
    .in_strobe   (in_strobe),
    .frame       (frame),
    .read_lag    (read_lag),
    .output_pad  (output_pad),
    .pad_build   (pad_build),
    .output_lane (output_lane)
  );

  // Sample the three lanes at the centres of the bits where frame n is due
  task automatic sample_frame(int n, longint latency, output int wrong);
    longint start;
    logic [2:0][11:0] seen;
    start = grid_origin + (longint'(reference) + 12 * longint'(n) + latency) * BIT_PS;
    for (int b = 0; b < 12; b++) begin
      longint t;
      t = start + longint'(b) * BIT_PS + BIT_PS / 2;
      if (t > longint'($time))
        #(t - longint'($time));
      for (int j = 0; j < 3; j++)
        seen[j][b] = output_lane[j];
    end
    wrong = 0;
    for (int j = 0; j < 3; j++)
      if (seen[j] != output_frame(n, j))
        wrong++;
  endtask

  // Check a run of frames after the pipeline has settled
  task automatic check_reference(int r, longint latency, output int wrong);
    int n0;
    reference = r;
    repeat (3 * (MIDDLE_CYCLES + 60)) @(posedge core_clock);
    n0 = int'((4 * cycle - longint'(r)) / 12) + 2;
    wrong = 0;
    for (int n = n0; n < n0 + 8; n++) begin
      int w;
      sample_frame(n, latency, w);
      wrong += w;
    end
  endtask

  initial begin
    int wrong;
    int failing;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $display("tb_output_serializer: seed %0d, middle pipeline %0d cycles", seed, MIDDLE_CYCLES);
    repeat (4) @(posedge core_clock);
    reset = 1'b0;
    $display("sweep R from 0 to 143 at the build pad %0d", pad_build);
    failing = 0;
    for (int r = 0; r < 144; r++) begin
      check_reference(r, 288, wrong);
      if (wrong != 0) begin
        failing++;
        $display("    R %0d: %0d lane frames not at R + 12 n + 288", r, wrong);
      end
      if (r % 24 == 23)
        $display("    R up to %0d done", r);
    end
    check(failing == 0, $sformatf("every lane frame starts 288 bit periods after R for all 144 R (%0d failing)",
                                  failing));

    $display("pad trim of +2 cycles and -1 cycle");
    pad_extra = 2;
    check_reference(37, 296, wrong);
    check(wrong == 0, "pad + 2 moves the frames to 296 bit periods");
    pad_extra = -1;
    check_reference(38, 284, wrong);
    check(wrong == 0, "pad - 1 moves the frames to 284 bit periods");
    pad_extra = 0;
    check_reference(38, 287, wrong);
    check(wrong != 0, "a frame looked for one bit early is not found");

    $display("tb_output_serializer: %0d passed, %0d failed", passed, failed);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
