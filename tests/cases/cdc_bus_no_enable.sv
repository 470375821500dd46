// Bus taken on a local tick without a synchronized enable
module cdc_bus_no_enable (
  input  logic       fast_clock,
  input  logic       slow_clock,
  input  logic [7:0] data,
  output logic [7:0] result,
  output logic       stopped_hold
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

  // The set comes through logic from two fast registers, so it can glitch
  logic [1:0] stop_request = '0;
  logic       stop_both;

  always_ff @(posedge fast_clock)
    stop_request <= held[1:0];

  assign stop_both = stop_request[0] && stop_request[1];

  initial stopped_hold = 1'b1;

  always_ff @(posedge slow_clock or posedge stop_both)
    if (stop_both)
      stopped_hold <= 1'b1;
    else if (tick == '0)
      stopped_hold <= 1'b0;
endmodule
