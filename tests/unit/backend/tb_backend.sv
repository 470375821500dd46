// Back-end testbench

module tb_delay #(
  parameter type data_t = logic,
  parameter int  COUNT  = 1,
  parameter int  DEPTH  = 1
) (
  input  logic  clk,
  input  data_t in [COUNT],
  output data_t out [COUNT]
);
  data_t line [DEPTH][COUNT];

  always_ff @(posedge clk) begin
    line[0] <= in;
    for (int k = 1; k < DEPTH; k++)
      line[k] <= line[k - 1];
  end

  assign out = line[DEPTH - 1];
endmodule

module tb_backend;
  import sl_pkg::*;
  import backend_vectors::*;

  localparam int EDGE  = 1;
  localparam int RANK  = 3;
  localparam int MERGE = 6;
  localparam int SORT  = 7;
  localparam int FRAME = 1;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // Stimulus, held for the three cycles of a crossing
  logic         drive_strobe = 1'b0;
  logic         drive_bank   = 1'b0;
  logic [3:0]   drive_index  = '0;
  wire_track_t  drive_wire [16];
  wire_track_t  drive_wiref [16];
  strip_track_t drive_strip [8];
  strip_track_t drive_stripf [8];
  strip_track_t drive_slots [4];
  partner_t     drive_p1 [16];
  partner_t     drive_p2 [16];
  candidate_t   drive_candidate [2];
  logic         drive_lost   = 1'b0;
  logic         drive_masked = 1'b0;
  table_write_t table_write  = '0;

  // Chain: edge filters, strip ranking, four merge units, sort and framing
  logic         wire_strobe, wire_bank, strip_strobe, strip_bank;
  logic [3:0]   wire_index, strip_index;
  wire_track_t  wire_filtered [16];
  strip_track_t strip_filtered [8];

  sl_edge_filter #(.COUNT(16), .track_t(wire_track_t)) wire_filter (
    .clk, .rst,
    .in_strobe (drive_strobe), .in_bank (drive_bank), .in_index (drive_index), .in_track (drive_wire),
    .out_strobe (wire_strobe), .out_bank (wire_bank), .out_index (wire_index), .out_track (wire_filtered)
  );

  sl_edge_filter #(.COUNT(8), .track_t(strip_track_t)) strip_filter (
    .clk, .rst,
    .in_strobe (drive_strobe), .in_bank (drive_bank), .in_index (drive_index), .in_track (drive_strip),
    .out_strobe (strip_strobe), .out_bank (strip_bank), .out_index (strip_index), .out_track (strip_filtered)
  );

  logic         rank_strobe, rank_bank;
  logic [3:0]   rank_index;
  strip_track_t rank_slots [4];

  sl_strip_rank rank (
    .clk, .rst,
    .in_strobe (strip_strobe), .in_bank (strip_bank), .in_index (strip_index), .in_track (strip_filtered),
    .out_strobe (rank_strobe), .out_bank (rank_bank), .out_index (rank_index), .out_slot (rank_slots)
  );

  // Line the wire tracks up with the strip slots
  wire_track_t wire_late [16];

  tb_delay #(.data_t(wire_track_t), .COUNT(16), .DEPTH(RANK)) wire_delay (
    .clk, .in (wire_filtered), .out (wire_late)
  );

  logic [3:0]  merge_strobe, merge_bank;
  logic [3:0]  merge_index [4];
  wire_track_t merge_track [16];
  partner_t    merge_first [16];
  partner_t    merge_second [16];

  for (genvar q = 0; q < 4; q++) begin : merge
    sl_merge #(.UNIT(q)) unit (
      .clk, .rst,
      .in_strobe (rank_strobe), .in_bank (rank_bank), .in_index (rank_index),
      .in_track (wire_late[4*q +: 4]), .in_slot (rank_slots), .table_write,
      .out_strobe (merge_strobe[q]), .out_bank (merge_bank[q]), .out_index (merge_index[q]),
      .out_track (merge_track[4*q +: 4]), .first (merge_first[4*q +: 4]), .second (merge_second[4*q +: 4]),
      .segment_strobe (1'b0), .segment_word ('0), .segment_mask (2'b00), .segment_control (10'd0),
      .out_check_active (), .out_segment_mask (), .out_kept (), .out_dropped ()
    );
  end

  strip_track_t slots_late [4];

  tb_delay #(.data_t(strip_track_t), .COUNT(4), .DEPTH(MERGE)) slot_delay (
    .clk, .in (rank_slots), .out (slots_late)
  );

  logic       sort_strobe, sort_bank;
  logic [3:0] sort_index;
  candidate_t sort_candidate [2];

  sl_sort sort (
    .clk, .rst,
    .in_strobe (merge_strobe[0]), .in_bank (merge_bank[0]), .in_index (merge_index[0]),
    .in_track (merge_track), .first (merge_first), .second (merge_second), .in_slot (slots_late),
    .out_strobe (sort_strobe), .out_bank (sort_bank), .out_index (sort_index), .candidate (sort_candidate)
  );

  logic [1:0] status_late [1];

  tb_delay #(.data_t(logic [1:0]), .COUNT(1), .DEPTH(EDGE + RANK + MERGE + SORT)) status_delay (
    .clk, .in ('{{drive_masked, drive_lost}}), .out (status_late)
  );

  logic        frame_strobe, frame_bank;
  logic [3:0]  frame_index;
  logic [11:0] frame [3];

  sl_output_frame framing (
    .clk, .rst,
    .in_strobe (sort_strobe), .in_bank (sort_bank), .in_index (sort_index), .candidate (sort_candidate),
    .clock_lost (status_late[0][0]), .any_lane_masked (status_late[0][1]),
    .segment_masked (1'b0), .check_active (1'b0),
    .out_strobe (frame_strobe), .out_bank (frame_bank), .out_index (frame_index), .frame
  );

  // Each unit alone, fed from the model's own intermediate results
  logic         alone_rank_strobe, alone_rank_bank;
  logic [3:0]   alone_rank_index;
  strip_track_t alone_slots [4];

  sl_strip_rank alone_rank (
    .clk, .rst,
    .in_strobe (drive_strobe), .in_bank (drive_bank), .in_index (drive_index), .in_track (drive_stripf),
    .out_strobe (alone_rank_strobe), .out_bank (alone_rank_bank), .out_index (alone_rank_index),
    .out_slot (alone_slots)
  );

  logic [3:0]  alone_merge_strobe, alone_merge_bank;
  logic [3:0]  alone_merge_index [4];
  wire_track_t alone_merge_track [16];
  partner_t    alone_merge_first [16];
  partner_t    alone_merge_second [16];

  for (genvar q = 0; q < 4; q++) begin : alone_merge
    sl_merge #(.UNIT(q)) unit (
      .clk, .rst,
      .in_strobe (drive_strobe), .in_bank (drive_bank), .in_index (drive_index),
      .in_track (drive_wiref[4*q +: 4]), .in_slot (drive_slots), .table_write,
      .out_strobe (alone_merge_strobe[q]), .out_bank (alone_merge_bank[q]), .out_index (alone_merge_index[q]),
      .out_track (alone_merge_track[4*q +: 4]), .first (alone_merge_first[4*q +: 4]),
      .second (alone_merge_second[4*q +: 4]),
      .segment_strobe (1'b0), .segment_word ('0), .segment_mask (2'b00), .segment_control (10'd0),
      .out_check_active (), .out_segment_mask (), .out_kept (), .out_dropped ()
    );
  end

  logic       alone_sort_strobe, alone_sort_bank;
  logic [3:0] alone_sort_index;
  candidate_t alone_candidate [2];

  sl_sort alone_sort (
    .clk, .rst,
    .in_strobe (drive_strobe), .in_bank (drive_bank), .in_index (drive_index),
    .in_track (drive_wiref), .first (drive_p1), .second (drive_p2), .in_slot (drive_slots),
    .out_strobe (alone_sort_strobe), .out_bank (alone_sort_bank), .out_index (alone_sort_index),
    .candidate (alone_candidate)
  );

  logic        alone_frame_strobe, alone_frame_bank;
  logic [3:0]  alone_frame_index;
  logic [11:0] alone_frame [3];

  sl_output_frame alone_framing (
    .clk, .rst,
    .in_strobe (drive_strobe), .in_bank (drive_bank), .in_index (drive_index), .candidate (drive_candidate),
    .clock_lost (drive_lost), .any_lane_masked (drive_masked),
    .segment_masked (1'b0), .check_active (1'b0),
    .out_strobe (alone_frame_strobe), .out_bank (alone_frame_bank), .out_index (alone_frame_index),
    .frame (alone_frame)
  );

  // Check the declared latencies
  initial begin
    if (wire_filter.LATENCY != EDGE || strip_filter.LATENCY != EDGE || rank.LATENCY != RANK
        || merge[0].unit.LATENCY != MERGE || sort.LATENCY != SORT || framing.LATENCY != FRAME)
      $fatal(1, "FAIL LATENCY %0d %0d %0d %0d %0d, testbench expects %0d %0d %0d %0d %0d",
             wire_filter.LATENCY, rank.LATENCY, merge[0].unit.LATENCY, sort.LATENCY, framing.LATENCY,
             EDGE, RANK, MERGE, SORT, FRAME);
  end

  // Stages under check
  typedef enum int {
    WIRE_FILTER, STRIP_FILTER, RANK_CHAIN, MERGE_CHAIN_0, MERGE_CHAIN_1, MERGE_CHAIN_2, MERGE_CHAIN_3,
    SORT_CHAIN, FRAME_CHAIN, RANK_ALONE, MERGE_ALONE_0, MERGE_ALONE_1, MERGE_ALONE_2, MERGE_ALONE_3,
    SORT_ALONE, FRAME_ALONE, STAGES
  } stage_t;

  logic [511:0] got [STAGES];
  logic         stage_strobe [STAGES];
  logic         stage_bank [STAGES];
  logic [3:0]   stage_index [STAGES];
  int           stage_latency [STAGES];

  always_comb begin
    got = '{default: '0};
    for (int m = 0; m < 16; m++)
      got[WIRE_FILTER] = (got[WIRE_FILTER] << 17) | 512'(wire_filtered[m]);
    for (int s = 0; s < 8; s++)
      got[STRIP_FILTER] = (got[STRIP_FILTER] << 13) | 512'(strip_filtered[s]);
    for (int r = 0; r < 4; r++) begin
      got[RANK_CHAIN] = (got[RANK_CHAIN] << 13) | 512'(rank_slots[r]);
      got[RANK_ALONE] = (got[RANK_ALONE] << 13) | 512'(alone_slots[r]);
    end
    for (int q = 0; q < 4; q++) begin
      got[MERGE_CHAIN_0 + q] = 512'({merge_track[4*q], merge_track[4*q+1], merge_track[4*q+2], merge_track[4*q+3],
                                     merge_first[4*q], merge_first[4*q+1], merge_first[4*q+2], merge_first[4*q+3],
                                     merge_second[4*q], merge_second[4*q+1], merge_second[4*q+2],
                                     merge_second[4*q+3]});
      got[MERGE_ALONE_0 + q] = 512'({alone_merge_track[4*q], alone_merge_track[4*q+1], alone_merge_track[4*q+2],
                                     alone_merge_track[4*q+3], alone_merge_first[4*q], alone_merge_first[4*q+1],
                                     alone_merge_first[4*q+2], alone_merge_first[4*q+3], alone_merge_second[4*q],
                                     alone_merge_second[4*q+1], alone_merge_second[4*q+2],
                                     alone_merge_second[4*q+3]});
    end
    got[SORT_CHAIN]  = 512'({sort_candidate[0], sort_candidate[1]});
    got[SORT_ALONE]  = 512'({alone_candidate[0], alone_candidate[1]});
    got[FRAME_CHAIN] = 512'({frame[0], frame[1], frame[2]});
    got[FRAME_ALONE] = 512'({alone_frame[0], alone_frame[1], alone_frame[2]});
  end

  always_comb begin
    stage_strobe[WIRE_FILTER]  = wire_strobe;
    stage_bank[WIRE_FILTER]    = wire_bank;
    stage_index[WIRE_FILTER]   = wire_index;
    stage_latency[WIRE_FILTER] = EDGE;
    stage_strobe[STRIP_FILTER]  = strip_strobe;
    stage_bank[STRIP_FILTER]    = strip_bank;
    stage_index[STRIP_FILTER]   = strip_index;
    stage_latency[STRIP_FILTER] = EDGE;
    stage_strobe[RANK_CHAIN]  = rank_strobe;
    stage_bank[RANK_CHAIN]    = rank_bank;
    stage_index[RANK_CHAIN]   = rank_index;
    stage_latency[RANK_CHAIN] = EDGE + RANK;
    stage_strobe[RANK_ALONE]  = alone_rank_strobe;
    stage_bank[RANK_ALONE]    = alone_rank_bank;
    stage_index[RANK_ALONE]   = alone_rank_index;
    stage_latency[RANK_ALONE] = RANK;
    for (int q = 0; q < 4; q++) begin
      stage_strobe[MERGE_CHAIN_0 + q]  = merge_strobe[q];
      stage_bank[MERGE_CHAIN_0 + q]    = merge_bank[q];
      stage_index[MERGE_CHAIN_0 + q]   = merge_index[q];
      stage_latency[MERGE_CHAIN_0 + q] = EDGE + RANK + MERGE;
      stage_strobe[MERGE_ALONE_0 + q]  = alone_merge_strobe[q];
      stage_bank[MERGE_ALONE_0 + q]    = alone_merge_bank[q];
      stage_index[MERGE_ALONE_0 + q]   = alone_merge_index[q];
      stage_latency[MERGE_ALONE_0 + q] = MERGE;
    end
    stage_strobe[SORT_CHAIN]  = sort_strobe;
    stage_bank[SORT_CHAIN]    = sort_bank;
    stage_index[SORT_CHAIN]   = sort_index;
    stage_latency[SORT_CHAIN] = EDGE + RANK + MERGE + SORT;
    stage_strobe[SORT_ALONE]  = alone_sort_strobe;
    stage_bank[SORT_ALONE]    = alone_sort_bank;
    stage_index[SORT_ALONE]   = alone_sort_index;
    stage_latency[SORT_ALONE] = SORT;
    stage_strobe[FRAME_CHAIN]  = frame_strobe;
    stage_bank[FRAME_CHAIN]    = frame_bank;
    stage_index[FRAME_CHAIN]   = frame_index;
    stage_latency[FRAME_CHAIN] = EDGE + RANK + MERGE + SORT + FRAME;
    stage_strobe[FRAME_ALONE]  = alone_frame_strobe;
    stage_bank[FRAME_ALONE]    = alone_frame_bank;
    stage_index[FRAME_ALONE]   = alone_frame_index;
    stage_latency[FRAME_ALONE] = FRAME;
  end

  // Model results of one crossing, packed like the stage outputs
  function automatic logic [511:0] expected(int stage, crossing_t c);
    logic [511:0] result;
    result = '0;
    case (stage)
      WIRE_FILTER:
        for (int m = 0; m < 16; m++)
          result = (result << 17) | 512'(c.wire_kept[m]);
      STRIP_FILTER:
        for (int s = 0; s < 8; s++)
          result = (result << 13) | 512'(c.strip_kept[s]);
      RANK_CHAIN, RANK_ALONE:
        for (int r = 0; r < 4; r++)
          result = (result << 13) | 512'(c.slots[r]);
      MERGE_CHAIN_0, MERGE_CHAIN_1, MERGE_CHAIN_2, MERGE_CHAIN_3,
      MERGE_ALONE_0, MERGE_ALONE_1, MERGE_ALONE_2, MERGE_ALONE_3: begin
        int q;
        q = (stage >= MERGE_ALONE_0) ? stage - MERGE_ALONE_0 : stage - MERGE_CHAIN_0;
        result = 512'({c.wire_kept[4*q], c.wire_kept[4*q+1], c.wire_kept[4*q+2], c.wire_kept[4*q+3],
                       c.first[4*q], c.first[4*q+1], c.first[4*q+2], c.first[4*q+3],
                       c.second[4*q], c.second[4*q+1], c.second[4*q+2], c.second[4*q+3]});
      end
      SORT_CHAIN, SORT_ALONE: result = 512'({c.candidate[0], c.candidate[1]});
      default: result = 512'({c.frames[0], c.frames[1], c.frames[2]});
    endcase
    return result;
  endfunction

  function automatic string stage_name(int stage);
    stage_t named;
    named = stage_t'(stage);
    return named.name();
  endfunction

  // Crossings in flight, one queue per stage
  typedef struct {
    longint cycle;
    int     crossing;
    logic   bank;
    logic [3:0] index;
    bit     check;
  } sent_t;

  crossing_t    crossings [$];
  sent_t        pending [STAGES][$];
  sent_t        next_crossing;
  logic [511:0] held [STAGES];
  int           hold_cycles [STAGES];
  longint       cycle = 0;
  int           checked [STAGES];
  int           mismatches = 0;
  int           skipped_lost = 0;
  int           switches = 0;
  logic         last_bank = 1'b0;

  task automatic report_mismatch(string what);
    mismatches++;
    if (mismatches <= 30)
      $display("MISMATCH cycle %0d: %s", cycle, what);
  endtask

  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      for (int s = 0; s < STAGES; s++) begin
        pending[s].delete();
        hold_cycles[s] = 0;
      end
    end else begin
      if (drive_strobe) begin
        next_crossing.cycle = cycle;
        for (int s = 0; s < STAGES; s++)
          pending[s].push_back(next_crossing);
      end

      for (int s = 0; s < STAGES; s++) begin
        if (hold_cycles[s] > 0) begin
          if (got[s] != held[s])
            report_mismatch($sformatf("%s output changed before the next strobe", stage_name(s)));
          hold_cycles[s]--;
        end

        if (stage_strobe[s]) begin
          if (pending[s].size() == 0)
            report_mismatch($sformatf("%s strobe without a crossing in flight", stage_name(s)));
          else begin
            sent_t sent;
            sent = pending[s].pop_front();
            if (cycle - sent.cycle != longint'(stage_latency[s]))
              report_mismatch($sformatf("%s latency %0d cycles, expected %0d", stage_name(s),
                                        cycle - sent.cycle, stage_latency[s]));
            if (stage_bank[s] != sent.bank || stage_index[s] != sent.index)
              report_mismatch($sformatf("%s tag bank %0d index %0d, sent %0d %0d", stage_name(s),
                                        stage_bank[s], stage_index[s], sent.bank, sent.index));
            if (sent.check) begin
              crossing_t c;
              c = crossings[sent.crossing];
              // The model clears the candidates of a crossing with the clock lost, after its sort
              if ((s == SORT_CHAIN || s == SORT_ALONE) && c.payload[26])
                skipped_lost++;
              else begin
                if (got[s] != expected(s, c))
                  report_mismatch($sformatf("%s vector line %0d crossing %0d\n  rtl   %0h\n  model %0h",
                                            stage_name(s), c.line, c.number, got[s], expected(s, c)));
                checked[s]++;
              end
            end
            held[s] = got[s];
            hold_cycles[s] = 2;
          end
        end
      end
    end
  end

  `include "table_write_slot.svh"

  task automatic send(int number, logic bank, bit check);
    crossing_t c;
    c = crossings[number];
    if (bank != last_bank)
      switches++;
    last_bank = bank;
    next_crossing.crossing = number;
    next_crossing.bank     = bank;
    next_crossing.index    = 4'(c.number % 12);
    next_crossing.check    = check;
    drive_strobe = 1'b1;
    drive_bank   = bank;
    drive_index  = 4'(c.number % 12);
    for (int m = 0; m < 16; m++) begin
      drive_wire[m]  = c.wire_tracks[m];
      drive_wiref[m] = c.wire_kept[m];
      drive_p1[m]    = c.first[m];
      drive_p2[m]    = c.second[m];
    end
    for (int s = 0; s < 8; s++) begin
      drive_strip[s]  = c.strip_tracks[s];
      drive_stripf[s] = c.strip_kept[s];
    end
    for (int r = 0; r < 4; r++)
      drive_slots[r] = c.slots[r];
    drive_candidate[0] = c.candidate[0];
    drive_candidate[1] = c.candidate[1];
    drive_lost   = c.payload[26];
    drive_masked = c.payload[27];
    step();
    drive_strobe = 1'b0;
    drive_bank   = 1'bx;
    drive_index  = 4'hx;
    step();
    step();
  endtask

  task automatic drain();
    for (int i = 0; i < 3 * 24; i++)
      step();
  endtask

  // Queue the words of one bank of every window RAM, with writes of other kinds in between
  task automatic queue_bank(string folder, logic bank);
    logic [3:0] memory [4096];
    for (int m = 0; m < 16; m++) begin
      string name;
      name = $sformatf("%s/window_%02d.hex", folder, m);
      memory = '{default: '0};
      $readmemh(name, memory);
      for (int a = 0; a < 2048; a++) begin
        table_write_t write;
        write.valid   = 1'b1;
        write.kind    = TABLE_WINDOW;
        write.index   = 6'(m);
        write.address = {bank, 11'(a)};
        write.data    = 18'(memory[{bank, 11'(a)}]);
        writes.push_back(write);
        if (a % 89 == 0) begin
          write.kind = (a % 2 == 0) ? TABLE_WIRE : TABLE_STRIP;
          write.address[11] = ~bank;
          write.data = 18'($urandom);
          writes.push_back(write);
          writes.push_back('0);
        end
      end
    end
  endtask

  // Queue writes that no window RAM may take
  task automatic queue_foreign(int count);
    for (int i = 0; i < count; i++) begin
      table_write_t write;
      write.valid   = 1'b1;
      write.kind    = (i % 3 == 0) ? TABLE_WIRE : (i % 3 == 1) ? TABLE_STRIP : table_kind_t'(2'd3);
      write.index   = 6'(i % 16);
      write.address = 12'($urandom);
      write.data    = 18'($urandom);
      writes.push_back(write);
      // A window write without valid must be ignored as well
      write.valid = 1'b0;
      write.kind  = TABLE_WINDOW;
      writes.push_back(write);
    end
  endtask

  // Give crossing n its bank. With +switch_bank the bank changes from one crossing to the next,
  // except that every fifth crossing keeps the bank of the one before.
  bit switch_bank;

  function automatic logic bank_of(int number);
    return switch_bank ? 1'((number + number / 5) % 2) : crossings[number].bank;
  endfunction

  string vector_path, table_folder;
  int    write_phase, count, number, total;

  initial begin
    drive_wire      = '{default: '0};
    drive_wiref     = '{default: '0};
    drive_strip     = '{default: '0};
    drive_stripf    = '{default: '0};
    drive_slots     = '{default: '0};
    drive_p1        = '{default: '0};
    drive_p2        = '{default: '0};
    drive_candidate = '{default: '0};
    checked         = '{default: 0};

    if (!$value$plusargs("vectors=%s", vector_path))
      $fatal(1, "FAIL no +vectors=FILE");
    count = load(vector_path, crossings);
    if (count <= 0)
      $fatal(1, "FAIL no crossings read from %s", vector_path);
    switch_bank = $test$plusargs("switch_bank");
    $display("tb_backend: %0d crossings from %s%s", count, vector_path,
             switch_bank ? ", the bank switched by the testbench" : "");

    if (!$value$plusargs("write_phase=%d", write_phase))
      write_phase = 0;
    write_timer = write_phase % 3;

    repeat (4) @(negedge clk);
    rst = 1'b0;

    if ($value$plusargs("load=%s", table_folder)) begin
      // Fill bank 0 through the write slot, then bank 1 while bank 0 is read
      $display("tb_backend: writing bank 0 from %s at phase %0d", table_folder, write_phase);
      queue_bank(table_folder, 1'b0);
      number = 0;
      while (writes.size() > 0) begin
        send(number % count, bank_of(number % count), 1'b0);
        number++;
      end
      drain();
      $display("tb_backend: writing bank 1 while the crossings of bank 0 are checked");
      queue_bank(table_folder, 1'b1);
      number = 0;
      while (writes.size() > 0) begin
        send(number % count, bank_of(number % count), bank_of(number % count) == 1'b0);
        number++;
        if (number % 20000 == 0)
          $display("tb_backend: %0d crossings, %0d writes left, %0d mismatches", number, writes.size(), mismatches);
      end
      drain();
    end

    // Run every crossing with its own bank, with foreign writes and a reset in the middle
    $display("tb_backend: checking %0d crossings", count);
    queue_foreign(count);
    for (int c = 0; c < count; c++) begin
      if (c == count / 2) begin
        send(c, bank_of(c), 1'b0);
        rst = 1'b1;
        step();
        step();
        rst = 1'b0;
      end
      send(c, bank_of(c), 1'b1);
      if ((c + 1) % 500 == 0)
        $display("tb_backend: %0d of %0d crossings, %0d mismatches", c + 1, count, mismatches);
    end
    drain();

    total = 0;
    for (int s = 0; s < STAGES; s++) begin
      if (pending[s].size() != 0)
        report_mismatch($sformatf("%s: %0d crossings never came out", stage_name(s), pending[s].size()));
      if (checked[s] == 0)
        report_mismatch($sformatf("%s: nothing checked", stage_name(s)));
      total += checked[s];
    end
    $display("tb_backend: %0d stage results checked over %0d stages, %0d sort results skipped for clock loss, %0d bank switches, %0d mismatches",
             total, STAGES, skipped_lost, switches, mismatches);
    if (mismatches != 0)
      $fatal(1, "FAIL tb_backend");
    if (switches == 0)
      $fatal(1, "FAIL tb_backend never switched the bank between crossings");
    $display("PASS tb_backend");
    $finish;
  end

endmodule
