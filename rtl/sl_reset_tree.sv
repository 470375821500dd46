// Registered reset branch

module sl_reset_tree #(
  parameter int STAGES = 1
) (
  input  logic clk,
  input  logic reset_in,
  output logic reset_out
);

  // Keep every branch register, because yosys would otherwise merge the copies
  // that drive different units and bring back one net across the die.
  (* keep *) logic [STAGES:1] stage = '1;

  always_ff @(posedge clk) begin
    stage[1] <= reset_in;
    for (int i = 2; i <= STAGES; i++)
      stage[i] <= stage[i - 1];
  end

  assign reset_out = stage[STAGES];

endmodule
