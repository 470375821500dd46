// Output lane serializer

module sl_output_serializer #(
  // core cycles from the lanes' out_strobe to in_strobe here
  parameter int MIDDLE_CYCLES     = 41,
  // pad cycles that the build must leave free
  parameter int PAD_RESERVED      = 0,
  parameter int READ_LAG_MAX      = 60,
  // ODDRX2F: start of the cycle that presents D0 to D3, to D0 at the pin
  parameter int ODDR_LATENCY_BITS = 8
) (
  input  logic             core_clock,
  input  logic             edge_clock,
  input  logic             reset,

  input  logic             in_strobe,
  input  logic [2:0][11:0] frame,
  input  logic [6:0]       read_lag,
  input  logic [4:0]       output_pad,
  output logic [4:0]       pad_build,

  output logic [2:0]       output_lane
);

  localparam int LATENCY_BITS = 288;
  localparam int STAGES       = 3;
  localparam int SPAN_MIN     = LATENCY_BITS - READ_LAG_MAX - 4 * MIDDLE_CYCLES - 4 * STAGES
                              - ODDR_LATENCY_BITS;
  localparam int PAD_BUILD    = SPAN_MIN / 4;

  initial
    if (SPAN_MIN < 0 || PAD_BUILD > 31 || PAD_BUILD < PAD_RESERVED)
      $error("middle pipeline of %0d cycles leaves a pad of %0d cycles, outside %0d to 31",
             MIDDLE_CYCLES, PAD_BUILD, PAD_RESERVED);

  assign pad_build = 5'(PAD_BUILD);

  // Split the time left after R into whole cycles and a bit shift
  // At the build pad the frame of crossing n starts exactly 288 bit periods after R + 12 n.
  // These follow R and the pad, which are static in operation, so each sum takes its own cycle.
  typedef logic [63:0][5:0] thirds_table_t;

  function automatic thirds_table_t thirds();
    thirds_table_t table_value;
    for (int d = 0; d < 64; d++)
      table_value[d] = {4'(d / 3), 2'(d % 3)};
    return table_value;
  endfunction

  localparam thirds_table_t THIRDS = thirds();

  logic [8:0] span;
  logic [1:0] shift;
  logic [5:0] delay_base;
  logic [5:0] delay;
  logic [1:0] delay_phase;
  logic [3:0] delay_crossings;

  always_ff @(posedge core_clock) begin
    span <= 9'(LATENCY_BITS - 4 * MIDDLE_CYCLES - 4 * STAGES - ODDR_LATENCY_BITS) - 9'(read_lag);
    shift <= span[1:0];
    delay_base <= 6'(span[8:2]) - 6'(PAD_BUILD) + 6'd1;
    delay <= 6'(output_pad) + delay_base;
    {delay_crossings, delay_phase} <= THIRDS[delay];
  end

  // Frame store, one entry per crossing
  logic [35:0] store [16];
  logic [3:0]  write_pointer;
  logic [1:0]  since_strobe;
  logic [1:0]  since_now;
  logic [3:0]  latest_pointer;
  logic [4:0]  filled;
  logic        entry_written;
  logic        fire;

  always_ff @(posedge core_clock)
    if (in_strobe)
      store[write_pointer] <= frame;

  always_ff @(posedge core_clock)
    if (reset) begin
      write_pointer <= '0;
      since_strobe <= 2'd3;
      filled <= '0;
    end else begin
      if (in_strobe)
        write_pointer <= write_pointer + 4'd1;
      if (in_strobe && filled != 5'd16)
        filled <= filled + 5'd1;
      since_strobe <= since_now == 2'd3 ? 2'd3 : since_now + 2'd1;
    end

  // Fire when the crossing that arrived delay cycles ago is due
  assign since_now = in_strobe ? 2'd0 : since_strobe;
  assign latest_pointer = in_strobe ? write_pointer : write_pointer - 4'd1;
  assign fire = since_now == delay_phase;

  // Send nothing from an entry not written since the reset, which holds a crossing from before it
  assign entry_written = filled + 5'(in_strobe) > 5'(delay_crossings);

  // Cut the bit stream into ODDRX2F words, shifted by R mod 4
  logic [35:0]      current;
  logic [35:0]      previous;
  logic [1:0]       beat;
  logic [2:0][3:0]  word;

  always_ff @(posedge core_clock)
    if (reset) begin
      current <= '0;
      previous <= '0;
      beat <= '0;
    end else if (fire) begin
      previous <= current;
      current <= entry_written ? store[latest_pointer - delay_crossings] : '0;
      beat <= '0;
    end else
      beat <= beat == 2'd2 ? 2'd2 : beat + 2'd1;

  always_ff @(posedge core_clock)
    for (int j = 0; j < 3; j++) begin
      logic [23:0] stream;
      stream = {current[12*j +: 12], previous[12*j +: 12]};
      if (reset)
        word[j] <= '0;
      else
        word[j] <= stream[5'd12 + {1'b0, beat, 2'b00} - {3'b000, shift} +: 4];
    end

  for (genvar j = 0; j < 3; j++) begin : lane
    ODDRX2F gearing_cell (
      .SCLK (core_clock),
      .ECLK (edge_clock),
      .RST  (reset),
      .D3   (word[j][3]),
      .D2   (word[j][2]),
      .D1   (word[j][1]),
      .D0   (word[j][0]),
      .Q    (output_lane[j])
    );
  end

`ifndef SYNTHESIS
  always @(posedge core_clock)
    if (!reset && (int'(read_lag) > READ_LAG_MAX || int'(read_lag) < READ_LAG_MAX - 11))
      $error("read_lag %0d outside %0d to %0d", read_lag, READ_LAG_MAX - 11, READ_LAG_MAX);
`endif

endmodule
