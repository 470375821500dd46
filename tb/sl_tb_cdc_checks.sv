// Clock-domain crossing checks

// Derandomizer pointers and slots
module sl_tb_readout_crossings (
  input logic       clk,
  input logic       ethernet_clock,
  input logic [5:0] write_gray,
  input logic [5:0] read_gray,
  input logic [5:0] write_pointer,
  input logic [5:0] read_pointer,
  input logic [3:0] column_write,
  input logic [8:0] write_address
);

  logic core_started     = 1'b0;
  logic ethernet_started = 1'b0;

  always_ff @(posedge clk) core_started <= 1'b1;
  always_ff @(posedge ethernet_clock) ethernet_started <= 1'b1;

  // A slot holds an event from its commit until the reader releases it
  function automatic logic occupied(logic [4:0] slot, logic [5:0] write, logic [5:0] read);
    return 6'(5'(slot - read[4:0])) < 6'(write - read);
  endfunction

  gray_derandomizer_write: assert property (@(posedge clk)
    core_started |-> $countones(write_gray ^ $past(write_gray)) <= 1)
    else $error("derandomizer write pointer %b after %b is not a Gray step", write_gray, $past(write_gray));

  gray_derandomizer_read: assert property (@(posedge ethernet_clock)
    ethernet_started |-> $countones(read_gray ^ $past(read_gray)) <= 1)
    else $error("derandomizer read pointer %b after %b is not a Gray step", read_gray, $past(read_gray));

  held_derandomizer: assert property (@(posedge clk)
    core_started && column_write != '0 |-> !occupied(write_address[8:4], write_pointer, read_pointer))
    else $error("derandomizer slot %0d written while the reader holds it (write %0d, read %0d)",
                write_address[8:4], write_pointer, read_pointer);

  // Count the cycles in which each rule had a step or a write to check
  int gray_derandomizer_write_passes;
  int gray_derandomizer_read_passes;
  int held_derandomizer_passes;

  always_ff @(posedge clk) begin
    if (core_started && write_gray != $past(write_gray))
      gray_derandomizer_write_passes <= gray_derandomizer_write_passes + 1;
    if (core_started && column_write != '0)
      held_derandomizer_passes <= held_derandomizer_passes + 1;
  end

  always_ff @(posedge ethernet_clock)
    if (ethernet_started && read_gray != $past(read_gray))
      gray_derandomizer_read_passes <= gray_derandomizer_read_passes + 1;

  final begin
    $display("CDC PASSES %m gray_derandomizer_write %0d", gray_derandomizer_write_passes);
    $display("CDC PASSES %m gray_derandomizer_read %0d", gray_derandomizer_read_passes);
    $display("CDC PASSES %m held_derandomizer %0d", held_derandomizer_passes);
  end

endmodule

// Receive places, ARP place and counts
module sl_tb_receive_crossings (
  input logic        rx_clock,
  input logic        ethernet_clock,
  input logic [15:0] start_gray,
  input logic [15:0] reject_gray,
  input logic [1:0]  place_write_gray,
  input logic [1:0]  place_read_gray,
  input logic [1:0]  place_write,
  input logic [1:0]  place_read,
  input logic        place_echo  [2],
  input logic [47:0] place_mac   [2],
  input logic [31:0] place_ip    [2],
  input logic [15:0] place_port  [2],
  input logic [10:0] place_bytes [2],
  input logic        memory_write,
  input logic [9:0]  memory_address,
  input logic        arp_write,
  input logic        arp_read,
  input logic [47:0] arp_sender_mac,
  input logic [31:0] arp_sender_ip,
  input logic        arp_valid,
  input logic [47:0] arp_mac,
  input logic [31:0] arp_ip,
  input logic        address_offer,
  input logic        address_taken,
  input logic [47:0] offer_mac,
  input logic [31:0] offer_ip
);

  logic rx_started       = 1'b0;
  logic ethernet_started = 1'b0;

  always_ff @(posedge rx_clock) rx_started <= 1'b1;
  always_ff @(posedge ethernet_clock) ethernet_started <= 1'b1;

  // The engine holds the places from its read pointer up to the write pointer
  function automatic logic held(logic index, logic [1:0] write, logic [1:0] read);
    logic [1:0] used;
    used = write - read;
    return used == 2'd2 || (used == 2'd1 && read[0] == index);
  endfunction

  logic [1:0][107:0] fields;

  for (genvar index = 0; index < 2; index++) begin : place
    assign fields[index] = {place_echo[index], place_mac[index], place_ip[index], place_port[index],
                            place_bytes[index]};
  end

  gray_receive_frames: assert property (@(posedge rx_clock)
    rx_started |-> $countones(start_gray ^ $past(start_gray)) <= 1)
    else $error("received frame count %h after %h is not a Gray step", start_gray, $past(start_gray));

  gray_reject_count: assert property (@(posedge rx_clock)
    rx_started |-> $countones(reject_gray ^ $past(reject_gray)) <= 1)
    else $error("rejected frame count %h after %h is not a Gray step", reject_gray, $past(reject_gray));

  gray_place_write: assert property (@(posedge rx_clock)
    rx_started |-> $countones(place_write_gray ^ $past(place_write_gray)) <= 1)
    else $error("place write pointer %b after %b is not a Gray step", place_write_gray, $past(place_write_gray));

  gray_place_read: assert property (@(posedge ethernet_clock)
    ethernet_started |-> $countones(place_read_gray ^ $past(place_read_gray)) <= 1)
    else $error("place read pointer %b after %b is not a Gray step", place_read_gray, $past(place_read_gray));

  // Check every write of a place against the engine's own read pointer, which leads the copy the receive side sees
  held_place_fields: assert property (@(posedge rx_clock)
    rx_started |->
      !((fields[0] != $past(fields[0]) || (place_write != $past(place_write) && !$past(place_write[0])))
        && $past(held(1'b0, place_write, place_read)))
      && !((fields[1] != $past(fields[1]) || (place_write != $past(place_write) && $past(place_write[0])))
        && $past(held(1'b1, place_write, place_read))))
    else $error("place fields written while the engine holds the place (write %0d, read %0d)",
                $past(place_write), $past(place_read));

  held_place_data: assert property (@(posedge rx_clock)
    rx_started && memory_write |-> !held(memory_address[9], place_write, place_read))
    else $error("place %0d written while the engine holds it (write %0d, read %0d)",
                memory_address[9], place_write, place_read);

  held_arp_sender: assert property (@(posedge rx_clock)
    rx_started && (arp_write != $past(arp_write)
                   || {arp_sender_mac, arp_sender_ip} != $past({arp_sender_mac, arp_sender_ip}))
      |-> $past(arp_write == arp_read))
    else $error("ARP place written while the engine holds it");

  held_arp_capture: assert property (@(posedge ethernet_clock)
    ethernet_started && arp_valid |-> {arp_mac, arp_ip} == {arp_sender_mac, arp_sender_ip})
    else $error("ARP sender %h %h offered to the transmitter, place holds %h %h",
                arp_mac, arp_ip, arp_sender_mac, arp_sender_ip);

  // Check the board address offer against the receive side's own answer, which leads the copy the engine side sees
  held_board_address: assert property (@(posedge ethernet_clock)
    ethernet_started && $past(address_offer != address_taken)
      |-> {address_offer, offer_mac, offer_ip} == $past({address_offer, offer_mac, offer_ip}))
    else $error("board address offer %h %h changed before the receive side took %h %h",
                offer_mac, offer_ip, $past(offer_mac), $past(offer_ip));

  // Count the cycles in which each rule had a step, a held place or an offer to check
  int gray_receive_frames_passes;
  int gray_reject_count_passes;
  int gray_place_write_passes;
  int gray_place_read_passes;
  int held_place_fields_passes;
  int held_place_data_passes;
  int held_arp_sender_passes;
  int held_arp_capture_passes;
  int held_board_address_passes;

  always_ff @(posedge rx_clock) begin
    if (rx_started && start_gray != $past(start_gray))
      gray_receive_frames_passes <= gray_receive_frames_passes + 1;
    if (rx_started && reject_gray != $past(reject_gray))
      gray_reject_count_passes <= gray_reject_count_passes + 1;
    if (rx_started && place_write_gray != $past(place_write_gray))
      gray_place_write_passes <= gray_place_write_passes + 1;
    if (rx_started && ($past(held(1'b0, place_write, place_read)) || $past(held(1'b1, place_write, place_read))))
      held_place_fields_passes <= held_place_fields_passes + 1;
    if (rx_started && memory_write)
      held_place_data_passes <= held_place_data_passes + 1;
    if (rx_started && (arp_write != $past(arp_write)
                       || {arp_sender_mac, arp_sender_ip} != $past({arp_sender_mac, arp_sender_ip})))
      held_arp_sender_passes <= held_arp_sender_passes + 1;
  end

  always_ff @(posedge ethernet_clock) begin
    if (ethernet_started && place_read_gray != $past(place_read_gray))
      gray_place_read_passes <= gray_place_read_passes + 1;
    if (ethernet_started && arp_valid)
      held_arp_capture_passes <= held_arp_capture_passes + 1;
    if (ethernet_started && $past(address_offer != address_taken))
      held_board_address_passes <= held_board_address_passes + 1;
  end

  final begin
    $display("CDC PASSES %m gray_receive_frames %0d", gray_receive_frames_passes);
    $display("CDC PASSES %m gray_reject_count %0d", gray_reject_count_passes);
    $display("CDC PASSES %m gray_place_write %0d", gray_place_write_passes);
    $display("CDC PASSES %m gray_place_read %0d", gray_place_read_passes);
    $display("CDC PASSES %m held_place_fields %0d", held_place_fields_passes);
    $display("CDC PASSES %m held_place_data %0d", held_place_data_passes);
    $display("CDC PASSES %m held_arp_sender %0d", held_arp_sender_passes);
    $display("CDC PASSES %m held_arp_capture %0d", held_arp_capture_passes);
    $display("CDC PASSES %m held_board_address %0d", held_board_address_passes);
  end

endmodule

// Register bus handshake
module sl_tb_bridge_crossings (
  input logic        clk,
  input logic        target_clock,
  input logic        offer_toggle,
  input logic        answer_toggle,
  input logic        answer_seen,
  input logic        held_write,
  input logic [15:0] held_address,
  input logic [31:0] held_data,
  input logic        result_error,
  input logic [1:0]  result_reason,
  input logic [31:0] result_data
);

  logic master_started = 1'b0;
  logic target_started = 1'b0;

  always_ff @(posedge clk) master_started <= 1'b1;
  always_ff @(posedge target_clock) target_started <= 1'b1;

  held_offer: assert property (@(posedge clk)
    master_started && $past(offer_toggle != answer_seen)
      |-> {held_write, held_address, held_data} == $past({held_write, held_address, held_data}))
    else $error("%m: offered transfer changed before its answer (address %h)", held_address);

  held_answer: assert property (@(posedge target_clock)
    target_started && {result_error, result_reason, result_data} != $past({result_error, result_reason, result_data})
      |-> answer_toggle != $past(answer_toggle))
    else $error("%m: answer changed without its toggle");

  // Count the cycles in which an offer was outstanding or an answer changed
  int held_offer_passes;
  int held_answer_passes;

  always_ff @(posedge clk)
    if (master_started && $past(offer_toggle != answer_seen))
      held_offer_passes <= held_offer_passes + 1;

  always_ff @(posedge target_clock)
    if (target_started && {result_error, result_reason, result_data} != $past({result_error, result_reason, result_data}))
      held_answer_passes <= held_answer_passes + 1;

  final begin
    $display("CDC PASSES %m held_offer %0d", held_offer_passes);
    $display("CDC PASSES %m held_answer %0d", held_answer_passes);
  end

endmodule

// Command hold across a switch of the core clock
module sl_tb_lanes_crossings (
  input logic core_clock,
  input logic clock_switching,
  input logic switch_hold,
  input logic centre_reset,
  input logic preset,
  input logic command_strobe,
  input logic command_up
);

  // Count the high periods of clock_switching, and flag the first core edge after each one
  int   switches = 0;
  int   switches_seen = 0;
  logic first_edge;

  always_ff @(posedge clock_switching) switches <= switches + 1;
  always_ff @(posedge core_clock) switches_seen <= switches;

  assign first_edge = switches != switches_seen;

  // The set is high only while the core clock is stopped, and the flop holds 1 when the clock starts
  stopped_switch_hold: assert property (@(posedge core_clock) !clock_switching)
    else $error("%m: clock_switching high at a core edge");

  stopped_switch_hold_set: assert property (@(posedge core_clock) first_edge |-> switch_hold)
    else $error("%m: switch_hold low at the first core edge after a switch");

  // Open a window at the first core edge after a switch, and close it once command_up is high after the
  // next preset. The first edge can still show a frame decoded before the stop, so the window is checked
  // from the second edge on. A core reset closes it at once, because the command receiver then trains
  // from the start and its own state keeps the decode off.
  logic window = 1'b0;
  logic window_preset = 1'b0;

  always_ff @(posedge core_clock) begin
    if (first_edge)
      window_preset <= 1'b0;
    else if (preset)
      window_preset <= 1'b1;
    if (first_edge)
      window <= 1'b1;
    else if (centre_reset || (command_up && window_preset))
      window <= 1'b0;
  end

  switch_command_hold: assert property (@(posedge core_clock)
    window |-> !command_strobe && (window_preset || !command_up))
    else $error("%m: command %s after a switch of the core clock, before the command lane is up again",
                command_strobe ? "decoded" : "lane up");

  // Count the switches and the windows that closed
  int stopped_switch_hold_passes = 0;
  int stopped_switch_hold_set_passes = 0;
  int switch_command_hold_passes = 0;

  always_ff @(posedge core_clock) begin
    if (first_edge) begin
      stopped_switch_hold_passes <= stopped_switch_hold_passes + 1;
      stopped_switch_hold_set_passes <= stopped_switch_hold_set_passes + 1;
    end
    if (window && !first_edge && (centre_reset || (command_up && window_preset)))
      switch_command_hold_passes <= switch_command_hold_passes + 1;
  end

  final begin
    $display("CDC PASSES %m stopped_switch_hold %0d", stopped_switch_hold_passes);
    $display("CDC PASSES %m stopped_switch_hold_set %0d", stopped_switch_hold_set_passes);
    $display("CDC PASSES %m switch_command_hold %0d", switch_command_hold_passes);
  end

endmodule

bind sl_readout sl_tb_readout_crossings readout_crossings (
  .clk            (clk),
  .ethernet_clock (ethernet_clock),
  .write_gray     (write_gray),
  .read_gray      (read_gray),
  .write_pointer  (write_pointer),
  .read_pointer   (read_pointer),
  .column_write   (column_write),
  .write_address  (write_address)
);

bind sl_ethernet_receive sl_tb_receive_crossings receive_crossings (
  .rx_clock         (rx_clock),
  .ethernet_clock   (ethernet_clock),
  .start_gray       (start_gray),
  .reject_gray      (reject_gray),
  .place_write_gray (place_write_gray),
  .place_read_gray  (place_read_gray),
  .place_write      (place_write),
  .place_read       (place_read),
  .place_echo       (place_echo),
  .place_mac        (place_mac),
  .place_ip         (place_ip),
  .place_port       (place_port),
  .place_bytes      (place_bytes),
  .memory_write     (memory_write),
  .memory_address   (memory_address),
  .arp_write        (arp_write),
  .arp_read         (arp_read),
  .arp_sender_mac   (arp_sender_mac),
  .arp_sender_ip    (arp_sender_ip),
  .arp_valid        (arp_valid),
  .arp_mac          (arp_mac),
  .arp_ip           (arp_ip),
  .address_offer    (address_offer),
  .address_taken    (address_taken),
  .offer_mac        (offer_mac),
  .offer_ip         (offer_ip)
);

bind sl_bus_bridge sl_tb_bridge_crossings bridge_crossings (
  .clk           (clk),
  .target_clock  (target_clock),
  .offer_toggle  (offer_toggle),
  .answer_toggle (answer_toggle),
  .answer_seen   (answer_seen),
  .held_write    (held_write),
  .held_address  (held_address),
  .held_data     (held_data),
  .result_error  (result_error),
  .result_reason (result_reason),
  .result_data   (result_data)
);

bind sl_lanes sl_tb_lanes_crossings lanes_crossings (
  .core_clock      (core_clock),
  .clock_switching (clock_switching),
  .switch_hold     (switch_hold),
  .centre_reset    (centre_reset),
  .preset          (preset),
  .command_strobe  (command_strobe),
  .command_up      (command_up)
);
