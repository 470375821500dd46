// Ethernet MAC transmit

module sl_ethernet_transmit #(
  // readout event length in 32-bit words
  parameter int EVENT_WORDS = 42
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [47:0] board_mac,
  input  logic [31:0] board_ip,
  input  logic [47:0] readout_mac,
  input  logic [31:0] readout_ip,
  input  logic [15:0] readout_port,

  // readout
  input  logic        event_ready,
  output logic [5:0]  event_word,
  input  logic [31:0] event_data,
  output logic        event_release,

  // ARP reply
  input  logic        arp_valid,
  input  logic [47:0] arp_mac,
  input  logic [31:0] arp_ip,
  output logic        arp_release,

  // register response
  input  logic        response_valid,
  input  logic [47:0] response_mac,
  input  logic [31:0] response_ip,
  input  logic [15:0] response_port,
  input  logic [8:0]  response_words,
  output logic [8:0]  response_word,
  input  logic [31:0] response_data,
  output logic        response_sent,

  // ICMP echo reply
  input  logic        echo_valid,
  input  logic [47:0] echo_mac,
  input  logic [31:0] echo_ip,
  input  logic [10:0] echo_bytes,
  output logic [8:0]  echo_word,
  input  logic [31:0] echo_data,
  output logic        echo_sent,

  // ODDRX1F inputs
  output logic        tx_control_rise,
  output logic        tx_control_fall,
  output logic [3:0]  tx_data_rise,
  output logic [3:0]  tx_data_fall
);

  localparam logic [15:0] REGISTER_PORT = 16'd21324;
  localparam int          GAP_BYTES     = 12;
  localparam int          EVENT_BYTES   = 4 * EVENT_WORDS;

  typedef enum logic [1:0] {READOUT, ARP, RESPONSE, ECHO} frame_kind_t;
  typedef enum logic [2:0] {IDLE, GAP, PREAMBLE, HEADER, PAYLOAD, PAD, FCS} phase_t;
  typedef enum logic [1:0] {LINE_IDLE, LINE_PREAMBLE, LINE_DATA, LINE_FCS} line_t;

  phase_t      phase;
  frame_kind_t kind;
  logic [10:0] remaining;
  logic [10:0] step;
  logic        frame_sent;

  // Fields of the frame being sent
  logic [47:0] destination_mac;
  logic [47:0] source_mac;
  logic [31:0] source_ip;
  logic [31:0] destination_ip;
  logic [15:0] destination_port;
  logic [15:0] total_length;
  logic [15:0] udp_length;
  logic [7:0]  protocol;
  logic [5:0]  header_bytes;
  logic [10:0] payload_bytes;
  logic [5:0]  pad_bytes;

  // Pick the next frame
  logic        pick_any;
  frame_kind_t pick;

  always_comb begin
    pick_any = event_ready || arp_valid || response_valid || echo_valid;
    if (event_ready)
      pick = READOUT;
    else if (arp_valid)
      pick = ARP;
    else if (response_valid)
      pick = RESPONSE;
    else
      pick = ECHO;
  end

  // Sequence the frame
  // The count flag last is kept one cycle ahead of remaining, because choose fans out widely.
  logic last;
  logic choose;
  logic capture;

  assign choose = (phase == IDLE || (phase == GAP && last)) && pick_any;

  always_ff @(posedge clk) begin
    step      <= step + 11'd1;
    remaining <= remaining - 11'd1;
    last      <= remaining == 11'd2;
    capture   <= choose && !rst;

    if (rst) begin
      phase      <= GAP;
      remaining  <= 11'(GAP_BYTES);
      last       <= 1'b0;
      step       <= '0;
      frame_sent <= 1'b0;
    end else if (choose) begin
      phase     <= PREAMBLE;
      remaining <= 11'd8;
      last      <= 1'b0;
      step      <= '0;
      kind      <= pick;
    end else if (last) begin
      step <= '0;
      case (phase)
        PREAMBLE: begin
          phase     <= HEADER;
          remaining <= 11'(header_bytes);
          last      <= 1'b0;
        end
        HEADER: begin
          if (payload_bytes != '0) begin
            phase     <= PAYLOAD;
            remaining <= payload_bytes;
            last      <= payload_bytes == 11'd1;
          end else if (pad_bytes != '0) begin
            phase     <= PAD;
            remaining <= 11'(pad_bytes);
            last      <= pad_bytes == 6'd1;
          end else begin
            phase     <= FCS;
            remaining <= 11'd4;
            last      <= 1'b0;
          end
        end
        PAYLOAD: begin
          if (pad_bytes != '0) begin
            phase     <= PAD;
            remaining <= 11'(pad_bytes);
            last      <= pad_bytes == 6'd1;
          end else begin
            phase     <= FCS;
            remaining <= 11'd4;
            last      <= 1'b0;
          end
        end
        PAD: begin
          phase     <= FCS;
          remaining <= 11'd4;
          last      <= 1'b0;
        end
        FCS: begin
          phase      <= GAP;
          remaining  <= 11'(GAP_BYTES);
          last       <= 1'b0;
          frame_sent <= 1'b1;
        end
        default: begin
          phase      <= IDLE;
          remaining  <= 11'd1;
          last       <= 1'b1;
          frame_sent <= 1'b0;
        end
      endcase
    end
  end

  // Take the fields one cycle after the choice, while the request still waits, and the lengths one cycle later
  logic [10:0] kind_payload;
  logic        capture_lengths;
  logic [5:0]  pad_base;

  always_comb
    case (kind)
      READOUT:  kind_payload = 11'(EVENT_BYTES);
      ARP:      kind_payload = '0;
      RESPONSE: kind_payload = {response_words, 2'b00};
      default:  kind_payload = echo_bytes;
    endcase

  assign pad_base = kind == ECHO ? 6'd26 : 6'd18;

  always_ff @(posedge clk) begin
    capture_lengths <= capture;

    if (capture) begin
      source_mac    <= board_mac;
      source_ip     <= board_ip;
      header_bytes  <= kind == ECHO ? 6'd34 : 6'd42;
      payload_bytes <= kind_payload;
      protocol      <= kind == ECHO ? 8'd1 : 8'd17;
      case (kind)
        READOUT: begin
          destination_mac  <= readout_mac;
          destination_ip   <= readout_ip;
          destination_port <= readout_port;
        end
        ARP: begin
          destination_mac  <= arp_mac;
          destination_ip   <= arp_ip;
          destination_port <= '0;
        end
        RESPONSE: begin
          destination_mac  <= response_mac;
          destination_ip   <= response_ip;
          destination_port <= response_port;
        end
        default: begin
          destination_mac  <= echo_mac;
          destination_ip   <= echo_ip;
          destination_port <= '0;
        end
      endcase
    end

    // Pad to 60 bytes before the frame check sequence
    if (capture_lengths) begin
      pad_bytes    <= payload_bytes < 11'(pad_base) ? pad_base - 6'(payload_bytes) : 6'd0;
      total_length <= 16'(payload_bytes) + (kind == ECHO ? 16'd20 : 16'd28);
      udp_length   <= 16'(payload_bytes) + 16'd8;
    end
  end

  // Report the frame once its last byte has reached the I/O cells
  logic release_now;

  assign release_now = !rst && frame_sent && phase == GAP && step == 11'd3;

  always_ff @(posedge clk) begin
    event_release <= release_now && kind == READOUT;
    arp_release   <= release_now && kind == ARP;
    response_sent <= release_now && kind == RESPONSE;
    echo_sent     <= release_now && kind == ECHO;
  end

  // IPv4 header checksum, settled long before byte 24
  logic [17:0] sum_addresses;
  logic [17:0] sum_rest;
  logic [18:0] sum_total;
  logic [16:0] sum_fold;
  logic [15:0] ip_checksum;
  logic [15:0] sum_folded;

  always_ff @(posedge clk) begin
    sum_addresses <= 18'(total_length) + 18'(source_ip[31:16]) + 18'(source_ip[15:0]);
    sum_rest      <= 18'(destination_ip[31:16]) + 18'(destination_ip[15:0]) + 18'h0C500 + 18'(protocol);
    sum_total     <= 19'(sum_addresses) + 19'(sum_rest);
    sum_fold      <= 17'(sum_total[15:0]) + 17'(sum_total[18:16]);
    sum_folded    <= sum_fold[15:0] + 16'(sum_fold[16]);
  end

  assign ip_checksum = ~sum_folded;

  // Payload words, read two cycles ahead of their first byte
  logic [8:0]  word_address;
  logic [31:0] word_data;
  logic [31:0] payload_word;
  logic [15:0] echo_first;
  logic [16:0] echo_sum;
  logic [15:0] echo_folded;
  logic [15:0] echo_checksum;

  always_comb
    case (kind)
      READOUT:  word_data = event_data;
      RESPONSE: word_data = response_data;
      default:  word_data = echo_data;
    endcase

  always_ff @(posedge clk) begin
    if (rst || choose)
      word_address <= '0;
    else if (phase == PAYLOAD && step[1:0] == 2'd0)
      word_address <= word_address + 9'd1;

    if ((phase == HEADER && last) || (phase == PAYLOAD && step[1:0] == 2'd3))
      payload_word <= word_data;

    if (phase == HEADER && step == 11'd8)
      echo_first <= word_data[15:0];
  end

  assign event_word    = word_address[5:0];
  assign response_word = word_address;
  assign echo_word     = word_address;

  // Turn the echo request into a reply, updating its checksum for the type change from 8 to 0
  always_ff @(posedge clk) begin
    echo_sum    <= {1'b0, ~echo_first} + 17'h0F7FF;
    echo_folded <= echo_sum[15:0] + 16'(echo_sum[16]);
  end

  assign echo_checksum = ~echo_folded;

  // Header bytes
  logic [7:0] header [42];

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      header[i]     = destination_mac[47 - 8*i -: 8];
      header[6 + i] = source_mac[47 - 8*i -: 8];
    end
    if (kind == ARP) begin
      header[12] = 8'h08;
      header[13] = 8'h06;
      header[14] = 8'h00;
      header[15] = 8'h01;
      header[16] = 8'h08;
      header[17] = 8'h00;
      header[18] = 8'h06;
      header[19] = 8'h04;
      header[20] = 8'h00;
      header[21] = 8'h02;
      for (int i = 0; i < 6; i++) begin
        header[22 + i] = source_mac[47 - 8*i -: 8];
        header[32 + i] = destination_mac[47 - 8*i -: 8];
      end
      for (int i = 0; i < 4; i++) begin
        header[28 + i] = source_ip[31 - 8*i -: 8];
        header[38 + i] = destination_ip[31 - 8*i -: 8];
      end
    end else begin
      header[12] = 8'h08;
      header[13] = 8'h00;
      header[14] = 8'h45;
      header[15] = 8'h00;
      header[16] = total_length[15:8];
      header[17] = total_length[7:0];
      header[18] = 8'h00;
      header[19] = 8'h00;
      header[20] = 8'h40;
      header[21] = 8'h00;
      header[22] = 8'd64;
      header[23] = protocol;
      header[24] = ip_checksum[15:8];
      header[25] = ip_checksum[7:0];
      for (int i = 0; i < 4; i++) begin
        header[26 + i] = source_ip[31 - 8*i -: 8];
        header[30 + i] = destination_ip[31 - 8*i -: 8];
      end
      header[34] = REGISTER_PORT[15:8];
      header[35] = REGISTER_PORT[7:0];
      header[36] = destination_port[15:8];
      header[37] = destination_port[7:0];
      header[38] = udp_length[15:8];
      header[39] = udp_length[7:0];
      header[40] = 8'h00;
      header[41] = 8'h00;
    end
  end

  // Choose the byte
  line_t      data_line;
  logic [7:0] data_byte;
  logic [1:0] fcs_lane;
  logic [7:0] payload_byte;

  always_comb begin
    payload_byte = payload_word[31 - 8*step[1:0] -: 8];
    if (kind == ECHO && step[10:2] == '0)
      case (step[1:0])
        2'd0:    payload_byte = 8'h00;
        2'd2:    payload_byte = echo_checksum[15:8];
        2'd3:    payload_byte = echo_checksum[7:0];
        default: ;
      endcase
  end

  always_ff @(posedge clk) begin
    fcs_lane <= step[1:0];
    case (phase)
      PREAMBLE: begin
        data_line <= LINE_PREAMBLE;
        data_byte <= last ? 8'hD5 : 8'h55;
      end
      HEADER: begin
        data_line <= LINE_DATA;
        data_byte <= header[step[5:0]];
      end
      PAYLOAD: begin
        data_line <= LINE_DATA;
        data_byte <= payload_byte;
      end
      PAD: begin
        data_line <= LINE_DATA;
        data_byte <= 8'h00;
      end
      FCS: begin
        data_line <= LINE_FCS;
        data_byte <= 8'h00;
      end
      default: begin
        data_line <= LINE_IDLE;
        data_byte <= 8'h00;
      end
    endcase
    if (rst)
      data_line <= LINE_IDLE;
  end

  // Frame check sequence and line
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [7:0]  line_byte;
  logic        line_enable;

  sl_crc32 transmit_crc (.crc(crc), .data(data_byte), .next(crc_next));

  always_ff @(posedge clk) begin
    line_enable <= data_line != LINE_IDLE && !rst;
    case (data_line)
      LINE_PREAMBLE: begin
        crc       <= '1;
        line_byte <= data_byte;
      end
      LINE_DATA: begin
        crc       <= crc_next;
        line_byte <= data_byte;
      end
      LINE_FCS:
        line_byte <= ~crc[8*fcs_lane +: 8];
      default:
        line_byte <= 8'h00;
    endcase
  end

  // TX_CTL carries TX_EN on both edges, because TX_ER is never used
  assign tx_control_rise = line_enable;
  assign tx_control_fall = line_enable;
  assign tx_data_rise    = line_byte[3:0];
  assign tx_data_fall    = line_byte[7:4];

endmodule
