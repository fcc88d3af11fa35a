// Rebinning reference arithmetic

`timescale 1ns / 1ps

package rbn_ref_pkg;

  localparam int BINS = 4096;
  localparam longint COUNT_MAX = 64'hFFFF_FFFF;

  // register addresses
  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CMD           = 12'h004;
  localparam logic [11:0] ADDR_STATUS        = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS    = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE    = 12'h010;
  localparam logic [11:0] ADDR_EI            = 12'h020;
  localparam logic [11:0] ADDR_KI            = 12'h024;
  localparam logic [11:0] ADDR_TINC          = 12'h028;
  localparam logic [11:0] ADDR_E_OFFSET      = 12'h030;
  localparam logic [11:0] ADDR_E_SCALE       = 12'h034;
  localparam logic [11:0] ADDR_Q_OFFSET      = 12'h038;
  localparam logic [11:0] ADDR_Q_SCALE       = 12'h03C;
  localparam logic [11:0] ADDR_TABLE_ADDR    = 12'h040;
  localparam logic [11:0] ADDR_TABLE_DATA_LO = 12'h044;
  localparam logic [11:0] ADDR_TABLE_DATA_HI = 12'h048;
  localparam logic [11:0] ADDR_TABLE_WRITE   = 12'h04C;
  localparam logic [11:0] ADDR_ACCEPTED0     = 12'h080;
  localparam logic [11:0] ADDR_ACCEPTED1     = 12'h084;
  localparam logic [11:0] ADDR_REJECTED      = 12'h088;
  localparam logic [11:0] ADDR_MERGED        = 12'h08C;
  localparam logic [11:0] ADDR_STALLED       = 12'h090;
  localparam logic [11:0] ADDR_SATURATED     = 12'h094;

  // command codes
  localparam logic [2:0] CMD_START   = 3'd1;
  localparam logic [2:0] CMD_STOP    = 3'd2;
  localparam logic [2:0] CMD_READOUT = 3'd3;
  localparam logic [2:0] CMD_CLEAR   = 3'd4;

  // run states
  localparam int STATE_IDLE    = 0;
  localparam int STATE_RUN     = 1;
  localparam int STATE_DRAIN   = 2;
  localparam int STATE_READOUT = 3;
  localparam int STATE_CLEAR   = 4;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // binning outcomes
  localparam int ACCEPT        = 0;
  localparam int REJECT_TIME   = 1;
  localparam int REJECT_E_LOW  = 2;
  localparam int REJECT_Q_LOW  = 3;
  localparam int REJECT_E_HIGH = 4;
  localparam int REJECT_Q_HIGH = 5;

  // counter indices
  localparam int CNT_ACCEPTED0 = 0;
  localparam int CNT_ACCEPTED1 = 1;
  localparam int CNT_REJECTED  = 2;
  localparam int CNT_MERGED    = 3;
  localparam int CNT_STALLED   = 4;
  localparam int CNT_SATURATED = 5;

  typedef struct {
    longint ei;
    longint ki;
    longint tinc;
    longint e_offset;
    longint e_scale;
    longint q_offset;
    longint q_scale;
  } constants_t;

  typedef struct {
    int     outcome;
    int     bin;
    int     energy_bin;
    int     q_bin;
    longint e;
    longint q;
    longint t;
    bit     q2_clamped;
  } binning_t;

  typedef struct packed {
    logic [8:0]  pixel;
    logic [23:0] tof;
  } event_t;

  function automatic string counter_name(int index);
    case (index)
      CNT_ACCEPTED0: return "ACCEPTED0";
      CNT_ACCEPTED1: return "ACCEPTED1";
      CNT_REJECTED:  return "REJECTED";
      CNT_MERGED:    return "MERGED";
      CNT_STALLED:   return "STALLED";
      default:       return "SATURATED";
    endcase
  endfunction

  function automatic logic [11:0] counter_address(int index);
    return ADDR_ACCEPTED0 + 12'(4 * index);
  endfunction

  function automatic string outcome_name(int outcome);
    case (outcome)
      ACCEPT:        return "accepted";
      REJECT_TIME:   return "t<=L";
      REJECT_E_LOW:  return "e<0";
      REJECT_Q_LOW:  return "q<0";
      REJECT_E_HIGH: return "energy_bin>127";
      default:       return "q_bin>31";
    endcase
  endfunction

  // Return the implemented bits of a register, zero for unlisted addresses.
  function automatic logic [31:0] register_mask(logic [11:0] address, int width);
    logic [31:0] kin_mask = (32'd1 << width) - 32'd1;
    case (address)
      ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE: return 32'h0000_0007;
      ADDR_EI, ADDR_KI, ADDR_Q_OFFSET:  return kin_mask;
      ADDR_TINC:                        return 32'h00FF_FFFF;
      ADDR_E_OFFSET:                    return (32'd1 << (width + 1)) - 32'd1;
      ADDR_E_SCALE, ADDR_Q_SCALE:       return 32'h0000_FFFF;
      ADDR_TABLE_ADDR:                  return 32'h0000_01FF;
      ADDR_TABLE_DATA_LO, ADDR_TABLE_DATA_HI: return 32'hFFFF_FFFF;
      default:                          return 32'h0;
    endcase
  endfunction

  function automatic bit register_is_rw(logic [11:0] address);
    case (address)
      ADDR_IRQ_ENABLE, ADDR_EI, ADDR_KI, ADDR_TINC, ADDR_E_OFFSET, ADDR_E_SCALE,
      ADDR_Q_OFFSET, ADDR_Q_SCALE, ADDR_TABLE_ADDR, ADDR_TABLE_DATA_LO,
      ADDR_TABLE_DATA_HI: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit register_is_listed(logic [11:0] address);
    case (address)
      ADDR_ID, ADDR_CMD, ADDR_STATUS, ADDR_IRQ_STATUS, ADDR_TABLE_WRITE,
      ADDR_ACCEPTED0, ADDR_ACCEPTED1, ADDR_REJECTED, ADDR_MERGED, ADDR_STALLED,
      ADDR_SATURATED: return 1'b1;
      default: return register_is_rw(address);
    endcase
  endfunction

  // Build the run constants from register contents as the core copies them.
  function automatic constants_t constants_from_registers(int width, logic [31:0] ei, logic [31:0] ki,
                                                         logic [31:0] tinc, logic [31:0] e_offset,
                                                         logic [31:0] e_scale, logic [31:0] q_offset,
                                                         logic [31:0] q_scale);
    constants_t k;
    longint e_offset_bits = longint'(e_offset & register_mask(ADDR_E_OFFSET, width));
    k.ei       = longint'(ei & register_mask(ADDR_EI, width));
    k.ki       = longint'(ki & register_mask(ADDR_KI, width));
    k.tinc     = longint'(tinc & 32'h00FF_FFFF);
    k.e_offset = e_offset_bits[width] ? e_offset_bits - (longint'(1) << (width + 1)) : e_offset_bits;
    k.e_scale  = longint'(e_scale & 32'hFFFF);
    k.q_offset = longint'(q_offset & register_mask(ADDR_Q_OFFSET, width));
    k.q_scale  = longint'(q_scale & 32'hFFFF);
    return k;
  endfunction

  function automatic longint isqrt(longint value);
    longint root = 0;
    for (int b = 24; b >= 0; b--) begin
      longint trial = root | (longint'(1) << b);
      if (trial * trial <= value) root = trial;
    end
    return root;
  endfunction

  // Energy bin before any range check, for searches over time of flight.
  function automatic longint raw_energy_bin(int width, constants_t k, longint t, logic [63:0] entry);
    longint path = longint'(entry[15:0]);
    longint v;
    longint ef;
    longint e;
    if (t <= path) return -(longint'(1) << 40);
    v  = (path << width) / t;
    ef = (v * v) >>> width;
    e  = (k.ei - ef) - k.e_offset;
    return (e * k.e_scale) >>> 16;
  endfunction

  function automatic binning_t bin_event(int width, constants_t k, longint tof, logic [63:0] entry);
    binning_t r;
    longint path   = longint'(entry[15:0]);
    longint cosine = longint'($signed(entry[31:16]));
    longint offset = longint'(entry[63:48]);
    longint t, v, ef, x, cross_term, de, q2, q_mag;

    r.outcome    = ACCEPT;
    r.bin        = -1;
    r.energy_bin = 0;
    r.q_bin      = 0;
    r.e          = 0;
    r.q          = 0;
    r.q2_clamped = 1'b0;

    // time correction
    t   = tof - k.tinc - offset;
    r.t = t;
    if (t <= path) begin
      r.outcome = REJECT_TIME;
      return r;
    end

    // velocity, final energy and cross term
    v          = (path << width) / t;
    ef         = (v * v) >>> width;
    x          = (k.ki * v) >>> width;
    cross_term = (x * cosine) >>> 13;

    // energy transfer and momentum transfer
    de = k.ei - ef;
    q2 = k.ei + ef - cross_term;
    if (q2 < 0) q2 = 0;
    if (q2 > (longint'(1) << (width + 2)) - 1) begin
      q2 = (longint'(1) << (width + 2)) - 1;
      r.q2_clamped = 1'b1;
    end
    q_mag = isqrt(q2 << (width - 2));

    // offsets, scales and range
    r.e          = de - k.e_offset;
    r.q          = q_mag - k.q_offset;
    r.energy_bin = int'((r.e * k.e_scale) >>> 16);
    r.q_bin      = int'((r.q * k.q_scale) >>> 16);
    if (r.e < 0)                 r.outcome = REJECT_E_LOW;
    else if (r.q < 0)            r.outcome = REJECT_Q_LOW;
    else if (r.energy_bin > 127) r.outcome = REJECT_E_HIGH;
    else if (r.q_bin > 31)       r.outcome = REJECT_Q_HIGH;
    else                         r.bin = (r.energy_bin << 5) | r.q_bin;
    return r;
  endfunction

  function automatic int bank_of(int bin);
    return (bin >> 5) & 7;
  endfunction

  function automatic longint weight_of(logic [63:0] entry);
    return longint'(entry[47:32]);
  endfunction

endpackage
