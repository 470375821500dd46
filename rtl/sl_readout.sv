// Readout buffer and derandomizer

module sl_readout
  import sl_pkg::*;
#(
  parameter int CANDIDATE_CYCLES = 35,
  parameter bit FIELD_IMAGE      = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst,

  // crossing read from the deskew buffers: the lane block's strobe without the cycles of rst, from a
  // register outside the unit
  input  logic                 crossing_in,
  // change of the next crossing number beyond its step of one, where the read point has moved, and its
  // strobe, at least two cycles before the next crossing_in
  input  logic [4:0]           crossing_skip,
  input  logic                 crossing_skip_strobe,
  input  logic                 in_bank,
  input  logic [NUM_HITS-1:0]  hits,
  input  logic [NUM_LANES-1:0] lane_mask,
  input  logic                 clock_lost,

  // sort output
  input  logic                 candidate_strobe,
  input  candidate_t           candidate [2],
  // check of the same crossing, field image only
  input  logic [1:0][9:0]      segment_word,
  input  logic [1:0]           segment_mask,
  input  logic                 check_active,

  // crossing number of the crossing read, to the lane block, field image only
  output logic [8:0]           crossing_number_read,
  output logic                 crossing_synchronized_read,

  // command lane; command_decoded is command_strobe && command_valid without the cycles of rst, from a
  // register outside the unit
  input  logic                 command_decoded,
  input  logic                 command_strobe,
  input  logic                 command_valid,
  input  logic [9:0]           command_word,
  input  logic                 command_up,
  input  logic                 crossing_locked,

  // registers
  input  logic [8:0]           accept_latency,
  input  logic                 send_enable,
  output logic [23:0]          event_number,
  output logic [15:0]          events_dropped,
  output logic [15:0]          accepts_lost,
  output logic                 synchronized,

  // derandomizer read side
  input  logic                 ethernet_clock,
  output logic                 event_ready,
  input  logic [5:0]           event_word,
  output logic [31:0]          event_data,
  input  logic                 event_release
);

  localparam logic [9:0]  COMMAND_ACCEPT         = 10'h01F;
  localparam logic [9:0]  COMMAND_CROSSING_RESET = 10'h3E0;
  localparam logic [9:0]  COMMAND_EVENT_RESET    = 10'h3FF;
  localparam logic [11:0] LAST_CROSSING          = 12'd3563;

  localparam int PARTS          = 12;
  localparam int CANDIDATE_PART = 11;
  localparam int COLUMNS        = 4;
  localparam int COPY_STEPS     = 11;
  localparam int BLOCK_END      = 42;
  localparam int EVENT_WORDS    = event_words(FIELD_IMAGE);
  localparam int EVENT_SLOTS    = 32;
  localparam logic [7:0] FORMAT_VERSION = FIELD_IMAGE ? 8'd2 : 8'd1;
  localparam logic [5:0] NO_WORD = 6'd63;
  // the segment words of version 2 take the two free places of the last step
  localparam logic [5:0] SEGMENT_WORD_0 = FIELD_IMAGE ? 6'd42 : NO_WORD;
  localparam logic [5:0] SEGMENT_WORD_1 = FIELD_IMAGE ? 6'd43 : NO_WORD;

  // Event word that each of the four write columns takes in each copy step.
  // The step is the row of the word in its event slot and the column its place
  // in the row. Each column reads its own buffer parts, and word 0 of a block
  // is written after its crossing number and flags have come from parts 0 to 3.
  localparam logic [5:0] COLUMN_WORD [COLUMNS][COPY_STEPS] = '{
    '{6'd4,  6'd5,  6'd6,  6'd17, 6'd18, 6'd19, 6'd30, 6'd31, 6'd32, 6'd3, 6'd16},
    '{6'd7,  6'd20, 6'd33, 6'd8,  6'd9,  6'd21, 6'd22, 6'd34, 6'd35, 6'd1, 6'd29},
    '{6'd10, 6'd11, 6'd12, 6'd23, 6'd24, 6'd25, 6'd36, 6'd37, 6'd38, 6'd0, SEGMENT_WORD_0},
    '{6'd13, 6'd14, 6'd15, 6'd26, 6'd27, 6'd28, 6'd39, 6'd40, 6'd41, 6'd2, SEGMENT_WORD_1}
  };

  // buffer part read in each step, as {read, block}
  typedef logic [COPY_STEPS-1:0][PARTS-1:0][2:0] part_read_t;

  function automatic part_read_t part_reads();
    part_read_t reads = '0;
    for (int step = 0; step < COPY_STEPS; step++)
      for (int column = 0; column < COLUMNS; column++) begin
        int word;
        int part;
        word = int'(COLUMN_WORD[column][step]);
        part = (word - 3) % 13 - 1;
        if (word >= 3 && word < BLOCK_END && part >= 0)
          reads[step][part] = {1'b1, 2'((word - 3) / 13)};
      end
    return reads;
  endfunction

  localparam part_read_t PART_READ = part_reads();

  // column and row of every event word, for the read side
  typedef logic [63:0][5:0] word_place_t;

  function automatic word_place_t word_places();
    word_place_t places = '0;
    for (int step = 0; step < COPY_STEPS; step++)
      for (int column = 0; column < COLUMNS; column++)
        if (COLUMN_WORD[column][step] != NO_WORD)
          places[COLUMN_WORD[column][step]] = {2'(column), 4'(step)};
    return places;
  endfunction

  localparam word_place_t WORD_PLACE = word_places();

  function automatic logic [5:0] to_gray(logic [5:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [5:0] from_gray(logic [5:0] value);
    logic [5:0] binary;
    for (int i = 0; i < 6; i++)
      binary[i] = ^(value >> i);
    return binary;
  endfunction

  // crossing numbers
  logic [11:0] crossing_count;
  logic        crossing_reset_pending;
  logic [11:0] crossing_number;

  assign crossing_number = crossing_reset_pending ? 12'd0 : crossing_count;

  // Keep the numbers with their crossings when the read point moves
  // Only a synchronized count follows the move, so the count after a core reset or a relock runs as
  // before. The sum and both wrapped sums are registered in the cycle of the strobe, and the signs pick
  // one in the next.
  logic               skip_pending;
  logic signed [12:0] skipped_sum;
  logic [11:0]        skipped_up;
  logic signed [12:0] skipped_down;
  logic [11:0]        skipped_count;

  always_ff @(posedge clk) begin
    skip_pending <= crossing_skip_strobe && synchronized && !rst;
    skipped_sum  <= signed'({1'b0, crossing_count}) + 13'(signed'(crossing_skip));
    skipped_up   <= 12'(signed'({1'b0, crossing_count}) + 13'(signed'(crossing_skip)) + 13'sd3564);
    skipped_down <= signed'({1'b0, crossing_count}) + 13'(signed'(crossing_skip)) - 13'sd3564;
  end

  assign skipped_count = skipped_sum[12] ? skipped_up : !skipped_down[12] ? skipped_down[11:0] : skipped_sum[11:0];

  always_ff @(posedge clk)
    if (rst) begin
      crossing_count         <= '0;
      crossing_reset_pending <= 1'b0;
      synchronized           <= 1'b0;
    end else begin
      if (crossing_in) begin
        crossing_count         <= crossing_number == LAST_CROSSING ? 12'd0 : crossing_number + 12'd1;
        crossing_reset_pending <= 1'b0;
      end else if (skip_pending) begin
        crossing_count         <= skipped_count;
      end
      if (command_decoded && command_word == COMMAND_CROSSING_RESET)
        crossing_reset_pending <= 1'b1;

      if (!crossing_locked)
        synchronized <= 1'b0;
      else if (command_decoded && command_word == COMMAND_CROSSING_RESET)
        synchronized <= 1'b1;
    end

  // crossing buffer
  // The sequence and the candidate line are never reset, so the candidates of
  // a crossing land at its own entry also when a core reset empties the sort.
  logic [8:0]                      write_sequence = '0;
  logic [CANDIDATE_CYCLES-1:0]     strobe_line = '0;
  logic [8:0]                      candidate_sequence = '0;
  logic [CANDIDATE_PART-1:0][35:0] part_write;
  logic [25:0]                     candidate_write;

  always_ff @(posedge clk) begin
    if (crossing_in)
      write_sequence <= write_sequence + 9'd1;
    strobe_line <= {strobe_line[CANDIDATE_CYCLES-2:0], crossing_in};
    if (strobe_line[CANDIDATE_CYCLES-1])
      candidate_sequence <= candidate_sequence + 9'd1;
  end

  // Spread word 0 of the block over the spare bits of parts 0 to 3
  always_comb begin
    for (int part = 0; part < 10; part++)
      part_write[part] = {4'd0, hits[32 * part +: 32]};
    part_write[10]        = {4'd0, lane_mask};
    part_write[0][35:32]  = crossing_number[3:0];
    part_write[1][35:32]  = crossing_number[7:4];
    part_write[2][35:32]  = crossing_number[11:8];
    part_write[3][35:32]  = {2'd0, clock_lost, in_bank};
  end

  // A crossing that the core reset removed from the sort reads as no candidates
  assign candidate_write = candidate_strobe ? {candidate[0], candidate[1]} : '0;

  logic [2:0][8:0]                 block_address;
  logic [3:0]                      copy_step;
  logic [PARTS-1:0][8:0]           part_address;
  logic [CANDIDATE_PART-1:0][35:0] crossing_read;
  logic [25:0]                     candidate_read;
  logic [PARTS-1:0][35:0]          part_held;

  // Address each part at the crossing its column copies in this step
  always_comb
    for (int part = 0; part < PARTS; part++) begin
      part_address[part] = block_address[0];
      for (int step = 0; step < COPY_STEPS; step++)
        if (copy_step == 4'(step))
          part_address[part] = block_address[PART_READ[step][part][1:0]];
    end

  // Skip the collision bypass. With an accept latency of 24 to 400 crossings
  // the copy never reads an entry while it is written.
  // Gate the write addresses with their enables, so a LUT sits between each address register and the EBR
  // pins. A flip-flop wired straight to an EBR address pin can fall below the hold bound of the global
  // clock skew (0.42 ns between tiles, assumed).
  logic [8:0] crossing_address;
  logic [8:0] candidate_address;
  logic       candidate_enable;

  assign crossing_address  = write_sequence & {9{crossing_in}};
  assign candidate_address = candidate_sequence & {9{candidate_enable}};

  // Take the write enable of the candidate RAM through a LUT as well
  // The enable drives the byte enables of the EBR, where the last register of the candidate line fell
  // 12 ps below the hold bound. It is gated with a register that is set at the first edge after
  // configuration, which yosys cannot fold, while the candidate line is empty for its first
  // CANDIDATE_CYCLES edges, so the gate never changes the enable.
  logic candidate_armed = 1'b0;

  always_ff @(posedge clk)
    candidate_armed <= 1'b1;

  assign candidate_enable = strobe_line[CANDIDATE_CYCLES-1] && candidate_armed;

  for (genvar part = 0; part < CANDIDATE_PART; part++) begin : crossing_part
    (* no_rw_check *)
    logic [35:0] memory [512];

    always_ff @(posedge clk)
      if (crossing_in)
        memory[crossing_address] <= part_write[part];

    always_ff @(posedge clk)
      crossing_read[part] <= memory[part_address[part]];
  end

  (* no_rw_check *)
  logic [25:0] candidate_memory [512];

  always_ff @(posedge clk)
    if (candidate_enable)
      candidate_memory[candidate_address] <= candidate_write;

  always_ff @(posedge clk)
    candidate_read <= candidate_memory[part_address[CANDIDATE_PART]];

  always_ff @(posedge clk) begin
    for (int part = 0; part < CANDIDATE_PART; part++)
      part_held[part] <= crossing_read[part];
    part_held[CANDIDATE_PART] <= {10'd0, candidate_read};
  end

  // derandomizer pointers
  logic [5:0] write_pointer = '0;
  logic [5:0] write_gray = '0;
  logic [5:0] read_gray_meta = '0;
  logic [5:0] read_gray_core = '0;
  logic [5:0] read_pointer = '0;
  logic [5:0] read_gray = '0;
  logic [5:0] write_gray_meta = '0;
  logic [5:0] write_gray_ethernet = '0;
  logic [5:0] write_pointer_ethernet = '0;

  // accept decode
  logic [8:0]  latency_held = '0;
  logic [23:0] event_count;
  logic        accept_pending = 1'b0;
  logic [23:0] pending_number;
  logic        pending_unsynchronized;
  logic        lost_seen;
  logic        dropped_flag = 1'b0;
  logic        lost_flag;
  logic        copy_active;
  logic        start_copy;
  logic        drop;
  logic        derandomizer_full = 1'b0;
  logic [5:0]  reserve_pointer = '0;
  logic [5:0]  read_pointer_core = '0;
  logic [4:0]  copy_slot;
  logic [23:0] copy_number;
  logic [2:0]  copy_flags;
  logic        copy_open = 1'b0;
  logic        commit;

  // Drop at the crossing boundary, or on a second accept before it
  always_comb begin
    start_copy = crossing_in && accept_pending && send_enable && !derandomizer_full
                 && !(copy_active && copy_step != 4'(COPY_STEPS - 1));
    drop = (crossing_in && accept_pending && !start_copy)
           || (command_decoded && command_word == COMMAND_ACCEPT && accept_pending && !crossing_in);
  end

  always_ff @(posedge clk)
    if (crossing_in)
      latency_held <= accept_latency;

  always_ff @(posedge clk)
    if (rst) begin
      event_count     <= '0;
      accept_pending  <= 1'b0;
      events_dropped  <= '0;
      accepts_lost    <= '0;
      lost_seen       <= 1'b0;
      dropped_flag    <= dropped_flag || accept_pending || copy_open;
      lost_flag       <= 1'b1;
      reserve_pointer <= write_pointer;
    end else begin
      if (crossing_in)
        accept_pending <= 1'b0;
      if (command_decoded && command_word == COMMAND_ACCEPT) begin
        event_count <= event_count + 24'd1;
        if (!accept_pending || crossing_in) begin
          accept_pending         <= 1'b1;
          pending_number         <= event_count;
          pending_unsynchronized <= !synchronized;
        end
      end
      if (command_decoded && command_word == COMMAND_EVENT_RESET)
        event_count <= '0;

      if (drop) begin
        dropped_flag <= 1'b1;
        if (events_dropped != 16'hFFFF)
          events_dropped <= events_dropped + 16'd1;
      end

      // Count a crossing with a discarded frame or the command lane down
      if (crossing_in) begin
        lost_seen <= !command_up || (command_strobe && !command_valid);
        if (lost_seen) begin
          lost_flag <= 1'b1;
          if (accepts_lost != 16'hFFFF)
            accepts_lost <= accepts_lost + 16'd1;
        end
      end else if (!command_up || (command_strobe && !command_valid)) begin
        lost_seen <= 1'b1;
      end

      if (start_copy) begin
        block_address[0] <= write_sequence - latency_held - 9'd1;
        block_address[1] <= write_sequence - latency_held;
        block_address[2] <= write_sequence - latency_held + 9'd1;
        copy_slot        <= reserve_pointer[4:0];
        copy_number      <= pending_number;
        copy_flags       <= {pending_unsynchronized, lost_flag || lost_seen, dropped_flag};
        dropped_flag     <= 1'b0;
        lost_flag        <= 1'b0;
        reserve_pointer  <= reserve_pointer + 6'd1;
      end
    end

  assign event_number = event_count;

  // copy engine
  logic        stage1_valid;
  logic [3:0]  stage1_step;
  logic [4:0]  stage1_slot;
  logic [23:0] stage1_number;
  logic [2:0]  stage1_flags;
  logic        stage2_valid;
  logic [3:0]  stage2_step;
  logic [4:0]  stage2_slot;
  logic [23:0] stage2_number;
  logic [2:0]  stage2_flags;

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_active  <= 1'b0;
      copy_open    <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      if (start_copy) begin
        copy_active <= 1'b1;
        copy_step   <= '0;
      end else if (copy_active) begin
        copy_active <= copy_step != 4'(COPY_STEPS - 1);
        copy_step   <= copy_step + 4'd1;
      end
      if (start_copy)
        copy_open <= 1'b1;
      else if (commit)
        copy_open <= 1'b0;
      stage1_valid <= copy_active;
      stage2_valid <= stage1_valid;
    end

    stage1_step   <= copy_step;
    stage1_slot   <= copy_slot;
    stage1_number <= copy_number;
    stage1_flags  <= copy_flags;
    stage2_step   <= stage1_step;
    stage2_slot   <= stage1_slot;
    stage2_number <= stage1_number;
    stage2_flags  <= stage1_flags;
  end

  // Pick up the crossing number and flags of each block on the way
  logic [2:0][11:0] block_crossing;
  logic [2:0]       block_lost;
  logic [2:0]       block_bank;

  always_ff @(posedge clk)
    for (int step = 0; step < COPY_STEPS; step++)
      if (stage2_valid && stage2_step == 4'(step)) begin
        if (PART_READ[step][0][2])
          block_crossing[PART_READ[step][0][1:0]][3:0] <= part_held[0][35:32];
        if (PART_READ[step][1][2])
          block_crossing[PART_READ[step][1][1:0]][7:4] <= part_held[1][35:32];
        if (PART_READ[step][2][2])
          block_crossing[PART_READ[step][2][1:0]][11:8] <= part_held[2][35:32];
        if (PART_READ[step][3][2])
          {block_lost[PART_READ[step][3][1:0]], block_bank[PART_READ[step][3][1:0]]} <= part_held[3][33:32];
      end

  // Segment part of the buffer entry
  logic [2:0][2:0]  block_check;
  logic [1:0][31:0] segment_event_word;

  if (FIELD_IMAGE) begin : segment_part
    // The segment part follows the candidates, so a crossing that left the sort in a core reset reads as
    // unchecked, with both lanes masked and no segments
    logic [22:0] segment_write;

    assign segment_write = candidate_strobe ? {segment_word, segment_mask, check_active} : 23'b11_0;

    (* no_rw_check *)
    logic [22:0] segment_memory [512];

    always_ff @(posedge clk)
      if (candidate_enable)
        segment_memory[candidate_address] <= segment_write;

    // Read the three blocks in the first three copy steps
    logic [8:0]  segment_address;
    logic [22:0] segment_read;
    logic [22:0] segment_held;

    always_comb begin
      segment_address = block_address[0];
      for (int block = 1; block < 3; block++)
        if (copy_step == 4'(block))
          segment_address = block_address[block];
    end

    always_ff @(posedge clk) begin
      segment_read <= segment_memory[segment_address];
      segment_held <= segment_read;
    end

    logic [2:0][22:0] block_segment;

    always_ff @(posedge clk)
      for (int block = 0; block < 3; block++)
        if (stage2_valid && stage2_step == 4'(block))
          block_segment[block] <= segment_held;

    // A crossing with the clock lost reads like one removed by a core reset
    always_comb
      for (int block = 0; block < 3; block++)
        block_check[block] = block_lost[block] ? 3'b110 : {block_segment[block][2:1], block_segment[block][0]};

    always_comb
      for (int lane = 0; lane < 2; lane++) begin
        segment_event_word[lane] = '0;
        for (int block = 0; block < 3; block++)
          if (!block_lost[block])
            segment_event_word[lane][10 * (2 - block) +: 10] = block_segment[block][3 + 10 * lane +: 10];
      end

    // Give the lane block the number of each crossing read
    always_ff @(posedge clk)
      if (crossing_in) begin
        crossing_number_read       <= crossing_number[8:0];
        crossing_synchronized_read <= synchronized;
      end
  end else begin : no_segment_part
    /* verilator lint_off UNUSEDSIGNAL */
    logic [22:0] unused_segment_inputs;
    assign unused_segment_inputs = {segment_word, segment_mask, check_active};
    /* verilator lint_on UNUSEDSIGNAL */

    assign block_check                = '0;
    assign segment_event_word         = '0;
    assign crossing_number_read       = '0;
    assign crossing_synchronized_read = 1'b0;
  end

  // Assemble the event words
  // The sort does not see the clock loss, so the candidates of a crossing
  // with the clock lost are emptied here.
  logic [EVENT_WORDS-1:0][31:0] word_value;

  always_comb begin
    word_value[0] = {FORMAT_VERSION, 4'd0, block_lost[0] || block_lost[1] || block_lost[2], stage2_flags, 16'(EVENT_WORDS)};
    word_value[1] = {stage2_number, 8'd0};
    word_value[2] = {block_crossing[1], 20'd0};
    for (int block = 0; block < 3; block++) begin
      word_value[3 + 13 * block] = {block_crossing[block], block_lost[block], block_bank[block], block_check[block],
                                    15'd0};
      for (int offset = 1; offset < 12; offset++)
        word_value[3 + 13 * block + offset] = part_held[offset - 1][31:0];
      word_value[3 + 13 * block + 12] = block_lost[block] ? 32'd0
        : {3'd0, part_held[CANDIDATE_PART][25:13], 3'd0, part_held[CANDIDATE_PART][12:0]};
    end
    for (int word = BLOCK_END; word < EVENT_WORDS; word++)
      word_value[word] = segment_event_word[word - BLOCK_END];
  end

  logic [COLUMNS-1:0]       column_enable;
  logic [COLUMNS-1:0][31:0] column_data;
  logic [COLUMNS-1:0]       column_write;
  logic [COLUMNS-1:0][31:0] column_write_data;
  logic [8:0]               write_address;

  for (genvar column = 0; column < COLUMNS; column++) begin : column_select
    always_comb begin
      column_enable[column] = 1'b0;
      column_data[column]   = '0;
      for (int step = 0; step < COPY_STEPS; step++)
        if (stage2_step == 4'(step) && COLUMN_WORD[column][step] != NO_WORD) begin
          column_enable[column] = stage2_valid;
          column_data[column]   = word_value[COLUMN_WORD[column][step]];
        end
    end
  end

  always_ff @(posedge clk)
    if (rst) begin
      column_write <= '0;
      commit       <= 1'b0;
    end else begin
      column_write <= column_enable;
      commit       <= stage2_valid && stage2_step == 4'(COPY_STEPS - 1);
    end

  always_ff @(posedge clk) begin
    column_write_data <= column_data;
    write_address     <= {stage2_slot, stage2_step};
  end

  // derandomizer
  // The pointers start with the configuration and no reset touches them, so
  // the two sides always agree. The write pointer moves with the last write,
  // and the occupancy is registered, which makes it one cycle late towards full.
  always_ff @(posedge clk) begin
    if (commit && !rst) begin
      write_pointer <= write_pointer + 6'd1;
      write_gray    <= to_gray(write_pointer + 6'd1);
    end
    read_gray_meta    <= read_gray;
    read_gray_core    <= read_gray_meta;
    read_pointer_core <= from_gray(read_gray_core);
    derandomizer_full <= 6'(reserve_pointer - read_pointer_core) >= 6'(EVENT_SLOTS);
  end

  // Give each derandomizer RAM one byte of every word. A copy step writes
  // byte b of its four words side by side into RAM b, and a read takes byte b
  // of one word from every RAM, so the read side needs no select.
  logic [10:0]     read_address;
  logic [3:0][7:0] byte_read;

  assign read_address = {read_pointer[4:0], WORD_PLACE[event_word][3:0], WORD_PLACE[event_word][5:4]};

  // Gate the write address with the column writes, and pass the column writes through a LUT each, for
  // hold as above. The column writes reach the EBR pins that act as byte enables of the 36-bit write.
  logic [8:0]         derandomizer_address;
  logic [COLUMNS-1:0] column_enable_pin;

  assign derandomizer_address = write_address & {9{|column_write}};

  sl_hold_buffer #(.WIDTH(COLUMNS)) column_write_buffer (.in(column_write), .out(column_enable_pin));

  for (genvar lane = 0; lane < 4; lane++) begin : derandomizer_byte
    logic [7:0] memory [2048];

    always_ff @(posedge clk)
      for (int column = 0; column < COLUMNS; column++)
        if (column_enable_pin[column])
          memory[{derandomizer_address, 2'(column)}] <= column_write_data[column][8 * lane +: 8];

    always_ff @(posedge ethernet_clock)
      byte_read[lane] <= memory[read_address];
  end

  always_ff @(posedge ethernet_clock) begin
    write_gray_meta        <= write_gray;
    write_gray_ethernet    <= write_gray_meta;
    write_pointer_ethernet <= from_gray(write_gray_ethernet);
    event_data             <= byte_read;
    if (event_release && event_ready) begin
      read_pointer <= read_pointer + 6'd1;
      read_gray    <= to_gray(read_pointer + 6'd1);
    end
  end

  assign event_ready = read_pointer != write_pointer_ethernet;

`ifndef SYNTHESIS
  // Check that the sort hands over each crossing exactly CANDIDATE_CYCLES
  // after it entered. Crossings in flight during a core reset are skipped,
  // because the sort pipeline empties.
  int cycles_since_reset = 0;

  always @(posedge clk) begin
    cycles_since_reset <= rst ? 0 : cycles_since_reset + 1;
    assert (candidate_enable == strobe_line[CANDIDATE_CYCLES-1])
      else $error("candidate enable %b apart from the candidate line %b", candidate_enable,
                  strobe_line[CANDIDATE_CYCLES-1]);
    if (!rst) begin
      assert (!candidate_strobe || strobe_line[CANDIDATE_CYCLES-1])
        else $error("candidate strobe without a crossing %0d cycles earlier", CANDIDATE_CYCLES);
      assert (!strobe_line[CANDIDATE_CYCLES-1] || candidate_strobe || cycles_since_reset < CANDIDATE_CYCLES)
        else $error("crossing %0d cycles ago has no candidate strobe", CANDIDATE_CYCLES);
    end
  end
`endif

endmodule
