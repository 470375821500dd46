// RGMII and MDIO model of the Ethernet PHY

module sl_tb_phy
  import sl_tb_pkg::*;
#(
  parameter logic [4:0] ADDRESS = 5'd0
) (
  output logic       rx_clock,
  output logic       rx_control,
  output logic [3:0] rx_data,
  input  logic       tx_clock,
  input  logic       tx_control,
  input  logic [3:0] tx_data,
  input  logic       mdio_clock,
  inout  wire        mdio_data,
  input  logic       phy_reset_n
);

  timeunit 1ps;
  timeprecision 1ps;

  // Frames toward the board, each with the byte at which RX_ER is raised, counted on the line from the
  // first preamble byte (0 to 6 the preamble, 7 the delimiter, 8 the first byte of the frame, -1 for none)
  bytes_t outgoing [$];
  int     outgoing_error [$];
  string  outgoing_note [$];
  int     sent_frames;

  // frames from the board, without preamble, with their first and last byte times
  bytes_t received [$];
  longint received_start [$];
  longint received_end [$];
  int     received_frames;

  // line errors seen on the transmit pins of the board
  int line_errors;

  // A reset of the Ethernet domain can end a frame from the board inside its preamble
  bit preamble_cut_allowed;
  int preamble_cuts;

  int idle_bytes;
  int shortest_gap = 1 << 30;
  bit link_gate;
  bit link_up;
  real rx_ppm;

  task automatic line_error(string what);
    line_errors++;
    if (line_errors <= 10)
      $display("[%0t] phy: FAILED %s", $time, what);
  endtask

  // receive clock of the PHY, off nominal by rx_ppm
  bytes_t current;
  int     current_error;
  int     current_index;
  int     gap_left;

  function automatic void next_byte(output logic [7:0] value, output bit valid, output bit error);
    value = 8'h00;
    valid = 1'b0;
    error = 1'b0;
    if (current.size() == 0) begin
      if (gap_left > 0) begin
        gap_left--;
        return;
      end
      if (outgoing.size() == 0 || !link_up)
        return;

      // preamble and start delimiter ahead of the frame
      current = {8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hD5};
      foreach (outgoing[0][i]) current.push_back(outgoing[0][i]);
      current_error = outgoing_error[0];
      void'(outgoing.pop_front());
      void'(outgoing_error.pop_front());
      void'(outgoing_note.pop_front());
      current_index = 0;
      sent_frames++;
    end
    value = current[current_index];
    valid = 1'b1;
    error = current_index == current_error;
    current_index++;
    if (current_index == current.size()) begin
      current = {};
      gap_left = 12;
    end
  endfunction

  initial begin
    real    half_ps;
    real    edge_ps;
    int     ppm_tenths;
    logic [7:0] value;
    bit     valid;
    bit     error;
    if (!$value$plusargs("rx_ppm_tenths=%d", ppm_tenths))
      ppm_tenths = 0;
    rx_ppm = real'(ppm_tenths) / 10.0;
    half_ps = 4000.0 / (1.0 + rx_ppm * 1.0e-6);
    link_gate = $test$plusargs("phy_link_gate");
    rx_clock = 1'b0;
    rx_control = 1'b0;
    rx_data = 4'h0;
    edge_ps = 1234.0;

    // Change the data a quarter period ahead of each clock edge, as a PHY that delays RXC does
    forever begin
      next_byte(value, valid, error);
      #(longint'(edge_ps) - $time);
      rx_control = valid;
      rx_data = value[3:0];
      #(longint'(edge_ps + half_ps / 2.0) - $time);
      rx_clock = 1'b1;
      edge_ps += half_ps;
      #(longint'(edge_ps) - $time);
      rx_control = valid ^ error;
      rx_data = value[7:4];
      #(longint'(edge_ps + half_ps / 2.0) - $time);
      rx_clock = 1'b0;
      edge_ps += half_ps;
    end
  end

  // transmit pins of the board, sampled on both edges of TXC
  logic       rise_control;
  logic [3:0] rise_data;
  bit         in_frame;
  bytes_t     assembling;
  longint     frame_start;
  bit         frame_error;

  always @(posedge tx_clock) begin
    rise_control = tx_control;
    rise_data = tx_data;
  end

  always @(negedge tx_clock) begin
    automatic logic [7:0] value = {tx_data, rise_data};
    if (rise_control) begin
      if (!in_frame) begin
        in_frame = 1'b1;
        assembling = {};
        frame_start = $time;
        frame_error = 1'b0;
        if (idle_bytes < shortest_gap && received_frames > 0)
          shortest_gap = idle_bytes;
        if (idle_bytes < 12 && received_frames > 0)
          line_error($sformatf("inter-frame gap of %0d bytes from the board", idle_bytes));
      end
      if (tx_control != rise_control)
        frame_error = 1'b1;
      assembling.push_back(value);
    end else begin
      if (tx_control)
        line_error("TX_ER without TX_EN from the board");
      if (in_frame)
        finish_frame();
      idle_bytes++;
    end
  end

  task automatic finish_frame();
    bytes_t frame;
    bit preamble_good;
    bit cut_preamble;
    in_frame = 1'b0;
    idle_bytes = 0;
    received_frames++;
    if (frame_error)
      line_error("TX_ER inside a frame from the board");
    preamble_good = assembling.size() >= 8 && assembling[7] == 8'hD5;
    for (int i = 0; i < 7 && preamble_good; i++)
      preamble_good = assembling[i] == 8'h55;
    cut_preamble = preamble_cut_allowed && assembling.size() < 8;
    foreach (assembling[i])
      cut_preamble &= assembling[i] == 8'h55;
    if (cut_preamble) begin
      preamble_cuts++;
      $display("[%0t] phy: preamble of %0d bytes cut off by a reset of the Ethernet domain", $time,
               assembling.size());
      return;
    end
    if (!preamble_good) begin
      line_error($sformatf("frame of %0d bytes from the board without 7 preamble bytes and the delimiter",
                           assembling.size()));
      return;
    end
    frame = assembling[8:$];
    if (!link_up)
      return;
    received.push_back(frame);
    received_start.push_back(frame_start);
    received_end.push_back($time);
  endtask

  // management registers
  logic [15:0] registers [32];
  int          management_writes;
  longint      setup_write_ps = -1;
  logic [15:0] setup_value;
  logic        drive = 1'b0;
  logic        drive_value = 1'b1;

  assign mdio_data = drive ? drive_value : 1'bz;

  initial begin
    for (int i = 0; i < 32; i++)
      registers[i] = 16'h0000;
    registers[0] = 16'h1140;
    registers[1] = 16'h796D;
    registers[2] = 16'h0141;
    registers[3] = 16'h0DD1;
  end

  always_comb link_up = !link_gate || (phy_reset_n === 1'b1 && setup_write_ps >= 0);

  // clause 22 frames, sampled on the rising edge of MDC
  typedef enum int {PREAMBLE, START, HEADER, READ_TURN, READING, WRITE_TURN, WRITING} mdio_state_t;
  mdio_state_t state = PREAMBLE;
  int          ones;
  int          count;
  logic [11:0] header;
  logic [15:0] shift;

  int management_edges;

  always @(posedge mdio_clock) begin
    automatic logic value = mdio_data;
    management_edges++;
    case (state)
      PREAMBLE: begin
        if (value === 1'b1)
          ones++;
        else begin
          if (ones >= 32)
            state = START;
          ones = 0;
        end
      end
      START: begin
        count = 0;
        state = value === 1'b1 ? HEADER : PREAMBLE;
      end
      HEADER: begin
        header = {header[10:0], value === 1'b1};
        count++;
        if (count == 12) begin
          count = 0;
          if (header[11:10] == 2'b10 && header[9:5] == ADDRESS)
            state = READ_TURN;
          else if (header[11:10] == 2'b01)
            state = WRITE_TURN;
          else
            state = PREAMBLE;
        end
      end
      READ_TURN: begin
        // drive the second turnaround bit, then the data
        shift = registers[header[4:0]];
        fork
          begin
            #(10_000);
            drive_value = 1'b0;
            drive = 1'b1;
          end
        join_none
        state = READING;
        count = 0;
      end
      READING: begin
        if (count < 16) begin
          automatic logic bit_value = shift[15 - count];
          fork
            begin
              #(10_000);
              drive_value = bit_value;
            end
          join_none
        end else begin
          fork
            begin
              #(10_000);
              drive = 1'b0;
            end
          join_none
          state = PREAMBLE;
          ones = 0;
        end
        count++;
      end
      WRITE_TURN: begin
        count++;
        if (count == 2) begin
          count = 0;
          state = WRITING;
        end
      end
      WRITING: begin
        shift = {shift[14:0], value === 1'b1};
        count++;
        if (count == 16) begin
          if (header[9:5] == ADDRESS) begin
            registers[header[4:0]] = shift;
            management_writes++;
            $display("[%0t] phy: management write 0x%04h to register %0d", $time, shift, header[4:0]);
            if (header[4:0] == 5'd0 && setup_write_ps < 0) begin
              setup_write_ps = $time;
              setup_value = shift;
            end
          end
          state = PREAMBLE;
          ones = 0;
        end
      end
      default: state = PREAMBLE;
    endcase
  end

endmodule
