// ----------------------------------------------------------------------
// oduxc_model_pkg.sv          Reference model of the cross-connect slice
// ----------------------------------------------------------------------
package oduxc_model_pkg;

  // ======================================================================
  // Sizes
  // ======================================================================
  localparam int T          = oduxc_pkg::NUM_TRIB;
  localparam int PORTS      = 6;
  localparam int FRAME      = T + 1;
  localparam int MFRAME     = T * (T + 1);

  // ======================================================================
  // Register map
  // ======================================================================
  localparam int STATION_TOP     = 0;
  localparam int STATION_NONE    = 7;

  localparam int REG_CTRL        = 11'h000;
  localparam int REG_STATUS      = 11'h001;
  localparam int REG_SLIP_COUNT  = 11'h002;
  localparam int REG_CRC_COUNT   = 11'h003;
  localparam int REG_SLOT_MAP    = 11'h100;
  localparam int REG_RX_BASE     = 11'h200;
  localparam int REG_RX_END      = 11'h280;
  localparam int REG_RX_SLOTS    = 11'h300;
  localparam int REG_CAL         = 11'h400;
  localparam int REG_TX_SRC      = 11'h480;
  localparam int REG_TX_BASE     = 11'h500;
  localparam int REG_TX_END      = 11'h580;
  localparam int REG_TX_SLOTS    = 11'h600;

  localparam int REG_SWITCH      = 11'h000;
  localparam int REG_CAL_STATUS  = 11'h001;
  localparam int REG_MF_ERR      = 11'h002;

  // Read-back value of a register after a write of data, or -1 when the
  // address is unmapped (error response)
  function automatic int reg_readback(int station, int addr, int data);
    int index;
    index = addr & 11'h07f;
    if (station == STATION_TOP) begin
      case (addr)
        REG_SWITCH:     return data & 16'h003f;
        REG_CAL_STATUS: return 0;
        REG_MF_ERR:     return 0;
        default:        return -1;
      endcase
    end
    if (station < 1 || station > PORTS)
      return -1;
    case (addr)
      REG_CTRL:       return data & 16'h0003;
      REG_STATUS:     return 0;
      REG_SLIP_COUNT: return 0;
      REG_CRC_COUNT:  return 0;
      default: ;
    endcase
    if (addr >= 11'h100 && addr < 11'h180 && (addr & 11'h7f) < T)
      return data & 16'hc07f;
    if (addr >= 11'h200 && addr < 11'h300 && index < T)
      return data & 16'h01ff;
    if (addr >= 11'h300 && addr < 11'h380 && index < T)
      return data & 16'h007f;
    if (addr >= 11'h400 && addr < 11'h480 && index < T)
      return data & 16'hc07f;
    if (addr >= 11'h480 && addr < 11'h500 && index < T)
      return data & 16'h1c7f;
    if (addr >= 11'h500 && addr < 11'h600 && index < T)
      return data & 16'h01ff;
    if (addr >= 11'h600 && addr < 11'h680 && index < T)
      return data & 16'h007f;
    return -1;
  endfunction

  // Registers that answer a write with an error
  function automatic bit reg_read_only(int station, int addr);
    if (station == STATION_TOP)
      return addr == REG_CAL_STATUS;
    return addr == REG_STATUS;
  endfunction

  // Standby page registers, refused while a check or swap is pending
  function automatic bit reg_standby(int station, int addr);
    return station >= 1 && station <= PORTS && addr >= 11'h400 && addr < 11'h680;
  endfunction

  // ======================================================================
  // Ring words
  // ======================================================================
  function automatic logic [15:0] ring_request(bit write, int station, int addr);
    return {1'b0, write, 3'(station), 11'(addr)};
  endfunction

  function automatic logic [15:0] ring_response(bit write, bit error, int addr);
    return {1'b1, write, error, 2'b00, 11'(addr)};
  endfunction

  // ======================================================================
  // Justification (JC) word
  // ======================================================================
  function automatic logic [7:0] crc8(logic [23:0] bits);
    logic [7:0] crc;
    logic       feedback;
    crc = 8'h00;
    for (int i = 23; i >= 0; i--) begin
      feedback = crc[7] ^ bits[i];
      crc      = {crc[6:0], 1'b0};
      if (feedback)
        crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  function automatic logic [127:0] jc_pack(int cm, int cnd);
    logic [23:0] bits;
    bits = {8'(cnd), 2'b00, 14'(cm)};
    return {96'd0, crc8(bits), bits};
  endfunction

  typedef struct packed {
    logic        crc_ok;
    logic [13:0] cm;
    logic [7:0]  cnd;
    logic [1:0]  spare;
  } jc_t;

  function automatic jc_t jc_unpack(logic [127:0] word);
    jc_t jc;
    jc.cm     = word[13:0];
    jc.spare  = word[15:14];
    jc.cnd    = word[23:16];
    jc.crc_ok = crc8(word[23:0]) == word[31:24];
    return jc;
  endfunction

  // ======================================================================
  // GMP rule
  // ======================================================================
  // One payload word of a tributary, with the accumulator before the word;
  // acc is 0 at the start of each multiframe
  function automatic bit gmp_data(int acc, int cm, int period);
    return acc + cm >= period;
  endfunction

  function automatic int gmp_next(int acc, int cm, int period);
    return acc + cm >= period ? acc + cm - period : acc + cm;
  endfunction

  // Closed form of the same rule for the j-th word (j = 1..P)
  function automatic bit gmp_is_data(int j, int cm, int period);
    return (longint'(j) * cm) / period != (longint'(j - 1) * cm) / period;
  endfunction

  // ======================================================================
  // Tagged payload words of the line sources
  // ======================================================================
  function automatic logic [127:0] data_word(int port, int trib, int unsigned seq);
    logic [15:0] tag;
    logic [31:0] count;
    tag   = {5'd0, 3'(port), 1'b0, 7'(trib)};
    count = 32'(seq);
    // Each field is mixed with the count, so that every bit of the word
    // takes both values over a run
    return {16'hd47a ^ count[15:0], tag ^ count[23:8], count[31:16] ^ count[15:0], count[15:0],
            ~count ^ {count[15:0], count[31:16]}, 8'h96 ^ count[7:0], tag ^ count[15:0],
            8'h69 ^ count[15:8]};
  endfunction

  typedef struct packed {
    logic        ok;
    logic [2:0]  port;
    logic [6:0]  trib;
    logic [31:0] seq;
  } tag_t;

  function automatic tag_t data_decode(logic [127:0] word);
    tag_t        tag;
    logic [31:0] count;
    logic [15:0] first;
    count    = {word[95:80] ^ word[79:64], word[79:64]};
    first    = word[111:96] ^ count[23:8];
    tag.port = first[10:8];
    tag.trib = first[6:0];
    tag.seq  = count;
    tag.ok   = word[127:112] == (16'hd47a ^ count[15:0]) &&
               word[63:32] == (~count ^ {count[15:0], count[31:16]}) &&
               word[31:24] == (8'h96 ^ count[7:0]) && (word[23:8] ^ count[15:0]) == first &&
               word[7:0] == (8'h69 ^ count[15:8]) && first[15:11] == 5'd0 && first[7] == 1'b0;
    return tag;
  endfunction

  // ======================================================================
  // Buffer fill and slip rule
  // ======================================================================
  function automatic int buf_pos(int addr, bit lap, int base, int last);
    return (addr - base) + (lap ? last - base + 1 : 0);
  endfunction

  function automatic int buf_fill(int wr, bit wr_lap, int rd, bit rd_lap, int base, int last);
    int size;
    int fill;
    size = last - base + 1;
    fill = buf_pos(wr, wr_lap, base, last) - buf_pos(rd, rd_lap, base, last);
    if (fill < 0)
      fill = fill + 2 * size;
    return fill;
  endfunction

  function automatic bit slip_rule(bit data_request, int fill, int size);
    if (data_request)
      return fill == 0 || fill > size;
    return fill > size;
  endfunction

  // Recentred read position after a connect or a slip
  function automatic int recentre_pos(int wr_pos, int size);
    int pos;
    pos = wr_pos - size / 2;
    if (pos < 0)
      pos = pos + 2 * size;
    return pos;
  endfunction

  // ======================================================================
  // Output Cm (sigma-delta) rule
  // ======================================================================
  function automatic int floor_div4(int value);
    return value >= 0 ? value / 4 : -((-value + 3) / 4);
  endfunction

  // One justification in TRACK, from the fill, the sigma-delta state and the
  // source Cm of the tributary
  typedef struct packed {
    logic [31:0] cm;
    logic [7:0]  cnd;
  } justification_t;

  function automatic justification_t sd_step(int sd, int fill, int size, int src_cm, int period);
    justification_t result;
    int s;
    int corr;
    int cm;
    s    = sd + fill - size / 2;
    corr = floor_div4(s);
    if (corr > 2)
      corr = 2;
    if (corr < -2)
      corr = -2;
    s = s - 4 * corr;
    if (s < 0)
      s = 0;
    if (s > 3)
      s = 3;
    cm = src_cm + corr;
    if (cm < 0)
      cm = 0;
    if (cm > period)
      cm = period;
    result.cm  = cm;
    result.cnd = s;
    return result;
  endfunction

  // Bounds of an announced output Cm, given the least and greatest source Cm
  // that the remapper can have seen; ARMED announces the source Cm itself
  function automatic bit cm_in_bounds(int cm, int src_min, int src_max, int period, bit armed);
    int low;
    int high;
    low  = armed ? src_min : src_min - 2;
    high = armed ? src_max : src_max + 2;
    if (low < 0)
      low = 0;
    if (high > period)
      high = period;
    if (low > period)
      low = period;
    return cm >= low && cm <= high;
  endfunction

  // ======================================================================
  // Calendar pages and the calendar check
  // ======================================================================
  typedef struct packed {
    logic       valid;
    logic       first;
    logic [6:0] trib;
  } cal_entry_t;

  typedef struct packed {
    logic [2:0] port;
    logic [6:0] trib;
    logic [8:0] base;
    logic [8:0] last;
    logic [6:0] slots;
  } tx_cfg_t;

  typedef struct {
    cal_entry_t cal [T];
    tx_cfg_t    tx  [T];
  } page_t;

  typedef struct packed {
    logic reject;
    logic conflict;
    logic disabled;
  } check_t;

  // pages[p][n] is physical page n of port p; a port in the mask is checked
  // with its standby page, every other port with its active page
  function automatic check_t cal_check(const ref page_t pages [PORTS][2],
                                       input logic [PORTS-1:0] active,
                                       input logic [PORTS-1:0] mask,
                                       input logic [PORTS-1:0] rx_en);
    check_t     result;
    int         source;
    int         used;
    logic       page;
    cal_entry_t entry;
    result = '0;
    for (int s = 0; s < T; s++) begin
      used = 0;
      for (int p = 0; p < PORTS; p++) begin
        page  = active[p] ^ mask[p];
        entry = pages[p][page].cal[s];
        if (entry.valid) begin
          source = int'(pages[p][page].tx[entry.trib].port);
          if (source >= PORTS || !rx_en[source])
            result.disabled = 1'b1;
          else if (used[source])
            result.conflict = 1'b1;
          else
            used[source] = 1'b1;
        end
      end
    end
    result.reject = result.conflict | result.disabled;
    return result;
  endfunction

  // CAL_STATUS value after a check, busy excluded
  function automatic int cal_status(check_t result);
    return {result.disabled, result.conflict, result.reject, 1'b0};
  endfunction

  // ======================================================================
  // Multiframe timing
  // ======================================================================
  typedef struct packed {
    logic        locked;
    logic [31:0] pos;
  } mf_state_t;

  // One active core cycle; returns position 0 (mf_start) and the error pulse
  function automatic void mf_step(inout mf_state_t state, input bit sync, input bit first,
                                  output bit start, output bit error);
    int next;
    error = 1'b0;
    if (first) begin
      state.pos    = 0;
      state.locked = sync;
      start        = 1'b1;
      return;
    end
    next = (int'(state.pos) + 1) % MFRAME;
    if (sync) begin
      error        = state.locked && next != 0;
      state.locked = 1'b1;
      next         = 0;
    end else if (next == 0 && state.locked) begin
      error = 1'b1;
    end
    state.pos = next;
    start     = next == 0;
  endfunction

endpackage
