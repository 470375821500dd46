// Phase sample under the placement region of the flow
module region_sample (
  input  logic clock,
  input  logic phase,
  output logic result
);
  logic sampled;

  region_sample_clocks clocks (.clock, .phase, .sampled);

  always_ff @(posedge clock) result <= sampled;
endmodule

// Carry the register name of sl_clocking, so that flow/preplace.py finds its cell
module region_sample_clocks (
  input  logic clock,
  input  logic phase,
  output logic sampled
);
  logic phase_sample = 1'b0;

  always_ff @(posedge clock) phase_sample <= phase;

  assign sampled = phase_sample;
endmodule
