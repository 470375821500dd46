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
  localparam int CHOOSE  = LATENCY - 1;

  if (FIELD_IMAGE) begin : segments
    // Take the segments and the control of a crossing at its strobe. A lane masked for the
    // crossing carries no segment.
    logic [1:0]      arriving_valid;
    logic            arriving_active;
    logic [1:0]      held_valid;
    logic [1:0][8:0] held_value;
    logic [1:0]      held_mask;
    logic            held_active;
    logic [3:0]      held_fallback;

    for (genvar l = 0; l < 2; l++) begin : lane
      assign arriving_valid[l] = segment_word[l][9] && !segment_mask[l];
    end

    assign arriving_active = segment_control[0] && !(segment_mask[0] && segment_control[8])
                             && !(segment_mask[1] && segment_control[9]);

    // Hold them until the compare
    always_ff @(posedge clk)
      if (segment_strobe) begin
        held_valid    <= arriving_valid;
        held_value    <= {segment_word[1][8:0], segment_word[0][8:0]};
        held_mask     <= segment_mask;
        held_active   <= arriving_active;
        held_fallback <= segment_control[7:4];
      end

    // Pass the segments straight to the compare when they arrive in its own cycle, the latest that
    // the segment delay of the lane block allows. The control is read one cycle later, when the
    // held copy is always that of the crossing.
    logic [1:0]      valid;
    logic [1:0][8:0] value;

    assign valid = segment_strobe ? arriving_valid : held_valid;
    assign value = segment_strobe ? {segment_word[1][8:0], segment_word[0][8:0]} : held_value;

    /* verilator lint_off UNUSEDSIGNAL */
    logic [2:0] unused_control;
    assign unused_control = segment_control[3:1];
    /* verilator lint_on UNUSEDSIGNAL */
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
    // Keep the window codes apart in the field image, where the code limit of the check writes code.
    // The golden statements stay as they were in a branch of their own, because even an alias in
    // the golden image changes how synth_ecp5 maps it.
    if (FIELD_IMAGE) begin : checked
      logic [3:0] window_code [NUM_STRIP_SLOTS];

      always_ff @(posedge clk)
        if (strobe[3]) begin
          window_code[0] <= filled[0] ? a_data : 4'd0;
          window_code[1] <= filled[1] ? b_data : 4'd0;
        end else if (strobe[4]) begin
          window_code[2] <= filled[2] ? a_data : 4'd0;
          window_code[3] <= filled[3] ? b_data : 4'd0;
        end
    end else begin : direct
      always_ff @(posedge clk)
        if (strobe[3]) begin
          code[i][0] <= filled[0] ? a_data : 4'd0;
          code[i][1] <= filled[1] ? b_data : 4'd0;
        end else if (strobe[4]) begin
          code[i][2] <= filled[2] ? a_data : 4'd0;
          code[i][3] <= filled[3] ? b_data : 4'd0;
        end
    end
  end

  // Keep the two best partners of each wire track, the lower slot on equal codes
  always_ff @(posedge clk)
    if (strobe[CHOOSE])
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

  if (FIELD_IMAGE) begin : carry_checked
    wire_track_t track_late [4];

    always_ff @(posedge clk) begin
      if (strobe[2])
        track_hold <= in_track;
      if (strobe[5])
        track_late <= track_hold;
      if (strobe[CHOOSE])
        out_track <= track_late;
    end
  end else begin : carry
    always_ff @(posedge clk) begin
      if (strobe[2])
        track_hold <= in_track;
      if (strobe[5])
        out_track <= track_hold;
    end
  end

  if (FIELD_IMAGE) begin : check
    // Address the segment windows with the local M3 point and the wire angle, tracks 0 and 1 in
    // RAM cycle 0 and tracks 2 and 3 in cycle 1, and write in cycle 2
    logic [9:0] a_window, b_window;
    logic [9:0] a_ram_window, b_ram_window;
    // Start with the write target clear, as for the window RAMs
    /* verilator lint_off PROCASSINIT */
    logic        window_target = 1'b0;
    /* verilator lint_on PROCASSINIT */
    logic        window_write;
    logic [17:0] window_write_data;

    always_ff @(posedge clk) begin
      window_target <= 1'b0;
      if (in_strobe) begin
        a_window <= {in_track[0].point[3:0], in_track[0].angle};
        b_window <= {in_track[1].point[3:0], in_track[1].angle};
      end else if (strobe[1]) begin
        a_window <= {in_track[2].point[3:0], in_track[2].angle};
        b_window <= {in_track[3].point[3:0], in_track[3].angle};
      end else if (strobe[2]) begin
        b_window          <= table_write.address[9:0];
        window_write_data <= table_write.data;
        window_target     <= table_write.valid && table_write.kind == TABLE_SEGMENT
                             && table_write.index == 6'(UNIT);
      end
    end

    assign window_write = strobe[3] && window_target;

    sl_hold_buffer #(.WIDTH(10)) a_window_buffer (.in(a_window), .out(a_ram_window));
    sl_hold_buffer #(.WIDTH(10)) b_window_buffer (.in(b_window), .out(b_ram_window));

    // Read bits 17 to 9 of an entry from one EBR and 8 to 0 from the other. The bank bit comes
    // from the slot address of the window lookups, which carries the same bank in the same cycles.
    logic [17:0] a_entry, b_entry;

    for (genvar h = 0; h < 2; h++) begin : window
      sl_dpram #(
        .ADDR_BITS (11),
        .DATA_BITS (9)
      ) ram (
        .clk          (clk),
        .a_enable     (1'b1),
        .a_address    ({a_ram_slot[5], a_ram_window}),
        .a_data       (a_entry[9*h +: 9]),
        .b_enable     (1'b1),
        .b_write      (window_write),
        .b_address    ({b_ram_slot[5], b_ram_window}),
        .b_write_data (window_write_data[9*h +: 9]),
        .b_data       (b_entry[9*h +: 9])
      );
    end

    // Capture the entries from the RAM output registers
    logic [17:0] entry [4];

    always_ff @(posedge clk)
      if (strobe[3]) begin
        entry[0] <= a_entry;
        entry[1] <= b_entry;
      end else if (strobe[4]) begin
        entry[2] <= a_entry;
        entry[3] <= b_entry;
      end

    // Compare both segments with the window of each track, every edge included
    function automatic logic confirms(logic [17:0] limits, logic valid, logic [8:0] segment);
      return valid
             && !(segment[8:3] < limits[17:12]) && !(limits[11:6] < segment[8:3])
             && $signed(limits[5:3]) <= $signed(segment[2:0]) && $signed(segment[2:0]) <= $signed(limits[2:0]);
    endfunction

    logic [1:0] found [4];

    always_ff @(posedge clk)
      if (strobe[5])
        for (int i = 0; i < 4; i++)
          for (int l = 0; l < 2; l++)
            found[i][l] <= confirms(entry[i], segments.valid[l], segments.value[l]);

    // Limit the codes of every track that no segment confirms, and note the tracks that need one
    logic       active;
    logic [1:0] crossing_mask;
    logic [3:0] needs;
    logic [3:0] confirmed;
    logic [3:0] window_code [4][NUM_STRIP_SLOTS];

    for (genvar i = 0; i < 4; i++) begin : track
      assign window_code[i] = lookup[i].checked.window_code;
    end

    always_ff @(posedge clk)
      if (strobe[6]) begin
        for (int i = 0; i < 4; i++) begin
          logic [NUM_STRIP_SLOTS-1:0] above;
          for (int r = 0; r < NUM_STRIP_SLOTS; r++) begin
            above[r]   = window_code[i][r] > segments.held_fallback;
            code[i][r] <= segments.held_active && found[i] == 2'b00 && above[r]
                          ? segments.held_fallback : window_code[i][r];
          end
          needs[i]     <= segments.held_active && above != '0;
          confirmed[i] <= found[i] != 2'b00;
        end
        active        <= segments.held_active;
        crossing_mask <= segments.held_mask;
      end

    // Count the checked tracks with the partners
    function automatic logic [2:0] count(logic [3:0] tracks);
      return 3'(tracks[0]) + 3'(tracks[1]) + 3'(tracks[2]) + 3'(tracks[3]);
    endfunction

    always_ff @(posedge clk)
      if (strobe[CHOOSE]) begin
        out_check_active <= active;
        out_segment_mask <= crossing_mask;
        out_kept         <= count(needs & confirmed);
        out_dropped      <= count(needs & ~confirmed);
      end

`ifndef SYNTHESIS
    // Check that each compare uses the segments of its own crossing, taken from two cycles before it
    // up to its own cycle. The strobes repeat every crossing, so a pairing one crossing off shows
    // only in the counts since reset.
    /* verilator lint_off PROCASSINIT */
    longint unsigned cycle = 0;
    longint unsigned taken_cycle = 0;
    longint unsigned taken = 0;
    longint unsigned compared = 0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk) begin
      cycle <= cycle + 1;
      if (rst) begin
        taken    <= 0;
        compared <= 0;
      end else begin
        if (segment_strobe) begin
          taken       <= taken + 1;
          taken_cycle <= cycle;
        end
        if (strobe[5]) begin
          compared <= compared + 1;
          assert (taken + longint'(segment_strobe) == compared + 1
                  && (segment_strobe || cycle - taken_cycle <= 2))
            else $error("sl_merge %0d: compare %0d after %0d segment strobes, the last %0d cycles before it",
                        UNIT, compared + 1, taken + longint'(segment_strobe),
                        segment_strobe ? 0 : cycle - taken_cycle);
        end
      end
    end
`endif
  end

endmodule
