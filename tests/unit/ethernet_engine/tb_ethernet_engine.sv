// Request engine and bus bridge testbench

module tb_ethernet_engine;

  // clocks
  logic ethernet_clock = 1'b0;
  logic core_clock = 1'b0;
  logic monitor_clock = 1'b0;
  bit   core_running = 1'b1;

  always #4.000 ethernet_clock = !ethernet_clock;
  always #4.158 if (core_running) core_clock = !core_clock;
  always #12.903 monitor_clock = !monitor_clock;

  logic ethernet_reset = 1'b1;
  logic core_reset = 1'b0;
  logic core_up = 1'b1;
  logic monitor_reset = 1'b0;

  // engine ports
  logic        slot_valid;
  logic        slot_echo;
  logic [47:0] slot_mac;
  logic [31:0] slot_ip;
  logic [15:0] slot_port;
  logic [10:0] slot_bytes;
  logic [8:0]  engine_slot_word;
  logic [8:0]  slot_word;
  logic [31:0] slot_data;
  logic        slot_release;

  logic        response_valid;
  logic [47:0] response_mac;
  logic [31:0] response_ip;
  logic [15:0] response_port;
  logic [8:0]  response_words;
  logic [8:0]  response_word = '0;
  logic [31:0] response_data;
  logic        response_sent = 1'b0;

  logic        echo_valid;
  logic [47:0] echo_mac;
  logic [31:0] echo_ip;
  logic [10:0] echo_bytes;
  logic [8:0]  echo_word = '0;
  logic        echo_sent = 1'b0;

  logic        core_request, core_write, core_done, core_error;
  logic [15:0] core_address;
  logic [31:0] core_write_data, core_read_data;
  logic [1:0]  core_reason;
  logic        monitor_request, monitor_write, monitor_done, monitor_error;
  logic [15:0] monitor_address;
  logic [31:0] monitor_write_data, monitor_read_data;
  logic [1:0]  monitor_reason;

  logic        core_target_request, core_target_write;
  logic [15:0] core_target_address;
  logic [31:0] core_target_write_data;
  logic        core_target_done = 1'b0, core_target_error = 1'b0;
  logic [1:0]  core_target_reason = '0;
  logic [31:0] core_target_read_data = '0;
  logic        monitor_target_request, monitor_target_write;
  logic [15:0] monitor_target_address;
  logic [31:0] monitor_target_write_data;
  logic        monitor_target_done = 1'b0, monitor_target_error = 1'b0;
  logic [1:0]  monitor_target_reason = '0;
  logic [31:0] monitor_target_read_data = '0;

  logic [47:0] board_mac, readout_mac;
  logic [31:0] board_ip, readout_ip;
  logic [15:0] readout_port;
  logic [15:0] rejected = 16'h0017;

  logic        mdio_start, mdio_write, mdio_busy;
  logic [4:0]  mdio_phy_address, mdio_register;
  logic [15:0] mdio_write_data, mdio_read_data;

  localparam logic [47:0] MAC = 48'h02_53_4C_00_00_01;
  localparam logic [31:0] IP  = 32'hC0A8_0A_0A;

  sl_request_engine #(.MAC_ADDRESS(MAC), .IP_ADDRESS(IP)) engine (
    .clk (ethernet_clock), .rst (ethernet_reset),
    .slot_valid, .slot_echo, .slot_mac, .slot_ip, .slot_port, .slot_bytes,
    .slot_word (engine_slot_word), .slot_data, .slot_release,
    .response_valid, .response_mac, .response_ip, .response_port, .response_words,
    .response_word, .response_data, .response_sent,
    .echo_valid, .echo_mac, .echo_ip, .echo_bytes, .echo_sent,
    .core_request, .core_write, .core_address, .core_write_data,
    .core_done, .core_error, .core_reason, .core_read_data,
    .monitor_request, .monitor_write, .monitor_address, .monitor_write_data,
    .monitor_done, .monitor_error, .monitor_reason, .monitor_read_data,
    .board_mac, .board_ip, .readout_mac, .readout_ip, .readout_port, .rejected,
    .mdio_start, .mdio_write, .mdio_phy_address, .mdio_register, .mdio_write_data,
    .mdio_busy, .mdio_read_data
  );

  // the wrapper's echo mux
  assign slot_word = echo_valid ? echo_word : engine_slot_word;

  sl_bus_bridge core_bridge (
    .clk (ethernet_clock), .rst (ethernet_reset),
    .request (core_request), .write (core_write), .address (core_address),
    .write_data (core_write_data), .done (core_done), .error (core_error),
    .reason (core_reason), .read_data (core_read_data),
    .target_clock (core_clock), .target_up (core_up),
    .target_request (core_target_request), .target_write (core_target_write),
    .target_address (core_target_address), .target_write_data (core_target_write_data),
    .target_done (core_target_done), .target_error (core_target_error),
    .target_reason (core_target_reason), .target_read_data (core_target_read_data)
  );

  sl_bus_bridge monitor_bridge (
    .clk (ethernet_clock), .rst (ethernet_reset),
    .request (monitor_request), .write (monitor_write), .address (monitor_address),
    .write_data (monitor_write_data), .done (monitor_done), .error (monitor_error),
    .reason (monitor_reason), .read_data (monitor_read_data),
    .target_clock (monitor_clock), .target_up (!monitor_reset),
    .target_request (monitor_target_request), .target_write (monitor_target_write),
    .target_address (monitor_target_address), .target_write_data (monitor_target_write_data),
    .target_done (monitor_target_done), .target_error (monitor_target_error),
    .target_reason (monitor_target_reason), .target_read_data (monitor_target_read_data)
  );

  // ---------------------------------------------------------------------------------------------
  // checks

  int    passed = 0;
  int    failed = 0;
  bit    corrupt = 1'b0;
  string case_name = "start";

  function automatic void failure(string text);
    failed++;
    $display("FAIL  %s: %s (at %0t ns)", case_name, text, $time / 1000);
  endfunction

  function automatic void check(string what, bit condition);
    if (corrupt)
      condition = !condition;
    if (condition)
      passed++;
    else
      failure(what);
  endfunction

  function automatic void check_word(string what, logic [31:0] seen, logic [31:0] expected);
    if (corrupt)
      seen = seen ^ 32'h1;
    if (seen === expected)
      passed++;
    else
      failure($sformatf("%s is %h, expected %h", what, seen, expected));
  endfunction

  // ---------------------------------------------------------------------------------------------
  // receive places

  typedef struct {
    bit          echo;
    logic [47:0] mac;
    logic [31:0] ip;
    logic [15:0] port;
    int          bytes;
    logic [31:0] words [$];
  } frame_t;

  frame_t places [$];
  int     dropped = 0;
  logic [31:0] place_data_delay;

  function automatic logic [31:0] place_word(int index);
    if (places.size() == 0 || index >= (places[0].bytes + 3) / 4 || index >= places[0].words.size())
      return '0;
    return places[0].words[index];
  endfunction

  always @(posedge ethernet_clock) begin
    place_data_delay <= place_word(int'(slot_word));
    slot_data        <= place_data_delay;
    if (slot_release && places.size() != 0)
      void'(places.pop_front());
    if (ethernet_reset)
      places.delete();
  end

  always_comb begin
    slot_valid = places.size() != 0;
    slot_echo  = slot_valid && places[0].echo;
    slot_mac   = slot_valid ? places[0].mac : '0;
    slot_ip    = slot_valid ? places[0].ip : '0;
    slot_port  = slot_valid ? places[0].port : '0;
    slot_bytes = slot_valid ? 11'(places[0].bytes) : '0;
  end

  task automatic deliver(frame_t frame);
    @(negedge ethernet_clock);
    if (places.size() < 2)
      places.push_back(frame);
    else
      dropped++;
  endtask

  // ---------------------------------------------------------------------------------------------
  // transmitter with stalls

  typedef struct {
    logic [47:0] mac;
    logic [31:0] ip;
    logic [15:0] port;
    logic [31:0] words [$];
  } packet_t;

  packet_t inbox [$];
  packet_t echoes [$];
  int      stall_limit = 6;
  bit      lose_next_response = 1'b0;
  int      long_stall = 0;
  int      tail_cycles = 0;
  int      resets_seen = 0;

  task automatic stall();
    repeat ($urandom_range(stall_limit)) @(posedge ethernet_clock);
  endtask

  // count reset cycles
  always @(posedge ethernet_clock)
    if (ethernet_reset)
      resets_seen <= resets_seen + 1;

  // A reset at any point of a frame cuts it, so the frame is dropped and
  // never reported as sent. sl_ethernet_transmit does the same.
  initial begin : transmitter
    packet_t packet;
    int      resets_at_start;
    forever begin
      @(posedge ethernet_clock);
      resets_at_start = resets_seen;
      if (ethernet_reset) begin
        response_sent = 1'b0;
        echo_sent     = 1'b0;
      end else if (response_valid) begin
        packet.mac  = response_mac;
        packet.ip   = response_ip;
        packet.port = response_port;
        packet.words.delete();
        stall();
        repeat (long_stall) @(posedge ethernet_clock);
        for (int w = 0; w < int'(response_words) && resets_seen == resets_at_start; w++) begin
          @(negedge ethernet_clock);
          response_word = 9'(w);
          repeat (2) @(posedge ethernet_clock);
          @(negedge ethernet_clock);
          packet.words.push_back(response_data);
          if ($urandom_range(7) == 0)
            stall();
        end
        stall();
        repeat (tail_cycles) @(posedge ethernet_clock);
        @(negedge ethernet_clock);
        if (resets_seen == resets_at_start && !ethernet_reset) begin
          response_sent = 1'b1;
          @(negedge ethernet_clock);
          response_sent = 1'b0;
          if (lose_next_response)
            lose_next_response = 1'b0;
          else
            inbox.push_back(packet);
        end
      end else if (echo_valid) begin
        packet.mac  = echo_mac;
        packet.ip   = echo_ip;
        packet.port = '0;
        packet.words.delete();
        stall();
        for (int w = 0; w < (int'(echo_bytes) + 3) / 4 && resets_seen == resets_at_start; w++) begin
          @(negedge ethernet_clock);
          echo_word = 9'(w);
          repeat (2) @(posedge ethernet_clock);
          @(negedge ethernet_clock);
          packet.words.push_back(slot_data);
        end
        @(negedge ethernet_clock);
        if (resets_seen == resets_at_start && !ethernet_reset) begin
          echo_sent = 1'b1;
          @(negedge ethernet_clock);
          echo_sent = 1'b0;
          echoes.push_back(packet);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // core bus slave, with waits, refusals, resets and the table registers

  typedef struct {
    logic [15:0] address;
    logic [31:0] data;
  } access_t;

  logic [31:0] core_registers [logic [15:0]];
  access_t     core_writes [$];
  access_t     table_writes [$];
  logic [31:0] table_address = '0;
  logic        active_bank = 1'b0;
  logic        commit_pending = 1'b0;
  logic        commit_bank = 1'b0;
  int          strobe_phase = 0;
  int          core_wait = -1;
  int          slow_cycles = 300;
  bit          core_wait_random = 1'b1;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_data;
  int          unstable = 0;

  // Slow registers at 0x0100 to 0x01FF wait for slow_cycles before they are taken
  function automatic int core_waits(logic [15:0] address);
    if (address[15:8] == 8'h01)
      return slow_cycles;
    return core_wait_random ? $urandom_range(4) : 0;
  endfunction

  always @(posedge core_clock) begin
    core_target_done      <= 1'b0;
    core_target_error     <= 1'b0;
    core_target_reason    <= '0;
    core_target_read_data <= '0;

    strobe_phase = (strobe_phase + 1) % 3;
    if (strobe_phase == 0 && commit_pending) begin
      active_bank    <= commit_bank;
      commit_pending <= 1'b0;
    end

    // forget a transfer that the bridge withdrew
    if (!core_target_request)
      core_wait = -1;

    if (core_target_request && !core_target_done) begin
      if (core_wait >= 0 && (core_target_write !== held_write || core_target_address !== held_address
                              || core_target_write_data !== held_data))
        unstable++;
      held_write   = core_target_write;
      held_address = core_target_address;
      held_data    = core_target_write_data;
      if (core_reset) begin
        core_target_done   <= 1'b1;
        core_target_error  <= 1'b1;
        core_target_reason <= 2'd2;
        core_wait = -1;
      end else if (core_wait < 0) begin
        core_wait = core_waits(core_target_address);
      end else if (core_wait > 0) begin
        core_wait--;
      end else begin
        core_wait = -1;
        core_target_done <= 1'b1;
        case (core_target_address) inside
          16'h0000: if (core_target_write) begin
                      core_target_error  <= 1'b1;
                      core_target_reason <= 2'd1;
                    end else begin
                      core_target_read_data <= 32'h534C3031;
                    end
          16'h0020: if (core_target_write) begin
                      core_target_error  <= 1'b1;
                      core_target_reason <= 2'd1;
                    end else begin
                      core_target_read_data <= {31'd0, active_bank};
                    end
          16'h0021: if (core_target_write) begin
                      core_writes.push_back('{core_target_address, core_target_write_data});
                      if (core_target_write_data[0] != active_bank) begin
                        commit_pending <= 1'b1;
                        commit_bank    <= core_target_write_data[0];
                      end
                    end else begin
                      core_target_error  <= 1'b1;
                      core_target_reason <= 2'd1;
                    end
          16'h0022: if (core_target_write) begin
                      core_writes.push_back('{core_target_address, core_target_write_data});
                      table_address = core_target_write_data;
                    end else begin
                      core_target_read_data <= table_address;
                    end
          16'h0023: if (!core_target_write || core_target_write_data[31:18] != 0) begin
                      core_target_error  <= 1'b1;
                      core_target_reason <= 2'd1;
                    end else begin
                      core_writes.push_back('{core_target_address, core_target_write_data});
                      table_writes.push_back('{table_address[15:0], core_target_write_data});
                      table_address[10:0] = table_address[10:0] + 11'd1;
                    end
          [16'h0010:16'h001F], [16'h0100:16'h01FF]:
                    if (core_target_write) begin
                      core_writes.push_back('{core_target_address, core_target_write_data});
                      core_registers[core_target_address] = core_target_write_data;
                    end else begin
                      core_target_read_data <= core_registers.exists(core_target_address)
                                               ? core_registers[core_target_address] : 32'hC0DE0000 | 32'(core_target_address);
                    end
          default: begin
                    core_target_error  <= 1'b1;
                    core_target_reason <= 2'd1;
                  end
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // monitor bus slave with a busy flash command

  logic [31:0] monitor_registers [logic [15:0]];
  access_t     monitor_writes [$];
  int          flash_busy = 0;
  int          monitor_wait = -1;

  always @(posedge monitor_clock) begin
    monitor_target_done      <= 1'b0;
    monitor_target_error     <= 1'b0;
    monitor_target_reason    <= '0;
    monitor_target_read_data <= '0;
    if (flash_busy > 0)
      flash_busy--;

    if (monitor_target_request && !monitor_target_done) begin
      if (monitor_reset) begin
        monitor_target_done   <= 1'b1;
        monitor_target_error  <= 1'b1;
        monitor_target_reason <= 2'd2;
        monitor_wait = -1;
      end else if (monitor_wait < 0) begin
        monitor_wait = $urandom_range(3);
      end else if (monitor_wait > 0) begin
        monitor_wait--;
      end else begin
        monitor_wait = -1;
        monitor_target_done <= 1'b1;
        case (monitor_target_address) inside
          16'h0300, [16'h0340:16'h037F]:
            if (monitor_target_write && flash_busy > 0 && monitor_target_address != 16'h0300) begin
              monitor_target_error  <= 1'b1;
              monitor_target_reason <= 2'd3;
            end else if (monitor_target_write) begin
              monitor_writes.push_back('{monitor_target_address, monitor_target_write_data});
              monitor_registers[monitor_target_address] = monitor_target_write_data;
            end else begin
              monitor_target_read_data <= monitor_registers.exists(monitor_target_address)
                                          ? monitor_registers[monitor_target_address] : 32'd0;
            end
          16'h0301:
            if (!monitor_target_write) begin
              monitor_target_error  <= 1'b1;
              monitor_target_reason <= 2'd1;
            end else if (flash_busy > 0) begin
              monitor_target_error  <= 1'b1;
              monitor_target_reason <= 2'd3;
            end else begin
              monitor_writes.push_back('{monitor_target_address, monitor_target_write_data});
              flash_busy = 400;
            end
          16'h0302:
            if (monitor_target_write) begin
              monitor_target_error  <= 1'b1;
              monitor_target_reason <= 2'd1;
            end else begin
              monitor_target_read_data <= {31'd0, flash_busy > 0};
            end
          default: begin
            monitor_target_error  <= 1'b1;
            monitor_target_reason <= 2'd1;
          end
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // MDIO stand-in: an access takes 200 cycles, a read returns {PHY address, register, 6'h2A}

  int          mdio_count = 0;
  logic [15:0] mdio_value = '0;
  access_t     mdio_writes [$];

  assign mdio_busy      = mdio_count != 0;
  assign mdio_read_data = mdio_value;

  always @(posedge ethernet_clock) begin
    if (mdio_count != 0)
      mdio_count <= mdio_count - 1;
    if (mdio_start) begin
      mdio_count <= 200;
      if (mdio_write)
        mdio_writes.push_back('{{6'd0, mdio_phy_address, mdio_register}, {16'd0, mdio_write_data}});
      else
        mdio_value <= {mdio_phy_address, mdio_register, 6'h2A};
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Rules watched in every cycle: the engine holds a place until its response has left

  int bus_while_sending = 0;
  int release_while_sending = 0;
  logic core_request_last = 1'b0;

  always @(posedge ethernet_clock) begin
    core_request_last <= core_request;
    if (response_valid && core_request && !core_request_last)
      bus_while_sending++;
    if (response_valid && slot_release && !response_sent)
      release_while_sending++;
  end

  // ---------------------------------------------------------------------------------------------
  // host side

  localparam logic [3:0] READ   = 4'd1;
  localparam logic [3:0] WRITE  = 4'd2;
  localparam logic [3:0] BLOCK  = 4'd3;
  localparam logic [3:0] COMMIT = 4'd4;
  localparam logic [3:0] QUERY  = 4'd5;

  typedef logic [31:0] words_t [$];

  function automatic words_t op_read(logic [15:0] address);
    return '{{READ, 12'd0, address}};
  endfunction

  function automatic words_t op_write(logic [15:0] address, logic [31:0] data);
    return '{{WRITE, 12'd0, address}, data};
  endfunction

  function automatic words_t op_block(logic [31:0] table_word, words_t data);
    words_t transfer = '{{BLOCK, 12'(data.size()), 16'd0}, table_word};
    foreach (data[i])
      transfer.push_back(data[i]);
    return transfer;
  endfunction

  function automatic words_t op_commit(bit bank);
    return '{{COMMIT, 27'd0, bank}};
  endfunction

  function automatic words_t op_query();
    return '{{QUERY, 28'd0}};
  endfunction

  function automatic frame_t request(logic [31:0] number, logic [15:0] tag, words_t transfers, int host = 0);
    frame_t frame;
    frame.echo = 1'b0;
    frame.mac  = 48'h02_00_00_00_00_10 + 48'(host);
    frame.ip   = 32'hC0A8_0A_64 + 32'(host);
    frame.port = 16'd40000 + 16'(host);
    frame.words = '{{8'd1, 8'd0, 16'(transfers.size() + 3)}, number, {tag, 16'd0}};
    foreach (transfers[i])
      frame.words.push_back(transfers[i]);
    frame.bytes = 4 * frame.words.size();
    return frame;
  endfunction

  task automatic expect_response(output packet_t packet, input int limit = 20000);
    int waited = 0;
    while (inbox.size() == 0 && waited < limit) begin
      @(posedge ethernet_clock);
      waited++;
    end
    if (inbox.size() == 0) begin
      check("a response arrives", 1'b0);
      packet.words = '{32'd0, 32'd0, 32'd0, 32'd0};
    end else begin
      packet = inbox.pop_front();
    end
  endtask

  task automatic exchange(frame_t frame, output packet_t packet, input int limit = 20000);
    deliver(frame);
    expect_response(packet, limit);
  endtask

  // Check the four header words of a response
  function automatic void check_header(packet_t packet, logic [7:0] status, int length,
                                       logic [31:0] number, logic [15:0] tag, bit last_valid,
                                       logic [31:0] last);
    check_word("word 0 (version, status, length)", packet.words[0], {8'd1, status, 16'(length)});
    check_word("response length", packet.words.size(), length);
    check_word("word 1 (number)", packet.words[1], number);
    check_word("word 2 (tag, last valid)", packet.words[2], {tag, 15'd0, last_valid});
    check_word("word 3 (last executed)", packet.words[3], last_valid ? last : 32'd0);
  endfunction

  function automatic logic [31:0] status_word(logic [3:0] opcode, logic [1:0] status, logic [15:0] value);
    return {opcode, 2'd0, status, 8'd0, value};
  endfunction

  function automatic int count_writes(access_t log [$], logic [15:0] address, logic [31:0] data);
    int count = 0;
    foreach (log[i])
      if (log[i].address == address && log[i].data == data)
        count++;
    return count;
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge ethernet_clock);
  endtask

  task automatic reset_ethernet(int cycles);
    @(negedge ethernet_clock);
    ethernet_reset = 1'b1;
    wait_cycles(cycles);
    @(negedge ethernet_clock);
    ethernet_reset = 1'b0;
  endtask

  task automatic begin_case(string name);
    case_name = name;
    $display("case %s", name);
    $fflush();
  endtask

  // Protocol record as the host side expects it
  logic [31:0] last = '0;
  bit          last_valid = 1'b0;

  `include "cases.svh"

  initial begin
    string only;
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    corrupt = $test$plusargs("corrupt");
    if (!$value$plusargs("case=%s", only))
      only = "";
    if (corrupt)
      $display("corrupt mode: every observation is altered, every check must fail");

    wait_cycles(20);
    @(negedge ethernet_clock);
    ethernet_reset = 1'b0;
    wait_cycles(20);

    run_cases(only);

    check("no bus transfer starts while a response is sent", bus_while_sending == 0);
    check("no place is released before its response has left", release_while_sending == 0);
    check("core bus signals held until done", unstable == 0);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "ethernet engine testbench failed");
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL  time-out of the whole testbench");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
