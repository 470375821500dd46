// Host on the Ethernet port

module sl_tb_host
  import sl_tb_pkg::*;
(
  output logic       rgmii_rx_clock,
  output logic       rgmii_rx_control,
  output logic [3:0] rgmii_rx_data,
  input  logic       rgmii_tx_clock,
  input  logic       rgmii_tx_control,
  input  logic [3:0] rgmii_tx_data,
  input  logic       mdio_clock,
  inout  wire        mdio_data,
  input  logic       phy_reset_n
);

  timeunit 1ps;
  timeprecision 1ps;

  sl_tb_phy phy (
    .rx_clock    (rgmii_rx_clock),
    .rx_control  (rgmii_rx_control),
    .rx_data     (rgmii_rx_data),
    .tx_clock    (rgmii_tx_clock),
    .tx_control  (rgmii_tx_control),
    .tx_data     (rgmii_tx_data),
    .mdio_clock  (mdio_clock),
    .mdio_data   (mdio_data),
    .phy_reset_n (phy_reset_n)
  );

  localparam longint RESPONSE_TIMEOUT_PS = 60_000_000;
  localparam int     ATTEMPTS = 20;

  // addresses
  logic [47:0] board_mac = BOARD_MAC;
  logic [31:0] board_ip = BOARD_IP;
  logic [47:0] host_mac [2] = '{48'h02_48_4F_53_54_00, 48'h02_48_4F_53_54_01};
  logic [31:0] host_ip [2] = '{32'hC0A8_0A01, 32'hC0A8_0A02};
  logic [15:0] host_port [2] = '{16'd50000, 16'd50001};
  logic [15:0] host_tag [2];
  logic [31:0] host_next [2];
  bit          host_known [2];
  logic [47:0] readout_mac = '0;
  logic [31:0] readout_ip = '0;
  logic [15:0] readout_port = '0;

  // counters
  int failures;
  int retransmissions;
  int late_responses;
  int stale_recoveries;
  int responses;
  int arp_replies;
  int events_received;
  int quiet;
  bit planted_readout;
  int planted_word = 20;
  // The field image sends events of format version 2, two words longer
  int event_words = 42;
  bit phy_cut_allowed;
  int cut_frames;
  longint readout_byte_times;
  longint first_event_ps = -1;
  longint last_event_ps;

  // received and not yet claimed
  words_t response_words [$];
  int     response_host [$];
  bytes_t echo_replies [$];

  int frame_log;
  int readout_log;

  initial begin
    string folder;
    quiet = $test$plusargs("quiet_host");
    planted_readout = $test$plusargs("planted_readout");
    if ($test$plusargs("field_image"))
      event_words = 44;
    if ($value$plusargs("planted_readout_word=%d", planted_word))
      planted_readout = 1'b1;
    if (!$value$plusargs("stimulus=%s", folder))
      folder = ".";
    frame_log = $fopen({folder, "/frames.txt"}, "w");
    readout_log = $fopen({folder, "/readout.txt"}, "w");
  end

  task automatic fail(string what);
    failures++;
    if (failures <= 20)
      $display("[%0t] host: FAILED %s", $time, what);
  endtask

  task automatic note(string what);
    if (!quiet)
      $display("[%0t] host: %s", $time, what);
  endtask

  // send one frame through the PHY, with RX_ER on frame byte error_byte when it is not negative
  task automatic transmit(bytes_t frame, string label = "good", int error_byte = -1);
    transmit_line_error(frame, label, error_byte < 0 ? -1 : error_byte + 8);
  endtask

  // RX_ER on a byte of the line, where 0 to 6 are the preamble and 7 the start delimiter
  task automatic transmit_line_error(bytes_t frame, string label, int line_byte);
    phy.outgoing.push_back(frame);
    phy.outgoing_error.push_back(line_byte);
    phy.outgoing_note.push_back(label);
    $fdisplay(frame_log, "to %0d %s %s", $time, label, hex_of(frame));
  endtask

  function automatic bytes_t udp_frame(int h, bytes_t payload, logic [15:0] port = BOARD_PORT);
    return ethernet_frame(board_mac, host_mac[h], ETHERTYPE_IP,
                          ipv4_packet(host_ip[h], board_ip, 8'd17, udp_datagram(host_port[h], port, payload)));
  endfunction

  function automatic words_t request_words(logic [31:0] number, logic [15:0] tag, words_t transfers);
    words_t words = {header_word(0, 3 + transfers.size()), number, tag_word(tag)};
    foreach (transfers[i])
      words.push_back(transfers[i]);
    return words;
  endfunction

  function automatic bytes_t request_frame(int h, logic [31:0] number, logic [15:0] tag, words_t transfers);
    return udp_frame(h, words_to_bytes(request_words(number, tag, transfers)));
  endfunction

  // frames from the board
  task automatic take_readout(bytes_t frame, frame_info_t info, longint start, longint stop);
    string line;
    if (info.destination != readout_mac || info.source != board_mac || info.ip_tos != 0 ||
        info.ip_total != 16'(28 + 4 * event_words) || info.ip_identification != 0 || info.ip_flags != 16'h4000 ||
        info.ip_ttl != 64 || info.ip_source != board_ip || info.udp_length != 16'(8 + 4 * event_words) ||
        info.udp_checksum != 0 || frame.size() != 46 + 4 * event_words)
      fail($sformatf("readout packet headers: to %012h from %012h, IP total %0d id %0d flags %04h ttl %0d from %08h, UDP length %0d checksum %04h, %0d bytes",
                     info.destination, info.source, info.ip_total, info.ip_identification, info.ip_flags,
                     info.ip_ttl, info.ip_source, info.udp_length, info.udp_checksum, frame.size()));
    line = $sformatf("event %0d %0d", start, stop);
    for (int i = 0; i < event_words; i++)
      line = {line, $sformatf(" %08h", get32(frame, info.payload_first + 4 * i) ^
                                      (planted_readout && i == planted_word ? (planted_word == 20 ? 32'h0000_0100 : 32'h0000_0400) : 32'h0))};
    $fdisplay(readout_log, "%s", line);
    events_received++;
    if (first_event_ps < 0)
      first_event_ps = start;
    last_event_ps = stop;
  endtask

  task automatic take_response(bytes_t frame, frame_info_t info);
    words_t words;
    int     status;
    for (int h = 0; h < 2; h++)
      if (info.destination == host_mac[h] && info.ip_destination == host_ip[h] &&
          info.udp_destination == host_port[h]) begin
        words = bytes_to_words(frame, info.payload_first, info.payload_bytes);
        status = int'(words.size() > 0 ? words[0][23:16] : 8'hFF);
        if (info.source != board_mac || info.ip_source != board_ip || info.udp_checksum != 0)
          fail($sformatf("response headers from %012h %08h, UDP checksum %04h", info.source, info.ip_source,
                         info.udp_checksum));
        if (words.size() < 4 || words[0][31:24] != 8'd1 || int'(words[0][15:0]) != words.size() ||
            info.payload_bytes % 4 != 0 || status > MALFORMED ||
            (status != EXECUTED && status != ANSWERED && words.size() != 4))
          fail($sformatf("malformed response of %0d bytes, first word %08h", info.payload_bytes,
                         words.size() > 0 ? words[0] : 32'h0));
        responses++;
        response_words.push_back(words);
        response_host.push_back(h);
        return;
      end
    fail($sformatf("UDP packet from the board to %08h port %0d that no host expects", info.ip_destination,
                   info.udp_destination));
  endtask

  task automatic take_frame(bytes_t frame, longint start, longint stop);
    frame_info_t info = parse_frame(frame);
    longint byte_times = longint'(frame.size()) + 20;
    $fdisplay(frame_log, "from %0d %s %s", start, !info.fcs_good && phy_cut_allowed ? "cut" : "board",
              hex_of(frame));
    if (!info.fcs_good && phy_cut_allowed) begin
      cut_frames++;
      note($sformatf("frame of %0d bytes cut off by the reset", frame.size()));
      return;
    end
    if (!info.fcs_good || frame.size() < 64 || frame.size() > 1518) begin
      fail($sformatf("frame of %0d bytes from the board with %s", frame.size(),
                     info.fcs_good ? "a bad length" : "a bad frame check sequence"));
      return;
    end

    if (info.is_ip && info.ip_good && info.is_udp && info.udp_source == BOARD_PORT &&
        info.ip_destination == readout_ip && info.udp_destination == readout_port && readout_port != 0) begin
      readout_byte_times += byte_times;
      take_readout(frame, info, start, stop);
      return;
    end

    if (info.is_ip && info.ip_good && info.is_udp && info.udp_source == BOARD_PORT)
      take_response(frame, info);
    else if (info.is_arp && info.arp_operation == 16'd2) begin
      if (info.arp_sender_mac != board_mac || info.arp_sender_ip != board_ip || info.destination != info.arp_target_mac)
        fail($sformatf("ARP reply from %012h %08h to %012h", info.arp_sender_mac, info.arp_sender_ip,
                       info.destination));
      arp_replies++;
    end else if (info.is_ip && info.ip_good && info.is_icmp && frame[info.payload_first] == 8'd0) begin
      bytes_t message;
      for (int i = 0; i < info.payload_bytes; i++)
        message.push_back(frame[info.payload_first + i]);
      if (ones_sum(message, 0, message.size()) != 16'hFFFF || info.source != board_mac)
        fail("ICMP echo reply with a bad checksum or source");
      echo_replies.push_back(message);
    end else
      fail($sformatf("unexpected frame from the board: type %04h, %0d bytes, %s", info.kind, frame.size(),
                     hex_of(frame[0:(frame.size() > 48 ? 47 : frame.size() - 1)])));
  endtask

  initial forever begin
    bytes_t frame;
    longint start;
    longint stop;
    wait (phy.received.size() > 0);
    frame = phy.received.pop_front();
    start = phy.received_start.pop_front();
    stop = phy.received_end.pop_front();
    take_frame(frame, start, stop);
  end

  // request and response
  function automatic bit reads_only(words_t transfers);
    int i = 0;
    while (i < transfers.size()) begin
      if (transfers[i][31:28] != OP_READ && transfers[i][31:28] != OP_QUERY)
        return 1'b0;
      i++;
    end
    return 1'b1;
  endfunction

  function automatic bit response_fits(words_t words, logic [31:0] number, logic [15:0] tag, int kind);
    int status = int'(words[0][23:16]);
    if (words[1] != number || words[2][31:16] != tag)
      return 1'b0;
    if (kind == 1)
      return status == ANSWERED || status == MALFORMED;
    if (kind == 2)
      return status != ANSWERED;
    return 1'b1;
  endfunction

  // Wait for the response to one request. Other responses stay queued. Kind 1 takes only answers to
  // reads, kind 2 only answers to writes, kind 0 either.
  task automatic wait_response_body(int h, logic [31:0] number, logic [15:0] tag, int kind, longint timeout_ps,
                                    output words_t response, output bit found);
    longint deadline = $time + timeout_ps;
    found = 1'b0;
    forever begin
      for (int i = 0; i < response_words.size(); i++)
        if (response_host[i] == h && response_fits(response_words[i], number, tag, kind)) begin
          response = response_words[i];
          response_words.delete(i);
          response_host.delete(i);
          found = 1'b1;
          return;
        end
      if ($time >= deadline)
        return;
      #(40_000);
    end
  endtask

  // drop the responses that no request waits for any more
  task automatic drop_late_responses(int h);
    for (int i = response_words.size() - 1; i >= 0; i--)
      if (response_host[i] == h) begin
        late_responses++;
        note($sformatf("host %0d ignores a late response to number %08h tag %04h", h, response_words[i][1],
                       response_words[i][2][31:16]));
        response_words.delete(i);
        response_host.delete(i);
      end
  endtask

  task automatic send_request(int h, logic [31:0] number, logic [15:0] tag, words_t transfers,
                              string label = "good");
    transmit(request_frame(h, number, tag, transfers), label);
  endtask

  // Send until the response arrives, and follow a stale status with the next number
  task automatic request_body(int h, words_t transfers, output words_t results, output int status,
                              input longint timeout_ps);
    bit          reads = reads_only(transfers);
    logic [31:0] number = host_next[h];
    words_t      response;
    bit          found;
    int          attempt = 0;
    int          stale = 0;
    results = {};
    status = NO_ANSWER;
    forever begin
      send_request(h, number, host_tag[h], transfers);
      wait_response_body(h, number, host_tag[h], reads ? 1 : 2, timeout_ps, response, found);
      if (!found) begin
        attempt++;
        retransmissions++;
        note($sformatf("host %0d sends request %08h again after %0d us without a response", h, number,
                       timeout_ps / 1_000_000));
        if (attempt >= ATTEMPTS) begin
          fail($sformatf("no response to request %08h after %0d attempts", number, attempt));
          return;
        end
        continue;
      end
      status = int'(response[0][23:16]);
      for (int i = 4; i < response.size(); i++)
        results.push_back(response[i]);
      host_known[h] = response[2][0];
      if (reads) begin
        if (status != ANSWERED)
          fail($sformatf("request of reads only %08h got status %0d", number, status));
        return;
      end
      case (status)
        EXECUTED, INTERRUPTED: begin
          host_next[h] = number + 1;
          return;
        end
        STALE: begin
          stale++;
          stale_recoveries++;
          note($sformatf("host %0d got a stale status for %08h, last executed %08h", h, number, response[3]));
          if (stale > 4) begin
            fail("more than four stale statuses in a row");
            return;
          end
          number = response[3] + 1;
        end
        default: begin
          fail($sformatf("request %08h got status %0d", number, status));
          return;
        end
      endcase
    end
  endtask

  // Query until the answer with the new tag arrives, then number from the last executed request
  task automatic start_body(int h, logic [15:0] tag, longint timeout_ps, int attempts);
    words_t response;
    bit     found;
    host_tag[h] = tag;
    for (int attempt = 0; attempt < attempts; attempt++) begin
      send_request(h, 32'h0, tag, {transfer(OP_QUERY)});
      wait_response_body(h, 32'h0, tag, 1, timeout_ps, response, found);
      if (found) begin
        if (response[0][23:16] != ANSWERED)
          fail($sformatf("query answered with status %0d", response[0][23:16]));
        host_known[h] = response[2][0];
        host_next[h] = response[2][0] ? response[3] + 1 : {tag, 16'h0100};
        note($sformatf("host %0d started with tag %04h, last executed %s%08h, next number %08h", h, tag,
                       response[2][0] ? "" : "none, ", response[3], host_next[h]));
        drop_late_responses(h);
        return;
      end
    end
    fail($sformatf("host %0d got no answer to its query", h));
  endtask

  // register access for host 0
  int transfer_failures;

  function automatic words_t read_transfers(words_t addresses);
    words_t transfers;
    foreach (addresses[i])
      transfers.push_back(transfer(OP_READ, addresses[i][15:0]));
    return transfers;
  endfunction

  task automatic read_registers(words_t addresses, output words_t values, output int statuses[$]);
    words_t results;
    int     status;
    values = {};
    statuses = {};
    request(0, read_transfers(addresses), results, status);
    for (int i = 0; i < addresses.size(); i++) begin
      if (2 * i + 1 < results.size()) begin
        statuses.push_back(int'(results[2 * i][27:24]));
        values.push_back(results[2 * i + 1]);
      end else begin
        statuses.push_back(NO_ANSWER);
        values.push_back(32'hDEAD_BEEF);
      end
    end
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] value, output int status);
    words_t values;
    int     statuses [$];
    read_registers({32'(address)}, values, statuses);
    value = values[0];
    status = statuses[0];
  endtask

  // one request that writes, with the transfer status of each transfer
  task automatic write_transfers(words_t transfers, output int statuses[$], output int status,
                                 input longint timeout_ps = RESPONSE_TIMEOUT_PS);
    words_t results;
    statuses = {};
    request(0, transfers, results, status, timeout_ps);
    foreach (results[i])
      if (results[i][31:28] != 4'd0)
        statuses.push_back(int'(results[i][27:24]));
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] value, output int transfer_status,
                                input longint timeout_ps = RESPONSE_TIMEOUT_PS);
    int statuses [$];
    int status;
    write_transfers({transfer(OP_WRITE, address), value}, statuses, status, timeout_ps);
    transfer_status = status == EXECUTED && statuses.size() == 1 ? statuses[0] : NO_ANSWER;
  endtask

  // ARP and ICMP
  task automatic resolve_body(int h, output bit answered, input longint timeout_ps);
    int replies_before = arp_replies;
    transmit(arp_request(host_mac[h], host_ip[h], board_ip));
    answered = 1'b0;
    for (longint waited = 0; waited < timeout_ps && !answered; waited += 40_000) begin
      #(40_000);
      answered = arp_replies > replies_before;
    end
  endtask

  task automatic ping_body(int h, logic [15:0] identifier, logic [15:0] echo_number, bytes_t data,
                           output bit answered, input longint timeout_ps);
    bytes_t expected = icmp_echo(identifier, echo_number, data, 8'd0);
    transmit(ethernet_frame(board_mac, host_mac[h], ETHERTYPE_IP,
                            ipv4_packet(host_ip[h], board_ip, 8'd1, icmp_echo(identifier, echo_number, data))));
    answered = 1'b0;
    for (longint waited = 0; waited < timeout_ps && !answered; waited += 40_000) begin
      #(40_000);
      for (int i = 0; i < echo_replies.size(); i++)
        if (echo_replies[i] == expected) begin
          echo_replies.delete(i);
          answered = 1'b1;
          break;
        end
    end
  endtask

  // Every operation that waits runs in this one process. The simulator inlines a task at each of its
  // callers, so the callers below only hand over their arguments.
  typedef enum int {JOB_IDLE, JOB_REQUEST, JOB_WAIT, JOB_START, JOB_RESOLVE, JOB_PING} job_t;
  job_t        job = JOB_IDLE;
  int          job_host;
  words_t      job_words;
  int          job_status;
  longint      job_timeout;
  logic [31:0] job_number;
  logic [15:0] job_tag;
  int          job_kind;
  bit          job_found;
  bytes_t      job_data;

  initial forever begin
    wait (job != JOB_IDLE);
    case (job)
      JOB_REQUEST: request_body(job_host, job_words, job_words, job_status, job_timeout);
      JOB_WAIT: wait_response_body(job_host, job_number, job_tag, job_kind, job_timeout, job_words, job_found);
      JOB_START: start_body(job_host, job_tag, job_timeout, 200);
      JOB_RESOLVE: resolve_body(job_host, job_found, job_timeout);
      JOB_PING: ping_body(job_host, job_tag, job_number[15:0], job_data, job_found, job_timeout);
      default: ;
    endcase
    job = JOB_IDLE;
  end

  task automatic hand_over(job_t what);
    job = what;
    wait (job == JOB_IDLE);
  endtask

  task automatic request(int h, words_t transfers, output words_t results, output int status,
                         input longint timeout_ps = RESPONSE_TIMEOUT_PS);
    wait (job == JOB_IDLE);
    job_host = h;
    job_words = transfers;
    job_timeout = timeout_ps;
    hand_over(JOB_REQUEST);
    results = job_words;
    status = job_status;
  endtask

  task automatic wait_response(int h, logic [31:0] number, logic [15:0] tag, int kind, longint timeout_ps,
                               output words_t response, output bit found);
    wait (job == JOB_IDLE);
    job_host = h;
    job_number = number;
    job_tag = tag;
    job_kind = kind;
    job_timeout = timeout_ps;
    hand_over(JOB_WAIT);
    response = job_words;
    found = job_found;
  endtask

  task automatic start(int h, logic [15:0] tag, longint timeout_ps = 20_000_000);
    wait (job == JOB_IDLE);
    job_host = h;
    job_tag = tag;
    job_timeout = timeout_ps;
    hand_over(JOB_START);
  endtask

  task automatic resolve(int h, output bit answered, input longint timeout_ps = 20_000_000);
    wait (job == JOB_IDLE);
    job_host = h;
    job_timeout = timeout_ps;
    hand_over(JOB_RESOLVE);
    answered = job_found;
  endtask

  task automatic ping(int h, logic [15:0] identifier, logic [15:0] echo_number, bytes_t data, output bit answered,
                      input longint timeout_ps = 40_000_000);
    wait (job == JOB_IDLE);
    job_host = h;
    job_tag = identifier;
    job_number = 32'(echo_number);
    job_data = data;
    job_timeout = timeout_ps;
    hand_over(JOB_PING);
    answered = job_found;
  endtask

  // link use
  task automatic report();
    longint span = last_event_ps - first_event_ps;
    $display("[%0t] host: %0d frames to the board, %0d from it, %0d responses, %0d readout packets, %0d ARP replies",
             $time, phy.sent_frames, phy.received_frames, responses, events_received, arp_replies);
    $display("[%0t] host: %0d retransmissions, %0d late responses ignored, %0d stale statuses followed, %0d line errors",
             $time, retransmissions, late_responses, stale_recoveries, phy.line_errors);
    $display("[%0t] host: %0d MDC rising edges, %0d management writes to the PHY", $time, phy.management_edges,
             phy.management_writes);
    if (events_received > 1 && span > 0)
      $display("[%0t] host: readout packets took %0d byte times in %0.1f us", $time, readout_byte_times,
               real'(span) / 1.0e6);
    $fflush(frame_log);
    $fflush(readout_log);
  endtask

endmodule
