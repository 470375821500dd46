// Ethernet unit testbench at the RGMII pins

module tb_ethernet_pins;

  // clocks, the PHY's receive clock 100 ppm fast
  logic ethernet_clock = 1'b0;
  logic ethernet_clock_90 = 1'b0;
  logic rgmii_rx_clock = 1'b0;
  logic core_clock = 1'b0;
  logic monitor_clock = 1'b0;

  always #4.000 ethernet_clock = !ethernet_clock;
  always @(ethernet_clock) ethernet_clock_90 <= #2 ethernet_clock;
  always #3.9996 rgmii_rx_clock = !rgmii_rx_clock;
  always #4.158 core_clock = !core_clock;
  always #12.903 monitor_clock = !monitor_clock;

  logic ethernet_reset = 1'b1;
  logic core_up = 1'b1;
  logic monitor_reset = 1'b0;

  logic       rgmii_rx_control = 1'b0;
  logic [3:0] rgmii_rx_data = '0;
  logic       rgmii_tx_clock;
  logic       rgmii_tx_control;
  logic [3:0] rgmii_tx_data;
  logic       mdio_clock;
  wire        mdio_data;

  logic        core_request, core_write;
  logic [15:0] core_address;
  logic [31:0] core_write_data;
  logic        core_done = 1'b0;
  logic        core_error = 1'b0;
  logic [1:0]  core_reason = '0;
  logic [31:0] core_read_data = '0;
  logic        monitor_request, monitor_write;
  logic [15:0] monitor_address;
  logic [31:0] monitor_write_data;
  logic        monitor_done = 1'b0;
  logic        monitor_error = 1'b0;
  logic [1:0]  monitor_reason = '0;
  logic [31:0] monitor_read_data = '0;

  logic        event_ready = 1'b0;
  logic [5:0]  event_word;
  logic [31:0] event_data;
  logic        event_release;
  logic [15:0] receive_frames_gray;

  localparam logic [47:0] BOARD_MAC = 48'h02_53_4C_00_00_01;
  localparam logic [31:0] BOARD_IP  = 32'hC0A8_0A_0A;
  localparam logic [47:0] HOST_MAC  = 48'h02_00_00_00_00_10;
  localparam logic [31:0] HOST_IP   = 32'hC0A8_0A_64;

  sl_ethernet #(.MAC_ADDRESS(BOARD_MAC), .IP_ADDRESS(BOARD_IP)) dut (
    .ethernet_clock, .ethernet_clock_90, .ethernet_reset,
    .rgmii_rx_clock, .rgmii_rx_control, .rgmii_rx_data,
    .rgmii_tx_clock, .rgmii_tx_control, .rgmii_tx_data,
    .mdio_clock, .mdio_data, .phy_ready (1'b1),
    .core_clock, .core_up,
    .core_request, .core_write, .core_address, .core_write_data,
    .core_done, .core_error, .core_reason, .core_read_data,
    .monitor_clock, .monitor_reset,
    .monitor_request, .monitor_write, .monitor_address, .monitor_write_data,
    .monitor_done, .monitor_error, .monitor_reason, .monitor_read_data,
    .event_ready, .event_word, .event_data, .event_release,
    .receive_frames_gray
  );

  assign (weak0, weak1) mdio_data = 1'b1;

  // checks
  int passed = 0;
  int failed = 0;
  bit corrupt = 1'b0;

  function automatic void check(string what, bit condition);
    if (corrupt)
      condition = !condition;
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL  %s (at %0t ns)", what, $time / 1000);
    end
  endfunction

  // core register slave, no waits
  logic [31:0] core_registers [logic [15:0]];

  always @(posedge core_clock) begin
    core_done      <= core_request && !core_done;
    core_error     <= 1'b0;
    core_reason    <= '0;
    core_read_data <= '0;
    if (core_request && !core_done) begin
      if (core_write)
        core_registers[core_address] = core_write_data;
      else
        core_read_data <= core_registers.exists(core_address) ? core_registers[core_address] : 32'd0;
    end
  end

  // monitor slave that refuses everything
  always @(posedge monitor_clock) begin
    monitor_done   <= monitor_request && !monitor_done;
    monitor_error  <= monitor_request && !monitor_done;
    monitor_reason <= 2'd1;
  end

  // one readout event of 42 words, two cycles of read latency
  logic [31:0] event_delay;

  always @(posedge ethernet_clock) begin
    event_delay <= 32'hE000_0000 | 32'(event_word);
    event_data  <= event_delay;
    if (event_release)
      event_ready <= 1'b0;
  end

  // ---------------------------------------------------------------------------------------------
  // frames

  typedef logic [7:0] bytes_t [$];

  function automatic logic [31:0] crc32(bytes_t data);
    logic [31:0] crc = '1;
    foreach (data[i]) begin
      crc ^= 32'(data[i]);
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic logic [15:0] checksum(bytes_t data);
    logic [31:0] sum = 0;
    for (int i = 0; i < data.size(); i += 2)
      sum += {data[i], i + 1 < data.size() ? data[i + 1] : 8'd0};
    while (sum[31:16] != 0)
      sum = sum[15:0] + sum[31:16];
    return ~sum[15:0];
  endfunction

  function automatic void put(ref bytes_t data, input logic [63:0] value, input int count);
    for (int i = count - 1; i >= 0; i--)
      data.push_back(value[8 * i +: 8]);
  endfunction

  function automatic bytes_t ipv4(logic [47:0] destination_mac, logic [31:0] destination_ip,
                                  logic [7:0] protocol, bytes_t payload);
    bytes_t frame, header;
    put(frame, destination_mac, 6);
    put(frame, HOST_MAC, 6);
    put(frame, 16'h0800, 2);
    put(header, 32'h4500_0000 | (20 + payload.size()), 4);
    put(header, 32'h0000_4000, 4);
    put(header, {8'd64, protocol, 16'd0}, 4);
    put(header, HOST_IP, 4);
    put(header, destination_ip, 4);
    {header[10], header[11]} = checksum(header);
    frame = {frame, header, payload};
    return frame;
  endfunction

  function automatic bytes_t udp_request(logic [31:0] destination_ip, logic [31:0] words [$]);
    bytes_t payload;
    put(payload, {16'd50000, 16'd21324}, 4);
    put(payload, {16'(8 + 4 * words.size()), 16'd0}, 4);
    foreach (words[i])
      put(payload, words[i], 4);
    return ipv4(BOARD_MAC, destination_ip, 8'd17, payload);
  endfunction

  // Send a frame with preamble, padding and FCS on the receive pins
  task automatic send(bytes_t frame);
    bytes_t line;
    logic [31:0] fcs;
    while (frame.size() < 60)
      frame.push_back(8'd0);
    fcs = crc32(frame);
    line = '{8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hD5};
    line = {line, frame, fcs[7:0], fcs[15:8], fcs[23:16], fcs[31:24]};
    foreach (line[i]) begin
      @(negedge rgmii_rx_clock);
      #1;
      rgmii_rx_control = 1'b1;
      rgmii_rx_data    = line[i][3:0];
      @(posedge rgmii_rx_clock);
      #1;
      rgmii_rx_data = line[i][7:4];
    end
    @(negedge rgmii_rx_clock);
    #1;
    rgmii_rx_control = 1'b0;
    rgmii_rx_data    = '0;
    repeat (12) @(posedge rgmii_rx_clock);
  endtask

  // Collect transmitted frames, checking the preamble and the FCS
  // While cut_allowed is set, a frame that a reset cut short is counted and dropped.
  bytes_t sent [$];
  bit     cut_allowed = 1'b0;
  int     cut_frames = 0;

  function automatic bit whole_frame(bytes_t line);
    if (line.size() < 72)
      return 1'b0;
    return crc32(line[8:line.size() - 5])
           == {line[line.size() - 1], line[line.size() - 2], line[line.size() - 3], line[line.size() - 4]};
  endfunction

  initial begin : receiver
    bytes_t line;
    logic [3:0] low;
    forever begin
      @(posedge rgmii_tx_clock);
      if (rgmii_tx_control) begin
        low = rgmii_tx_data;
        @(negedge rgmii_tx_clock);
        line.push_back({rgmii_tx_data, low});
      end else if (line.size() != 0 && cut_allowed && !whole_frame(line)) begin
        cut_frames++;
        line.delete();
      end else if (line.size() != 0) begin
        bytes_t frame;
        logic [31:0] fcs;
        check("preamble and start delimiter", line.size() > 12 && line[7] == 8'hD5
                                              && {line[0], line[1], line[2], line[3], line[4], line[5], line[6]}
                                                 == {7{8'h55}});
        frame = line[8:line.size() - 5];
        fcs = {line[line.size() - 1], line[line.size() - 2], line[line.size() - 3], line[line.size() - 4]};
        check("frame check sequence", fcs == crc32(frame));
        sent.push_back(frame);
        line.delete();
      end
    end
  end

  task automatic expect_frame(output bytes_t frame);
    int waited = 0;
    while (sent.size() == 0 && waited < 20000) begin
      @(posedge ethernet_clock);
      waited++;
    end
    if (sent.size() == 0) begin
      check("a frame is sent", 1'b0);
      frame = {};
      repeat (64) frame.push_back(8'd0);
    end else begin
      frame = sent.pop_front();
    end
  endtask

  function automatic logic [31:0] field(bytes_t frame, int offset, int count);
    logic [31:0] value = 0;
    for (int i = 0; i < count; i++)
      value = {value[23:0], offset + i < frame.size() ? frame[offset + i] : 8'd0};
    return value;
  endfunction

  // Check the headers of a UDP frame to the host and return its payload words
  function automatic void take_udp(bytes_t frame, logic [31:0] source_ip, output logic [31:0] words [$]);
    int length = field(frame, 38, 2);
    check("UDP to the host MAC", {field(frame, 0, 2), field(frame, 2, 4)} == {16'd0, HOST_MAC});
    check("UDP from the board MAC", {field(frame, 6, 2), field(frame, 8, 4)} == {16'd0, BOARD_MAC});
    check("IPv4 header checksum", checksum(frame[14:33]) == 16'd0);
    check("IPv4 source and destination", field(frame, 26, 4) == source_ip && field(frame, 30, 4) == HOST_IP);
    check("UDP ports", field(frame, 34, 2) == 21324 && field(frame, 36, 2) == 50000);
    words.delete();
    for (int i = 0; i < (length - 8) / 4; i++)
      words.push_back(field(frame, 42 + 4 * i, 4));
  endfunction

  initial begin
    bytes_t frame;
    bytes_t payload;
    logic [31:0] words [$];
    bit same;

    corrupt = $test$plusargs("corrupt");
    repeat (20) @(posedge ethernet_clock);
    ethernet_reset = 1'b0;
    repeat (100) @(posedge ethernet_clock);

    $display("case arp");
    put(frame, 48'hFFFF_FFFF_FFFF, 6);
    put(frame, HOST_MAC, 6);
    put(frame, 64'h0806_0001_0800_0604, 8);
    put(frame, 16'd1, 2);
    put(frame, HOST_MAC, 6);
    put(frame, HOST_IP, 4);
    put(frame, 48'd0, 6);
    put(frame, BOARD_IP, 4);
    send(frame);
    expect_frame(frame);
    check("ARP reply to the host", field(frame, 0, 2) == HOST_MAC[47:32] && field(frame, 12, 2) == 16'h0806
                                   && field(frame, 20, 2) == 16'd2);
    check("ARP reply carries the board addresses", field(frame, 22, 4) == BOARD_MAC[47:16]
                                                   && field(frame, 28, 4) == BOARD_IP);

    $display("case query");
    send(udp_request(BOARD_IP, '{32'h0100_0004, 32'd42, 32'h5A5A_0000, 32'h5000_0000}));
    expect_frame(frame);
    take_udp(frame, BOARD_IP, words);
    check("query answer", words.size() == 4 && words[0] == 32'h0102_0004 && words[1] == 32'd42
                          && words[2] == 32'h5A5A_0000 && words[3] == 32'd0);

    $display("case core_register");
    send(udp_request(BOARD_IP, '{32'h0100_0006, 32'd1, 32'h5A5A_0000, 32'h2000_0010, 32'hCAFE_F00D,
                                 32'h1000_0010}));
    expect_frame(frame);
    take_udp(frame, BOARD_IP, words);
    check("executed write and read through the core bridge", words.size() == 7 && words[0] == 32'h0100_0007
                                 && words[4] == 32'h2000_0010 && words[5] == 32'h1000_0010 && words[6] == 32'hCAFE_F00D);

    $display("case echo");
    payload.delete();
    put(payload, 64'h0800_0000_1234_0001, 8);
    for (int i = 0; i < 40; i++)
      payload.push_back(8'(i * 7));
    {payload[2], payload[3]} = checksum(payload);
    send(ipv4(BOARD_MAC, BOARD_IP, 8'd1, payload));
    expect_frame(frame);
    check("echo reply is ICMP from the board", field(frame, 23, 1) == 8'd1 && field(frame, 26, 4) == BOARD_IP
                                               && field(frame, 30, 4) == HOST_IP);
    check("echo reply type and identifier", field(frame, 34, 1) == 8'd0 && field(frame, 38, 4) == 32'h1234_0001);
    same = frame.size() >= 82;
    for (int i = 0; i < 40 && same; i++)
      same = frame[42 + i] == payload[8 + i];
    check("echo reply data", same);
    check("ICMP checksum", frame.size() >= 82 && checksum(frame[34:81]) == 16'd0);

    $display("case board_ip");
    send(udp_request(BOARD_IP, '{32'h0100_0005, 32'd2, 32'h5A5A_0000, 32'h2000_0202, 32'hC0A8_0A0B}));
    expect_frame(frame);
    take_udp(frame, BOARD_IP, words);
    check("address write executed, response from the old address", words.size() == 5 && words[4] == 32'h2000_0202);
    repeat (200) @(posedge ethernet_clock);
    send(udp_request(BOARD_IP, '{32'h0100_0004, 32'd43, 32'h5A5A_0000, 32'h5000_0000}));
    repeat (3000) @(posedge ethernet_clock);
    check("request to the old address dropped", sent.size() == 0);
    send(udp_request(32'hC0A8_0A0B, '{32'h0100_0004, 32'd44, 32'h5A5A_0000, 32'h1000_0207}));
    expect_frame(frame);
    take_udp(frame, 32'hC0A8_0A0B, words);
    check("reads-only request to the new address", words.size() == 6 && words[0] == 32'h0102_0006
                                                   && words[5] >= 32'd1);

    $display("case readout");
    send(udp_request(32'hC0A8_0A0B, '{32'h0100_000B, 32'd3, 32'h5A5A_0000,
                                      32'h2000_0203, 32'h0000_0200, 32'h2000_0204, 32'h0000_0010,
                                      32'h2000_0205, HOST_IP, 32'h2000_0206, 32'd50000}));
    expect_frame(frame);
    event_ready = 1'b1;
    expect_frame(frame);
    check("readout packet to the readout destination", field(frame, 0, 2) == 16'h0200 && field(frame, 2, 4) == 32'h10
                                                       && field(frame, 30, 4) == HOST_IP && field(frame, 36, 2) == 50000);
    check("readout packet payload", field(frame, 42, 4) == 32'hE000_0000 && field(frame, 42 + 41 * 4, 4) == 32'hE000_0029);

    // Reset the Ethernet domain at each byte of a 10-word read response, and
    // read another register in the first cycle after the reset
    $display("case ethernet_reset_in_response");
    repeat (200) @(posedge ethernet_clock);
    core_registers[16'h0012] = 32'h1212_0012;
    core_registers[16'h0013] = 32'h1313_0013;
    cut_allowed = 1'b1;
    begin
      int mixed = 0;
      int extra = 0;
      int whole = 0;
      for (int offset = 0; offset < 112; offset++) begin
        logic [31:0] number;
        number = 32'd1000 + 32'(2 * offset);
        send(udp_request(32'hC0A8_0A0B, '{32'h0100_0006, number, 32'h5A5A_0000,
                                          32'h1000_0012, 32'h1000_0012, 32'h1000_0012}));
        while (!rgmii_tx_control)
          @(posedge ethernet_clock);
        repeat (offset) @(posedge ethernet_clock);
        @(negedge ethernet_clock);
        ethernet_reset = 1'b1;
        repeat (1 + offset % 4) @(posedge ethernet_clock);
        @(negedge ethernet_clock);
        ethernet_reset = 1'b0;

        // drop what left before the reset while the next request goes out
        fork
          send(udp_request(32'hC0A8_0A0B, '{32'h0100_0004, number + 32'd1, 32'h5A5A_0000, 32'h1000_0013}));
          begin
            repeat (16) @(posedge rgmii_tx_clock);
            whole += sent.size();
            sent.delete();
          end
        join
        expect_frame(frame);
        take_udp(frame, 32'hC0A8_0A0B, words);
        if (words.size() != 6 || words[0] != 32'h0102_0006 || words[1] != number + 32'd1
            || words[4] != 32'h1000_0013 || words[5] != 32'h1313_0013)
          mixed++;
        repeat (20) @(posedge ethernet_clock);
        if (sent.size() != 0)
          extra++;
        sent.delete();
      end
      $display("  %0d responses cut, %0d left whole before the reset", cut_frames, whole);
      check("the request after the reset gets its own answer", mixed == 0);
      check("no further frame after that answer", extra == 0);
      check("resets fell both inside and after the response", cut_frames != 0 && whole != 0);
    end
    cut_allowed = 1'b0;

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "Ethernet pin testbench failed");
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL  time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
