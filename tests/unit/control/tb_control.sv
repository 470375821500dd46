// Control register unit test

module tb_control;
  import sl_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  // 120.24 MHz core clock
  localparam longint HALF_PS = 4158;

  localparam logic [15:0] BOARD_ID        = 16'h0000;
  localparam logic [15:0] FIRMWARE        = 16'h0001;
  localparam logic [15:0] STATUS          = 16'h0002;
  localparam logic [15:0] CONTROL         = 16'h0003;
  localparam logic [15:0] TABLE_BANK      = 16'h0020;
  localparam logic [15:0] TABLE_COMMIT    = 16'h0021;
  localparam logic [15:0] TABLE_ADDRESS   = 16'h0022;
  localparam logic [15:0] TABLE_DATA      = 16'h0023;
  localparam logic [15:0] LANE_ERRORS     = 16'h0040;
  localparam logic [15:0] LANE_ARRIVAL    = 16'h0060;
  localparam logic [15:0] ACCEPT_LATENCY  = 16'h0100;
  localparam logic [15:0] READOUT_CONTROL = 16'h0101;
  localparam logic [15:0] EVENT_NUMBER    = 16'h0102;
  localparam logic [15:0] EVENTS_DROPPED  = 16'h0103;
  localparam logic [15:0] ACCEPTS_LOST    = 16'h0104;

  localparam int TRANSFER_LIMIT      = 1000;
  localparam bit TWO_CYCLE_TRANSFERS = 1'b0;

  string bad;

  `include "check.svh"
  `include "bench.svh"

  // crossing strobe, one cycle in three
  logic [1:0] strobe_count = '0;
  logic       core_strobe;

  always_ff @(posedge clk)
    strobe_count <= strobe_count == 2'd2 ? 2'd0 : strobe_count + 2'd1;

  assign core_strobe = strobe_count == 2'd0;

  // device under test
  logic                 synchronized = 1'b0;
  logic [23:0]          event_number = '0;
  logic [15:0]          events_dropped = '0;
  logic [15:0]          accepts_lost = '0;
  logic [8:0]           accept_latency;
  logic                 send_enable;
  logic [15:0]          lane_errors [NUM_LANES];
  logic [8:0]           lane_arrival [NUM_LANES];
  logic [15:0]          reserved_activity [2];
  logic                 measure;
  logic                 reference_write;
  logic [8:0]           reference_value;
  logic [NUM_LANES-1:0] force_mask;
  logic                 retrain;
  logic                 soft_reset;
  logic                 active_bank;
  table_write_t         table_write;

  for (genvar k = 0; k < NUM_LANES; k++) begin : lane
    assign lane_errors[k]  = 16'(100 + k);
    assign lane_arrival[k] = {1'b1, 8'(k + 3)};
  end
  assign reserved_activity[0] = 16'h0011;
  assign reserved_activity[1] = 16'h0022;

  sl_control control (
    .clk,
    .rst,
    .core_strobe,
    .request,
    .write,
    .address,
    .write_data,
    .done,
    .error,
    .reason,
    .read_data,
    .crossing_locked      (1'b1),
    .holdover             (1'b0),
    .right_locked         (1'b1),
    .ethernet_locked      (1'b1),
    .ethernet_frames_gray (16'h0),
    .lane_mask            (32'h0000_0F00),
    .lane_up              (32'hFFFF_F0FF),
    .lane_late            (32'h0),
    .lane_errors,
    .lane_arrival,
    .reference_arrival    (9'h140),
    .command_arrival      (9'h105),
    .command_errors       (16'd9),
    .reserved_activity,
    .measure,
    .reference_write,
    .reference_value,
    .force_mask,
    .retrain,
    .command_valid        (1'b0),
    .command_word         (10'h0),
    .soft_reset,
    .accept_latency,
    .send_enable,
    .event_number,
    .events_dropped,
    .accepts_lost,
    .synchronized,
    .active_bank,
    .table_write
  );

  // register accesses
  task automatic write_register(logic [15:0] where, logic [31:0] value, logic [1:0] expected, string what);
    logic [1:0]  status;
    logic [31:0] result;
    int          cycles;
    transfer(1'b1, where, value, status, result, cycles);
    check(status == expected && (cycles == 2 || status == IN_RESET),
          $sformatf("%s (status %0d, expected %0d, %0d cycles)", what, status, expected, cycles));
  endtask

  // A read of LANE_ERRORS or LANE_ARRIVAL completes four cycles after request, every other read two
  function automatic int read_cycles(logic [15:0] where);
    return where >= LANE_ERRORS && where < LANE_ARRIVAL + 16'd32 ? 4 : 2;
  endfunction

  task automatic read_expect(logic [15:0] where, logic [31:0] expected, string what);
    logic [1:0]  status;
    logic [31:0] result;
    int          cycles;
    transfer(1'b0, where, '0, status, result, cycles);
    check(status == DONE && result == expected && cycles == read_cycles(where),
          $sformatf("%s (%h, expected %h, status %0d, %0d cycles, expected %0d)", what, result, expected, status,
                    cycles, read_cycles(where)));
  endtask

  // Raise request for the given number of cycles and withdraw it before it completes
  task automatic withdraw(bit is_write, logic [15:0] where, logic [31:0] value, int length);
    request    = 1'b1;
    write      = is_write;
    address    = where;
    write_data = value;
    repeat (length) @(negedge clk);
    request = 1'b0;
    @(negedge clk);
  endtask

  // tests
  initial begin
    logic [1:0]  status;
    logic [31:0] result;
    int          cycles;

    if (!$value$plusargs("bad=%s", bad))
      bad = "";
    if (bad != "")
      $display("tb_control: bad input %s", bad);

    $display("configuration and reset");
    repeat (4) @(negedge clk);
    check(accept_latency == 0 && send_enable == 0, "accept latency 0 and sending off at configuration");
    transfer(1'b0, BOARD_ID, '0, status, result, cycles);
    check(status == IN_RESET && cycles == 1, "transfer during the reset gets the in-reset status in one cycle");
    repeat (4) @(negedge clk);
    end_reset(bad == "early");
    read_expect(BOARD_ID, 32'h534C3031, "BOARD_ID read in the first cycle after the reset");
    read_expect(FIRMWARE, 32'h0102_0000, "FIRMWARE reads version 1.2 of the golden image");

    $display("readout registers");
    read_expect(ACCEPT_LATENCY, 0, "ACCEPT_LATENCY reads 0");
    write_register(READOUT_CONTROL, 1, REFUSED, "READOUT_CONTROL write of 1 refused while the latency is 0");
    read_expect(READOUT_CONTROL, 0, "READOUT_CONTROL still 0");
    check(!send_enable, "sending still off");
    write_register(READOUT_CONTROL, 0, DONE, "READOUT_CONTROL write of 0 accepted while the latency is 0");
    write_register(ACCEPT_LATENCY, 23, REFUSED, "ACCEPT_LATENCY 23 refused");
    write_register(ACCEPT_LATENCY, 401, REFUSED, "ACCEPT_LATENCY 401 refused");
    write_register(ACCEPT_LATENCY, 0, REFUSED, "ACCEPT_LATENCY 0 refused");
    write_register(ACCEPT_LATENCY, 32'h0000_0218, REFUSED, "ACCEPT_LATENCY 536 refused, although bits 8 to 0 are 24");
    write_register(ACCEPT_LATENCY, 32'h8000_0100, REFUSED, "ACCEPT_LATENCY with bit 31 set refused");
    read_expect(ACCEPT_LATENCY, 0, "ACCEPT_LATENCY keeps 0 after the refusals");
    write_register(ACCEPT_LATENCY, 24, DONE, "ACCEPT_LATENCY 24 accepted");
    read_expect(ACCEPT_LATENCY, 24, "ACCEPT_LATENCY reads 24");
    write_register(ACCEPT_LATENCY, 400, DONE, "ACCEPT_LATENCY 400 accepted");
    read_expect(ACCEPT_LATENCY, 400, "ACCEPT_LATENCY reads 400");
    write_register(ACCEPT_LATENCY, 401, REFUSED, "ACCEPT_LATENCY 401 refused again");
    check(accept_latency == 400, $sformatf("accept_latency port holds 400 (%0d)", accept_latency));
    write_register(READOUT_CONTROL, 32'h3, DONE, "READOUT_CONTROL write of 3 accepted");
    read_expect(READOUT_CONTROL, 1, "READOUT_CONTROL reads bit 0 only");
    check(send_enable, "sending on");
    write_register(READOUT_CONTROL, 0, DONE, "READOUT_CONTROL write of 0 accepted");
    check(!send_enable, "sending off");
    write_register(READOUT_CONTROL, 1, DONE, "READOUT_CONTROL write of 1 accepted");

    event_number   = 24'hABCDEF;
    events_dropped = 16'h1234;
    accepts_lost   = 16'h5678;
    read_expect(EVENT_NUMBER, 32'h00ABCDEF, "EVENT_NUMBER");
    read_expect(EVENTS_DROPPED, 32'h00001234, "EVENTS_DROPPED");
    read_expect(ACCEPTS_LOST, 32'h00005678, "ACCEPTS_LOST");
    write_register(EVENT_NUMBER, 0, REFUSED, "EVENT_NUMBER write refused");
    write_register(EVENTS_DROPPED, 0, REFUSED, "EVENTS_DROPPED write refused");
    write_register(ACCEPTS_LOST, 0, REFUSED, "ACCEPTS_LOST write refused");
    write_register(16'h0105, 0, REFUSED, "write to 0x0105 refused");
    transfer(1'b0, 16'h0105, '0, status, result, cycles);
    check(status == REFUSED, "read of 0x0105 refused");

    $display("status and earlier registers");
    synchronized = 1'b1;
    read_expect(STATUS, 32'h0000_003D, "STATUS with the counter synchronized");
    synchronized = 1'b0;
    read_expect(STATUS, 32'h0000_0039, "STATUS with the counter not synchronized");
    read_expect(LANE_ERRORS + 16'd5, 32'd105, "LANE_ERRORS of lane 5");
    read_expect(LANE_ARRIVAL + 16'd7, 32'h8000_000A, "LANE_ARRIVAL of lane 7");

    $display("lane read latency");
    read_expect(LANE_ERRORS + 16'd31, 32'd131, "LANE_ERRORS of lane 31");
    read_expect(LANE_ERRORS + 16'd30, 32'd130, "LANE_ERRORS of lane 30 right after lane 31");
    read_expect(LANE_ARRIVAL, 32'h8000_0003, "LANE_ARRIVAL of lane 0");
    read_expect(LANE_ARRIVAL + 16'd31, 32'h8000_0022, "LANE_ARRIVAL of lane 31 right after lane 0");
    read_expect(16'h0015, 32'hFFFF_F0FF, "LANE_UP right after a lane read");
    transfer(1'b1, LANE_ARRIVAL + 16'd2, 32'h1, status, result, cycles);
    check(status == REFUSED && cycles == 2, $sformatf("write to LANE_ARRIVAL refused in two cycles (%0d)", cycles));

    $display("withdrawn requests");
    withdraw(1'b1, ACCEPT_LATENCY, 99, 1);
    read_expect(BOARD_ID, 32'h534C3031, "BOARD_ID read after a withdrawn write");
    read_expect(ACCEPT_LATENCY, 400, "withdrawn ACCEPT_LATENCY write has no effect");
    withdraw(1'b0, LANE_ARRIVAL + 16'd4, '0, 2);
    write_register(ACCEPT_LATENCY, 0, REFUSED, "ACCEPT_LATENCY 0 refused after a withdrawn lane read");
    read_expect(LANE_ERRORS + 16'd9, 32'd109, "LANE_ERRORS of lane 9 after a withdrawn lane read");
    read_expect(16'h0081, 32'd9, "COMMAND_ERRORS");
    read_expect(16'h0082, 32'h0022_0011, "RESERVED_ACTIVITY");
    transfer(1'b0, 16'h0014, '0, status, result, cycles);
    check(status == REFUSED && cycles == 2, "read of unknown 0x0014 refused");
    write_register(TABLE_ADDRESS, 32'h0205_0123, DONE, "TABLE_ADDRESS written");
    read_expect(TABLE_ADDRESS, 32'h0205_0123, "TABLE_ADDRESS reads back");
    write_register(TABLE_DATA, 32'h2_AAAA, DONE, "TABLE_DATA written");
    repeat (6) @(negedge clk);
    read_expect(TABLE_ADDRESS, 32'h0205_0124, "TABLE_ADDRESS incremented");
    write_register(TABLE_ADDRESS, 32'h0302_0005, DONE, "TABLE_ADDRESS of kind 3 taken by the golden image");
    write_register(TABLE_DATA, 32'h1_5555, DONE, "TABLE_DATA of kind 3 completes in the golden image");
    repeat (6) @(negedge clk);
    read_expect(TABLE_ADDRESS, 32'h0302_0006, "TABLE_ADDRESS of kind 3 incremented");
    write_register(TABLE_COMMIT, 1, DONE, "commit of bank 1");
    repeat (6) @(negedge clk);
    read_expect(TABLE_BANK, 32'h3, "TABLE_BANK shows bank 1 and the lock");

    $display("segment check registers, unknown to the golden image");
    for (int where = 16'h0090; where <= 16'h0099; where++) begin
      transfer(1'b0, 16'(where), '0, status, result, cycles);
      check(status == REFUSED && cycles == 2 && result == 0,
            $sformatf("read of 0x%h refused (status %0d, %0d cycles)", 16'(where), status, cycles));
      transfer(1'b1, 16'(where), 32'h1, status, result, cycles);
      check(status == REFUSED && cycles == 2,
            $sformatf("write to 0x%h refused (status %0d, %0d cycles)", 16'(where), status, cycles));
    end

    $display("core reset in mid-traffic");
    write_register(ACCEPT_LATENCY, 300, DONE, "ACCEPT_LATENCY 300 accepted");
    fork
      write_register(ACCEPT_LATENCY, 200, IN_RESET, "write to ACCEPT_LATENCY as the reset starts gets the in-reset status");
      begin
        @(negedge clk);
        rst = 1'b1;
      end
    join
    repeat (3) @(negedge clk);
    write_register(ACCEPT_LATENCY, 100, IN_RESET, "write to ACCEPT_LATENCY during the reset gets the in-reset status");
    write_register(READOUT_CONTROL, 0, IN_RESET, "write to READOUT_CONTROL during the reset gets the in-reset status");
    transfer(1'b0, LANE_ARRIVAL + 16'd3, '0, status, result, cycles);
    check(status == IN_RESET && cycles == 1, "lane read during the reset gets the in-reset status in one cycle");
    check(accept_latency == 300 && send_enable, "accept latency and sending kept during the reset");
    repeat (5) @(negedge clk);
    end_reset(bad == "early");
    read_expect(ACCEPT_LATENCY, 300, "ACCEPT_LATENCY read in the first cycle after the reset keeps 300");
    read_expect(READOUT_CONTROL, 1, "READOUT_CONTROL kept through the reset");
    check(accept_latency == 300 && send_enable, "accept latency and sending kept after the reset");
    rst = 1'b1;
    repeat (5) @(negedge clk);
    end_reset(bad == "early");
    write_register(ACCEPT_LATENCY, 64, DONE, "ACCEPT_LATENCY write in the first cycle after a reset");
    read_expect(ACCEPT_LATENCY, 64, "ACCEPT_LATENCY reads 64");
    rst = 1'b1;
    repeat (5) @(negedge clk);
    end_reset(bad == "early");
    read_expect(LANE_ERRORS + 16'd12, 32'd112, "LANE_ERRORS read in the first cycle after a reset");
    check(timing_errors == 0, $sformatf("every transfer ended with a consistent status (%0d)", timing_errors));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL  time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
