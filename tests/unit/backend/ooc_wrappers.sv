// Out-of-context wrappers

module ooc_wire_filter
  import sl_pkg::*;
#(
  parameter bit REGISTER_INPUTS = 1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_strobe,
  input  logic        in_bank,
  input  logic [3:0]  in_index,
  input  wire_track_t in_track [NUM_WIRE_MATCHERS],
  output logic        out_strobe,
  output logic        out_bank,
  output logic [3:0]  out_index,
  output wire_track_t out_track [NUM_WIRE_MATCHERS]
);
  logic        strobe, bank;
  logic [3:0]  index;
  wire_track_t track [NUM_WIRE_MATCHERS];

  // Register the inputs so that their paths are timed
  if (REGISTER_INPUTS) begin : registered
    always_ff @(posedge clk) begin
      {strobe, bank, index} <= {in_strobe, in_bank, in_index};
      track <= in_track;
    end
  end else begin : direct
    always_comb begin
      {strobe, bank, index} = {in_strobe, in_bank, in_index};
      track = in_track;
    end
  end

  sl_edge_filter #(.COUNT(NUM_WIRE_MATCHERS), .track_t(wire_track_t)) filter (
    .clk, .rst, .in_strobe (strobe), .in_bank (bank), .in_index (index), .in_track (track),
    .out_strobe, .out_bank, .out_index, .out_track
  );
endmodule

module ooc_strip_filter
  import sl_pkg::*;
#(
  parameter bit REGISTER_INPUTS = 1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_strobe,
  input  logic         in_bank,
  input  logic [3:0]   in_index,
  input  strip_track_t in_track [NUM_STRIP_MATCHERS],
  output logic         out_strobe,
  output logic         out_bank,
  output logic [3:0]   out_index,
  output strip_track_t out_track [NUM_STRIP_MATCHERS]
);
  logic         strobe, bank;
  logic [3:0]   index;
  strip_track_t track [NUM_STRIP_MATCHERS];

  // Register the inputs so that their paths are timed
  if (REGISTER_INPUTS) begin : registered
    always_ff @(posedge clk) begin
      {strobe, bank, index} <= {in_strobe, in_bank, in_index};
      track <= in_track;
    end
  end else begin : direct
    always_comb begin
      {strobe, bank, index} = {in_strobe, in_bank, in_index};
      track = in_track;
    end
  end

  sl_edge_filter #(.COUNT(NUM_STRIP_MATCHERS), .track_t(strip_track_t)) filter (
    .clk, .rst, .in_strobe (strobe), .in_bank (bank), .in_index (index), .in_track (track),
    .out_strobe, .out_bank, .out_index, .out_track
  );
endmodule

module ooc_rank
  import sl_pkg::*;
#(
  parameter bit REGISTER_INPUTS = 1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_strobe,
  input  logic         in_bank,
  input  logic [3:0]   in_index,
  input  strip_track_t in_track [NUM_STRIP_MATCHERS],
  output logic         out_strobe,
  output logic         out_bank,
  output logic [3:0]   out_index,
  output strip_track_t out_slot [NUM_STRIP_SLOTS]
);
  logic         strobe, bank;
  logic [3:0]   index;
  strip_track_t track [NUM_STRIP_MATCHERS];

  // Register the inputs so that their paths are timed
  if (REGISTER_INPUTS) begin : registered
    always_ff @(posedge clk) begin
      {strobe, bank, index} <= {in_strobe, in_bank, in_index};
      track <= in_track;
    end
  end else begin : direct
    always_comb begin
      {strobe, bank, index} = {in_strobe, in_bank, in_index};
      track = in_track;
    end
  end

  sl_strip_rank rank (
    .clk, .rst, .in_strobe (strobe), .in_bank (bank), .in_index (index), .in_track (track),
    .out_strobe, .out_bank, .out_index, .out_slot
  );
endmodule

module ooc_merge
  import sl_pkg::*;
#(
  parameter bit REGISTER_INPUTS = 1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_strobe,
  input  logic         in_bank,
  input  logic [3:0]   in_index,
  input  wire_track_t  in_track [4],
  input  strip_track_t in_slot [NUM_STRIP_SLOTS],
  input  table_write_t table_write,
  output logic         out_strobe,
  output logic         out_bank,
  output logic [3:0]   out_index,
  output wire_track_t  out_track [4],
  output partner_t     first [4],
  output partner_t     second [4]
);
  logic         strobe, bank;
  logic [3:0]   index;
  wire_track_t  track [4];
  strip_track_t slot [NUM_STRIP_SLOTS];
  table_write_t write;

  // Register the inputs so that their paths are timed
  if (REGISTER_INPUTS) begin : registered
    always_ff @(posedge clk) begin
      {strobe, bank, index} <= {in_strobe, in_bank, in_index};
      track <= in_track;
      slot  <= in_slot;
      write <= table_write;
    end
  end else begin : direct
    always_comb begin
      {strobe, bank, index} = {in_strobe, in_bank, in_index};
      track = in_track;
      slot  = in_slot;
      write = table_write;
    end
  end

  sl_merge #(.UNIT(1)) merge (
    .clk, .rst, .in_strobe (strobe), .in_bank (bank), .in_index (index), .in_track (track),
    .in_slot (slot), .table_write (write), .out_strobe, .out_bank, .out_index, .out_track, .first, .second,
    .segment_strobe (1'b0), .segment_word ('0), .segment_mask (2'b00), .segment_control (10'd0),
    .out_check_active (), .out_segment_mask (), .out_kept (), .out_dropped ()
  );
endmodule

module ooc_merge_field
  import sl_pkg::*;
#(
  parameter bit REGISTER_INPUTS = 1
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            in_strobe,
  input  logic            in_bank,
  input  logic [3:0]      in_index,
  input  wire_track_t     in_track [4],
  input  strip_track_t    in_slot [NUM_STRIP_SLOTS],
  input  table_write_t    table_write,
  input  logic            segment_strobe,
  input  logic [1:0][9:0] segment_word,
  input  logic [1:0]      segment_mask,
  input  logic [9:0]      segment_control,
  output logic            out_strobe,
  output logic            out_bank,
  output logic [3:0]      out_index,
  output wire_track_t     out_track [4],
  output partner_t        first [4],
  output partner_t        second [4],
  output logic            out_check_active,
  output logic [1:0]      out_segment_mask,
  output logic [2:0]      out_kept,
  output logic [2:0]      out_dropped
);
  logic            strobe, bank;
  logic [3:0]      index;
  wire_track_t     track [4];
  strip_track_t    slot [NUM_STRIP_SLOTS];
  table_write_t    write;
  logic            held_strobe;
  logic [1:0][9:0] word;
  logic [1:0]      mask;
  logic [9:0]      control;

  // Register the inputs so that their paths are timed
  if (REGISTER_INPUTS) begin : registered
    always_ff @(posedge clk) begin
      {strobe, bank, index} <= {in_strobe, in_bank, in_index};
      track <= in_track;
      slot  <= in_slot;
      write <= table_write;
      {held_strobe, word, mask, control} <= {segment_strobe, segment_word, segment_mask, segment_control};
    end
  end else begin : direct
    always_comb begin
      {strobe, bank, index} = {in_strobe, in_bank, in_index};
      track = in_track;
      slot  = in_slot;
      write = table_write;
      {held_strobe, word, mask, control} = {segment_strobe, segment_word, segment_mask, segment_control};
    end
  end

  sl_merge #(.UNIT(1), .FIELD_IMAGE(1'b1)) merge (
    .clk, .rst, .in_strobe (strobe), .in_bank (bank), .in_index (index), .in_track (track),
    .in_slot (slot), .table_write (write), .out_strobe, .out_bank, .out_index, .out_track, .first, .second,
    .segment_strobe (held_strobe), .segment_word (word), .segment_mask (mask), .segment_control (control),
    .out_check_active, .out_segment_mask, .out_kept, .out_dropped
  );
endmodule

module ooc_sort
  import sl_pkg::*;
#(
  parameter bit REGISTER_INPUTS = 1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_strobe,
  input  logic         in_bank,
  input  logic [3:0]   in_index,
  input  wire_track_t  in_track [NUM_WIRE_MATCHERS],
  input  partner_t     first [NUM_WIRE_MATCHERS],
  input  partner_t     second [NUM_WIRE_MATCHERS],
  input  strip_track_t in_slot [NUM_STRIP_SLOTS],
  output logic         out_strobe,
  output logic         out_bank,
  output logic [3:0]   out_index,
  output candidate_t   candidate [2]
);
  logic         strobe, bank;
  logic [3:0]   index;
  wire_track_t  track [NUM_WIRE_MATCHERS];
  partner_t     partner [2][NUM_WIRE_MATCHERS];
  strip_track_t slot [NUM_STRIP_SLOTS];

  // Register the inputs so that their paths are timed
  if (REGISTER_INPUTS) begin : registered
    always_ff @(posedge clk) begin
      {strobe, bank, index} <= {in_strobe, in_bank, in_index};
      track      <= in_track;
      partner[0] <= first;
      partner[1] <= second;
      slot       <= in_slot;
    end
  end else begin : direct
    always_comb begin
      {strobe, bank, index} = {in_strobe, in_bank, in_index};
      track      = in_track;
      partner[0] = first;
      partner[1] = second;
      slot       = in_slot;
    end
  end

  sl_sort sort (
    .clk, .rst, .in_strobe (strobe), .in_bank (bank), .in_index (index), .in_track (track),
    .first (partner[0]), .second (partner[1]), .in_slot (slot), .out_strobe, .out_bank, .out_index, .candidate
  );
endmodule

module ooc_frame
  import sl_pkg::*;
#(
  parameter bit REGISTER_INPUTS = 1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_strobe,
  input  logic        in_bank,
  input  logic [3:0]  in_index,
  input  candidate_t  candidate [2],
  input  logic        clock_lost,
  input  logic        any_lane_masked,
  output logic        out_strobe,
  output logic        out_bank,
  output logic [3:0]  out_index,
  output logic [11:0] frame [3]
);
  logic        strobe, bank, lost, masked;
  logic [3:0]  index;
  candidate_t  held [2];

  // Register the inputs so that their paths are timed
  if (REGISTER_INPUTS) begin : registered
    always_ff @(posedge clk) begin
      {strobe, bank, index, lost, masked} <= {in_strobe, in_bank, in_index, clock_lost, any_lane_masked};
      held <= candidate;
    end
  end else begin : direct
    always_comb begin
      {strobe, bank, index, lost, masked} = {in_strobe, in_bank, in_index, clock_lost, any_lane_masked};
      held = candidate;
    end
  end

  sl_output_frame framing (
    .clk, .rst, .in_strobe (strobe), .in_bank (bank), .in_index (index), .candidate (held),
    .clock_lost (lost), .any_lane_masked (masked), .segment_masked (1'b0), .check_active (1'b0), .out_strobe,
    .out_bank, .out_index, .frame
  );
endmodule
