// Clocking unit testbench

module tb_clocking;

  timeunit 1ps;
  timeprecision 1ps;

  localparam longint CROSSING_PS = 24960;
  localparam longint CORE_PS     = 8320;
  localparam longint EDGE_PS     = 4160;
  localparam longint PHY_PS      = 8000;

  // In simulation the core edge that starts a crossing meets the crossing clock edge at the pin
  localparam longint STROBE_PHASE_PS = 0;

  logic timing_clock = 1'b0;
  logic phy_clock    = 1'b0;
  logic soft_reset   = 1'b0;

  logic left_edge_clock;
  logic core_clock;
  logic core_reset;
  logic core_strobe;
  logic clock_switching;
  logic right_edge_clock;
  logic right_word_clock;
  logic right_reset;
  logic ethernet_clock;
  logic ethernet_clock_90;
  logic ethernet_reset;
  logic monitor_clock;
  logic monitor_reset;
  logic core_up;
  /* verilator lint_off UNUSEDSIGNAL */
  logic phy_reset_n;
  /* verilator lint_on UNUSEDSIGNAL */
  logic crossing_locked;
  logic holdover;
  logic right_locked;
  logic ethernet_locked;

  sl_clocking dut (.*);

  // crossing clock, with rising edges at timing_origin + k * CROSSING_PS
  bit     timing_stopped;
  longint timing_origin;
  longint restart_offset;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // Start the crossing clock late by a seed-dependent time, so the divider meets it at either phase
    timing_origin = 1000 * longint'(seed);
    #(timing_origin);
    forever begin
      if (timing_stopped) begin
        wait (!timing_stopped);
        timing_origin = $time + restart_offset;
        #(timing_origin - $time);
      end
      timing_clock = 1'b1;
      #(CROSSING_PS / 2);
      timing_clock = 1'b0;
      #(CROSSING_PS / 2);
    end
  end

  always #(PHY_PS / 2) phy_clock = !phy_clock;

  function automatic longint wrap(longint value, longint period);
    longint r = value % period;
    return r < 0 ? r + period : r;
  endfunction

  // record the core edge that starts each crossing, and the crossing length
  longint strobe_edge;
  longint core_edge;
  int     cycles_since_strobe;
  int     bad_spacing;
  bit     check_spacing;

  always @(posedge core_clock) begin
    longint now;
    now = $time;
    core_edge = now;
    cycles_since_strobe++;
    #1;
    if (core_strobe) begin
      if (check_spacing && cycles_since_strobe != 3) begin
        bad_spacing++;
        $display("[%0t] clocking: crossing of %0d core cycles", now, cycles_since_strobe);
      end
      strobe_edge = now;
      cycles_since_strobe = 0;
    end
  end

  // count runt pulses on the edge and core clocks
  // A dead left PLL cannot stop the edge clock gate, so one short edge-clock pulse is allowed
  // while it is replaced. The core clock may never have one.
  int     runts;
  int     edge_runts;
  bit     allow_edge_runt;
  longint edge_last;
  longint core_last;

  always @(left_edge_clock) begin
    if (edge_last != 0 && $time - edge_last < EDGE_PS / 2 * 45 / 100) begin
      if (allow_edge_runt)
        edge_runts++;
      else
        runts++;
      $display("[%0t] clocking: runt of %0d ps on the left edge clock", $time, $time - edge_last);
    end
    edge_last = $time;
  end

  always @(core_clock) begin
    if (core_last != 0 && $time - core_last < CORE_PS / 2 * 45 / 100) begin
      runts++;
      $display("[%0t] clocking: runt of %0d ps on the core clock", $time, $time - core_last);
    end
    core_last = $time;
  end

  // phase of the TXC clock
  longint ethernet_rise;
  longint ethernet_phase;

  always @(posedge ethernet_clock) ethernet_rise = $time;
  always @(posedge ethernet_clock_90) ethernet_phase = wrap($time - ethernet_rise, PHY_PS);

  // count divider slips
  int alignments;
  always @(posedge dut.core_alignwd) alignments++;

  // watch for holdover or a lost lock where none may happen
  bit forbid_holdover;
  int forbidden;

  always @(posedge holdover or negedge crossing_locked)
    if (forbid_holdover) begin
      forbidden++;
      $display("[%0t] clocking: core left the crossing clock (holdover %0b, locked %0b)", $time, holdover,
               crossing_locked);
    end

  // count Ethernet clock edges in reset
  int ethernet_reset_edges;
  always @(posedge ethernet_clock) if (ethernet_reset) ethernet_reset_edges++;

  // results
  int passed;
  int failed;

  task automatic check(bit condition, string what);
    if (condition) begin
      passed++;
      $display("[%0t] clocking: pass: %s", $time, what);
    end else begin
      failed++;
      $display("[%0t] clocking: FAIL: %s", $time, what);
    end
  endtask

  // wait for a level with a time-out in microseconds
  task automatic wait_for(ref logic signal, input logic value, input int limit_us, output bit seen);
    longint deadline = $time + longint'(limit_us) * 1_000_000;
    seen = 1'b0;
    while ($time < deadline) begin
      if (signal === value) begin
        seen = 1'b1;
        return;
      end
      #1000;
    end
  endtask

  task automatic check_strobe_phase(string when);
    longint phase;
    #(4 * CROSSING_PS);
    phase = wrap(strobe_edge - timing_origin, CROSSING_PS);
    $display("[%0t] clocking: strobe edge %0d ps after the crossing clock edge %s, %0d divider slips so far",
             $time, phase, when, alignments);
    check(phase == STROBE_PHASE_PS, $sformatf("strobe phase %s", when));
  endtask

  bit     seen;
  longint start;
  int     core_edges;

  always @(posedge core_clock) core_edges++;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    restart_offset = 7777 + 1000 * longint'(seed);
    $display("clocking: seed %0d", seed);

    // lock from configuration
    $display("[%0t] clocking: waiting for the first lock", $time);
    wait_for(crossing_locked, 1'b1, 800, seen);
    check(seen, "crossing clock locked after configuration");
    check(holdover === 1'b0, "holdover released after lock");
    wait_for(ethernet_locked, 1'b1, 100, seen);
    check(seen, "Ethernet PLL locked");
    wait_for(ethernet_reset, 1'b0, 20, seen);
    check(seen && core_reset === 1'b0 && right_reset === 1'b0, "domain resets released");
    check_strobe_phase("after the first lock");
    check_spacing = 1'b1;
    #(20 * CROSSING_PS);
    check(right_edge_clock === left_edge_clock && right_word_clock === core_clock && right_locked === 1'b1,
          "right lanes on the left edge clock and the core clock");
    check(ethernet_phase == PHY_PS / 4, $sformatf("TXC clock 90 degrees late (%0d ps)", ethernet_phase));

    // core reset alone
    $display("[%0t] clocking: soft reset of the core", $time);
    forbid_holdover = 1'b1;
    @(posedge core_clock) #1 soft_reset = 1'b1;
    @(posedge core_clock) #1 soft_reset = 1'b0;
    wait_for(core_up, 1'b0, 2, seen);
    check(seen, "core reported down during its reset");
    wait_for(core_reset, 1'b1, 2, seen);
    check(seen, "core reset asserted");
    wait_for(core_reset, 1'b0, 5, seen);
    check(seen, "core reset released");
    wait_for(core_up, 1'b1, 2, seen);
    check(seen, "core reported up again");
    check(ethernet_locked === 1'b1 && ethernet_reset === 1'b0, "Ethernet domain untouched by the core reset");
    check_strobe_phase("after a core reset");

    // Ethernet PLL reset: only the Ethernet domain may notice
    $display("[%0t] clocking: reset of the Ethernet PLL alone", $time);
    dut.ethernet_pll.test_reset = 1'b1;
    #1_000_000;
    dut.ethernet_pll.test_reset = 1'b0;
    check(ethernet_locked === 1'b0, "Ethernet status unlocked while its PLL is in reset");
    ethernet_reset_edges = 0;
    wait_for(ethernet_locked, 1'b1, 100, seen);
    check(seen, "Ethernet PLL locked again");
    wait_for(ethernet_reset, 1'b0, 1, seen);
    check(seen && ethernet_reset_edges > 0,
          $sformatf("Ethernet domain held in reset until the relock settled (%0d cycles)", ethernet_reset_edges));

    // holdover PLL disturbed while the core runs on the crossing clock
    $display("[%0t] clocking: reference step on the holdover PLL", $time);
    dut.holdover_pll.test_blank = 1'b1;
    #30_000;
    dut.holdover_pll.test_blank = 1'b0;
    #2_000_000;
    check(dut.holdover_pll.LOCK === 1'b0, "holdover PLL lost lock on the step");
    wait_for(dut.holdover_pll.LOCK, 1'b1, 100, seen);
    check(seen, "holdover PLL locked again");
    check(forbidden == 0 && crossing_locked === 1'b1 && holdover === 1'b0 && right_locked === 1'b1,
          "other PLLs left the core and the right lanes on the crossing clock");
    check_strobe_phase("after the other PLLs relocked");
    forbid_holdover = 1'b0;

    // left PLL reset with a good crossing clock
    $display("[%0t] clocking: reset of the left PLL alone", $time);
    check_spacing = 1'b0;
    allow_edge_runt = 1'b1;
    dut.left_pll.test_reset = 1'b1;
    start = $time;
    wait_for(holdover, 1'b1, 10, seen);
    check(seen, $sformatf("holdover taken %0d ns after the left PLL unlocked", ($time - start) / 1000));
    #1_000_000;
    allow_edge_runt = 1'b0;
    dut.left_pll.test_reset = 1'b0;
    wait_for(crossing_locked, 1'b1, 800, seen);
    check(seen && $time - start > 360_000_000,
          $sformatf("crossing clock locked again after the hold time, %0d us", ($time - start) / 1_000_000));
    check_strobe_phase("after the left PLL relocked");
    #(20 * CROSSING_PS);
    check_spacing = 1'b1;

    // loss of the crossing clock
    $display("[%0t] clocking: crossing clock stopped", $time);
    timing_stopped = 1'b1;
    check_spacing  = 1'b0;
    start = $time;
    wait_for(holdover, 1'b1, 10, seen);
    check(seen, $sformatf("holdover taken %0d ns after the stop", ($time - start) / 1000));
    check(crossing_locked === 1'b0, "crossing lock dropped");
    #(20 * CROSSING_PS);
    check_spacing = 1'b1;
    core_edges = 0;
    #100_000_000;
    check(core_edges > 11_900, $sformatf("core ran on holdover (%0d edges in 100 us)", core_edges));
    check(core_up === 1'b1, "core stayed up on holdover");

    // return of the crossing clock at another phase
    $display("[%0t] clocking: crossing clock back, %0d ps later in phase", $time, restart_offset);
    check_spacing  = 1'b0;
    timing_stopped = 1'b0;
    start = $time;
    wait_for(crossing_locked, 1'b1, 800, seen);
    check(seen && $time - start > 360_000_000,
          $sformatf("crossing clock locked again after the hold time, %0d us", ($time - start) / 1_000_000));
    check(holdover === 1'b0, "holdover released after the return");
    check_strobe_phase("after the return");
    check_spacing = 1'b1;
    #(20 * CROSSING_PS);

    check(bad_spacing == 0, $sformatf("every crossing three core cycles long while settled (%0d bad)", bad_spacing));
    check(runts == 0, $sformatf("no runt pulses on the core clock, none on the edge clock from a live source (%0d)",
                                runts));
    check(edge_runts <= 1, $sformatf("at most one edge-clock runt while a dead left PLL was replaced (%0d)",
                                     edge_runts));
    $display("clocking: divider slips %0d", alignments);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "clocking: %0d checks failed", failed);
    $finish;
  end

endmodule
