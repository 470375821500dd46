// Registered reset branch

module sl_reset_tree #(
  parameter int STAGES = 1
) (
  input  logic clk,
  input  logic reset_in,
  output logic reset_out
);

  /* verilator lint_off PROCASSINIT */
  logic [STAGES:1] stage = '1;
  /* verilator lint_on PROCASSINIT */

  // Keep every branch register, because yosys would otherwise merge the copies
  // that drive different units and bring back one net across the die. The keep
  // goes on the process, since opt_merge still merges flops whose wire is kept.
  // flow/synth.ys finds the branch outputs by the reset_branch attribute.
  (* keep, reset_branch *)
  always_ff @(posedge clk) begin
    stage[1] <= reset_in;
    for (int i = 2; i <= STAGES; i++)
      stage[i] <= stage[i - 1];
  end

  assign reset_out = stage[STAGES];

endmodule
