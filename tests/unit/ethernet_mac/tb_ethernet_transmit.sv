// Ethernet transmit testbench

`timescale 1ps / 1fs

module tb_ethernet_transmit #(
  parameter int EVENT_WORDS = 42
);

  `include "kind_check.svh"

  // Clocks, TXC two nanoseconds after the data clock
  logic   ethernet_clock    = 1'b0;
  logic   ethernet_clock_90 = 1'b0;
  logic   rst = 1'b1;
  longint cycle = 0;

  always #4000 ethernet_clock = !ethernet_clock;
  always @(ethernet_clock) ethernet_clock_90 <= #2000 ethernet_clock;
  always @(posedge ethernet_clock) cycle <= cycle + 1;

  // Addresses
  logic [47:0] board_mac;
  logic [31:0] board_ip;
  logic [47:0] readout_mac;
  logic [31:0] readout_ip;
  logic [15:0] readout_port;

  // Requests, each waiting from its cycle on
  typedef struct {
    longint      cycle;
    logic [47:0] mac;
    logic [31:0] ip;
    logic [15:0] port;
    int          length;
    logic [31:0] words [$];
  } request_t;

  request_t queue [4][$];
  logic     valid [4];
  longint   since [4];
  string    names [4] = '{"readout", "arp", "response", "echo"};
  logic     sent [4];

  logic        event_ready;
  logic [5:0]  event_word;
  logic [31:0] event_data;
  logic        event_release;
  logic        arp_valid;
  logic [47:0] arp_mac;
  logic [31:0] arp_ip;
  logic        arp_release;
  logic        response_valid;
  logic [47:0] response_mac;
  logic [31:0] response_ip;
  logic [15:0] response_port;
  logic [8:0]  response_words;
  logic [8:0]  response_word;
  logic [31:0] response_data;
  logic        response_sent;
  logic        echo_valid;
  logic [47:0] echo_mac;
  logic [31:0] echo_ip;
  logic [10:0] echo_bytes;
  logic [8:0]  echo_word;
  logic [31:0] echo_data;
  logic        echo_sent;

  assign sent = '{event_release, arp_release, response_sent, echo_sent};
  assign {event_ready, arp_valid, response_valid, echo_valid} = {valid[0], valid[1], valid[2], valid[3]};

  // Head of each queue
  function automatic request_t head(input int kind);
    request_t empty;
    empty.cycle  = 0;
    empty.mac    = '0;
    empty.ip     = '0;
    empty.port   = '0;
    empty.length = 0;
    return queue[kind].size() > 0 ? queue[kind][0] : empty;
  endfunction

  always_comb begin
    {arp_mac, arp_ip} = {head(1).mac, head(1).ip};
    {response_mac, response_ip, response_port} = {head(2).mac, head(2).ip, head(2).port};
    response_words = 9'(head(2).length);
    {echo_mac, echo_ip} = {head(3).mac, head(3).ip};
    echo_bytes = 11'(head(3).length);
  end

  // Data two cycles after the word, zero past the end
  logic [8:0] word_delayed [4];

  function automatic logic [31:0] word_of(input int kind, input int index);
    if (queue[kind].size() == 0 || index >= queue[kind][0].words.size())
      return 32'h0;
    return queue[kind][0].words[index];
  endfunction

  always @(posedge ethernet_clock) begin
    word_delayed[0] <= 9'(event_word);
    word_delayed[2] <= response_word;
    word_delayed[3] <= echo_word;
    event_data      <= word_of(0, int'(word_delayed[0]));
    response_data   <= word_of(2, int'(word_delayed[2]));
    echo_data       <= word_of(3, int'(word_delayed[3]));
  end

  // Offer the next request one cycle after the previous one was sent
  integer dump;

  always @(posedge ethernet_clock)
    for (int k = 0; k < 4; k++) begin
      if (valid[k] && sent[k]) begin
        valid[k] <= 1'b0;
        $fdisplay(dump, "pending %s %0d %0d", names[k], since[k], cycle);
        void'(queue[k].pop_front());
      end else if (!valid[k] && queue[k].size() > 0 && queue[k][0].cycle <= cycle) begin
        valid[k] <= 1'b1;
        since[k] <= cycle + 1;
      end
      if (!valid[k] && sent[k])
        check(0, "pulse", $sformatf("%s sent pulse without a request", names[k]));
    end

  // Unit and transmit cells
  logic       tx_control_rise;
  logic       tx_control_fall;
  logic [3:0] tx_data_rise;
  logic [3:0] tx_data_fall;
  logic       rgmii_tx_clock;
  logic       rgmii_tx_control;
  logic [3:0] rgmii_tx_data;

  sl_ethernet_transmit #(.EVENT_WORDS(EVENT_WORDS)) dut (
    .clk(ethernet_clock), .rst, .board_mac, .board_ip, .readout_mac, .readout_ip, .readout_port,
    .event_ready, .event_word, .event_data, .event_release,
    .arp_valid, .arp_mac, .arp_ip, .arp_release,
    .response_valid, .response_mac, .response_ip, .response_port, .response_words, .response_word,
    .response_data, .response_sent,
    .echo_valid, .echo_mac, .echo_ip, .echo_bytes, .echo_word, .echo_data, .echo_sent,
    .tx_control_rise, .tx_control_fall, .tx_data_rise, .tx_data_fall
  );

  logic [4:0] first_half;
  logic [4:0] second_half;
  logic [4:0] transmit_pins;

  assign first_half  = {tx_control_rise, tx_data_rise};
  assign second_half = {tx_control_fall, tx_data_fall};
  assign {rgmii_tx_control, rgmii_tx_data} = transmit_pins;

  for (genvar i = 0; i < 5; i++) begin : transmit_cell
    ODDRX1F transmit (.SCLK(ethernet_clock), .RST(1'b0), .D0(first_half[i]), .D1(second_half[i]),
                      .Q(transmit_pins[i]));
  end

  ODDRX1F transmit_clock_cell (.SCLK(ethernet_clock_90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_tx_clock));

  // PHY model: low nibble on the rising TXC edge, high nibble on the falling one
  logic [3:0] low_nibble;
  logic       enable_rise;
  logic [7:0] frame_bytes [$];
  longint     frame_start = 0;
  int         gap = 0;
  int         frames = 0;
  bit         in_frame = 1'b0;

  always @(posedge rgmii_tx_clock) begin
    low_nibble  <= rgmii_tx_data;
    enable_rise <= rgmii_tx_control;
  end

  always @(negedge rgmii_tx_clock) begin
    if (enable_rise) begin
      check(rgmii_tx_control == enable_rise, "line", "TX_CTL differs between the edges, TX_ER asserted");
      if (!in_frame) begin
        in_frame    = 1'b1;
        frame_start = cycle;
        frame_bytes = {};
      end
      frame_bytes.push_back({rgmii_tx_data, low_nibble});
    end else if (in_frame) begin
      in_frame = 1'b0;
      $fwrite(dump, "frame %0d %0d ", frame_start, gap);
      foreach (frame_bytes[i])
        $fwrite(dump, "%02x", frame_bytes[i]);
      $fwrite(dump, "\n");
      frames++;
      gap = 1;
    end else begin
      gap++;
    end
  end

  // Stimulus
  initial begin
    string    stimulus;
    string    dump_name;
    string    keyword;
    int       file;
    int       status;
    int       kind;
    int       value;
    int       count;
    longint   reset_at;
    request_t request;

    for (int k = 0; k < 4; k++)
      valid[k] = 1'b0;
    if (!$value$plusargs("stimulus=%s", stimulus) || !$value$plusargs("dump=%s", dump_name)) begin
      $display("FAIL setup: +stimulus and +dump are needed");
      $display("0 passed, 1 failed");
      $finish;
    end
    if (!$value$plusargs("reset_at=%d", reset_at))
      reset_at = 0;
    file = $fopen(stimulus, "r");
    dump = $fopen(dump_name, "w");
    if (file == 0 || dump == 0) begin
      $display("FAIL setup: cannot open %s or %s", stimulus, dump_name);
      $display("0 passed, 1 failed");
      $finish;
    end

    count = 0;
    while ($fscanf(file, "%s", keyword) == 1 && keyword != "end") begin
      request.words = {};
      request.mac = '0;
      request.ip = '0;
      request.port = '0;
      request.length = 0;
      case (keyword)
        "board":         status = $fscanf(file, "%h %h", board_mac, board_ip);
        "readout":       status = $fscanf(file, "%h %h %h", readout_mac, readout_ip, readout_port);
        "readout_event": begin
          kind = 0;
          status = $fscanf(file, "%h", request.cycle);
          request.length = EVENT_WORDS;
        end
        "arp": begin
          kind = 1;
          status = $fscanf(file, "%h %h %h", request.cycle, request.mac, request.ip);
        end
        "response": begin
          kind = 2;
          status = $fscanf(file, "%h %h %h %h %h", request.cycle, request.mac, request.ip, request.port,
                           request.length);
        end
        "echo": begin
          kind = 3;
          status = $fscanf(file, "%h %h %h %h", request.cycle, request.mac, request.ip, request.length);
        end
        default: begin
          check(0, "setup", $sformatf("unparsed keyword '%s'", keyword));
          $display("%0d passed, %0d failed", passed, failed);
          $finish;
        end
      endcase
      if (keyword != "board" && keyword != "readout") begin
        for (int i = 0; i < (kind == 3 ? (request.length + 3) / 4 : request.length); i++) begin
          status = $fscanf(file, "%h", value);
          request.words.push_back(32'(value));
        end
        queue[kind].push_back(request);
        count++;
      end
    end
    check(keyword == "end", "setup", "stimulus ended without 'end'");
    $display("transmit: %0d requests, %0d readout, %0d ARP, %0d response, %0d echo", count, queue[0].size(),
             queue[1].size(), queue[2].size(), queue[3].size());

    repeat (10) @(posedge ethernet_clock);
    rst <= 1'b0;

    // Reset in the middle of a frame when asked
    if (reset_at > 0) begin
      wait (cycle == reset_at);
      @(posedge ethernet_clock);
      rst <= 1'b1;
      $fdisplay(dump, "reset %0d %0d", cycle, cycle + 20);
      $display("transmit: reset from cycle %0d to %0d", cycle, cycle + 20);
      repeat (20) @(posedge ethernet_clock);
      rst <= 1'b0;
    end

    // Run until every request has been sent
    while (queue[0].size() + queue[1].size() + queue[2].size() + queue[3].size() > 0 && cycle < 400_000)
      @(posedge ethernet_clock);
    repeat (100) @(posedge ethernet_clock);
    check(queue[0].size() + queue[1].size() + queue[2].size() + queue[3].size() == 0, "sent",
          "requests left after 400,000 cycles");
    $fdisplay(dump, "end");
    $fclose(dump);
    $display("transmit: %0d frames in %0d cycles", frames, cycle);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
