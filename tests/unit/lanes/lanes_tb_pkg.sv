// Lane unit test helpers

package lanes_tb_pkg;

  // time base, all from the bit period
  localparam longint BIT_PS      = 2080;
  localparam longint EDGE_PS     = 2 * BIT_PS;
  localparam longint CORE_PS     = 4 * BIT_PS;
  localparam longint CROSSING_PS = 12 * BIT_PS;

  // hit patterns
  localparam int MODE_RANDOM   = 0;
  localparam int MODE_CONSTANT = 1;
  localparam int MODE_COMMAND  = 2;
  localparam int MODE_QUIET    = 3;
  // command lane words from the testbench's own schedule, idle elsewhere
  localparam int MODE_SCHEDULED = 4;

  // mirror of the read point in sl_lanes, and the largest read_lag it gives
  localparam int READ_OFFSET  = 45;
  localparam int READ_LAG_MAX = READ_OFFSET + 11 + 8;

  function automatic int read_lag_of(int reference);
    return 12 * ((reference + READ_OFFSET + 11) / 12) - reference + 8;
  endfunction

  function automatic logic [31:0] mix(logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  // hit bits of one lane in one crossing
  function automatic logic [9:0] lane_hits(int seed, int lane, int crossing, int mode);
    logic [31:0] random_bits;
    random_bits = mix(32'(seed) * 32'h9E3779B9 ^ mix(32'(lane) * 32'h85EBCA6B ^ 32'(crossing)));
    case (mode)
      MODE_CONSTANT: return 10'b00_0010_0000;
      MODE_QUIET:    return 10'd0;
      MODE_COMMAND:
        case (random_bits[2:0])
          3'd0:    return 10'h01F;
          3'd1:    return 10'h2AA;
          default: return 10'h000;
        endcase
      default:       return random_bits[9:0] & random_bits[19:10];
    endcase
  endfunction

  // lane frame, h0 first, marker on multiples of 12, odd parity
  function automatic logic [11:0] lane_frame(logic [9:0] hit_bits, int crossing);
    logic marker;
    marker = crossing % 12 == 0;
    return {~^{marker, hit_bits}, marker, hit_bits};
  endfunction

  // Arrival at the pin from a receiver's marker position and sweep run, worked in picoseconds.
  // The first bit of the marker frame was sampled 19 bit periods before the history position, and
  // the pin edge of that bit lies the DELAYF delay of the failing position after the run earlier.
  function automatic real pin_arrival(int marker_position, int eye_start, int eye_length, real phase_ps);
    real upper;
    real lower;
    real edge_ps;
    real bits;
    upper = real'(8 * 25 * (eye_start + eye_length));
    lower = real'(8 * 25 * (eye_start - 1) + BIT_PS);
    if (eye_start == 0)
      edge_ps = upper;
    else if (eye_start + eye_length == 16)
      edge_ps = lower;
    else
      edge_ps = (upper + lower) / 2.0;
    bits = real'(marker_position) - 19.0 + (phase_ps - edge_ps) / real'(BIT_PS);
    while (bits < 0.0)
      bits += 144.0;
    while (bits >= 144.0)
      bits -= 144.0;
    return bits;
  endfunction

  // distance of a in front of b modulo 144, taken in -72 to 71
  function automatic real wrapped(real a, real b);
    real d;
    d = a - b;
    while (d >= 72.0)
      d -= 144.0;
    while (d < -72.0)
      d += 144.0;
    return d;
  endfunction

endpackage
