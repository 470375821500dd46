// Test cases of the request engine testbench

  localparam logic [15:0] HOST_A = 16'hA001;
  localparam logic [15:0] HOST_B = 16'hB002;

  packet_t cached_packet;
  frame_t  cached_frame;

  // Wait until the core side offers a transfer to this address
  task automatic wait_core_offer(logic [15:0] address);
    int waited = 0;
    while (!(core_target_request && core_target_address == address) && waited < 20000) begin
      @(posedge core_clock);
      waited++;
    end
    check($sformatf("transfer to %h reaches the core side", address), waited < 20000);
  endtask

  // Count target requests that rise while a window is open
  int  core_offers = 0;
  int  monitor_offers = 0;
  logic core_offer_last = 1'b0;
  logic monitor_offer_last = 1'b0;

  always @(posedge core_clock) begin
    core_offer_last <= core_target_request;
    if (core_target_request && !core_offer_last)
      core_offers++;
  end

  always @(posedge monitor_clock) begin
    monitor_offer_last <= monitor_target_request;
    if (monitor_target_request && !monitor_offer_last)
      monitor_offers++;
  end

  task automatic case_first_query();
    packet_t p;
    begin_case("first_query");
    exchange(request(32'h1234, HOST_A, op_query()), p);
    check_header(p, 8'd2, 4, 32'h1234, HOST_A, 1'b0, 32'd0);
    check("response goes to the source MAC", p.mac == 48'h02_00_00_00_00_10);
    check("response goes to the source IP and port", p.ip == 32'hC0A8_0A_64 && p.port == 16'd40000);
  endtask

  task automatic case_opcodes();
    packet_t p;
    words_t  t;
    int      tables_before = table_writes.size();
    logic [31:0] expected [$];
    begin_case("opcodes");
    t = {op_write(16'h0010, 32'h11110010), op_read(16'h0010), op_read(16'h0003), op_write(16'h00F0, 32'd5),
         op_write(16'h0300, 32'h00123400), op_read(16'h0300), op_write(16'h0301, 32'd1),
         op_write(16'h0301, 32'd1), op_block(32'h01000005, '{32'h11, 32'h22, 32'h33}), op_commit(1'b1),
         op_write(16'h0206, 32'h1234), op_read(16'h0207)};
    cached_frame = request(32'd100, HOST_A, t);
    exchange(cached_frame, p);
    expected = '{status_word(WRITE, 0, 16'h0010),
                 status_word(READ, 0, 16'h0010), 32'h11110010,
                 status_word(READ, 1, 16'h0003), 32'd0,
                 status_word(WRITE, 1, 16'h00F0),
                 status_word(WRITE, 0, 16'h0300),
                 status_word(READ, 0, 16'h0300), 32'h00123400,
                 status_word(WRITE, 0, 16'h0301),
                 status_word(WRITE, 3, 16'h0301),
                 status_word(BLOCK, 0, 16'd3),
                 status_word(COMMIT, 0, 16'h0021), 32'd1,
                 status_word(WRITE, 0, 16'h0206),
                 status_word(READ, 0, 16'h0207), 32'h0017};
    check_header(p, 8'd0, 4 + expected.size(), 32'd100, HOST_A, 1'b1, 32'd100);
    foreach (expected[i])
      check_word($sformatf("result word %0d", i + 4), p.words.size() > i + 4 ? p.words[i + 4] : 32'hX, expected[i]);
    check_word("table words written", table_writes.size() - tables_before, 3);
    for (int i = 0; i < 3 && tables_before + i < table_writes.size(); i++) begin
      check_word($sformatf("table word %0d address", i), {16'd0, table_writes[tables_before + i].address}, 32'h5 + i);
      check_word($sformatf("table word %0d data", i), table_writes[tables_before + i].data, 32'h11 * (i + 1));
    end
    check("commit written after the table words", core_writes[core_writes.size() - 1].address == 16'h0021);
    check_word("readout port output", {16'd0, readout_port}, 32'h1234);
    cached_packet = p;
    last = 32'd100;
    last_valid = 1'b1;
  endtask

  task automatic case_replay_word_for_word();
    packet_t p;
    int core_before = core_writes.size();
    int monitor_before = monitor_writes.size();
    begin_case("replay_word_for_word");
    exchange(cached_frame, p);
    check_word("replayed length", p.words.size(), cached_packet.words.size());
    foreach (cached_packet.words[i])
      check_word($sformatf("replayed word %0d", i), p.words.size() > i ? p.words[i] : 32'hX, cached_packet.words[i]);
    check_word("core writes during the replay", core_writes.size() - core_before, 0);
    check_word("monitor writes during the replay", monitor_writes.size() - monitor_before, 0);
  endtask

  task automatic case_stale();
    packet_t p;
    begin_case("stale");
    exchange(request(last - 1, HOST_A, op_write(16'h0011, 32'hBAD)), p);
    check_header(p, 8'd1, 4, last - 1, HOST_A, 1'b1, last);
    exchange(request(last, HOST_B, op_write(16'h0011, 32'hBAD)), p);
    check_header(p, 8'd1, 4, last, HOST_B, 1'b1, last);
    exchange(request(last + 32'h8000_0000, HOST_A, op_write(16'h0011, 32'hBAD)), p);
    check_header(p, 8'd1, 4, last + 32'h8000_0000, HOST_A, 1'b1, last);
    check_word("stale writes executed", count_writes(core_writes, 16'h0011, 32'hBAD), 0);
  endtask

  task automatic case_reads_only();
    packet_t p;
    int core_before = core_writes.size();
    begin_case("reads_only");
    exchange(request(32'd7, 16'hC003, {op_read(16'h0010), op_read(16'h0000), op_read(16'h0200)}), p);
    check_header(p, 8'd2, 10, 32'd7, 16'hC003, 1'b1, last);
    check_word("read 0x0010 status", p.words[4], status_word(READ, 0, 16'h0010));
    check_word("read 0x0010 value", p.words[5], 32'h11110010);
    check_word("read BOARD_ID value", p.words[7], 32'h534C3031);
    check_word("read ETHERNET_MAC_HIGH value", p.words[9], 32'h0253);

    // the largest answer fits, one more read is malformed
    begin
      words_t reads;
      for (int i = 0; i < 182; i++)
        reads = {reads, op_read(16'h0010)};
      exchange(request(32'd8, 16'hC003, reads), p);
      check_header(p, 8'd2, 368, 32'd8, 16'hC003, 1'b1, last);
      check_word("last read value of the largest answer", p.words[367], 32'h11110010);
      reads = {reads, op_read(16'h0010)};
      exchange(request(32'd9, 16'hC003, reads), p);
      check_header(p, 8'd4, 4, 32'd9, 16'hC003, 1'b1, last);
    end

    // the cached response is still that of the last executed request
    exchange(cached_frame, p);
    check_word("cached response after reads", p.words.size(), cached_packet.words.size());
    foreach (cached_packet.words[i])
      check_word($sformatf("cached word %0d", i), p.words.size() > i ? p.words[i] : 32'hX, cached_packet.words[i]);
    check_word("writes by reads", core_writes.size() - core_before, 0);
  endtask

  task automatic case_malformed();
    packet_t p;
    frame_t  f;
    int core_before = core_writes.size();
    logic [31:0] number = last + 1;
    begin_case("malformed");

    f = request(number, HOST_A, op_write(16'h0012, 32'hBAD2));
    f.words[0][31:24] = 8'd2;
    exchange(f, p);
    check_header(p, 8'd4, 4, number, HOST_A, 1'b1, last);

    f = request(number, HOST_A, op_write(16'h0012, 32'hBAD2));
    f.words[0][15:0] = 16'd6;
    exchange(f, p);
    check_header(p, 8'd4, 4, number, HOST_A, 1'b1, last);

    f = request(number, HOST_A, op_write(16'h0012, 32'hBAD2));
    f.bytes = f.bytes + 2;
    f.words.push_back(32'd0);
    exchange(f, p);
    check_header(p, 8'd4, 4, number, HOST_A, 1'b1, last);

    exchange(request(number, HOST_A, {op_write(16'h0012, 32'hBAD2), '{{4'd7, 28'd0}}}), p);
    check_header(p, 8'd4, 4, number, HOST_A, 1'b1, last);

    exchange(request(number, HOST_A, {op_query(), op_write(16'h0012, 32'hBAD2)}), p);
    check_header(p, 8'd4, 4, number, HOST_A, 1'b1, last);

    f = request(number, HOST_A, {op_write(16'h0012, 32'hBAD2), op_block(32'h0, '{32'd1, 32'd2, 32'd3, 32'd4, 32'd5})});
    void'(f.words.pop_back());
    void'(f.words.pop_back());
    f.words[0][15:0] = 16'(f.words.size());
    f.bytes = 4 * f.words.size();
    exchange(f, p);
    check_header(p, 8'd4, 4, number, HOST_A, 1'b1, last);

    exchange(request(number, HOST_A, {op_write(16'h0012, 32'hBAD2), '{{BLOCK, 28'd0}, 32'd0}}), p);
    check_header(p, 8'd4, 4, number, HOST_A, 1'b1, last);

    f = request(number, HOST_A, op_write(16'h0012, 32'hBAD2));
    void'(f.words.pop_back());
    f.words[0][15:0] = 16'(f.words.size());
    f.bytes = 4 * f.words.size();
    exchange(f, p);
    check_header(p, 8'd4, 4, number, HOST_A, 1'b1, last);

    f = request(number, HOST_A, op_query());
    f.words = '{f.words[0], f.words[1]};
    f.words[0][15:0] = 16'd2;
    f.bytes = 8;
    exchange(f, p);
    check_header(p, 8'd4, 4, number, 16'd0, 1'b1, last);

    check_word("writes of malformed requests", core_writes.size() - core_before, 0);
    exchange(request(32'd5, HOST_A, op_query()), p);
    check_header(p, 8'd2, 4, 32'd5, HOST_A, 1'b1, last);
  endtask

  task automatic case_table_block_write_and_commit();
    packet_t p;
    words_t  data;
    int tables_before = table_writes.size();
    begin_case("table_block_write_and_commit");
    for (int i = 0; i < 362; i++)
      data.push_back(32'h3_0000 + i);
    exchange(request(last + 1, HOST_A, {op_block(32'h0203_0000, data), op_commit(1'b0)}), p);
    last++;
    check_header(p, 8'd0, 7, last, HOST_A, 1'b1, last);
    check_word("block status", p.words[4], status_word(BLOCK, 0, 16'd362));
    check_word("commit status", p.words[5], status_word(COMMIT, 0, 16'h0021));
    check_word("bank after the commit", p.words[6], 32'd0);
    check_word("table words written", table_writes.size() - tables_before, 362);
    for (int i = 0; i < 362 && tables_before + i < table_writes.size(); i++)
      if (table_writes[tables_before + i].address != 16'(i) || table_writes[tables_before + i].data != 32'h3_0000 + i) begin
        check($sformatf("table word %0d in order", i), 1'b0);
        break;
      end
    check("commit is the last core write", core_writes[core_writes.size() - 1].address == 16'h0021
                                          && core_writes[core_writes.size() - 1].data == 32'd0);
  endtask

  task automatic case_block_write_refused();
    packet_t p;
    int tables_before = table_writes.size();
    begin_case("block_write_refused");
    exchange(request(last + 1, HOST_A, {op_block(32'h0100_0100, '{32'd1, 32'd2, 32'h4_0000, 32'd4}),
                                        op_write(16'h0012, 32'h12)}), p);
    last++;
    check_header(p, 8'd0, 6, last, HOST_A, 1'b1, last);
    check_word("block status at its first failure", p.words[4], status_word(BLOCK, 1, 16'd2));
    check_word("next transfer still executed", p.words[5], status_word(WRITE, 0, 16'h0012));
    check_word("table words written before the failure", table_writes.size() - tables_before, 2);
  endtask

  task automatic case_repeat_during_execution();
    packet_t p, q;
    frame_t  f;
    begin_case("repeat_during_execution");
    f = request(last + 1, HOST_A, {op_write(16'h0100, last + 1), op_write(16'h0013, 32'h113)});
    last++;
    deliver(f);
    wait_core_offer(16'h0100);
    deliver(f);
    expect_response(p);
    expect_response(q);
    check_header(p, 8'd0, 6, last, HOST_A, 1'b1, last);
    check_word("repeat length", q.words.size(), p.words.size());
    foreach (p.words[i])
      check_word($sformatf("repeat word %0d", i), q.words.size() > i ? q.words[i] : 32'hX, p.words[i]);
    check_word("slow write executed once", count_writes(core_writes, 16'h0100, last), 1);
    check_word("second write executed once", count_writes(core_writes, 16'h0013, 32'h113), 1);
  endtask

  task automatic case_query_during_execution();
    packet_t p, q;
    begin_case("query_during_execution");
    deliver(request(last + 1, HOST_A, op_write(16'h0101, last + 1)));
    last++;
    wait_core_offer(16'h0101);
    deliver(request(32'd77, HOST_B, op_query()));
    expect_response(p);
    expect_response(q);
    check_header(p, 8'd0, 5, last, HOST_A, 1'b1, last);
    check_header(q, 8'd2, 4, 32'd77, HOST_B, 1'b1, last);
  endtask

  task automatic case_replay_during_next_request();
    packet_t p, q, r;
    words_t  t;
    frame_t  first;
    begin_case("replay_during_next_request");
    t = op_write(16'h0014, last + 1);
    for (int i = 0; i < 180; i++)
      t = {t, op_read(16'h0010)};
    first = request(last + 1, HOST_A, t);
    last++;
    exchange(first, p);
    check_header(p, 8'd0, 365, last, HOST_A, 1'b1, last);

    long_stall = 2000;
    deliver(first);
    deliver(request(last + 1, HOST_A, {op_write(16'h0015, 32'h0BAD_0000 | (last + 1)), op_read(16'h0015)}));
    last++;
    expect_response(q);
    long_stall = 0;
    expect_response(r);
    check_word("replay length", q.words.size(), p.words.size());
    foreach (p.words[i])
      if (q.words.size() <= i || q.words[i] !== p.words[i]) begin
        check_word($sformatf("replayed word %0d", i), q.words.size() > i ? q.words[i] : 32'hX, p.words[i]);
        break;
      end
    check_header(r, 8'd0, 7, last, HOST_A, 1'b1, last);
    check_word("next request reads its own write", r.words[6], 32'h0BAD_0000 | last);
  endtask

  task automatic case_restart_with_request_in_flight();
    packet_t p;
    frame_t  old;
    logic [31:0] number = last + 1;
    begin_case("restart_with_request_in_flight");
    old = request(number, 16'h1111, op_write(16'h0016, 32'h0107));
    exchange(request(32'd0, 16'h2222, op_query()), p);
    check_header(p, 8'd2, 4, 32'd0, 16'h2222, 1'b1, last);
    exchange(old, p);
    last = number;
    check_header(p, 8'd0, 5, number, 16'h1111, 1'b1, number);
    exchange(request(number, 16'h2222, op_write(16'h0016, 32'h2107)), p);
    check_header(p, 8'd1, 4, number, 16'h2222, 1'b1, number);
    check_word("new host's write not taken for a repeat", count_writes(core_writes, 16'h0016, 32'h2107), 0);
    check_word("old request executed once", count_writes(core_writes, 16'h0016, 32'h0107), 1);
    exchange(request(number + 1, 16'h2222, op_write(16'h0016, 32'h2107)), p);
    last = number + 1;
    check_header(p, 8'd0, 5, last, 16'h2222, 1'b1, last);
    check_word("new host's write executed after the stale status", count_writes(core_writes, 16'h0016, 32'h2107), 1);
  endtask

  task automatic case_two_hosts_stale_read_back();
    packet_t p;
    frame_t  a;
    logic [31:0] number_a = last + 1;
    begin_case("two_hosts_stale_read_back");
    a = request(number_a, 16'hA0A0, op_write(16'h0017, 32'hA0A0_0000 | number_a), 1);
    lose_next_response = 1'b1;
    deliver(a);
    wait_cycles(3000);
    check_word("lost response not delivered", inbox.size(), 0);
    exchange(request(number_a + 1, 16'hB0B0, op_write(16'h0018, 32'hB0B0_0000 | number_a), 2), p);
    last = number_a + 1;
    check_header(p, 8'd0, 5, last, 16'hB0B0, 1'b1, last);
    exchange(a, p);
    check_header(p, 8'd1, 4, number_a, 16'hA0A0, 1'b1, last);
    exchange(request(32'd3, 16'hA0A0, op_read(16'h0017), 1), p);
    check_word("read back shows the write done", p.words[5], 32'hA0A0_0000 | number_a);
    check_word("write executed once", count_writes(core_writes, 16'h0017, 32'hA0A0_0000 | number_a), 1);
  endtask

  task automatic case_sequence_wrap();
    packet_t p;
    logic [31:0] numbers [$];
    logic [31:0] start = last;
    begin_case("sequence_wrap");
    exchange(request(start + 32'h7FFF_FFFF, HOST_A, op_write(16'h0019, start + 32'h7FFF_FFFF)), p);
    last = start + 32'h7FFF_FFFF;
    check_header(p, 8'd0, 5, last, HOST_A, 1'b1, last);
    exchange(request(last + 32'h8000_0000, HOST_A, op_write(16'h0019, last + 32'h8000_0000)), p);
    check_header(p, 8'd1, 4, last + 32'h8000_0000, HOST_A, 1'b1, last);
    numbers = '{32'hFFFF_FFFF, 32'h0000_0000};
    foreach (numbers[i]) begin
      exchange(request(numbers[i], HOST_A, op_write(16'h0019, numbers[i])), p);
      last = numbers[i];
      check_header(p, 8'd0, 5, last, HOST_A, 1'b1, last);
    end
    exchange(request(32'hFFFF_FFFF, HOST_A, op_write(16'h0019, 32'hFFFF_FFFF)), p);
    check_header(p, 8'd1, 4, 32'hFFFF_FFFF, HOST_A, 1'b1, 32'd0);
    exchange(request(32'd1, HOST_A, op_write(16'h0019, 32'd1)), p);
    last = 32'd1;
    check_header(p, 8'd0, 5, 32'd1, HOST_A, 1'b1, 32'd1);
    check_word("write across the wrap executed once", count_writes(core_writes, 16'h0019, 32'hFFFF_FFFF), 1);
    check_word("write after half the space refused", count_writes(core_writes, 16'h0019, start + 32'hFFFF_FFFF), 0);
  endtask

  task automatic case_ethernet_reset_mid_request();
    packet_t p;
    frame_t  f;
    begin_case("ethernet_reset_mid_request");
    f = request(last + 1, HOST_A, {op_write(16'h001A, 32'h2A), op_read(16'h0102), op_write(16'h001B, 32'h2B)});
    last++;
    deliver(f);
    wait_core_offer(16'h0102);
    reset_ethernet(10);
    check_word("no response after the reset", inbox.size(), 0);
    exchange(f, p);
    check_header(p, 8'd3, 4, last, HOST_A, 1'b1, last);
    exchange(request(last + 1, HOST_A, {op_read(16'h0010), op_write(16'h001B, 32'h3B)}), p);
    last++;
    check_header(p, 8'd0, 7, last, HOST_A, 1'b1, last);
    check_word("read after the reset gets its own value", p.words[5], core_registers[16'h0010]);
    check_word("first write before the reset executed once", count_writes(core_writes, 16'h001A, 32'h2A), 1);
    check_word("write after the cut never executed", count_writes(core_writes, 16'h001B, 32'h2B), 0);
    exchange(f, p);
    check_header(p, 8'd1, 4, last - 1, HOST_A, 1'b1, last);
  endtask

  task automatic case_core_reset_mid_transfer();
    packet_t p;
    words_t  t;
    int      state;
    int      good;
    begin_case("core_reset_mid_transfer");
    deliver(request(last + 1, HOST_A, {op_write(16'h0103, 32'h4), op_write(16'h0010, 32'h44), op_read(16'h0010)}));
    last++;
    wait_core_offer(16'h0103);
    @(negedge core_clock);
    core_offers = 0;
    core_reset = 1'b1;
    core_up    = 1'b0;
    expect_response(p);
    check_header(p, 8'd0, 8, last, HOST_A, 1'b1, last);
    check_word("write in flight answered in reset", p.words[4], status_word(WRITE, 2, 16'h0103));
    check_word("next write answered in reset", p.words[5], status_word(WRITE, 2, 16'h0010));
    check_word("read answered in reset", p.words[6], status_word(READ, 2, 16'h0010));
    check_word("transfers offered while the core is down", core_offers, 0);
    check_word("write in reset has no effect", count_writes(core_writes, 16'h0103, 32'h4), 0);

    // Let the core come up while a request runs, so one transfer meets its first cycle
    for (int i = 0; i < 40; i++)
      t = {t, op_write(16'h0010, 32'h5500 + i)};
    deliver(request(last + 1, HOST_A, t));
    last++;
    for (int answered = 0, waited = 0; answered < 10 && waited < 20000; waited++) begin
      @(posedge ethernet_clock);
      if (core_done)
        answered++;
    end
    @(negedge core_clock);
    core_reset = 1'b0;
    @(negedge core_clock);
    core_up = 1'b1;
    expect_response(p);
    check_header(p, 8'd0, 44, last, HOST_A, 1'b1, last);
    state = 2;
    good = 1;
    for (int i = 0; i < 40; i++) begin
      logic [1:0] status = p.words[4 + i][25:24];
      int effects = count_writes(core_writes, 16'h0010, 32'h5500 + i);
      if (status == 2'd0 && state == 2)
        state = 0;
      if (status != state || effects != (status == 2'd0 ? 1 : 0))
        good = 0;
    end
    check("in-reset statuses, then done, each done written once and each in-reset not at all", good);
    check("some transfers were answered in reset", p.words[4][25:24] == 2'd2);
    check("the transfers after the reset were done", p.words[43][25:24] == 2'd0);
  endtask

  task automatic case_core_clock_stop();
    packet_t p;
    words_t  t;
    int      good;
    begin_case("core_clock_stop");
    deliver(request(last + 1, HOST_A, {op_write(16'h0104, 32'h6), op_write(16'h0010, 32'h66)}));
    last++;
    wait_core_offer(16'h0104);
    core_up = 1'b0;
    #100ns;
    core_running = 1'b0;
    #1000ns;
    core_running = 1'b1;
    #300ns;
    core_up = 1'b1;
    expect_response(p);
    check_header(p, 8'd0, 6, last, HOST_A, 1'b1, last);
    check_word("write across the stop done", p.words[4], status_word(WRITE, 0, 16'h0104));
    check_word("write after the stop done", p.words[5], status_word(WRITE, 0, 16'h0010));
    check_word("write across the stop executed once", count_writes(core_writes, 16'h0104, 32'h6), 1);

    // stop the clock somewhere inside a run of short transfers
    for (int i = 0; i < 40; i++)
      t = {t, op_write(16'h0010, 32'h6600 + i)};
    deliver(request(last + 1, HOST_A, t));
    last++;
    wait_cycles(200 + $urandom_range(100));
    core_up = 1'b0;
    #20ns;
    core_running = 1'b0;
    #1000ns;
    core_running = 1'b1;
    #200ns;
    core_up = 1'b1;
    expect_response(p);
    check_header(p, 8'd0, 44, last, HOST_A, 1'b1, last);
    good = 1;
    for (int i = 0; i < 40; i++)
      if (count_writes(core_writes, 16'h0010, 32'h6600 + i) != (p.words[4 + i][25:24] == 2'd0 ? 1 : 0))
        good = 0;
    check("each done written once and each in-reset not at all", good);
  endtask

  task automatic case_core_clock_lost();
    packet_t p;
    time     down;
    logic [31:0] value;
    begin_case("core_clock_lost");
    value = core_registers[16'h0010];
    deliver(request(last + 1, HOST_A, {op_write(16'h0105, 32'h7), op_write(16'h0010, 32'h77)}));
    last++;
    wait_core_offer(16'h0105);
    core_up = 1'b0;
    down = $time;
    #20ns;
    core_running = 1'b0;
    expect_response(p, 20000);
    check("answer after the time-out, 65.5 us", $time - down > 65us && $time - down < 67us);
    check_header(p, 8'd0, 6, last, HOST_A, 1'b1, last);
    check_word("write cut by the lost clock", p.words[4], status_word(WRITE, 2, 16'h0105));
    check_word("write while the clock is lost", p.words[5], status_word(WRITE, 2, 16'h0010));
    #5us;
    core_running = 1'b1;
    #1us;
    core_up = 1'b1;
    exchange(request(last + 1, HOST_A, {op_read(16'h0010), op_write(16'h0011, 32'h88)}), p);
    last++;
    check_header(p, 8'd0, 7, last, HOST_A, 1'b1, last);
    check_word("first read after the clock returns", p.words[5], value);
    check_word("held write cancelled by the time-out", count_writes(core_writes, 16'h0105, 32'h7), 0);
    check_word("write answered at once never executed", count_writes(core_writes, 16'h0010, 32'h77), 0);
  endtask

  task automatic case_monitor_bus();
    packet_t p;
    begin_case("monitor_bus");
    exchange(request(last + 1, HOST_A, {op_write(16'h0340, 32'hDEAD0340), op_read(16'h0340), op_read(16'h0390),
                                        op_read(16'h0302)}), p);
    last++;
    check_header(p, 8'd0, 11, last, HOST_A, 1'b1, last);
    check_word("flash buffer write", p.words[4], status_word(WRITE, 0, 16'h0340));
    check_word("flash buffer read", p.words[6], 32'hDEAD0340);
    check_word("unknown monitor address", p.words[7], status_word(READ, 1, 16'h0390));
    monitor_reset = 1'b1;
    monitor_offers = 0;
    #200ns;
    exchange(request(last + 1, HOST_A, {op_write(16'h0300, 32'd1), op_read(16'h0300)}), p);
    last++;
    check_header(p, 8'd0, 7, last, HOST_A, 1'b1, last);
    check_word("monitor write in reset", p.words[4], status_word(WRITE, 2, 16'h0300));
    check_word("monitor read in reset", p.words[5], status_word(READ, 2, 16'h0300));
    check_word("monitor transfers offered in reset", monitor_offers, 0);
    monitor_reset = 1'b0;
    #200ns;
    exchange(request(last + 1, HOST_A, op_write(16'h0300, 32'd2)), p);
    last++;
    check_word("monitor write after the reset", p.words[4], status_word(WRITE, 0, 16'h0300));
  endtask

  task automatic case_core_in_reset_no_offer();
    packet_t p;
    begin_case("core_in_reset_no_offer");
    core_up = 1'b0;
    core_reset = 1'b1;
    #100ns;
    core_offers = 0;
    exchange(request(last + 1, HOST_A, {op_write(16'h0010, 32'hB), op_read(16'h0000), op_read(16'h0201)}), p);
    last++;
    check_word("write answered in reset", p.words[4], status_word(WRITE, 2, 16'h0010));
    check_word("read answered in reset", p.words[5], status_word(READ, 2, 16'h0000));
    check_word("Ethernet register served while the core is in reset", p.words[7], status_word(READ, 0, 16'h0201));
    check_word("core transfers offered", core_offers, 0);
    exchange(request(32'd1, HOST_B, op_query()), p);
    check_header(p, 8'd2, 4, 32'd1, HOST_B, 1'b1, last);
    core_reset = 1'b0;
    #50ns;
    core_up = 1'b1;
  endtask

  task automatic case_board_address_after_response();
    packet_t p;
    int early = 0;
    begin_case("board_address_after_response");
    deliver(request(last + 1, HOST_A, {op_write(16'h0200, 32'h0253), op_write(16'h0201, 32'h4C00_00AA),
                                       op_write(16'h0202, 32'hC0A8_0A0B)}));
    last++;
    for (int waited = 0; !(response_valid && response_sent) && waited < 20000; waited++) begin
      @(posedge ethernet_clock);
      if (board_mac != MAC || board_ip != IP)
        early++;
    end
    wait_cycles(10);
    expect_response(p);
    check_word("address changes before the response has left", early, 0);
    check("board MAC applied after the response", board_mac == 48'h0253_4C00_00AA);
    check("board IP applied after the response", board_ip == 32'hC0A8_0A0B);
    exchange(request(32'd2, HOST_A, {op_read(16'h0201), op_read(16'h0202)}), p);
    check_word("MAC read back", p.words[5], 32'h4C00_00AA);
    check_word("IP read back", p.words[7], 32'hC0A8_0A0B);
    exchange(request(last + 1, HOST_A, {op_write(16'h0201, MAC[31:0]), op_write(16'h0202, IP)}), p);
    last++;
    wait_cycles(10);
    check("board address restored", board_mac == MAC && board_ip == IP);
  endtask

  task automatic case_mdio_access();
    packet_t p;
    begin_case("mdio_access");
    exchange(request(last + 1, HOST_A, {op_write(16'h0208, {1'b0, 5'd0, 5'd1, 5'd2, 16'd0}),
                                        op_write(16'h0208, {1'b0, 5'd0, 5'd1, 5'd3, 16'd0}),
                                        op_read(16'h0208)}), p);
    last++;
    check_header(p, 8'd0, 8, last, HOST_A, 1'b1, last);
    check_word("MDIO read started", p.words[4], status_word(WRITE, 0, 16'h0208));
    check_word("MDIO busy", p.words[5], status_word(WRITE, 3, 16'h0208));
    check("MDIO busy bit", p.words[7][31] == 1'b1);
    wait_cycles(300);
    exchange(request(32'd3, HOST_A, op_read(16'h0208)), p);
    check_word("MDIO read data", p.words[5], {16'd0, 5'd1, 5'd2, 6'h2A});
    exchange(request(last + 1, HOST_A, op_write(16'h0208, {1'b1, 5'd0, 5'd3, 5'd4, 16'hBEEF})), p);
    last++;
    check_word("MDIO write started", p.words[4], status_word(WRITE, 0, 16'h0208));
    check("MDIO write reached the PHY", mdio_writes.size() == 1 && mdio_writes[0].address == 16'h0064
                                        && mdio_writes[0].data == 32'hBEEF);
  endtask

  task automatic case_local_registers();
    packet_t p;
    begin_case("local_registers");
    exchange(request(last + 1, HOST_A, {op_write(16'h0203, 32'h0A0B), op_write(16'h0204, 32'h0C0D0E0F),
                                        op_write(16'h0205, 32'hC0A80A01), op_write(16'h0206, 32'd5000),
                                        op_write(16'h0207, 32'd0), op_write(16'h0209, 32'd0),
                                        op_read(16'h020F), op_read(16'h0204)}), p);
    last++;
    check_header(p, 8'd0, 14, last, HOST_A, 1'b1, last);
    check_word("ETHERNET_REJECTED is read-only", p.words[8], status_word(WRITE, 1, 16'h0207));
    check_word("unknown Ethernet address write", p.words[9], status_word(WRITE, 1, 16'h0209));
    check_word("unknown Ethernet address read", p.words[10], status_word(READ, 1, 16'h020F));
    check_word("READOUT_MAC_LOW read back", p.words[13], 32'h0C0D0E0F);
    check("readout destination outputs", readout_mac == 48'h0A0B_0C0D0E0F && readout_ip == 32'hC0A80A01
                                         && readout_port == 16'd5000);
  endtask

  task automatic case_echo();
    packet_t p;
    frame_t  e;
    begin_case("echo");
    e.echo  = 1'b1;
    e.mac   = 48'h02_00_00_00_00_33;
    e.ip    = 32'hC0A8_0A_33;
    e.port  = '0;
    e.bytes = 37;
    for (int i = 0; i < 10; i++)
      e.words.push_back(32'hEC00_0000 + i);
    deliver(e);
    deliver(request(32'd4, HOST_A, op_query()));
    expect_response(p);
    check_word("echo sent before the query behind it", echoes.size(), 1);
    if (echoes.size() != 0) begin
      check("echo goes to its source", echoes[0].mac == e.mac && echoes[0].ip == e.ip);
      check_word("echo words", echoes[0].words.size(), 10);
      for (int i = 0; i < 10 && i < echoes[0].words.size(); i++)
        check_word($sformatf("echo word %0d", i), echoes[0].words[i], 32'hEC00_0000 + i);
      void'(echoes.pop_front());
    end
    check_header(p, 8'd2, 4, 32'd4, HOST_A, 1'b1, last);
  endtask

  // Reset the Ethernet domain at a random point of a request, then repeat it
  task automatic case_ethernet_reset_random();
    packet_t p;
    frame_t  f;
    words_t  t;
    int      good = 1;
    int      outcomes [4] = '{0, 0, 0, 0};
    begin_case("ethernet_reset_random");
    for (int round = 0; round < 40; round++) begin
      logic [31:0] base = 32'h7700_0000 | (round << 8);
      t.delete();
      for (int i = 0; i < 4; i++)
        t = {t, op_write(16'h001C + 16'(i & 1), base + i)};
      t = {t, op_read(16'h001C)};
      f = request(last + 1, HOST_A, t);
      deliver(f);
      wait_cycles($urandom_range(700));
      reset_ethernet(1 + $urandom_range(5));
      inbox.delete();
      exchange(f, p);
      if (p.words[0][23:16] == 8'd0) begin
        if (p.words.size() == 10)
          outcomes[0]++;
        else
          outcomes[3]++;
        for (int i = 0; i < 4; i++)
          if (count_writes(core_writes, 16'h001C + 16'(i & 1), base + i) != 1)
            good = 0;
        if (p.words[9] !== base + 2)
          good = 0;
      end else if (p.words[0][23:16] == 8'd3) begin
        outcomes[1]++;
        for (int i = 0; i < 4; i++)
          if (count_writes(core_writes, 16'h001C + 16'(i & 1), base + i) > 1)
            good = 0;
      end else begin
        outcomes[2]++;
        good = 0;
      end
      last++;

      // the next request must see its own answers, never one left behind by the reset
      exchange(request(last + 1, HOST_A, {op_write(16'h001D, base + 9), op_read(16'h001D)}), p);
      last++;
      if (p.words[0] !== {8'd1, 8'd0, 16'd7} || p.words[1] !== last || p.words[6] !== base + 9)
        good = 0;
    end
    $display("  outcomes: %0d executed, %0d interrupted, %0d other", outcomes[0], outcomes[1], outcomes[2] + outcomes[3]);
    check("every write at most once, an executed request complete, answers never mixed", good);
    check("resets fell both before and inside execution", outcomes[0] != 0 && outcomes[1] != 0);
  endtask

  // Reset the core or stop its clock for 1 us at a random point of a run of transfers
  task automatic case_core_down_random();
    packet_t p;
    words_t  t;
    int      good = 1;
    int      answered_in_reset = 0;
    begin_case("core_down_random");
    for (int round = 0; round < 20; round++) begin
      logic [31:0] base = 32'h6600_0000 | (round << 8);
      bit stop = round[0];
      t.delete();
      for (int i = 0; i < 12; i++)
        t = {t, op_write(16'h001E, base + i)};
      deliver(request(last + 1, HOST_A, t));
      last++;
      wait_cycles(60 + $urandom_range(200));
      @(negedge core_clock);
      core_up = 1'b0;
      if (stop) begin
        #($urandom_range(30) * 1ns);
        core_running = 1'b0;
        #1000ns;
        core_running = 1'b1;
      end else begin
        #($urandom_range(30) * 1ns);
        @(negedge core_clock);
        core_reset = 1'b1;
        #400ns;
        @(negedge core_clock);
        core_reset = 1'b0;
      end
      #($urandom_range(200) * 1ns);
      @(negedge core_clock);
      core_up = 1'b1;
      expect_response(p);
      for (int i = 0; i < 12; i++) begin
        int effects = count_writes(core_writes, 16'h001E, base + i);
        if (p.words[4 + i][25:24] == 2'd0 && effects != 1)
          good = 0;
        if (p.words[4 + i][25:24] == 2'd2) begin
          answered_in_reset++;
          if (effects != 0)
            good = 0;
        end
      end
    end
    check("done written once, in reset not written, across core resets and clock stops", good);
    check("some transfers were answered in reset", answered_in_reset != 0);
  endtask

  // Reset the Ethernet domain while a response is on the wire
  task automatic case_ethernet_reset_while_sending();
    packet_t p, q;
    frame_t  f;
    begin_case("ethernet_reset_while_sending");
    f = request(last + 1, HOST_A, {op_write(16'h001F, 32'h1F1F), op_read(16'h001F)});
    last++;
    long_stall = 300;
    deliver(f);
    for (int waited = 0; !response_valid && waited < 20000; waited++)
      @(posedge ethernet_clock);
    wait_cycles(100);
    reset_ethernet(4);
    long_stall = 0;
    check_word("no response from the cut transmission", inbox.size(), 0);
    exchange(f, p);
    check_header(p, 8'd0, 7, last, HOST_A, 1'b1, last);
    check_word("cached read value", p.words[6], 32'h1F1F);
    check_word("write executed once", count_writes(core_writes, 16'h001F, 32'h1F1F), 1);
  endtask

  // Reset the Ethernet domain at each cycle of a 10-word response, then read another register
  task automatic case_ethernet_reset_in_response();
    packet_t p;
    frame_t  f;
    words_t  t;
    int      mixed = 0;
    int      cut = 0;
    begin_case("ethernet_reset_in_response");
    stall_limit = 0;
    tail_cycles = 12;
    for (int offset = 0; offset < 56; offset++) begin
      logic [31:0] base = 32'h5500_0000 | (offset << 8);
      t.delete();
      for (int i = 0; i < 4; i++)
        t = {t, op_write(16'h001C + 16'(i & 1), base + i)};
      t = {t, op_read(16'h001C)};
      f = request(last + 1, HOST_A, t);
      last++;
      deliver(f);
      for (int waited = 0; !response_valid && waited < 20000; waited++)
        @(posedge ethernet_clock);
      wait_cycles(offset);
      reset_ethernet(1);
      if (inbox.size() == 0)
        cut++;
      inbox.delete();

      // repeat the request, whose response the host may have lost
      exchange(f, p);
      if (p.words[0] !== {8'd1, 8'd0, 16'd10} || p.words[1] !== last || p.words[9] !== base + 2)
        mixed++;

      // read another register as the next request
      exchange(request(last + 1, HOST_A, {op_write(16'h001D, base + 9), op_read(16'h001D)}), p);
      last++;
      if (p.words[0] !== {8'd1, 8'd0, 16'd7} || p.words[1] !== last || p.words[6] !== base + 9)
        mixed++;
    end
    stall_limit = 6;
    tail_cycles = 0;
    $display("  %0d of 56 responses cut by the reset", cut);
    check_word("answers that belong to another request", mixed, 0);
    check("resets fell both inside and after the response", cut != 0 && cut != 56);
  endtask

  task automatic run_cases(string only);
    if (only == "" || only == "first_query") case_first_query();
    if (only == "" || only == "opcodes") case_opcodes();
    if (only == "" || only == "opcodes") case_replay_word_for_word();
    if (only == "" || only == "opcodes") case_stale();
    if (only == "" || only == "opcodes") case_reads_only();
    if (only == "" || only == "opcodes") case_malformed();
    if (only == "" || only == "opcodes") case_table_block_write_and_commit();
    if (only == "" || only == "opcodes") case_block_write_refused();
    if (only == "") case_repeat_during_execution();
    if (only == "") case_query_during_execution();
    if (only == "") case_replay_during_next_request();
    if (only == "") case_restart_with_request_in_flight();
    if (only == "") case_two_hosts_stale_read_back();
    if (only == "") case_sequence_wrap();
    if (only == "") case_ethernet_reset_mid_request();
    if (only == "") case_core_reset_mid_transfer();
    if (only == "") case_core_clock_stop();
    if (only == "") case_core_clock_lost();
    if (only == "") case_monitor_bus();
    if (only == "") case_core_in_reset_no_offer();
    if (only == "") case_board_address_after_response();
    if (only == "") case_mdio_access();
    if (only == "") case_local_registers();
    if (only == "") case_echo();
    if (only == "") case_ethernet_reset_while_sending();
    if (only == "" || only == "ethernet_reset_in_response") case_ethernet_reset_in_response();
    if (only == "" || only == "random") case_ethernet_reset_random();
    if (only == "" || only == "random") case_core_down_random();
  endtask
