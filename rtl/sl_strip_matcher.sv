// Strip pattern matcher

module sl_strip_matcher
  import sl_pkg::*;
#(
  parameter int MATCHER = 0
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         in_strobe,
  input  logic         in_bank,
  input  logic [3:0]   in_index,
  input  logic [95:0]  strip_hits,
  input  table_write_t table_write,

  output logic         out_strobe,
  output logic         out_bank,
  output logic [3:0]   out_index,
  output strip_track_t track
);

  // Equal to the wire matcher latency, so the last cycle is a pad
  localparam int LATENCY = 14;

  localparam int M3_FIRST = 4 * MATCHER;
  localparam int M2_FIRST = 4 * MATCHER - 2;
  localparam int M1_FIRST = 4 * MATCHER - 6;

  // Pipeline cycles after in_strobe: T1 input, T2 survivors, T3 and T4 best
  // points, T5 and T6 lookups, T7 and T8 RAM output registers, T8 and T9 RAM
  // data, T10 keys, T11 to T13 best combination, T14 pad.

  // Crossing tag
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LATENCY:1] strobe;
  logic [LATENCY:1] bank;
  /* verilator lint_on UNUSEDSIGNAL */

  sl_tag_delay #(.LATENCY(LATENCY)) tag (.*);

  // Capture the hits of the crossing
  logic [95:0] hits;

  always_ff @(posedge clk)
    if (in_strobe)
      hits <= strip_hits;

  // Form and decluster the station points, with one neighbour beyond each end
  logic [3:0][1:0]  m3_kept;
  logic [7:0][1:0]  m2_kept;
  logic [15:0][1:0] m1_kept;

  sl_station #(.LAYERS(2), .CHANNELS(16), .POINTS(4), .FIRST(M3_FIRST)) m3_station (
    .clk,
    .layer_hits ({hits[95:80], hits[79:64]}),
    .kept       (m3_kept)
  );

  sl_station #(.LAYERS(2), .CHANNELS(16), .POINTS(8), .FIRST(M2_FIRST)) m2_station (
    .clk,
    .layer_hits ({hits[63:48], hits[47:32]}),
    .kept       (m2_kept)
  );

  sl_station #(.LAYERS(2), .CHANNELS(16), .POINTS(16), .FIRST(M1_FIRST)) m1_station (
    .clk,
    .layer_hits ({hits[31:16], hits[15:0]}),
    .kept       (m1_kept)
  );

  // Select the two best points of each station, all registered by T4
  logic [1:0] m3_first_count, m3_second_count;
  logic [1:0] m3_first_index, m3_second_index;
  logic [1:0] m2_first_count, m2_second_count;
  logic [2:0] m2_first_index, m2_second_index;
  logic [1:0] m1_first_count, m1_second_count;
  logic [3:0] m1_first_index, m1_second_index;

  sl_points_best #(.POINTS(4), .REGISTERED(8'b0000_0011)) m3_best (
    .clk,
    .count        (m3_kept),
    .first_count  (m3_first_count),
    .first_index  (m3_first_index),
    .second_count (m3_second_count),
    .second_index (m3_second_index)
  );

  sl_points_best #(.POINTS(8), .REGISTERED(8'b0000_0110)) m2_best (
    .clk,
    .count        (m2_kept),
    .first_count  (m2_first_count),
    .first_index  (m2_first_index),
    .second_count (m2_second_count),
    .second_index (m2_second_index)
  );

  sl_points_best #(.POINTS(16), .REGISTERED(8'b0000_1010)) m1_best (
    .clk,
    .count        (m1_kept),
    .first_count  (m1_first_count),
    .first_index  (m1_first_index),
    .second_count (m1_second_count),
    .second_index (m1_second_index)
  );

  // Keep the best points for the layer count and the keys, two cycles, so they hold until the keys
  logic [1:0][1:0] m3_best_count, m2_best_count, m1_best_count;
  logic [1:0][1:0] m3_best_index;
  logic [1:0][1:0] m3_count_t6, m2_count_t6, m1_count_t6;
  logic [1:0][1:0] m3_index_t6;

  always_ff @(posedge clk) begin
    m3_best_count <= {m3_second_count, m3_first_count};
    m3_best_index <= {m3_second_index, m3_first_index};
    m2_best_count <= {m2_second_count, m2_first_count};
    m1_best_count <= {m1_second_count, m1_first_count};
    m3_count_t6   <= m3_best_count;
    m3_index_t6   <= m3_best_index;
    m2_count_t6   <= m2_best_count;
    m1_count_t6   <= m1_best_count;
  end

  // Register the table write
  table_write_t write_request;
  logic         write_hit;

  always_ff @(posedge clk)
    write_request <= table_write;

  assign write_hit = write_request.valid && write_request.kind == TABLE_STRIP
                  && write_request.index == 6'(MATCHER);

  // Build the address of combination k = 4 i3 + 2 i2 + i1
  function automatic logic [9:0] lookup_address(logic bank_bit, int k,
                                                logic [1:0] m3_first, logic [1:0] m3_second,
                                                logic [2:0] m2_first, logic [2:0] m2_second,
                                                logic [3:0] m1_first, logic [3:0] m1_second);
    return {bank_bit,
            (k / 4 == 0) ? m3_first : m3_second,
            (k / 2 % 2 == 0) ? m2_first : m2_second,
            (k % 2 == 0) ? m1_first : m1_second};
  endfunction

  // Schedule the RAM ports. In T5 both ports of every RAM read combinations
  // 0 to 5, in T6 port A of RAMs 0 and 1 reads 6 and 7, and in T7 port B of
  // every RAM has the write slot.
  logic [2:0][9:0] a_address, b_address;
  logic            a_enable, b_enable, b_write;
  logic [17:0]     b_write_data;

  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      if (strobe[4]) begin
        a_address[r] <= lookup_address(bank[4], 2 * r, m3_first_index, m3_second_index,
                                       m2_first_index, m2_second_index, m1_first_index, m1_second_index);
        b_address[r] <= lookup_address(bank[4], 2 * r + 1, m3_first_index, m3_second_index,
                                       m2_first_index, m2_second_index, m1_first_index, m1_second_index);
      end else if (strobe[5]) begin
        a_address[r] <= lookup_address(bank[4], 6 + r, m3_first_index, m3_second_index,
                                       m2_first_index, m2_second_index, m1_first_index, m1_second_index);
      end else begin
        b_address[r] <= write_request.address[9:0];
      end
    end
    b_write_data <= write_request.data;
  end

  // Decode the enables from the strobe line a cycle later, so a LUT sits in front of every EBR
  // enable pin. The write target starts clear, because a preloaded table must survive until the
  // first reset.
  logic write_target;

  initial write_target = 1'b0;

  always_ff @(posedge clk)
    write_target <= write_hit;

  assign a_enable = strobe[5] || strobe[6];
  assign b_write  = strobe[7] && write_target;
  assign b_enable = strobe[5] || b_write;

  // Buffer the address registers for hold
  logic [2:0][9:0] a_ram_address, b_ram_address;

  sl_hold_buffer #(.WIDTH(30)) a_buffer (.in(a_address), .out(a_ram_address));
  sl_hold_buffer #(.WIDTH(30)) b_buffer (.in(b_address), .out(b_ram_address));

  // Pattern RAMs, three copies of one table
  logic [2:0][17:0] a_data, b_data;

  for (genvar r = 0; r < 3; r++) begin : pattern
    sl_dpram #(.ADDR_BITS(10), .DATA_BITS(18), .INIT_KIND(1), .INIT_INDEX(MATCHER)) ram (
      .clk,
      .a_enable,
      .a_address    (a_ram_address[r]),
      .a_data       (a_data[r]),
      .b_enable,
      .b_write,
      .b_address    (b_ram_address[r]),
      .b_write_data,
      .b_data       (b_data[r])
    );
  end

  // Register the RAM data
  logic [7:0][17:0] word;

  always_ff @(posedge clk) begin
    if (strobe[7]) begin
      for (int r = 0; r < 3; r++) begin
        word[2*r]   <= a_data[r];
        word[2*r+1] <= b_data[r];
      end
    end
    if (strobe[8]) begin
      word[6] <= a_data[0];
      word[7] <= a_data[1];
    end
  end

  // Count hit layers of every combination
  logic [7:0]      combination_ok;
  logic [7:0][2:0] combination_layers;
  logic [1:0][1:0] m3_point_t7;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      logic [1:0] m3, m2, m1;
      logic [2:0] layers;
      m3 = m3_count_t6[k / 4];
      m2 = m2_count_t6[k / 2 % 2];
      m1 = m1_count_t6[k % 2];
      layers = 3'(m3) + 3'(m2) + 3'(m1);
      combination_layers[k] <= layers;
      combination_ok[k] <= m3 != 2'd0 && m2 != 2'd0 && m1 != 2'd0 && layers >= 3'd4;
    end
    m3_point_t7 <= m3_index_t6;
  end

  // Pick the best combination, where the lower M3 point breaks a tie
  logic [7:0]      leaf_matched;
  logic [7:0][2:0] leaf_layers;
  logic [7:0][3:0] leaf_angle;
  logic [7:0][1:0] leaf_point;

  for (genvar k = 0; k < 8; k++) begin : leaf
    assign leaf_matched[k] = word[k][17] && combination_ok[k];
    assign leaf_layers[k]  = combination_layers[k];
    assign leaf_angle[k]   = word[k][16:13];
    assign leaf_point[k]   = m3_point_t7[k / 4];
  end

  logic       best_matched;
  logic [2:0] best_layers;
  logic [3:0] best_angle;
  logic [1:0] best_point;

  /* verilator lint_off PINCONNECTEMPTY */
  sl_best_track #(.LEAVES(8), .ANGLE_BITS(4), .POINT_BITS(2), .POINT_DECIDES(1'b1)) best (
    .clk,
    .load         (strobe[9]),
    .matched      (leaf_matched),
    .layers       (leaf_layers),
    .angle        (leaf_angle),
    .point        (leaf_point),
    .charge       (8'b0),
    .best_matched,
    .best_layers,
    .best_angle,
    .best_point,
    .best_charge  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Pad to the common latency
  localparam logic [2:0] MATCHER_BITS = 3'(MATCHER);

  always_ff @(posedge clk)
    track <= '{
      valid:  best_matched,
      point:  {MATCHER_BITS & {3{best_matched}}, best_point},
      layers: best_layers,
      angle:  best_angle
    };

endmodule
