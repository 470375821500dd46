// Wire-strip merge and coincidence window

module sl_merge
  import sl_pkg::*;
#(
  parameter int UNIT        = 0,
  parameter bit FIELD_IMAGE = 1'b0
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
  output partner_t     second [4],

  // segments of a crossing, held from segment_strobe until the check, field image only
  input  logic         segment_strobe,
  input  logic [1:0][9:0] segment_word,
  input  logic [1:0]   segment_mask,
  input  logic [9:0]   segment_control,

  // check of the crossing of out_strobe
  output logic         out_check_active,
  output logic [1:0]   out_segment_mask,
  output logic [2:0]   out_kept,
  output logic [2:0]   out_dropped
);

  localparam int LATENCY = merge_cycles(FIELD_IMAGE);

  if (FIELD_IMAGE) begin : check
    initial $fatal(1, "sl_merge: the segment check is not built yet");
  end else begin : no_check
    /* verilator lint_off UNUSEDSIGNAL */
    logic [32:0] unused_segment_inputs;
    assign unused_segment_inputs = {segment_strobe, segment_word, segment_mask, segment_control};
    /* verilator lint_on UNUSEDSIGNAL */

    assign out_check_active = 1'b0;
    assign out_segment_mask = 2'b00;
    assign out_kept = '0;
    assign out_dropped = '0;
  end

  // Mark the cycles of the crossing, where the RAM cycles 0 to 2 follow in_strobe by one cycle
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LATENCY:1] strobe;
  logic [LATENCY:1] bank;
  /* verilator lint_on UNUSEDSIGNAL */

  sl_tag_delay #(.LATENCY(LATENCY)) tag (.*);

  // Register the bank and slot bits of the window addresses, which every lookup shares
  function automatic logic [5:0] slot_address(logic bank_bit, logic [4:0] strip_point, logic [3:0] strip_angle);
    return {bank_bit, strip_point >= 5'd16, strip_angle};
  endfunction

  logic [5:0] a_slot, b_slot;
  logic [5:0] a_ram_slot, b_ram_slot;

  always_ff @(posedge clk)
    if (in_strobe) begin
      a_slot <= slot_address(in_bank, in_slot[0].point, in_slot[0].angle);
      b_slot <= slot_address(in_bank, in_slot[1].point, in_slot[1].angle);
    end else if (strobe[1]) begin
      a_slot <= slot_address(bank[1], in_slot[2].point, in_slot[2].angle);
      b_slot <= slot_address(bank[1], in_slot[3].point, in_slot[3].angle);
    end else if (strobe[2]) begin
      b_slot <= {table_write.address[11:10], table_write.address[3:0]};
    end

  // Buffer the address registers for hold, the shared bits once for all lookups
  sl_hold_buffer #(.WIDTH(6)) a_slot_buffer (.in(a_slot), .out(a_ram_slot));
  sl_hold_buffer #(.WIDTH(6)) b_slot_buffer (.in(b_slot), .out(b_ram_slot));

  logic [3:0] code [4][NUM_STRIP_SLOTS];

  for (genvar i = 0; i < 4; i++) begin : lookup
    logic [5:0]  a_angle, b_angle;
    logic [5:0]  a_ram_angle, b_ram_angle;
    // Start with the write target clear, as the device does after configuration, to avoid a stray
    // write at the first clock edge
    /* verilator lint_off PROCASSINIT */
    logic        write_target = 1'b0;
    /* verilator lint_on PROCASSINIT */
    logic        b_write;
    logic [3:0]  b_write_data;
    logic [3:0]  a_data;
    logic [3:0]  b_data;
    logic [NUM_STRIP_SLOTS-1:0] filled;

    // Read slots 0 and 1 in RAM cycle 0 and slots 2 and 3 in cycle 1, and write in cycle 2. The write
    // bus is sampled in the cycle before, and its three-cycle hold always covers exactly one such cycle.
    always_ff @(posedge clk) begin
      write_target <= 1'b0;
      if (in_strobe || strobe[1]) begin
        a_angle <= in_track[i].angle;
        b_angle <= in_track[i].angle;
      end else if (strobe[2]) begin
        b_angle      <= table_write.address[9:4];
        b_write_data <= table_write.data[3:0];
        write_target <= table_write.valid && table_write.kind == TABLE_WINDOW
                        && table_write.index == 6'(4 * UNIT + i);
      end
    end

    // Gate the write with the strobe line, so a LUT sits in front of the EBR write enable
    assign b_write = strobe[3] && write_target;

    sl_hold_buffer #(.WIDTH(6)) a_buffer (.in(a_angle), .out(a_ram_angle));
    sl_hold_buffer #(.WIDTH(6)) b_buffer (.in(b_angle), .out(b_ram_angle));

    // Note which lookups have a wire track and a strip track
    always_ff @(posedge clk)
      if (strobe[1])
        for (int r = 0; r < NUM_STRIP_SLOTS; r++)
          filled[r] <= in_track[i].valid && in_slot[r].valid;

    sl_dpram #(
      .ADDR_BITS  (12),
      .DATA_BITS  (4),
      .INIT_KIND  (2),
      .INIT_INDEX (4 * UNIT + i)
    ) window (
      .clk          (clk),
      .a_enable     (1'b1),
      .a_address    ({a_ram_slot[5:4], a_ram_angle, a_ram_slot[3:0]}),
      .a_data       (a_data),
      .b_enable     (1'b1),
      .b_write      (b_write),
      .b_address    ({b_ram_slot[5:4], b_ram_angle, b_ram_slot[3:0]}),
      .b_write_data (b_write_data),
      .b_data       (b_data)
    );

    // Capture the codes from the RAM output registers. The second pair is taken in the last cycle
    // before filled moves on to the next crossing.
    always_ff @(posedge clk)
      if (strobe[3]) begin
        code[i][0] <= filled[0] ? a_data : 4'd0;
        code[i][1] <= filled[1] ? b_data : 4'd0;
      end else if (strobe[4]) begin
        code[i][2] <= filled[2] ? a_data : 4'd0;
        code[i][3] <= filled[3] ? b_data : 4'd0;
      end
  end

  // Keep the two best partners of each wire track, the lower slot on equal codes
  always_ff @(posedge clk)
    if (strobe[5])
      for (int i = 0; i < 4; i++) begin
        logic [1:0] place [NUM_STRIP_SLOTS];
        partner_t   best;
        partner_t   next;
        for (int r = 0; r < NUM_STRIP_SLOTS; r++) begin
          place[r] = '0;
          for (int s = 0; s < NUM_STRIP_SLOTS; s++)
            if (s < r && code[i][s] >= code[i][r])
              place[r] = place[r] + 2'd1;
            else if (s > r && code[i][s] > code[i][r])
              place[r] = place[r] + 2'd1;
        end
        best = '0;
        next = '0;
        for (int r = 0; r < NUM_STRIP_SLOTS; r++) begin
          if (code[i][r] != 4'd0 && place[r] == 2'd0)
            best = best | {code[i][r], 2'(r)};
          if (code[i][r] != 4'd0 && place[r] == 2'd1)
            next = next | {code[i][r], 2'(r)};
        end
        first[i]  <= best;
        second[i] <= next;
      end

  // Carry the wire tracks alongside
  wire_track_t track_hold [4];

  always_ff @(posedge clk) begin
    if (strobe[2])
      track_hold <= in_track;
    if (strobe[5])
      out_track <= track_hold;
  end

endmodule
