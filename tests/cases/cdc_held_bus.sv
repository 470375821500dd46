// Held bus, Gray count and level between two clocks
module cdc_held_bus (
  input  logic       fast_clock,
  input  logic       slow_clock,
  input  logic [7:0] data,
  output logic [7:0] result,
  output logic [3:0] count_seen,
  output logic       stopped_hold
);
  // Offer a word with a toggle once the last one is answered
  logic [7:0] held = '0;
  logic       offer_toggle = 1'b0;
  logic [1:0] answer_sync = '0;
  logic       answer_toggle = 1'b0;

  always_ff @(posedge fast_clock) begin
    answer_sync <= {answer_sync[0], answer_toggle};
    if (offer_toggle == answer_sync[1]) begin
      held         <= data;
      offer_toggle <= !offer_toggle;
    end
  end

  // Take the word when the toggle arrives and answer it
  logic [1:0] offer_sync = '0;

  always_ff @(posedge slow_clock) begin
    offer_sync <= {offer_sync[0], offer_toggle};
    if (offer_sync[1] != answer_toggle) begin
      result        <= held;
      answer_toggle <= !answer_toggle;
    end
  end

  // Count words in Gray code and return the count
  logic [3:0] count = '0;
  logic [3:0] gray = '0;
  logic [3:0] gray_first = '0;
  logic [3:0] gray_second = '0;

  always_ff @(posedge slow_clock)
    if (offer_sync[1] != answer_toggle) begin
      count <= count + 4'd1;
      gray  <= (count + 4'd1) ^ ((count + 4'd1) >> 1);
    end

  always_ff @(posedge fast_clock) begin
    gray_first  <= gray;
    gray_second <= gray_first;
    count_seen  <= gray_second;
  end

  // Set a slow flag asynchronously from a fast register, as while the slow clock is stopped
  logic stop_request = 1'b0;

  always_ff @(posedge fast_clock)
    stop_request <= held[7] && !held[6];

  initial stopped_hold = 1'b1;

  always_ff @(posedge slow_clock or posedge stop_request)
    if (stop_request)
      stopped_hold <= 1'b1;
    else if (offer_sync[1])
      stopped_hold <= 1'b0;
endmodule
