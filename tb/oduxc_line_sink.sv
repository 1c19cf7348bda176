// ----------------------------------------------------------------------
// oduxc_line_sink.sv          HO line sink, GMP demapper and checker
// ----------------------------------------------------------------------
module oduxc_line_sink
  import oduxc_model_pkg::*;
  import oduxc_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic [127:0] tx_data,
  input  logic         tx_valid,
  input  logic         tx_frame,
  input  logic         tx_mframe,
  input  logic         page_bit,
  input  logic         slip_pulse
);

  // Words are checked LAG cycles after they leave the port, so that the
  // page of a multiframe can be taken from oam_page and a slip pulse can be
  // matched to the words around it
  localparam int LAG         = 32;
  localparam int SLIP_BEFORE = 24;
  localparam int SLIP_AFTER  = 16;

  typedef struct {
    logic [127:0] data;
    logic         valid;
    logic         frame;
    logic         mframe;
    logic         reset;
    longint       at;
  } entry_t;

  entry_t      delay_line [LAG];
  bit          trace;
  longint      slip_at    [8];
  int          slip_next;

  // Framing
  bit          framed;
  bit          fresh;
  int          word_index;
  int          frame_index;
  bit          page_used;

  // Calendar of the current multiframe
  int          slot_trib  [T];
  bit          slot_first [T];

  // Per output tributary
  bit          present      [T];
  int          period       [T];
  int          half         [T];
  int          slots        [T];
  int          source_port  [T];
  int          source_trib  [T];
  bit          tracked      [T];
  int          tracked_port [T];
  int          tracked_trib [T];
  int          since        [T];
  int          cm_announced [T];
  bit          cm_known     [T];
  int          cm_cur       [T];
  bit          cm_cur_known [T];
  int          acc          [T];
  bit          started      [T];
  bit          resync       [T];
  int unsigned next_seq     [T];
  int          size         [T];
  bit          sd_known     [T];
  int          sd_last      [T];

  // Fill seen by the last responses of each output tributary, as a range:
  // the source's write position is known only to within a few cycles
  longint      fill_at      [T][4];
  int          fill_low     [T][4];
  int          fill_high    [T][4];
  int          fill_count   [T];

  function automatic string where(int o);
    return $sformatf("port %0d out_trib %0d frame %0d word %0d", PORT, o, frame_index, word_index);
  endfunction

  function automatic void reset_state();
    framed = 1'b0;
    fresh  = 1'b1;
    for (int o = 0; o < T; o++) begin
      present[o]      = 1'b0;
      tracked[o]      = 1'b0;
      cm_announced[o] = 0;
      cm_known[o]     = 1'b1;
      cm_cur[o]       = 0;
      cm_cur_known[o] = 1'b1;
      started[o]      = 1'b0;
      resync[o]       = 1'b0;
      slot_trib[o]    = -1;
      slot_first[o]   = 1'b0;
      since[o]        = 0;
      sd_known[o]     = 1'b0;
      fill_count[o]   = 0;
    end
  endfunction

  initial begin
    reset_state();
    slip_next = 0;
    trace     = $test$plusargs($sformatf("trace%0d", PORT));
    for (int i = 0; i < 8; i++)
      slip_at[i] = -1000;
    for (int i = 0; i < LAG; i++) begin
      delay_line[i].valid = 1'b0;
      delay_line[i].reset = 1'b0;
      delay_line[i].at    = -1;
    end
  end

  function automatic bit slip_window(longint at);
    for (int i = 0; i < 8; i++)
      if (at >= slip_at[i] - SLIP_BEFORE && at <= slip_at[i] + SLIP_AFTER)
        return 1'b1;
    return 1'b0;
  endfunction

  // ======================================================================
  // Start of a multiframe
  // ======================================================================
  function automatic void start_multiframe();
    cal_entry_t entry;
    tx_cfg_t    settings;
    page_used = page_bit;
    for (int o = 0; o < T; o++)
      present[o] = 1'b0;
    for (int s = 0; s < T; s++) begin
      entry         = page[PORT][page_used].cal[s];
      slot_trib[s]  = entry.valid ? int'(entry.trib) : -1;
      slot_first[s] = entry.valid && entry.first;
      if (entry.valid)
        present[entry.trib] = 1'b1;
    end
    for (int o = 0; o < T; o++) begin
      acc[o]          = 0;
      cm_cur[o]       = cm_announced[o];
      cm_cur_known[o] = cm_known[o];
      if (!present[o])
        continue;
      settings         = page[PORT][page_used].tx[o];
      slots[o]       = settings.slots;
      period[o]      = settings.slots * T;
      size[o]        = int'(settings.last) - int'(settings.base) + 1;
      half[o]        = size[o] / 2;
      source_port[o] = settings.port;
      source_trib[o] = settings.trib;
      if (!tracked[o] || tracked_port[o] != source_port[o] || tracked_trib[o] != source_trib[o]) begin
        tracked[o]      = 1'b1;
        tracked_port[o] = source_port[o];
        tracked_trib[o] = source_trib[o];
        since[o]        = 0;
        started[o]      = 1'b0;
        resync[o]       = 1'b0;
        sd_known[o]     = 1'b1;
        sd_last[o]      = 0;
        fill_count[o]   = 0;
        sink_started[PORT][o] = 1'b0;
      end else begin
        since[o]++;
      end
    end
  endfunction

  // ======================================================================
  // Fill estimates and the sigma-delta rule
  // ======================================================================
  // The response of a request that reads word `seq`, or that finds the next
  // unread word `seq` at a stuff position, reports fill = written - seq
  function automatic void note_fill(int o, int unsigned seq, longint at);
    int unsigned written_low;
    int unsigned written_high;
    int          index;
    written_low  = src_next_at(source_port[o], source_trib[o], at - 20);
    written_high = src_next_at(source_port[o], source_trib[o], at);
    index = fill_count[o] % 4;
    fill_at[o][index]   = at;
    fill_low[o][index]  = int'(written_low - seq);
    fill_high[o][index] = int'(written_high - seq);
    fill_count[o]++;
  endfunction

  // The JC at `at` uses the fill of one of the responses that arrived in
  // the 12 cycles before it, or of the last one before those
  function automatic void check_sigma_delta(int o, jc_t jc, longint at);
    justification_t predicted;
    int             index;
    int             latest;
    bit             found;
    string          tried;
    int             src_cm;
    latest = -1;
    found  = 1'b0;
    tried  = "";
    for (int k = 0; k < 4 && k < fill_count[o]; k++) begin
      index = (fill_count[o] - 1 - k) % 4;
      if (fill_at[o][index] > at - 12)
        continue;
      latest = index;
      break;
    end
    for (int k = 0; k < 4 && k < fill_count[o]; k++) begin
      index = (fill_count[o] - 1 - k) % 4;
      if (fill_at[o][index] <= at - 12 && index != latest)
        continue;
      for (int fill = fill_low[o][index]; fill <= fill_high[o][index]; fill++) begin
        tried = {tried, $sformatf(" %0d", fill)};
        for (int h = 0; h < 3; h++) begin
          src_cm = src_cm_hist[source_port[o]][source_trib[o]][h];
          predicted = sd_step(sd_last[o], fill, size[o], src_cm, period[o]);
          if (int'(predicted.cm) == int'(jc.cm) && predicted.cnd == jc.cnd)
            found = 1'b1;
        end
      end
    end
    sd_checked++;
    if (!found)
      fail($sformatf("JC Cm %0d CnD %0d does not follow from sd %0d, fill%s, source Cm %0d/%0d/%0d at %s",
                     jc.cm, jc.cnd, sd_last[o], tried, src_cm_hist[source_port[o]][source_trib[o]][0],
                     src_cm_hist[source_port[o]][source_trib[o]][1],
                     src_cm_hist[source_port[o]][source_trib[o]][2], where(o)));
  endfunction

  // ======================================================================
  // Justification of output tributary o
  // ======================================================================
  function automatic void check_jc(int o, logic [127:0] word, longint at);
    jc_t jc;
    int  low;
    int  high;
    bit  armed;
    jc = jc_unpack(word);
    jc_checked++;
    if (!jc.crc_ok)
      fail($sformatf("JC with bad CRC-8 (%h) at %s", word[31:0], where(o)));
    if (jc.spare != 0 || word[127:32] != 0)
      fail($sformatf("JC reserved bits not zero (%h) at %s", word, where(o)));
    if (int'(jc.cm) > period[o])
      fail($sformatf("JC Cm %0d above P %0d at %s", jc.cm, period[o], where(o)));
    if (jc.cnd > 3)
      fail($sformatf("JC CnD %0d outside 0..3 at %s", jc.cnd, where(o)));
    armed = since[o] == 0;
    if (armed && jc.cnd != 0)
      fail($sformatf("JC CnD %0d in ACQ/ARMED at %s", jc.cnd, where(o)));
    if (!lenient[PORT][o] && source_port[o] < PORTS) begin
      low  = src_cm_min(source_port[o], source_trib[o]);
      high = src_cm_max(source_port[o], source_trib[o]);
      if (armed) begin
        if (jc.cm != 0 && !cm_in_bounds(jc.cm, low, high, period[o], 1'b1))
          fail($sformatf("ARMED JC Cm %0d not the source's %0d..%0d at %s", jc.cm, low, high,
                         where(o)));
      end else begin
        if (since[o] == 1)
          low = 0;
        if (!cm_in_bounds(jc.cm, low, high, period[o], 1'b0))
          fail($sformatf("JC Cm %0d outside the source's %0d..%0d +-2 at %s", jc.cm, low, high,
                         where(o)));
      end
    end
    if (!armed && sd_known[o] && fill_count[o] > 0 && !lenient[PORT][o] && !slip_window(at) &&
        source_port[o] < PORTS)
      check_sigma_delta(o, jc, at);
    sd_last[o]      = jc.cnd;
    sd_known[o]     = 1'b1;
    cm_announced[o] = jc.cm;
    cm_known[o]     = 1'b1;
    if (jc.cm < sink_cm_min[PORT][o])
      sink_cm_min[PORT][o] = jc.cm;
  endfunction

  // ======================================================================
  // Data position of output tributary o
  // ======================================================================
  // A lenient tributary is not judged for order or position, but a word
  // other than zero must still be a data word of its source
  function automatic void check_origin(int o, logic [127:0] word);
    tag_t tag;
    if (word == 0)
      return;
    tag = data_decode(word);
    if (!tag.ok)
      fail($sformatf("corrupt data word %h at %s", word, where(o)));
    else if (int'(tag.port) != source_port[o] || int'(tag.trib) != source_trib[o])
      fail($sformatf("word of port %0d trib %0d seq %0d where port %0d trib %0d is expected at %s",
                     tag.port, tag.trib, tag.seq, source_port[o], source_trib[o], where(o)));
  endfunction

  function automatic void check_data(int o, logic [127:0] word, bit loose, longint at);
    tag_t        tag;
    int unsigned newest;
    int unsigned low;
    if (slip_window(at)) begin
      for (int i = 0; i < T; i++) begin
        resync[i]     = present[i];
        fill_count[i] = 0;
      end
      return;
    end
    if (lenient[PORT][o]) begin
      resync[o]     = 1'b1;
      fill_count[o] = 0;
      check_origin(o, word);
      return;
    end
    if (!loose && since[o] == 0) begin
      if (word != 0)
        fail($sformatf("data word %h before TRACK at %s", word, where(o)));
      return;
    end
    if (word == 0) begin
      if (!loose)
        fail($sformatf("zero word at a data position in TRACK at %s", where(o)));
      return;
    end
    tag = data_decode(word);
    if (!tag.ok) begin
      fail($sformatf("corrupt data word %h at %s", word, where(o)));
      return;
    end
    if (int'(tag.port) != source_port[o] || int'(tag.trib) != source_trib[o]) begin
      fail($sformatf("word of port %0d trib %0d seq %0d where port %0d trib %0d is expected at %s",
                     tag.port, tag.trib, tag.seq, source_port[o], source_trib[o], where(o)));
      return;
    end
    if (!started[o] && !resync[o] && !loose) begin
      // A new connection starts half a region behind the writer
      newest = src_seq[source_port[o]][source_trib[o]];
      low    = newest - half[o] - 3 * slots[o] - 3;
      if (int'(tag.seq - low) < 0 || int'(newest - half[o] - tag.seq) < 0)
        fail($sformatf("first word seq %0d not centred (source next %0d, half %0d) at %s",
                       tag.seq, newest, half[o], where(o)));
      sink_starts[PORT][o]++;
    end else if (started[o] && !resync[o] && tag.seq != next_seq[o]) begin
      fail($sformatf("sequence break: seq %0d where %0d is expected at %s",
                     tag.seq, next_seq[o], where(o)));
    end
    if (!loose && !resync[o])
      note_fill(o, tag.seq, at);
    else
      fill_count[o] = 0;
    started[o]  = 1'b1;
    resync[o]   = 1'b0;
    next_seq[o] = tag.seq + 1;
    sink_started[PORT][o] = 1'b1;
    sink_words[PORT][o]++;
    words_checked++;
  endfunction

  // ======================================================================
  // One delayed word
  // ======================================================================
  function automatic void process(entry_t e);
    int  o;
    bit  data;
    if (e.reset) begin
      reset_state();
      return;
    end
    if (!e.valid) begin
      if (!fresh) begin
        for (int i = 0; i < T; i++)
          cm_known[i] = 1'b0;
      end
      framed = 1'b0;
      return;
    end
    fresh = 1'b0;
    if (trace && (e.mframe || e.data != 0))
      $display("[%0d] port %0d tx frame %0d word %0d: %b %h", e.at, PORT, frame_index,
               word_index, {e.frame, e.mframe}, e.data);

    // Framing
    if (e.mframe) begin
      if (!e.frame)
        fail($sformatf("port %0d tx_mframe without tx_frame", PORT));
      framed      = 1'b1;
      word_index  = 0;
      frame_index = 0;
      start_multiframe();
    end else if (framed) begin
      if (word_index == T) begin
        word_index  = 0;
        frame_index = frame_index + 1;
        if (frame_index == T) begin
          fail($sformatf("port %0d tx_mframe missing after %0d frames", PORT, T));
          framed = 1'b0;
          return;
        end
      end else begin
        word_index = word_index + 1;
      end
      if (e.frame != (word_index == 0)) begin
        fail($sformatf("port %0d tx_frame %0d at frame %0d word %0d", PORT, e.frame, frame_index,
                       word_index));
        framed = 1'b0;
        return;
      end
    end
    if (!framed)
      return;

    // Overhead word
    if (word_index == 0) begin
      if (slot_first[frame_index])
        check_jc(slot_trib[frame_index], e.data, e.at);
      else if (e.data != 0)
        fail($sformatf("port %0d overhead word of frame %0d not zero: %h", PORT, frame_index, e.data));
      return;
    end

    // Payload word
    o = slot_trib[word_index - 1];
    if (o < 0) begin
      if (e.data != 0)
        fail($sformatf("port %0d unassigned slot %0d not zero: %h", PORT, word_index - 1, e.data));
      return;
    end
    if (!cm_cur_known[o]) begin
      sd_known[o] = 1'b0;
      if (e.data != 0)
        check_data(o, e.data, 1'b1, e.at);
      return;
    end
    data   = gmp_data(acc[o], cm_cur[o], period[o]);
    acc[o] = gmp_next(acc[o], cm_cur[o], period[o]);
    if (data)
      check_data(o, e.data, 1'b0, e.at);
    else if (e.data != 0 && !lenient[PORT][o])
      fail($sformatf("stuff word not zero (%h) at %s", e.data, where(o)));
    else if (lenient[PORT][o] && !slip_window(e.at))
      check_origin(o, e.data);
    else if (since[o] >= 1 && started[o] && !resync[o] && !lenient[PORT][o] && !slip_window(e.at))
      note_fill(o, next_seq[o], e.at);
  endfunction

  // ======================================================================
  // Capture and the port-level checks
  // ======================================================================
  always @(posedge clk) begin
    int     index;
    entry_t e;
    index = int'(cycle % LAG);
    if (delay_line[index].at >= 0)
      process(delay_line[index]);

    if (slip_pulse) begin
      slip_at[slip_next] = cycle;
      slip_next = (slip_next + 1) % 8;
    end

    // Outputs are judged only once the first reset has acted
    if (line_checks && !tx_valid && (tx_data != 0 || tx_frame || tx_mframe))
      fail($sformatf("port %0d tx_data/tx_frame/tx_mframe not zero while tx_valid = 0", PORT));
    if (line_checks) begin
      case (tx_expect[PORT])
        TX_OFF: if (tx_valid)
          fail($sformatf("port %0d tx_valid = 1 while the port is disabled or in reset", PORT));
        TX_ON: if (!tx_valid)
          fail($sformatf("port %0d tx_valid dropped while enabled", PORT));
        TX_WAIT: begin
          if (tx_valid)
            tx_expect[PORT] = TX_ON;
          else if (cycle > tx_wait_until[PORT])
            fail($sformatf("port %0d tx_valid did not rise after tx_en", PORT));
        end
        default: ;
      endcase
    end

    e.data   = tx_data;
    e.valid  = tx_valid;
    e.frame  = tx_frame;
    e.mframe = tx_mframe;
    e.reset  = core_in_reset;
    e.at     = cycle;
    delay_line[index] = e;
  end

endmodule
