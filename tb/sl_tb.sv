// Sector logic top-level testbench

module sl_tb;

  import sl_tb_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  // board ports
  logic [31:0] hit_lane;
  logic [1:0]  reserved_lane;
  logic        command_lane;
  logic        timing_clock = 1'b0;
  wire  [2:0]  output_lane;
  logic        rgmii_rx_clock;
  logic        rgmii_rx_control;
  logic [3:0]  rgmii_rx_data;
  wire         rgmii_tx_clock;
  wire         rgmii_tx_control;
  wire  [3:0]  rgmii_tx_data;
  wire         mdio_clock;
  wire         mdio_data;
  wire         phy_reset_n;
  logic        phy_clock = 1'b0;
  wire         flash_select_n;
  wire  [3:0]  flash_data;
  wire         reconfigure_n;

  // board pull-ups
  pullup (mdio_data);
  pullup (reconfigure_n);
  pullup (flash_data[0]);
  pullup (flash_data[1]);
  pullup (flash_data[2]);
  pullup (flash_data[3]);

  // run settings
  string  case_name = "unnamed";
  string  folder;
  int     crossings;
  int     settle;
  longint origin_ps;
  longint timing_phase_ps;
  logic [31:0] up_lanes = '1;
  bit     quick;

  // lane drivers
  longint offsets [STIMULUS_LANES];
  logic [STIMULUS_LANES-1:0] serial;

  for (genvar k = 0; k < STIMULUS_LANES; k++) begin : lane
    longint offset;
    sl_tb_lane_driver #(.LANE(k)) driver (.lane(serial[k]), .offset_ps(offset));
    always_comb offsets[k] = offset;
  end

  assign hit_lane = serial[HIT_LANES-1:0];
  assign reserved_lane = serial[RESERVED_BASE +: 2];
  assign command_lane = serial[COMMAND_LANE];

  // design under test
`ifdef SL_TB_FIELD_IMAGE
  `define SL_TB_IMAGE .FIELD_IMAGE(1'b1),
`else
  `define SL_TB_IMAGE
`endif
`ifdef SL_TB_LOOPBACK
  sl_tb_loopback dut (.*);
`elsif SL_TB_SHORT_MDIO
  sl_top #(`SL_TB_IMAGE .HOLD_WINDOWS(2), .PHY_RESET_BITS(12), .MDIO_SETUP_WAIT(2048)) dut (.*);
`elsif SL_TB_SHORT_START
  sl_top #(`SL_TB_IMAGE .HOLD_WINDOWS(2), .PHY_RESET_BITS(12)) dut (.*);
`elsif SL_TB_FIELD_IMAGE
  sl_top #(.FIELD_IMAGE(1'b1)) dut (.*);
`else
  sl_top dut (.*);
`endif

`ifdef SL_TB_FLASH_MODEL
  `include "sl_tb_flash.svh"
`endif

`ifdef SL_TB_DESKEW_COUNTS
  // reads of each deskew buffer that come less than a core cycle after the write of their entry
  int close_reads [HIT_LANES];

  for (genvar k = 0; k < HIT_LANES; k++) begin : deskew_count
    if (k < 16) begin : left
      assign close_reads[k] = dut.lanes.side[0].lanes.lane[k].hit.buffer.close_reads;
    end else begin : right
      assign close_reads[k] = dut.lanes.side[1].lanes.lane[k - 16].hit.buffer.close_reads;
    end
  end

  // Delay the edge clock at the right lanes' I/O cells by right_edge_ps, and give the right lanes the
  // phase that a build would set for it. The design takes right_phase as a constant, so both are forced.
  longint right_edge_ps = 0;
  logic   right_edge_clock = 1'b0;

  initial
    if ($value$plusargs("right_edge_ps=%d", right_edge_ps) && right_edge_ps != 0) begin
      $display("[%0t] right lanes: edge clock %0d ps late, phase %0d eighths", $time, right_edge_ps,
               (right_edge_ps * 8 + BIT_PS / 2) / BIT_PS);
      force dut.lanes.side[1].lanes.edge_clock = right_edge_clock;
      force dut.lanes.side[1].lanes.phase = 5'((right_edge_ps * 8 + BIT_PS / 2) / BIT_PS);
      forever begin
        @(dut.left_edge_clock);
        right_edge_clock <= #(right_edge_ps) dut.left_edge_clock;
      end
    end
`else
  initial
    if ($test$plusargs("right_edge_ps="))
      $fatal(1, "right_edge_ps needs the RTL of sl_lanes, which this build does not have");
`endif

  // host on the Ethernet port
  sl_tb_host host (
    .rgmii_rx_clock,
    .rgmii_rx_control,
    .rgmii_rx_data,
    .rgmii_tx_clock,
    .rgmii_tx_control,
    .rgmii_tx_data,
    .mdio_clock,
    .mdio_data,
    .phy_reset_n
  );

  // output checker
  bit     checker_armed;
  longint reference_ps;
  int     first_crossing;
  int     last_crossing;
  bit     checker_finished;
  int     mismatches;
  int     alternatives;
  int     excused;
  int     off_grid_edges;

  // Delay the output lanes on their way to the checker when a latency fault is planted
  longint     output_delay_ps;
  logic [2:0] checked_lane = '0;

  initial
    if (!$value$plusargs("output_delay_ps=%d", output_delay_ps))
      output_delay_ps = 0;

  for (genvar j = 0; j < 3; j++) begin : output_delay
    always @(posedge output_lane[j] or negedge output_lane[j]) begin
      automatic logic value = output_lane[j];
      if (output_delay_ps == 0)
        checked_lane[j] = value;
      else
        fork
          begin
            #(output_delay_ps);
            checked_lane[j] = value;
          end
        join_none
    end
  end

  sl_tb_output_checker output_checker (
    .lanes          (checked_lane),
    .armed          (checker_armed),
    .reference_ps   (reference_ps),
    .first_crossing (first_crossing),
    .last_crossing  (last_crossing),
    .finished       (checker_finished),
    .mismatches     (mismatches),
    .alternatives   (alternatives),
    .excused        (excused),
    .off_grid_edges (off_grid_edges)
  );

  // every frame on the output lanes, whatever its bit rate
  sl_tb_frame_watch frame_watch (.lanes(output_lane));

  // crossing clock, with a planted loss and a return at another phase
  logic   timing_running = 1'b0;
  bit     clock_stops;
  longint stop_ps;
  longint restart_ps;
  longint return_shift_ps;

  initial begin
    int     stop_crossing;
    int     stop_crossings;
    longint next_ps;
    if (!$value$plusargs("timing_phase_ps=%d", timing_phase_ps))
      timing_phase_ps = 0;
    if (!$value$plusargs("return_shift_ps=%d", return_shift_ps))
      return_shift_ps = 0;
    clock_stops = $value$plusargs("clock_stop=%d", stop_crossing) &&
                  $value$plusargs("clock_stop_crossings=%d", stop_crossings);
    stop_ps = longint'(stop_crossing) * CROSSING_PS;
    restart_ps = stop_ps + longint'(stop_crossings) * CROSSING_PS;
    next_ps = timing_phase_ps;

    // Hold the crossing clock low during a planted loss, and bring it back shifted by return_shift_ps
    forever begin
      if (next_ps > $time)
        #(next_ps - $time);
      timing_running = ~timing_running;
      if (clock_stops && $time >= stop_ps && $time < restart_ps + return_shift_ps)
        timing_clock = 1'b0;
      else
        timing_clock = timing_running;
      next_ps += CROSSING_PS / 2;
      if (clock_stops && next_ps >= restart_ps && next_ps - CROSSING_PS / 2 < restart_ps)
        next_ps += return_shift_ps;
    end
  end

  // count the frames of a planted loss from its start
  initial begin
    wait (stop_ps > 0);
    #(stop_ps);
    frame_watch.rearm();
  end

  // PHY reference clock, off nominal by phy_ppm_tenths and with phase steps on request
  real    phy_half_ps;
  longint phy_step_ps;
  int     phy_steps;

  initial begin
    int     ppm_tenths;
    longint ppm_from_ps;
    real    edge_ps = 500.0;
    if (!$value$plusargs("phy_ppm_tenths=%d", ppm_tenths))
      ppm_tenths = 0;
    if (!$value$plusargs("phy_ppm_from_ps=%d", ppm_from_ps))
      ppm_from_ps = 0;
    phy_half_ps = ppm_from_ps > 0 ? 4000.0 : 4000.0 / (1.0 + real'(ppm_tenths) * 1.0e-7);
    forever begin
      if (ppm_from_ps > 0 && $time >= ppm_from_ps) begin
        phy_half_ps = 4000.0 / (1.0 + real'(ppm_tenths) * 1.0e-7);
        ppm_from_ps = 0;
      end
      edge_ps += phy_half_ps;
      if (phy_step_ps != 0) begin
        edge_ps += real'(phy_step_ps);
        phy_step_ps = 0;
        phy_steps++;
      end
      #(longint'(edge_ps) - $time);
      phy_clock = ~phy_clock;
    end
  end

  // A phase step of the PHY reference unlocks the Ethernet PLL, which resets the Ethernet domain alone
  task automatic step_phy_clock(longint amount_ps);
    $display("[%0t] clocks: PHY reference steps by %0d ps", $time, amount_ps);
    phy_step_ps = amount_ps;
  endtask

  // time at which crossing n reaches the pin of a lane with the given offset
  function automatic longint pin_time(int n, longint offset);
    return origin_ps + longint'(n) * CROSSING_PS + offset;
  endfunction

  function automatic int crossing_now(longint offset);
    longint elapsed = longint'($time) - origin_ps - offset;
    return int'(elapsed < 0 ? elapsed / CROSSING_PS - 1 : elapsed / CROSSING_PS);
  endfunction

  task automatic wait_crossing(int n, longint offset);
    if (pin_time(n, offset) > $time)
      #(pin_time(n, offset) - $time);
  endtask

  function automatic int wrap(int value, int period);
    int r = value % period;
    if (r < 0) r += period;
    return r;
  endfunction

  // the reconfiguration pin stays released unless a case reboots the board
  bit reboot_expected;
  int reconfigure_failures;

  always @(negedge reconfigure_n)
    if (!reboot_expected) begin
      reconfigure_failures++;
      $display("[%0t] pins: FAILED reconfigure_n pulled low", $time);
    end

  // end the run with one summary line
  bit run_over;
  int register_failures;
  int transfer_failures;

  task automatic finish_run(bit pass, string reason);
    int host_failures;
    if (run_over)
      return;
    run_over = 1'b1;
    host.report();
    frame_watch.report();
    host_failures = host.failures + host.phy.line_errors + frame_watch.violations;
    if (pass && !(mismatches == 0 && off_grid_edges == 0 && register_failures == 0 && transfer_failures == 0 &&
                  host_failures == 0 && reconfigure_failures == 0)) begin
      pass = 1'b0;
      reason = "frame, register, transfer or host failures";
    end
    $display("[%0t] TB SUMMARY case %s: crossings %0d to %0d, mismatches %0d, alternative %0d, excused %0d, off-grid edges %0d, register failures %0d, transfer failures %0d, host failures %0d",
             $time, case_name, first_crossing, last_crossing, mismatches, alternatives, excused, off_grid_edges,
             register_failures, transfer_failures, host_failures);
    if (pass)
      $display("TB RESULT: PASS %s", case_name);
    else
      $display("TB RESULT: FAIL %s (%s)", case_name, reason);
    $finish;

    // hold the caller until the simulation stops
    wait (1'b0);
  endtask

  task automatic register_check(string what, bit good);
    if (!good) begin
      register_failures++;
      $display("[%0t] registers: FAILED %s", $time, what);
    end
  endtask

  // register access through the host
  task automatic bus_read(input logic [15:0] address, output logic [31:0] data);
    int status;
    host.read_register(address, data, status);
    if (status != DONE) begin
      transfer_failures++;
      $display("[%0t] host: FAILED read 0x%04h completed with transfer status %0d", $time, address, status);
    end
  endtask

  task automatic bus_write(input logic [15:0] address, input logic [31:0] data,
                           input longint limit_ps = 40 * CROSSING_PS);
    int status;
    host.write_register(address, data, status, limit_ps + 60_000_000);
    if (status != DONE) begin
      transfer_failures++;
      $display("[%0t] host: FAILED write 0x%04h = 0x%08h completed with transfer status %0d", $time, address, data,
               status);
    end
  endtask

  // read until the masked value matches, or give up after a number of crossings
  task automatic bus_poll(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value,
                          input int limit, output logic [31:0] data, output bit matched);
    longint deadline = $time + longint'(limit) * CROSSING_PS;
    longint interval = limit > 400 ? 2_000_000 : 0;
    int     status;
    matched = 1'b0;
    forever begin
      host.read_register(address, data, status);
      if (status == DONE && (data & mask) == value) begin
        matched = 1'b1;
        return;
      end
      if ($time >= deadline)
        return;
      if (interval > 0)
        #(deadline - $time < interval ? deadline - $time : interval);
    end
  endtask

  // reach the board, then set the readout destination
  task automatic connect(bit configure);
    bit answered = 1'b0;
    int status;
    int statuses [$];
    for (int attempt = 0; attempt < 100 && !answered; attempt++)
      host.resolve(0, answered);
    if (!answered)
      finish_run(1'b0, "no ARP reply from the board");
    $display("[%0t] bring-up: ARP answered", $time);
    host.start(0, 16'(host_tag_seed));
    if (!configure)
      return;
    host.readout_mac = host.host_mac[0];
    host.readout_ip = host.host_ip[0];
    host.readout_port = 16'd50100;
    host.write_transfers({transfer(OP_WRITE, READOUT_MAC_HIGH), 32'(host.readout_mac[47:32]),
                          transfer(OP_WRITE, READOUT_MAC_LOW), host.readout_mac[31:0],
                          transfer(OP_WRITE, READOUT_IP), host.readout_ip,
                          transfer(OP_WRITE, READOUT_PORT), 32'(host.readout_port)}, statuses, status);
    register_check($sformatf("readout destination written, statuses %p", statuses),
                   status == EXECUTED && statuses.size() == 4 && statuses.sum() == 0);
  endtask

  // bring the lanes up and measure the reference
  longint latest_offset;
  int     reference_lane;
  int     host_tag_seed;

  task automatic bring_up();
    logic [31:0] value;
    bit          matched;
    int          deadline;

    latest_offset = offsets[0];
    for (int k = 0; k < HIT_LANES; k++)
      if (up_lanes[k] && offsets[k] > latest_offset) begin
        latest_offset = offsets[k];
        reference_lane = k;
      end
    deadline = settle - crossing_now(latest_offset);

    connect(1'b1);
    bus_poll(BOARD_ID, '1, BOARD_ID_VALUE, deadline, value, matched);
    if (!matched)
      finish_run(1'b0, $sformatf("BOARD_ID reads 0x%08h", value));
    $display("[%0t] bring-up: the board answers at crossing %0d", $time, crossing_now(latest_offset));

    do begin
      bus_poll(STATUS, 32'h3, 32'h1, 2000, value, matched);
      if (!matched)
        $display("[%0t] bring-up: waiting for the crossing clock, STATUS 0x%08h at crossing %0d", $time, value,
                 crossing_now(latest_offset));
    end while (!matched && crossing_now(latest_offset) < settle);
    if (!matched)
      finish_run(1'b0, $sformatf("STATUS reads 0x%08h by crossing %0d, the crossing clock is not locked or holdover is active",
                                 value, settle));
    $display("[%0t] bring-up: crossing clock locked without holdover at crossing %0d", $time,
             crossing_now(latest_offset));

    bus_poll(LANE_UP, up_lanes, up_lanes, settle - crossing_now(latest_offset), value, matched);
    if (!matched)
      finish_run(1'b0, $sformatf("LANE_UP reads 0x%08h by crossing %0d", value, settle));
    $display("[%0t] bring-up: LANE_UP 0x%08h at crossing %0d", $time, value, crossing_now(latest_offset));

    bus_write(CONTROL, 32'h1);
    bus_poll(STATUS, 32'h20, 32'h20, 64, value, matched);
    register_check("STATUS[5] reference valid after the measure", matched);
    bus_poll(LANE_MASK, '1, ~up_lanes, settle - crossing_now(latest_offset), value, matched);
    if (!matched)
      finish_run(1'b0, $sformatf("LANE_MASK reads 0x%08h by crossing %0d", value, settle));
    $display("[%0t] bring-up: reference measured, LANE_MASK 0x%08h at crossing %0d", $time, value,
             crossing_now(latest_offset));
  endtask

  // compare the measured arrivals with the stimulus
  logic [31:0] measured_reference;

  task automatic check_arrivals();
    words_t      addresses;
    words_t      values;
    int          statuses [$];
    logic [31:0] reference;
    logic [31:0] arrival;
    int          difference;
    int          latest_difference = -200;
    longint      expected_ps;
    int          lane_of [$];

    addresses.push_back(32'(REFERENCE_ARRIVAL));
    addresses.push_back(32'(LANE_LATE));
    for (int k = 0; k <= HIT_LANES; k++)
      if (k == HIT_LANES || up_lanes[k]) begin
        addresses.push_back(32'(k < HIT_LANES ? LANE_ARRIVAL + 16'(k) : COMMAND_ARRIVAL));
        lane_of.push_back(k);
      end
    host.read_registers(addresses, values, statuses);
    foreach (statuses[i])
      if (statuses[i] != DONE)
        transfer_failures++;

    reference = values[0];
    measured_reference = reference;
    register_check("REFERENCE_ARRIVAL[31] valid", reference[31]);
    register_check($sformatf("REFERENCE_ARRIVAL %0d within 0 to 143", reference[7:0]), reference[7:0] < 144);
    $display("[%0t] arrivals: reference %0d, testbench reference lane %0d", $time, reference[7:0], reference_lane);
    foreach (lane_of[i]) begin
      int k = lane_of[i];
      arrival = values[2 + i];
      register_check($sformatf("lane %0d arrival measured", k), arrival[31]);
      difference = wrap(int'(arrival[7:0]) - int'(reference[7:0]) + 72, 144) - 72;
      expected_ps = offsets[k < HIT_LANES ? k : COMMAND_LANE] - latest_offset;
      register_check($sformatf("lane %0d arrival %0d is %0d bits from the reference, the stimulus says %0d ps",
                               k, arrival[7:0], difference, expected_ps),
                     longint'(difference) * BIT_PS - expected_ps <= ARRIVAL_TOLERANCE_PS &&
                     expected_ps - longint'(difference) * BIT_PS <= ARRIVAL_TOLERANCE_PS);
      if (k < HIT_LANES && difference > latest_difference)
        latest_difference = difference;
    end
    register_check($sformatf("the reference is the latest lane (latest lane at %0d bits)", latest_difference),
                   latest_difference == 0);
    register_check($sformatf("LANE_LATE reads 0x%08h", values[1]), values[1] == '0);
  endtask

  // a lane that moved after the measure must be accepted at its new arrival
  task automatic check_moved_arrival(int lane, longint shift_ps);
    logic [31:0] reference;
    logic [31:0] arrival;
    longint      expected_ps;
    int          difference;
    bus_read(REFERENCE_ARRIVAL, reference);
    bus_read(LANE_ARRIVAL + 16'(lane), arrival);
    difference = wrap(int'(arrival[7:0]) - int'(reference[7:0]) + 72, 144) - 72;
    expected_ps = offsets[lane] + shift_ps - latest_offset;
    register_check($sformatf("lane %0d arrival %0d is %0d bits from the reference after moving, the stimulus says %0d ps",
                             lane, arrival[7:0], difference, expected_ps),
                   arrival[31] && longint'(difference) * BIT_PS - expected_ps <= ARRIVAL_TOLERANCE_PS &&
                   expected_ps - longint'(difference) * BIT_PS <= ARRIVAL_TOLERANCE_PS);
    $display("[%0t] arrivals: lane %0d now %0d bits after the reference", $time, lane, difference);
  endtask

  `include "sl_tb_sequences.svh"

  // stop a run whose stimulus has run out
  initial begin
    wait (crossings > 0);
    #(pin_time(crossings + 40, 5 * CROSSING_PS));
    finish_run(1'b0, "the stimulus ran out before the checks finished");
  end

  // main sequence
  initial begin
    string sequence_name;
    void'($value$plusargs("case=%s", case_name));
    if (!$value$plusargs("stimulus=%s", folder))
      $fatal(1, "no +stimulus folder");
    if (!$value$plusargs("crossings=%d", crossings))
      $fatal(1, "no +crossings count");
    if (!$value$plusargs("origin_ps=%d", origin_ps))
      origin_ps = 0;
    if (!$value$plusargs("settle=%d", settle))
      settle = crossings / 2;
    if (!$value$plusargs("host_tag=%d", host_tag_seed))
      host_tag_seed = 16'h5A01;
    void'($value$plusargs("up_lanes=%h", up_lanes));
    quick = $test$plusargs("quick");
    $display("[%0t] case %s: %0d crossings, %s", $time, case_name, crossings,
             quick ? "no lane bring-up" : $sformatf("bring-up by crossing %0d", settle));

    // cases that only talk to the Ethernet port
    if (quick) begin
      if (!$value$plusargs("sequence=%s", sequence_name))
        $fatal(1, "a quick case needs a +sequence");
      run_sequence(sequence_name);
      finish_run(1'b1, "");
    end

    read_events();
    #(CROSSING_PS);
    bring_up();
    check_arrivals();

    // arm the checker one crossing after the bring-up
    reference_ps = pin_time(0, latest_offset);
    first_crossing = crossing_now(latest_offset) + 2;
    if (!$value$plusargs("last=%d", last_crossing))
      last_crossing = crossings - 8;
    if (first_crossing > settle)
      finish_run(1'b0, $sformatf("bring-up finished at crossing %0d, after crossing %0d", first_crossing, settle));
    checker_armed = 1'b1;

    run_events();
    wait (checker_finished);
    finish_case();
    finish_run(1'b1, "");
  end

endmodule
