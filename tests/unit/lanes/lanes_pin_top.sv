// Lane block on its pins

module lanes_pin_top (
  input  logic [31:0] hit_lane,
  input  logic [1:0]  reserved_lane,
  input  logic        timing_clock,
  input  logic        command_lane,
  input  logic        phy_clock,
  output logic [2:0]  output_lane
);

  logic left_edge_clock;
  logic core_clock;
  logic core_reset;
  logic core_strobe;
  logic right_edge_clock;

  sl_clocking clock_network (
    .timing_clock,
    .phy_clock,
    .soft_reset (1'b0),
    .left_edge_clock,
    .core_clock,
    .core_reset,
    .core_strobe,
    .right_edge_clock
  );

  // Drive the controls from a register sequence, so that none of the logic behind them is constant
  logic [15:0] stir = 16'hACE1;

  always_ff @(posedge core_clock)
    stir <= {stir[14:0], stir[15] ^ stir[13] ^ stir[12] ^ stir[10]};

  logic              out_strobe;
  logic              out_bank;
  logic [3:0]        out_index;
  logic [4:0]        out_skip;
  logic              out_skip_strobe;
  logic [319:0]      hits;
  logic [31:0]       lane_mask;
  logic [31:0]       lane_up;
  logic [31:0]       lane_late;
  logic [31:0][15:0] lane_errors;
  logic [31:0][7:0]  lane_arrival;
  logic [7:0]        reference_arrival;
  logic              reference_valid;
  logic [6:0]        read_lag;
  logic              preset_pending;
  logic              command_strobe;
  logic [9:0]        command_word;
  logic              command_valid;
  logic              command_up;
  logic [15:0]       command_errors;
  logic [7:0]        command_arrival;
  logic              command_arrival_valid;
  logic [1:0][15:0]  reserved_activity;

  sl_lanes lanes (
    .hit_lane,
    .command_lane,
    .reserved_lane,
    .left_edge_clock,
    .core_clock,
    .core_reset,
    .right_edge_clock,
    .right_phase           (5'd0),
    .core_strobe,
    .bank                  (stir[2]),
    .measure               (stir[0] && stir[5] && stir[11]),
    .reference_write       (stir[1] && stir[7] && stir[9] && stir[14]),
    .reference_write_value (stir[15:8]),
    .reference_write_valid (stir[3]),
    .force_mask            ({stir, stir} & {32{stir[4] && stir[6]}}),
    .retrain               (&stir[4:0]),
    .preset                (&stir[9:5]),
    .clock_switching       (stir[10]),
    .out_strobe,
    .out_bank,
    .out_index,
    .out_skip,
    .out_skip_strobe,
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
    .command_up,
    .command_errors,
    .command_arrival,
    .command_arrival_valid,
    .reserved_activity,
    .crossing_number       (9'd0),
    .crossing_synchronized (1'b0),
    .inner_control         (10'd0),
    .segment_force_mask    (2'b00),
    .segment_strobe        (),
    .segment_word          (),
    .segment_mask          (),
    .segment_control       (),
    .segment_lane_masked   (),
    .segment_up            (),
    .segment_late          (),
    .segment_errors        (),
    .segment_arrival       (),
    .segment_lag           (),
    .segment_measured      ()
  );

  // Fold every output into a few registers, one tree level per cycle
  logic [31:0] lane_fold;
  logic [7:0]  group_fold;
  logic [1:0]  side_fold;
  logic [3:0]  status_fold;
  logic [3:0]  pattern [3];

  always_ff @(posedge core_clock) begin
    for (int k = 0; k < 32; k++)
      lane_fold[k] <= ^{hits[10*k +: 10], lane_mask[k], lane_up[k], lane_late[k], lane_errors[k],
                        lane_arrival[k]};
    for (int g = 0; g < 8; g++)
      group_fold[g] <= ^lane_fold[4*g +: 4];
    side_fold <= {^group_fold[7:4], ^group_fold[3:0]};
    status_fold <= {^{out_strobe, out_bank, out_index, out_skip, out_skip_strobe, reference_arrival, reference_valid, read_lag},
                    ^{preset_pending, command_strobe, command_word, command_valid, command_up},
                    ^{command_errors, command_arrival, command_arrival_valid},
                    ^reserved_activity};
    pattern[0] <= {side_fold, status_fold[1:0]};
    pattern[1] <= {status_fold[3:2], core_strobe, core_reset};
    pattern[2] <= {stir[3:0]};
  end

  for (genvar j = 0; j < 3; j++) begin : output_cell
    ODDRX2F serializer (
      .SCLK (core_clock), .ECLK (left_edge_clock), .RST (core_reset),
      .D3 (pattern[j][3]), .D2 (pattern[j][2]), .D1 (pattern[j][1]), .D0 (pattern[j][0]),
      .Q (output_lane[j])
    );
  end

endmodule
