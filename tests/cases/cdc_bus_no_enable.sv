// Bus taken on a local tick without a synchronized enable
module cdc_bus_no_enable (
  input  logic       fast_clock,
  input  logic       slow_clock,
  input  logic [7:0] data,
  output logic [7:0] result
);
  logic [7:0] held = '0;
  logic [2:0] tick = '0;

  always_ff @(posedge fast_clock)
    held <= data;

  // The tick runs on the capturing clock alone, so the bus can be caught while it changes
  always_ff @(posedge slow_clock) begin
    tick <= tick + 3'd1;
    if (tick == '0)
      result <= held;
  end
endmodule
