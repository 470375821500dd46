// Crossing checks of the held bus case

module cdc_held_bus_checks (
  input logic       fast_clock,
  input logic       slow_clock,
  input logic [7:0] held,
  input logic       offer_toggle,
  input logic [1:0] answer_sync,
  input logic [3:0] gray,
  input logic       stop_request
);
  held_word: assert property (@(posedge fast_clock) $past(offer_toggle != answer_sync[1]) |-> $stable(held));
  gray_words: assert property (@(posedge slow_clock) $countones(gray ^ $past(gray)) <= 1);
  stopped_hold_set: assert property (@(posedge slow_clock) !stop_request);
endmodule

bind cdc_held_bus cdc_held_bus_checks checks (.*);
