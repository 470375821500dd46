// Output lane framing

module sl_output_frame
  import sl_pkg::*;
#(
  parameter bit FIELD_IMAGE = 1'b0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_strobe,
  input  logic        in_bank,
  input  logic [3:0]  in_index,
  input  candidate_t  candidate [2],
  input  logic        clock_lost,
  input  logic        any_lane_masked,
  // check of the crossing, field image only
  input  logic        segment_masked,
  input  logic        check_active,

  output logic        out_strobe,
  output logic        out_bank,
  output logic [3:0]  out_index,
  output logic [11:0] frame [3]
);

  localparam int LATENCY = 1;

  // Mark how the crossing was checked, as unchecked with both segment lanes masked while the clock is lost
  logic [1:0] check_mark;

  if (FIELD_IMAGE) begin : mark
    assign check_mark = {check_active && !segment_masked && !clock_lost, segment_masked || clock_lost};
  end else begin : no_mark
    /* verilator lint_off UNUSEDSIGNAL */
    logic [1:0] unused_check;
    assign unused_check = {segment_masked, check_active};
    /* verilator lint_on UNUSEDSIGNAL */

    assign check_mark = 2'b00;
  end

  // Pack the payload, with empty candidates while the clock is lost
  logic [29:0] payload;

  always_comb begin
    payload = {check_mark, any_lane_masked, clock_lost, candidate[1], candidate[0]};
    if (clock_lost)
      payload[25:0] = '0;
  end

  // Add the marker and odd parity to each lane
  always_ff @(posedge clk)
    if (in_strobe)
      for (int j = 0; j < 3; j++) begin
        logic [10:0] bits;
        bits     = {in_index == 4'd0, payload[10*j +: 10]};
        frame[j] <= {~^bits, bits};
      end

  // Delay the crossing tag
  /* verilator lint_off PINCONNECTEMPTY */
  sl_tag_delay #(.LATENCY(LATENCY)) tag (.*, .strobe (), .bank ());
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
