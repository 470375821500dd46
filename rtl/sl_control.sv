// Control registers and table loader

module sl_control
  import sl_pkg::*;
#(
  parameter logic        FIELD_IMAGE = 1'b0,
  parameter logic [15:0] VERSION     = FIELD_IMAGE ? 16'h0201 : 16'h0102
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 core_strobe,

  // register bus
  input  logic                 request,
  input  logic                 write,
  input  logic [15:0]          address,
  input  logic [31:0]          write_data,
  output logic                 done,
  output logic                 error,
  output logic [1:0]           reason,
  output logic [31:0]          read_data,

  // clock status
  input  logic                 crossing_locked,
  input  logic                 holdover,
  input  logic                 right_locked,
  input  logic                 ethernet_locked,
  input  logic [15:0]          ethernet_frames_gray,

  // lanes
  input  logic [NUM_LANES-1:0] lane_mask,
  input  logic [NUM_LANES-1:0] lane_up,
  input  logic [NUM_LANES-1:0] lane_late,
  input  logic [15:0]          lane_errors  [NUM_LANES],
  input  logic [8:0]           lane_arrival [NUM_LANES],
  input  logic [8:0]           reference_arrival,
  input  logic [8:0]           command_arrival,
  input  logic [15:0]          command_errors,
  input  logic [15:0]          reserved_activity [2],
  output logic                 measure,
  output logic                 reference_write,
  output logic [8:0]           reference_value,
  output logic [NUM_LANES-1:0] force_mask,
  output logic                 retrain,

  // commands
  input  logic                 command_valid,
  input  logic [9:0]           command_word,
  output logic                 soft_reset,

  // readout
  output logic [8:0]           accept_latency,
  output logic                 send_enable,
  input  logic [23:0]          event_number,
  input  logic [15:0]          events_dropped,
  input  logic [15:0]          accepts_lost,
  /* verilator lint_off SYMRSVDWORD */
  input  logic                 synchronized,
  /* verilator lint_on SYMRSVDWORD */

  // tables
  output logic                 active_bank,
  output table_write_t         table_write,

  // segment lanes, field image only
  input  logic [1:0]           segment_lane_masked,
  input  logic [1:0]           segment_up,
  input  logic [1:0]           segment_late,
  input  logic [1:0][15:0]     segment_errors,
  input  logic [1:0][7:0]      segment_arrival,
  input  logic [1:0][3:0]      segment_lag,
  input  logic [1:0]           segment_measured,
  output logic [9:0]           inner_control,
  output logic [1:0]           segment_force_mask,

  // check of one crossing, at its output frame, field image only
  input  logic                 check_strobe,
  input  logic                 check_lost,
  input  logic [1:0]           check_segment_valid,
  input  logic [1:0]           check_segment_mask,
  input  logic [4:0]           check_kept,
  input  logic [4:0]           check_dropped
);

  localparam logic [9:0] COMMAND_SOFT_RESET = 10'h2AA;

  // Crossings from the deskew read to the last table read, rounded up, so a
  // write never reaches a bank that a crossing in flight still reads.
  localparam int LOCK_CROSSINGS = 24;

  localparam logic [15:0] ADDRESS_BOARD_ID       = 16'h0000;
  localparam logic [15:0] ADDRESS_FIRMWARE       = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS         = 16'h0002;
  localparam logic [15:0] ADDRESS_CONTROL        = 16'h0003;
  localparam logic [15:0] ADDRESS_LANE_MASK      = 16'h0010;
  localparam logic [15:0] ADDRESS_LANE_LATE      = 16'h0011;
  localparam logic [15:0] ADDRESS_FORCE_MASK     = 16'h0012;
  localparam logic [15:0] ADDRESS_REFERENCE      = 16'h0013;
  localparam logic [15:0] ADDRESS_LANE_UP        = 16'h0015;
  localparam logic [15:0] ADDRESS_TABLE_BANK     = 16'h0020;
  localparam logic [15:0] ADDRESS_TABLE_COMMIT   = 16'h0021;
  localparam logic [15:0] ADDRESS_TABLE_ADDRESS  = 16'h0022;
  localparam logic [15:0] ADDRESS_TABLE_DATA     = 16'h0023;
  localparam logic [15:0] ADDRESS_COMMAND_ARRIVAL = 16'h0080;
  localparam logic [15:0] ADDRESS_COMMAND_ERRORS = 16'h0081;
  localparam logic [15:0] ADDRESS_RESERVED       = 16'h0082;
  localparam logic [15:0] ADDRESS_ETHERNET       = 16'h0083;
  localparam logic [15:0] ADDRESS_ACCEPT_LATENCY = 16'h0100;
  localparam logic [15:0] ADDRESS_READOUT_CONTROL = 16'h0101;
  localparam logic [15:0] ADDRESS_EVENT_NUMBER   = 16'h0102;
  localparam logic [15:0] ADDRESS_EVENTS_DROPPED = 16'h0103;
  localparam logic [15:0] ADDRESS_ACCEPTS_LOST   = 16'h0104;

  // Accept latencies that the readout buffer serves
  localparam int LATENCY_MIN = 24;
  localparam int LATENCY_MAX = 400;

  // Bank state survives a core reset and starts at 0 with the configuration
  logic       bank_state = 1'b0;
  logic       commit_pending = 1'b0;
  logic       commit_bank = 1'b0;
  logic [4:0] lock_count = '0;
  logic       locked = 1'b0;

  assign active_bank = bank_state;

  // table loader state
  logic [1:0]  load_kind;
  logic [5:0]  load_index;
  logic [10:0] load_word;
  logic        load_pending = 1'b0;
  logic [17:0] load_data;
  logic [1:0]  load_kind_latched;
  logic [5:0]  load_index_latched;
  logic [10:0] load_word_latched;
  logic        load_bank_latched;
  logic [1:0]  drive_count = '0;
  logic [1:0]  drain_count = '0;
  logic        draining = 1'b0;
  table_write_t loader_write = '0;

  assign table_write = loader_write;

  // Readout settings survive a core reset and start at 0 with the configuration
  logic [8:0] latency_value = '0;
  logic       send_value = 1'b0;

  assign accept_latency = latency_value;
  assign send_enable    = send_value;

  // Synchronize the Gray-coded frame count from the RGMII receive clock
  logic [15:0] ethernet_gray_meta;
  logic [15:0] ethernet_gray;
  logic [15:0] ethernet_frames;

  always_ff @(posedge clk) begin
    ethernet_gray_meta <= ethernet_frames_gray;
    ethernet_gray      <= ethernet_gray_meta;
  end

  always_comb
    for (int i = 0; i < 16; i++)
      ethernet_frames[i] = ^(ethernet_gray >> i);

  // Decode the request one cycle before it can be taken. The master holds
  // address, write and write_data while request is high, so the decoded copy
  // stays valid. A request that falls before done is withdrawn and forgotten.
  logic        decoded;
  logic        write_held;
  logic        known;
  logic        is_control;
  logic        is_force_mask;
  logic        is_reference;
  logic        is_table_address;
  logic        is_table_data;
  logic        is_table_commit;
  logic        is_accept_latency;
  logic        is_readout_control;
  logic        is_lane_read;
  logic        lane_side;
  logic        lane_selected;
  logic        lane_ready;
  logic        take;
  logic        table_data_wait;
  logic        commit_wait;
  logic        lane_wait;
  logic        segment_wait;
  logic        segment_known;
  logic        segment_slow_read;

  always_ff @(posedge clk)
    if (rst)
      decoded <= 1'b0;
    else
      decoded <= request && !done && !take;

  always_ff @(posedge clk) begin
    write_held       <= write;
    is_control       <= address == ADDRESS_CONTROL;
    is_force_mask    <= address == ADDRESS_FORCE_MASK;
    is_reference     <= address == ADDRESS_REFERENCE;
    is_table_address <= address == ADDRESS_TABLE_ADDRESS;
    is_table_data    <= address == ADDRESS_TABLE_DATA;
    is_table_commit  <= address == ADDRESS_TABLE_COMMIT;
    is_accept_latency  <= address == ADDRESS_ACCEPT_LATENCY;
    is_readout_control <= address == ADDRESS_READOUT_CONTROL;
    is_lane_read     <= !write && (address[15:5] == 11'h002 || address[15:5] == 11'h003);
    lane_side        <= address[4];

    // Check written values at decode as well, because the master holds write_data
    case (address)
      ADDRESS_BOARD_ID, ADDRESS_FIRMWARE, ADDRESS_STATUS, ADDRESS_LANE_MASK, ADDRESS_LANE_LATE,
      ADDRESS_LANE_UP, ADDRESS_TABLE_BANK, ADDRESS_COMMAND_ARRIVAL, ADDRESS_COMMAND_ERRORS,
      ADDRESS_RESERVED, ADDRESS_ETHERNET, ADDRESS_EVENT_NUMBER, ADDRESS_EVENTS_DROPPED,
      ADDRESS_ACCEPTS_LOST:
        known <= !write;
      ADDRESS_CONTROL, ADDRESS_TABLE_COMMIT, ADDRESS_TABLE_DATA:
        known <= write;
      ADDRESS_FORCE_MASK, ADDRESS_TABLE_ADDRESS:
        known <= 1'b1;
      ADDRESS_REFERENCE:
        known <= !write || write_data[7:0] < 8'd144;
      ADDRESS_ACCEPT_LATENCY:
        known <= !write || (write_data[31:9] == '0 && write_data[8:0] >= 9'(LATENCY_MIN)
                            && write_data[8:0] <= 9'(LATENCY_MAX));
      ADDRESS_READOUT_CONTROL:
        known <= !write || !write_data[0] || latency_value != '0;
      default:
        known <= (address[15:6] == 10'h001) && !write;
    endcase
  end

  // A commit waits until every earlier table write has reached its RAM
  assign table_data_wait = write_held && is_table_data && (locked || commit_pending || load_pending);
  assign commit_wait     = write_held && is_table_commit
                           && (commit_pending || load_pending || loader_write.valid || draining);

  // A lane read waits two more cycles for its selected value, a slow segment read one
  assign lane_wait = is_lane_read && !lane_ready;
  assign segment_wait = segment_slow_read && !lane_selected;

  // Take a transfer in reset at once, otherwise after its decode
  assign take = request && !done && (rst || (decoded && !table_data_wait && !commit_wait && !lane_wait
                                                 && !segment_wait));

  // Select the read source at decode, so the take cycle only muxes data
  localparam int READ_BOARD_ID        = 0;
  localparam int READ_FIRMWARE        = 1;
  localparam int READ_STATUS          = 2;
  localparam int READ_LANE_MASK       = 3;
  localparam int READ_LANE_LATE       = 4;
  localparam int READ_FORCE_MASK      = 5;
  localparam int READ_REFERENCE       = 6;
  localparam int READ_LANE_UP         = 7;
  localparam int READ_TABLE_BANK      = 8;
  localparam int READ_TABLE_ADDRESS   = 9;
  localparam int READ_COMMAND_ARRIVAL = 10;
  localparam int READ_COMMAND_ERRORS  = 11;
  localparam int READ_RESERVED        = 12;
  localparam int READ_ETHERNET        = 13;
  localparam int READ_LANE_ERRORS     = 14;
  localparam int READ_LANE_ARRIVAL    = 15;
  localparam int READ_ACCEPT_LATENCY  = 16;
  localparam int READ_READOUT_CONTROL = 17;
  localparam int READ_EVENT_NUMBER    = 18;
  localparam int READ_EVENTS_DROPPED  = 19;
  localparam int READ_ACCEPTS_LOST    = 20;

  logic [20:0]      read_select;
  logic [1:0][15:0] side_errors;
  logic [1:0][8:0]  side_arrival;
  logic [15:0]      selected_errors;
  logic [8:0]       selected_arrival;

  // Select the lane values on each side of the die from a copy of the lane index taken there, and
  // between the sides in the cycle after, because the lane values come from both edges of the die
  // and the address from the Ethernet unit at one of them. A lane register therefore reads the value
  // of two cycles before the take, which comes one cycle later than for other registers.
  for (genvar side = 0; side < 2; side++) begin : lane_select
    (* keep *) logic [3:0] index;

    (* keep *)
    always_ff @(posedge clk)
      index <= address[3:0];

    always_ff @(posedge clk) begin
      side_errors[side]  <= lane_errors[{1'(side), index}];
      side_arrival[side] <= lane_arrival[{1'(side), index}];
    end
  end

  always_ff @(posedge clk) begin
    selected_errors  <= side_errors[lane_side];
    selected_arrival <= side_arrival[lane_side];
  end

  always_ff @(posedge clk)
    if (rst) begin
      lane_selected <= 1'b0;
      lane_ready <= 1'b0;
    end else begin
      lane_selected <= decoded && request && !take;
      lane_ready <= lane_selected && decoded && request && !take;
    end

  always_ff @(posedge clk) begin
    read_select      <= '0;
    if (!write)
      case (address)
        ADDRESS_BOARD_ID:        read_select[READ_BOARD_ID]        <= 1'b1;
        ADDRESS_FIRMWARE:        read_select[READ_FIRMWARE]        <= 1'b1;
        ADDRESS_STATUS:          read_select[READ_STATUS]          <= 1'b1;
        ADDRESS_LANE_MASK:       read_select[READ_LANE_MASK]       <= 1'b1;
        ADDRESS_LANE_LATE:       read_select[READ_LANE_LATE]       <= 1'b1;
        ADDRESS_FORCE_MASK:      read_select[READ_FORCE_MASK]      <= 1'b1;
        ADDRESS_REFERENCE:       read_select[READ_REFERENCE]       <= 1'b1;
        ADDRESS_LANE_UP:         read_select[READ_LANE_UP]         <= 1'b1;
        ADDRESS_TABLE_BANK:      read_select[READ_TABLE_BANK]      <= 1'b1;
        ADDRESS_TABLE_ADDRESS:   read_select[READ_TABLE_ADDRESS]   <= 1'b1;
        ADDRESS_COMMAND_ARRIVAL: read_select[READ_COMMAND_ARRIVAL] <= 1'b1;
        ADDRESS_COMMAND_ERRORS:  read_select[READ_COMMAND_ERRORS]  <= 1'b1;
        ADDRESS_RESERVED:        read_select[READ_RESERVED]        <= 1'b1;
        ADDRESS_ETHERNET:        read_select[READ_ETHERNET]        <= 1'b1;
        ADDRESS_ACCEPT_LATENCY:  read_select[READ_ACCEPT_LATENCY]  <= 1'b1;
        ADDRESS_READOUT_CONTROL: read_select[READ_READOUT_CONTROL] <= 1'b1;
        ADDRESS_EVENT_NUMBER:    read_select[READ_EVENT_NUMBER]    <= 1'b1;
        ADDRESS_EVENTS_DROPPED:  read_select[READ_EVENTS_DROPPED]  <= 1'b1;
        ADDRESS_ACCEPTS_LOST:    read_select[READ_ACCEPTS_LOST]    <= 1'b1;
        default: begin
          read_select[READ_LANE_ERRORS]  <= address[15:5] == 11'h002;
          read_select[READ_LANE_ARRIVAL] <= address[15:5] == 11'h003;
        end
      endcase
  end

  // read mux
  logic [31:0] read_value;
  logic [31:0] segment_read_value;

  always_comb begin
    read_value = '0;
    if (read_select[READ_BOARD_ID])        read_value |= 32'h534C3031;
    if (read_select[READ_FIRMWARE])        read_value |= {VERSION, 15'd0, FIELD_IMAGE};
    if (read_select[READ_STATUS])          read_value |= {25'd0, locked, reference_arrival[8], ethernet_locked,
                                                          right_locked, synchronized, holdover, crossing_locked};
    if (read_select[READ_LANE_MASK])       read_value |= lane_mask;
    if (read_select[READ_LANE_LATE])       read_value |= lane_late;
    if (read_select[READ_FORCE_MASK])      read_value |= force_mask;
    if (read_select[READ_REFERENCE])       read_value |= {reference_arrival[8], 23'd0, reference_arrival[7:0]};
    if (read_select[READ_LANE_UP])         read_value |= lane_up;
    if (read_select[READ_TABLE_BANK])      read_value |= {30'd0, locked, bank_state};
    if (read_select[READ_TABLE_ADDRESS])   read_value |= {6'd0, load_kind, 2'd0, load_index, 5'd0, load_word};
    if (read_select[READ_COMMAND_ARRIVAL]) read_value |= {command_arrival[8], 23'd0, command_arrival[7:0]};
    if (read_select[READ_COMMAND_ERRORS])  read_value |= {16'd0, command_errors};
    if (read_select[READ_RESERVED])        read_value |= {reserved_activity[1], reserved_activity[0]};
    if (read_select[READ_ETHERNET])        read_value |= {16'd0, ethernet_frames};
    if (read_select[READ_LANE_ERRORS])     read_value |= {16'd0, selected_errors};
    if (read_select[READ_LANE_ARRIVAL])    read_value |= {selected_arrival[8], 23'd0, selected_arrival[7:0]};
    if (read_select[READ_ACCEPT_LATENCY])  read_value |= {23'd0, latency_value};
    if (read_select[READ_READOUT_CONTROL]) read_value |= {31'd0, send_value};
    if (read_select[READ_EVENT_NUMBER])    read_value |= {8'd0, event_number};
    if (read_select[READ_EVENTS_DROPPED])  read_value |= {16'd0, events_dropped};
    if (read_select[READ_ACCEPTS_LOST])    read_value |= {16'd0, accepts_lost};
  end

  // answer every request in the cycle after it is taken
  always_ff @(posedge clk) begin
    done      <= take;
    error     <= take && (rst || !(known || segment_known));
    reason    <= !take ? 2'd0 : rst ? 2'd2 : !(known || segment_known) ? 2'd1 : 2'd0;
    read_data <= take && !rst ? read_value | segment_read_value : 32'd0;
  end

  // register writes
  logic write_taken;
  assign write_taken = take && !rst && write_held && known;

  always_ff @(posedge clk)
    if (rst) begin
      measure         <= 1'b0;
      soft_reset      <= 1'b0;
      retrain         <= 1'b0;
      reference_write <= 1'b0;
    end else begin
      measure         <= write_taken && is_control && write_data[0];
      soft_reset      <= (write_taken && is_control && write_data[1])
                         || (command_valid && command_word == COMMAND_SOFT_RESET);
      retrain         <= write_taken && is_control && write_data[2];
      reference_write <= write_taken && is_reference;
    end

  always_ff @(posedge clk)
    reference_value <= {write_data[31], write_data[7:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      force_mask <= '0;
      load_kind  <= '0;
      load_index <= '0;
      load_word  <= '0;
    end else if (write_taken) begin
      if (is_force_mask)
        force_mask <= write_data;
      if (is_table_address) begin
        load_kind  <= write_data[25:24];
        load_index <= write_data[21:16];
        load_word  <= write_data[10:0];
      end
      if (is_table_data)
        load_word <= load_word + 11'd1;
    end
  end

  // readout settings, kept through a core reset
  always_ff @(posedge clk)
    if (write_taken) begin
      if (is_accept_latency)
        latency_value <= write_data[8:0];
      if (is_readout_control)
        send_value <= write_data[0];
    end

  // Commit at the next crossing boundary, then lock the new shadow bank
  always_ff @(posedge clk) begin
    if (write_taken && is_table_commit && write_data[0] != bank_state) begin
      commit_pending <= 1'b1;
      commit_bank    <= write_data[0];
    end

    if (core_strobe) begin
      if (commit_pending) begin
        bank_state     <= commit_bank;
        commit_pending <= 1'b0;
        lock_count     <= 5'(LOCK_CROSSINGS);
        locked         <= 1'b1;
      end else if (lock_count != 0) begin
        lock_count <= lock_count - 5'd1;
        locked     <= lock_count != 5'd1;
      end
    end
  end

  // Hold each table write for the three cycles of one crossing. The loader
  // ignores the core reset, so a write that was answered is never dropped.
  always_ff @(posedge clk) begin
    if (write_taken && is_table_data) begin
      load_pending       <= 1'b1;
      load_data          <= write_data[17:0];
      load_kind_latched  <= load_kind;
      load_index_latched <= load_index;
      load_word_latched  <= load_word;
      load_bank_latched  <= !bank_state;
    end

    if (core_strobe && load_pending) begin
      load_pending        <= 1'b0;
      drive_count         <= 2'd2;
      loader_write.valid   <= 1'b1;
      loader_write.kind    <= table_kind_t'(load_kind_latched);
      loader_write.index   <= load_index_latched;
      loader_write.data    <= load_data;
      loader_write.address <= load_kind_latched == TABLE_WINDOW
                              || (FIELD_IMAGE && load_kind_latched == TABLE_SEGMENT)
                             ? {load_bank_latched, load_word_latched}
                             : {2'd0, load_bank_latched, load_word_latched[8:0]};
    end else if (drive_count != 0) begin
      drive_count <= drive_count - 2'd1;
    end else begin
      loader_write.valid <= 1'b0;
    end

    // cover the two pipeline registers between the loader and the RAMs
    if (loader_write.valid) begin
      drain_count <= 2'd3;
      draining    <= 1'b1;
    end else if (drain_count != 0) begin
      drain_count <= drain_count - 2'd1;
      draining    <= drain_count != 2'd1;
    end
  end

  // registers of the segment check
  if (FIELD_IMAGE) begin : check_registers
    localparam logic [15:0] ADDRESS_INNER_CONTROL      = 16'h0090;
    localparam logic [15:0] ADDRESS_SEGMENT_STATUS     = 16'h0091;
    localparam logic [15:0] ADDRESS_SEGMENT_FORCE_MASK = 16'h0092;
    localparam logic [15:0] ADDRESS_SEGMENT_COUNT      = 16'h0093;
    localparam logic [15:0] ADDRESS_SEGMENT_COUNT_1    = 16'h0094;
    localparam logic [15:0] ADDRESS_CHECK_KEPT         = 16'h0095;
    localparam logic [15:0] ADDRESS_CHECK_DROPPED      = 16'h0096;
    localparam logic [15:0] ADDRESS_SEGMENT_ARRIVAL    = 16'h0097;
    localparam logic [15:0] ADDRESS_SEGMENT_ARRIVAL_1  = 16'h0098;
    localparam logic [15:0] ADDRESS_SEGMENT_ERRORS     = 16'h0099;

    // Both settings survive every core reset and start with the configuration
    logic [9:0] control_value = 10'h300;
    logic [1:0] force_value = 2'b00;

    assign inner_control      = control_value;
    assign segment_force_mask = force_value;

    // Decode beside the other registers
    logic       is_inner_control;
    logic       is_segment_force_mask;
    logic       arrival_lane;
    logic [8:0] segment_select;

    always_ff @(posedge clk) begin
      is_inner_control      <= address == ADDRESS_INNER_CONTROL;
      is_segment_force_mask <= address == ADDRESS_SEGMENT_FORCE_MASK;
      arrival_lane          <= address == ADDRESS_SEGMENT_ARRIVAL_1;

      case (address)
        ADDRESS_INNER_CONTROL, ADDRESS_SEGMENT_FORCE_MASK:
          segment_known <= 1'b1;
        ADDRESS_SEGMENT_STATUS, ADDRESS_SEGMENT_COUNT, ADDRESS_SEGMENT_COUNT_1, ADDRESS_CHECK_KEPT,
        ADDRESS_CHECK_DROPPED, ADDRESS_SEGMENT_ARRIVAL, ADDRESS_SEGMENT_ARRIVAL_1, ADDRESS_SEGMENT_ERRORS:
          segment_known <= !write;
        default:
          segment_known <= 1'b0;
      endcase

      segment_slow_read <= !write && (address == ADDRESS_SEGMENT_ARRIVAL || address == ADDRESS_SEGMENT_ARRIVAL_1
                                      || address == ADDRESS_SEGMENT_ERRORS);

      segment_select <= '0;
      if (!write)
        case (address)
          ADDRESS_INNER_CONTROL:                             segment_select[0] <= 1'b1;
          ADDRESS_SEGMENT_STATUS:                            segment_select[1] <= 1'b1;
          ADDRESS_SEGMENT_FORCE_MASK:                        segment_select[2] <= 1'b1;
          ADDRESS_SEGMENT_COUNT:                             segment_select[3] <= 1'b1;
          ADDRESS_SEGMENT_COUNT_1:                           segment_select[4] <= 1'b1;
          ADDRESS_CHECK_KEPT:                                segment_select[5] <= 1'b1;
          ADDRESS_CHECK_DROPPED:                             segment_select[6] <= 1'b1;
          ADDRESS_SEGMENT_ARRIVAL, ADDRESS_SEGMENT_ARRIVAL_1: segment_select[7] <= 1'b1;
          ADDRESS_SEGMENT_ERRORS:                            segment_select[8] <= 1'b1;
          default: ;
        endcase
    end

    // settings, kept through a core reset
    logic segment_write_taken;
    assign segment_write_taken = take && !rst && write_held && segment_known;

    always_ff @(posedge clk)
      if (segment_write_taken) begin
        if (is_inner_control)
          control_value <= write_data[9:0] & 10'h3F1;
        if (is_segment_force_mask)
          force_value <= write_data[1:0];
      end

    // Register the check of each crossing once, because it comes from the far end of the sort
    logic       count_strobe;
    logic       count_lost;
    logic [1:0] count_segments;
    logic [4:0] count_kept;
    logic [4:0] count_dropped;

    always_ff @(posedge clk) begin
      count_strobe   <= check_strobe && !rst;
      count_lost     <= check_lost;
      count_segments <= check_segment_valid & ~check_segment_mask;
      count_kept     <= check_kept;
      count_dropped  <= check_dropped;
    end

    // check counters
    logic [1:0][31:0] segment_count;
    logic [31:0]      kept_count;
    logic [31:0]      dropped_count;

    always_ff @(posedge clk)
      if (rst) begin
        segment_count <= '0;
        kept_count    <= '0;
        dropped_count <= '0;
      end else if (count_strobe) begin
        for (int lane = 0; lane < 2; lane++)
          segment_count[lane] <= segment_count[lane] + 32'(count_segments[lane]);
        if (!count_lost) begin
          kept_count    <= kept_count + 32'(count_kept);
          dropped_count <= dropped_count + 32'(count_dropped);
        end
      end

    // Select the arrival and the errors one cycle after decode, like the lane reads
    logic [31:0] selected_segment_arrival;
    logic [31:0] selected_segment_errors;

    always_ff @(posedge clk) begin
      selected_segment_arrival <= {segment_measured[arrival_lane], 19'd0, segment_lag[arrival_lane],
                                   segment_arrival[arrival_lane]};
      selected_segment_errors  <= {segment_errors[1], segment_errors[0]};
    end

    always_comb begin
      segment_read_value = '0;
      if (segment_select[0]) segment_read_value |= {22'd0, control_value};
      if (segment_select[1]) segment_read_value |= {26'd0, segment_late, segment_up, segment_lane_masked};
      if (segment_select[2]) segment_read_value |= {30'd0, force_value};
      if (segment_select[3]) segment_read_value |= segment_count[0];
      if (segment_select[4]) segment_read_value |= segment_count[1];
      if (segment_select[5]) segment_read_value |= kept_count;
      if (segment_select[6]) segment_read_value |= dropped_count;
      if (segment_select[7]) segment_read_value |= selected_segment_arrival;
      if (segment_select[8]) segment_read_value |= selected_segment_errors;
    end
  end else begin : no_check_registers
    /* verilator lint_off UNUSEDSIGNAL */
    logic [79:0] unused_segment_inputs;
    assign unused_segment_inputs = {segment_lane_masked, segment_up, segment_late, segment_errors, segment_arrival,
                                    segment_lag, segment_measured, check_strobe, check_lost, check_segment_valid,
                                    check_segment_mask, check_kept, check_dropped};
    /* verilator lint_on UNUSEDSIGNAL */

    assign inner_control      = 10'h300;
    assign segment_force_mask = 2'b00;
    assign segment_known      = 1'b0;
    assign segment_slow_read  = 1'b0;
    assign segment_read_value = '0;
  end

endmodule
