// ----------------------------------------------------------------------
// oduxc_tb.sv                 Self-checking testbench of the slice
// ----------------------------------------------------------------------
`timescale 1ns / 1ps

module oduxc_tb;
  import oduxc_model_pkg::*;
  import oduxc_tb_pkg::*;
  import oduxc_tests_pkg::*;

  // ======================================================================
  // Clocks and resets
  // ======================================================================
  oduxc_tb_if bus ();

  string      test_name;
  logic       core_clk;
  logic       ring_clk;
  logic       rst_n;
  logic       ring_rst_n;

  assign core_clk   = bus.core_clk;
  assign ring_clk   = bus.ring_clk;
  assign rst_n      = bus.rst_n;
  assign ring_rst_n = bus.ring_rst_n;

  initial begin
    core_period = 0.714;
    if ($value$plusargs("period_ns=%f", core_period))
      ;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    // Outside the workload the ring runs on the core clock's edges, which
    // adds no simulation steps
    ring_period = test_name == "workload" ? 5.0 : core_period;
    ring_phase  = test_name == "workload" ? RING_PHASE : 0.0;
    if ($value$plusargs("ring_ns=%f", ring_period))
      ring_phase = RING_PHASE;
    if ($value$plusargs("max_errors=%d", max_errors))
      ;
    bus.core_clk      = 1'b0;
    bus.ring_clk      = 1'b0;
    bus.rst_n         = 1'b0;
    bus.ring_rst_n    = 1'b0;
    bus.ring_in_data  = '0;
    bus.ring_in_valid = 1'b0;
    fork
      forever begin
        #(core_period / 2.0);
        bus.core_clk = ~bus.core_clk;
      end
      // A run changes the ring period through ring_retime. The clock then
      // restarts at the next core negedge after it falls, as from time 0.
      forever begin
        #(ring_phase);
        do begin
          #(ring_period / 2.0);
          bus.ring_clk = ~bus.ring_clk;
        end while (bus.ring_clk || !ring_retime);
        ring_retime = 1'b0;
        @(negedge bus.core_clk);
      end
    join_none
  end

  always @(negedge core_clk)
    cycle <= cycle + 1;

  // ======================================================================
  // Design under test
  // ======================================================================
  logic [127:0]     rx_data   [PORTS];
  logic             rx_valid  [PORTS];
  logic             rx_frame  [PORTS];
  logic             rx_mframe [PORTS];
  logic [127:0]     tx_data   [PORTS];
  logic             tx_valid  [PORTS];
  logic             tx_frame  [PORTS];
  logic             tx_mframe [PORTS];
  logic             mf_sync;
  logic             oam_cal_busy;
  logic             oam_cal_reject;
  logic             oam_mf_err;
  logic [PORTS-1:0] oam_slip;
  logic [PORTS-1:0] oam_crc_err;
  logic [PORTS-1:0] oam_page;
  logic [15:0]      ring_out_data;
  logic             ring_out_valid;
  logic [68:0]      scan_out;

  assign bus.oam_cal_busy   = oam_cal_busy;
  assign bus.oam_cal_reject = oam_cal_reject;
  assign bus.oam_page       = oam_page;

  oduxc dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .rx0_data       (rx_data[0]),
    .rx0_valid      (rx_valid[0]),
    .rx0_frame      (rx_frame[0]),
    .rx0_mframe     (rx_mframe[0]),
    .rx1_data       (rx_data[1]),
    .rx1_valid      (rx_valid[1]),
    .rx1_frame      (rx_frame[1]),
    .rx1_mframe     (rx_mframe[1]),
    .rx2_data       (rx_data[2]),
    .rx2_valid      (rx_valid[2]),
    .rx2_frame      (rx_frame[2]),
    .rx2_mframe     (rx_mframe[2]),
    .rx3_data       (rx_data[3]),
    .rx3_valid      (rx_valid[3]),
    .rx3_frame      (rx_frame[3]),
    .rx3_mframe     (rx_mframe[3]),
    .rx4_data       (rx_data[4]),
    .rx4_valid      (rx_valid[4]),
    .rx4_frame      (rx_frame[4]),
    .rx4_mframe     (rx_mframe[4]),
    .rx5_data       (rx_data[5]),
    .rx5_valid      (rx_valid[5]),
    .rx5_frame      (rx_frame[5]),
    .rx5_mframe     (rx_mframe[5]),
    .tx0_data       (tx_data[0]),
    .tx0_valid      (tx_valid[0]),
    .tx0_frame      (tx_frame[0]),
    .tx0_mframe     (tx_mframe[0]),
    .tx1_data       (tx_data[1]),
    .tx1_valid      (tx_valid[1]),
    .tx1_frame      (tx_frame[1]),
    .tx1_mframe     (tx_mframe[1]),
    .tx2_data       (tx_data[2]),
    .tx2_valid      (tx_valid[2]),
    .tx2_frame      (tx_frame[2]),
    .tx2_mframe     (tx_mframe[2]),
    .tx3_data       (tx_data[3]),
    .tx3_valid      (tx_valid[3]),
    .tx3_frame      (tx_frame[3]),
    .tx3_mframe     (tx_mframe[3]),
    .tx4_data       (tx_data[4]),
    .tx4_valid      (tx_valid[4]),
    .tx4_frame      (tx_frame[4]),
    .tx4_mframe     (tx_mframe[4]),
    .tx5_data       (tx_data[5]),
    .tx5_valid      (tx_valid[5]),
    .tx5_frame      (tx_frame[5]),
    .tx5_mframe     (tx_mframe[5]),
    .mf_sync        (mf_sync),
    .oam_cal_busy   (oam_cal_busy),
    .oam_cal_reject (oam_cal_reject),
    .oam_mf_err     (oam_mf_err),
    .oam_slip       (oam_slip),
    .oam_crc_err    (oam_crc_err),
    .oam_page       (oam_page),
    .ring_in_data   (bus.ring_in_data),
    .ring_in_valid  (bus.ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .scan_in        (69'd0),
    .scan_out       (scan_out)
  );

  // ======================================================================
  // Line sources and sinks
  // ======================================================================
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    oduxc_line_source #(.PORT(p)) u_source (
      .clk       (core_clk),
      .rx_data   (rx_data[p]),
      .rx_valid  (rx_valid[p]),
      .rx_frame  (rx_frame[p]),
      .rx_mframe (rx_mframe[p])
    );

    oduxc_line_sink #(.PORT(p)) u_sink (
      .clk        (core_clk),
      .tx_data    (tx_data[p]),
      .tx_valid   (tx_valid[p]),
      .tx_frame   (tx_frame[p]),
      .tx_mframe  (tx_mframe[p]),
      .page_bit   (oam_page[p]),
      .slip_pulse (oam_slip[p])
    );
  end

  // ======================================================================
  // Core reset tracking, multiframe timing model and mf_sync
  // ======================================================================
  int        core_high;
  int        core_low;
  bit        core_active;
  mf_state_t mf_state;
  longint    mf_err_at [$];
  int        mf_err_latency;
  bit        trace_timing;

  initial begin
    core_high      = 0;
    core_low       = 0;
    core_active    = 1'b0;
    mf_state       = '0;
    sync_at        = -1;
    pos0_next      = 0;
    mf_err_latency = -1;
    mframe_delay   = -1;
    trace_timing   = $test$plusargs("trace_timing");
    mf_sync        = 1'b0;
    reset_window   = 1'b1;
    line_checks    = 1'b0;
    core_in_reset  = 1'b1;
    for (int i = 0; i < 8; i++)
      pos0_at[i] = -100000;
  end

  always @(posedge core_clk) begin
    bit start;
    bit error;
    bit first;
    if (!rst_n) begin
      core_high = 0;
      if (core_low < 1000)
        core_low = core_low + 1;
    end else begin
      core_low = 0;
      if (core_high < 1000)
        core_high = core_high + 1;
    end
    core_active   = core_high >= 5;
    core_in_reset = !core_active;
    first = core_high == 5;

    if (core_active) begin
      mf_step(mf_state, mf_sync, first, start, error);
      if (trace_timing && (mf_sync || start || error))
        note($sformatf("mf_sync %0d, position 0 %0d, error %0d", mf_sync, start, error));
      if (start && mf_state.locked) begin
        pos0_at[pos0_next] = cycle;
        pos0_next = (pos0_next + 1) % 8;
      end
      if (error) begin
        mf_err_at.push_back(cycle);
        mf_err_events++;
      end
    end else begin
      mf_state = '0;
      mf_err_at.delete();
    end

    mf_sync <= sync_at >= 0 && cycle + 1 == sync_at;
    if (sync_at >= 0 && cycle + 1 == sync_at)
      sync_at = sync_at + MFRAME;
  end

  // tx_mframe follows position 0 by a fixed delay on every port. The delay
  // counts to the edge that drives tx_mframe, one before the bench samples it.
  always @(posedge core_clk) begin
    longint latest;
    for (int p = 0; p < PORTS; p++) begin
      if (!tx_valid[p] || !core_active || !mf_state.locked)
        continue;
      if (tx_mframe[p]) begin
        if (mframe_delay < 0) begin
          latest = -1;
          for (int i = 0; i < 8; i++)
            if (pos0_at[i] <= cycle && pos0_at[i] > latest)
              latest = pos0_at[i];
          mframe_delay = int'(cycle - 1 - latest);
          note($sformatf("tx_mframe driven %0d cycles after position 0", mframe_delay));
          if (mframe_delay > D_LIMIT)
            fail($sformatf("tx_mframe %0d cycles after position 0, limit %0d", mframe_delay, D_LIMIT));
          if (mframe_delay != D_INTERFACE)
            fail($sformatf("tx_mframe %0d cycles after position 0, D = %0d", mframe_delay, D_INTERFACE));
        end else if (!is_pos0(cycle - 1 - mframe_delay)) begin
          fail($sformatf("port %0d tx_mframe not %0d cycles after a position 0", p, mframe_delay));
        end
      end else if (mframe_delay >= 0 && tx_expect[p] == TX_ON && is_pos0(cycle - 1 - mframe_delay)) begin
        fail($sformatf("port %0d tx_mframe missing %0d cycles after position 0", p, mframe_delay));
      end
    end
  end

  // ======================================================================
  // OAM outputs
  // ======================================================================
  logic [PORTS-1:0] page_seen;

  initial begin
    page_seen      = '0;
    switch_pending = 1'b0;
    page_toggles   = 0;
  end

  always @(posedge core_clk) begin
    longint latest;
    if (core_low > 10 && (oam_cal_busy || oam_cal_reject || oam_mf_err || oam_slip != 0 ||
                         oam_crc_err != 0 || oam_page != 0))
      fail("OAM outputs not 0 during a core reset");
    if (reset_window) begin
      page_seen = oam_page;
      active    = oam_page;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (oam_slip[p]) begin
          slip_pulses[p]++;
          if (!slip_allowed[p])
            fail($sformatf("oam_slip[%0d] where no slip is expected", p));
        end
        if (oam_crc_err[p]) begin
          crc_pulses[p]++;
          if (!crc_allowed[p])
            fail($sformatf("oam_crc_err[%0d] where no JC error was sent", p));
        end
      end

      if (oam_mf_err) begin
        mf_err_pulses++;
        if (mf_err_at.size() == 0) begin
          fail("oam_mf_err without an mf_sync error");
        end else begin
          if (mf_err_latency < 0)
            mf_err_latency = int'(cycle - mf_err_at[0]);
          if (cycle - mf_err_at[0] != mf_err_latency || mf_err_latency > 10)
            fail($sformatf("oam_mf_err %0d cycles after the event, earlier %0d",
                           cycle - mf_err_at[0], mf_err_latency));
          void'(mf_err_at.pop_front());
        end
      end
      if (mf_err_at.size() > 0 && cycle - mf_err_at[0] > 12) begin
        fail("oam_mf_err missing after an mf_sync error");
        void'(mf_err_at.pop_front());
      end

      if (oam_page != page_seen) begin
        latest = -1;
        for (int i = 0; i < 8; i++)
          if (pos0_at[i] <= cycle && pos0_at[i] > latest)
            latest = pos0_at[i];
        if (!switch_pending)
          fail($sformatf("oam_page changed from %b to %b with no SWITCH", page_seen, oam_page));
        else if ((oam_page ^ page_seen) != switch_mask)
          fail($sformatf("oam_page changed from %b to %b, SWITCH mask %b", page_seen, oam_page,
                         switch_mask));
        if (cycle - latest > 24)
          fail($sformatf("page swap %0d cycles after position 0", cycle - latest));
        page_toggles++;
        page_seen = oam_page;
        active    = oam_page;
      end
    end
  end

  // ======================================================================
  // Ring responses and line word counts
  // ======================================================================
  bit          have_w0;
  logic [15:0] first_word;

  initial begin
    have_w0       = 1'b0;
    ring_expected = 0;
    ring_window   = 1'b0;
    ring_accesses = 0;
    counting      = 1'b0;
    count_cycles  = 0;
    for (int p = 0; p < PORTS; p++) begin
      rx_count[p] = 0;
      tx_count[p] = 0;
    end
  end

  always @(posedge ring_clk) begin
    response_t r;
    if (!ring_rst_n) begin
      have_w0 = 1'b0;
    end else if (ring_out_valid) begin
      if (!have_w0) begin
        first_word = ring_out_data;
        have_w0    = 1'b1;
        if (!ring_out_data[15])
          fail($sformatf("ring_out word %h is not a response", ring_out_data));
      end else begin
        r.w0    = first_word;
        r.w1    = ring_out_data;
        have_w0 = 1'b0;
        if (ring_expected <= 0 && !ring_window)
          fail($sformatf("unsolicited ring response %h %h", r.w0, r.w1));
        responses.push_back(r);
      end
    end else if (have_w0) begin
      fail($sformatf("ring response %h without its second word", first_word));
      have_w0 = 1'b0;
    end
  end

  // ring_out_data is 0 whenever ring_out_valid is, from the first ring
  // reset that has had time to act
  int ring_reset_edges = 0;
  bit ring_out_judged  = 1'b0;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_reset_edges++;
      if (ring_reset_edges >= 5)
        ring_out_judged = 1'b1;
    end else begin
      ring_reset_edges = 0;
    end
    if (ring_out_judged && !ring_out_valid && ring_out_data != 0)
      fail($sformatf("ring_out_data %h without ring_out_valid", ring_out_data));
  end

  // Words of the watched port
  always @(posedge core_clk) begin
    tx_word_t word;
    if (watch_port >= 0) begin
      word.at     = cycle;
      word.valid  = tx_valid[watch_port];
      word.data   = tx_data[watch_port];
      watched.push_back(word);
    end
  end

  always @(posedge core_clk) begin
    if (counting) begin
      count_cycles++;
      for (int p = 0; p < PORTS; p++) begin
        rx_count[p] += rx_valid[p];
        tx_count[p] += tx_valid[p];
      end
    end
  end

  // ======================================================================
  // Run
  // ======================================================================
  oduxc_env env;

  initial begin
    cycle         = 0;
    error_count   = 0;
    words_checked = 0;
    jc_checked    = 0;
    sd_checked    = 0;
    source_clear();
    page_clear();
    for (int p = 0; p < PORTS; p++)
      tx_expect[p] = TX_ANY;
    repeat (2) @(posedge core_clk);
    note($sformatf("test %s, NUM_TRIB %0d, core period %0.3f ns, ring period %0.3f ns", test_name, T,
                   core_period, ring_period));
    env = new(bus);
    env.run(test_name);
    if (ring_expected != 0 || responses.size() != 0)
      fail($sformatf("%0d ring responses missing, %0d unread", ring_expected, responses.size()));
    note($sformatf("%0d data words, %0d JC words and %0d sigma-delta steps checked", words_checked,
                   jc_checked, sd_checked));
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE ring_accesses %0d", ring_accesses);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", error_count);
    end
    $finish;
  end

  // Watchdog
  initial begin
    real limit;
    #1;
    limit = core_period * (80.0 * MFRAME + 120000.0);
    #(limit);
    $display("BENCH FAIL");
    $error("watchdog: test %s still running after %0.0f ns", test_name, limit);
    $finish;
  end

endmodule
