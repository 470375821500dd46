// Ethernet unit

module sl_ethernet #(
  parameter logic [47:0] MAC_ADDRESS = 48'h02_53_4C_00_00_01,
  parameter logic [31:0] IP_ADDRESS  = 32'hC0A8_0A_0A,
  parameter logic [4:0]  PHY_ADDRESS = 5'd0,
  parameter int          MDIO_SETUP_WAIT = 131072,
  // readout event length in 32-bit words
  parameter int          EVENT_WORDS = 42,
  // DELAYG taps of 25 ps on the receive data and on TXC
  parameter int          RECEIVE_DELAY_TAPS  = 36,
  parameter int          TRANSMIT_CLOCK_TAPS = 80
) (
  input  logic        ethernet_clock,
  // TXC now leaves on ethernet_clock, so this clock is unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        ethernet_clock_90,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ethernet_reset,

  // RGMII and management pins
  input  logic        rgmii_rx_clock,
  input  logic        rgmii_rx_control,
  input  logic [3:0]  rgmii_rx_data,
  output logic        rgmii_tx_clock,
  output logic        rgmii_tx_control,
  output logic [3:0]  rgmii_tx_data,
  output logic        mdio_clock,
  inout  wire         mdio_data,
  input  logic        phy_ready,

  // core register bus
  input  logic        core_clock,
  input  logic        core_up,
  output logic        core_request,
  output logic        core_write,
  output logic [15:0] core_address,
  output logic [31:0] core_write_data,
  input  logic        core_done,
  input  logic        core_error,
  input  logic [1:0]  core_reason,
  input  logic [31:0] core_read_data,

  // monitor register bus
  input  logic        monitor_clock,
  input  logic        monitor_reset,
  output logic        monitor_request,
  output logic        monitor_write,
  output logic [15:0] monitor_address,
  output logic [31:0] monitor_write_data,
  input  logic        monitor_done,
  input  logic        monitor_error,
  input  logic [1:0]  monitor_reason,
  input  logic [31:0] monitor_read_data,

  // derandomizer
  input  logic        event_ready,
  output logic [5:0]  event_word,
  input  logic [31:0] event_data,
  output logic        event_release,

  output logic [15:0] receive_frames_gray
);

  // receive cells
  // RXC reaches the IDDRX1F through DCCA and the global network about 0.9 ns after its
  // pin, so every data input is delayed by as much to keep the hold time of the cell.
  logic [4:0] receive_pins;
  logic [4:0] receive_delayed;
  logic [4:0] receive_rise;
  logic [4:0] receive_fall;

  assign receive_pins = {rgmii_rx_control, rgmii_rx_data};

  for (genvar i = 0; i < 5; i++) begin : receive_cell
    DELAYG #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (RECEIVE_DELAY_TAPS)
    ) delay (
      .A (receive_pins[i]),
      .Z (receive_delayed[i])
    );

    IDDRX1F receive (
      .D    (receive_delayed[i]),
      .SCLK (rgmii_rx_clock),
      .RST  (1'b0),
      .Q0   (receive_rise[i]),
      .Q1   (receive_fall[i])
    );
  end

  // transmit cells
  // TXC leaves an ODDRX1F on the data clock and a DELAYG of 2 ns centres it in the data eye,
  // for a PHY without transmit delay. The data pass a DELAYG of 0 taps, so that both paths
  // hold the same delay cell.
  logic [4:0] transmit_rise;
  logic [4:0] transmit_fall;
  logic [4:0] transmit_registered;
  logic [4:0] transmit_pins;
  logic       transmit_clock_registered;

  assign {rgmii_tx_control, rgmii_tx_data} = transmit_pins;

  for (genvar i = 0; i < 5; i++) begin : transmit_cell
    ODDRX1F transmit (
      .SCLK (ethernet_clock),
      .RST  (1'b0),
      .D0   (transmit_rise[i]),
      .D1   (transmit_fall[i]),
      .Q    (transmit_registered[i])
    );

    DELAYG #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (0)
    ) delay (
      .A (transmit_registered[i]),
      .Z (transmit_pins[i])
    );
  end

  ODDRX1F transmit_clock_cell (
    .SCLK (ethernet_clock),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (transmit_clock_registered)
  );

  DELAYG #(
    .DEL_MODE  ("USER_DEFINED"),
    .DEL_VALUE (TRANSMIT_CLOCK_TAPS)
  ) transmit_clock_delay (
    .A (transmit_clock_registered),
    .Z (rgmii_tx_clock)
  );

  // Ethernet registers
  logic [47:0] board_mac;
  logic [31:0] board_ip;
  logic [47:0] readout_mac;
  logic [31:0] readout_ip;
  logic [15:0] readout_port;
  logic [15:0] rejected;

  // receive places and ARP
  logic        slot_valid;
  logic        slot_echo;
  logic [47:0] slot_mac;
  logic [31:0] slot_ip;
  logic [15:0] slot_port;
  logic [10:0] slot_bytes;
  logic [8:0]  slot_word;
  logic [31:0] slot_data;
  logic        slot_release;
  logic        arp_valid;
  logic [47:0] arp_mac;
  logic [31:0] arp_ip;
  logic        arp_release;

  sl_ethernet_receive receive (
    .rx_clock        (rgmii_rx_clock),
    .rx_control_rise (receive_rise[4]),
    .rx_control_fall (receive_fall[4]),
    .rx_data_rise    (receive_rise[3:0]),
    .rx_data_fall    (receive_fall[3:0]),
    .ethernet_clock,
    .ethernet_reset,
    .board_mac,
    .board_ip,
    .slot_valid,
    .slot_echo,
    .slot_mac,
    .slot_ip,
    .slot_port,
    .slot_bytes,
    .slot_word,
    .slot_data,
    .slot_release,
    .arp_valid,
    .arp_mac,
    .arp_ip,
    .arp_release,
    .rejected,
    .receive_frames_gray
  );

  // request engine
  logic [8:0]  engine_word;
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
  logic        echo_sent;

  logic        core_master_request;
  logic        core_master_write;
  logic [15:0] core_master_address;
  logic [31:0] core_master_write_data;
  logic        core_master_done;
  logic        core_master_error;
  logic [1:0]  core_master_reason;
  logic [31:0] core_master_read_data;
  logic        monitor_master_request;
  logic        monitor_master_write;
  logic [15:0] monitor_master_address;
  logic [31:0] monitor_master_write_data;
  logic        monitor_master_done;
  logic        monitor_master_error;
  logic [1:0]  monitor_master_reason;
  logic [31:0] monitor_master_read_data;

  logic        mdio_start;
  logic        mdio_write;
  logic [4:0]  mdio_phy_address;
  logic [4:0]  mdio_register;
  logic [15:0] mdio_write_data;
  logic        mdio_busy;
  logic [15:0] mdio_read_data;

  sl_request_engine #(
    .MAC_ADDRESS (MAC_ADDRESS),
    .IP_ADDRESS  (IP_ADDRESS)
  ) engine (
    .clk                (ethernet_clock),
    .rst                (ethernet_reset),
    .slot_valid,
    .slot_echo,
    .slot_mac,
    .slot_ip,
    .slot_port,
    .slot_bytes,
    .slot_word          (engine_word),
    .slot_data,
    .slot_release,
    .response_valid,
    .response_mac,
    .response_ip,
    .response_port,
    .response_words,
    .response_word,
    .response_data,
    .response_sent,
    .echo_valid,
    .echo_mac,
    .echo_ip,
    .echo_bytes,
    .echo_sent,
    .core_request       (core_master_request),
    .core_write         (core_master_write),
    .core_address       (core_master_address),
    .core_write_data    (core_master_write_data),
    .core_done          (core_master_done),
    .core_error         (core_master_error),
    .core_reason        (core_master_reason),
    .core_read_data     (core_master_read_data),
    .monitor_request    (monitor_master_request),
    .monitor_write      (monitor_master_write),
    .monitor_address    (monitor_master_address),
    .monitor_write_data (monitor_master_write_data),
    .monitor_done       (monitor_master_done),
    .monitor_error      (monitor_master_error),
    .monitor_reason     (monitor_master_reason),
    .monitor_read_data  (monitor_master_read_data),
    .board_mac,
    .board_ip,
    .readout_mac,
    .readout_ip,
    .readout_port,
    .rejected,
    .mdio_start,
    .mdio_write,
    .mdio_phy_address,
    .mdio_register,
    .mdio_write_data,
    .mdio_busy,
    .mdio_read_data
  );

  // The transmitter reads an echo straight from the head place, which the
  // engine leaves alone until echo_sent
  assign slot_word = echo_valid ? echo_word : engine_word;

  sl_ethernet_transmit #(.EVENT_WORDS(EVENT_WORDS)) transmit (
    .clk             (ethernet_clock),
    .rst             (ethernet_reset),
    .board_mac,
    .board_ip,
    .readout_mac,
    .readout_ip,
    .readout_port,
    .event_ready,
    .event_word,
    .event_data,
    .event_release,
    .arp_valid,
    .arp_mac,
    .arp_ip,
    .arp_release,
    .response_valid,
    .response_mac,
    .response_ip,
    .response_port,
    .response_words,
    .response_word,
    .response_data,
    .response_sent,
    .echo_valid,
    .echo_mac,
    .echo_ip,
    .echo_bytes,
    .echo_word,
    .echo_data       (slot_data),
    .echo_sent,
    .tx_control_rise (transmit_rise[4]),
    .tx_control_fall (transmit_fall[4]),
    .tx_data_rise    (transmit_rise[3:0]),
    .tx_data_fall    (transmit_fall[3:0])
  );

  // bus bridges
  sl_bus_bridge core_bridge (
    .clk               (ethernet_clock),
    .rst               (ethernet_reset),
    .request           (core_master_request),
    .write             (core_master_write),
    .address           (core_master_address),
    .write_data        (core_master_write_data),
    .done              (core_master_done),
    .error             (core_master_error),
    .reason            (core_master_reason),
    .read_data         (core_master_read_data),
    .target_clock      (core_clock),
    .target_up         (core_up),
    .target_request    (core_request),
    .target_write      (core_write),
    .target_address    (core_address),
    .target_write_data (core_write_data),
    .target_done       (core_done),
    .target_error      (core_error),
    .target_reason     (core_reason),
    .target_read_data  (core_read_data)
  );

  sl_bus_bridge monitor_bridge (
    .clk               (ethernet_clock),
    .rst               (ethernet_reset),
    .request           (monitor_master_request),
    .write             (monitor_master_write),
    .address           (monitor_master_address),
    .write_data        (monitor_master_write_data),
    .done              (monitor_master_done),
    .error             (monitor_master_error),
    .reason            (monitor_master_reason),
    .read_data         (monitor_master_read_data),
    .target_clock      (monitor_clock),
    .target_up         (!monitor_reset),
    .target_request    (monitor_request),
    .target_write      (monitor_write),
    .target_address    (monitor_address),
    .target_write_data (monitor_write_data),
    .target_done       (monitor_done),
    .target_error      (monitor_error),
    .target_reason     (monitor_reason),
    .target_read_data  (monitor_read_data)
  );

  // bring phy_ready into the Ethernet domain
  logic phy_ready_meta;
  logic phy_ready_seen;

  always_ff @(posedge ethernet_clock) begin
    phy_ready_meta <= phy_ready;
    phy_ready_seen <= phy_ready_meta;
  end

  // MDIO and its pad
  logic mdio_out;
  logic mdio_out_enable;

  sl_mdio #(
    .PHY_ADDRESS (PHY_ADDRESS),
    .SETUP_WAIT  (MDIO_SETUP_WAIT)
  ) mdio (
    .clk              (ethernet_clock),
    .rst              (ethernet_reset),
    .phy_ready        (phy_ready_seen),
    .start            (mdio_start),
    .write            (mdio_write),
    .phy_address      (mdio_phy_address),
    .register_address (mdio_register),
    .write_data       (mdio_write_data),
    .busy             (mdio_busy),
    .read_data        (mdio_read_data),
    .mdio_clock,
    .mdio_out,
    .mdio_out_enable,
    .mdio_in          (mdio_data)
  );

  assign mdio_data = mdio_out_enable ? mdio_out : 1'bz;

endmodule
