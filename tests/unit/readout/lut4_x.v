// LUT4 for the four-state run

module LUT4 #(
  parameter [15:0] INIT = 16'h0000
) (
  input  A,
  input  B,
  input  C,
  input  D,
  output Z
);
  // An unknown input gives an unknown output, as the hold buffers pass their input
  assign Z = INIT[{D, C, B, A}];
endmodule
