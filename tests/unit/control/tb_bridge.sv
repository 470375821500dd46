// Bus bridge and control unit test

module tb_bridge;
  import sl_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam longint ETHERNET_HALF_PS = 4000;
  localparam longint CORE_HALF_PS     = 4158;

  localparam logic [1:0] DONE     = 2'd0;
  localparam logic [1:0] IN_RESET = 2'd2;

  localparam logic [15:0] TABLE_BANK     = 16'h0020;
  localparam logic [15:0] TABLE_COMMIT   = 16'h0021;
  localparam logic [15:0] TABLE_ADDRESS  = 16'h0022;
  localparam logic [15:0] TABLE_DATA     = 16'h0023;
  localparam logic [15:0] LANE_ARRIVAL   = 16'h0060;
  localparam logic [15:0] ACCEPT_LATENCY = 16'h0100;

  `include "check.svh"

  // Ethernet clock, and a core clock that the testbench can stop
  logic ethernet_clock = 1'b0;
  logic core_clock = 1'b0;
  bit   core_running = 1'b1;

  initial forever #(ETHERNET_HALF_PS) ethernet_clock = !ethernet_clock;

  initial forever begin
    #(CORE_HALF_PS);
    core_clock = core_running ? !core_clock : 1'b0;
  end

  // crossing strobe, one core cycle in three
  logic [1:0] strobe_count = '0;
  logic       core_strobe;

  always_ff @(posedge core_clock)
    strobe_count <= strobe_count == 2'd2 ? 2'd0 : strobe_count + 2'd1;

  assign core_strobe = strobe_count == 2'd0;

  // master side
  logic        ethernet_reset = 1'b1;
  logic        request = 1'b0;
  logic        write = 1'b0;
  logic [15:0] address = '0;
  logic [31:0] write_data = '0;
  logic        done;
  logic        error;
  logic [1:0]  reason;
  logic [31:0] read_data;
  logic        core_up = 1'b0;
  logic        core_reset = 1'b1;

  // core bus
  logic        core_request;
  logic        core_write;
  logic [15:0] core_address;
  logic [31:0] core_write_data;
  logic        core_done;
  logic        core_error;
  logic [1:0]  core_reason;
  logic [31:0] core_read_data;

  sl_bus_bridge bridge (
    .clk               (ethernet_clock),
    .rst               (ethernet_reset),
    .request,
    .write,
    .address,
    .write_data,
    .done,
    .error,
    .reason,
    .read_data,
    .target_clock      (core_clock),
    .target_up         (core_up),
    .target_request    (core_request),
    .target_write      (core_write),
    .target_address    (core_address),
    .target_write_data (core_write_data),
    .target_done       (core_done),
    .target_error      (core_error),
    .target_reason     (core_reason),
    .target_read_data  (core_read_data)
  );

  // control unit
  logic [15:0]          lane_errors [NUM_LANES];
  logic [8:0]           lane_arrival [NUM_LANES];
  logic [15:0]          reserved_activity [2];
  logic [8:0]           accept_latency;
  logic                 send_enable;
  logic                 measure;
  logic                 reference_write;
  logic [8:0]           reference_value;
  logic [NUM_LANES-1:0] force_mask;
  logic                 retrain;
  logic                 soft_reset;
  logic                 active_bank;
  table_write_t         table_write;

  for (genvar k = 0; k < NUM_LANES; k++) begin : lane
    assign lane_errors[k]  = 16'(200 + k);
    assign lane_arrival[k] = {1'b1, 8'(k + 40)};
  end
  assign reserved_activity[0] = '0;
  assign reserved_activity[1] = '0;

  sl_control control (
    .clk                  (core_clock),
    .rst                  (core_reset),
    .core_strobe,
    .request              (core_request),
    .write                (core_write),
    .address              (core_address),
    .write_data           (core_write_data),
    .done                 (core_done),
    .error                (core_error),
    .reason               (core_reason),
    .read_data            (core_read_data),
    .crossing_locked      (1'b1),
    .holdover             (1'b0),
    .right_locked         (1'b1),
    .ethernet_locked      (1'b1),
    .ethernet_frames_gray (16'h0),
    .lane_mask            (32'h0),
    .lane_up              (32'hFFFF_FFFF),
    .lane_late            (32'h0),
    .lane_errors,
    .lane_arrival,
    .reference_arrival    (9'h140),
    .command_arrival      (9'h105),
    .command_errors       (16'd0),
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
    .event_number         (24'd0),
    .events_dropped       (16'd0),
    .accepts_lost         (16'd0),
    .synchronized         (1'b0),
    .active_bank,
    .table_write
  );

  // Count core edges since the clock last started, and note the edge that wrote ACCEPT_LATENCY
  int          core_edges = 0;
  int          latency_edge = -1;
  int          table_writes = 0;
  logic [8:0]  latency_last = '0;

  always @(posedge core_clock) begin
    core_edges++;
    if (accept_latency != latency_last)
      latency_edge = core_edges - 1;
    latency_last = accept_latency;
    if (table_write.valid)
      table_writes++;
  end

  // one transfer from the Ethernet side, with its time in Ethernet cycles
  task automatic transfer(input bit is_write, input logic [15:0] where, input logic [31:0] value,
                          output logic [1:0] status, output logic [31:0] result, output int cycles);
    @(negedge ethernet_clock);
    request    = 1'b1;
    write      = is_write;
    address    = where;
    write_data = value;
    cycles     = 0;
    do begin
      @(negedge ethernet_clock);
      cycles++;
    end while (!done && cycles < 20000);
    status  = error ? reason : DONE;
    result  = read_data;
    request = 1'b0;
  endtask

  task automatic write_expect(logic [15:0] where, logic [31:0] value, string what);
    logic [1:0]  status;
    logic [31:0] result;
    int          cycles;
    transfer(1'b1, where, value, status, result, cycles);
    check(status == DONE, $sformatf("%s (status %0d)", what, status));
  endtask

  task automatic read_expect(logic [15:0] where, logic [31:0] expected, string what);
    logic [1:0]  status;
    logic [31:0] result;
    int          cycles;
    transfer(1'b0, where, '0, status, result, cycles);
    check(status == DONE && result == expected,
          $sformatf("%s (%h, expected %h, status %0d)", what, result, expected, status));
  endtask

  // Stop the core clock after the last core edge, note whether the request had reached the control
  // unit on that edge, then lower core_up as the clocking unit does
  task automatic stop_core(output bit at_control);
    core_running = 1'b0;
    #1ps;
    at_control = core_request;
    #30ns;
    core_up = 1'b0;
  endtask

  // Start the core clock again, with core_up following it
  task automatic start_core();
    core_edges   = 0;
    latency_edge = -1;
    core_running = 1'b1;
    #40ns;
    core_up = 1'b1;
    #100ns;
  endtask

  // A write offered before a clock stop of 70 us, with the stop placed a given number of core
  // edges after the offer toggle
  task automatic held_write(int edges, logic [8:0] old_value, logic [8:0] new_value);
    logic [1:0]  status;
    logic [31:0] result;
    int          cycles;
    bit          at_control;
    time         down;
    bit          toggle;
    logic [8:0]  at_stop;

    toggle = bridge.offer_toggle;
    fork
      transfer(1'b1, ACCEPT_LATENCY, 32'(new_value), status, result, cycles);
      begin
        wait (bridge.offer_toggle != toggle);
        repeat (edges) @(posedge core_clock);
        stop_core(at_control);
        down    = $time;
        at_stop = accept_latency;
      end
    join

    if (status == DONE) begin
      check(accept_latency == new_value,
            $sformatf("stop %0d edges after the offer: answered done before the stop, value written", edges));
      #70us;
      start_core();
    end else begin
      check(status == IN_RESET && $time - down > 65us && $time - down < 67us,
            $sformatf("stop %0d edges after the offer: in-reset status after the time-out (status %0d, %0t)",
                      edges, status, $time - down));
      #5us;
      start_core();
      repeat (20) @(posedge core_clock);
      if (!at_control)
        check(accept_latency == old_value && latency_edge < 0,
              $sformatf("stop %0d edges after the offer, not yet at the control unit: cancelled (%0d)",
                        edges, accept_latency));
      else
        check(accept_latency == old_value
              || (accept_latency == new_value && (at_stop == new_value || latency_edge inside {1, 2})),
              $sformatf("stop %0d edges after the offer, already at the control unit: unchanged, or written on the last edge before the stop or the first two after the return (%0d, edge %0d)",
                        edges, accept_latency, at_stop == new_value ? 0 : latency_edge));
      if (at_control)
        $display("  note  stop %0d edges after the offer: request had reached the control unit, %s",
                 edges, accept_latency != new_value ? "cancelled" : at_stop == new_value ? "written before the stop"
                 : $sformatf("written on edge %0d after the return", latency_edge));
    end
    read_expect(ACCEPT_LATENCY, 32'(accept_latency), $sformatf("read back after the return (stop at %0d edges)", edges));
  endtask

  // tests
  initial begin
    logic [1:0]  status;
    logic [31:0] result;
    int          cycles;
    bit          at_control;
    time         down;
    logic [8:0]  value;

    $display("start");
    repeat (8) @(negedge core_clock);
    core_reset = 1'b0;
    ethernet_reset = 1'b0;
    #100ns;
    core_up = 1'b1;
    #100ns;
    write_expect(ACCEPT_LATENCY, 50, "ACCEPT_LATENCY 50 written through the bridge");
    read_expect(ACCEPT_LATENCY, 50, "ACCEPT_LATENCY reads 50");
    read_expect(LANE_ARRIVAL + 16'd9, 32'h8000_0031, "LANE_ARRIVAL of lane 9 through the bridge");

    $display("write held across a clock stop of 1 us");
    fork
      transfer(1'b1, ACCEPT_LATENCY, 60, status, result, cycles);
      begin
        wait (core_request);
        stop_core(at_control);
        #1us;
        start_core();
      end
    join
    check(status == DONE && accept_latency == 60, $sformatf("write across the stop completes with its own status (%0d)", status));
    read_expect(ACCEPT_LATENCY, 60, "ACCEPT_LATENCY reads 60");

    $display("write held across a clock stop of 70 us, stop at each core edge after the offer");
    value = 60;
    for (int edges = 0; edges <= 8; edges++) begin
      held_write(edges, value, 9'(100 + edges));
      value = accept_latency;
      write_expect(ACCEPT_LATENCY, 32'(200 + edges), "next write after the return");
      read_expect(ACCEPT_LATENCY, 32'(200 + edges), "next read after the return");
      value = 9'(200 + edges);
    end

    $display("transfer while the clock is stopped, after the time-out");
    fork
      transfer(1'b1, ACCEPT_LATENCY, 300, status, result, cycles);
      begin
        wait (bridge.offer_toggle != bridge.answer_seen);
        @(posedge core_clock);
        stop_core(at_control);
      end
    join
    check(status == IN_RESET, "write cut by the stop answered with the in-reset status");
    transfer(1'b0, ACCEPT_LATENCY, '0, status, result, cycles);
    check(status == IN_RESET && cycles < 10, $sformatf("read during the stop answered at once (%0d cycles)", cycles));
    #5us;
    start_core();
    repeat (20) @(posedge core_clock);
    check(accept_latency == value, "cut write has no effect");
    read_expect(ACCEPT_LATENCY, 32'(value), "ACCEPT_LATENCY keeps its value");

    $display("table write waiting for the locked shadow bank across a clock stop of 70 us");
    write_expect(TABLE_ADDRESS, 32'h0003_0040, "TABLE_ADDRESS written");
    write_expect(TABLE_COMMIT, 1, "commit of bank 1 locks bank 0");
    table_writes = 0;
    fork
      transfer(1'b1, TABLE_DATA, 32'h1_5555, status, result, cycles);
      begin
        wait (core_request);
        repeat (6) @(posedge core_clock);
        check(control.locked && core_request && !core_done, "table write waits at the control unit");
        stop_core(at_control);
        down = $time;
      end
    join
    check(status == IN_RESET && $time - down > 65us, $sformatf("waiting table write answered with the in-reset status (%0d)", status));
    #5us;
    start_core();
    repeat (120) @(posedge core_clock);
    check(table_writes == 0 && !control.load_pending, $sformatf("waiting table write cancelled (%0d writes)", table_writes));
    read_expect(TABLE_ADDRESS, 32'h0003_0040, "TABLE_ADDRESS not incremented");
    read_expect(TABLE_BANK, 32'h1, "TABLE_BANK shows bank 1 and the lock released");
    write_expect(TABLE_DATA, 32'h1_5555, "table write repeated after the return");
    repeat (12) @(posedge core_clock);
    check(table_writes == 3, $sformatf("repeated table write reaches the RAMs once (%0d cycles)", table_writes));
    read_expect(TABLE_ADDRESS, 32'h0003_0041, "TABLE_ADDRESS incremented once");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #10ms;
    $display("FAIL  time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
