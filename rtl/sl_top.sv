// Sector logic top level

module sl_top
  import sl_pkg::*;
#(
  parameter logic [47:0] MAC_ADDRESS    = 48'h02_53_4C_00_00_01,
  parameter logic [31:0] IP_ADDRESS     = 32'hC0_A8_0A_0A,
  parameter logic [4:0]  PHY_ADDRESS    = 5'd0,
  parameter logic        FIELD_IMAGE    = 1'b0,
  // Simulation can shorten the start: monitor hold windows, PHY reset length and MDIO set-up wait
  parameter int          HOLD_WINDOWS   = 16,
  parameter int          PHY_RESET_BITS = 19,
  parameter int          MDIO_SETUP_WAIT = 131072
) (
  // trigger lanes
  input  logic [31:0] hit_lane,
  input  logic [1:0]  reserved_lane,
  input  logic        timing_clock,
  input  logic        command_lane,
  output logic [2:0]  output_lane,

  // Ethernet PHY
  input  logic        rgmii_rx_clock,
  input  logic        rgmii_rx_control,
  input  logic [3:0]  rgmii_rx_data,
  output logic        rgmii_tx_clock,
  output logic        rgmii_tx_control,
  output logic [3:0]  rgmii_tx_data,
  output logic        mdio_clock,
  inout  wire         mdio_data,
  output logic        phy_reset_n,
  input  logic        phy_clock,

  // configuration flash
  output logic        flash_select_n,
  inout  wire  [3:0]  flash_data,

  // reconfiguration request, open drain to PROGRAMN on the board
  output wire         reconfigure_n
);

  // unit latencies in core cycles
  localparam int ROUTER_CYCLES  = 3;
  localparam int MATCHER_CYCLES = 14;
  localparam int GATHER_CYCLES  = 2;
  localparam int FILTER_CYCLES  = 1;
  localparam int RANK_CYCLES    = 3;
  localparam int SCATTER_CYCLES = 2;
  localparam int MERGE_CYCLES   = merge_cycles(FIELD_IMAGE);
  localparam int COLLECT_CYCLES = 2;
  localparam int SORT_CYCLES    = 7;
  localparam int FRAME_CYCLES   = 1;
  localparam int MIDDLE_CYCLES  = ROUTER_CYCLES + MATCHER_CYCLES + GATHER_CYCLES + FILTER_CYCLES + RANK_CYCLES
                                  + SCATTER_CYCLES + MERGE_CYCLES + COLLECT_CYCLES + SORT_CYCLES + FRAME_CYCLES;

  // Segment delay of the field image in crossings, from the hit read to the merge entry (T) and on to the
  // compare (W). The merge unit compares 5 cycles after its in_strobe, and the read registers of the lane
  // block come before its out_strobe.
  localparam int READ_CYCLES    = 2;
  localparam int COMPARE_CYCLES = 5;
  localparam int ENTRY_CYCLES   = READ_CYCLES + ROUTER_CYCLES + MATCHER_CYCLES + GATHER_CYCLES + FILTER_CYCLES
                                  + RANK_CYCLES + SCATTER_CYCLES;
  localparam int SEGMENT_DELAY  = (ENTRY_CYCLES + COMPARE_CYCLES - 4) / CROSSING_CYCLES;

  // output pad that the build keeps free, and readout event length
  localparam int PAD_RESERVED   = FIELD_IMAGE ? 1 : 9;
  localparam int EVENT_WORDS    = event_words(FIELD_IMAGE);

  // clocks and resets
  logic left_edge_clock;
  logic core_clock;
  logic core_reset;
  logic core_strobe;
  logic right_edge_clock;
  // The lane block takes the core clock and reset for the right banks too
  /* verilator lint_off UNUSEDSIGNAL */
  logic right_word_clock;
  logic right_reset;
  /* verilator lint_on UNUSEDSIGNAL */
  logic ethernet_clock;
  logic ethernet_clock_90;
  logic monitor_clock;
  logic ethernet_reset;
  logic monitor_reset;
  logic core_up;
  logic crossing_locked;
  logic holdover;
  logic right_locked;
  logic ethernet_locked;
  logic soft_reset;
  logic clock_switching;

  sl_clocking #(
    .HOLD_WINDOWS   (HOLD_WINDOWS),
    .PHY_RESET_BITS (PHY_RESET_BITS)
  ) clocks (
    .timing_clock,
    .phy_clock,
    .left_edge_clock,
    .core_clock,
    .core_reset,
    .core_strobe,
    .soft_reset,
    .clock_switching,
    .right_edge_clock,
    .right_word_clock,
    .right_reset,
    .ethernet_clock,
    .ethernet_clock_90,
    .ethernet_reset,
    .monitor_clock,
    .monitor_reset,
    .core_up,
    .phy_reset_n,
    .crossing_locked,
    .holdover,
    .right_locked,
    .ethernet_locked
  );

  // register bus, mastered by the Ethernet unit
  logic        bus_request;
  logic        bus_write;
  logic [15:0] bus_address;
  logic [31:0] bus_write_data;
  logic        bus_done;
  logic        bus_error;
  logic [1:0]  bus_reason;
  logic [31:0] bus_read_data;


  // lanes
  logic                 active_bank;
  logic                 measure;
  logic                 reference_write;
  logic [8:0]           reference_value;
  logic [NUM_LANES-1:0] force_mask;
  logic                 retrain;
  logic                 lanes_strobe;
  logic                 lanes_strobe_next;
  logic                 lanes_bank;
  logic [3:0]           lanes_index;
  logic [4:0]           lanes_skip;
  logic                 lanes_skip_strobe;
  logic [NUM_HITS-1:0]  hits;
  logic [NUM_LANES-1:0] lane_mask;
  logic [NUM_LANES-1:0] lane_up;
  logic [NUM_LANES-1:0] lane_late;
  logic [31:0][15:0]    lane_errors;
  logic [31:0][7:0]     lane_arrival;
  logic [7:0]           reference_arrival;
  logic                 reference_valid;
  logic [6:0]           read_lag;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                 preset_pending;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 command_up;
  logic                 command_strobe;
  logic [9:0]           command_word;
  logic                 command_valid;
  logic                 command_valid_next;
  logic [15:0]          command_errors;
  logic [7:0]           command_arrival;
  logic                 command_arrival_valid;
  logic [1:0][15:0]     reserved_activity;

  // segment lanes and check settings
  logic [8:0]           crossing_number_read;
  logic                 crossing_synchronized_read;
  logic [9:0]           inner_control;
  logic [1:0]           segment_force_mask;
  logic                 segment_strobe;
  logic [1:0][9:0]      segment_word;
  logic [1:0]           segment_mask;
  logic [9:0]           segment_control;
  logic [1:0]           segment_lane_masked;
  logic [1:0]           segment_up;
  logic [1:0]           segment_late;
  logic [1:0][15:0]     segment_errors;
  logic [1:0][7:0]      segment_arrival;
  logic [1:0][3:0]      segment_lag;
  logic [1:0]           segment_measured;

  // Preset the alignment count when the core comes out of reset or holdover.
  // core_up rises at least 2 monitor cycles (5 core cycles) after core_reset falls,
  // so the preset never reaches a unit that is still in reset.
  logic core_up_core;
  logic core_up_last;
  logic preset;

  sl_synchronizer #(.WIDTH(1)) core_up_sync (
    .clk (core_clock),
    .d   (core_up),
    .q   (core_up_core)
  );

  always_ff @(posedge core_clock) begin
    core_up_last <= core_up_core;
    preset       <= core_up_core && !core_up_last;
  end

  // Give every core unit a registered reset branch of its own, so that no reset net
  // crosses the die in one cycle. Every unit leaves reset 2 cycles after core_reset,
  // and the lane block adds its second stage per side.
  logic lanes_reset;

  sl_reset_tree #(.STAGES(1)) lanes_reset_tree (
    .clk       (core_clock),
    .reset_in  (core_reset),
    .reset_out (lanes_reset)
  );

  sl_lanes #(
    .FIELD_IMAGE   (FIELD_IMAGE),
    .SEGMENT_DELAY (SEGMENT_DELAY)
  ) lanes (
    .hit_lane,
    .command_lane,
    .reserved_lane,
    .left_edge_clock,
    .core_clock,
    .core_reset            (lanes_reset),
    .right_edge_clock,
    .right_phase           (5'd0),
    .core_strobe,
    .bank                  (active_bank),
    .measure,
    .reference_write,
    .reference_write_value (reference_value[7:0]),
    .reference_write_valid (reference_value[8]),
    .force_mask,
    .retrain,
    .preset,
    .clock_switching,
    .out_strobe            (lanes_strobe),
    .out_strobe_next       (lanes_strobe_next),
    .out_bank              (lanes_bank),
    .out_index             (lanes_index),
    .out_skip              (lanes_skip),
    .out_skip_strobe       (lanes_skip_strobe),
    .hits,
    .lane_mask,
    .lane_up,
    .lane_late,
    .lane_errors,
    .lane_arrival,
    .reference_arrival,
    .reference_valid,
    .read_lag,
    .preset_pending,
    .command_strobe,
    .command_word,
    .command_valid,
    .command_valid_next,
    .command_up,
    .command_errors,
    .command_arrival,
    .command_arrival_valid,
    .reserved_activity,
    .crossing_number       (crossing_number_read),
    .crossing_synchronized (crossing_synchronized_read),
    .inner_control,
    .segment_force_mask,
    .segment_strobe,
    .segment_word,
    .segment_mask,
    .segment_control,
    .segment_lane_masked,
    .segment_up,
    .segment_late,
    .segment_errors,
    .segment_arrival,
    .segment_lag,
    .segment_measured
  );

  // router
  logic                      routed_wire_strobe  [NUM_WIRE_MATCHERS];
  logic                      routed_wire_bank    [NUM_WIRE_MATCHERS];
  logic [3:0]                routed_wire_index   [NUM_WIRE_MATCHERS];
  logic [NUM_WIRE_HITS-1:0]  wire_hits           [NUM_WIRE_MATCHERS];
  logic                      routed_strip_strobe [NUM_STRIP_MATCHERS];
  logic                      routed_strip_bank   [NUM_STRIP_MATCHERS];
  logic [3:0]                routed_strip_index  [NUM_STRIP_MATCHERS];
  logic [NUM_STRIP_HITS-1:0] strip_hits          [NUM_STRIP_MATCHERS];

  sl_router router (
    .clk          (core_clock),
    .in_strobe    (lanes_strobe),
    .in_bank      (lanes_bank),
    .in_index     (lanes_index),
    .hits,
    .wire_strobe  (routed_wire_strobe),
    .wire_bank    (routed_wire_bank),
    .wire_index   (routed_wire_index),
    .wire_hits,
    .strip_strobe (routed_strip_strobe),
    .strip_bank   (routed_strip_bank),
    .strip_index  (routed_strip_index),
    .strip_hits
  );

  // Pipeline the table writes twice, once near the loader and once per quarter.
  // The quarter copies carry keep, so that opt_merge leaves four of them, and
  // they are packed, because an unpacked array element loses keep in synthesis.
  table_write_t table_write;
  table_write_t table_write_spine;
  table_write_t [NUM_MERGE_UNITS-1:0] table_write_quarter;

  always_ff @(posedge core_clock)
    table_write_spine <= table_write;

  for (genvar q = 0; q < NUM_MERGE_UNITS; q++) begin : table_copy
    (* keep *)
    always_ff @(posedge core_clock)
      table_write_quarter[q] <= table_write_spine;
  end

  // pattern matchers
  logic         wire_strobe  [NUM_WIRE_MATCHERS];
  logic         wire_bank    [NUM_WIRE_MATCHERS];
  logic [3:0]   wire_index   [NUM_WIRE_MATCHERS];
  wire_track_t  wire_track   [NUM_WIRE_MATCHERS];
  logic         strip_strobe [NUM_STRIP_MATCHERS];
  logic         strip_bank   [NUM_STRIP_MATCHERS];
  logic [3:0]   strip_index  [NUM_STRIP_MATCHERS];
  strip_track_t strip_track  [NUM_STRIP_MATCHERS];

  for (genvar m = 0; m < NUM_WIRE_MATCHERS; m++) begin : wire_unit
    logic matcher_reset;

    sl_reset_tree #(.STAGES(2)) reset_tree (
      .clk       (core_clock),
      .reset_in  (core_reset),
      .reset_out (matcher_reset)
    );

    sl_wire_matcher #(.MATCHER(m)) matcher (
      .clk         (core_clock),
      .rst         (matcher_reset),
      .in_strobe   (routed_wire_strobe[m]),
      .in_bank     (routed_wire_bank[m]),
      .in_index    (routed_wire_index[m]),
      .wire_hits   (wire_hits[m]),
      .table_write (table_write_quarter[m / 4]),
      .out_strobe  (wire_strobe[m]),
      .out_bank    (wire_bank[m]),
      .out_index   (wire_index[m]),
      .track       (wire_track[m])
    );
  end

  for (genvar s = 0; s < NUM_STRIP_MATCHERS; s++) begin : strip_unit
    logic matcher_reset;

    sl_reset_tree #(.STAGES(2)) reset_tree (
      .clk       (core_clock),
      .reset_in  (core_reset),
      .reset_out (matcher_reset)
    );

    sl_strip_matcher #(.MATCHER(s)) matcher (
      .clk         (core_clock),
      .rst         (matcher_reset),
      .in_strobe   (routed_strip_strobe[s]),
      .in_bank     (routed_strip_bank[s]),
      .in_index    (routed_strip_index[s]),
      .strip_hits  (strip_hits[s]),
      .table_write (table_write_quarter[s / 2]),
      .out_strobe  (strip_strobe[s]),
      .out_bank    (strip_bank[s]),
      .out_index   (strip_index[s]),
      .track       (strip_track[s])
    );
  end

  // Bring the tracks of every matcher to the edge filters through two registers,
  // because the matchers span the die and the filters compare neighbours at once
  logic         wire_gathered_strobe;
  logic         wire_gathered_bank;
  logic [3:0]   wire_gathered_index;
  wire_track_t  wire_gather [GATHER_CYCLES][NUM_WIRE_MATCHERS];
  logic         strip_gathered_strobe;
  logic         strip_gathered_bank;
  logic [3:0]   strip_gathered_index;
  strip_track_t strip_gather [GATHER_CYCLES][NUM_STRIP_MATCHERS];

  always_ff @(posedge core_clock) begin
    wire_gather[0]  <= wire_track;
    strip_gather[0] <= strip_track;
    for (int k = 1; k < GATHER_CYCLES; k++) begin
      wire_gather[k]  <= wire_gather[k - 1];
      strip_gather[k] <= strip_gather[k - 1];
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  logic wire_gather_reset;

  sl_reset_tree #(.STAGES(2)) wire_gather_reset_tree (
    .clk       (core_clock),
    .reset_in  (core_reset),
    .reset_out (wire_gather_reset)
  );

  sl_tag_delay #(.LATENCY(GATHER_CYCLES)) wire_gather_tag (
    .clk        (core_clock),
    .rst        (wire_gather_reset),
    .in_strobe  (wire_strobe[0]),
    .in_bank    (wire_bank[0]),
    .in_index   (wire_index[0]),
    .strobe     (),
    .bank       (),
    .out_strobe (wire_gathered_strobe),
    .out_bank   (wire_gathered_bank),
    .out_index  (wire_gathered_index)
  );

  logic strip_gather_reset;

  sl_reset_tree #(.STAGES(2)) strip_gather_reset_tree (
    .clk       (core_clock),
    .reset_in  (core_reset),
    .reset_out (strip_gather_reset)
  );

  sl_tag_delay #(.LATENCY(GATHER_CYCLES)) strip_gather_tag (
    .clk        (core_clock),
    .rst        (strip_gather_reset),
    .in_strobe  (strip_strobe[0]),
    .in_bank    (strip_bank[0]),
    .in_index   (strip_index[0]),
    .strobe     (),
    .bank       (),
    .out_strobe (strip_gathered_strobe),
    .out_bank   (strip_gathered_bank),
    .out_index  (strip_gathered_index)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // edge duplicates
  logic        wire_filtered_strobe;
  logic        wire_filtered_bank;
  logic [3:0]  wire_filtered_index;
  wire_track_t wire_filtered [NUM_WIRE_MATCHERS];

  logic wire_filter_reset;

  sl_reset_tree #(.STAGES(2)) wire_filter_reset_tree (
    .clk       (core_clock),
    .reset_in  (core_reset),
    .reset_out (wire_filter_reset)
  );

  sl_edge_filter #(.COUNT(NUM_WIRE_MATCHERS), .track_t(wire_track_t)) wire_filter (
    .clk        (core_clock),
    .rst        (wire_filter_reset),
    .in_strobe  (wire_gathered_strobe),
    .in_bank    (wire_gathered_bank),
    .in_index   (wire_gathered_index),
    .in_track   (wire_gather[GATHER_CYCLES-1]),
    .out_strobe (wire_filtered_strobe),
    .out_bank   (wire_filtered_bank),
    .out_index  (wire_filtered_index),
    .out_track  (wire_filtered)
  );

  logic         strip_filtered_strobe;
  logic         strip_filtered_bank;
  logic [3:0]   strip_filtered_index;
  strip_track_t strip_filtered [NUM_STRIP_MATCHERS];

  logic strip_filter_reset;

  sl_reset_tree #(.STAGES(2)) strip_filter_reset_tree (
    .clk       (core_clock),
    .reset_in  (core_reset),
    .reset_out (strip_filter_reset)
  );

  sl_edge_filter #(.COUNT(NUM_STRIP_MATCHERS), .track_t(strip_track_t)) strip_filter (
    .clk        (core_clock),
    .rst        (strip_filter_reset),
    .in_strobe  (strip_gathered_strobe),
    .in_bank    (strip_gathered_bank),
    .in_index   (strip_gathered_index),
    .in_track   (strip_gather[GATHER_CYCLES-1]),
    .out_strobe (strip_filtered_strobe),
    .out_bank   (strip_filtered_bank),
    .out_index  (strip_filtered_index),
    .out_track  (strip_filtered)
  );

  // strip ranking
  logic         slot_strobe;
  logic         slot_bank;
  logic [3:0]   slot_index;
  strip_track_t slot [NUM_STRIP_SLOTS];

  logic strip_rank_reset;

  sl_reset_tree #(.STAGES(2)) strip_rank_reset_tree (
    .clk       (core_clock),
    .reset_in  (core_reset),
    .reset_out (strip_rank_reset)
  );

  sl_strip_rank strip_rank (
    .clk        (core_clock),
    .rst        (strip_rank_reset),
    .in_strobe  (strip_filtered_strobe),
    .in_bank    (strip_filtered_bank),
    .in_index   (strip_filtered_index),
    .in_track   (strip_filtered),
    .out_strobe (slot_strobe),
    .out_bank   (slot_bank),
    .out_index  (slot_index),
    .out_slot   (slot)
  );

  // Delay the wire tracks by the ranking latency, so they meet their strip slots
  wire_track_t wire_delayed [RANK_CYCLES][NUM_WIRE_MATCHERS];
  logic        wire_delayed_strobe;

  always_ff @(posedge core_clock) begin
    wire_delayed[0] <= wire_filtered;
    for (int i = 1; i < RANK_CYCLES; i++)
      wire_delayed[i] <= wire_delayed[i-1];
  end

  /* verilator lint_off PINCONNECTEMPTY */
  logic wire_delayed_reset;

  sl_reset_tree #(.STAGES(2)) wire_delayed_reset_tree (
    .clk       (core_clock),
    .reset_in  (core_reset),
    .reset_out (wire_delayed_reset)
  );

  sl_tag_delay #(.LATENCY(RANK_CYCLES)) wire_delayed_tag (
    .clk        (core_clock),
    .rst        (wire_delayed_reset),
    .in_strobe  (wire_filtered_strobe),
    .in_bank    (wire_filtered_bank),
    .in_index   (wire_filtered_index),
    .strobe     (),
    .bank       (),
    .out_strobe (wire_delayed_strobe),
    .out_bank   (),
    .out_index  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // merge units
  logic        merge_strobe [NUM_MERGE_UNITS];
  logic        merge_bank   [NUM_MERGE_UNITS];
  logic [3:0]  merge_index  [NUM_MERGE_UNITS];
  wire_track_t merged_track [NUM_WIRE_MATCHERS];
  partner_t    first        [NUM_WIRE_MATCHERS];
  partner_t    second       [NUM_WIRE_MATCHERS];
  logic        merge_check_active [NUM_MERGE_UNITS];
  logic [1:0]  merge_segment_mask [NUM_MERGE_UNITS];
  logic [2:0]  merge_kept         [NUM_MERGE_UNITS];
  logic [2:0]  merge_dropped      [NUM_MERGE_UNITS];

  for (genvar q = 0; q < NUM_MERGE_UNITS; q++) begin : merge
    logic [SCATTER_CYCLES-1:0][5:0] unit_tag;
    logic         unit_strobe;
    logic         unit_bank;
    logic [3:0]   unit_index;
    strip_track_t [SCATTER_CYCLES-1:0][NUM_STRIP_SLOTS-1:0] unit_slot_copy;
    strip_track_t unit_slot   [NUM_STRIP_SLOTS];
    wire_track_t  unit_track  [SCATTER_CYCLES][4];
    wire_track_t  unit_out    [4];
    partner_t     unit_first  [4];
    partner_t     unit_second [4];

    // Give each merge unit its own two copies of the slots, the tracks and the tag. The
    // first can sit halfway, and the window address logic sits right behind the second.
    (* keep *)
    always_ff @(posedge core_clock) begin
      unit_tag[0] <= {slot_strobe, slot_bank, slot_index};
      for (int k = 0; k < NUM_STRIP_SLOTS; k++)
        unit_slot_copy[0][k] <= slot[k];
      for (int i = 0; i < 4; i++)
        unit_track[0][i] <= wire_delayed[RANK_CYCLES-1][4 * q + i];
      for (int c = 1; c < SCATTER_CYCLES; c++) begin
        unit_tag[c]       <= unit_tag[c - 1];
        unit_slot_copy[c] <= unit_slot_copy[c - 1];
        unit_track[c]     <= unit_track[c - 1];
      end
    end

    assign {unit_strobe, unit_bank, unit_index} = unit_tag[SCATTER_CYCLES-1];

    for (genvar k = 0; k < NUM_STRIP_SLOTS; k++) begin : slot_connect
      assign unit_slot[k] = unit_slot_copy[SCATTER_CYCLES-1][k];
    end

    // Give each merge unit its own two copies of the segments too, which reach it 4 cycles after the tracks
    logic            unit_segment_strobe;
    logic [1:0][9:0] unit_segment_word;
    logic [1:0]      unit_segment_mask;
    logic [9:0]      unit_segment_control;

    if (FIELD_IMAGE) begin : segment_scatter
      logic [SCATTER_CYCLES-1:0][32:0] unit_segment;

      (* keep *)
      always_ff @(posedge core_clock) begin
        unit_segment[0] <= {segment_strobe, segment_word, segment_mask, segment_control};
        for (int c = 1; c < SCATTER_CYCLES; c++)
          unit_segment[c] <= unit_segment[c - 1];
      end

      assign {unit_segment_strobe, unit_segment_word, unit_segment_mask, unit_segment_control}
        = unit_segment[SCATTER_CYCLES-1];
    end else begin : no_segment_scatter
      assign unit_segment_strobe  = 1'b0;
      assign unit_segment_word    = '0;
      assign unit_segment_mask    = 2'b00;
      assign unit_segment_control = 10'd0;
    end

    for (genvar i = 0; i < 4; i++) begin : connect
      assign merged_track[4 * q + i] = unit_out[i];
      assign first[4 * q + i]        = unit_first[i];
      assign second[4 * q + i]       = unit_second[i];
    end

    logic unit_reset;

    sl_reset_tree #(.STAGES(2)) reset_tree (
      .clk       (core_clock),
      .reset_in  (core_reset),
      .reset_out (unit_reset)
    );

    sl_merge #(.UNIT(q), .FIELD_IMAGE(FIELD_IMAGE)) unit (
      .clk         (core_clock),
      .rst         (unit_reset),
      .in_strobe   (unit_strobe),
      .in_bank     (unit_bank),
      .in_index    (unit_index),
      .in_track    (unit_track[SCATTER_CYCLES-1]),
      .in_slot     (unit_slot),
      .table_write (table_write_quarter[q]),
      .out_strobe  (merge_strobe[q]),
      .out_bank    (merge_bank[q]),
      .out_index   (merge_index[q]),
      .out_track   (unit_out),
      .first       (unit_first),
      .second      (unit_second),
      .segment_strobe   (unit_segment_strobe),
      .segment_word     (unit_segment_word),
      .segment_mask     (unit_segment_mask),
      .segment_control  (unit_segment_control),
      .out_check_active (merge_check_active[q]),
      .out_segment_mask (merge_segment_mask[q]),
      .out_kept         (merge_kept[q]),
      .out_dropped      (merge_dropped[q])
    );
  end

  // Collect the merge outputs beside the sort through two registers, since the
  // merge units sit beside their window RAMs in the middle rows
  logic        collected_strobe;
  logic        collected_bank;
  logic [3:0]  collected_index;
  wire_track_t collected_track  [COLLECT_CYCLES][NUM_WIRE_MATCHERS];
  partner_t    collected_first  [COLLECT_CYCLES][NUM_WIRE_MATCHERS];
  partner_t    collected_second [COLLECT_CYCLES][NUM_WIRE_MATCHERS];

  always_ff @(posedge core_clock) begin
    collected_track[0]  <= merged_track;
    collected_first[0]  <= first;
    collected_second[0] <= second;
    for (int k = 1; k < COLLECT_CYCLES; k++) begin
      collected_track[k]  <= collected_track[k - 1];
      collected_first[k]  <= collected_first[k - 1];
      collected_second[k] <= collected_second[k - 1];
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  logic collect_reset;

  sl_reset_tree #(.STAGES(2)) collect_reset_tree (
    .clk       (core_clock),
    .reset_in  (core_reset),
    .reset_out (collect_reset)
  );

  sl_tag_delay #(.LATENCY(COLLECT_CYCLES)) collect_tag (
    .clk        (core_clock),
    .rst        (collect_reset),
    .in_strobe  (merge_strobe[0]),
    .in_bank    (merge_bank[0]),
    .in_index   (merge_index[0]),
    .strobe     (),
    .bank       (),
    .out_strobe (collected_strobe),
    .out_bank   (collected_bank),
    .out_index  (collected_index)
  );

  // Delay the strip slots across the scatter, the merge and the collect registers
  localparam int SLOT_CYCLES = SCATTER_CYCLES + MERGE_CYCLES + COLLECT_CYCLES;
  strip_track_t         slot_delayed [SLOT_CYCLES][NUM_STRIP_SLOTS];
  logic [SLOT_CYCLES:1] slot_delayed_strobe;

  always_ff @(posedge core_clock) begin
    slot_delayed[0] <= slot;
    for (int i = 1; i < SLOT_CYCLES; i++)
      slot_delayed[i] <= slot_delayed[i-1];
  end

  logic slot_delayed_reset;

  sl_reset_tree #(.STAGES(2)) slot_delayed_reset_tree (
    .clk       (core_clock),
    .reset_in  (core_reset),
    .reset_out (slot_delayed_reset)
  );

  sl_tag_delay #(.LATENCY(SLOT_CYCLES)) slot_delayed_tag (
    .clk        (core_clock),
    .rst        (slot_delayed_reset),
    .in_strobe  (slot_strobe),
    .in_bank    (slot_bank),
    .in_index   (slot_index),
    .strobe     (slot_delayed_strobe),
    .bank       (),
    .out_strobe (),
    .out_bank   (),
    .out_index  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

`ifndef SYNTHESIS
  // Stop on a latency mismatch between the paths that meet at a unit
  logic check_reset;

  sl_reset_tree #(.STAGES(2)) check_reset_tree (
    .clk       (core_clock),
    .reset_in  (core_reset),
    .reset_out (check_reset)
  );

  always @(posedge core_clock)
    if (!check_reset) begin
      assert (wire_delayed_strobe == slot_strobe)
        else $error("wire tracks and strip slots reach the merge units in different cycles");
      for (int q = 0; q < NUM_MERGE_UNITS; q++)
        assert (merge_strobe[q] == slot_delayed_strobe[SCATTER_CYCLES + MERGE_CYCLES])
          else $error("merge unit %0d and the delayed strip slots reach the sort in different cycles", q);
      assert (collected_strobe == slot_delayed_strobe[SLOT_CYCLES])
        else $error("the merge outputs and the delayed strip slots reach the sort in different cycles");
    end
`endif

  // sort
  logic       sort_strobe;
  logic       sort_bank;
  logic [3:0] sort_index;
  candidate_t candidate [2];

  logic sort_reset;

  sl_reset_tree #(.STAGES(2)) sort_reset_tree (
    .clk       (core_clock),
    .reset_in  (core_reset),
    .reset_out (sort_reset)
  );

  sl_sort sort (
    .clk        (core_clock),
    .rst        (sort_reset),
    .in_strobe  (collected_strobe),
    .in_bank    (collected_bank),
    .in_index   (collected_index),
    .in_track   (collected_track[COLLECT_CYCLES-1]),
    .first      (collected_first[COLLECT_CYCLES-1]),
    .second     (collected_second[COLLECT_CYCLES-1]),
    .in_slot    (slot_delayed[SLOT_CYCLES-1]),
    .out_strobe (sort_strobe),
    .out_bank   (sort_bank),
    .out_index  (sort_index),
    .candidate
  );

  // Carry the check of each crossing from the merge units and its segments from the lane block to its
  // frame, where the frame, the readout and the counters take them with the candidates
  localparam int CHECK_LINE_CYCLES   = COLLECT_CYCLES + SORT_CYCLES;
  localparam int SEGMENT_LINE_CYCLES = MIDDLE_CYCLES - FRAME_CYCLES - CROSSING_CYCLES * SEGMENT_DELAY;
  logic [1:0][9:0] checked_word;
  logic [1:0]      checked_mask;
  logic            checked_active;
  logic [4:0]      checked_kept;
  logic [4:0]      checked_dropped;

  if (FIELD_IMAGE) begin : check_line
    logic [CHECK_LINE_CYCLES-1:0][12:0]   check_delay;
    logic [SEGMENT_LINE_CYCLES-1:0][19:0] segment_delay;

    // Sum the counts of the four units in the first stage
    always_ff @(posedge core_clock) begin
      check_delay[0] <= {merge_check_active[0], merge_segment_mask[0],
                         5'(merge_kept[0]) + 5'(merge_kept[1]) + 5'(merge_kept[2]) + 5'(merge_kept[3]),
                         5'(merge_dropped[0]) + 5'(merge_dropped[1]) + 5'(merge_dropped[2]) + 5'(merge_dropped[3])};
      for (int k = 1; k < CHECK_LINE_CYCLES; k++)
        check_delay[k] <= check_delay[k - 1];
    end

    always_ff @(posedge core_clock) begin
      segment_delay[0] <= segment_word;
      for (int k = 1; k < SEGMENT_LINE_CYCLES; k++)
        segment_delay[k] <= segment_delay[k - 1];
    end

    assign {checked_active, checked_mask, checked_kept, checked_dropped} = check_delay[CHECK_LINE_CYCLES-1];
    assign checked_word = segment_delay[SEGMENT_LINE_CYCLES-1];

`ifndef SYNTHESIS
    // Stop when a crossing reaches its frame without its segments or its check in the taps
    logic [SEGMENT_LINE_CYCLES-1:0] segment_strobe_line;
    logic [CHECK_LINE_CYCLES-1:0]   check_strobe_line;

    always @(posedge core_clock) begin
      segment_strobe_line <= check_reset ? '0 : {segment_strobe_line[SEGMENT_LINE_CYCLES-2:0], segment_strobe};
      check_strobe_line   <= check_reset ? '0 : {check_strobe_line[CHECK_LINE_CYCLES-2:0], merge_strobe[0]};
      if (!check_reset && sort_strobe) begin
        assert (segment_strobe_line[SEGMENT_LINE_CYCLES-1])
          else $error("crossing at the frame without the segment strobe %0d cycles earlier", SEGMENT_LINE_CYCLES);
        assert (check_strobe_line[CHECK_LINE_CYCLES-1])
          else $error("crossing at the frame without the merge strobe %0d cycles earlier", CHECK_LINE_CYCLES);
      end
    end
`endif

    // Units 1 to 3 repeat the active bit and the mask of unit 0
    /* verilator lint_off UNUSEDSIGNAL */
    logic [8:0] unused_check;
    assign unused_check = {merge_check_active[1], merge_check_active[2], merge_check_active[3],
                           merge_segment_mask[1], merge_segment_mask[2], merge_segment_mask[3]};
    /* verilator lint_on UNUSEDSIGNAL */
  end else begin : no_check_line
    /* verilator lint_off UNUSEDSIGNAL */
    logic [68:0] unused_check;
    assign unused_check = {segment_strobe, segment_word, segment_mask, segment_control, merge_check_active[0],
                           merge_check_active[1], merge_check_active[2], merge_check_active[3],
                           merge_segment_mask[0], merge_segment_mask[1], merge_segment_mask[2],
                           merge_segment_mask[3], merge_kept[0], merge_kept[1], merge_kept[2], merge_kept[3],
                           merge_dropped[0], merge_dropped[1], merge_dropped[2], merge_dropped[3]};
    /* verilator lint_on UNUSEDSIGNAL */

    assign checked_word    = '0;
    assign checked_mask    = 2'b11;
    assign checked_active  = 1'b0;
    assign checked_kept    = 5'd0;
    assign checked_dropped = 5'd0;
  end

  // Carry the clock-lost and any-masked state of each crossing to its frame
  localparam int STATUS_CYCLES = MIDDLE_CYCLES - FRAME_CYCLES;
  logic [STATUS_CYCLES-1:0] lost_line;
  logic [1:0]               masked_side;
  logic [STATUS_CYCLES-2:0] masked_line;

  // Reduce the mask of each side first, so one OR crosses the die
  always_ff @(posedge core_clock) begin
    lost_line   <= {lost_line[STATUS_CYCLES-2:0], holdover};
    masked_side <= {|lane_mask[31:16], |lane_mask[15:0]};
    masked_line <= {masked_line[STATUS_CYCLES-3:0], |masked_side};
  end

  // output frames
  logic        frame_strobe;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        frame_bank;
  logic [3:0]  frame_index;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0] frame [3];

  logic frame_reset;

  sl_reset_tree #(.STAGES(2)) frame_reset_tree (
    .clk       (core_clock),
    .reset_in  (core_reset),
    .reset_out (frame_reset)
  );

  sl_output_frame #(.FIELD_IMAGE(FIELD_IMAGE)) output_frame (
    .clk             (core_clock),
    .rst             (frame_reset),
    .in_strobe       (sort_strobe),
    .in_bank         (sort_bank),
    .in_index        (sort_index),
    .candidate,
    .clock_lost      (lost_line[STATUS_CYCLES-1] || holdover),
    .any_lane_masked (masked_line[STATUS_CYCLES-2]),
    .segment_masked  (|checked_mask),
    .check_active    (checked_active),
    .out_strobe      (frame_strobe),
    .out_bank        (frame_bank),
    .out_index       (frame_index),
    .frame
  );

  logic [4:0] pad_build;

  logic serializer_reset;

  sl_reset_tree #(.STAGES(2)) serializer_reset_tree (
    .clk       (core_clock),
    .reset_in  (core_reset),
    .reset_out (serializer_reset)
  );

  sl_output_serializer #(
    .MIDDLE_CYCLES (MIDDLE_CYCLES),
    .PAD_RESERVED  (PAD_RESERVED),
    .READ_LAG_MAX  (64)
  ) serializer (
    .core_clock,
    .edge_clock  (left_edge_clock),
    .reset       (serializer_reset),
    .in_strobe   (frame_strobe),
    .frame       ({frame[2], frame[1], frame[0]}),
    .read_lag,
    .output_pad  (pad_build),
    .pad_build,
    .output_lane
  );

  // readout
  logic [8:0]  accept_latency;
  logic        send_enable;
  logic [23:0] event_number;
  logic [15:0] events_dropped;
  logic [15:0] accepts_lost;
  logic        synchronized;
  logic        event_ready;
  logic [5:0]  event_word;
  logic [31:0] event_data;
  logic        event_release;

  // control
  logic [15:0] ethernet_frames_gray;
  logic [15:0] lane_errors_array  [NUM_LANES];
  logic [8:0]  lane_arrival_array [NUM_LANES];
  logic [15:0] reserved_array     [2];

  for (genvar k = 0; k < NUM_LANES; k++) begin : status
    assign lane_errors_array[k]  = lane_errors[k];
    assign lane_arrival_array[k] = {lane_up[k], lane_arrival[k]};
  end
  assign reserved_array[0] = reserved_activity[0];
  assign reserved_array[1] = reserved_activity[1];

  logic control_reset;

  sl_reset_tree #(.STAGES(2)) control_reset_tree (
    .clk       (core_clock),
    .reset_in  (core_reset),
    .reset_out (control_reset)
  );

  sl_control #(.FIELD_IMAGE(FIELD_IMAGE)) control (
    .clk                  (core_clock),
    .rst                  (control_reset),
    .core_strobe,
    .request              (bus_request),
    .write                (bus_write),
    .address              (bus_address),
    .write_data           (bus_write_data),
    .done                 (bus_done),
    .error                (bus_error),
    .reason               (bus_reason),
    .read_data            (bus_read_data),
    .crossing_locked,
    .holdover,
    .right_locked,
    .ethernet_locked,
    .ethernet_frames_gray,
    .lane_mask,
    .lane_up,
    .lane_late,
    .lane_errors          (lane_errors_array),
    .lane_arrival         (lane_arrival_array),
    .reference_arrival    ({reference_valid, reference_arrival}),
    .command_arrival      ({command_arrival_valid, command_arrival}),
    .command_errors,
    .reserved_activity    (reserved_array),
    .measure,
    .reference_write,
    .reference_value,
    .force_mask,
    .retrain,
    .command_valid        (command_strobe && command_valid),
    .command_word,
    .soft_reset,
    .active_bank,
    .table_write,
    .segment_lane_masked,
    .segment_up,
    .segment_late,
    .segment_errors,
    .segment_arrival,
    .segment_lag,
    .segment_measured,
    .inner_control,
    .segment_force_mask,
    .check_strobe         (sort_strobe),
    .check_lost           (lost_line[STATUS_CYCLES-1] || holdover),
    .check_segment_valid  ({checked_word[1][9], checked_word[0][9]}),
    .check_segment_mask   (checked_mask),
    .check_kept           (checked_kept),
    .check_dropped        (checked_dropped),
    .accept_latency,
    .send_enable,
    .event_number,
    .events_dropped,
    .accepts_lost,
    .synchronized
  );

  // readout
  logic readout_reset;

  sl_reset_tree #(.STAGES(2)) readout_reset_tree (
    .clk       (core_clock),
    .reset_in  (core_reset),
    .reset_out (readout_reset)
  );

  // Crossing and command strobes of the readout, each from a register of its own
  // The registers take the values that the lane block's strobes have in the next cycle, gated with a
  // reset branch one stage shorter than the readout's, so they equal lanes_strobe && !readout_reset and
  // command_strobe && command_valid && !readout_reset in every cycle (asserted below). No LUT with the
  // reset then sits in front of the readout's counters, which lie across the die from the lane block.
  logic readout_gate_early;
  /* verilator lint_off PROCASSINIT */
  logic readout_crossing = 1'b0;
  logic readout_command = 1'b0;
  /* verilator lint_on PROCASSINIT */

  sl_reset_tree #(.STAGES(1)) readout_gate_tree (
    .clk       (core_clock),
    .reset_in  (core_reset),
    .reset_out (readout_gate_early)
  );

  (* keep *)
  always_ff @(posedge core_clock) begin
    readout_crossing <= lanes_strobe_next && !readout_gate_early;
    readout_command  <= command_valid_next && !readout_gate_early;
  end

`ifndef SYNTHESIS
  always @(posedge core_clock) begin
    assert (readout_crossing == (lanes_strobe && !readout_reset))
      else $error("readout crossing strobe %b, lane strobe %b, reset %b", readout_crossing, lanes_strobe,
                  readout_reset);
    assert (readout_command == (command_strobe && command_valid && !readout_reset))
      else $error("readout command strobe %b, command strobe %b valid %b, reset %b", readout_command,
                  command_strobe, command_valid, readout_reset);
  end
`endif

  sl_readout #(
    .CANDIDATE_CYCLES (MIDDLE_CYCLES - FRAME_CYCLES),
    .FIELD_IMAGE      (FIELD_IMAGE)
  ) readout (
    .clk              (core_clock),
    .rst              (readout_reset),
    .crossing_in      (readout_crossing),
    .crossing_skip    (lanes_skip),
    .crossing_skip_strobe (lanes_skip_strobe),
    .in_bank          (lanes_bank),
    .hits,
    .lane_mask,
    .clock_lost       (holdover),
    .candidate_strobe (sort_strobe),
    .candidate,
    .segment_word     (checked_word),
    .segment_mask     (checked_mask),
    .check_active     (checked_active),
    .crossing_number_read,
    .crossing_synchronized_read,
    .command_decoded  (readout_command),
    .command_strobe,
    .command_valid,
    .command_word,
    .command_up,
    .crossing_locked,
    .accept_latency,
    .send_enable,
    .event_number,
    .events_dropped,
    .accepts_lost,
    .synchronized,
    .ethernet_clock,
    .event_ready,
    .event_word,
    .event_data,
    .event_release
  );

  // Ethernet
  logic        monitor_request;
  logic        monitor_write;
  logic [15:0] monitor_address;
  logic [31:0] monitor_write_data;
  logic        monitor_done;
  logic        monitor_error;
  logic [1:0]  monitor_reason;
  logic [31:0] monitor_read_data;

  sl_ethernet #(
    .MAC_ADDRESS     (MAC_ADDRESS),
    .IP_ADDRESS      (IP_ADDRESS),
    .PHY_ADDRESS     (PHY_ADDRESS),
    .MDIO_SETUP_WAIT (MDIO_SETUP_WAIT),
    .EVENT_WORDS     (EVENT_WORDS)
  ) ethernet (
    .ethernet_clock,
    .ethernet_clock_90,
    .ethernet_reset,
    .rgmii_rx_clock,
    .rgmii_rx_control,
    .rgmii_rx_data,
    .rgmii_tx_clock,
    .rgmii_tx_control,
    .rgmii_tx_data,
    .mdio_clock,
    .mdio_data,
    .phy_ready          (phy_reset_n),
    .core_clock,
    .core_up,
    .core_request       (bus_request),
    .core_write         (bus_write),
    .core_address       (bus_address),
    .core_write_data    (bus_write_data),
    .core_done          (bus_done),
    .core_error         (bus_error),
    .core_reason        (bus_reason),
    .core_read_data     (bus_read_data),
    .monitor_clock,
    .monitor_reset,
    .monitor_request,
    .monitor_write,
    .monitor_address,
    .monitor_write_data,
    .monitor_done,
    .monitor_error,
    .monitor_reason,
    .monitor_read_data,
    .event_ready,
    .event_word,
    .event_data,
    .event_release,
    .receive_frames_gray (ethernet_frames_gray)
  );

  // flash and reconfiguration
  logic reconfigure_n_low;

  sl_flash flash (
    .clk               (monitor_clock),
    .rst               (monitor_reset),
    .request           (monitor_request),
    .write             (monitor_write),
    .address           (monitor_address),
    .write_data        (monitor_write_data),
    .done              (monitor_done),
    .error             (monitor_error),
    .reason            (monitor_reason),
    .read_data         (monitor_read_data),
    .flash_select_n,
    .flash_data,
    .reconfigure_n_low
  );

  assign reconfigure_n = reconfigure_n_low ? 1'b0 : 1'bz;

endmodule
