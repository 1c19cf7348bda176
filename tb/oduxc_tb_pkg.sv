// ----------------------------------------------------------------------
// oduxc_tb_pkg.sv             Shared state of the slice testbench
// ----------------------------------------------------------------------
package oduxc_tb_pkg;
  import oduxc_model_pkg::*;

  // ======================================================================
  // Run control and error reporting
  // ======================================================================
  longint      cycle;
  int unsigned error_count;
  int unsigned max_errors = 1;

  // Some simulators stop at the first $error, so the verdict goes out first
  // Class methods are compiled once, where package functions would be
  // copied into every caller
  class report;
    static function void fail(string message);
      error_count++;
      $display("[%0d] ERROR %s", cycle, message);
      if (error_count >= max_errors) begin
        $display("BENCH FAIL");
        $error("%s", message);
      end
    endfunction

    static function void note(string message);
      $display("[%0d] %s", cycle, message);
    endfunction
  endclass

  function automatic void fail(string message);
    report::fail(message);
  endfunction

  function automatic void note(string message);
    report::note(message);
  endfunction

  // Clocks. ring_phase delays the first ring edge after each start.
  localparam real RING_PHASE = 0.31;

  real         core_period;
  real         ring_period;
  real         ring_phase;
  bit          ring_retime;

  // ======================================================================
  // Line sources
  // ======================================================================
  localparam int JC_GOOD     = 0;
  localparam int JC_BAD_CRC  = 1;
  localparam int JC_CM_RANGE = 2;

  longint      src_start      [PORTS];
  bit          src_stop       [PORTS];
  int          src_gap_pm     [PORTS];
  int          src_extra_pm   [PORTS];
  int          src_slot_trib  [PORTS][T];
  int          src_first      [PORTS][T];
  int          src_slots      [PORTS][T];
  int          src_cm_plan    [PORTS][T];
  int          src_cm_hist    [PORTS][T][3];
  int unsigned src_seq        [PORTS][T];
  int unsigned src_written    [PORTS][T];
  longint      src_sent_at    [PORTS][T][16];
  int unsigned src_sent_seq   [PORTS][T][16];
  int          src_sent_next  [PORTS][T];
  int          src_bad_jc     [PORTS][T];
  int          src_bad_sent   [PORTS];

  function automatic void source_clear();
    for (int q = 0; q < PORTS; q++) begin
      src_start[q]    = -1;
      src_stop[q]     = 1'b0;
      src_gap_pm[q]   = 0;
      src_extra_pm[q] = 0;
      src_bad_sent[q] = 0;
      for (int t = 0; t < T; t++) begin
        src_slot_trib[q][t] = -1;
        src_first[q][t]     = -1;
        src_slots[q][t]     = 0;
        src_cm_plan[q][t]   = 0;
        src_cm_hist[q][t]   = '{0, 0, 0};
        src_seq[q][t]       = 32'h100 * (q + 1) + 32'h10000 * (t + 1);
        src_written[q][t]   = 0;
        src_sent_next[q][t] = 0;
        for (int i = 0; i < 16; i++) begin
          src_sent_at[q][t][i]  = -1;
          src_sent_seq[q][t][i] = src_seq[q][t];
        end
        src_bad_jc[q][t]    = JC_GOOD;
      end
    end
  endfunction

  function automatic void src_record(int q, int t, int unsigned seq);
    src_sent_at[q][t][src_sent_next[q][t]]  = cycle;
    src_sent_seq[q][t][src_sent_next[q][t]] = seq;
    src_sent_next[q][t] = (src_sent_next[q][t] + 1) % 16;
  endfunction

  // Sequence number of the first word a source had not sent by cycle at
  function automatic int unsigned src_next_at(int q, int t, longint at);
    int          index;
    int unsigned result;
    index  = src_sent_next[q][t];
    result = src_sent_seq[q][t][index];
    for (int i = 0; i < 16; i++) begin
      index = (src_sent_next[q][t] + i) % 16;
      if (src_sent_at[q][t][index] >= 0 && src_sent_at[q][t][index] <= at)
        result = src_sent_seq[q][t][index] + 1;
    end
    return result;
  endfunction

  function automatic int src_cm_min(int q, int t);
    int value;
    value = src_cm_hist[q][t][0];
    for (int i = 1; i < 3; i++)
      if (src_cm_hist[q][t][i] < value)
        value = src_cm_hist[q][t][i];
    return value;
  endfunction

  function automatic int src_cm_max(int q, int t);
    int value;
    value = src_cm_hist[q][t][0];
    for (int i = 1; i < 3; i++)
      if (src_cm_hist[q][t][i] > value)
        value = src_cm_hist[q][t][i];
    return value;
  endfunction

  // ======================================================================
  // Expected egress configuration and sink controls
  // ======================================================================
  localparam int TX_OFF  = 0;
  localparam int TX_ON   = 1;
  localparam int TX_ANY  = 2;
  localparam int TX_WAIT = 3;

  page_t       page          [PORTS][2];
  logic [PORTS-1:0] active;
  logic [PORTS-1:0] rx_en;
  logic [PORTS-1:0] tx_en;
  int          tx_expect     [PORTS];
  longint      tx_wait_until [PORTS];
  bit          lenient       [PORTS][T];
  bit          slip_allowed  [PORTS];
  bit          crc_allowed   [PORTS];
  bit          core_in_reset;
  bit          line_checks;

  // Sink results
  bit          sink_started  [PORTS][T];
  int unsigned sink_words    [PORTS][T];
  int unsigned sink_starts   [PORTS][T];
  int          sink_cm_min   [PORTS][T];

  // Checks made, for the run summary
  int unsigned words_checked;
  int unsigned jc_checked;
  int unsigned sd_checked;

  // OAM pulse counts
  int unsigned slip_pulses   [PORTS];
  int unsigned crc_pulses    [PORTS];
  int unsigned mf_err_pulses;
  int unsigned mf_err_events;

  // ======================================================================
  // Timing model results
  // ======================================================================
  // mf_start reaches the egress slot counter in at most three cycles, and a
  // read may take 13, so tx_mframe follows position 0 by 16 cycles at most
  localparam int D_LIMIT = 16;

  // The line timing constant D of the interface
  localparam int D_INTERFACE = 14;

  longint      sync_at;
  longint      pos0_at [8];
  int          pos0_next;
  int          mframe_delay;
  bit          reset_window;
  logic [PORTS-1:0] switch_mask;
  bit          switch_pending;
  int          page_toggles;

  function automatic longint latest_pos0();
    longint latest;
    latest = -1;
    for (int i = 0; i < 8; i++)
      if (pos0_at[i] <= cycle && pos0_at[i] > latest)
        latest = pos0_at[i];
    return latest;
  endfunction

  function automatic bit is_pos0(longint at);
    for (int i = 0; i < 8; i++)
      if (pos0_at[i] == at)
        return 1'b1;
    return 1'b0;
  endfunction

  // ======================================================================
  // Ring responses and line word counts
  // ======================================================================
  localparam int RING_OK      = 0;
  localparam int RING_ERR     = 1;
  localparam int RING_LOST    = 2;
  localparam int RING_TIMEOUT = 3000;

  typedef struct {
    logic [15:0] w0;
    logic [15:0] w1;
  } response_t;

  response_t   responses [$];
  int          ring_expected;
  bit          ring_window;
  int          ring_accesses;

  bit          counting;
  longint      count_cycles;
  longint      rx_count [PORTS];
  longint      tx_count [PORTS];

  // Line words of one port as sampled, for the checks of a single run
  typedef struct {
    longint       at;
    logic         valid;
    logic [127:0] data;
  } tx_word_t;

  int          watch_port = -1;
  tx_word_t    watched [$];

  // ======================================================================
  // Connections
  // ======================================================================
  typedef struct {
    int           src_port;
    int           src_trib;
    logic [127:0] in_slots;
    int           dst_port;
    int           dst_trib;
    logic [127:0] out_slots;
    int           base;
    int           last;
    int           cm;
  } conn_t;

  function automatic void page_clear();
    for (int p = 0; p < PORTS; p++) begin
      for (int n = 0; n < 2; n++) begin
        for (int i = 0; i < T; i++) begin
          page[p][n].cal[i] = '0;
          page[p][n].tx[i]  = '0;
        end
      end
      for (int o = 0; o < T; o++) begin
        lenient[p][o]      = 1'b0;
        sink_started[p][o] = 1'b0;
        sink_words[p][o]   = 0;
      end
    end
    active = '0;
    rx_en  = '0;
    tx_en  = '0;
  endfunction

endpackage
