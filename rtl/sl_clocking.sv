// Clock network and resets

module sl_clocking #(
  // crossing clock monitor, in monitor cycles (assumed figures)
  parameter int WINDOW_CYCLES = 1024,
  parameter int EDGES_MIN     = 50,
  parameter int EDGES_MAX     = 85,
  parameter int STOP_CYCLES   = 64,
  parameter int HOLD_WINDOWS  = 16,
  parameter int SWITCH_CYCLES = 8,
  parameter int SETTLE_CYCLES = 256,
  // PHY reset length, 2^PHY_RESET_BITS monitor cycles
  parameter int PHY_RESET_BITS = 19
) (
  // reference pins
  input  logic timing_clock,
  input  logic phy_clock,

  // left edge and core
  output logic left_edge_clock,
  output logic core_clock,
  output logic core_reset,
  output logic core_strobe,
  input  logic soft_reset,
  // high while the core clock is stopped in a switch
  output logic clock_switching,

  // right banks, on the same clocks
  output logic right_edge_clock,
  output logic right_word_clock,
  output logic right_reset,

  // Ethernet transmit
  output logic ethernet_clock,
  output logic ethernet_clock_90,
  output logic ethernet_reset,

  // monitor
  output logic monitor_clock,
  output logic monitor_reset,
  output logic core_up,
  output logic phy_reset_n,

  // status in the core domain
  output logic crossing_locked,
  output logic holdover,
  output logic right_locked,
  output logic ethernet_locked
);

  // Registers start at their configuration value, which is the reset of this logic
  /* verilator lint_off PROCASSINIT */

  // Leave the unused PLL outputs unconnected
  /* verilator lint_off PINMISSING */

  // left PLL: 40.08 MHz x6 to 240.48 MHz, VCO 480.96 MHz
  // CLKOS is the crossing clock again, an odd number of VCO periods away from the CLKOP edges,
  // so that every core edge samples it half an edge-clock period away from its own edges.
  logic left_pll_clock;
  logic crossing_phase_clock;
  logic left_pll_feedback;
  logic left_pll_lock;

  (* BEL = "X2/Y94/EHXPLL_LL" *)
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (6),
    .CLKOP_DIV     (2),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_CPHASE  (1),
    .CLKOP_FPHASE  (0),
    .CLKOS_DIV     (12),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS_CPHASE  (12),
    .CLKOS_FPHASE  (0),
    .FEEDBK_PATH   ("INT_OP")
  ) left_pll (
    .CLKI         (timing_clock),
    .CLKFB        (left_pll_feedback),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (left_pll_clock),
    .CLKOS        (crossing_phase_clock),
    .LOCK         (left_pll_lock),
    .CLKINTFB     (left_pll_feedback)
  );

  // holdover PLL: 125 MHz x25/13 to 240.38 MHz, VCO 480.77 MHz
  logic holdover_pll_clock;
  logic holdover_pll_feedback;
  logic holdover_pll_lock;

  (* BEL = "X1/Y4/EHXPLL_UL" *)
  EHXPLLL #(
    .CLKI_DIV      (13),
    .CLKFB_DIV     (25),
    .CLKOP_DIV     (2),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_CPHASE  (1),
    .CLKOP_FPHASE  (0),
    .FEEDBK_PATH   ("INT_OP")
  ) holdover_pll (
    .CLKI         (phy_clock),
    .CLKFB        (holdover_pll_feedback),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (holdover_pll_clock),
    .LOCK         (holdover_pll_lock),
    .CLKINTFB     (holdover_pll_feedback)
  );

  // edge clock through the bridge select
  // The bridge output reaches the edge clocks of banks 2 and 3 as well as 6 and 7, so one
  // edge clock serves every lane.
  logic use_holdover  = 1'b1;
  logic left_stop     = 1'b0;
  logic divider_reset = 1'b0;
  logic left_bridge_clock;
  logic core_alignwd;
  logic align_done = 1'b0;

  ECLKBRIDGECS left_bridge (
    .CLK0   (left_pll_clock),
    .CLK1   (holdover_pll_clock),
    .SEL    (use_holdover),
    .ECSOUT (left_bridge_clock)
  );

  ECLKSYNCB left_sync (
    .ECLKI (left_bridge_clock),
    .STOP  (left_stop),
    .ECLKO (left_edge_clock)
  );

  CLKDIVF #(
    .DIV ("2.0")
  ) left_divider (
    .CLKI    (left_edge_clock),
    .RST     (divider_reset),
    .ALIGNWD (core_alignwd),
    .CDIVX   (core_clock)
  );

  assign clock_switching = divider_reset;

  // The right lanes need no PLL of their own, so their clocks are the left ones and their
  // status reads locked. The ports stay until the lane receivers drop their right domain.
  assign right_edge_clock = left_edge_clock;
  assign right_word_clock = core_clock;
  assign right_reset      = core_reset;
  assign right_locked     = 1'b1;

  // Ethernet PLL: 125 MHz, and a copy one VCO period (90 degrees, 2 ns) late for TXC
  logic ethernet_pll_feedback;
  logic ethernet_pll_lock;

  (* BEL = "X125/Y4/EHXPLL_UR" *)
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (1),
    .CLKOP_DIV     (4),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_CPHASE  (3),
    .CLKOP_FPHASE  (0),
    .CLKOS_DIV     (4),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS_CPHASE  (4),
    .CLKOS_FPHASE  (0),
    .FEEDBK_PATH   ("INT_OP")
  ) ethernet_pll (
    .CLKI         (phy_clock),
    .CLKFB        (ethernet_pll_feedback),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (ethernet_clock),
    .CLKOS        (ethernet_clock_90),
    .LOCK         (ethernet_pll_lock),
    .CLKINTFB     (ethernet_pll_feedback)
  );

  /* verilator lint_on PINMISSING */

  // monitor clock, 310 MHz / 8
  OSCG #(
    .DIV (8)
  ) monitor_oscillator (
    .OSC (monitor_clock)
  );

  // power-on reset of the monitor domain
  logic [3:0] power_count = '0;

  always_ff @(posedge monitor_clock)
    if (!power_count[3])
      power_count <= power_count + 4'd1;

  assign monitor_reset = !power_count[3];

  // Hold the PHY in reset after configuration, 2^19 monitor cycles (about 14 ms) by default
  logic [PHY_RESET_BITS:0] phy_reset_count = '0;

  always_ff @(posedge monitor_clock)
    if (!phy_reset_count[PHY_RESET_BITS])
      phy_reset_count <= phy_reset_count + 1'b1;

  assign phy_reset_n = phy_reset_count[PHY_RESET_BITS];

  // divide the raw crossing clock by 16 for the monitor
  logic [3:0] timing_divider = '0;

  always_ff @(posedge timing_clock)
    timing_divider <= timing_divider + 4'd1;

  // bring the status into the monitor domain
  logic timing_slow;
  logic left_locked_monitor;
  logic holdover_locked_monitor;
  logic ethernet_locked_monitor;
  logic align_done_monitor;
  logic core_reset_monitor;

  sl_synchronizer #(.WIDTH(6)) monitor_inputs (
    .clk  (monitor_clock),
    .d    ({timing_divider[3], left_pll_lock, holdover_pll_lock, ethernet_pll_lock, align_done, core_reset}),
    .q    ({timing_slow, left_locked_monitor, holdover_locked_monitor, ethernet_locked_monitor,
            align_done_monitor, core_reset_monitor})
  );

  // count the crossing clock in fixed windows
  localparam int WINDOW_BITS = $clog2(WINDOW_CYCLES);
  localparam int COUNT_BITS  = $clog2(EDGES_MAX + 2);
  localparam int STOP_BITS   = $clog2(STOP_CYCLES + 1);
  localparam int HOLD_BITS   = $clog2(HOLD_WINDOWS + 1);

  logic                   timing_slow_last;
  logic                   timing_edge;
  logic [WINDOW_BITS-1:0] window_count;
  logic [COUNT_BITS-1:0]  edge_count;
  logic [STOP_BITS-1:0]   quiet_count;
  logic [HOLD_BITS-1:0]   good_windows;
  logic                   window_bad;
  logic                   unlocked_in_window;
  logic                   crossing_stopped;
  logic                   crossing_lost;
  logic                   crossing_back;

  assign timing_edge = timing_slow && !timing_slow_last;

  always_ff @(posedge monitor_clock) begin
    timing_slow_last <= timing_slow;
    window_bad       <= 1'b0;

    if (monitor_reset) begin
      window_count       <= '0;
      edge_count         <= '0;
      quiet_count        <= '0;
      good_windows       <= '0;
      unlocked_in_window <= 1'b1;
    end else begin
      window_count <= window_count + 1'b1;
      if (!left_locked_monitor)
        unlocked_in_window <= 1'b1;

      // Close the window, which counts for the hold only if the left PLL stayed locked
      if (window_count == WINDOW_BITS'(WINDOW_CYCLES - 1)) begin
        edge_count         <= COUNT_BITS'(timing_edge);
        unlocked_in_window <= !left_locked_monitor;
        if (edge_count < COUNT_BITS'(EDGES_MIN) || edge_count > COUNT_BITS'(EDGES_MAX)) begin
          good_windows <= '0;
          window_bad   <= 1'b1;
        end else if (unlocked_in_window) begin
          good_windows <= '0;
        end else if (good_windows != HOLD_BITS'(HOLD_WINDOWS)) begin
          good_windows <= good_windows + 1'b1;
        end
      end else if (timing_edge && edge_count != COUNT_BITS'(EDGES_MAX + 1)) begin
        edge_count <= edge_count + 1'b1;
      end

      // catch a stopped clock well before the window closes
      if (timing_edge)
        quiet_count <= '0;
      else if (quiet_count != STOP_BITS'(STOP_CYCLES))
        quiet_count <= quiet_count + 1'b1;

      if (crossing_stopped || !left_locked_monitor)
        good_windows <= '0;
    end
  end

  assign crossing_stopped = quiet_count == STOP_BITS'(STOP_CYCLES);
  assign crossing_lost    = crossing_stopped || window_bad || !left_locked_monitor;
  assign crossing_back    = good_windows == HOLD_BITS'(HOLD_WINDOWS);

  // switch between the crossing clock and holdover
  // The bridge is a plain mux, so the edge clock is stopped in ECLKSYNCB around the select
  // change. A dead source cannot be stopped, because the stop is taken on its own edges, and
  // the new source can pass one short pulse, so the divider is held in reset as well.
  typedef enum logic [2:0] {
    ON_HOLDOVER,
    STOPPING,
    HOLDING,
    SELECTING,
    STARTING,
    ALIGNING,
    ON_CROSSING
  } switch_state_t;

  localparam int SWITCH_BITS = $clog2(SWITCH_CYCLES + 1);

  switch_state_t          switch_state;
  logic [SWITCH_BITS-1:0] switch_count;
  logic                   target_holdover;
  logic                   align_request;

  always_ff @(posedge monitor_clock) begin
    if (monitor_reset) begin
      switch_state    <= ON_HOLDOVER;
      switch_count    <= '0;
      target_holdover <= 1'b1;
      use_holdover    <= 1'b1;
      left_stop       <= 1'b0;
      divider_reset   <= 1'b0;
    end else begin
      if (switch_count != '0)
        switch_count <= switch_count - 1'b1;

      case (switch_state)
        ON_HOLDOVER:
          if (crossing_back) begin
            target_holdover <= 1'b0;
            left_stop       <= 1'b1;
            switch_count    <= SWITCH_BITS'(SWITCH_CYCLES);
            switch_state    <= STOPPING;
          end

        STOPPING:
          if (switch_count == '0) begin
            divider_reset <= 1'b1;
            switch_count  <= SWITCH_BITS'(SWITCH_CYCLES);
            switch_state  <= HOLDING;
          end

        HOLDING:
          if (switch_count == '0) begin
            use_holdover <= target_holdover;
            switch_count <= SWITCH_BITS'(SWITCH_CYCLES);
            switch_state <= SELECTING;
          end

        SELECTING:
          if (switch_count == '0) begin
            left_stop    <= 1'b0;
            switch_count <= SWITCH_BITS'(SWITCH_CYCLES);
            switch_state <= STARTING;
          end

        STARTING:
          if (switch_count == '0) begin
            divider_reset <= 1'b0;
            switch_state  <= use_holdover ? ON_HOLDOVER : ALIGNING;
          end

        ALIGNING, ON_CROSSING:
          if (crossing_lost) begin
            target_holdover <= 1'b1;
            left_stop       <= 1'b1;
            switch_count    <= SWITCH_BITS'(SWITCH_CYCLES);
            switch_state    <= STOPPING;
          end else if (switch_state == ALIGNING && align_done_monitor) begin
            switch_state <= ON_CROSSING;
          end

        default:
          switch_state <= ON_HOLDOVER;
      endcase
    end
  end

  assign align_request = switch_state == ALIGNING || switch_state == ON_CROSSING;

  // core reset: held from configuration until the core clock first runs, and stretched on a soft reset
  logic       core_running;
  logic       core_started;
  logic       soft_toggle_monitor;
  logic       soft_toggle_last;
  logic [3:0] soft_count;
  logic       core_reset_request = 1'b1;

  assign core_running = (switch_state == ON_HOLDOVER && holdover_locked_monitor)
                        || switch_state == ALIGNING || switch_state == ON_CROSSING;

  always_ff @(posedge monitor_clock) begin
    soft_toggle_last <= soft_toggle_monitor;

    if (monitor_reset) begin
      core_started <= 1'b0;
      soft_count   <= '0;
    end else begin
      if (core_running)
        core_started <= 1'b1;
      if (soft_toggle_monitor != soft_toggle_last)
        soft_count <= '1;
      else if (soft_count != '0)
        soft_count <= soft_count - 4'd1;
    end
  end

  // Register every level that leaves the domain, so no LUT output can glitch into a synchronizer
  logic core_reset_request_raw;
  logic core_up_raw;

  assign core_reset_request_raw = monitor_reset || !core_started || soft_count != '0;
  assign core_up_raw            = core_running && !core_reset_request_raw && !core_reset_monitor;

  logic core_up_out = 1'b0;

  always_ff @(posedge monitor_clock) begin
    core_reset_request <= core_reset_request_raw;
    core_up_out        <= core_up_raw;
  end

  assign core_up = core_up_out;

  // hold the Ethernet domain until its PLL has stayed locked
  localparam int SETTLE_BITS = $clog2(SETTLE_CYCLES + 1);

  logic [SETTLE_BITS-1:0] ethernet_settle;
  logic                   ethernet_stable;

  always_ff @(posedge monitor_clock)
    if (monitor_reset || !ethernet_locked_monitor)
      ethernet_settle <= '0;
    else if (!ethernet_stable)
      ethernet_settle <= ethernet_settle + 1'b1;

  assign ethernet_stable = ethernet_settle == SETTLE_BITS'(SETTLE_CYCLES);

  logic ethernet_stable_out = 1'b0;
  logic align_request_out   = 1'b0;
  logic on_crossing_out     = 1'b0;

  always_ff @(posedge monitor_clock) begin
    ethernet_stable_out <= ethernet_stable;
    align_request_out   <= align_request;
    on_crossing_out     <= switch_state == ON_CROSSING;
  end

  // domain resets, asserted from configuration
  sl_reset_synchronizer core_reset_sync (
    .clk     (core_clock),
    .request (core_reset_request),
    .rst     (core_reset)
  );

  sl_reset_synchronizer ethernet_reset_sync (
    .clk     (ethernet_clock),
    .request (!ethernet_stable_out),
    .rst     (ethernet_reset)
  );

  // soft reset request as a toggle, so a one-cycle pulse is not lost
  logic soft_toggle = 1'b0;

  always_ff @(posedge core_clock)
    if (soft_reset)
      soft_toggle <= !soft_toggle;

  // status into the core domain
  logic align_request_core;
  logic aligner_reset;

  sl_synchronizer #(.WIDTH(5), .INIT(5'b00001)) core_inputs (
    .clk (core_clock),
    .d   ({on_crossing_out, use_holdover, ethernet_stable_out, align_request_out, monitor_reset}),
    .q   ({crossing_locked, holdover, ethernet_locked, align_request_core, aligner_reset})
  );

  sl_synchronizer #(.WIDTH(1)) soft_back (
    .clk (monitor_clock),
    .d   (soft_toggle),
    .q   (soft_toggle_monitor)
  );

  // set the core phase from the crossing clock
  // The sample is taken on the core edge from the phase-shifted crossing clock. Its
  // edges sit half an edge-clock period away from every core edge of either divider
  // phase, which is the timing margin of this crossing.
  typedef enum logic [1:0] {
    ALIGN_IDLE,
    ALIGN_SETTLE,
    ALIGN_CHECK,
    ALIGN_DONE
  } align_state_t;

  // Start the aligner and the strobe phase at their configuration values, so that the strobe is
  // defined on holdover before the first alignment
  align_state_t align_state    = ALIGN_IDLE;
  logic [3:0]   align_wait     = '0;
  logic         phase_sample   = 1'b0;
  logic [1:0]   sample_history = '0;
  logic [1:0]   sample_highs;
  logic [1:0]   crossing_phase = '0;
  logic [1:0]   crossing_phase_next;

  assign sample_highs = 2'(phase_sample) + 2'(sample_history[0]) + 2'(sample_history[1]);

  always_ff @(posedge core_clock) begin
    phase_sample   <= crossing_phase_clock;
    sample_history <= {sample_history[0], phase_sample};
    core_alignwd   <= 1'b0;

    if (aligner_reset) begin
      align_state <= ALIGN_IDLE;
      align_wait  <= '0;
    end else begin
      if (align_wait != '0)
        align_wait <= align_wait - 4'd1;

      case (align_state)
        ALIGN_IDLE:
          if (align_request_core) begin
            align_wait  <= 4'd12;
            align_state <= ALIGN_SETTLE;
          end

        ALIGN_SETTLE:
          if (!align_request_core)
            align_state <= ALIGN_IDLE;
          else if (align_wait == '0)
            align_state <= ALIGN_CHECK;

        // One high sample in three is the wanted divider phase, two means one edge-clock period off
        ALIGN_CHECK:
          if (!align_request_core) begin
            align_state <= ALIGN_IDLE;
          end else if (sample_highs == 2'd1) begin
            align_state <= ALIGN_DONE;
          end else begin
            core_alignwd <= sample_highs == 2'd2;
            align_wait   <= 4'd12;
            align_state  <= ALIGN_SETTLE;
          end

        ALIGN_DONE:
          if (!align_request_core)
            align_state <= ALIGN_IDLE;

        default:
          align_state <= ALIGN_IDLE;
      endcase
    end
  end

  // Register the done flag before it crosses to the monitor, because the state decode can glitch
  // when both state bits change
  always_ff @(posedge core_clock)
    align_done <= align_state == ALIGN_DONE;

  // crossing strobe, free-running and re-phased from the sample while aligned
  always_comb begin
    if ((align_state == ALIGN_CHECK || align_state == ALIGN_DONE) && phase_sample)
      crossing_phase_next = 2'd2;
    else if (crossing_phase == 2'd2)
      crossing_phase_next = 2'd0;
    else
      crossing_phase_next = crossing_phase + 2'd1;
  end

  always_ff @(posedge core_clock) begin
    crossing_phase <= crossing_phase_next;
    core_strobe    <= crossing_phase_next == 2'd0;
  end

endmodule

// Two-flop synchronizer

/* verilator lint_off DECLFILENAME */
module sl_synchronizer #(
  parameter int               WIDTH = 1,
  parameter logic [WIDTH-1:0] INIT  = '0
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  (* async_reg = "true" *) logic [WIDTH-1:0] first  = INIT;
  (* async_reg = "true" *) logic [WIDTH-1:0] second = INIT;

  always_ff @(posedge clk) begin
    first  <= d;
    second <= first;
  end

  assign q = second;

endmodule

// Reset synchronizer

module sl_reset_synchronizer (
  input  logic clk,
  input  logic request,
  output logic rst
);

  // Start in reset at configuration, because the clock may not run yet
  (* async_reg = "true" *) logic first  = 1'b1;
  (* async_reg = "true" *) logic second = 1'b1;
  logic third = 1'b1;

  always_ff @(posedge clk) begin
    first  <= request;
    second <= first;
    third  <= second;
  end

  assign rst = third;

endmodule
