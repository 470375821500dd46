// Readout four-state check

`timescale 1ps / 1ps

module tb_readout_x;

  reg          clk = 1'b0;
  reg          ethernet_clock = 1'b0;
  reg          rst = 1'b1;
  reg          in_strobe = 1'b0;
  reg  [319:0] hits = 320'd0;
  reg          command_strobe = 1'b0;
  reg  [9:0]   command_word = 10'h000;
  reg  [8:0]   accept_latency = 9'd24;
  reg          event_release = 1'b0;
  wire [23:0]  event_number;
  wire [15:0]  events_dropped;
  wire [15:0]  accepts_lost;
  wire         synchronized;
  wire         event_ready;
  wire [31:0]  event_data;
  integer      cycle = 0;
  integer      unknown = 0;
  integer      events = 0;

  always #4158 clk = ~clk;
  always #4000 ethernet_clock = ~ethernet_clock;

  sl_readout dut (
    .clk              (clk),
    .rst              (rst),
    .crossing_in      (in_strobe && !rst),
    .crossing_skip    (5'd0),
    .crossing_skip_strobe (1'b0),
    .in_bank          (1'b0),
    .hits             (hits),
    .lane_mask        (32'd0),
    .clock_lost       (1'b0),
    .candidate_strobe (1'b0),
    .candidate        (26'd0),
    .command_decoded  (command_strobe && !rst),
    .command_strobe   (command_strobe),
    .command_valid    (1'b1),
    .command_word     (command_word),
    .command_up       (1'b1),
    .crossing_locked  (1'b1),
    .accept_latency   (accept_latency),
    .send_enable      (1'b1),
    .event_number     (event_number),
    .events_dropped   (events_dropped),
    .accepts_lost     (accepts_lost),
    .synchronized     (synchronized),
    .ethernet_clock   (ethernet_clock),
    .event_ready      (event_ready),
    .event_word       (6'd0),
    .event_data       (event_data),
    .event_release    (event_release)
  );

  // Drive crossings, a crossing-counter reset and accepts, one right after each reset
  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst <= cycle < 10 || (cycle >= 700 && cycle < 720);
    in_strobe <= !rst && cycle % 3 == 0;
    hits <= {10{$random}};
    command_strobe <= cycle == 10 || cycle == 720 || cycle == 40 || (cycle > 200 && cycle % 90 == 1);
    command_word <= cycle == 40 ? 10'h3E0 : 10'h01F;
  end

  // Release every event once it is ready
  always @(posedge ethernet_clock)
    event_release <= event_ready && !event_release;

  // Count unknown control outputs after the first reset
  always @(negedge clk)
    if (cycle > 12) begin
      if (^{event_number, events_dropped, accepts_lost, synchronized, event_ready} === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5)
          $display("FAIL cycle %0d: unknown control output (event number %h, dropped %h, lost %h, synchronized %b, ready %b)",
                   cycle, event_number, events_dropped, accepts_lost, synchronized, event_ready);
      end
      if (event_release)
        events = events + 1;
    end

  initial begin
    $display("readout x: four-state run of the readout netlist");
    #(8317 * 1500);
    $display("readout x: %0d cycles, %0d events released, event number %0d, %0d cycles with unknown outputs",
             cycle, events, event_number, unknown);
    if (unknown == 0 && events > 0)
      $display("readout x: PASS");
    else
      $display("readout x: FAIL");
    $finish;
  end

endmodule
