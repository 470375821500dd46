// Wire pattern matcher

module sl_wire_matcher
  import sl_pkg::*;
#(
  parameter int MATCHER = 0
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         in_strobe,
  input  logic         in_bank,
  input  logic [3:0]   in_index,
  input  logic [223:0] wire_hits,
  input  table_write_t table_write,

  output logic         out_strobe,
  output logic         out_bank,
  output logic [3:0]   out_index,
  output wire_track_t  track
);

  localparam int LATENCY = 14;

  localparam int M3_FIRST = 4 * MATCHER;
  localparam int M2_FIRST = 4 * MATCHER - 6;
  localparam int M1_FIRST = 6 * MATCHER - 13;

  // Pipeline cycles after in_strobe: T1 input, T2 survivors, T3 to T5 best
  // points, T5 and T6 lookups, T7 and T8 RAM output registers, T8 and T9 RAM
  // data, T10 keys, T11 to T14 best combination.

  // Crossing tag
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LATENCY:1] strobe;
  logic [LATENCY:1] bank;
  /* verilator lint_on UNUSEDSIGNAL */

  sl_tag_delay #(.LATENCY(LATENCY)) tag (.*);

  // Capture the hits of the crossing
  logic [223:0] hits;

  always_ff @(posedge clk)
    if (in_strobe)
      hits <= wire_hits;

  // Form and decluster the station points, with one neighbour beyond each end
  logic [3:0][1:0]  m3_kept;
  logic [15:0][1:0] m2_kept;
  logic [31:0][1:0] m1_kept;

  sl_station #(.LAYERS(2), .CHANNELS(32), .POINTS(4), .FIRST(M3_FIRST)) m3_station (
    .clk,
    .layer_hits ({hits[223:192], hits[191:160]}),
    .kept       (m3_kept)
  );

  sl_station #(.LAYERS(2), .CHANNELS(32), .POINTS(16), .FIRST(M2_FIRST)) m2_station (
    .clk,
    .layer_hits ({hits[159:128], hits[127:96]}),
    .kept       (m2_kept)
  );

  sl_station #(.LAYERS(3), .CHANNELS(32), .POINTS(32), .FIRST(M1_FIRST)) m1_station (
    .clk,
    .layer_hits ({hits[95:64], hits[63:32], hits[31:0]}),
    .kept       (m1_kept)
  );

  // Select the two best points of each window
  logic [1:0] m2_first_count, m2_second_count;
  logic [3:0] m2_first_index, m2_second_index;
  logic [1:0] m1_first_count, m1_second_count;
  logic [4:0] m1_first_index, m1_second_index;

  sl_points_best #(.POINTS(16), .REGISTERED(8'b0000_1010)) m2_best (
    .clk,
    .count        (m2_kept),
    .first_count  (m2_first_count),
    .first_index  (m2_first_index),
    .second_count (m2_second_count),
    .second_index (m2_second_index)
  );

  // The last M1 level stays unregistered and feeds the address registers
  sl_points_best #(.POINTS(32), .REGISTERED(8'b0000_1010)) m1_best (
    .clk,
    .count        (m1_kept),
    .first_count  (m1_first_count),
    .first_index  (m1_first_index),
    .second_count (m1_second_count),
    .second_index (m1_second_index)
  );

  // Delay the point counts, so the layer counts hold until the keys are formed
  logic [3:0][1:0] m3_kept_t3, m3_kept_t4, m3_kept_t5, m3_kept_t6;
  logic [1:0][1:0] m2_best_count, m1_best_count;
  logic [1:0][1:0] m2_best_count_t6, m1_best_count_t6;

  always_ff @(posedge clk) begin
    m3_kept_t3       <= m3_kept;
    m3_kept_t4       <= m3_kept_t3;
    m3_kept_t5       <= m3_kept_t4;
    m3_kept_t6       <= m3_kept_t5;
    m2_best_count    <= {m2_second_count, m2_first_count};
    m1_best_count    <= {m1_second_count, m1_first_count};
    m2_best_count_t6 <= m2_best_count;
    m1_best_count_t6 <= m1_best_count;
  end

  // Register the table write
  table_write_t write_request;
  logic [3:0]   write_hit;

  always_ff @(posedge clk)
    write_request <= table_write;

  for (genvar j = 0; j < 4; j++) begin : target
    assign write_hit[j] = write_request.valid && write_request.kind == TABLE_WIRE
                       && write_request.index == 6'(4 * MATCHER + j);
  end

  // Schedule the RAM ports. Port A reads combinations 0 and 2 in T5 and T6,
  // port B reads 1 and 3 and writes in T7, the write slot.
  logic [9:0]       a_address, b_address;
  logic             a_enable;
  logic [3:0]       b_enable, b_write;
  logic [17:0]      b_write_data;

  always_ff @(posedge clk) begin
    if (strobe[4]) begin
      a_address <= {bank[4], m2_first_index, m1_first_index};
      b_address <= {bank[4], m2_first_index, m1_second_index};
    end else if (strobe[5]) begin
      a_address <= {bank[4], m2_second_index, m1_first_index};
      b_address <= {bank[4], m2_second_index, m1_second_index};
    end else begin
      b_address <= write_request.address[9:0];
    end
    b_write_data <= write_request.data;
  end

  // Decode the enables from the strobe line a cycle later, so a LUT sits in front of every EBR
  // enable pin. The write target starts clear, because a preloaded table must survive until the
  // first reset.
  logic [3:0] write_target;

  initial write_target = '0;

  always_ff @(posedge clk)
    write_target <= write_hit;

  assign a_enable = strobe[5] || strobe[6];
  assign b_write  = {4{strobe[7]}} & write_target;
  assign b_enable = {4{a_enable}} | b_write;

  // Buffer the address registers for hold
  logic [9:0] a_ram_address, b_ram_address;

  sl_hold_buffer #(.WIDTH(10)) a_buffer (.in(a_address), .out(a_ram_address));
  sl_hold_buffer #(.WIDTH(10)) b_buffer (.in(b_address), .out(b_ram_address));

  // Pattern RAMs, one per M3 point
  logic [3:0][17:0] a_data, b_data;

  for (genvar j = 0; j < 4; j++) begin : pattern
    sl_dpram #(.ADDR_BITS(10), .DATA_BITS(18), .INIT_KIND(0), .INIT_INDEX(4 * MATCHER + j)) ram (
      .clk,
      .a_enable,
      .a_address    (a_ram_address),
      .a_data       (a_data[j]),
      .b_enable     (b_enable[j]),
      .b_write      (b_write[j]),
      .b_address    (b_ram_address),
      .b_write_data,
      .b_data       (b_data[j])
    );
  end

  // Register the RAM data
  logic [3:0][3:0][17:0] word;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (strobe[7]) begin
        word[j][0] <= a_data[j];
        word[j][1] <= b_data[j];
      end
      if (strobe[8]) begin
        word[j][2] <= a_data[j];
        word[j][3] <= b_data[j];
      end
    end
  end

  // Count hit layers of every combination
  logic [3:0][3:0]      combination_ok;
  logic [3:0][3:0][2:0] combination_layers;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 4; k++) begin
        logic [1:0] m2, m1;
        logic [2:0] layers;
        m2 = m2_best_count_t6[k / 2];
        m1 = m1_best_count_t6[k % 2];
        layers = 3'(m3_kept_t6[j]) + 3'(m2) + 3'(m1);
        combination_layers[j][k] <= layers;
        combination_ok[j][k] <= m3_kept_t6[j] != 2'd0 && m2 != 2'd0 && m1 != 2'd0 && layers >= 3'd5;
      end
    end
  end

  // Pick the best combination, where leaf 4 j + k is combination k of M3 point j
  logic [15:0]      leaf_matched;
  logic [15:0][2:0] leaf_layers;
  logic [15:0][5:0] leaf_angle;
  logic [15:0][1:0] leaf_point;
  logic [15:0]      leaf_charge;

  for (genvar n = 0; n < 16; n++) begin : leaf
    assign leaf_matched[n] = word[n / 4][n % 4][17] && combination_ok[n / 4][n % 4];
    assign leaf_layers[n]  = combination_layers[n / 4][n % 4];
    assign leaf_angle[n]   = word[n / 4][n % 4][15:10];
    assign leaf_point[n]   = 2'(n / 4);
    assign leaf_charge[n]  = word[n / 4][n % 4][16];
  end

  logic       best_matched;
  logic [2:0] best_layers;
  logic [5:0] best_angle;
  logic [1:0] best_point;
  logic       best_charge;

  sl_best_track #(.LEAVES(16), .ANGLE_BITS(6), .POINT_BITS(2), .POINT_DECIDES(1'b0)) best (
    .clk,
    .load         (strobe[9]),
    .matched      (leaf_matched),
    .layers       (leaf_layers),
    .angle        (leaf_angle),
    .point        (leaf_point),
    .charge       (leaf_charge),
    .best_matched,
    .best_layers,
    .best_angle,
    .best_point,
    .best_charge
  );

  // The upper point bits are the matcher number, kept only for a valid track
  localparam logic [3:0] MATCHER_BITS = 4'(MATCHER);

  assign track = '{
    valid:  best_matched,
    point:  {MATCHER_BITS & {4{best_matched}}, best_point},
    layers: best_layers,
    angle:  best_angle,
    charge: best_charge
  };

endmodule
