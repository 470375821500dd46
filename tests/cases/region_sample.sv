// Phase sample and crossing clock divider under the placement regions of the flow
module region_sample (
  input  logic clock,
  input  logic phase,
  output logic result,
  output logic slow
);
  logic sampled;
  logic divided;

  region_sample_clocks clocks (.clock, .phase, .sampled, .divided);

  always_ff @(posedge clock) begin
    result <= sampled;
    slow   <= divided;
  end
endmodule

// Carry the register names of sl_clocking, so that flow/preplace.py finds their cells
module region_sample_clocks (
  input  logic clock,
  input  logic phase,
  output logic sampled,
  output logic divided
);
  logic       phase_sample = 1'b0;
  logic [3:0] timing_divider = '0;
  logic       divided_first = 1'b0;

  always_ff @(posedge clock) begin
    phase_sample   <= phase;
    timing_divider <= timing_divider + 4'd1;
    divided_first  <= timing_divider[3];
  end

  assign sampled = phase_sample;
  assign divided = divided_first;
endmodule
