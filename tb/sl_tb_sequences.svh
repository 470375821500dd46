// Scheduled accesses and protocol sequences of the cases

  // table blocks from a file, each a line with its table address and count, then one word per line
  task automatic send_blocks(ref words_t transfers, input bit tolerant, input int bank, input logic [31:0] expect_bank,
                             ref int in_reset, ref int requests);
    words_t results;
    int     status;
    host.request(0, transfers, results, status, 4000 * CROSSING_PS);
    requests++;
    if (status != EXECUTED) begin
      transfer_failures++;
      $display("[%0t] host: FAILED table block request status %0d", $time, status);
    end
    for (int i = 0; i < results.size(); i++) begin
      int code = int'(results[i][27:24]);
      if (results[i][31:28] == OP_COMMIT) begin
        register_check($sformatf("commit of bank %0d in one request with table blocks: status %0d, TABLE_BANK 0x%08h, expected 0x%08h",
                                 bank, code, i + 1 < results.size() ? results[i + 1] : 32'hX, expect_bank),
                       code == DONE && i + 1 < results.size() && (results[i + 1] & 32'h3) == expect_bank);
        i++;
      end else if (results[i][31:28] == OP_BLOCK) begin
        if (code == IN_RESET && tolerant)
          in_reset++;
        else if (code != DONE) begin
          transfer_failures++;
          $display("[%0t] host: FAILED table block: status %0d, %0d words written", $time, code, results[i][15:0]);
        end
      end
    end
    transfers = {};
  endtask

  task automatic load_blocks(string name, bit tolerant, bit with_commit, int bank, logic [31:0] expect_bank);
    int          file;
    string       line;
    int          count;
    int          blocks;
    int          words;
    int          in_reset;
    int          requests;
    words_t      transfers;
    words_t      block;
    logic [31:0] address;
    logic [31:0] word;
    longint      begin_ps = $time;

    file = $fopen({folder, "/", name}, "r");
    if (file == 0) begin
      register_check($sformatf("table block file %s opens", name), 1'b0);
      return;
    end
    if (with_commit)
      transfers.push_back(transfer(OP_COMMIT, 16'(bank[0])));

    // pack the blocks into requests of at most 365 words
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "block %h %d", address, count) < 2)
        continue;
      block = {transfer(OP_BLOCK, 16'h0000, 12'(count)), address};
      for (int i = 0; i < count; i++) begin
        void'($fgets(line, file));
        void'($sscanf(line, "%h", word));
        block.push_back(word);
      end
      if (transfers.size() + block.size() > 365)
        send_blocks(transfers, tolerant, bank, expect_bank, in_reset, requests);
      foreach (block[i])
        transfers.push_back(block[i]);
      blocks++;
      words += count;
    end
    if (transfers.size() > 0)
      send_blocks(transfers, tolerant, bank, expect_bank, in_reset, requests);
    $fclose(file);
    $display("[%0t] case: %0d table words in %0d blocks and %0d requests written in %0.1f us, %0d blocks found the core in reset",
             $time, words, blocks, requests, real'($time - begin_ps) / 1.0e6, in_reset);
    if (tolerant)
      register_check("a table block found the core in reset", in_reset > 0);
  endtask

  task automatic commit_bank(int bank, logic [31:0] expect_bank, output bytes_t kept);
    words_t results;
    int     status;
    logic [31:0] number = host.host_next[0];
    kept = host.request_frame(0, number, host.host_tag[0], {transfer(OP_COMMIT, 16'(bank[0]))});
    host.request(0, {transfer(OP_COMMIT, 16'(bank[0]))}, results, status, 200 * CROSSING_PS);
    register_check($sformatf("commit of bank %0d: request status %0d, results %p, TABLE_BANK expected 0x%08h", bank,
                             status, results, expect_bank),
                   status == EXECUTED && results.size() == 2 && results[0][27:24] == DONE &&
                   (results[1] & 32'h3) == expect_bank);
  endtask

  // Events of events.txt. The keyword (the first word, the first two for deskew) alone chooses the
  // event, and the arguments must have exactly the kinds that it takes, so the order of the events
  // below does not matter.
  string event_lines [$];
  string event_words [$];
  int    event_first;

  // split a line into words and return its keyword
  function automatic string event_keyword(string line);
    int start = -1;
    event_words = {};
    for (int i = 0; i <= line.len(); i++) begin
      byte c = i < line.len() ? line.getc(i) : 8'h20;
      if (c == 8'h20 || c == 8'h09 || c == 8'h0a || c == 8'h0d) begin
        if (start >= 0)
          event_words.push_back(line.substr(start, i - 1));
        start = -1;
      end else if (start < 0)
        start = i;
    end
    if (event_words.size() == 0)
      return "";
    event_first = event_words[0] == "deskew" && event_words.size() > 1 ? 2 : 1;
    return event_first == 2 ? {"deskew ", event_words[1]} : event_words[0];
  endfunction

  // check one word against its kind: d decimal, h hexadecimal of up to 32 bits, s text
  function automatic bit word_is(string word, byte kind);
    int first = kind == "d" && word.len() > 1 && word.getc(0) == "-" ? 1 : 0;
    if (kind == "s")
      return 1'b1;
    if (word.len() - first > (kind == "d" ? 9 : 8))
      return 1'b0;
    for (int i = first; i < word.len(); i++) begin
      byte c = word.getc(i);
      if (!(c >= "0" && c <= "9") && !(kind == "h" && (c >= "a" && c <= "f" || c >= "A" && c <= "F")))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit arguments_are(string kinds);
    if (event_words.size() - event_first != kinds.len())
      return 1'b0;
    for (int i = 0; i < kinds.len(); i++)
      if (!word_is(event_words[event_first + i], kinds.getc(i)))
        return 1'b0;
    return 1'b1;
  endfunction

  // what is wrong with a line, or nothing
  function automatic string event_problem(string line);
    string keyword = event_keyword(line);
    bit    good;
    case (keyword)
      "": return "";
      "at", "after", "move_reference", "reference", "elapsed", "resend", "readout", "sending", "phystep":
        good = arguments_are("d");
      "write": good = arguments_are("hh") || arguments_are("hhd");
      "status": good = arguments_are("hhd");
      "check", "atleast", "grown": good = arguments_are("hhh");
      "poll": good = arguments_are("hhhd");
      "base", "show", "deskew check": good = arguments_are("h");
      "arrival": good = arguments_are("dd");
      "mark", "deskew mark": good = arguments_are("");
      "load": good = arguments_are("sd");
      "commitload": good = arguments_are("dhs");
      "commit", "keepcommit": good = arguments_are("dh");
      "record": good = arguments_are("sh");
      "sequence": good = arguments_are("s");
      "note": good = event_words.size() > 1;
      default: return $sformatf("unknown event '%s'", keyword);
    endcase
    return good ? "" : $sformatf("the arguments of '%s' do not parse", keyword);
  endfunction

  function automatic int decimal_argument(int position);
    int value;
    void'($sscanf(event_words[event_first + position], "%d", value));
    return value;
  endfunction

  function automatic logic [31:0] hex_argument(int position);
    logic [31:0] value;
    void'($sscanf(event_words[event_first + position], "%h", value));
    return value;
  endfunction

  // Read every line before the bring-up and fail the case on the first bad one, so that a mistyped
  // event can neither be skipped nor cost a bring-up.
  task automatic read_events();
    int    file;
    int    bad;
    int    first_bad;
    string line;
    string problem;

    file = $fopen({folder, "/events.txt"}, "r");
    if (file == 0)
      finish_run(1'b0, $sformatf("%s/events.txt does not open", folder));
    while ($fgets(line, file) > 0) begin
      event_lines.push_back(line);
      problem = event_problem(line);
      if (problem != "") begin
        if (bad == 0)
          first_bad = event_lines.size();
        bad++;
        $display("[%0t] events: FAILED events.txt line %0d, %s: %s", $time, event_lines.size(), problem,
                 line.substr(0, line.len() - (line.getc(line.len() - 1) == 8'h0a ? 2 : 1)));
      end
    end
    $fclose(file);
    $display("[%0t] events: %0d lines read, %0d do not parse", $time, event_lines.size(), bad);
    if (bad > 0)
      finish_run(1'b0, $sformatf("%0d lines of events.txt do not parse, the first is line %0d", bad, first_bad));
  endtask

  // run the scheduled accesses of the case
  bytes_t      kept_request;
  logic [31:0] base_value [logic [15:0]];

  task automatic run_events();
    string       keyword;
    string       text;
    int          n;
    int          limit;
    int          want;
    logic [31:0] address;
    logic [31:0] mask;
    logic [31:0] value;
    logic [31:0] data;
    bit          matched;
    longint      mark_ps;

    foreach (event_lines[line_index]) begin
      keyword = event_keyword(event_lines[line_index]);
      case (keyword)
        "": ;
        "at": begin
          n = decimal_argument(0);
          if (crossing_now(latest_offset) > n + 2)
            register_check($sformatf("event for crossing %0d ran late at crossing %0d", n,
                                     crossing_now(latest_offset)), 1'b0);
          wait_crossing(n, latest_offset);
        end
        "after": wait_crossing(decimal_argument(0), latest_offset);
        "write": begin
          address = hex_argument(0);
          if (event_words.size() == 4)
            bus_write(address[15:0], hex_argument(1), longint'(decimal_argument(2)) * CROSSING_PS);
          else
            bus_write(address[15:0], hex_argument(1));
        end
        "status": begin
          int status;
          address = hex_argument(0);
          value = hex_argument(1);
          want = decimal_argument(2);
          host.write_register(address[15:0], value, status);
          register_check($sformatf("write 0x%04h = 0x%08h completes with transfer status %0d, expected %0d",
                                   address[15:0], value, status, want), status == want);
        end
        "check": begin
          address = hex_argument(0);
          mask = hex_argument(1);
          value = hex_argument(2);
          bus_read(address[15:0], data);
          register_check($sformatf("0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h", address[15:0], data,
                                   value, mask), (data & mask) == value);
        end
        "poll": begin
          address = hex_argument(0);
          mask = hex_argument(1);
          value = hex_argument(2);
          limit = decimal_argument(3);
          bus_poll(address[15:0], mask, value, limit, data, matched);
          register_check($sformatf("0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h within %0d crossings",
                                   address[15:0], data, value, mask, limit), matched);
        end
        "atleast": begin
          address = hex_argument(0);
          mask = hex_argument(1);
          value = hex_argument(2);
          bus_read(address[15:0], data);
          register_check($sformatf("0x%04h reads 0x%08h, expected at least 0x%08h under mask 0x%08h", address[15:0],
                                   data, value, mask), (data & mask) >= value);
        end
        "base": begin
          address = hex_argument(0);
          bus_read(address[15:0], data);
          base_value[address[15:0]] = data;
          $display("[%0t] case: 0x%04h reads 0x%08h at crossing %0d", $time, address[15:0], data,
                   crossing_now(latest_offset));
        end
        "grown": begin
          address = hex_argument(0);
          mask = hex_argument(1);
          value = hex_argument(2);
          bus_read(address[15:0], data);
          register_check($sformatf("0x%04h grew by 0x%08h from 0x%08h, expected 0x%08h under mask 0x%08h",
                                   address[15:0], data - base_value[address[15:0]], base_value[address[15:0]], value,
                                   mask), ((data - base_value[address[15:0]]) & mask) == value);
        end
        "move_reference": move_reference(decimal_argument(0));
        "reference": begin
          logic [31:0] reference;
          n = decimal_argument(0);
          bus_read(REFERENCE_ARRIVAL, reference);
          bus_read(LANE_ARRIVAL + 16'(n), data);
          register_check($sformatf("REFERENCE_ARRIVAL 0x%08h is the arrival 0x%08h of lane %0d", reference, data, n),
                         reference[31] && data[31] && reference[7:0] == data[7:0]);
        end
        "arrival": check_moved_arrival(decimal_argument(0), longint'(decimal_argument(1)));
        "show": begin
          address = hex_argument(0);
          bus_read(address[15:0], data);
          $display("[%0t] case: 0x%04h reads 0x%08h at crossing %0d", $time, address[15:0], data,
                   crossing_now(latest_offset));
        end
        "mark": mark_ps = $time;
        "deskew mark": deskew_mark();
        "deskew check": deskew_check(hex_argument(0));
        "elapsed": begin
          n = decimal_argument(0);
          $display("[%0t] case: %0d crossings since the mark, at least %0d expected", $time,
                   ($time - mark_ps) / CROSSING_PS, n);
          register_check($sformatf("%0d crossings since the mark, expected at least %0d",
                                   ($time - mark_ps) / CROSSING_PS, n), $time - mark_ps >= longint'(n) * CROSSING_PS);
        end
        "load": load_blocks(event_words[1], decimal_argument(1) != 0, 1'b0, 0, 0);
        "commitload": load_blocks(event_words[3], 1'b0, 1'b1, decimal_argument(0), hex_argument(1));
        "commit": begin
          bytes_t unused;
          commit_bank(decimal_argument(0), hex_argument(1), unused);
        end
        "keepcommit": commit_bank(decimal_argument(0), hex_argument(1), kept_request);
        "resend": resend_kept(decimal_argument(0));
        "readout": begin
          bus_write(ACCEPT_LATENCY, 32'(decimal_argument(0)));
          bus_write(READOUT_CONTROL, 32'h1);
        end
        "sending": bus_write(READOUT_CONTROL, 32'(decimal_argument(0)));
        "record": begin
          address = hex_argument(1);
          bus_read(address[15:0], data);
          $display("[%0t] record %s 0x%08h", $time, event_words[1], data);
        end
        "phystep": step_phy_clock(longint'(decimal_argument(0)));
        "sequence": run_sequence(event_words[1]);
        "note": begin
          text = event_words[1];
          for (int i = 2; i < event_words.size(); i++)
            text = {text, " ", event_words[i]};
          $display("[%0t] case: %s at crossing %0d", $time, text, crossing_now(latest_offset));
        end
        // A keyword that read_events accepts must have its action here
        default: finish_run(1'b0, $sformatf("events.txt line %0d: event '%s' has no action", line_index + 1,
                                            keyword));
      endcase
    end
  endtask

  // Write REFERENCE_ARRIVAL as the measured value plus a number of bit periods, modulo 144
  task automatic move_reference(int bits);
    logic [31:0] moved = {1'b1, 23'd0, 8'((int'(measured_reference[7:0]) + bits % 144 + 144) % 144)};
    logic [31:0] value;
    $display("[%0t] case: REFERENCE_ARRIVAL 0x%08h written, %0d bit periods from the measured 0x%08h, at crossing %0d",
             $time, moved, bits, measured_reference, crossing_now(latest_offset));
    bus_write(REFERENCE_ARRIVAL, moved);
    bus_read(REFERENCE_ARRIVAL, value);
    register_check($sformatf("REFERENCE_ARRIVAL reads 0x%08h after the write of 0x%08h", value, moved), value == moved);
  endtask

  // Count the reads of the deskew buffers that follow the write of their entry by less than a core cycle
`ifdef SL_TB_DESKEW_COUNTS
  int deskew_marked [HIT_LANES];

  task automatic deskew_mark();
    for (int k = 0; k < HIT_LANES; k++)
      deskew_marked[k] = close_reads[k];
  endtask

  task automatic deskew_check(logic [31:0] lanes);
    int close = 0;
    for (int k = 0; k < HIT_LANES; k++)
      if (lanes[k]) begin
        if (close_reads[k] != deskew_marked[k])
          $display("[%0t] case: lane %0d read %0d times within a core cycle of the write", $time, k,
                   close_reads[k] - deskew_marked[k]);
        close += close_reads[k] - deskew_marked[k];
      end
    register_check($sformatf("%0d deskew reads of lanes 0x%08h within a core cycle of their write since the mark",
                             close, lanes), close == 0);
  endtask
`else
  task automatic deskew_mark();
    register_check("deskew read counts exist in this build", 1'b0);
  endtask

  task automatic deskew_check(logic [31:0] lanes);
    register_check($sformatf("deskew read counts of lanes 0x%08h exist in this build", lanes), 1'b0);
  endtask
`endif

  // send a kept request again, as a delayed duplicate from the network
  task automatic resend_kept(int want);
    frame_info_t info = parse_frame(kept_request);
    words_t      words = bytes_to_words(kept_request, info.payload_first, info.payload_bytes);
    words_t      response;
    bit          found;
    host.transmit(kept_request, "duplicate");
    host.wait_response(0, words[1], words[2][31:16], 0, 60_000_000, response, found);
    register_check($sformatf("delayed duplicate of request %08h: %s status %0d, expected %0d", words[1],
                             found ? "answered with" : "no answer,", found ? int'(response[0][23:16]) : -1, want),
                   found && int'(response[0][23:16]) == want);
    if (found && want == STALE)
      register_check($sformatf("stale status carries the last executed number %08h, host numbers from %08h",
                               response[3], host.host_next[0]), response[3] + 1 == host.host_next[0]);
  endtask

  // Query until the Ethernet domain answers again. Every query has the same number, so an answer to
  // an earlier one also ends the wait.
  task automatic wait_for_ethernet(output longint answered_ps);
    words_t response;
    bit     found = 1'b0;
    while (!found) begin
      host.send_request(0, 32'hE000_0000, host.host_tag[0], {transfer(OP_QUERY)});
      host.wait_response(0, 32'hE000_0000, host.host_tag[0], 1, 1_000_000, response, found);
    end
    answered_ps = $time;
    #(2_000_000);
    host.drop_late_responses(0);
  endtask

  // checks at the end of a case with bring-up
  task automatic finish_case();
    int  return_index;
    real holdover_expected_ps;
    if (clock_stops) begin
      longint loss_crossings = (restart_ps - stop_ps) / CROSSING_PS;
      register_check($sformatf("%0d frames with the clock-lost bit during a loss of %0d crossings",
                               frame_watch.lost_frames, loss_crossings),
                     longint'(frame_watch.lost_frames) >= loss_crossings * 9 / 10);
      register_check("no frame with the clock-lost bit carries a candidate", frame_watch.violations == 0);
      // The holdover edge clock is the PHY reference times 25 / 13, and a bit is half its period
      frame_watch.holdover_bit_ps = frame_watch.bit_period();
      holdover_expected_ps = phy_half_ps * 13.0 / 25.0;
      register_check($sformatf("output bit period %0.3f ps on holdover, %0.3f ps expected from the PHY reference",
                               frame_watch.holdover_bit_ps, holdover_expected_ps),
                     frame_watch.holdover_bit_ps > holdover_expected_ps - 0.05 &&
                     frame_watch.holdover_bit_ps < holdover_expected_ps + 0.05);
      if ($value$plusargs("return_expected=%d", return_index)) begin
        longint back_ps = longint'(return_index) * CROSSING_PS + return_shift_ps;
        longint delay_ps = frame_watch.first_clear_ps - back_ps;
        int     osc_ppm;
        int     windows;
        real    window_ps;
        real    earliest_ps;
        real    latest_ps;
        $display("[%0t] case: candidates back %0.1f us (%0d crossings) after the crossing clock returned", $time,
                 real'(delay_ps) / 1.0e6, delay_ps / CROSSING_PS);
        register_check("frames without the clock-lost bit after the return",
                       frame_watch.first_clear_ps > 0 && frame_watch.lost_after_clear == 0);

        // Take the hold time from the oscillator model, 1,024 of its cycles a window. The return can fall
        // anywhere in a window and the PLL model locks 2 us after it, so the hold can end one window and
        // 2 us later, and the lanes then have 1,100 crossings to retrain.
        if (!$value$plusargs("osc_ppm=%d", osc_ppm))
          osc_ppm = 0;
`ifdef SL_TB_SHORT_START
        windows = 2;
`else
        windows = 16;
`endif
        window_ps = 1024.0 * 2.0 * (1.0e6 / 310.0 * 8.0 / 2.0 * (1.0 - real'(osc_ppm) * 1.0e-6));
        earliest_ps = real'(windows) * window_ps;
        latest_ps = real'(windows + 1) * window_ps + 2.0e6 + 1100.0 * real'(CROSSING_PS);
        $display("[%0t] case: a hold of %0d windows of %0.3f us allows %0.1f to %0.1f us", $time, windows,
                 window_ps / 1.0e6, earliest_ps / 1.0e6, latest_ps / 1.0e6);
        register_check($sformatf("candidates back %0.1f us after the return, %0.1f to %0.1f us for %0d windows of %0.3f us",
                                 real'(delay_ps) / 1.0e6, earliest_ps / 1.0e6, latest_ps / 1.0e6, windows,
                                 window_ps / 1.0e6),
                       real'(delay_ps) >= earliest_ps && real'(delay_ps) <= latest_ps);
        // The bound over the whole tolerance leaves out the window in which the return falls, which only a
        // slow oscillator can need, so it applies at the nominal frequency
`ifndef SL_TB_SHORT_START
        if (osc_ppm == 0)
          register_check("candidates come back between 368 us and 498 us plus 1,100 crossings after the return",
                         delay_ps >= 368_000_000 && delay_ps <= 498_000_000 + 1100 * CROSSING_PS);
`endif
      end
    end
  endtask

  // Each protocol sequence runs in a process of its own, so that each is built once, and Verilator compiles
  // each process as a function of its own, so no one function holds every sequence and the C++ compiler's
  // time stays short. A wait on a string constant does not build in Verilator, so each process wakes at
  // every start and compares the name then.
  string sequence_running = "";
  int    sequence_starts;

`define SEQUENCES \
  `SEQUENCE(host_restart_query) \
  `SEQUENCE(restart_with_request_in_flight) \
  `SEQUENCE(two_hosts_stale_read_back) \
  `SEQUENCE(sequence_wrap) \
  `SEQUENCE(ethernet_reset_mid_request) \
  `SEQUENCE(ethernet_reset_first_read) \
  `SEQUENCE(command_lane_recovery) \
  `SEQUENCE(replay_during_next_request) \
  `SEQUENCE(repeat_during_execution) \
  `SEQUENCE(ethernet_errors) \
  `SEQUENCE(ethernet_preamble_errors) \
  `SEQUENCE(register_stream) \
  `SEQUENCE(ethernet_reset_in_traffic) \
  `SEQUENCE(ethernet_registers) \
  `SEQUENCE(clock_loss_registers) \
  `SEQUENCE(phy_setup) \
  `SEQUENCE(flash_program) \
  `SEQUENCE(flash_golden_refused) \
  `SEQUENCE(register_access) \
  `SEQUENCE(request_lengths) \
  `SEQUENCE(board_mac_change) \
  `SEQUENCE(reboot) \
  `SEQUENCE(reference_write) \
  `SEQUENCE(reference_arrival_range) \
  `SEQUENCE(reserved_counts) \
  `SEQUENCE(two_hosts_one_register) \
  `SEQUENCE(writes_across_core_reset) \
  `SEQUENCE(commit_during_lock) \
  `SEQUENCE(reboot_flash_transfers) \
  `SEQUENCE(commit_across_core_reset) \
  `SEQUENCE(write_before_core_reset) \
  `SEQUENCE(measure_across_core_reset) \
  `SEQUENCE(force_mask_boundary)

`define SEQUENCE(name) \
  initial begin \
    automatic int seen = 0; \
    forever begin \
      wait (sequence_starts != seen); \
      seen = sequence_starts; \
      if (sequence_running == `"name`") begin \
        name(); \
        sequence_running = ""; \
      end \
    end \
  end
  `SEQUENCES
`undef SEQUENCE

  task automatic run_sequence(string name);
    $display("[%0t] sequence %s", $time, name);
`define SEQUENCE(known) name == `"known`" ||
    if (`SEQUENCES 1'b0) begin
`undef SEQUENCE
      sequence_running = name;
      sequence_starts++;
      wait (sequence_running == "");
    end else
      register_check($sformatf("sequence %s exists", name), 1'b0);
  endtask
`undef SEQUENCES

  // one write request with the given number and tag, and its request status
  task automatic raw_write(int h, logic [31:0] number, logic [15:0] tag, logic [15:0] address, logic [31:0] value,
                           output words_t response, output bit found);
    host.send_request(h, number, tag, {transfer(OP_WRITE, address), value});
    host.wait_response(h, number, tag, 2, 60_000_000, response, found);
  endtask

  task automatic expect_read(string what, logic [15:0] address, logic [31:0] value);
    logic [31:0] data;
    bus_read(address, data);
    register_check($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, address, data, value), data == value);
  endtask

  function automatic string status_name(int status);
    case (status)
      EXECUTED: return "executed";
      STALE: return "stale";
      ANSWERED: return "answered";
      INTERRUPTED: return "interrupted";
      MALFORMED: return "malformed";
      default: return "none";
    endcase
  endfunction

  task automatic expect_request(string what, bit found, words_t response, int want);
    int got = found ? int'(response[0][23:16]) : NO_ANSWER;
    register_check($sformatf("%s: %s, expected %s", what, status_name(got), status_name(want)), got == want);
  endtask

  // A host restarts with a new tag: its query gives the number to continue from, and a host that
  // skips the query follows the stale status instead
  task automatic host_restart_query();
    words_t      response;
    bit          found;
    logic [31:0] last;
    connect(1'b0);
    bus_write(READOUT_PORT, 32'h1001);
    bus_write(READOUT_PORT, 32'h1002);
    last = host.host_next[0] - 1;

    host.start(0, 16'hB002);
    register_check($sformatf("query after a restart returns the last executed number %08h (got %08h, valid %0d)",
                             last, host.host_next[0] - 1, host.host_known[0]),
                   host.host_known[0] && host.host_next[0] - 1 == last);
    bus_write(READOUT_PORT, 32'h1003);
    expect_read("write after the restart", READOUT_PORT, 32'h1003);

    // restart without a query, numbering from an old value
    host.host_tag[0] = 16'hB003;
    raw_write(0, last - 5, 16'hB003, READOUT_PORT, 32'h1004, response, found);
    expect_request("request numbered below the last executed one", found, response, STALE);
    expect_read("the stale request was not executed", READOUT_PORT, 32'h1003);
    if (found) begin
      raw_write(0, response[3] + 1, 16'hB003, READOUT_PORT, 32'h1004, response, found);
      expect_request("request numbered from the stale status", found, response, EXECUTED);
      host.host_next[0] = response[1] + 1;
    end
    expect_read("write after the stale status", READOUT_PORT, 32'h1004);
  endtask

  // The old request of a crashed host runs after the new host's query and must not be taken as its own
  task automatic restart_with_request_in_flight();
    words_t response;
    bit     found;
    bytes_t old_request;
    bit     answered;
    for (int attempt = 0; attempt < 100 && !answered; attempt++)
      host.resolve(0, answered);
    host.start(0, 16'hA001);
    register_check("nothing executed since configuration", !host.host_known[0]);
    old_request = host.request_frame(0, 32'h0, 16'hA001, {transfer(OP_WRITE, READOUT_PORT), 32'h1111});

    // the host crashes with request 0 still in the network, and restarts
    host.start(0, 16'hA002);
    register_check("still nothing executed after the restart", !host.host_known[0]);
    host.transmit(old_request, "in flight");
    host.wait_response(0, 32'h0, 16'hA001, 2, 60_000_000, response, found);
    expect_request("the old request arrives after the query", found, response, EXECUTED);

    // the new host numbers its first request 0 as well
    raw_write(0, 32'h0, 16'hA002, READOUT_PORT, 32'h2222, response, found);
    expect_request("request 0 with the new tag", found, response, STALE);
    if (found)
      register_check($sformatf("stale status names number %08h", response[3]), response[3] == 32'h0);
    expect_read("the new request 0 was not executed", READOUT_PORT, 32'h1111);
    raw_write(0, 32'h1, 16'hA002, READOUT_PORT, 32'h2222, response, found);
    expect_request("request 1 with the new tag", found, response, EXECUTED);
    host.host_next[0] = 32'h2;
    expect_read("the new host's write", READOUT_PORT, 32'h2222);
  endtask

  // With two hosts a stale status does not show that a request was not executed
  task automatic two_hosts_stale_read_back();
    words_t      response;
    bit          found;
    logic [31:0] start_address = {8'h02, 8'h05, 16'h0100};
    logic [31:0] number;
    logic [31:0] data;
    connect(1'b0);
    host.start(1, 16'hC001);
    bus_write(TABLE_ADDRESS, start_address);

    // host 0 writes one TABLE_DATA word, which moves the address, and loses the response
    number = host.host_next[0];
    raw_write(0, number, host.host_tag[0], TABLE_DATA, 32'h0001_2345, response, found);
    expect_request("host 0 TABLE_DATA write", found, response, EXECUTED);
    host.host_next[0] = number + 1;

    // host 1 executes the next number
    host.host_next[1] = number + 1;
    raw_write(1, number + 1, 16'hC001, READOUT_PORT, 32'h3333, response, found);
    expect_request("host 1 write", found, response, EXECUTED);

    // host 0 sends its request again and reads back before sending it with a new number
    raw_write(0, number, host.host_tag[0], TABLE_DATA, 32'h0001_2345, response, found);
    expect_request("host 0 retransmission after host 1", found, response, STALE);
    bus_read(TABLE_ADDRESS, data);
    register_check($sformatf("TABLE_ADDRESS moved by exactly one word (0x%08h, started at 0x%08h)", data,
                             start_address), data == start_address + 1);
    host.host_next[0] = number + 2;
  endtask

  // Serial numbers at the edges of the half range and across the wrap
  task automatic sequence_wrap();
    words_t      response;
    bit          found;
    logic [31:0] last;
    logic [31:0] old_number;
    logic [15:0] tag;
    connect(1'b0);
    tag = host.host_tag[0];
    bus_write(READOUT_PORT, 32'h0100);
    last = host.host_next[0] - 1;
    old_number = last;

    // the largest step that counts as newer, then one more
    raw_write(0, last + 32'h8000_0000, tag, READOUT_PORT, 32'h0101, response, found);
    expect_request("number 2^31 ahead", found, response, STALE);
    raw_write(0, last + 32'h7FFF_FFFF, tag, READOUT_PORT, 32'h0102, response, found);
    expect_request("number 2^31 - 1 ahead", found, response, EXECUTED);
    last += 32'h7FFF_FFFF;
    expect_read("after the largest step", READOUT_PORT, 32'h0102);

    // the first request is now exactly 2^31 - 1 behind, then 2^31 behind
    raw_write(0, old_number, tag, READOUT_PORT, 32'h0103, response, found);
    expect_request("request 2^31 - 1 older", found, response, STALE);
    while (32'hFFFF_FFFF - last > 32'h7FFF_FFFF) begin
      raw_write(0, last + 32'h4000_0000, tag, READOUT_PORT, 32'h0103, response, found);
      expect_request("step of 2^30", found, response, EXECUTED);
      last += 32'h4000_0000;
    end
    if (last != 32'hFFFF_FFFF) begin
      raw_write(0, 32'hFFFF_FFFF, tag, READOUT_PORT, 32'h0104, response, found);
      expect_request("step to 0xFFFFFFFF", found, response, EXECUTED);
      last = 32'hFFFF_FFFF;
    end

    // across the wrap
    raw_write(0, 32'h0000_0000, tag, READOUT_PORT, 32'h0105, response, found);
    expect_request("0x00000000 after 0xFFFFFFFF", found, response, EXECUTED);
    raw_write(0, 32'h0000_0001, tag, READOUT_PORT, 32'h0106, response, found);
    expect_request("0x00000001 after the wrap", found, response, EXECUTED);
    raw_write(0, 32'h0000_0001, tag, READOUT_PORT, 32'h0107, response, found);
    expect_request("repeat of 0x00000001", found, response, EXECUTED);
    expect_read("a repeat is not executed again", READOUT_PORT, 32'h0106);
    raw_write(0, 32'h0000_0001, tag ^ 16'h0001, READOUT_PORT, 32'h0108, response, found);
    expect_request("0x00000001 with another tag", found, response, STALE);
    raw_write(0, 32'hFFFF_FFFF, tag, READOUT_PORT, 32'h0109, response, found);
    expect_request("0xFFFFFFFF after the wrap", found, response, STALE);

    // a duplicate that outlives half the number space looks newer and runs again
    raw_write(0, 32'h8000_0001, tag, READOUT_PORT, 32'h010A, response, found);
    expect_request("0x80000001, 2^31 ahead of 0x00000001", found, response, STALE);
    raw_write(0, 32'h8000_0000, tag, READOUT_PORT, 32'h010B, response, found);
    expect_request("0x80000000, 2^31 - 1 ahead", found, response, EXECUTED);
    raw_write(0, 32'h0000_0001, tag, READOUT_PORT, 32'h010C, response, found);
    expect_request("0x00000001 again, 2^31 - 1 older", found, response, STALE);
    raw_write(0, 32'hFFFF_FFFF, tag, READOUT_PORT, 32'h010D, response, found);
    expect_request("0xFFFFFFFF, 2^31 + 1 older and therefore newer", found, response, EXECUTED);
    expect_read("the old number ran again beyond the lifetime", READOUT_PORT, 32'h010D);
    host.host_next[0] = 32'h0000_0000;
  endtask

  // A reset of the Ethernet domain in the middle of a request leaves it recorded as executed
  task automatic ethernet_reset_mid_request();
    words_t      transfers;
    words_t      response;
    bit          found;
    logic [31:0] number;
    longint      answered_ps;
    longint      sent_ps;
    connect(1'b0);
    bus_write(TABLE_ADDRESS, {8'h00, 8'h03, 16'h0200});
    number = host.host_next[0];
    transfers = {transfer(OP_BLOCK, 16'h0000, 12'd300), 32'h0003_0200};
    for (int i = 0; i < 300; i++)
      transfers.push_back(32'h0);
    transfers.push_back(transfer(OP_WRITE, READOUT_PORT));
    transfers.push_back(32'h4444);
    host.send_request(0, number, host.host_tag[0], transfers);
    sent_ps = $time;

    // The 300 words take 300 crossings, so the reset comes while the block executes
    wait (host.phy.outgoing.size() == 0);
    #(10_000_000 + 300 * 32_000);
    step_phy_clock(2000);
    host.wait_response(0, number, host.host_tag[0], 2, 20_000_000, response, found);
    register_check("no response to the request that the reset stopped", !found);
    wait_for_ethernet(answered_ps);
    $display("[%0t] case: the Ethernet domain answers again %0.1f us after the request was sent", $time,
             real'(answered_ps - sent_ps) / 1.0e6);
    host.drop_late_responses(0);

    host.send_request(0, number, host.host_tag[0], transfers);
    host.wait_response(0, number, host.host_tag[0], 2, 60_000_000, response, found);
    expect_request("repeat of the interrupted request", found, response, INTERRUPTED);
    host.host_next[0] = number + 1;
    bus_write(READOUT_PORT, 32'h4445);
    expect_read("a new request after the interrupted one", READOUT_PORT, 32'h4445);
  endtask

  // A replayed response is not overwritten by the next request
  task automatic replay_during_next_request();
    words_t      first;
    words_t      second;
    words_t      response;
    words_t      replay;
    words_t      next_response;
    bit          found;
    bit          next_found;
    logic [31:0] number;
    connect(1'b0);
    for (int i = 0; i < 180; i++) begin
      first.push_back(transfer(OP_WRITE, READOUT_PORT));
      first.push_back(32'(16'h5000 + 16'(i)));
    end
    for (int i = 0; i < 60; i++) begin
      second.push_back(transfer(OP_WRITE, READOUT_IP));
      second.push_back(32'hC0A8_0B00 + i);
    end
    number = host.host_next[0];
    host.send_request(0, number, host.host_tag[0], first);
    host.wait_response(0, number, host.host_tag[0], 2, 60_000_000, response, found);
    expect_request("long request", found, response, EXECUTED);

    // the repeat and the next request back to back
    host.send_request(0, number, host.host_tag[0], first);
    host.send_request(0, number + 1, host.host_tag[0], second);
    host.wait_response(0, number, host.host_tag[0], 2, 60_000_000, replay, found);
    host.wait_response(0, number + 1, host.host_tag[0], 2, 60_000_000, next_response, next_found);
    register_check($sformatf("replayed response of %0d words equals the first one word for word", replay.size()),
                   found && replay == response);
    expect_request("next request after the replay", next_found, next_response, EXECUTED);
    if (next_found) begin
      bit good = next_response.size() == 4 + 60;
      for (int i = 4; i < next_response.size() && good; i++)
        good = next_response[i] == {OP_WRITE, 4'(DONE), 8'h00, READOUT_IP};
      register_check("the next response carries only its own results", good);
    end
    host.host_next[0] = number + 2;
    expect_read("the next request's last write", READOUT_IP, 32'hC0A8_0B00 + 59);
  endtask

  // A repeat that arrives while its request executes gets the cached response and runs nothing
  task automatic repeat_during_execution();
    words_t      transfers;
    words_t      response;
    words_t      repeat_response;
    words_t      late_repeat;
    bit          found;
    bit          repeat_found;
    logic [31:0] number;
    logic [31:0] start_address = {8'h02, 8'h07, 16'h0000};
    logic [31:0] data;
    connect(1'b0);
    bus_write(TABLE_ADDRESS, start_address);
    for (int i = 0; i < 182; i++) begin
      transfers.push_back(transfer(OP_WRITE, TABLE_DATA));
      transfers.push_back(32'(i));
    end
    number = host.host_next[0];

    // A short frame with the same number and tag follows the long request and arrives while it executes
    host.send_request(0, number, host.host_tag[0], transfers);
    host.send_request(0, number, host.host_tag[0], {transfer(OP_WRITE, TABLE_DATA), 32'h3FFFF}, "repeat");
    host.wait_response(0, number, host.host_tag[0], 2, 60_000_000, response, found);
    host.wait_response(0, number, host.host_tag[0], 2, 60_000_000, repeat_response, repeat_found);
    expect_request("long TABLE_DATA request", found, response, EXECUTED);
    register_check("the repeat gets the complete cached response", repeat_found && repeat_response == response);

    // and the exact duplicate afterwards
    host.send_request(0, number, host.host_tag[0], transfers);
    host.wait_response(0, number, host.host_tag[0], 2, 60_000_000, late_repeat, found);
    register_check("a later repeat gets the same response", found && late_repeat == response);
    host.host_next[0] = number + 1;
    bus_read(TABLE_ADDRESS, data);
    register_check($sformatf("TABLE_ADDRESS moved by 182 words exactly (0x%08h from 0x%08h)", data, start_address),
                   data == start_address + 182);
  endtask

  // A stream of reads across a reset, to take an access in the first cycles after it ends
  int stream_count;

  task automatic register_stream();
    words_t transfers;
    words_t results;
    int     status;
    int     first_done = -1;
    int     in_reset = 0;
    int     last_reset = -1;
    for (int i = 0; i < 60; i++) begin
      transfers.push_back(transfer(OP_READ, LANE_MASK));
      transfers.push_back(transfer(OP_READ, REFERENCE_ARRIVAL));
      transfers.push_back(transfer(OP_READ, ACCEPT_LATENCY));
    end
    host.request(0, transfers, results, status, 4000 * CROSSING_PS);
    stream_count++;
    for (int i = 0; 2 * i + 1 < results.size(); i++) begin
      int code = int'(results[2 * i][27:24]);
      if (code == IN_RESET) begin
        in_reset++;
        last_reset = i;
      end else if (code != DONE)
        register_check($sformatf("stream transfer %0d status %0d", i, code), 1'b0);
    end
    $display("[%0t] case: stream %0d, %0d of %0d reads found the core in reset", $time, stream_count, in_reset,
             results.size() / 2);
    register_check("the stream saw the core in reset", in_reset > 0);
    if (last_reset >= 0 && 2 * last_reset + 3 < results.size()) begin
      int          first = last_reset + 1;
      logic [31:0] value = results[2 * first + 1];
      logic [15:0] address = transfers[first][15:0];
      $display("[%0t] case: first read after the reset is 0x%04h = 0x%08h", $time, address, value);
      if (address == LANE_MASK)
        register_check($sformatf("LANE_MASK right after the reset reads 0x%08h", value), value == 32'hFFFF_FFFF);
      else if (address == REFERENCE_ARRIVAL)
        register_check($sformatf("REFERENCE_ARRIVAL survives the reset (0x%08h)", value), value[31]);
      else
        register_check($sformatf("ACCEPT_LATENCY survives the reset (0x%08h)", value), value != 0);
      for (int i = first; 2 * i + 1 < results.size(); i++)
        if (transfers[i][15:0] == REFERENCE_ARRIVAL)
          register_check("REFERENCE_ARRIVAL stays valid after the reset", results[2 * i + 1][31]);
        else if (transfers[i][15:0] == ACCEPT_LATENCY)
          register_check("ACCEPT_LATENCY keeps its value after the reset", results[2 * i + 1] != 0);
    end else
      register_check("a read completed after the reset", 1'b0);
  endtask

  // The Ethernet domain resets while readout packets and requests flow
  task automatic ethernet_reset_in_traffic();
    longint answered_ps;
    longint step_ps = $time;
    host.phy_cut_allowed = 1'b1;
    step_phy_clock(2000);
    wait_for_ethernet(answered_ps);
    $display("[%0t] case: first query answered %0.2f us after the PHY reference step", $time,
             real'(answered_ps - step_ps) / 1.0e6);
    #(5_000_000);
    host.phy_cut_allowed = 1'b0;
    expect_read("core register read after the Ethernet reset", BOARD_ID, BOARD_ID_VALUE);
  endtask

  // Ethernet registers, MDIO access, ARP and echo
  task automatic ethernet_registers();
    bytes_t data;
    bit     answered;
    logic [31:0] value;
    connect(1'b0);
    expect_read("ETHERNET_MAC_HIGH", ETHERNET_MAC_HIGH, 32'(BOARD_MAC[47:32]));
    expect_read("ETHERNET_MAC_LOW", ETHERNET_MAC_LOW, BOARD_MAC[31:0]);
    expect_read("ETHERNET_IP", ETHERNET_IP, BOARD_IP);
    for (int i = 0; i < 56; i++)
      data.push_back(8'(i * 7));
    host.ping(0, 16'h1234, 16'h0001, data, answered);
    register_check("echo request of 64 bytes answered", answered);
    data = {};
    for (int i = 0; i < 1464; i++)
      data.push_back(8'(i));
    host.ping(0, 16'h1234, 16'h0002, data, answered);
    register_check("echo request of 1,472 bytes answered", answered);
    data.push_back(8'hAA);
    host.ping(0, 16'h1234, 16'h0003, data, answered, 20_000_000);
    register_check("echo request of 1,473 bytes not answered", !answered);

    // move the board to another IP address, then back
    bus_write(ETHERNET_IP, 32'hC0A8_0A0B);
    host.board_ip = 32'hC0A8_0A0B;
    expect_read("request to the new address", ETHERNET_IP, 32'hC0A8_0A0B);
    host.resolve(0, answered);
    register_check("ARP for the new address answered", answered);
    bus_write(ETHERNET_IP, BOARD_IP);
    host.board_ip = BOARD_IP;
    expect_read("request to the configured address again", ETHERNET_IP, BOARD_IP);
  endtask

  // Frames that the board must drop and count, protocol errors that it must answer
  task automatic send_rejected(string label, bytes_t frame, int error_byte = -1);
    logic [31:0] rejected_before;
    logic [31:0] rejected_after;
    bus_read(ETHERNET_REJECTED, rejected_before);
    host.transmit(frame, label, error_byte);
    #(20_000_000);
    bus_read(ETHERNET_REJECTED, rejected_after);
    register_check($sformatf("%s: ETHERNET_REJECTED moves from %0d to %0d, expected one more", label, rejected_before[15:0],
                             rejected_after[15:0]), rejected_after[15:0] == rejected_before[15:0] + 16'd1);
  endtask

  function automatic bytes_t with_bad_fcs(bytes_t frame);
    int last = frame.size() - 1;
    frame[last] = frame[last] ^ 8'h01;
    return frame;
  endfunction

  function automatic bytes_t ip_frame(bytes_t ip_packet, logic [47:0] destination = BOARD_MAC);
    return ethernet_frame(destination, host.host_mac[0], ETHERTYPE_IP, ip_packet);
  endfunction

  task automatic ethernet_errors();
    words_t      request;
    words_t      response;
    bit          found;
    bytes_t      frame;
    bytes_t      payload;
    bytes_t      packet;
    logic [31:0] number;
    logic [15:0] tag;
    logic [31:0] rejected_before;
    logic [31:0] rejected_after;
    bit          answered;
    connect(1'b0);
    tag = host.host_tag[0];
    number = host.host_next[0];
    request = host.request_words(number, tag, {transfer(OP_WRITE, READOUT_PORT), 32'h7777});
    payload = words_to_bytes(request);

    // frames dropped and counted
    send_rejected("bad FCS", with_bad_fcs(host.udp_frame(0, payload)));
    frame = ethernet_frame(BOARD_MAC, host.host_mac[0], ETHERTYPE_IP, ipv4_packet(host.host_ip[0], BOARD_IP, 8'd17,
                           udp_datagram(host.host_port[0], BOARD_PORT, words_to_bytes(host.request_words(
                           number ^ 32'h5555_0000, tag, {transfer(OP_QUERY)})))), 1'b0);
    send_rejected($sformatf("short frame of %0d bytes", frame.size()), frame);
    packet = {};
    for (int i = 0; i < 1560; i++) packet.push_back(8'(i));
    send_rejected("oversize frame of 1,606 bytes",
                  ip_frame(ipv4_packet(host.host_ip[0], BOARD_IP, 8'd17, udp_datagram(host.host_port[0], BOARD_PORT,
                                                                                          packet))));
    send_rejected("another destination MAC", ip_frame(ipv4_packet(host.host_ip[0], BOARD_IP, 8'd17,
                  udp_datagram(host.host_port[0], BOARD_PORT, payload)), 48'h02_53_4C_00_00_02));
    send_rejected("broadcast UDP", ip_frame(ipv4_packet(host.host_ip[0], BOARD_IP, 8'd17,
                  udp_datagram(host.host_port[0], BOARD_PORT, payload)), 48'hFFFF_FFFF_FFFF));
    send_rejected("another destination IP", ip_frame(ipv4_packet(host.host_ip[0], 32'hC0A8_0A0C, 8'd17,
                  udp_datagram(host.host_port[0], BOARD_PORT, payload))));
    send_rejected("another UDP port", ip_frame(ipv4_packet(host.host_ip[0], BOARD_IP, 8'd17,
                  udp_datagram(host.host_port[0], 16'h534D, payload))));
    send_rejected("TCP to the board", ip_frame(ipv4_packet(host.host_ip[0], BOARD_IP, 8'd6,
                  udp_datagram(host.host_port[0], BOARD_PORT, payload))));
    send_rejected("fragment", ip_frame(ipv4_packet(host.host_ip[0], BOARD_IP, 8'd17,
                  udp_datagram(host.host_port[0], BOARD_PORT, payload), 16'h2000)));
    packet = ipv4_packet(host.host_ip[0], BOARD_IP, 8'd17, udp_datagram(host.host_port[0], BOARD_PORT, payload));
    packet[10] ^= 8'h01;
    send_rejected("bad IPv4 header checksum", ip_frame(packet));
    packet = ipv4_packet(host.host_ip[0], BOARD_IP, 8'd17, udp_datagram(host.host_port[0], BOARD_PORT, payload));
    begin
      bytes_t options = packet[0:19];
      logic [15:0] total = get16(packet, 2) + 16'd4;
      logic [15:0] checksum;
      options[0] = 8'h46;
      options[2] = total[15:8];
      options[3] = total[7:0];
      options[10] = 8'h00;
      options[11] = 8'h00;
      options = {options, 8'h01, 8'h01, 8'h01, 8'h00};
      checksum = ~ones_sum(options, 0, 24);
      options[10] = checksum[15:8];
      options[11] = checksum[7:0];
      for (int i = 20; i < packet.size(); i++) options.push_back(packet[i]);
      send_rejected("IPv4 options", ip_frame(options));
    end
    send_rejected("unknown EtherType", ethernet_frame(BOARD_MAC, host.host_mac[0], 16'h86DD, payload));
    send_rejected("ARP request for another address", arp_request(host.host_mac[0], host.host_ip[0], 32'hC0A8_0A0C));
    send_rejected("receive error inside a frame", host.udp_frame(0, payload), 30);
    expect_read("the write of every rejected frame was dropped", READOUT_PORT, 32'h0000);

    // protocol errors, answered as malformed
    begin
      words_t bad;
      bad = host.request_words(number, tag, {transfer(4'd6, READOUT_PORT), 32'h7777});
      host.transmit(host.udp_frame(0, words_to_bytes(bad)), "unknown opcode");
      host.wait_response(0, number, tag, 0, 20_000_000, response, found);
      expect_request("unknown opcode", found, response, MALFORMED);
      bad = host.request_words(number, tag, {transfer(OP_WRITE, READOUT_PORT), 32'h7777});
      bad[0][31:24] = 8'd2;
      host.transmit(host.udp_frame(0, words_to_bytes(bad)), "version 2");
      host.wait_response(0, number, tag, 0, 20_000_000, response, found);
      expect_request("format version 2", found, response, MALFORMED);
      bad = host.request_words(number, tag, {transfer(OP_WRITE, READOUT_PORT), 32'h7777});
      bad[0][15:0] = 16'd6;
      host.transmit(host.udp_frame(0, words_to_bytes(bad)), "length");
      host.wait_response(0, number, tag, 0, 20_000_000, response, found);
      expect_request("length that does not match the packet", found, response, MALFORMED);
      bad = host.request_words(number, tag, {transfer(OP_QUERY), transfer(OP_READ, BOARD_ID)});
      host.transmit(host.udp_frame(0, words_to_bytes(bad)), "query not alone");
      host.wait_response(0, number, tag, 0, 20_000_000, response, found);
      expect_request("query with another transfer", found, response, MALFORMED);
      bad = {};
      for (int i = 0; i < 183; i++) bad.push_back(transfer(OP_READ, BOARD_ID));
      bad = host.request_words(number, tag, bad);
      host.transmit(host.udp_frame(0, words_to_bytes(bad)), "response too long");
      host.wait_response(0, number, tag, 0, 20_000_000, response, found);
      expect_request("183 reads, whose response would exceed 368 words", found, response, MALFORMED);
      expect_read("nothing executed by a malformed request", READOUT_PORT, 32'h0000);
    end

    // stale and repeated numbers
    bus_write(READOUT_PORT, 32'h7001);
    number = host.host_next[0] - 1;
    raw_write(0, number, tag, READOUT_PORT, 32'h7002, response, found);
    expect_request("repeat of the last executed number", found, response, EXECUTED);
    raw_write(0, number - 1, tag, READOUT_PORT, 32'h7003, response, found);
    expect_request("older number", found, response, STALE);
    raw_write(0, number, tag ^ 16'h8000, READOUT_PORT, 32'h7004, response, found);
    expect_request("last executed number with another tag", found, response, STALE);
    expect_read("neither the repeat nor the stale requests ran", READOUT_PORT, 32'h7001);

    // a third request while one executes and one waits
    begin
      words_t slow;
      int     answers = 0;
      bus_read(ETHERNET_REJECTED, rejected_before);
      bus_write(TABLE_ADDRESS, {8'h02, 8'h09, 16'h0000});
      for (int i = 0; i < 182; i++) begin
        slow.push_back(transfer(OP_WRITE, TABLE_DATA));
        slow.push_back(32'h0);
      end
      number = host.host_next[0];
      host.send_request(0, number, tag, slow);
      for (int i = 1; i <= 3; i++)
        host.send_request(0, number + i, tag, {transfer(OP_WRITE, READOUT_PORT), 32'(16'h7100 + i)});
      host.wait_response(0, number, tag, 2, 60_000_000, response, found);
      expect_request("slow request", found, response, EXECUTED);
      for (int i = 1; i <= 3; i++) begin
        host.wait_response(0, number + i, tag, 2, 10_000_000, response, found);
        answers += found;
      end
      bus_read(ETHERNET_REJECTED, rejected_after);
      $display("[%0t] case: %0d of 3 requests behind an executing one answered, ETHERNET_REJECTED %0d to %0d", $time,
               answers, rejected_before[15:0], rejected_after[15:0]);
      register_check("one request waits while one executes, the next two are dropped and counted",
                     answers == 1 && rejected_after[15:0] == rejected_before[15:0] + 16'd2);
      host.host_next[0] = number + 4;
      host.drop_late_responses(0);
    end
  endtask

  // Send one read request of BOARD_ID as it is, with RX_ER on one byte of the line, and check that it is
  // answered or dropped and counted. The frame goes out once, so a dropped request is never sent again.
  task automatic preamble_error_read(string label, bytes_t frame, logic [31:0] number, int line_byte, bit answered);
    logic [31:0] count_before;
    logic [31:0] count_after;
    words_t      response;
    bit          found;
    bus_read(ETHERNET_REJECTED, count_before);
    host.transmit_line_error(frame, line_byte < 0 ? "good" : label, line_byte);
    host.wait_response(0, number, host.host_tag[0], 1, 20_000_000, response, found);
    host.drop_late_responses(0);
    bus_read(ETHERNET_REJECTED, count_after);
    if (answered) begin
      register_check($sformatf("%s: the read of BOARD_ID %s", label,
                               found ? $sformatf("reads 0x%08h", response.size() > 5 ? response[5] : 32'hX) :
                                       "got no response"),
                     found && response.size() > 5 && response[5] == BOARD_ID_VALUE);
      register_check($sformatf("%s: ETHERNET_REJECTED moves from %0d to %0d, expected no change", label,
                               count_before[15:0], count_after[15:0]), count_after[15:0] == count_before[15:0]);
    end else begin
      register_check($sformatf("%s: the read of BOARD_ID %s, expected no response", label,
                               found ? $sformatf("reads 0x%08h", response.size() > 5 ? response[5] : 32'hX) :
                                       "got no response"), !found);
      register_check($sformatf("%s: ETHERNET_REJECTED moves from %0d to %0d, expected one more", label,
                               count_before[15:0], count_after[15:0]), count_after[15:0] == count_before[15:0] + 16'd1);
    end
    $display("[%0t] case: %s, %0s, ETHERNET_REJECTED %0d to %0d", $time, label,
             found ? $sformatf("answered") : $sformatf("not answered"), count_before[15:0], count_after[15:0]);
  endtask

  // RX_ER on each preamble byte and on the start delimiter drops the frame, as on a data byte
  task automatic ethernet_preamble_errors();
    logic [31:0] number;
    logic [31:0] first;
    logic [31:0] last;
    bytes_t      frame;
    connect(1'b0);
    number = host.host_next[0];
    frame = host.request_frame(0, number, host.host_tag[0], {transfer(OP_READ, BOARD_ID)});
    bus_read(ETHERNET_REJECTED, first);
    for (int line_byte = 0; line_byte < 8; line_byte++)
      preamble_error_read(line_byte < 7 ? $sformatf("receive error on preamble byte %0d", line_byte) :
                                          "receive error on the start delimiter", frame, number, line_byte, 1'b0);
    bus_read(ETHERNET_REJECTED, last);
    register_check($sformatf("ETHERNET_REJECTED rose by %0d over the 8 frames with RX_ER before the data, exactly 8 expected",
                             last[15:0] - first[15:0]), last[15:0] - first[15:0] == 16'd8);

    // the same frame with RX_ER on data byte 13, then clean
    preamble_error_read("receive error on data byte 13", frame, number, 8 + 13, 1'b0);
    preamble_error_read("clean read of BOARD_ID", frame, number, -1, 1'b1);
  endtask

  // Transfers to the core on both sides of the switches to and from holdover
  task automatic clock_loss_registers();
    words_t transfers;
    words_t results;
    int     status;
    int     counts [4];
    for (int i = 0; i < 60; i++) begin
      transfers.push_back(transfer(OP_WRITE, ACCEPT_LATENCY));
      transfers.push_back(32'(100 + (i % 50)));
      transfers.push_back(transfer(OP_READ, ACCEPT_LATENCY));
    end
    host.request(0, transfers, results, status, 400 * CROSSING_PS);
    register_check($sformatf("request across the loss executed (status %0d)", status), status == EXECUTED);
    for (int i = 0; i < results.size(); i++)
      if (results[i][31:28] != 4'd0 && results[i][27:24] < 4)
        counts[int'(results[i][27:24])]++;
    $display("[%0t] case: %0d transfers done, %0d refused, %0d in reset, %0d busy across the loss", $time,
             counts[0], counts[1], counts[2], counts[3]);
    register_check("every transfer across the loss completes with done or in reset", counts[1] == 0 && counts[3] == 0);
  endtask

  // PHY set-up after its reset, and PHY registers through MDIO_ACCESS
  task automatic mdio_access(logic [31:0] command, output logic [31:0] value);
    bit matched;
    bus_write(MDIO_ACCESS, command);
    bus_poll(MDIO_ACCESS, 32'h8000_0000, 32'h0, 8000, value, matched);
    register_check("MDIO_ACCESS idle again", matched);
  endtask

  task automatic phy_setup();
    logic [31:0] value;
    longint      released_ps;
    connect(1'b0);
    while (phy_reset_n !== 1'b1)
      #(1_000_000);
    released_ps = $time;
    $display("[%0t] case: phy_reset_n released", $time);
    // The Ethernet unit waits 131,072 transmit cycles (1 ms) after both resets before the set-up write
    while (host.phy.setup_write_ps < 0 && $time - released_ps < 1_400_000_000)
      #(1_000_000);
    register_check($sformatf("PHY control register written with 0x%04h after the PHY reset, 0x1140 expected",
                             host.phy.setup_value),
                   host.phy.setup_write_ps >= released_ps && host.phy.setup_value == 16'h1140);
    mdio_access({1'b0, 5'd0, 5'd0, 5'd2, 16'h0000}, value);
    register_check($sformatf("PHY identifier through MDIO_ACCESS reads 0x%04h", value[15:0]), value[15:0] == 16'h0141);
    mdio_access({1'b1, 5'd0, 5'd0, 5'd4, 16'h05E1}, value);
    register_check($sformatf("PHY register 4 written through MDIO_ACCESS holds 0x%04h", host.phy.registers[4]),
                   host.phy.registers[4] == 16'h05E1);
  endtask

  // flash through the monitor bus
  task automatic flash_command(logic [23:0] address, logic [1:0] command, int want, string what);
    int statuses [$];
    int status;
    logic [31:0] value;
    host.write_transfers({transfer(OP_WRITE, FLASH_ADDRESS), 32'(address), transfer(OP_WRITE, FLASH_COMMAND),
                          32'(command)}, statuses, status);
    register_check($sformatf("%s at 0x%06h: transfer statuses %p, command expected %0d", what, address, statuses, want),
                   status == EXECUTED && statuses.size() == 2 && statuses[0] == DONE && statuses[1] == want);
    for (int i = 0; i < 20000; i++) begin
      bus_read(FLASH_STATUS, value);
      if (!value[0])
        break;
      #(2_000_000);
    end
    register_check($sformatf("%s at 0x%06h: FLASH_STATUS 0x%08h, refused bit expected %0d", what, address, value,
                             want == REFUSED), !value[0] && value[1] == (want == REFUSED));
  endtask

  task automatic flash_write_buffer(words_t page);
    int statuses [$];
    int status;
    words_t transfers;
    foreach (page[i]) begin
      transfers.push_back(transfer(OP_WRITE, FLASH_BUFFER + 16'(i)));
      transfers.push_back(page[i]);
    end
    host.write_transfers(transfers, statuses, status);
    foreach (statuses[i])
      if (statuses[i] != DONE)
        transfer_failures++;
  endtask

  task automatic flash_read_buffer(output words_t page);
    words_t addresses;
    int     statuses [$];
    for (int i = 0; i < 64; i++)
      addresses.push_back(32'(FLASH_BUFFER + 16'(i)));
    host.read_registers(addresses, page, statuses);
  endtask

  function automatic words_t image_page(int page);
    words_t words;
    for (int i = 0; i < 64; i++)
      words.push_back({8'(page), 8'(i), 8'(page * 3 + i), 8'hA5 ^ 8'(i)});
    return words;
  endfunction

  task automatic flash_program();
    int     pages;
    words_t page;
    if (!$value$plusargs("flash_pages=%d", pages))
      pages = 4;
`ifndef SL_TB_FLASH_MODEL
    register_check("a flash model is connected", 1'b0);
`endif
    connect(1'b0);
    flash_command(24'h000000, 2'd1, DONE, "erase of the first field block");
    for (int p = 0; p < pages; p++) begin
      flash_write_buffer(image_page(p));
      flash_command(24'(p * 256), 2'd2, DONE, "page program");
    end
    for (int p = 0; p < pages; p++) begin
      flash_command(24'(p * 256), 2'd3, DONE, "page read");
      flash_read_buffer(page);
      register_check($sformatf("page %0d reads back as programmed", p), page == image_page(p));
    end
    flash_command(24'h000180, 2'd3, REFUSED, "read at an address that is not page aligned");
    flash_command(24'h400000, 2'd1, REFUSED, "erase above the field slot");
    $display("[%0t] case: %0d pages programmed and read back", $time, pages);
`ifdef SL_TB_FLASH_MODEL
    for (int p = 0; p < pages; p++) begin
      words_t expected = image_page(p);
      bit     same = 1'b1;
      for (int i = 0; i < 256; i++)
        same &= flash.memory[256 * p + i] == expected[i / 4][8 * (3 - i % 4) +: 8];
      register_check($sformatf("page %0d in the flash model holds the image", p), same);
    end
    check_flash_model(pages, 1);
`endif
  endtask

`ifdef SL_TB_FLASH_MODEL
  task automatic check_flash_model(int programs, int erases);
    $display("[%0t] case: flash model saw %0d erases, %0d programs, %0d reads, %0d protocol errors, %0d protected attempts",
             $time, flash.erases, flash.programs, flash.reads, flash.protocol_errors, flash.protected_attempts);
    register_check("no protocol error at the flash", flash.protocol_errors == 0);
    register_check("no write attempt on a protected block", flash.protected_attempts == 0);
    register_check($sformatf("%0d erases and %0d programs reached the flash", erases, programs),
                   flash.erases == erases && flash.programs == programs);
  endtask
`endif

  task automatic flash_golden_refused();
    words_t page;
    connect(1'b0);
    flash_command(24'hC00000, 2'd3, REFUSED, "read of the golden image");
    flash_write_buffer(image_page(7));
    flash_command(24'hC00000, 2'd1, REFUSED, "erase of the golden image");
    flash_command(24'hC00000, 2'd2, REFUSED, "program of the golden image");
    flash_command(24'hFFFF00, 2'd2, REFUSED, "program of the jump command");
    flash_command(24'h3FFF00, 2'd3, DONE, "read of the last field page");
`ifdef SL_TB_FLASH_MODEL
    check_flash_model(0, 0);
`else
    register_check("a flash model is connected", 1'b0);
`endif
  endtask

  // one request, with the status and the value of each transfer
  task automatic transfers_with_results(words_t transfers, output int statuses[$], output words_t values,
                                        output int status);
    words_t results;
    int     i = 0;
    statuses = {};
    values = {};
    host.request(0, transfers, results, status);
    for (int t = 0; t < transfers.size(); t++) begin
      logic [3:0] opcode = transfers[t][31:28];
      if (i < results.size()) begin
        statuses.push_back(int'(results[i][27:24]));
        values.push_back(opcode == OP_READ && i + 1 < results.size() ? results[i + 1] : 32'h0);
      end else begin
        statuses.push_back(NO_ANSWER);
        values.push_back(32'hDEAD_BEEF);
      end
      i += opcode == OP_READ ? 2 : 1;
      if (opcode == OP_WRITE)
        t++;
    end
  endtask

  task automatic expect_transfer(string what, int status, int want);
    register_check($sformatf("%s: transfer status %0d, expected %0d", what, status, want), status == want);
  endtask

  // Access rules of the register map: read-only, write-only, ranges, unknown addresses and busy units
  task automatic register_access();
    logic [15:0] write_only [5] = '{CONTROL, TABLE_COMMIT, TABLE_DATA, FLASH_COMMAND, REBOOT};
    logic [15:0] read_only [18] = '{BOARD_ID, FIRMWARE, STATUS, LANE_MASK, LANE_LATE, LANE_UP, TABLE_BANK,
                                  LANE_ERRORS + 16'd3, LANE_ARRIVAL + 16'd5, COMMAND_ARRIVAL, COMMAND_ERRORS,
                                  16'h0082, ETHERNET_RECEIVE, EVENT_NUMBER, EVENTS_DROPPED, ACCEPTS_LOST,
                                  ETHERNET_REJECTED, FLASH_STATUS};
    logic [15:0] unknown [12] = '{16'h0004, 16'h0014, 16'h0016, 16'h00FF, 16'h0105, 16'h0209, 16'h02FF, 16'h0304,
                                16'h033F, 16'h0380, 16'h0400, 16'hFFFF};
    words_t      transfers;
    words_t      values;
    int          statuses [$];
    int          status;
    logic [31:0] value;
    logic [31:0] earlier;
    bit          matched;
    connect(1'b0);

    // refused reads and writes
    foreach (write_only[i])
      transfers.push_back(transfer(OP_READ, write_only[i]));
    foreach (unknown[i])
      transfers.push_back(transfer(OP_READ, unknown[i]));
    transfers_with_results(transfers, statuses, values, status);
    foreach (transfers[i])
      register_check($sformatf("read of 0x%04h, write-only or unknown: status %0d value 0x%08h, refused and 0 expected",
                               transfers[i][15:0], statuses[i], values[i]),
                     statuses[i] == REFUSED && values[i] == 32'h0);
    transfers = {};
    foreach (read_only[i]) begin
      transfers.push_back(transfer(OP_WRITE, read_only[i]));
      transfers.push_back(32'h0000_0001);
    end
    foreach (unknown[i]) begin
      transfers.push_back(transfer(OP_WRITE, unknown[i]));
      transfers.push_back(32'h0000_0001);
    end
    transfers_with_results(transfers, statuses, values, status);
    for (int i = 0; i < statuses.size(); i++)
      register_check($sformatf("write of 0x%04h, read-only or unknown: status %0d, refused expected",
                               transfers[2 * i][15:0], statuses[i]), statuses[i] == REFUSED);
    expect_read("BOARD_ID after the refused write", BOARD_ID, BOARD_ID_VALUE);
    bus_read(FIRMWARE, value);
    register_check($sformatf("FIRMWARE 0x%08h reads release 1.2 of the golden image", value), value == 32'h0102_0000);

    // readout settings and their ranges
    expect_read("ACCEPT_LATENCY at configuration", ACCEPT_LATENCY, 32'd0);
    expect_read("READOUT_CONTROL at configuration", READOUT_CONTROL, 32'd0);
    transfers = {transfer(OP_WRITE, READOUT_CONTROL), 32'h1, transfer(OP_WRITE, ACCEPT_LATENCY), 32'd23,
                 transfer(OP_WRITE, ACCEPT_LATENCY), 32'd401, transfer(OP_WRITE, ACCEPT_LATENCY), 32'h0000_0264,
                 transfer(OP_WRITE, ACCEPT_LATENCY), 32'd24, transfer(OP_READ, ACCEPT_LATENCY),
                 transfer(OP_WRITE, ACCEPT_LATENCY), 32'd400, transfer(OP_WRITE, ACCEPT_LATENCY), 32'd401,
                 transfer(OP_READ, ACCEPT_LATENCY), transfer(OP_WRITE, READOUT_CONTROL), 32'h1,
                 transfer(OP_READ, READOUT_CONTROL), transfer(OP_WRITE, READOUT_CONTROL), 32'h0,
                 transfer(OP_READ, READOUT_CONTROL)};
    transfers_with_results(transfers, statuses, values, status);
    register_check($sformatf("readout settings: statuses %p", statuses), statuses.size() == 13);
    if (statuses.size() == 13) begin
      expect_transfer("READOUT_CONTROL = 1 while ACCEPT_LATENCY is 0", statuses[0], REFUSED);
      expect_transfer("ACCEPT_LATENCY = 23", statuses[1], REFUSED);
      expect_transfer("ACCEPT_LATENCY = 401", statuses[2], REFUSED);
      expect_transfer("ACCEPT_LATENCY = 0x264, bit 9 set", statuses[3], REFUSED);
      expect_transfer("ACCEPT_LATENCY = 24", statuses[4], DONE);
      register_check($sformatf("ACCEPT_LATENCY reads %0d after 24", values[5]), values[5] == 32'd24);
      expect_transfer("ACCEPT_LATENCY = 400", statuses[6], DONE);
      expect_transfer("ACCEPT_LATENCY = 401 after 400", statuses[7], REFUSED);
      register_check($sformatf("ACCEPT_LATENCY keeps %0d", values[8]), values[8] == 32'd400);
      expect_transfer("READOUT_CONTROL = 1", statuses[9], DONE);
      register_check($sformatf("READOUT_CONTROL reads %0d", values[10]), values[10] == 32'd1);
      expect_transfer("READOUT_CONTROL = 0", statuses[11], DONE);
      register_check($sformatf("READOUT_CONTROL reads %0d after 0", values[12]), values[12] == 32'd0);
    end

    // read-write registers read back what was written
    transfers = {transfer(OP_WRITE, LANE_FORCE_MASK), 32'hA5A5_0F0F, transfer(OP_READ, LANE_FORCE_MASK),
                 transfer(OP_WRITE, LANE_FORCE_MASK), 32'h0, transfer(OP_READ, LANE_FORCE_MASK),
                 transfer(OP_WRITE, TABLE_ADDRESS), 32'h0205_0123, transfer(OP_READ, TABLE_ADDRESS),
                 transfer(OP_WRITE, REFERENCE_ARRIVAL), 32'h8000_0005, transfer(OP_READ, REFERENCE_ARRIVAL),
                 transfer(OP_WRITE, FLASH_ADDRESS), 32'hFF12_3456, transfer(OP_READ, FLASH_ADDRESS)};
    transfers_with_results(transfers, statuses, values, status);
    register_check($sformatf("read-write registers: statuses %p", statuses), statuses.size() == 10);
    if (statuses.size() == 10) begin
      register_check($sformatf("LANE_FORCE_MASK reads 0x%08h", values[1]), statuses[0] == DONE &&
                     values[1] == 32'hA5A5_0F0F);
      register_check($sformatf("LANE_FORCE_MASK reads 0x%08h after 0", values[3]), values[3] == 32'h0);
      register_check($sformatf("TABLE_ADDRESS reads 0x%08h", values[5]), values[5] == 32'h0205_0123);
      register_check($sformatf("REFERENCE_ARRIVAL reads 0x%08h", values[7]), statuses[6] == DONE &&
                     values[7] == 32'h8000_0005);
      register_check($sformatf("FLASH_ADDRESS reads 0x%08h, only [23:0] kept", values[9]), statuses[8] == DONE &&
                     values[9] == 32'h0012_3456);
    end

    // ETHERNET_RECEIVE counts every frame start, also of dropped frames
    bus_read(ETHERNET_RECEIVE, earlier);
    bus_read(ETHERNET_RECEIVE, value);
    register_check($sformatf("ETHERNET_RECEIVE moves from %0d to %0d over one request", earlier[15:0], value[15:0]),
                   value[15:0] == earlier[15:0] + 16'd1 && value[31:16] == '0);
    earlier = value;
    for (int i = 0; i < 3; i++)
      host.transmit(ip_frame(ipv4_packet(host.host_ip[0], BOARD_IP, 8'd17, udp_datagram(host.host_port[0],
                    BOARD_PORT, words_to_bytes(host.request_words(32'h0, host.host_tag[0], {transfer(OP_QUERY)})))),
                    48'h02_53_4C_00_00_02), "another destination MAC");
    #(10_000_000);
    bus_read(ETHERNET_RECEIVE, value);
    register_check($sformatf("ETHERNET_RECEIVE moves from %0d to %0d over 3 dropped frames and one request",
                             earlier[15:0], value[15:0]), value[15:0] == earlier[15:0] + 16'd4);

    // An MDIO access while one runs gets the busy status. The full-length build holds the PHY in reset
    // for 14 ms, and MDIO_ACCESS stays busy until the set-up write after it.
    transfers = {transfer(OP_WRITE, MDIO_ACCESS), 32'h0003_0000, transfer(OP_WRITE, MDIO_ACCESS), 32'h0002_0000};
`ifdef SL_TB_SHORT_MDIO
    bus_poll(MDIO_ACCESS, 32'h8000_0000, 32'h0, 8000, value, matched);
    register_check("MDIO_ACCESS idle after the set-up write", matched);
    transfers_with_results(transfers, statuses, values, status);
    register_check($sformatf("two MDIO accesses in one request: statuses %p, done and busy expected", statuses),
                   statuses.size() == 2 && statuses[0] == DONE && statuses[1] == BUSY);
    bus_poll(MDIO_ACCESS, 32'h8000_0000, 32'h0, 8000, value, matched);
    register_check($sformatf("MDIO_ACCESS reads 0x%08h, the second identifier word 0x0DD1 expected", value),
                   matched && value[15:0] == 16'h0DD1);
`else
    bus_read(MDIO_ACCESS, value);
    register_check($sformatf("MDIO_ACCESS reads 0x%08h, busy while the PHY is in reset", value), value[31]);
    transfers_with_results(transfers, statuses, values, status);
    register_check($sformatf("two MDIO accesses before the set-up write: statuses %p, busy expected", statuses),
                   statuses.size() == 2 && statuses[0] == BUSY && statuses[1] == BUSY);
`endif

    // flash accesses while a command runs get the busy status
    bus_poll(FLASH_STATUS, 32'h1, 32'h0, 8000, value, matched);
    transfers = {transfer(OP_WRITE, FLASH_ADDRESS), 32'h0, transfer(OP_WRITE, FLASH_COMMAND), 32'd3,
                 transfer(OP_WRITE, FLASH_COMMAND), 32'd3, transfer(OP_WRITE, FLASH_BUFFER), 32'h1234_5678,
                 transfer(OP_READ, FLASH_BUFFER + 16'd1), transfer(OP_WRITE, REBOOT), 32'h1234_5678,
                 transfer(OP_WRITE, FLASH_ADDRESS), 32'h0001_0000, transfer(OP_READ, FLASH_ADDRESS),
                 transfer(OP_READ, FLASH_STATUS)};
    transfers_with_results(transfers, statuses, values, status);
    register_check($sformatf("flash transfers while a read runs: statuses %p", statuses), statuses.size() == 9);
    if (statuses.size() == 9) begin
      expect_transfer("page read", statuses[1], DONE);
      expect_transfer("second command while busy", statuses[2], BUSY);
      expect_transfer("FLASH_BUFFER write while busy", statuses[3], BUSY);
      expect_transfer("FLASH_BUFFER read while busy", statuses[4], BUSY);
      expect_transfer("REBOOT while busy", statuses[5], BUSY);
      register_check($sformatf("FLASH_ADDRESS written while busy reads 0x%08h", values[7]), statuses[6] == DONE &&
                     values[7] == 32'h0001_0000);
      register_check($sformatf("FLASH_STATUS reads 0x%08h while busy", values[8]), values[8][0]);
    end
    bus_poll(FLASH_STATUS, 32'h1, 32'h0, 8000, value, matched);
    register_check($sformatf("FLASH_STATUS 0x%08h idle after the read", value), matched && !value[1]);

    // command 0 is refused and sets the refused bit until the next command is accepted
    begin
      int code;
      host.write_register(FLASH_COMMAND, 32'd0, code);
      expect_transfer("FLASH_COMMAND 0", code, REFUSED);
    end
    expect_read("FLASH_STATUS after command 0", FLASH_STATUS, 32'h2);
    flash_command(24'h010000, 2'd3, DONE, "page read after command 0");
  endtask

  // Request and echo lengths that are not whole words, short packets and empty blocks
  task automatic request_lengths();
    bytes_t      payload;
    words_t      response;
    bit          found;
    bit          answered;
    logic [31:0] number;
    logic [15:0] tag;
    logic [31:0] value;
    bytes_t      data;
    int          lengths [5] = '{53, 54, 55, 57, 1463};
    connect(1'b0);
    tag = host.host_tag[0];
    number = host.host_next[0];

    // payloads that are not a whole number of words
    for (int extra = 1; extra <= 3; extra++) begin
      payload = words_to_bytes(host.request_words(number, tag, {transfer(OP_WRITE, READOUT_PORT), 32'h6001}));
      for (int i = 0; i < extra; i++)
        payload.push_back(8'h00);
      host.transmit(host.udp_frame(0, payload), $sformatf("%0d bytes", payload.size()));
      host.wait_response(0, number, tag, 0, 20_000_000, response, found);
      expect_request($sformatf("request of %0d bytes", payload.size()), found, response, MALFORMED);
    end

    // packets too short to hold the number or the tag
    payload = words_to_bytes({header_word(0, 2), number});
    host.transmit(host.udp_frame(0, payload), "8 bytes");
    host.wait_response(0, number, 16'h0, 0, 20_000_000, response, found);
    expect_request("request of 8 bytes, word 2 missing", found, response, MALFORMED);
    payload = payload[0:3];
    payload[3] = 8'h01;
    host.transmit(host.udp_frame(0, payload), "4 bytes");
    host.wait_response(0, 32'h0, 16'h0, 0, 20_000_000, response, found);
    expect_request("request of 4 bytes, words 1 and 2 missing", found, response, MALFORMED);

    // the header alone is answered like reads, and blocks must fit their count
    value = {tag, 16'h0000};
    payload = words_to_bytes({header_word(0, 3), number, value});
    host.transmit(host.udp_frame(0, payload), "header alone");
    host.wait_response(0, number, tag, 0, 20_000_000, response, found);
    expect_request("request of the header alone", found, response, ANSWERED);
    register_check($sformatf("answer to the header alone has %0d words, 4 expected", response.size()),
                   found && response.size() == 4);
    host.send_request(0, number, tag, {transfer(OP_BLOCK, 16'h0000, 12'd0), 32'h0200_0100});
    host.wait_response(0, number, tag, 0, 20_000_000, response, found);
    expect_request("table block of count 0", found, response, MALFORMED);
    host.send_request(0, number, tag, {transfer(OP_BLOCK, 16'h0000, 12'd5), 32'h0200_0100, 32'h1, 32'h2});
    host.wait_response(0, number, tag, 0, 20_000_000, response, found);
    expect_request("table block of 5 words with 2 in the request", found, response, MALFORMED);
    expect_read("nothing executed by the malformed requests", READOUT_PORT, 32'h0000);

    // echo messages whose length is not a whole number of words
    foreach (lengths[k]) begin
      data = {};
      for (int i = 0; i < lengths[k]; i++)
        data.push_back(8'(i * 13 + k));
      host.ping(0, 16'h4321, 16'(k), data, answered);
      register_check($sformatf("echo request of %0d bytes answered with its data", lengths[k] + 8), answered);
    end
  endtask

  // A new board MAC address applies after the response that wrote it
  task automatic board_mac_change();
    logic [47:0] moved = 48'h02_53_4C_00_01_07;
    int          statuses [$];
    int          status;
    bit          answered;
    logic [31:0] value;
    connect(1'b0);
    host.write_transfers({transfer(OP_WRITE, ETHERNET_MAC_HIGH), 32'(moved[47:32]), transfer(OP_WRITE,
                          ETHERNET_MAC_LOW), moved[31:0]}, statuses, status);
    register_check($sformatf("MAC address written, statuses %p, response from the old address", statuses),
                   status == EXECUTED && statuses.size() == 2 && statuses.sum() == 0);
    host.board_mac = moved;
    expect_read("ETHERNET_MAC_HIGH from the new address", ETHERNET_MAC_HIGH, 32'(moved[47:32]));
    expect_read("ETHERNET_MAC_LOW from the new address", ETHERNET_MAC_LOW, moved[31:0]);
    host.resolve(0, answered);
    register_check("ARP reply with the new MAC address", answered);
    data_for_old_mac();
    host.write_transfers({transfer(OP_WRITE, ETHERNET_MAC_HIGH), 32'(BOARD_MAC[47:32]), transfer(OP_WRITE,
                          ETHERNET_MAC_LOW), BOARD_MAC[31:0]}, statuses, status);
    register_check($sformatf("MAC address restored, statuses %p", statuses),
                   status == EXECUTED && statuses.size() == 2 && statuses.sum() == 0);
    host.board_mac = BOARD_MAC;
    bus_read(ETHERNET_MAC_LOW, value);
    register_check($sformatf("ETHERNET_MAC_LOW reads 0x%08h from the configured address", value),
                   value == BOARD_MAC[31:0]);
  endtask

  task automatic data_for_old_mac();
    bytes_t payload = words_to_bytes(host.request_words(host.host_next[0], host.host_tag[0],
                                                        {transfer(OP_WRITE, READOUT_PORT), 32'h5151}));
    send_rejected("request to the old MAC address", ip_frame(ipv4_packet(host.host_ip[0], BOARD_IP, 8'd17,
                  udp_datagram(host.host_port[0], BOARD_PORT, payload)), BOARD_MAC));
    expect_read("the request to the old MAC address did nothing", READOUT_PORT, 32'h0000);
  endtask

  // The REBOOT key starts the reconfiguration 2^16 monitor cycles after its response
  task automatic reboot();
    int          code;
    longint      answered_ps;
    longint      low_ps = -1;
    logic [31:0] value;
    bit          matched;
    real         earliest_ps;
    real         latest_ps;
    connect(1'b0);
    bus_poll(FLASH_STATUS, 32'h1, 32'h0, 8000, value, matched);
    register_check("FLASH_STATUS idle before the key", matched);
    host.write_register(REBOOT, 32'h424F_4F55, code);
    expect_transfer("REBOOT with another value", code, REFUSED);
    bus_read(FLASH_STATUS, value);
    register_check($sformatf("FLASH_STATUS 0x%08h not busy after the refused key", value), !value[0]);

    reboot_expected = 1'b1;
    host.write_register(REBOOT, 32'h424F_4F54, code);
    answered_ps = $time;
    expect_transfer("REBOOT key", code, DONE);
    bus_read(FLASH_STATUS, value);
    register_check($sformatf("FLASH_STATUS 0x%08h busy after the key", value), value[0]);
    host.write_register(FLASH_COMMAND, 32'd3, code);
    expect_transfer("flash command after the key", code, BUSY);
    host.write_register(REBOOT, 32'h424F_4F54, code);
    expect_transfer("second REBOOT key", code, BUSY);
    register_check("reconfigure_n still released after the transfers", reconfigure_n === 1'b1);

    // Count 2^16 cycles of the OSCG clock (310 MHz / 8 within 15%) from the response. The board starts
    // counting before the response reaches the host, so the earliest time allows 20 us for the frame.
    earliest_ps = 65536.0 * 1.0e12 / (38.75e6 * 1.15);
    latest_ps = 65536.0 * 1.0e12 / (38.75e6 * 0.85);
    fork
      begin
        wait (reconfigure_n === 1'b0);
        low_ps = $time;
      end
      #(longint'(latest_ps) + 200_000_000);
    join_any
    disable fork;
    $display("[%0t] case: reconfigure_n low %0.1f us after the REBOOT response", $time,
             low_ps < 0 ? -1.0 : real'(low_ps - answered_ps) / 1.0e6);
    register_check($sformatf("reconfigure_n low between %0.0f and %0.0f us after the response", earliest_ps / 1.0e6,
                             latest_ps / 1.0e6),
                   low_ps >= 0 && real'(low_ps - answered_ps) >= earliest_ps - 20.0e6 &&
                   real'(low_ps - answered_ps) <= latest_ps);
  endtask

  // A write of REFERENCE_ARRIVAL ends a measure, and a measure after a write wins
  task automatic reference_write();
    logic [31:0] reference;
    logic [31:0] moved;
    logic [31:0] value;
    int          statuses [$];
    int          status;
    bus_read(REFERENCE_ARRIVAL, reference);
    moved = {1'b1, 23'd0, 8'((int'(reference[7:0]) + 4) % 144)};
    host.write_transfers({transfer(OP_WRITE, CONTROL), 32'h1, transfer(OP_WRITE, REFERENCE_ARRIVAL), moved},
                         statuses, status);
    register_check($sformatf("measure, then a write of 0x%08h in one request: statuses %p", moved, statuses),
                   status == EXECUTED && statuses.size() == 2 && statuses.sum() == 0);
    #(4_000_000);
    bus_read(REFERENCE_ARRIVAL, value);
    register_check($sformatf("REFERENCE_ARRIVAL 0x%08h after the measure and the write, 0x%08h expected", value, moved),
                   value == moved);
    host.write_transfers({transfer(OP_WRITE, REFERENCE_ARRIVAL), moved, transfer(OP_WRITE, CONTROL), 32'h1},
                         statuses, status);
    register_check($sformatf("write, then a measure in one request: statuses %p", statuses),
                   status == EXECUTED && statuses.size() == 2 && statuses.sum() == 0);
    #(4_000_000);
    bus_read(REFERENCE_ARRIVAL, value);
    register_check($sformatf("REFERENCE_ARRIVAL 0x%08h after the write and the measure, the measured 0x%08h expected",
                             value, reference), value == reference);
  endtask

  // REFERENCE_ARRIVAL takes 0 to 143 only
  task automatic reference_arrival_range();
    words_t transfers;
    words_t values;
    int     statuses [$];
    int     status;
    connect(1'b0);
    transfers = {transfer(OP_WRITE, REFERENCE_ARRIVAL), 32'h8000_008F, transfer(OP_READ, REFERENCE_ARRIVAL),
                 transfer(OP_WRITE, REFERENCE_ARRIVAL), 32'h8000_0090, transfer(OP_WRITE, REFERENCE_ARRIVAL),
                 32'h8000_00C8, transfer(OP_WRITE, REFERENCE_ARRIVAL), 32'h0000_00FF,
                 transfer(OP_READ, REFERENCE_ARRIVAL)};
    transfers_with_results(transfers, statuses, values, status);
    register_check($sformatf("REFERENCE_ARRIVAL writes: statuses %p", statuses), statuses.size() == 6);
    if (statuses.size() == 6) begin
      register_check($sformatf("REFERENCE_ARRIVAL = 143 reads 0x%08h", values[1]), statuses[0] == DONE &&
                     values[1] == 32'h8000_008F);
      expect_transfer("REFERENCE_ARRIVAL = 144", statuses[2], REFUSED);
      expect_transfer("REFERENCE_ARRIVAL = 200", statuses[3], REFUSED);
      expect_transfer("REFERENCE_ARRIVAL = 255 without the valid bit", statuses[4], REFUSED);
      register_check($sformatf("REFERENCE_ARRIVAL keeps 143 after the refused writes, reads 0x%08h", values[5]),
                     values[5] == 32'h8000_008F);
    end
  endtask

  // RESERVED_ACTIVITY before and after the frames with hits that +reserved_hits names
  task automatic reserved_counts();
    logic [31:0] expected;
    logic [31:0] first;
    logic [31:0] last;
    if (!$value$plusargs("reserved_hits=%h", expected))
      register_check("a +reserved_hits count is given", 1'b0);
    bus_read(16'h0082, first);
    register_check($sformatf("RESERVED_ACTIVITY reads 0x%08h before any reserved lane carried a hit", first),
                   first == 32'h0);
    #(600 * CROSSING_PS);
    bus_read(16'h0082, last);
    register_check($sformatf("RESERVED_ACTIVITY moves from 0x%08h to 0x%08h, by 0x%08h expected", first, last,
                             expected),
                   last[15:0] - first[15:0] == expected[15:0] && last[31:16] - first[31:16] == expected[31:16]);
  endtask

  // Wait until the core runs on the crossing clock, so that no switch from holdover cuts a sequence.
  // The limit covers the full-size hold time at the slow end of the oscillator (531 us, 21,300 crossings).
  task automatic wait_crossing_clock();
    logic [31:0] data;
    bit          matched;
    bus_poll(STATUS, 32'h3, 32'h1, 30000, data, matched);
    register_check($sformatf("STATUS 0x%08h shows the crossing clock locked and no holdover", data), matched);
  endtask

  // Two hosts write TABLE_ADDRESS. Host 0's request arrives while host 1's long one executes, so it
  // runs after it and decides the value, and no transfer of one comes between those of the other.
  task automatic two_hosts_one_register();
    words_t      transfers;
    words_t      response;
    words_t      other;
    bit          found;
    bit          other_found;
    logic [31:0] number;
    logic [31:0] data;
    logic [31:0] own = {6'd0, 2'd2, 2'd0, 6'd63, 5'd0, 11'h7FF};
    int          wrong = 0;
    connect(1'b0);
    wait_crossing_clock();
    host.start(1, 16'hC002);

    // host 1 writes 90 addresses, each read back in the same request
    for (int i = 0; i < 90; i++) begin
      transfers.push_back(transfer(OP_WRITE, TABLE_ADDRESS));
      transfers.push_back({6'd0, 2'd1, 2'd0, 6'(i), 5'd0, 11'(3 * i)});
      transfers.push_back(transfer(OP_READ, TABLE_ADDRESS));
    end
    number = host.host_next[0];
    host.send_request(1, number, 16'hC002, transfers);
    #(2_000_000);
    host.send_request(0, number + 1, host.host_tag[0],
                      {transfer(OP_WRITE, TABLE_ADDRESS), own, transfer(OP_READ, TABLE_ADDRESS)});
    host.wait_response(1, number, 16'hC002, 2, 60_000_000, other, other_found);
    host.wait_response(0, number + 1, host.host_tag[0], 2, 60_000_000, response, found);
    expect_request("host 1 request of 90 writes and reads", other_found, other, EXECUTED);
    expect_request("host 0 write that arrives during it", found, response, EXECUTED);
    host.host_next[0] = number + 2;
    host.host_next[1] = number + 2;

    // every read of host 1 returns its own write
    if (other_found && other.size() == 4 + 270) begin
      for (int i = 0; i < 90; i++)
        if (other[4 + 3 * i][27:24] != DONE || other[5 + 3 * i][27:24] != DONE ||
            other[6 + 3 * i] != {6'd0, 2'd1, 2'd0, 6'(i), 5'd0, 11'(3 * i)})
          wrong++;
      register_check($sformatf("%0d of host 1's 90 reads differ from its own write before them", wrong), wrong == 0);
    end else
      register_check($sformatf("host 1 response has 274 words, not %0d", other.size()), 1'b0);
    if (found && response.size() == 7)
      register_check($sformatf("host 0 reads back 0x%08h in its own request", response[6]),
                     response[4][27:24] == DONE && response[6] == own);
    else
      register_check($sformatf("host 0 response has 7 words, not %0d", response.size()), 1'b0);

    // the request executed last decides
    bus_read(TABLE_ADDRESS, data);
    register_check($sformatf("TABLE_ADDRESS 0x%08h after both, host 0's 0x%08h expected", data, own), data == own);
  endtask

  // A second commit during the lock of the first takes effect at once and locks the new shadow bank again,
  // and a commit of the active bank during the lock does nothing
  task automatic commit_during_lock();
    words_t      results;
    int          status;
    logic [31:0] data;
    longint      begin_ps;
    longint      pair_ps;
    longint      single_ps;
    connect(1'b0);
    wait_crossing_clock();
    bus_read(TABLE_BANK, data);
    register_check($sformatf("TABLE_BANK 0x%08h at the start", data), data == 32'h0);

    host.request(0, {transfer(OP_COMMIT, 16'h1), transfer(OP_COMMIT, 16'h1), transfer(OP_COMMIT, 16'h0),
                     transfer(OP_READ, TABLE_BANK), transfer(OP_WRITE, TABLE_ADDRESS), 32'h0000_0000,
                     transfer(OP_WRITE, TABLE_DATA), 32'h0, transfer(OP_READ, TABLE_BANK)},
                 results, status, 200 * CROSSING_PS);
    register_check($sformatf("three commits, a table write and two reads: status %0d, results %p", status, results),
                   status == EXECUTED && results.size() == 12);
    if (results.size() == 12) begin
      register_check($sformatf("commit of bank 1: status %0d, TABLE_BANK 0x%08h", results[0][27:24], results[1]),
                     results[0][27:24] == DONE && results[1] == 32'h3);
      register_check($sformatf("commit of the active bank 1 in the lock: status %0d, TABLE_BANK 0x%08h",
                               results[2][27:24], results[3]), results[2][27:24] == DONE && results[3] == 32'h3);
      register_check($sformatf("commit of bank 0 in the lock: status %0d, TABLE_BANK 0x%08h", results[4][27:24],
                               results[5]), results[4][27:24] == DONE && results[5] == 32'h2);
      register_check($sformatf("TABLE_BANK 0x%08h right after, bank 0 active and locked", results[7]),
                     results[6][27:24] == DONE && results[7] == 32'h2);
      register_check($sformatf("table write after the commits: statuses %0d and %0d", results[8][27:24],
                               results[9][27:24]), results[8][27:24] == DONE && results[9][27:24] == DONE);
      register_check($sformatf("TABLE_BANK 0x%08h after the table write waited out the lock", results[11]),
                     results[10][27:24] == DONE && results[11] == 32'h0);
    end

    // Time two requests of four bus transfers: two commits, and one commit with two reads. A second
    // commit that waited out the lock would add what is left of its 24 crossings, about 12.
    begin_ps = $time;
    host.request(0, {transfer(OP_COMMIT, 16'h1), transfer(OP_COMMIT, 16'h0)}, results, status, 200 * CROSSING_PS);
    pair_ps = $time - begin_ps;
    register_check($sformatf("commits of bank 1 and bank 0: status %0d, results %p", status, results),
                   status == EXECUTED && results.size() == 4 && results[1] == 32'h3 && results[3] == 32'h2);
    begin_ps = $time;
    host.request(0, {transfer(OP_COMMIT, 16'h1), transfer(OP_READ, TABLE_BANK), transfer(OP_READ, TABLE_BANK)},
                 results, status, 200 * CROSSING_PS);
    single_ps = $time - begin_ps;
    register_check($sformatf("commit of bank 1 and two reads: status %0d, results %p", status, results),
                   status == EXECUTED && results.size() == 6 && results[1] == 32'h3);
    $display("[%0t] case: two commits answered in %0d ns, one commit and two reads in %0d ns", $time,
             pair_ps / 1000, single_ps / 1000);
    register_check("the second commit did not wait for the lock", pair_ps < single_ps + 2 * CROSSING_PS);
  endtask

  // A key during an erase gets the busy status and does nothing. After a key that is taken, the buffer,
  // commands and a second key are busy, while FLASH_ADDRESS and FLASH_STATUS are still served. The case
  // ends before the reconfiguration.
  task automatic reboot_flash_transfers();
    words_t      values;
    int          statuses [$];
    int          status;
    int          code;
    logic [31:0] value;
    bit          matched;
    connect(1'b0);
    bus_poll(FLASH_STATUS, 32'h1, 32'h0, 8000, value, matched);
    register_check("FLASH_STATUS idle before the erase", matched);

    // erase the first field block, and send the key while it runs
    transfers_with_results({transfer(OP_WRITE, FLASH_ADDRESS), 32'h0, transfer(OP_WRITE, FLASH_COMMAND), 32'd1,
                            transfer(OP_WRITE, REBOOT), 32'h424F_4F54}, statuses, values, status);
    register_check($sformatf("erase and a key in one request: statuses %p", statuses),
                   status == EXECUTED && statuses.size() == 3);
    if (statuses.size() == 3) begin
      expect_transfer("erase of the first field block", statuses[1], DONE);
      expect_transfer("REBOOT key during the erase", statuses[2], BUSY);
    end
    bus_poll(FLASH_STATUS, 32'h1, 32'h0, 8000, value, matched);
    register_check($sformatf("FLASH_STATUS 0x%08h idle after the erase, so the busy key left nothing pending", value),
                   matched);

    // the key, then every kind of flash transfer
    reboot_expected = 1'b1;
    host.write_register(REBOOT, 32'h424F_4F54, code);
    expect_transfer("REBOOT key", code, DONE);
    transfers_with_results({transfer(OP_READ, FLASH_BUFFER), transfer(OP_WRITE, FLASH_BUFFER + 16'd1), 32'h1234_5678,
                            transfer(OP_WRITE, FLASH_ADDRESS), 32'h0000_1000, transfer(OP_READ, FLASH_ADDRESS),
                            transfer(OP_READ, FLASH_STATUS), transfer(OP_WRITE, FLASH_COMMAND), 32'd3,
                            transfer(OP_WRITE, REBOOT), 32'h424F_4F54}, statuses, values, status);
    register_check($sformatf("flash transfers after the key: statuses %p", statuses),
                   status == EXECUTED && statuses.size() == 7);
    if (statuses.size() == 7) begin
      expect_transfer("FLASH_BUFFER read after the key", statuses[0], BUSY);
      expect_transfer("FLASH_BUFFER write after the key", statuses[1], BUSY);
      expect_transfer("FLASH_ADDRESS write after the key", statuses[2], DONE);
      register_check($sformatf("FLASH_ADDRESS reads 0x%08h after the key", values[3]),
                     statuses[3] == DONE && values[3] == 32'h0000_1000);
      register_check($sformatf("FLASH_STATUS reads 0x%08h after the key, busy expected", values[4]),
                     statuses[4] == DONE && values[4][0]);
      expect_transfer("FLASH_COMMAND after the key", statuses[5], BUSY);
      expect_transfer("second key", statuses[6], BUSY);
    end
    register_check("reconfigure_n still released at the end of the case", reconfigure_n === 1'b1);
  endtask

  // A reset of the Ethernet domain in the middle of a request with a 10-word response, then a read of
  // another register as the first request after the reset. Even rounds write and read TABLE_ADDRESS,
  // whose response is cached, odd rounds read three registers. The reset moves from the arrival of the
  // request to beyond its response in equal steps, 12 unless +first_read_rounds says otherwise.
  task automatic ethernet_reset_first_read();
    int          rounds;
    words_t      calibration;
    words_t      response;
    bit          found;
    longint      sent_ps;
    longint      execution_ps;
    longint      step_ps;
    int          cut = 0;
    int          completed = 0;
    logic [31:0] base;
    if (!$value$plusargs("first_read_rounds=%d", rounds))
      rounds = 12;
    connect(1'b0);

    // time one request of each kind without a reset
    calibration = {transfer(OP_READ, BOARD_ID), transfer(OP_READ, TABLE_ADDRESS), transfer(OP_READ, ACCEPT_LATENCY)};
    host.send_request(0, host.host_next[0], host.host_tag[0], calibration);
    wait (host.phy.outgoing.size() == 0);
    sent_ps = $time;
    host.wait_response(0, host.host_next[0], host.host_tag[0], 1, 60_000_000, response, found);
    execution_ps = $time - sent_ps;
    register_check($sformatf("three reads answered with 10 words (%0d) in %0.2f us", response.size(),
                             real'(execution_ps) / 1.0e6), found && response.size() == 10);

    for (int round = 0; round < rounds; round++) begin
      words_t      transfers;
      words_t      read_response;
      logic [31:0] number = host.host_next[0];
      logic [31:0] port_value = 32'(16'h5A00 + 16'(round));
      logic [31:0] read_number = 32'hA000_0000 + 32'(round);
      bit          writes = round % 2 == 0;
      bit          completed_now;
      int          extra;
      base = 32'h0005_0000 + 32'(round << 8);

      // the other register, and the request that the reset meets
      bus_write(READOUT_PORT, port_value);
      number = host.host_next[0];
      if (writes) begin
        for (int i = 0; i < 4; i++)
          transfers = {transfers, transfer(OP_WRITE, TABLE_ADDRESS), base + 32'(i)};
        transfers = {transfers, transfer(OP_READ, TABLE_ADDRESS)};
      end else
        transfers = {transfer(OP_READ, BOARD_ID), transfer(OP_READ, TABLE_ADDRESS), transfer(OP_READ, ACCEPT_LATENCY)};
      host.drop_late_responses(0);
      host.phy_cut_allowed = 1'b1;
      host.phy.preamble_cut_allowed = 1'b1;
      host.send_request(0, number, host.host_tag[0], transfers);
      wait (host.phy.outgoing.size() == 0);
      step_ps = execution_ps * longint'(round) * 5 / longint'(4 * rounds);
      #(step_ps);
      $display("[%0t] case: round %0d, %s, PHY reference step %0.3f us after the request left the host", $time,
               round, writes ? "four writes and a read" : "three reads", real'(step_ps) / 1.0e6);
      step_phy_clock(2000);
      if (writes)
        host.host_next[0] = number + 1;

      // Send the read back to back until it is answered, so the first frame that the board takes after
      // the reset is this read. Frames that arrive during the reset are lost. A request of reads only
      // is not compared with the last executed number, so the read takes a number of its own and no
      // response can be taken for it by its number alone.
      found = 1'b0;
      for (int attempt = 0; attempt < 40 && !found; attempt++) begin
        host.send_request(0, read_number, host.host_tag[0], {transfer(OP_READ, READOUT_PORT)});
        wait (host.phy.outgoing.size() == 0);
        host.wait_response(0, read_number, host.host_tag[0], 0, 100_000, read_response, found);
      end
      if (!found)
        host.wait_response(0, read_number, host.host_tag[0], 0, 4_000_000, read_response, found);
      host.phy_cut_allowed = 1'b0;
      host.phy.preamble_cut_allowed = 1'b0;

      // the request that the reset met is answered before the reset or not at all
      host.wait_response(0, number, host.host_tag[0], 0, 0, response, completed_now);
      if (completed_now) begin
        completed++;
        register_check($sformatf("round %0d: the response before the reset has 10 words (%0d)", round,
                                 response.size()), response.size() == 10);
      end else
        cut++;
      register_check($sformatf("round %0d: the first read after the reset is answered", round), found);
      if (found) begin
        register_check($sformatf("round %0d: the first read after the reset has status %0d and %0d words, answered with 6 expected",
                                 round, read_response[0][23:16], read_response.size()),
                       read_response[0][23:16] == 8'(ANSWERED) && read_response.size() == 6);
        if (read_response.size() == 6)
          register_check($sformatf("round %0d: READOUT_PORT reads 0x%08h with transfer status %0d, 0x%08h expected",
                                   round, read_response[5], read_response[4][27:24], port_value),
                         read_response[4][27:24] == 4'(DONE) && read_response[5] == port_value);
      end

      // Later copies of the read get the same answer, and no other response may follow, in particular
      // not the 10 words of the request that the reset met
      #(3_000_000);
      extra = 0;
      for (int i = 0; i < host.response_words.size(); i++)
        if (host.response_host[i] == 0 && !(host.response_words[i][1] == read_number &&
                                            host.response_words[i].size() == 6 &&
                                            host.response_words[i][5] == port_value)) begin
          extra++;
          $display("[%0t] case: round %0d: response of %0d words to number %08h after the first read", $time, round,
                   host.response_words[i].size(), host.response_words[i][1]);
        end
      register_check($sformatf("round %0d: %0d other responses after the first read", round, extra), extra == 0);
      host.drop_late_responses(0);
    end
    $display("[%0t] case: %0d resets met the request before its response, %0d after it", $time, cut, completed);
    register_check("at least one reset fell inside the execution of the request", cut > 0);

    // the writes of the rounds that ran
    expect_read("READOUT_PORT after the last round", READOUT_PORT, 32'(16'h5A00 + 16'(rounds - 1)));
  endtask

  // Count the crossings without the command lane from 20 crossings before its first error. It must be up
  // again 1,000 crossings after that error, and stay up.
  task automatic command_lane_recovery();
    int          errors_at = crossing_now(latest_offset) + 20;
    logic [31:0] first_count;
    logic [31:0] limit_count;
    logic [31:0] later_count;
    bus_read(ACCEPTS_LOST, first_count);
    wait_crossing(errors_at + 1000, latest_offset);
    bus_read(ACCEPTS_LOST, limit_count);
    $display("[%0t] case: ACCEPTS_LOST moved by %0d from crossing %0d to %0d", $time, limit_count - first_count,
             errors_at - 20, crossing_now(latest_offset));
    wait_crossing(errors_at + 1200, latest_offset);
    bus_read(ACCEPTS_LOST, later_count);
    register_check($sformatf("the command lane was down for %0d crossings from its error at %0d, at most 1,000 allowed",
                             limit_count - first_count, errors_at),
                   limit_count - first_count <= 1000 && limit_count != first_count);
    register_check($sformatf("ACCEPTS_LOST stays at %0d after the command lane is up (%0d)", limit_count, later_count),
                   later_count == limit_count);
  endtask

`ifdef SL_TB_DESKEW_COUNTS
  // Planted copy of an old fault: each side takes its read strobe in reset from the count instead of
  // loading it, so it misses the read of the first cycle after the reset and keeps the hits read before
  // it. The strobe is forced to what that flip-flop would hold, and released in the first cycle after
  // the reset, when the flip-flop takes its next value from the count again.
  bit planted_stale_hits;

  initial
    planted_stale_hits = $test$plusargs("planted_stale_hits");

  for (genvar s = 0; s < 2; s++) begin : stale_hits
    logic stale_strobe = 1'b0;
    bit   forced;

    always @(posedge dut.lanes.side[s].lanes.core_clock)
      if (planted_stale_hits && dut.lanes.side[s].lanes.reset) begin
        stale_strobe <= dut.lanes.side[s].lanes.read_next;
        if (!forced) begin
          force dut.lanes.side[s].lanes.read_strobe = stale_strobe;
          forced = 1'b1;
          $display("[%0t] planted: side %0d takes its read strobe from the count in reset", $time, s);
        end
      end

    always @(negedge dut.lanes.side[s].lanes.core_clock)
      if (forced && !dut.lanes.side[s].lanes.reset) begin
        release dut.lanes.side[s].lanes.read_strobe;
        forced = 1'b0;
      end
  end

  // Planted bad input of the first-marker rule: the first frame after the reset keeps its marker, and the
  // 13 frames after it leave without one, so the restarted count shows no marker within 12 crossings
  bit planted_late_marker;
  bit marker_reset_seen;
  bit marker_held;
  int marker_frames;

  initial
    planted_late_marker = $test$plusargs("planted_late_marker");

  // Arm on the first core reset after 1,000 frames, which is the soft reset of the case, not the start
  int marker_running;

  always @(posedge dut.output_frame.clk)
    if (planted_late_marker && dut.output_frame.rst) begin
      marker_reset_seen <= marker_reset_seen || marker_running >= 1000;
      marker_running <= 0;
    end else if (planted_late_marker && dut.output_frame.in_strobe) begin
      marker_running <= marker_running + 1;
      if (marker_reset_seen)
        marker_frames <= marker_frames + 1;
    end

  always @(negedge dut.output_frame.clk)
    if (planted_late_marker && marker_frames == 1 && !marker_held) begin
      force dut.output_frame.in_index = 4'd1;
      marker_held = 1'b1;
      $display("[%0t] planted: the 13 frames after the first one after the core reset leave without a marker", $time);
    end else if (marker_held && marker_frames == 14) begin
      release dut.output_frame.in_index;
      marker_held = 1'b0;
      planted_late_marker = 1'b0;
    end

`else
  initial
    if ($test$plusargs("planted_stale_hits") || $test$plusargs("planted_late_marker"))
      $fatal(1, "planted_stale_hits and planted_late_marker need the RTL, which this build does not have");
`endif

`ifdef SL_TB_DESKEW_COUNTS
  // Receive latency at the budget. The receiver writes a word into its deskew buffer a few bit periods
  // before the 30 that the read point allows, and a latency added in the I/O models would move the
  // measured arrival with it. The chosen lanes therefore write each word receive_latency_cycles core
  // cycles after their receiver delivers it, while their arrivals are measured as before.
  int          receive_latency_cycles;
  logic [31:0] receive_latency_lanes;

  initial begin
    if (!$value$plusargs("receive_latency_cycles=%d", receive_latency_cycles))
      receive_latency_cycles = 0;
    if (!$value$plusargs("receive_latency_lanes=%h", receive_latency_lanes))
      receive_latency_lanes = '1;
    if (receive_latency_cycles > 0)
      $display("[%0t] lanes: lanes 0x%08h write their deskew buffers %0d core cycles late", $time,
               receive_latency_lanes, receive_latency_cycles);
  end

  for (genvar k = 0; k < HIT_LANES; k++) begin : late_write
    localparam int SIDE = k / 16;
    localparam int LANE = k % 16;
    localparam int DEPTH = 4;
    logic        delivered [DEPTH];
    logic [3:0]  index [DEPTH];
    logic [11:0] word [DEPTH];
    logic        valid_copy;

    initial
      if (receive_latency_cycles > 0 && receive_latency_lanes[k]) begin
        if (receive_latency_cycles > DEPTH)
          $fatal(1, "receive_latency_cycles above %0d", DEPTH);
        force dut.lanes.side[SIDE].lanes.lane[LANE].hit.buffer.write_enable = 1'b0;
      end

    // Copy the delivery from the receiver, which registers its word_valid from evaluate
    always @(posedge dut.lanes.side[SIDE].lanes.core_clock)
      if (receive_latency_cycles > 0 && receive_latency_lanes[k]) begin
        automatic int last = receive_latency_cycles - 1;
        if (delivered[last] && index[last] < 4'd12) begin
          dut.lanes.side[SIDE].lanes.lane[LANE].hit.buffer.entries[index[last]] <= word[last];
          dut.lanes.side[SIDE].lanes.lane[LANE].hit.buffer.written_at[index[last]] = $time;
        end
        for (int i = DEPTH - 1; i > 0; i--) begin
          delivered[i] <= delivered[i - 1];
          index[i] <= index[i - 1];
          word[i] <= word[i - 1];
        end
        delivered[0] <= valid_copy;
        index[0] <= dut.lanes.side[SIDE].lanes.lane[LANE].word_index;
        word[0] <= {dut.lanes.side[SIDE].lanes.lane[LANE].word_up, dut.lanes.side[SIDE].lanes.lane[LANE].word_error,
                    dut.lanes.side[SIDE].lanes.lane[LANE].word_hits};
        valid_copy <= !dut.lanes.side[SIDE].lanes.lane[LANE].receiver.reset &&
                      dut.lanes.side[SIDE].lanes.lane[LANE].receiver.evaluate;
      end
  end
`else
  initial
    if ($test$plusargs("receive_latency_cycles="))
      $fatal(1, "receive_latency_cycles needs the RTL of sl_lanes, which this build does not have");
`endif

  // Meetings with a core reset

  // Probe the reset of the control unit and both register bus bridges. The cycles are counted on
  // falling edges, so each sample holds the values that the next rising edge takes.
`ifdef SL_TB_RESET_PROBES
  typedef struct {
    longint      cycle;
    longint      time_ps;
    bit          in_reset;
    bit          monitor;
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
  } bus_event_t;

  bit         probe_on;
  longint     control_cycle;
  longint     master_cycle;
  bit         control_reset_last;
  bit         master_up_last = 1'b1;
  longint     reset_rise_cycle = -1;
  longint     reset_fall_cycle = -1;
  longint     reset_rise_ps = -1;
  longint     reset_fall_ps = -1;
  longint     up_fall_cycle = -1;
  longint     up_rise_cycle = -1;
  longint     up_fall_ps = -1;
  longint     up_rise_ps = -1;
  int         table_writes;
  bus_event_t control_takes [$];
  bus_event_t master_acts [$];
  longint     strobe_ps [$];

  always @(negedge dut.control.clk) begin
    control_cycle++;
    if (dut.control.rst && !control_reset_last) begin
      reset_rise_cycle = control_cycle;
      reset_rise_ps = $time;
    end
    if (!dut.control.rst && control_reset_last) begin
      reset_fall_cycle = control_cycle;
      reset_fall_ps = $time;
    end
    control_reset_last = dut.control.rst;
    if (probe_on) begin
      if (dut.control.take)
        control_takes.push_back('{control_cycle, $time, dut.control.rst, 1'b0, dut.control.write, dut.control.address,
                                  dut.control.write_data});
      if (dut.core_strobe)
        strobe_ps.push_back($time);
      if (dut.control.table_write.valid)
        table_writes++;
    end
  end

  // A bridge acts on a transfer when it answers it at once or offers it to its domain
  always @(negedge dut.ethernet.core_bridge.clk) begin
    master_cycle++;
    if (dut.ethernet.core_bridge.up_seen && !master_up_last) begin
      up_rise_cycle = master_cycle;
      up_rise_ps = $time;
    end
    if (!dut.ethernet.core_bridge.up_seen && master_up_last) begin
      up_fall_cycle = master_cycle;
      up_fall_ps = $time;
    end
    master_up_last = dut.ethernet.core_bridge.up_seen;
    if (probe_on) begin
      if (dut.ethernet.core_bridge.request && !dut.ethernet.core_bridge.done && !dut.ethernet.core_bridge.waiting
          && (!dut.ethernet.core_bridge.up_seen || !dut.ethernet.core_bridge.outstanding))
        master_acts.push_back('{master_cycle, $time, !dut.ethernet.core_bridge.up_seen, 1'b0,
                                dut.ethernet.core_bridge.write, dut.ethernet.core_bridge.address,
                                dut.ethernet.core_bridge.write_data});
      if (dut.ethernet.monitor_bridge.request && !dut.ethernet.monitor_bridge.done
          && !dut.ethernet.monitor_bridge.waiting
          && (!dut.ethernet.monitor_bridge.up_seen || !dut.ethernet.monitor_bridge.outstanding))
        master_acts.push_back('{master_cycle, $time, !dut.ethernet.core_bridge.up_seen, 1'b1,
                                dut.ethernet.monitor_bridge.write, dut.ethernet.monitor_bridge.address,
                                dut.ethernet.monitor_bridge.write_data});
    end
  end

  task automatic probe_start();
    control_takes = {};
    master_acts = {};
    strobe_ps = {};
    table_writes = 0;
    reset_rise_cycle = -1;
    reset_fall_cycle = -1;
    reset_rise_ps = -1;
    reset_fall_ps = -1;
    up_fall_cycle = -1;
    up_rise_cycle = -1;
    up_fall_ps = -1;
    up_rise_ps = -1;
    probe_on = 1'b1;
  endtask

  // first crossing boundary after a time, and the boundary a number of crossings later
  function automatic longint boundary_after(longint time_ps, int later = 0);
    foreach (strobe_ps[i])
      if (strobe_ps[i] > time_ps)
        return i + later < strobe_ps.size() ? strobe_ps[i + later] : -1;
    return -1;
  endfunction
`endif

  // One write of ACCEPT_LATENCY behind a soft reset and spacer transfers of an Ethernet register, then
  // reads of it and a write and reads of FLASH_ADDRESS. The probes give the cycle of the write against
  // the reset window: at the core bridge, which answers with the in-reset status while it sees the core
  // down, and at the control unit. A write answered with the in-reset status must change nothing.
  localparam int RESET_FAR = 1000;

  logic [31:0] reset_kept = 32'd100;
  logic [31:0] reset_flash_kept = 32'h0012_3456;
  int          reset_attempts;
  int          reset_wrong;
  int          reset_flash_wrong;
  int          reset_flash_inside;
  int          reset_in_window;
  int          reset_after_window;

  task automatic reset_attempt(int reads, int writes, output int from_start, output int from_end);
`ifdef SL_TB_RESET_PROBES
    words_t      transfers;
    words_t      values;
    int          statuses [$];
    int          status;
    int          first = 1 + reads + writes;
    logic [31:0] value = 32'(24 + reset_attempts % 376);
    logic [31:0] flash_value = {8'h0, 16'(reset_attempts)};
    string       where = "";
    from_start = RESET_FAR;
    from_end = RESET_FAR;

    // soft reset, spacers, the write, then reads of both registers
    transfers = {transfer(OP_WRITE, CONTROL), 32'h2};
    repeat (reads) transfers.push_back(transfer(OP_READ, READOUT_PORT));
    repeat (writes) transfers = {transfers, transfer(OP_WRITE, READOUT_PORT), 32'h0};
    transfers = {transfers, transfer(OP_WRITE, ACCEPT_LATENCY), value, transfer(OP_READ, ACCEPT_LATENCY),
                 transfer(OP_WRITE, FLASH_ADDRESS), flash_value, transfer(OP_READ, FLASH_ADDRESS)};
    repeat (6) transfers = {transfers, transfer(OP_READ, ACCEPT_LATENCY), transfer(OP_READ, FLASH_ADDRESS)};

    // vary the phase of the request against the monitor clock
    #((longint'(reset_attempts) * 7919) % 26_000);
    probe_start();
    transfers_with_results(transfers, statuses, values, status);
    if (!dut.ethernet.core_bridge.up_seen)
      wait (dut.ethernet.core_bridge.up_seen);
    probe_on = 1'b0;
    reset_attempts++;
    if (status != EXECUTED || statuses.size() != first + 16 || reset_rise_cycle < 0 || up_rise_cycle < 0) begin
      register_check($sformatf("attempt %0d: request status %0d, %0d statuses, reset seen %0d", reset_attempts, status,
                               statuses.size(), reset_rise_cycle >= 0), 1'b0);
      return;
    end
    expect_transfer("CONTROL soft reset", statuses[0], DONE);

    // every done read returns the last done write, and the flash registers are served throughout
    if (statuses[first] == DONE)
      reset_kept = value;
    else if (statuses[first] != IN_RESET)
      reset_wrong++;
    if (statuses[first + 2] == DONE)
      reset_flash_kept = flash_value;
    else
      reset_flash_wrong++;
    for (int q = first + 1; q < statuses.size(); q++)
      if (q == first + 1 || q >= first + 4 && (q - first) % 2 == 0) begin
        if (statuses[q] == DONE ? values[q] != reset_kept : statuses[q] != IN_RESET || values[q] != 0)
          reset_wrong++;
      end else if (q != first + 2 && (statuses[q] != DONE || values[q] != reset_flash_kept))
        reset_flash_wrong++;

    // where the write landed
    foreach (master_acts[i])
      if (!master_acts[i].monitor && master_acts[i].write && master_acts[i].address == ACCEPT_LATENCY) begin
        from_start = int'(master_acts[i].cycle - up_fall_cycle);
        from_end = int'(master_acts[i].cycle - up_rise_cycle);
      end else if (master_acts[i].monitor && master_acts[i].time_ps > reset_rise_ps && reset_fall_ps > reset_rise_ps
                   && master_acts[i].time_ps < reset_fall_ps)
        reset_flash_inside++;
    foreach (control_takes[i])
      if (control_takes[i].write && control_takes[i].address == ACCEPT_LATENCY)
        where = $sformatf(", taken by the control unit %0d cycles after its reset", control_takes[i].cycle - reset_fall_cycle);
    $display("[%0t] case: attempt %0d, %0d and %0d spacers, write %0d with status %0d at the bridge %0d cycles into the window and %0d from its end%s",
             $time, reset_attempts, reads, writes, value, statuses[first], from_start, from_end, where);

    // the outcome in the window and in its first cycle after
    if (from_end < 0) begin
      reset_in_window++;
      register_check("a write while the bridge sees the core down gets the in-reset status and changes nothing",
                     statuses[first] == IN_RESET && reset_kept != value);
    end
    if (from_end == 0) begin
      reset_after_window++;
      register_check("the write in the first cycle after the window is done and read back",
                     statuses[first] == DONE && statuses[first + 1] == DONE && values[first + 1] == value);
    end
`endif
  endtask

  // The write that follows the soft reset lands a few cycles into the window, and each spacer read or
  // write moves it later by about 8 or 11 cycles. The search starts behind six reads and moves by one
  // read, or by trading a read for a write (about 3 cycles), towards the first cycle after the window,
  // until the write lands exactly there. The phase of each request moves against the monitor clock.
  task automatic writes_across_core_reset();
`ifdef SL_TB_RESET_PROBES
    int          reads = 6;
    int          writes = 0;
    int          from_start;
    int          from_end;
    logic [31:0] data;
    connect(1'b0);
    wait_crossing_clock();
    bus_write(ACCEPT_LATENCY, reset_kept);
    bus_write(FLASH_ADDRESS, reset_flash_kept);

    reset_attempt(0, 0, from_start, from_end);
    for (int tries = 0; tries < 40 && reset_after_window == 0; tries++) begin
      reset_attempt(reads, writes, from_start, from_end);
      if (from_end > 0) begin
        if (writes > 0 && from_end <= 4) begin
          writes--;
          reads++;
        end else if (reads > 0)
          reads--;
      end else if (from_end < 0) begin
        if (from_end >= -4 && reads > 0) begin
          writes++;
          reads--;
        end else
          reads++;
      end
    end
    $display("[%0t] case: %0d attempts, %0d writes in the window, %0d in its first cycle after, %0d flash transfers while the control unit was in reset",
             $time, reset_attempts, reset_in_window, reset_after_window, reset_flash_inside);
    register_check("a write in the window", reset_in_window > 0);
    register_check("a write in the first cycle after the window", reset_after_window > 0);
    register_check("flash transfers while the core is in reset", reset_flash_inside > 0);
    register_check($sformatf("%0d core transfers with a wrong status or read value", reset_wrong), reset_wrong == 0);
    register_check($sformatf("%0d flash transfers not done or wrong", reset_flash_wrong), reset_flash_wrong == 0);
    bus_read(ACCEPT_LATENCY, data);
    register_check($sformatf("ACCEPT_LATENCY %0d at the end, the last write that was done %0d", data, reset_kept),
                   data == reset_kept);
    bus_read(FLASH_ADDRESS, data);
    register_check($sformatf("FLASH_ADDRESS 0x%08h at the end, 0x%08h written last", data, reset_flash_kept),
                   data == reset_flash_kept);
`else
    register_check("the reset probes exist in this build", 1'b0);
`endif
  endtask

  bit core_answers;

  // Time from a request of reads of TABLE_BANK to the take of its first transfer by the control unit. A
  // request is executed only once its whole frame has arrived, so the latency grows with its length.
  task automatic request_latency(int reads, output longint latency_ps);
`ifdef SL_TB_RESET_PROBES
    words_t transfers;
    words_t results;
    int     status;
    longint sent_ps = $time;
    repeat (reads) transfers.push_back(transfer(OP_READ, TABLE_BANK));
    probe_start();
    host.request(0, transfers, results, status);
    probe_on = 1'b0;
    latency_ps = control_takes.size() > 0 ? control_takes[0].time_ps - sent_ps : -1;
    $display("[%0t] case: a request of %0d transfers reaches the control unit %0d ns after it is sent", $time, reads,
             latency_ps / 1000);
    register_check("the latency of a request is measured", latency_ps > 0);
`endif
  endtask

  // Time from a soft reset command at the pin of the command lane to the reset of the control unit
  task automatic soft_reset_delay(int crossing, output longint delay_ps);
`ifdef SL_TB_RESET_PROBES
    longint command_ps = pin_time(crossing, offsets[COMMAND_LANE]);
    probe_start();
    #(command_ps + 40 * CROSSING_PS - $time);
    probe_on = 1'b0;
    delay_ps = reset_rise_ps >= command_ps ? reset_rise_ps - command_ps : -1;
    $display("[%0t] case: the soft reset command of crossing %0d resets the control unit %0d ns after its pin, for %0d cycles",
             $time, crossing, delay_ps / 1000, reset_fall_cycle - reset_rise_cycle);
    register_check("the soft reset command resets the control unit", delay_ps > 0);
`endif
  endtask

  // Statuses and values of a request with commits, whose result is a status and the value of TABLE_BANK
  task automatic commit_results(words_t transfers, output int statuses[$], output words_t values, output int status);
    words_t results;
    int     i = 0;
    statuses = {};
    values = {};
    host.request(0, transfers, results, status);
    for (int t = 0; t < transfers.size(); t++) begin
      logic [3:0] opcode = transfers[t][31:28];
      bit         valued = opcode == OP_READ || opcode == OP_COMMIT;
      statuses.push_back(i < results.size() ? int'(results[i][27:24]) : NO_ANSWER);
      values.push_back(valued && i + 1 < results.size() ? results[i + 1] : 32'h0);
      i += valued ? 2 : 1;
      if (opcode == OP_WRITE)
        t++;
    end
  endtask

  // A commit shortly before a soft reset from the command lane, whose lock must run through the reset,
  // and a TABLE_DATA write that waits for the next lock when a second soft reset begins. The first soft
  // reset command gives its delay to the reset, and a read gives the latency of a request, so that each
  // request can be sent to meet its reset.
  task automatic commit_across_core_reset();
`ifdef SL_TB_RESET_PROBES
    int          resets [3];
    longint      delay_ps;
    longint      latency_ps;
    longint      reset_ps;
    longint      commit_ps = -1;
    longint      lock_from;
    longint      lock_until;
    words_t      transfers;
    words_t      values;
    int          statuses [$];
    int          status;
    int          locked_after = 0;
    int          wrong = 0;
    logic [31:0] data;
    for (int k = 0; k < 3; k++)
      if (!$value$plusargs($sformatf("soft_reset_%0d=%%d", k + 1), resets[k]))
        register_check($sformatf("+soft_reset_%0d is given", k + 1), 1'b0);
    soft_reset_delay(resets[0], delay_ps);
    if (delay_ps <= 0)
      return;
    bus_poll(STATUS, 32'h3, 32'h1, 2000, data, core_answers);
    request_latency(41, latency_ps);
    if (latency_ps <= 0)
      return;

    // commit about six core cycles before the second reset, then read TABLE_BANK through it
    reset_ps = pin_time(resets[1], offsets[COMMAND_LANE]) + delay_ps;
    transfers = {transfer(OP_COMMIT, 16'h1)};
    repeat (40) transfers.push_back(transfer(OP_READ, TABLE_BANK));
    #(reset_ps - latency_ps - 6 * CORE_PS - $time);
    probe_start();
    commit_results(transfers, statuses, values, status);
    probe_on = 1'b0;
    foreach (control_takes[i])
      if (control_takes[i].write && control_takes[i].address == TABLE_COMMIT && commit_ps < 0)
        commit_ps = control_takes[i].time_ps;
    lock_from = boundary_after(commit_ps);
    lock_until = boundary_after(commit_ps, 24);
    $display("[%0t] case: commit taken %0d ns before the reset, lock from %0d ns to %0d ns after the commit, reset for %0d ns",
             $time, (reset_rise_ps - commit_ps) / 1000, (lock_from - commit_ps) / 1000, (lock_until - commit_ps) / 1000,
             (reset_fall_ps - reset_rise_ps) / 1000);
    // The status of a commit is that of its TABLE_BANK read, which the reset can answer
    register_check($sformatf("commit of bank 1 before the reset: statuses %p, values %p", statuses, values),
                   status == EXECUTED && statuses.size() == 41
                   && (statuses[0] == DONE && values[0] == 32'h3 || statuses[0] == IN_RESET && values[0] == 32'h0));
    register_check("the commit and the lock are seen", commit_ps > 0 && lock_until > 0 && reset_rise_ps > commit_ps);

    // Each TABLE_BANK read that is done shows bank 1, locked from the commit boundary for 24 crossings.
    // A commit that is done has its own read first among those the control unit takes out of reset.
    if (statuses.size() == 41 && lock_until > 0) begin
      longint read_ps [$];
      int     next = statuses[0] == DONE ? 1 : 0;
      foreach (control_takes[i])
        if (!control_takes[i].write && control_takes[i].address == TABLE_BANK && !control_takes[i].in_reset)
          read_ps.push_back(control_takes[i].time_ps);
      for (int k = 1; k < statuses.size(); k++)
        if (statuses[k] == DONE) begin
          longint t;
          bit     expected;
          if (next >= read_ps.size()) begin
            wrong++;
            break;
          end
          t = read_ps[next++];
          expected = t > lock_from && t <= lock_until;
          if (t > reset_fall_ps && values[k][1])
            locked_after++;
          if (values[k][0] != 1'b1 || (values[k][1] != expected && (t - lock_until > CORE_PS || lock_until - t > CORE_PS)))
            wrong++;
        end else if (statuses[k] != IN_RESET || values[k] != 0)
          wrong++;
      $display("[%0t] case: %0d reads after the reset see the lock, TABLE_BANK reads %p", $time, locked_after, values);
      register_check($sformatf("%0d TABLE_BANK reads disagree with bank 1 locked for 24 crossings", wrong), wrong == 0);
      register_check("a read after the reset sees the lock that began before it", locked_after > 0);
    end

    // A TABLE_DATA write that waits for the lock of bank 1 when the third reset begins
    bus_poll(STATUS, 32'h3, 32'h1, 2000, data, core_answers);
    // Set the table address first, so that the write follows the commit at once, and take the commit
    // about 18 crossings before the reset. The write then waits for the lock until about 6 crossings after it.
    request_latency(5, latency_ps);
    reset_ps = pin_time(resets[2], offsets[COMMAND_LANE]) + delay_ps;
    transfers = {transfer(OP_WRITE, TABLE_ADDRESS), 32'h0000_0005, transfer(OP_COMMIT, 16'h0),
                 transfer(OP_WRITE, TABLE_DATA), 32'h0001_2345};
    #(reset_ps - latency_ps - 22 * CROSSING_PS - $time);
    probe_start();
    commit_results(transfers, statuses, values, status);
    probe_on = 1'b0;
    register_check($sformatf("TABLE_ADDRESS, a commit of bank 0 and a TABLE_DATA write in its lock: statuses %p, values %p",
                             statuses, values), status == EXECUTED && statuses.size() == 3 && statuses[0] == DONE
                                                && statuses[1] == DONE && values[1] == 32'h2);
    if (statuses.size() == 3) begin
      bit     waited = 1'b0;
      longint offered_ps = -1;
      foreach (master_acts[i])
        if (!master_acts[i].monitor && master_acts[i].write && master_acts[i].address == TABLE_DATA
            && !master_acts[i].in_reset)
          offered_ps = master_acts[i].time_ps;
      foreach (control_takes[i])
        if (control_takes[i].write && control_takes[i].address == TABLE_DATA)
          waited = control_takes[i].in_reset && control_takes[i].cycle == reset_rise_cycle && offered_ps > 0;
      $display("[%0t] case: TABLE_DATA status %0d, offered %0d ns before the reset and taken in its first cycle %0d, %0d table writes",
               $time, statuses[2], (reset_rise_ps - offered_ps) / 1000, waited, table_writes);
      register_check("the TABLE_DATA write still waited when the reset began", waited);
      expect_transfer("TABLE_DATA write that waits when the reset begins", statuses[2], IN_RESET);
      register_check($sformatf("%0d table writes reach the RAMs", table_writes), table_writes == 0);
    end
    bus_poll(STATUS, 32'h3, 32'h1, 2000, data, core_answers);
    bus_read(TABLE_ADDRESS, data);
    register_check($sformatf("TABLE_ADDRESS 0x%08h after the reset, 0 expected", data), data == 32'h0);
    bus_read(TABLE_BANK, data);
    register_check($sformatf("TABLE_BANK 0x%08h after the reset, bank 0 active", data), data[0] == 1'b0);
`else
    register_check("the reset probes exist in this build", 1'b0);
`endif
  endtask


  // Edges of the monitor clock, which takes the soft reset from the core and drops core_up, and of the
  // Ethernet clock of the bridge, so that a sequence can predict when the bridge will see a coming reset
`ifdef SL_TB_RESET_PROBES
  bit     edges_on;
  longint monitor_first_ps = -1;
  longint monitor_last_ps;
  longint monitor_periods;
  longint ethernet_first_ps = -1;
  longint ethernet_last_ps;
  longint ethernet_periods;
  longint soft_toggle_ps = -1;
  longint core_down_ps = -1;
  longint core_back_ps = -1;

  always @(posedge dut.monitor_clock)
    if (edges_on) begin
      if (monitor_first_ps < 0)
        monitor_first_ps = $time;
      else
        monitor_periods++;
      monitor_last_ps = $time;
    end

  always @(posedge dut.ethernet.core_bridge.clk)
    if (edges_on) begin
      if (ethernet_first_ps < 0)
        ethernet_first_ps = $time;
      else
        ethernet_periods++;
      ethernet_last_ps = $time;
    end

  // Sample the soft reset toggle and core_up in the middle of their own clock's cycle, and keep the
  // time of the rising edge that changed them
  bit     soft_toggle_last;
  bit     core_up_last;
  longint monitor_rise_ps;

  always @(negedge dut.control.clk) begin
    if (dut.clocks.soft_toggle != soft_toggle_last)
      soft_toggle_ps = $time - CORE_PS / 2;
    soft_toggle_last = dut.clocks.soft_toggle;
  end

  always @(posedge dut.monitor_clock)
    monitor_rise_ps = $time;

  always @(negedge dut.monitor_clock) begin
    if (!dut.core_up && core_up_last)
      core_down_ps = monitor_rise_ps;
    if (dut.core_up && !core_up_last)
      core_back_ps = monitor_rise_ps;
    core_up_last = dut.core_up;
  end

  task automatic edges_start();
    monitor_first_ps = -1;
    monitor_periods = 0;
    ethernet_first_ps = -1;
    ethernet_periods = 0;
    edges_on = 1'b1;
  endtask

  // first edge of a clock after a time, from the mean period since edges_start
  function automatic longint edge_after(longint time_ps, bit monitor);
    longint first = monitor ? monitor_first_ps : ethernet_first_ps;
    longint last = monitor ? monitor_last_ps : ethernet_last_ps;
    longint periods = monitor ? monitor_periods : ethernet_periods;
    real    period = real'(last - first) / real'(periods);
    real    count = $floor(real'(time_ps - first) / period) + 1.0;
    return first + longint'(count * period);
  endfunction
`endif

  // One ACCEPT_LATENCY write per soft reset from the command lane, aimed at a chosen cycle of the core
  // bridge. The first reset and two writes give the delays, and the bridge's view of each later reset
  // is predicted from the monitor and Ethernet clock edges. A miss moves the send time by an eighth of
  // an Ethernet cycle, alternately later and earlier.
  //
  // The interface does not say whether a write offered in the last cycle before the bridge sees the
  // core down reaches the control unit before its reset or in it, so either outcome passes: done and
  // read back after the reset, or the in-reset status with the last done value kept. With
  // +planted_write_before_reset that write is expected with the other outcome.
  localparam int BEFORE_WINDOW = 0;
  localparam int IN_WINDOW = 1;
  localparam int AFTER_WINDOW = 2;

  task automatic write_before_core_reset();
`ifdef SL_TB_RESET_PROBES
    string       target_names [3] = '{"last cycle before the window", "window", "first cycle after the window"};
    bit          planted = $test$plusargs("planted_write_before_reset");
    int          resets;
    longint      pins [$];
    longint      toggle_delay;
    longint      fall_delay;
    longint      fall_offset;
    longint      rise_delay;
    longint      rise_offset;
    longint      latency_sum = 0;
    longint      latency_count = 0;
    real         cycle_ps;
    logic [31:0] kept;
    logic [31:0] data;
    int          landed [3] = '{0, 0, 0};
    int          tries [3] = '{0, 0, 0};
    int          target = BEFORE_WINDOW;
    longint      misses = 0;
    int          before_done = 0;
    int          before_in_reset = 0;
    int          wrong = 0;

    if (!$value$plusargs("soft_resets=%d", resets) || resets < 4) begin
      register_check("+soft_resets of 4 or more is given", 1'b0);
      return;
    end
    for (int k = 0; k < resets; k++) begin
      int crossing;
      if (!$value$plusargs($sformatf("soft_reset_%0d=%%d", k + 1), crossing)) begin
        register_check($sformatf("+soft_reset_%0d is given", k + 1), 1'b0);
        return;
      end
      pins.push_back(pin_time(crossing, offsets[COMMAND_LANE]));
    end
    edges_start();

    // measure the first reset from the pin to core_up and to the bridge
    probe_start();
    #(pins[0] + 40 * CROSSING_PS - $time);
    if (!dut.ethernet.core_bridge.up_seen)
      wait (dut.ethernet.core_bridge.up_seen);
    probe_on = 1'b0;
    if (soft_toggle_ps < pins[0] || core_down_ps < soft_toggle_ps || core_back_ps < core_down_ps
        || up_fall_ps < core_down_ps || up_rise_ps < core_back_ps) begin
      register_check($sformatf("the first soft reset is seen at the clocking unit and at the bridge: pin %0d, toggle %0d, core_up %0d to %0d, bridge %0d to %0d ps",
                               pins[0], soft_toggle_ps, core_down_ps, core_back_ps, up_fall_ps, up_rise_ps), 1'b0);
      return;
    end
    cycle_ps = real'(ethernet_last_ps - ethernet_first_ps) / real'(ethernet_periods);
    toggle_delay = soft_toggle_ps - pins[0];
    fall_delay = core_down_ps - edge_after(soft_toggle_ps, 1'b1);
    fall_offset = up_fall_ps - edge_after(core_down_ps, 1'b0);
    rise_delay = core_back_ps - core_down_ps;
    rise_offset = up_rise_ps - edge_after(core_back_ps, 1'b0);
    $display("[%0t] case: soft reset %0d ns after the pin in the core, core_up low %0d ns after it to %0d ns, the bridge sees it %0d ns after the pin for %0d cycles, the control unit is in reset from %0d ns",
             $time, toggle_delay / 1000, (core_down_ps - soft_toggle_ps) / 1000, (core_back_ps - soft_toggle_ps) / 1000,
             (up_fall_ps - pins[0]) / 1000, up_rise_cycle - up_fall_cycle, (reset_rise_ps - pins[0]) / 1000);
    bus_poll(STATUS, 32'h3, 32'h1, 2000, data, core_answers);

    // measure the latency of the request at two phases, away from any reset
    kept = 32'd40;
    for (int k = 0; k < 2; k++) begin
      words_t transfers;
      words_t values;
      int     statuses [$];
      int     status;
      longint sent_ps;
      transfers = {transfer(OP_WRITE, ACCEPT_LATENCY), kept + 32'(k)};
      #(k * 3_100 + 1);
      sent_ps = $time;
      probe_start();
      transfers_with_results(transfers, statuses, values, status);
      probe_on = 1'b0;
      foreach (master_acts[i])
        if (!master_acts[i].monitor && master_acts[i].write && master_acts[i].address == ACCEPT_LATENCY) begin
          latency_sum += master_acts[i].time_ps - sent_ps;
          latency_count++;
        end
      register_check($sformatf("latency write %0d: statuses %p", k, statuses),
                     status == EXECUTED && statuses.size() == 1 && statuses[0] == DONE);
    end
    kept = kept + 32'd1;
    register_check("the latency of the write request is measured", latency_count == 2);
    if (latency_count != 2)
      return;
    $display("[%0t] case: the core bridge acts on the write %0d ns after it is sent, Ethernet cycle %.1f ps",
             $time, latency_sum / latency_count / 1000, cycle_ps);

    // one write for each later reset
    for (int k = 1; k < resets; k++) begin
      logic [31:0] value;
      words_t      values;
      int          statuses [$];
      int          status;
      longint      down_ps;
      longint      fall_ps;
      longint      rise_ps;
      longint      aim_ps;
      longint      step_ps;
      longint      sent_ps;
      longint      act_ps;
      longint      act_cycle;
      int          from_start;
      int          from_end;
      int          landing;
      bit          taken;
      bit          taken_in_reset;
      bit          written;
      bit          good;
      int          next;

      // predict the bridge's view of the reset, and aim at the chosen cycle
      value = 32'(50 + k);
      down_ps = edge_after(pins[k] + toggle_delay, 1'b1) + fall_delay;
      fall_ps = edge_after(down_ps, 1'b0) + fall_offset;
      rise_ps = edge_after(down_ps + rise_delay, 1'b0) + rise_offset;
      step_ps = longint'(cycle_ps / 8.0) * ((misses + 1) / 2 % 4) * (misses % 2 == 0 ? 1 : -1);
      case (target)
        BEFORE_WINDOW: aim_ps = fall_ps - longint'(cycle_ps);
        IN_WINDOW: aim_ps = fall_ps + 2 * longint'(cycle_ps);
        default: aim_ps = rise_ps;
      endcase
      sent_ps = aim_ps - latency_sum / latency_count + step_ps;
      if (sent_ps <= $time) begin
        register_check($sformatf("attempt %0d can be sent at its aimed time", k), 1'b0);
        continue;
      end
      #(sent_ps - $time);
      probe_start();
      tries[target]++;
      act_ps = -1;
      act_cycle = 0;
      taken = 1'b0;
      taken_in_reset = 1'b0;
      transfers_with_results({transfer(OP_WRITE, ACCEPT_LATENCY), value}, statuses, values, status);
      if ($time < pins[k] + 40 * CROSSING_PS)
        #(pins[k] + 40 * CROSSING_PS - $time);
      if (!dut.ethernet.core_bridge.up_seen)
        wait (dut.ethernet.core_bridge.up_seen);
      probe_on = 1'b0;
      foreach (master_acts[i])
        if (!master_acts[i].monitor && master_acts[i].write && master_acts[i].address == ACCEPT_LATENCY) begin
          act_ps = master_acts[i].time_ps;
          act_cycle = master_acts[i].cycle;
        end
      foreach (control_takes[i])
        if (control_takes[i].write && control_takes[i].address == ACCEPT_LATENCY) begin
          taken = 1'b1;
          taken_in_reset = control_takes[i].in_reset;
        end
      if (status != EXECUTED || statuses.size() != 1 || act_ps < 0 || up_fall_ps < 0 || up_rise_ps < 0) begin
        register_check($sformatf("attempt %0d: request status %0d, statuses %p, act %0d, bridge down %0d to %0d",
                                 k, status, statuses, act_ps, up_fall_ps, up_rise_ps), 1'b0);
        wrong++;
        continue;
      end
      latency_sum += act_ps - sent_ps;
      latency_count++;
      from_start = int'(act_cycle - up_fall_cycle);
      from_end = int'(act_cycle - up_rise_cycle);
      bus_read(ACCEPT_LATENCY, data);

      // the outcome that the interface allows where the write landed
      landing = from_start < 0 ? BEFORE_WINDOW : from_end < 0 ? IN_WINDOW : AFTER_WINDOW;
      written = statuses[0] == DONE;
      if (landing == BEFORE_WINDOW)
        good = (statuses[0] == DONE || statuses[0] == IN_RESET) && taken && taken_in_reset != written
               && data == ((planted && from_start == -1 ? !written : written) ? value : kept);
      else if (landing == IN_WINDOW)
        good = statuses[0] == IN_RESET && data == kept && !taken;
      else
        good = statuses[0] == DONE && data == value && taken && !taken_in_reset;
      $display("[%0t] case: attempt %0d for the %s, step %0d ps: write %0d at the bridge %0d cycles into the window and %0d from its end (fall %0d ps from the prediction, control unit reset %0d ps after it), status %0d, %s, ACCEPT_LATENCY %0d after the reset",
               $time, k, target_names[target], step_ps, value, from_start, from_end, up_fall_ps - fall_ps,
               reset_rise_ps - up_fall_ps,
               statuses[0], !taken ? "not offered to the control unit" : taken_in_reset ?
               "taken by the control unit in its reset" : "taken by the control unit before its reset", data);
      register_check($sformatf("attempt %0d: write %0d with status %0d, %0d cycles into the window and %0d from its end, reads %0d after the reset, %0d before",
                               k, value, statuses[0], from_start, from_end, data, kept), good);
      if (!good)
        wrong++;
      if (written)
        kept = value;

      // count the landing
      if (from_start == -1) begin
        landed[BEFORE_WINDOW]++;
        if (written)
          before_done++;
        else
          before_in_reset++;
      end else if (landing == IN_WINDOW)
        landed[IN_WINDOW]++;
      else if (from_end == 0)
        landed[AFTER_WINDOW]++;
      // Aim at the first cycle not yet reached, and at the last one before the window once all are
      next = landed[BEFORE_WINDOW] == 0 ? BEFORE_WINDOW : landed[IN_WINDOW] == 0 ? IN_WINDOW
             : landed[AFTER_WINDOW] == 0 ? AFTER_WINDOW : BEFORE_WINDOW;
      misses = next == target ? misses + 1 : 0;
      target = next;
    end

    $display("[%0t] case: %0d, %0d and %0d attempts for the last cycle before the window, the window and the first cycle after, landed %p; before the window %0d done and %0d in reset",
             $time, tries[BEFORE_WINDOW], tries[IN_WINDOW], tries[AFTER_WINDOW], landed, before_done, before_in_reset);
    register_check("a write in the last cycle before the window", landed[BEFORE_WINDOW] > 0);
    register_check("a write in the window", landed[IN_WINDOW] > 0);
    register_check("a write in the first cycle after the window", landed[AFTER_WINDOW] > 0);
    register_check($sformatf("%0d writes with an outcome that the interface does not allow", wrong), wrong == 0);
    bus_read(ACCEPT_LATENCY, data);
    register_check($sformatf("ACCEPT_LATENCY %0d at the end, the last write that was done %0d", data, kept),
                   data == kept);
`else
    register_check("the reset probes exist in this build", 1'b0);
`endif
  endtask


  // Read a register until the core answers it
  task automatic first_read_after_reset(logic [15:0] address, output logic [31:0] value, output int attempts);
    int status;
    attempts = 0;
    do begin
      host.read_register(address, value, status);
      attempts++;
    end while (status == IN_RESET && attempts < 100);
    register_check($sformatf("0x%04h is read after the reset, status %0d", address, status), status == DONE);
  endtask

  // A soft reset while a measure runs, as the next transfer and in the same CONTROL write. The measure is
  // abandoned, so REFERENCE_ARRIVAL keeps the value written just before it, and a measure once the lanes
  // are up again gives the old reference back.
  task automatic measure_across_core_reset();
    logic [31:0] reference;
    logic [31:0] moved;
    logic [31:0] value;
    words_t      values;
    int          statuses [$];
    int          status;
    int          reads;
    bus_read(REFERENCE_ARRIVAL, reference);
    moved = {1'b1, 23'd0, 8'((int'(reference[7:0]) + 4) % 144)};
    for (int variant = 0; variant < 2; variant++) begin
      words_t transfers = {transfer(OP_WRITE, REFERENCE_ARRIVAL), moved};
      // the write records the arrival of every lane that is up, so every lane must be up again first
      bus_poll(LANE_UP, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 2400, value, core_answers);
      register_check($sformatf("LANE_UP 0x%08h before the measure", value), core_answers);
      if (variant == 0)
        transfers = {transfers, transfer(OP_WRITE, CONTROL), 32'h1, transfer(OP_WRITE, CONTROL), 32'h2};
      else
        transfers = {transfers, transfer(OP_WRITE, CONTROL), 32'h3};
`ifdef SL_TB_RESET_PROBES
      probe_start();
`endif
      transfers_with_results(transfers, statuses, values, status);
      register_check($sformatf("%s: statuses %p", variant == 0 ? "measure, then a soft reset" :
                               "measure and soft reset in one write", statuses),
                     status == EXECUTED && statuses.size() == 3 - variant && statuses.sum() == 0);
      first_read_after_reset(REFERENCE_ARRIVAL, value, reads);
`ifdef SL_TB_RESET_PROBES
      probe_on = 1'b0;
      foreach (control_takes[i])
        if (control_takes[i].write && control_takes[i].address == CONTROL && control_takes[i].data[0])
          $display("[%0t] case: the control unit enters reset %0d core cycles after it takes the measure", $time,
                   reset_rise_cycle - control_takes[i].cycle);
`endif
      register_check($sformatf("REFERENCE_ARRIVAL 0x%08h in the first read after the reset (%0d reads), 0x%08h written before the measure",
                               value, reads, moved), value == moved);
    end

    // Write the old reference back once every lane is up. The recorded arrivals were kept through the
    // resets, so every lane must be accepted with it and the frames after it must be exact.
    bus_poll(LANE_UP, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 2400, value, core_answers);
    register_check($sformatf("LANE_UP 0x%08h after the resets", value), core_answers);
    bus_write(REFERENCE_ARRIVAL, reference);
  endtask

  // A forced lane is masked, and after the release unmasked, from the crossing that is read from the
  // deskew buffers at the first boundary two or more core cycles after the control unit takes the write.
  // The output checker reports the crossing at which the frames switch.
  task automatic force_mask_boundary();
`ifdef SL_TB_RESET_PROBES
    int     lane;
    int     release_crossing;
    longint read_offset_ps;
    if (!$value$plusargs("force_lane=%d", lane) || !$value$plusargs("release_crossing=%d", release_crossing)
        || !$value$plusargs("read_offset_ps=%d", read_offset_ps))
      register_check("+force_lane, +release_crossing and +read_offset_ps are given", 1'b0);
    for (int step = 0; step < 2; step++) begin
      longint taken_ps = -1;
      longint boundary_ps;
      longint since_ps;
      int     expected;
      int     previous_switch = output_checker.switch_crossing;
      if (step == 1)
        wait_crossing(release_crossing, latest_offset);
      probe_start();
      bus_write(LANE_FORCE_MASK, step == 0 ? 32'(1) << lane : 32'h0);
      #(4 * CROSSING_PS);
      probe_on = 1'b0;
      foreach (control_takes[i])
        if (control_takes[i].write && control_takes[i].address == LANE_FORCE_MASK)
          taken_ps = control_takes[i].time_ps;

      // Find the first boundary two or more core cycles after the take, because the mask passes the
      // control unit's register and the side's own before the read. Take and strobe are both sampled in
      // the middle of their core cycle, so the strobe's cycle starts half a cycle earlier.
      boundary_ps = boundary_after(taken_ps + 3 * CORE_PS / 2) - CORE_PS / 2;
      since_ps = boundary_ps - origin_ps - read_offset_ps;
      expected = int'((since_ps + CROSSING_PS / 2) / CROSSING_PS);
      $display("[%0t] case: write %0d taken at %0d ps, next boundary %0d ps reads crossing %0d (%0d ps from its read)",
               $time, step, taken_ps, boundary_ps, expected, since_ps - longint'(expected) * CROSSING_PS);
      #(80 * CROSSING_PS);
      $display("[%0t] case: the frames switch at crossing %0d, crossing %0d expected", $time,
               output_checker.switch_crossing, expected);
      register_check($sformatf("lane %0d switches with write %0d from crossing %0d, the crossing read two or more cycles after the take is %0d",
                               lane, step, output_checker.switch_crossing, expected),
                     taken_ps > 0 && output_checker.switch_crossing != previous_switch
                     && output_checker.switch_crossing == expected);
    end
`else
    register_check("the reset probes exist in this build", 1'b0);
`endif
  endtask
