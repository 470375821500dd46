// Register bus bridge

module sl_bus_bridge #(
  parameter int WAIT_BITS = 13
) (
  input  logic        clk,
  input  logic        rst,

  // master side, in clk
  input  logic        request,
  input  logic        write,
  input  logic [15:0] address,
  input  logic [31:0] write_data,
  output logic        done,
  output logic        error,
  output logic [1:0]  reason,
  output logic [31:0] read_data,

  // target side, in target_clock
  input  logic        target_clock,
  input  logic        target_up,
  output logic        target_request,
  output logic        target_write,
  output logic [15:0] target_address,
  output logic [31:0] target_write_data,
  input  logic        target_done,
  input  logic        target_error,
  input  logic [1:0]  target_reason,
  input  logic [31:0] target_read_data
);

  localparam logic [1:0] IN_RESET = 2'd2;

  // The handshake state starts at its configuration value and ignores every
  // reset, so the toggles always pair one offer with one answer and one
  // cancel with one acknowledge.
  /* verilator lint_off PROCASSINIT */
  logic        offer_toggle = 1'b0;
  logic        answer_toggle = 1'b0;
  logic        answer_meta = 1'b0;
  logic        answer_seen = 1'b0;
  logic        offer_meta = 1'b0;
  logic        offer_seen = 1'b0;
  logic        cancel_toggle = 1'b0;
  logic        cancel_meta = 1'b0;
  logic        cancel_seen = 1'b0;
  logic        cancel_taken = 1'b0;
  logic        taken_meta = 1'b0;
  logic        taken_seen = 1'b0;
  logic        up_meta = 1'b0;
  logic        up_seen = 1'b0;
  logic        target_busy = 1'b0;
  logic        held_write = 1'b0;
  logic [15:0] held_address = '0;
  logic [31:0] held_data = '0;
  logic        result_error = 1'b0;
  logic [1:0]  result_reason = '0;
  logic [31:0] result_data = '0;
  logic        offer_write = 1'b0;
  logic [15:0] offer_address = '0;
  logic [31:0] offer_data = '0;
  /* verilator lint_on PROCASSINIT */

  logic                 waiting;
  logic [WAIT_BITS-1:0] down_count;
  logic                 outstanding;
  logic                 cancel_pending;

  // synchronize the answer, the cancel acknowledge and the target state
  always_ff @(posedge clk) begin
    answer_meta <= answer_toggle;
    answer_seen <= answer_meta;
    taken_meta  <= cancel_taken;
    taken_seen  <= taken_meta;
    up_meta     <= target_up;
    up_seen     <= up_meta;
  end

  assign outstanding = offer_toggle != answer_seen || cancel_toggle != taken_seen;

  // Offer a transfer, or answer it at once while the target is down. An
  // offer left behind by a reset or a time-out must be answered before the
  // next one goes out, and its answer is dropped. The time-out also cancels
  // its offer, and the next offer waits until the target has taken the cancel.
  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b0;
      done    <= 1'b0;
    end else begin
      done <= 1'b0;

      if (waiting) begin
        if (!outstanding) begin
          waiting   <= 1'b0;
          done      <= 1'b1;
          error     <= result_error;
          reason    <= result_reason;
          read_data <= result_data;
        end else if (up_seen) begin
          down_count <= '0;
        end else if (&down_count) begin
          waiting       <= 1'b0;
          done          <= 1'b1;
          error         <= 1'b1;
          reason        <= IN_RESET;
          read_data     <= '0;
          cancel_toggle <= !cancel_toggle;
        end else begin
          down_count <= down_count + 1'b1;
        end
      end else if (request && !done) begin
        if (!up_seen) begin
          done      <= 1'b1;
          error     <= 1'b1;
          reason    <= IN_RESET;
          read_data <= '0;
        end else if (!outstanding) begin
          held_write   <= write;
          held_address <= address;
          held_data    <= write_data;
          offer_toggle <= !offer_toggle;
          waiting      <= 1'b1;
          down_count   <= '0;
        end
      end
    end
  end

  // target side
  assign cancel_pending = cancel_seen != cancel_taken;

  always_ff @(posedge target_clock) begin
    offer_meta  <= offer_toggle;
    offer_seen  <= offer_meta;
    cancel_meta <= cancel_toggle;
    cancel_seen <= cancel_meta;

    // Answer a cancelled transfer without its result, because the master has
    // already answered it and drops this answer.
    if (target_busy) begin
      if (target_done) begin
        result_error  <= target_error;
        result_reason <= target_reason;
        result_data   <= target_read_data;
      end
      if (target_done || cancel_pending) begin
        target_busy   <= 1'b0;
        answer_toggle <= !answer_toggle;
        cancel_taken  <= cancel_seen;
      end
    end else if (offer_seen != answer_toggle) begin
      if (cancel_pending) begin
        answer_toggle <= !answer_toggle;
        cancel_taken  <= cancel_seen;
      end else begin
        target_busy   <= 1'b1;
        offer_write   <= held_write;
        offer_address <= held_address;
        offer_data    <= held_data;
      end
    end else begin
      cancel_taken <= cancel_seen;
    end
  end

  // Withdraw the request as soon as the cancel arrives. A target takes a
  // transfer at the earliest on its second edge with request high, so only a
  // transfer that it already had when its clock stopped can still complete.
  assign target_request    = target_busy && !cancel_pending;
  assign target_write      = offer_write;
  assign target_address    = offer_address;
  assign target_write_data = offer_data;

endmodule
