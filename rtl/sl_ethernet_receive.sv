// Ethernet MAC receive

module sl_ethernet_receive (
  // IDDRX1F outputs
  input  logic        rx_clock,
  input  logic        rx_control_rise,
  input  logic        rx_control_fall,
  input  logic [3:0]  rx_data_rise,
  input  logic [3:0]  rx_data_fall,

  input  logic        ethernet_clock,
  input  logic        ethernet_reset,
  input  logic [47:0] board_mac,
  input  logic [31:0] board_ip,

  // head place
  output logic        slot_valid,
  output logic        slot_echo,
  output logic [47:0] slot_mac,
  output logic [31:0] slot_ip,
  output logic [15:0] slot_port,
  output logic [10:0] slot_bytes,
  input  logic [8:0]  slot_word,
  output logic [31:0] slot_data,
  input  logic        slot_release,

  // ARP place
  output logic        arp_valid,
  output logic [47:0] arp_mac,
  output logic [31:0] arp_ip,
  input  logic        arp_release,

  output logic [15:0] rejected,
  output logic [15:0] receive_frames_gray
);

  localparam logic [15:0] REGISTER_PORT = 16'd21324;
  localparam logic [31:0] CRC_RESIDUE   = 32'hDEBB_20E3;
  localparam int          PLACE_WORDS   = 368;

  // Receive reset
  (* async_reg = "true" *) logic reset_first  = 1'b1;
  (* async_reg = "true" *) logic reset_second = 1'b1;
  logic rx_reset = 1'b1;

  always_ff @(posedge rx_clock) begin
    reset_first  <= ethernet_reset;
    reset_second <= reset_first;
    rx_reset     <= reset_second;
  end

  // Board address
  // The engine side offers the address on a toggle and holds it until the receive side has taken it.
  // The receive side takes it only between frames, so a frame is never compared with two addresses.
  logic        address_offer = 1'b0;
  logic [47:0] offer_mac     = '0;
  logic [31:0] offer_ip      = '0;
  logic        address_taken = 1'b0;
  (* async_reg = "true" *) logic address_taken_first  = 1'b0;
  (* async_reg = "true" *) logic address_taken_second = 1'b0;
  (* async_reg = "true" *) logic address_offer_first  = 1'b0;
  (* async_reg = "true" *) logic address_offer_second = 1'b0;
  logic [47:0] rx_board_mac = '0;
  logic [31:0] rx_board_ip  = '0;
  logic        in_frame;

  // offer a new address once the last one is taken
  always_ff @(posedge ethernet_clock) begin
    address_taken_first  <= address_taken;
    address_taken_second <= address_taken_first;
    if (address_offer == address_taken_second && {offer_mac, offer_ip} != {board_mac, board_ip}) begin
      offer_mac     <= board_mac;
      offer_ip      <= board_ip;
      address_offer <= !address_offer;
    end
  end

  // take the offer between frames
  always_ff @(posedge rx_clock) begin
    address_offer_first  <= address_offer;
    address_offer_second <= address_offer_first;
    if (address_offer_second != address_taken && !in_frame) begin
      rx_board_mac  <= offer_mac;
      rx_board_ip   <= offer_ip;
      address_taken <= address_offer_second;
    end
  end

  // Line bytes, low nibble on the rising edge
  logic       line_valid;
  logic       line_error;
  logic [7:0] line_byte;
  logic       line_delimiter;
  logic       line_preamble;

  // Decode the preamble and delimiter bytes on their way in, because the frame start feeds the
  // enables of every frame register and its compare set the longest path of this clock
  always_ff @(posedge rx_clock) begin
    line_valid     <= rx_control_rise;
    line_error     <= rx_control_rise ^ rx_control_fall;
    line_byte      <= {rx_data_fall, rx_data_rise};
    line_delimiter <= {rx_data_fall, rx_data_rise} == 8'hD5;
    line_preamble  <= {rx_data_fall, rx_data_rise} == 8'h55;
  end

  // Start delimiter after preamble bytes, or right after RX_DV rises
  logic preamble = 1'b0;
  logic frame_start;

  assign frame_start = line_valid && preamble && line_delimiter;

  always_ff @(posedge rx_clock)
    preamble <= !line_valid || (preamble && line_preamble);

  // Note RX_ER on a preamble byte, which fails the frame like an error on its data
  logic preamble_error = 1'b0;

  always_ff @(posedge rx_clock)
    preamble_error <= line_valid && (preamble_error || line_error);

  // Count frame starts in Gray code
  logic [15:0] start_count = '0;
  logic [15:0] start_count_next;
  logic [15:0] start_gray  = '0;

  assign start_count_next = start_count + 16'd1;

  always_ff @(posedge rx_clock)
    if (frame_start) begin
      start_count <= start_count_next;
      start_gray  <= start_count_next ^ (start_count_next >> 1);
    end

  assign receive_frames_gray = start_gray;

  // Frame position
  logic        byte_valid;
  logic        frame_end;
  logic        decide;
  logic [10:0] count;
  logic [41:0] position;

  assign byte_valid = in_frame && line_valid;
  assign frame_end  = in_frame && !line_valid;

  always_ff @(posedge rx_clock) begin
    decide <= frame_end && !rx_reset;
    if (rx_reset) begin
      in_frame <= 1'b0;
    end else if (frame_start) begin
      in_frame <= 1'b1;
      count    <= '0;
      position <= 42'd1;
    end else if (frame_end) begin
      in_frame <= 1'b0;
    end else if (byte_valid) begin
      if (count != 11'h7FF)
        count <= count + 11'd1;
      position <= position << 1;
    end
  end

  // Frame check sequence
  logic [31:0] crc;
  logic [31:0] crc_next;

  sl_crc32 receive_crc (.crc(crc), .data(line_byte), .next(crc_next));

  always_ff @(posedge rx_clock)
    if (frame_start)
      crc <= '1;
    else if (byte_valid)
      crc <= crc_next;

  // Compare bytes with the board address
  logic [7:0] mac_byte;
  logic [7:0] ip_byte;

  always_comb begin
    case (count[2:0])
      3'd0:    mac_byte = rx_board_mac[47:40];
      3'd1:    mac_byte = rx_board_mac[39:32];
      3'd2:    mac_byte = rx_board_mac[31:24];
      3'd3:    mac_byte = rx_board_mac[23:16];
      3'd4:    mac_byte = rx_board_mac[15:8];
      default: mac_byte = rx_board_mac[7:0];
    endcase
    // IPv4 destination (bytes 30 to 33) and ARP target (38 to 41) both start at 2 modulo 4
    case (count[1:0])
      2'd2: ip_byte = rx_board_ip[31:24];
      2'd3: ip_byte = rx_board_ip[23:16];
      2'd0: ip_byte = rx_board_ip[15:8];
      2'd1: ip_byte = rx_board_ip[7:0];
    endcase
  end

  // Header fields
  logic        line_fault;
  logic        to_board;
  logic        to_broadcast;
  logic        type_ip;
  logic        type_arp;
  logic        arp_fields;
  logic        arp_for_board;
  logic        ip_fields;
  logic        ip_for_board;
  logic        protocol_udp;
  logic        protocol_icmp;
  logic        port_register;
  logic        echo_request;
  logic [47:0] source_mac;
  logic [31:0] source_ip;
  logic [15:0] source_port;
  logic [15:0] total_length;
  logic [15:0] udp_length;
  logic [11:0] datagram_end;
  logic        after_header;
  logic [19:0] header_sum;
  logic [26:0] message_sum;
  logic [15:0] byte_word;

  logic [7:0] arp_expected [8];
  assign arp_expected = '{8'h00, 8'h01, 8'h08, 8'h00, 8'h06, 8'h04, 8'h00, 8'h01};

  assign byte_word = count[0] ? {8'h00, line_byte} : {line_byte, 8'h00};

  always_ff @(posedge rx_clock)
    if (frame_start) begin
      line_fault    <= preamble_error || line_error;
      to_board      <= 1'b1;
      to_broadcast  <= 1'b1;
      type_ip       <= 1'b1;
      type_arp      <= 1'b1;
      arp_fields    <= 1'b1;
      arp_for_board <= 1'b1;
      ip_fields     <= 1'b1;
      ip_for_board  <= 1'b1;
      protocol_udp  <= 1'b0;
      protocol_icmp <= 1'b0;
      port_register <= 1'b1;
      echo_request  <= 1'b1;
      after_header  <= 1'b0;
      header_sum    <= '0;
      message_sum   <= '0;
    end else if (byte_valid) begin
      if (line_error)
        line_fault <= 1'b1;

      // Ethernet header
      if (|position[5:0]) begin
        if (line_byte != mac_byte)
          to_board <= 1'b0;
        if (line_byte != 8'hFF)
          to_broadcast <= 1'b0;
      end
      if (|position[11:6])
        source_mac <= {source_mac[39:0], line_byte};
      if (position[12] && line_byte != 8'h08) begin
        type_ip  <= 1'b0;
        type_arp <= 1'b0;
      end
      if (position[13] && line_byte != 8'h00)
        type_ip <= 1'b0;
      if (position[13] && line_byte != 8'h06)
        type_arp <= 1'b0;

      // ARP request, sender addresses in place of the Ethernet source
      for (int i = 0; i < 8; i++)
        if (position[14 + i] && line_byte != arp_expected[i])
          arp_fields <= 1'b0;
      if (type_arp && |position[27:22])
        source_mac <= {source_mac[39:0], line_byte};
      if (type_arp && |position[31:28])
        source_ip <= {source_ip[23:0], line_byte};
      if (|position[41:38] && line_byte != ip_byte)
        arp_for_board <= 1'b0;

      // IPv4 header without options or fragments
      if (position[14] && line_byte != 8'h45)
        ip_fields <= 1'b0;
      if (|position[17:16])
        total_length <= {total_length[7:0], line_byte};
      if (position[18])
        datagram_end <= total_length[11:0] + 12'd14;
      if (position[20] && line_byte[5:0] != 6'd0)
        ip_fields <= 1'b0;
      if (position[21] && line_byte != 8'h00)
        ip_fields <= 1'b0;
      if (position[23]) begin
        protocol_udp  <= line_byte == 8'd17;
        protocol_icmp <= line_byte == 8'd1;
      end
      if (type_ip && |position[29:26])
        source_ip <= {source_ip[23:0], line_byte};
      if (|position[33:30] && line_byte != ip_byte)
        ip_for_board <= 1'b0;
      if (|position[33:14])
        header_sum <= header_sum + 20'(byte_word);

      // UDP header, or ICMP type and code
      if (position[33])
        after_header <= 1'b1;
      if (|position[35:34])
        source_port <= {source_port[7:0], line_byte};
      if (position[36] && line_byte != REGISTER_PORT[15:8])
        port_register <= 1'b0;
      if (position[37] && line_byte != REGISTER_PORT[7:0])
        port_register <= 1'b0;
      if (|position[39:38])
        udp_length <= {udp_length[7:0], line_byte};
      if (position[34] && line_byte != 8'd8)
        echo_request <= 1'b0;
      if (position[35] && line_byte != 8'd0)
        echo_request <= 1'b0;
      if (after_header && {1'b0, count} < datagram_end)
        message_sum <= message_sum + 27'(byte_word);
    end

  // Fold the one's complement sums
  logic [16:0] header_fold;
  logic [15:0] header_folded;
  logic        header_good;
  logic [16:0] message_fold;
  logic [15:0] message_folded;
  logic        message_good;

  always_ff @(posedge rx_clock) begin
    header_fold    <= {1'b0, header_sum[15:0]} + 17'(header_sum[19:16]);
    header_folded  <= header_fold[15:0] + 16'(header_fold[16]);
    header_good    <= header_folded == 16'hFFFF;
    message_fold   <= {1'b0, message_sum[15:0]} + 17'(message_sum[26:16]);
    message_folded <= message_fold[15:0] + 16'(message_fold[16]);
    message_good   <= message_folded == 16'hFFFF;
  end

  // Frame and datagram lengths, counted with the frame check sequence
  logic crc_good;
  logic size_good;
  logic datagram_good;
  logic udp_good;
  logic icmp_good;

  always_ff @(posedge rx_clock)
    if (frame_end) begin
      crc_good      <= crc == CRC_RESIDUE;
      size_good     <= count >= 11'd64 && count <= 11'd1518;
      datagram_good <= total_length >= 16'd28 && total_length <= 16'd1500
                       && {1'b0, count} >= datagram_end + 12'd4;
      udp_good      <= udp_length == total_length - 16'd20;
      icmp_good     <= total_length <= 16'd1492;
    end

  // Place pointers in Gray code, two places
  logic [1:0] place_write      = '0;
  logic [1:0] place_write_gray = '0;
  (* async_reg = "true" *) logic [1:0] read_gray_first  = '0;
  (* async_reg = "true" *) logic [1:0] read_gray_second = '0;
  logic [1:0] rx_place_read;
  logic [1:0] place_read_gray = '0;
  logic       arp_write = 1'b0;
  logic       arp_read  = 1'b0;
  (* async_reg = "true" *) logic arp_read_first  = 1'b0;
  (* async_reg = "true" *) logic arp_read_second = 1'b0;

  assign rx_place_read = {read_gray_second[1], ^read_gray_second};

  // Write the payload into a free place
  // The place is chosen at byte 33, well after the previous frame has been decided.
  logic        payload_on;
  logic        place_open;
  logic        place_index;
  logic [8:0]  word_index;
  logic [1:0]  lane;
  logic [23:0] word_bytes;
  logic        memory_write;
  logic [9:0]  memory_address;
  logic [31:0] memory_data;

  always_ff @(posedge rx_clock) begin
    memory_write <= 1'b0;
    if (frame_start) begin
      payload_on <= 1'b0;
      word_index <= '0;
      lane       <= '0;
    end else if (byte_valid) begin
      if (position[33]) begin
        payload_on  <= protocol_icmp;
        place_open  <= place_write - rx_place_read != 2'd2;
        place_index <= place_write[0];
      end
      if (position[41] && protocol_udp)
        payload_on <= 1'b1;
      if (payload_on && place_open && word_index != 9'(PLACE_WORDS)) begin
        word_bytes <= {word_bytes[15:0], line_byte};
        lane       <= lane + 2'd1;
        if (lane == 2'd3) begin
          memory_write   <= 1'b1;
          memory_address <= {place_index, word_index};
          memory_data    <= {word_bytes, line_byte};
          word_index     <= word_index + 9'd1;
        end
      end
    end
  end

  logic [31:0] place_memory [0:1023];

  always_ff @(posedge rx_clock)
    if (memory_write)
      place_memory[memory_address] <= memory_data;

  // Decide one cycle after the frame, while its fields still hold
  logic        frame_good;
  logic        arp_frame;
  logic        udp_frame;
  logic        echo_frame;
  logic        place_echo  [2];
  logic [47:0] place_mac   [2];
  logic [31:0] place_ip    [2];
  logic [15:0] place_port  [2];
  logic [10:0] place_bytes [2];
  logic [47:0] arp_sender_mac;
  logic [31:0] arp_sender_ip;
  logic [15:0] reject_count = '0;
  logic [15:0] reject_count_next;
  logic [15:0] reject_gray  = '0;

  assign frame_good = crc_good && size_good && !line_fault;
  assign arp_frame  = type_arp && arp_fields && arp_for_board && (to_board || to_broadcast);
  assign udp_frame  = type_ip && to_board && ip_fields && ip_for_board && header_good && datagram_good
                      && protocol_udp && port_register && udp_good;
  assign echo_frame = type_ip && to_board && ip_fields && ip_for_board && header_good && datagram_good
                      && protocol_icmp && echo_request && message_good && icmp_good;

  assign reject_count_next = reject_count + 16'd1;

  always_ff @(posedge rx_clock)
    if (decide) begin
      if (frame_good && arp_frame && arp_write == arp_read_second) begin
        arp_sender_mac <= source_mac;
        arp_sender_ip  <= source_ip;
        arp_write      <= !arp_write;
      end else if (frame_good && (udp_frame || echo_frame) && place_open) begin
        place_echo[place_index]  <= echo_frame;
        place_mac[place_index]   <= source_mac;
        place_ip[place_index]    <= source_ip;
        place_port[place_index]  <= echo_frame ? 16'd0 : source_port;
        place_bytes[place_index] <= echo_frame ? 11'(total_length - 16'd20) : 11'(udp_length - 16'd8);
        place_write              <= place_write + 2'd1;
        place_write_gray         <= (place_write + 2'd1) ^ ((place_write + 2'd1) >> 1);
      end else if (reject_count != 16'hFFFF) begin
        reject_count <= reject_count_next;
        reject_gray  <= reject_count_next ^ (reject_count_next >> 1);
      end
    end

  // Read pointers back into the receive clock
  always_ff @(posedge rx_clock) begin
    read_gray_first  <= place_read_gray;
    read_gray_second <= read_gray_first;
    arp_read_first   <= arp_read;
    arp_read_second  <= arp_read_first;
  end

  // Engine side
  (* async_reg = "true" *) logic [1:0]  write_gray_first   = '0;
  (* async_reg = "true" *) logic [1:0]  write_gray_second  = '0;
  (* async_reg = "true" *) logic        arp_write_first    = 1'b0;
  (* async_reg = "true" *) logic        arp_write_second   = 1'b0;
  (* async_reg = "true" *) logic [15:0] reject_gray_first  = '0;
  (* async_reg = "true" *) logic [15:0] reject_gray_second = '0;
  logic [1:0] place_read      = '0;
  logic [1:0] place_read_next;
  logic [1:0] engine_place_write;
  logic       arp_read_next;

  assign engine_place_write = {write_gray_second[1], ^write_gray_second};

  // Drop waiting frames during a reset, one place per cycle so the pointer stays in Gray code
  always_comb begin
    place_read_next = place_read;
    arp_read_next   = arp_read;
    if (ethernet_reset) begin
      if (place_read != engine_place_write)
        place_read_next = place_read + 2'd1;
      arp_read_next = arp_write_second;
    end else begin
      if (slot_release && slot_valid)
        place_read_next = place_read + 2'd1;
      if (arp_release && arp_valid)
        arp_read_next = !arp_read;
    end
  end

  // Register the head place with its pointer, so its fields change together with slot_valid
  always_ff @(posedge ethernet_clock) begin
    write_gray_first   <= place_write_gray;
    write_gray_second  <= write_gray_first;
    arp_write_first    <= arp_write;
    arp_write_second   <= arp_write_first;
    reject_gray_first  <= reject_gray;
    reject_gray_second <= reject_gray_first;

    place_read      <= place_read_next;
    place_read_gray <= place_read_next ^ (place_read_next >> 1);
    arp_read        <= arp_read_next;

    slot_valid <= !ethernet_reset && place_read_next != engine_place_write;
    slot_echo  <= place_echo[place_read_next[0]];
    slot_mac   <= place_mac[place_read_next[0]];
    slot_ip    <= place_ip[place_read_next[0]];
    slot_port  <= place_port[place_read_next[0]];
    slot_bytes <= place_bytes[place_read_next[0]];

    arp_valid <= !ethernet_reset && arp_read_next != arp_write_second;

    // load the sender addresses when the ARP toggle is seen, while the receive side holds them
    if (!arp_valid && arp_read_next != arp_write_second) begin
      arp_mac <= arp_sender_mac;
      arp_ip  <= arp_sender_ip;
    end
  end

  // Convert the reject count back to binary
  always_ff @(posedge ethernet_clock)
    for (int i = 0; i < 16; i++)
      rejected[i] <= ^(reject_gray_second >> i);

  // Read a word of the head place, bytes past the end as 0
  logic [31:0] read_word;
  logic [8:0]  read_address;
  logic [31:0] byte_mask;

  always_ff @(posedge ethernet_clock) begin
    read_word    <= place_memory[{place_read[0], slot_word}];
    read_address <= slot_word;
  end

  always_comb
    if (read_address < slot_bytes[10:2])
      byte_mask = '1;
    else if (read_address == slot_bytes[10:2])
      case (slot_bytes[1:0])
        2'd0: byte_mask = 32'h0000_0000;
        2'd1: byte_mask = 32'hFF00_0000;
        2'd2: byte_mask = 32'hFFFF_0000;
        2'd3: byte_mask = 32'hFFFF_FF00;
      endcase
    else
      byte_mask = '0;

  always_ff @(posedge ethernet_clock)
    slot_data <= read_word & byte_mask;

endmodule
