// Segment check testbench

module tb_segment_check;
  import sl_pkg::*;

  localparam int LATENCY = 8;

  `include "check.svh"

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // Crossing and segment stimulus
  logic         drive_strobe = 1'b0;
  logic         drive_bank   = 1'b0;
  logic [3:0]   drive_index  = '0;
  wire_track_t  drive_track [16];
  strip_track_t drive_slot [4];
  table_write_t table_write  = '0;

  logic            segment_strobe  = 1'b0;
  logic [1:0][9:0] segment_word    = '0;
  logic [1:0]      segment_mask    = 2'b11;
  logic [9:0]      segment_control = 10'h300;

  logic        out_strobe [4];
  logic        out_bank [4];
  logic [3:0]  out_index [4];
  wire_track_t out_track [16];
  partner_t    first [16];
  partner_t    second [16];
  logic        check_active [4];
  logic [1:0]  out_segment_mask [4];
  logic [2:0]  kept [4];
  logic [2:0]  dropped [4];

  for (genvar q = 0; q < 4; q++) begin : merge
    sl_merge #(.UNIT(q), .FIELD_IMAGE(1'b1)) unit (
      .clk, .rst,
      .in_strobe (drive_strobe), .in_bank (drive_bank), .in_index (drive_index),
      .in_track (drive_track[4*q +: 4]), .in_slot (drive_slot), .table_write,
      .out_strobe (out_strobe[q]), .out_bank (out_bank[q]), .out_index (out_index[q]),
      .out_track (out_track[4*q +: 4]), .first (first[4*q +: 4]), .second (second[4*q +: 4]),
      .segment_strobe, .segment_word, .segment_mask, .segment_control,
      .out_check_active (check_active[q]), .out_segment_mask (out_segment_mask[q]),
      .out_kept (kept[q]), .out_dropped (dropped[q])
    );
  end

  initial
    if (merge[0].unit.LATENCY != LATENCY)
      $fatal(1, "FAIL LATENCY %0d, testbench expects %0d", merge[0].unit.LATENCY, LATENCY);

  // Window codes, written through the write slot to every window RAM
  // The code of slot r for a track depends on the slot angle XOR a constant of the track, so a case
  // sets the four codes of one track through the slot angles.
  function automatic logic [3:0] window_code(int m, logic bank, logic half, logic [5:0] wire_angle,
                                             logic [3:0] strip_angle);
    return strip_angle ^ wire_angle[3:0] ^ 4'(m) ^ (bank ? 4'h9 : 4'h0) ^ (half ? 4'h6 : 4'h0);
  endfunction

  function automatic logic [3:0] track_key(int m, logic bank, logic [5:0] wire_angle);
    return wire_angle[3:0] ^ 4'(m) ^ (bank ? 4'h9 : 4'h0);
  endfunction

  // Segment window entries
  function automatic logic [17:0] entry(int low, int high, int angle_low, int angle_high);
    return {6'(low), 6'(high), 3'(angle_low), 3'(angle_high)};
  endfunction

  localparam logic [17:0] EMPTY = 18'h3F01C;

  // Wire angles 0x38 to 0x3F select fixed cells, 0 to 7 the edge cells, the rest hashed windows
  localparam logic [5:0] CELL_FULL        = 6'h38;
  localparam logic [5:0] CELL_EMPTY       = 6'h39;
  localparam logic [5:0] CELL_POSITION_UP = 6'h3B;
  localparam logic [5:0] CELL_ANGLE_UP    = 6'h3D;
  localparam logic [5:0] CELL_ZERO        = 6'h3F;

  function automatic logic [31:0] mix(logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  // Edge cell window of unit q, bank and version
  function automatic void edge_window(int q, logic bank, int version, int point, output int low, output int high,
                                     output int angle_low, output int angle_high);
    if (!bank) begin
      low = 10 + point + q;
      high = 20 + point + q;
      angle_low = -2;
      angle_high = 1;
    end else begin
      low = 30 + point + q + 2 * version;
      high = 35 + point + q + 2 * version;
      angle_low = version == 0 ? 0 : -1;
      angle_high = 2;
    end
  endfunction

  function automatic logic [17:0] segment_entry(int q, logic bank, int version, logic [3:0] point,
                                                logic [5:0] angle);
    logic [31:0] h;
    int low, high, angle_low, angle_high;
    case (angle)
      6'h38, 6'h3A, 6'h3C, 6'h3E: return entry(0, 63, -4, 3);
      CELL_EMPTY:       return EMPTY;
      CELL_POSITION_UP: return entry(40, 30, -4, 3);
      CELL_ANGLE_UP:    return entry(0, 63, 2, 1);
      CELL_ZERO:        return 18'h00000;
      default: ;
    endcase
    if (angle < 6'd8) begin
      edge_window(q, bank, version, int'(point), low, high, angle_low, angle_high);
      return entry(low, high, angle_low, angle_high);
    end
    h = mix({8'(q), 7'(version), bank, 4'(point), 6'(angle), 6'h15});
    low = int'(h[5:0] % 6'd48);
    high = low + int'(h[9:6]);
    angle_low = int'(h[12:10] % 3'd5) - 4;
    angle_high = angle_low + int'(h[14:13]);
    if (angle_high > 3)
      angle_high = 3;
    // Put a few inverted windows among the hashed ones
    if (h[20:16] == 5'd0)
      return entry(high, low == high ? low - 1 : low, angle_low, angle_high);
    return entry(low, high, angle_low, angle_high);
  endfunction

  // Table contents as written, per unit and bank
  logic [17:0] segment_memory [4][2048];
  int          bank_version [2] = '{0, 0};

  function automatic logic [17:0] stored_entry(int q, logic bank, wire_track_t track);
    return segment_memory[q][{bank, track.point[3:0], track.angle}];
  endfunction

  function automatic logic [9:0] segment(int position, int angle);
    return {1'b1, 6'(position), 3'(angle)};
  endfunction

  // One crossing with the outcome expected by hand for its probe track
  typedef struct {
    logic            bank;
    wire_track_t     track [16];
    strip_track_t    slot [4];
    logic [1:0][9:0] word;
    logic [1:0]      mask;
    logic [9:0]      control;
    int              label;
    int              probe;
    int              want;
    bit              want_partners;
    partner_t        want_first;
    partner_t        want_second;
    int              want_kept;
    int              want_dropped;
    bit              check;
  } crossing_t;

  typedef struct {
    wire_track_t track [4];
    partner_t    first [4];
    partner_t    second [4];
    bit          confirmed [4];
    logic [3:0]  code [4][4];
    bit          active;
    logic [1:0]  mask;
    int          kept;
    int          dropped;
  } result_t;

  // Reference of one merge unit
  function automatic result_t reference(crossing_t c, int q);
    result_t    r;
    logic [3:0] limit;
    bit         off [2];
    r.mask = c.mask;
    off[0] = c.mask[0] && c.control[8];
    off[1] = c.mask[1] && c.control[9];
    r.active = c.control[0] && !off[0] && !off[1];
    limit = c.control[7:4];
    r.kept = 0;
    r.dropped = 0;
    for (int i = 0; i < 4; i++) begin
      wire_track_t t;
      logic [17:0] e;
      int          low, high, angle_low, angle_high;
      bit          above;
      t = c.track[4*q + i];
      r.track[i] = t;
      e = stored_entry(q, c.bank, t);
      low = int'(e[17:12]);
      high = int'(e[11:6]);
      angle_low = int'(signed'(e[5:3]));
      angle_high = int'(signed'(e[2:0]));
      r.confirmed[i] = 1'b0;
      for (int lane = 0; lane < 2; lane++) begin
        int position, angle;
        position = int'(c.word[lane][8:3]);
        angle = int'(signed'(c.word[lane][2:0]));
        if (t.valid && !c.mask[lane] && c.word[lane][9] && low <= position && position <= high
            && angle_low <= angle && angle <= angle_high)
          r.confirmed[i] = 1'b1;
      end
      above = 1'b0;
      for (int s = 0; s < 4; s++) begin
        logic [3:0] raw;
        raw = (t.valid && c.slot[s].valid)
              ? window_code(4*q + i, c.bank, c.slot[s].point >= 5'd16, t.angle, c.slot[s].angle) : 4'd0;
        if (raw > limit)
          above = 1'b1;
        r.code[i][s] = (r.active && t.valid && !r.confirmed[i] && raw > limit) ? limit : raw;
      end
      if (r.active && t.valid && above) begin
        if (r.confirmed[i])
          r.kept++;
        else
          r.dropped++;
      end

      // Best code first, the lower slot on equal codes, and no partner at code 0
      r.first[i] = '0;
      r.second[i] = '0;
      for (int s = 0; s < 4; s++)
        if (r.code[i][s] > r.first[i].threshold) begin
          r.second[i] = r.first[i];
          r.first[i] = '{threshold: r.code[i][s], slot: 2'(s)};
        end else if (r.code[i][s] > r.second[i].threshold)
          r.second[i] = '{threshold: r.code[i][s], slot: 2'(s)};
    end
    return r;
  endfunction

  // Case names and counts
  string names [$];
  int    case_crossings [$];
  int    case_wrong [$];
  int    case_hand_wrong [$];

  function automatic int label(string name);
    foreach (names[i])
      if (names[i] == name)
        return i;
    names.push_back(name);
    case_crossings.push_back(0);
    case_wrong.push_back(0);
    case_hand_wrong.push_back(0);
    return names.size() - 1;
  endfunction

  // Random crossing with the check on, F = 0 and both lanes up
  function automatic crossing_t random_crossing(string name, logic bank);
    crossing_t c;
    c.bank = bank;
    for (int m = 0; m < 16; m++) begin
      logic [31:0] h;
      h = $urandom;
      c.track[m] = '0;
      if (h[2:0] < 3'd6) begin
        c.track[m].valid = 1'b1;
        c.track[m].point = 6'(4 * m + int'(h[4:3]));
        c.track[m].layers = 3'(5 + int'(h[6:5]) % 3);
        c.track[m].angle = h[7] ? 6'(h[10:8]) : 6'(h[16:11]);
        c.track[m].charge = h[17];
      end
    end
    for (int s = 0; s < 4; s++) begin
      logic [31:0] h;
      h = $urandom;
      c.slot[s] = '0;
      if (h[2:0] != 3'd0) begin
        c.slot[s].valid = 1'b1;
        c.slot[s].point = 5'(h[7:3]);
        c.slot[s].layers = 3'(4 + int'(h[9:8]) % 3);
        c.slot[s].angle = 4'(h[13:10]);
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      logic [31:0] h;
      h = $urandom;
      case (h[2:0])
        3'd0:       c.word[lane] = {1'b0, 9'(h[20:12])};
        3'd1:       c.word[lane] = '0;
        3'd2, 3'd3: c.word[lane] = segment(int'(h[8:3]), int'(signed'(h[11:9])));
        default:    c.word[lane] = segment(10 + int'(h[18:12]) % 40, int'(h[21:20]) - 2);
      endcase
    end
    c.mask = 2'b00;
    c.control = 10'h301;
    c.label = label(name);
    c.probe = -1;
    c.want = -1;
    c.want_partners = 1'b0;
    c.want_kept = -1;
    c.want_dropped = -1;
    c.check = 1'b1;
    return c;
  endfunction

  // Give track m the wire angle and four codes, through the slot angles
  function automatic void set_probe(ref crossing_t c, input int m, logic [5:0] wire_angle, int j, logic [3:0] codes [4]);
    logic [31:0] h;
    c.probe = m;
    c.track[m].valid = 1'b1;
    c.track[m].point = 6'(4 * m + j);
    c.track[m].layers = 3'd6;
    c.track[m].angle = wire_angle;
    c.track[m].charge = 1'b0;
    for (int s = 0; s < 4; s++) begin
      h = $urandom;
      c.slot[s].valid = 1'b1;
      c.slot[s].point = 5'(h[4:0]);
      c.slot[s].layers = 3'd5;
      c.slot[s].angle = codes[s] ^ track_key(m, c.bank, wire_angle) ^ (c.slot[s].point >= 5'd16 ? 4'h6 : 4'h0);
    end
  endfunction

  function automatic void want_partners(ref crossing_t c, input int first_code, int first_slot, int second_code,
                                        int second_slot);
    c.want_partners = 1'b1;
    c.want_first = '{threshold: 4'(first_code), slot: 2'(first_slot)};
    c.want_second = '{threshold: 4'(second_code), slot: 2'(second_slot)};
  endfunction

  // Crossings in flight and the segments waiting for their cycle
  typedef struct {
    longint cycle;
    int     crossing;
    logic   bank;
    logic [3:0] index;
  } sent_t;

  typedef struct {
    longint          step;
    logic [1:0][9:0] word;
    logic [1:0]      mask;
    logic [9:0]      control;
  } segments_t;

  crossing_t crossings [$];
  sent_t     pending [4][$];
  sent_t     next_crossing;
  segments_t waiting [$];
  longint    cycle = 0;
  longint    steps = 0;
  int        segment_offset;
  int        mismatches = 0;
  int        unit_checked [4] = '{0, 0, 0, 0};
  int        hold_cycles [4] = '{0, 0, 0, 0};
  logic [63:0] held [4];
  int        dump_file = 0;

  task automatic report_mismatch(string what);
    mismatches++;
    if (mismatches <= 40)
      $display("MISMATCH cycle %0d: %s", cycle, what);
  endtask

  function automatic logic [63:0] partners_of(int q);
    return {first[4*q], first[4*q+1], first[4*q+2], first[4*q+3], second[4*q], second[4*q+1], second[4*q+2],
            second[4*q+3]};
  endfunction

  function automatic string partners_text(partner_t p [4]);
    return $sformatf("%0d/%0d %0d/%0d %0d/%0d %0d/%0d", p[0].threshold, p[0].slot, p[1].threshold, p[1].slot,
                     p[2].threshold, p[2].slot, p[3].threshold, p[3].slot);
  endfunction

  // Compare every unit output with the reference at its out_strobe
  always @(posedge clk) begin
    cycle++;
    if (drive_strobe && !rst) begin
      next_crossing.cycle = cycle;
      for (int q = 0; q < 4; q++)
        pending[q].push_back(next_crossing);
    end
    for (int q = 0; q < 4 && !rst; q++) begin
      if (hold_cycles[q] > 0) begin
        if (partners_of(q) != held[q])
          report_mismatch($sformatf("unit %0d partners changed before the next strobe", q));
        hold_cycles[q]--;
      end
      if (out_strobe[q]) begin
        if (pending[q].size() == 0)
          report_mismatch($sformatf("unit %0d strobe without a crossing in flight", q));
        else begin
          sent_t     sent;
          crossing_t c;
          result_t   r;
          bit        wrong;
          bit        track_wrong;
          partner_t  got_first [4];
          partner_t  got_second [4];
          sent = pending[q].pop_front();
          c = crossings[sent.crossing];
          if (cycle - sent.cycle != LATENCY)
            report_mismatch($sformatf("unit %0d latency %0d cycles, expected %0d", q, cycle - sent.cycle, LATENCY));
          if (out_bank[q] !== sent.bank || out_index[q] !== sent.index)
            report_mismatch($sformatf("unit %0d tag bank %0d index %0d, sent %0d %0d", q, out_bank[q],
                                      out_index[q], sent.bank, sent.index));
          if (c.check) begin
            r = reference(c, q);
            for (int i = 0; i < 4; i++) begin
              got_first[i] = first[4*q + i];
              got_second[i] = second[4*q + i];
            end
            wrong = 1'b0;
            track_wrong = 1'b0;
            for (int i = 0; i < 4; i++) begin
              if (out_track[4*q + i] !== r.track[i])
                track_wrong = 1'b1;
              if (got_first[i] !== r.first[i] || got_second[i] !== r.second[i])
                wrong = 1'b1;
            end
            wrong = wrong || track_wrong;
            if (check_active[q] !== r.active || out_segment_mask[q] !== r.mask || kept[q] !== 3'(r.kept)
                || dropped[q] !== 3'(r.dropped))
              wrong = 1'b1;
            if (wrong) begin
              case_wrong[c.label]++;
              report_mismatch($sformatf("%s, crossing %0d unit %0d bank %0d control %03h mask %b words %03h %03h%s\n  rtl   partners %s | %s, active %0d mask %b kept %0d dropped %0d\n  model partners %s | %s, active %0d mask %b kept %0d dropped %0d",
                                        names[c.label], sent.crossing, q, c.bank, c.control, c.mask, c.word[0],
                                        c.word[1], track_wrong ? ", wire tracks differ" : "", partners_text(got_first), partners_text(got_second),
                                        check_active[q], out_segment_mask[q], kept[q], dropped[q],
                                        partners_text(r.first), partners_text(r.second), r.active, r.mask,
                                        r.kept, r.dropped));
            end
            if (q == 0)
              case_crossings[c.label]++;
            unit_checked[q]++;
            if (dump_file != 0)
              dump(c, q, r);
          end
          held[q] = partners_of(q);
          hold_cycles[q] = 2;
        end
      end
    end
  end

  // Write the inputs and the reference outcome of a unit for the model cross-check
  task automatic dump(crossing_t c, int q, result_t r);
    $fwrite(dump_file, "%s|%0d %0d %03h %0d %03h %03h|", names[c.label], q, c.bank, c.control, c.mask, c.word[0],
            c.word[1]);
    for (int i = 0; i < 4; i++) begin
      wire_track_t t;
      t = c.track[4*q + i];
      $fwrite(dump_file, "%0d %0d %0d %05h", t.valid, t.point, t.angle, stored_entry(q, c.bank, t));
      for (int s = 0; s < 4; s++)
        $fwrite(dump_file, " %0d", (t.valid && c.slot[s].valid)
                ? window_code(4*q + i, c.bank, c.slot[s].point >= 5'd16, t.angle, c.slot[s].angle) : 4'd0);
      $fwrite(dump_file, " %0d,", r.confirmed[i]);
    end
    $fwrite(dump_file, "|%0d %0d %0d\n", r.active, r.kept, r.dropped);
  endtask

  `include "table_write_slot.svh"

  // Advance one cycle, driving the segments due in it. They stay on the inputs until the next strobe.
  task automatic tick();
    segment_strobe = 1'b0;
    if (waiting.size() > 0 && waiting[0].step == steps) begin
      segments_t due;
      due = waiting.pop_front();
      segment_strobe = 1'b1;
      segment_word = due.word;
      segment_mask = due.mask;
      segment_control = due.control;
    end
    steps++;
    step();
  endtask

  // Check the expectation written by hand for the probe track against the reference
  function automatic void hand_check(crossing_t c);
    result_t r;
    int      q;
    int      i;
    if (!c.check || c.probe < 0)
      return;
    q = c.probe / 4;
    i = c.probe % 4;
    r = reference(c, q);
    if ((c.want >= 0 && int'(r.confirmed[i]) != c.want)
        || (c.want_partners && (r.first[i] != c.want_first || r.second[i] != c.want_second))
        || (c.want_kept >= 0 && r.kept != c.want_kept) || (c.want_dropped >= 0 && r.dropped != c.want_dropped)) begin
      case_hand_wrong[c.label]++;
      $display("REFERENCE %s: probe %0d confirmed %0d (want %0d), partners %0d/%0d %0d/%0d, kept %0d dropped %0d",
               names[c.label], c.probe, r.confirmed[i], c.want, r.first[i].threshold, r.first[i].slot,
               r.second[i].threshold, r.second[i].slot, r.kept, r.dropped);
    end
  endfunction

  task automatic send(crossing_t c);
    segments_t s;
    hand_check(c);
    crossings.push_back(c);
    next_crossing.crossing = crossings.size() - 1;
    next_crossing.bank = c.bank;
    next_crossing.index = 4'((crossings.size() - 1) % 12);
    s.step = steps + longint'(segment_offset);
    s.word = c.word;
    s.mask = c.mask;
    s.control = c.control;
    waiting.push_back(s);
    drive_strobe = 1'b1;
    drive_bank = c.bank;
    drive_index = next_crossing.index;
    drive_track = c.track;
    drive_slot = c.slot;
    tick();
    drive_strobe = 1'b0;
    drive_bank = 1'bx;
    drive_index = 4'hx;
    tick();
    tick();
  endtask

  task automatic drain();
    for (int i = 0; i < 3 * 8; i++)
      tick();
  endtask

  // Bank of the n-th checked crossing: switch on every crossing, except every fifth keeps the bank
  int   sequence_number = 0;
  logic last_bank = 1'b0;
  int   switches = 0;

  function automatic logic next_bank();
    logic bank;
    bank = 1'((sequence_number + sequence_number / 5) % 2);
    sequence_number++;
    if (bank != last_bank)
      switches++;
    last_bank = bank;
    return bank;
  endfunction

  // Table loads, with writes that no segment RAM may take in between
  task automatic queue_windows(logic bank);
    for (int m = 0; m < 16; m++)
      for (int a = 0; a < 2048; a++) begin
        table_write_t w;
        logic [11:0]  address;
        address = {bank, 11'(a)};
        w.valid = 1'b1;
        w.kind = TABLE_WINDOW;
        w.index = 6'(m);
        w.address = address;
        // Upper data bits are not part of a window word, and a segment RAM that takes the write sees them
        w.data = {14'($urandom), window_code(m, bank, address[10], address[9:4], address[3:0])};
        writes.push_back(w);
      end
  endtask

  task automatic queue_segments(logic bank, int version);
    for (int q = 0; q < 4; q++)
      for (int a = 0; a < 1024; a++) begin
        table_write_t w;
        logic [17:0]  value;
        value = segment_entry(q, bank, version, 4'(a >> 6), 6'(a));
        segment_memory[q][{bank, 10'(a)}] = value;
        w.valid = 1'b1;
        w.kind = TABLE_SEGMENT;
        w.index = 6'(q);
        w.address = {bank, 1'b0, 10'(a)};
        w.data = value;
        writes.push_back(w);
        if (a % 37 == 0) begin
          // Another index, no valid, a window write of the same address and a pattern write
          w.index = 6'(4 + $urandom_range(59, 0));
          w.data = 18'($urandom);
          writes.push_back(w);
          w.index = 6'(q);
          w.valid = 1'b0;
          writes.push_back(w);
          w.valid = 1'b1;
          w.kind = table_kind_t'($urandom_range(1, 0));
          w.index = 6'(q);
          writes.push_back(w);
        end
      end
    bank_version[bank] = version;
  endtask

  // Crossings that nothing checks, to carry the write slots
  task automatic send_filler(logic bank);
    crossing_t c;
    c = random_crossing("filler", bank);
    c.check = 1'b0;
    send(c);
  endtask

  // Targeted cases
  // Each builds its crossings around one probe track in every unit and states the outcome by hand.
  int cases_sent = 0;

  task automatic send_case(crossing_t c);
    send(c);
    cases_sent++;
  endtask

  logic [3:0] codes_a [4] = '{4'd9, 4'd5, 4'd0, 4'd3};

  task automatic case_inside_outside();
    for (int q = 0; q < 4; q++)
      for (int lane = 0; lane < 2; lane++)
        for (int enclosed = 0; enclosed < 2; enclosed++) begin
          crossing_t c;
          logic bank;
          int point, low, high, angle_low, angle_high;
          bank = next_bank();
          c = random_crossing(enclosed ? "segment inside keeps the codes" : "segment outside drops to F = 0", bank);
          set_probe(c, 4 * q + 1, 6'd3, 2, codes_a);
          point = 4 + 2;
          edge_window(q, bank, bank_version[bank], point, low, high, angle_low, angle_high);
          c.word[lane] = enclosed ? segment((low + high) / 2, angle_low) : segment(high + 3, angle_low);
          c.word[1 - lane] = {1'b0, 9'h0AB};
          c.want = enclosed;
          if (enclosed)
            want_partners(c, 9, 0, 5, 1);
          else
            want_partners(c, 0, 0, 0, 0);
          send_case(c);
        end
  endtask

  task automatic case_edges();
    string step_names [8] = '{"position low", "position high", "angle low", "angle high", "position low - 1",
                              "position high + 1", "angle low - 1", "angle high + 1"};
    for (int q = 0; q < 4; q++)
      for (int lane = 0; lane < 2; lane++)
        for (int e = 0; e < 8; e++) begin
          crossing_t c;
          logic bank;
          int point, low, high, angle_low, angle_high, position, angle;
          bank = next_bank();
          c = random_crossing({"edge: ", step_names[e]}, bank);
          point = 4 * (e % 4) + lane;
          set_probe(c, 4 * q + e % 4, 6'(e % 8), lane, codes_a);
          edge_window(q, bank, bank_version[bank], point, low, high, angle_low, angle_high);
          position = (low + high) / 2;
          angle = angle_low + 1;
          case (e)
            0: position = low;
            1: position = high;
            2: angle = angle_low;
            3: angle = angle_high;
            4: position = low - 1;
            5: position = high + 1;
            6: angle = angle_low - 1;
            default: angle = angle_high + 1;
          endcase
          c.word[lane] = segment(position, angle);
          c.word[1 - lane] = {1'b0, 9'(position << 3 | (angle & 7))};
          c.want = e < 4;
          send_case(c);
        end
  endtask

  task automatic case_no_segment();
    logic [9:0] idle [4] = '{10'h000, 10'h000, 10'h0F0, 10'h1FF};
    for (int q = 0; q < 4; q++)
      for (int k = 0; k < 4; k++) begin
        crossing_t c;
        logic bank;
        int point, low, high, angle_low, angle_high;
        bank = next_bank();
        c = random_crossing("no segment", bank);
        set_probe(c, 4 * q + k, 6'(k), 1, codes_a);
        point = 4 * k + 1;
        edge_window(q, bank, bank_version[bank], point, low, high, angle_low, angle_high);
        // Words without the valid bit, one of them with the bits of a position inside the window
        c.word[0] = k == 1 ? {1'b0, 6'(low), 3'(angle_low)} : idle[k];
        c.word[1] = idle[(k + 1) % 4];
        c.want = 0;
        want_partners(c, 0, 0, 0, 0);
        send_case(c);
      end
  endtask

  task automatic case_two_segments();
    for (int q = 0; q < 4; q++)
      for (int in_lane = 0; in_lane < 2; in_lane++) begin
        crossing_t c;
        logic bank;
        int point, low, high, angle_low, angle_high;
        bank = next_bank();
        c = random_crossing("two segments, one inside and one outside", bank);
        set_probe(c, 4 * q + 2, 6'd5, 3, codes_a);
        point = 8 + 3;
        edge_window(q, bank, bank_version[bank], point, low, high, angle_low, angle_high);
        c.word[in_lane] = segment(high, angle_high);
        c.word[1 - in_lane] = segment(low - 1, angle_high);
        c.want = 1;
        want_partners(c, 9, 0, 5, 1);
        send_case(c);
      end
  endtask

  // Unconfirmed probe with codes 12, 7, 6, 3 under F = 0, 6 and 15, then equal codes after the limit
  task automatic case_fallback();
    logic [3:0] codes_b [4] = '{4'd12, 4'd7, 4'd6, 4'd3};
    logic [3:0] codes_c [4] = '{4'd5, 4'd12, 4'd0, 4'd0};
    logic [3:0] codes_d [4] = '{4'd3, 4'd12, 4'd7, 4'd0};
    int         fallbacks [3] = '{0, 6, 15};
    for (int q = 0; q < 4; q++) begin
      foreach (fallbacks[f]) begin
        crossing_t c;
        c = random_crossing($sformatf("F = %0d, no segment confirms", fallbacks[f]), next_bank());
        set_probe(c, 4 * q, CELL_EMPTY, 0, codes_b);
        c.control = 10'h301 | 10'(fallbacks[f] << 4);
        c.want = 0;
        case (fallbacks[f])
          0:  want_partners(c, 0, 0, 0, 0);
          6:  want_partners(c, 6, 0, 6, 1);
          default: want_partners(c, 12, 0, 7, 1);
        endcase
        send_case(c);
        c = random_crossing($sformatf("F = %0d, the segment confirms", fallbacks[f]), next_bank());
        set_probe(c, 4 * q, CELL_FULL, 0, codes_b);
        c.control = 10'h301 | 10'(fallbacks[f] << 4);
        c.word[1] = segment(63, -4);
        c.want = 1;
        want_partners(c, 12, 0, 7, 1);
        send_case(c);
      end
      begin
        crossing_t c;
        c = random_crossing("equal codes after the limit, partner 1 moves to a lower slot", next_bank());
        set_probe(c, 4 * q + 3, CELL_POSITION_UP, 1, codes_c);
        c.control = 10'h351;
        c.want = 0;
        want_partners(c, 5, 0, 5, 1);
        send_case(c);
        c = random_crossing("equal codes after the limit, partner 1 moves to a lower slot", next_bank());
        set_probe(c, 4 * q + 3, CELL_ANGLE_UP, 1, codes_d);
        c.control = 10'h361;
        c.want = 0;
        want_partners(c, 6, 1, 6, 2);
        send_case(c);
      end
    end
  endtask

  task automatic case_check_off();
    for (int q = 0; q < 4; q++)
      for (int k = 0; k < 2; k++) begin
        crossing_t c;
        c = random_crossing("check off keeps every code", next_bank());
        set_probe(c, 4 * q + k, CELL_EMPTY, 2, codes_a);
        c.control = k == 0 ? 10'h300 : 10'h000;
        c.want = 0;
        want_partners(c, 9, 0, 5, 1);
        c.want_kept = 0;
        c.want_dropped = 0;
        send_case(c);
      end
  endtask

  // Every row of the table of masked segment lanes under every setting of INNER_CONTROL[9:8]. The lane
  // that confirms the probe is lane 0 or lane 1, and a masked lane carries 0 as the lane block gives it,
  // or in the stale variant keeps a word that would confirm.
  task automatic case_masked_lanes();
    logic [3:0] codes_e [4] = '{4'd9, 4'd0, 4'd5, 4'd0};
    for (int stale = 0; stale < 2; stale++)
      for (int mask = 0; mask < 4; mask++)
        for (int bits = 0; bits < 4; bits++)
          for (int in_lane = 0; in_lane < 2; in_lane++) begin
            crossing_t c;
            logic bank;
            bit active, usable;
            int point, low, high, angle_low, angle_high;
            bank = next_bank();
            c = random_crossing(stale ? "masked lanes table, masked lane keeps a word"
                                      : $sformatf("masked lanes table, INNER_CONTROL[9:8] = %0d%0d", bits >> 1,
                                                  bits & 1), bank);
            set_probe(c, 4 * (mask ^ bits) + in_lane, 6'd6, 1, codes_e);
            point = 4 * in_lane + 1;
            edge_window(mask ^ bits, bank, bank_version[bank], point, low, high, angle_low, angle_high);
            c.word[in_lane] = segment(low, angle_high);
            c.word[1 - in_lane] = segment(high + 1, angle_high);
            c.mask = 2'(mask);
            c.control = 10'h021 | 10'(bits << 8);
            for (int lane = 0; lane < 2; lane++)
              if (mask[lane] && !stale)
                c.word[lane] = '0;
            // Rows of the table, written out
            case (mask)
              0: begin active = 1'b1; usable = 1'b1; end
              1: begin active = !bits[0]; usable = in_lane == 1; end
              2: begin active = !bits[1]; usable = in_lane == 0; end
              default: begin active = bits == 0; usable = 1'b0; end
            endcase
            c.want = usable;
            if (!active || usable)
              want_partners(c, 9, 0, 5, 2);
            else
              want_partners(c, 2, 0, 2, 2);
            send_case(c);
          end
  endtask

  task automatic case_inverted_and_zero();
    int positions [3] = '{35, 30, 40};
    for (int q = 0; q < 4; q++) begin
      foreach (positions[k]) begin
        crossing_t c;
        c = random_crossing("position low above high confirms nothing", next_bank());
        set_probe(c, 4 * q + k, CELL_POSITION_UP, 0, codes_a);
        c.word[0] = segment(positions[k], 0);
        c.word[1] = segment(positions[k], -4);
        c.want = 0;
        send_case(c);
      end
      for (int angle = -4; angle < 4; angle += 3) begin
        crossing_t c;
        c = random_crossing("angle low above high confirms nothing", next_bank());
        set_probe(c, 4 * q + 1, CELL_ANGLE_UP, 3, codes_a);
        c.word[0] = segment(10, angle);
        c.word[1] = segment(10, angle == -4 ? 1 : 2);
        c.want = 0;
        send_case(c);
      end
      begin
        logic [9:0] words [5] = '{10'h200, 10'h201, 10'h208, 10'h000, 10'h3FF};
        int         wants [5] = '{1, 0, 0, 0, 0};
        foreach (words[k]) begin
          crossing_t c;
          c = random_crossing("all-zero entry is the window of position 0 and angle 0", next_bank());
          set_probe(c, 4 * q + 2, CELL_ZERO, k % 4, codes_a);
          c.word[k % 2] = words[k];
          c.word[1 - k % 2] = {1'b0, 9'h000};
          c.want = wants[k];
          send_case(c);
        end
      end
    end
  endtask

  // Four tracks of a unit with equal codes 2, 1, 0, 3: two confirmed by full cells, two not
  task automatic case_counts();
    logic [3:0] codes_f [4] = '{4'd2, 4'd1, 4'd0, 4'd3};
    logic [5:0] cells [4] = '{6'h38, CELL_EMPTY, 6'h3A, CELL_POSITION_UP};
    int         fallbacks [3] = '{3, 2, 0};
    int         want_kept [3] = '{0, 2, 2};
    int         want_dropped [3] = '{0, 2, 2};
    for (int q = 0; q < 4; q++) begin
      foreach (fallbacks[f]) begin
        crossing_t c;
        c = random_crossing("kept and dropped counts", next_bank());
        for (int i = 3; i >= 0; i--)
          set_probe(c, 4 * q + i, cells[i], i, codes_f);
        c.word[0] = segment(20, 0);
        c.word[1] = {1'b0, 9'h014};
        c.control = 10'h301 | 10'(fallbacks[f] << 4);
        c.want = 1;
        c.want_kept = want_kept[f];
        c.want_dropped = want_dropped[f];
        send_case(c);
      end
      begin
        crossing_t c;
        c = random_crossing("kept and dropped counts", next_bank());
        for (int i = 3; i >= 0; i--)
          set_probe(c, 4 * q + i, 6'h38 + 6'(2 * i), i, codes_f);
        c.word[0] = segment(0, -4);
        c.want = 1;
        c.want_kept = 4;
        c.want_dropped = 0;
        send_case(c);
      end
    end
  endtask

  task automatic run_cases();
    case_inside_outside();
    case_edges();
    case_no_segment();
    case_two_segments();
    case_fallback();
    case_check_off();
    case_masked_lanes();
    case_inverted_and_zero();
    case_counts();
  endtask

  // Random crossings with random control, masks and banks
  task automatic run_random(int count, string name, bit fixed_bank, logic bank);
    for (int n = 0; n < count; n++) begin
      crossing_t   c;
      logic [31:0] h;
      h = $urandom;
      c = random_crossing(name, fixed_bank ? bank : next_bank());
      c.control = {h[1:0], h[5:2], 3'b000, h[8:6] != 3'd0};
      c.mask = h[12:10] == 3'd0 ? 2'(h[14:13]) : 2'b00;
      for (int lane = 0; lane < 2; lane++)
        if (c.mask[lane])
          c.word[lane] = '0;
      send(c);
    end
  endtask

  string dump_path;
  int    write_phase;
  int    random_count;

  initial begin
    drive_track = '{default: '0};
    drive_slot = '{default: '0};
    if (!$value$plusargs("write_phase=%d", write_phase))
      write_phase = 0;
    if (!$value$plusargs("segment_offset=%d", segment_offset))
      segment_offset = 4;
    if (!$value$plusargs("random=%d", random_count))
      random_count = 3000;
    if ($value$plusargs("dump=%s", dump_path))
      dump_file = $fopen(dump_path, "w");
    write_timer = write_phase % 3;
    $display("tb_segment_check: write phase %0d, segment_strobe %0d cycles after in_strobe", write_phase,
             segment_offset);

    repeat (4) @(negedge clk);
    rst = 1'b0;

    // Load both banks of every window and segment window table
    $display("tb_segment_check: loading both banks of the window and segment window tables");
    // The segment windows go first, so a segment RAM that takes a window write keeps the damage
    queue_segments(1'b0, 0);
    queue_segments(1'b1, 0);
    queue_windows(1'b0);
    queue_windows(1'b1);
    while (writes.size() > 0)
      send_filler(writes.size() % 2 == 0);
    drain();

    // Targeted cases and random crossings, the bank switched between crossings
    $display("tb_segment_check: targeted cases");
    run_cases();
    $display("tb_segment_check: %0d random crossings", random_count);
    run_random(random_count, "random crossings, both banks", 1'b0, 1'b0);
    drain();

    // Rewrite bank 1 while the crossings of bank 0 are checked, then check both again
    $display("tb_segment_check: rewriting the segment windows of bank 1 during checked crossings of bank 0");
    queue_segments(1'b1, 1);
    queue_windows(1'b1);
    while (writes.size() > 0)
      run_random(1, "bank 0 crossings during a load of bank 1", 1'b1, 1'b0);
    drain();
    $display("tb_segment_check: targeted cases after the load");
    run_cases();
    run_random(random_count / 3, "random crossings after the load", 1'b0, 1'b0);
    drain();

    // Report every case
    foreach (names[k])
      if (names[k] != "filler")
        check(case_wrong[k] == 0 && case_hand_wrong[k] == 0 && case_crossings[k] > 0,
              $sformatf("%s: %0d crossings, %0d unit results wrong, %0d reference outcomes off the stated one",
                        names[k], case_crossings[k], case_wrong[k], case_hand_wrong[k]));
    for (int q = 0; q < 4; q++)
      if (pending[q].size() != 0)
        report_mismatch($sformatf("unit %0d: %0d crossings never came out", q, pending[q].size()));
    check(unit_checked[0] > 0 && unit_checked[0] == unit_checked[1] && unit_checked[0] == unit_checked[2]
          && unit_checked[0] == unit_checked[3],
          $sformatf("every unit checked %0d crossings", unit_checked[0]));
    check(switches > 100, $sformatf("bank switched between crossings %0d times", switches));
    check(mismatches == 0, $sformatf("%0d mismatches in all", mismatches));
    if (dump_file != 0)
      $fclose(dump_file);
    $display("tb_segment_check: %0d targeted crossings", cases_sent);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "FAIL tb_segment_check");
    $display("PASS tb_segment_check");
    $finish;
  end

endmodule
