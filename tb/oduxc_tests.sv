// ----------------------------------------------------------------------
// oduxc_tests.sv              Test sequences of the slice testbench
// ----------------------------------------------------------------------
package oduxc_tests_pkg;
  import oduxc_model_pkg::*;
  import oduxc_tb_pkg::*;

  class oduxc_env;
    virtual oduxc_tb_if vif;
    bit     lead_output;
    semaphore ring_lock;

    // Ingress registers written since the last core reset, by station and address
    int     rx_shadow [int];

    function new(virtual oduxc_tb_if bus);
      vif       = bus;
      ring_lock = new(1);
    endfunction

    // ======================================================================
    // Register ring host
    // ======================================================================

    task ring_send(bit write, int station, int addr, int data);
      @(posedge vif.ring_clk);
      vif.ring_in_valid <= 1'b1;
      vif.ring_in_data  <= ring_request(write, station, addr);
      @(posedge vif.ring_clk);
      vif.ring_in_data  <= 16'(data);
      @(posedge vif.ring_clk);
      vif.ring_in_valid <= 1'b0;
      vif.ring_in_data  <= '0;
      ring_expected++;
      ring_accesses++;
    endtask

    // Waits for the next response and checks it against the request
    task ring_collect(bit write, int addr, int data, bit may_lose, output int rdata,
                                output int status);
      response_t r;
      int        waited;
      waited = 0;
      while (responses.size() == 0 && waited < RING_TIMEOUT) begin
        @(posedge vif.ring_clk);
        waited++;
      end
      if (responses.size() == 0) begin
        if (!may_lose)
          fail($sformatf("no ring response to %s of %h", write ? "write" : "read", addr));
        ring_expected--;
        status = RING_LOST;
        rdata  = 0;
        return;
      end
      r = responses.pop_front();
      ring_expected--;
      if (r.w0[14] != write || r.w0[10:0] != 11'(addr) || r.w0[12:11] != 2'b00)
        fail($sformatf("ring response %h does not answer %s of %h", r.w0, write ? "write" : "read", addr));
      status = r.w0[13] ? RING_ERR : RING_OK;
      rdata  = r.w1;
      if (status == RING_ERR && r.w1 != 0)
        fail($sformatf("error response to %h carries %h", addr, r.w1));
      if (status == RING_OK && write && r.w1 != 16'(data))
        fail($sformatf("write response to %h carries %h, written %h", addr, r.w1, data));
    endtask

    // Threads of one run take turns, one access at a time
    task ring_access(bit write, int station, int addr, int data, bit may_lose,
                               output int rdata, output int status);
      ring_lock.get(1);
      ring_send(write, station, addr, data);
      ring_collect(write, addr, data, may_lose, rdata, status);
      ring_lock.put(1);
    endtask

    task reg_write(int station, int addr, int data);
      int rdata;
      int status;
      ring_access(1'b1, station, addr, data, 1'b0, rdata, status);
      if (status != RING_OK)
        fail($sformatf("write %h to station %0d address %h answered with an error", data, station, addr));
      else if (station >= 1 && station <= PORTS && addr >= REG_SLOT_MAP && addr < REG_CAL)
        rx_shadow[(station << 11) | addr] = data;
    endtask

    // A read carries write data that the station must ignore
    task reg_read(int station, int addr, output int value);
      int status;
      ring_access(1'b0, station, addr, 16'(~addr), 1'b0, value, status);
      if (status != RING_OK)
        fail($sformatf("read of station %0d address %h answered with an error", station, addr));
    endtask

    task reg_expect(int station, int addr, int expected, string what = "");
      int value;
      reg_read(station, addr, value);
      if (value != expected)
        fail($sformatf("station %0d address %h reads %h, expected %h %s", station, addr, value,
                       expected, what));
    endtask

    task reg_refused(bit write, int station, int addr, int data = 16'hffff);
      int rdata;
      int status;
      ring_access(write, station, addr, data, 1'b0, rdata, status);
      if (status != RING_ERR)
        fail($sformatf("%s of station %0d address %h not answered with an error",
                       write ? "write" : "read", station, addr));
    endtask

    // ======================================================================
    // Waits
    // ======================================================================
    task wait_cycles(longint count);
      repeat (count) @(posedge vif.core_clk);
    endtask

    task wait_mframes(real count);
      wait_cycles(longint'(count * MFRAME));
    endtask

    task wait_ring(int count);
      repeat (count) @(posedge vif.ring_clk);
    endtask

    // ======================================================================
    // Configuration
    // ======================================================================
    function int lowest(logic [127:0] mask);
      for (int s = 0; s < T; s++)
        if (mask[s])
          return s;
      return -1;
    endfunction

    function int count_slots(logic [127:0] mask);
      int n;
      n = 0;
      for (int s = 0; s < T; s++)
        n += mask[s];
      return n;
    endfunction

    function conn_t connection(int src_port, int src_trib, logic [127:0] in_slots,
                                         int dst_port, int dst_trib, logic [127:0] out_slots,
                                         int base, int size, int cm);
      conn_t c;
      c.src_port  = src_port;
      c.src_trib  = src_trib;
      c.in_slots  = in_slots;
      c.dst_port  = dst_port;
      c.dst_trib  = dst_trib;
      c.out_slots = out_slots;
      c.base      = base;
      c.last      = base + size - 1;
      c.cm        = cm;
      return c;
    endfunction

    function logic [127:0] slot(int s);
      return 128'd1 << s;
    endfunction

    // Nominal Cm of a tributary of n slots, a little below its server size
    function int nominal_cm(int n, int offset);
      return n * T - (n * T) / 16 - offset;
    endfunction

    function void page_apply(int p, int n, int addr, int data);
      int index;
      index = addr & 11'h7f;
      case (addr & 11'h780)
        REG_CAL:      page[p][n].cal[index] = {data[15], data[14], data[6:0]};
        REG_TX_SRC:   begin
          page[p][n].tx[index].port = data[12:10];
          page[p][n].tx[index].trib = data[6:0];
        end
        REG_TX_BASE:  page[p][n].tx[index].base  = data[8:0];
        REG_TX_END:   page[p][n].tx[index].last  = data[8:0];
        REG_TX_SLOTS: page[p][n].tx[index].slots = data[6:0];
        default: ;
      endcase
    endfunction

    task standby_write(int p, int addr, int data);
      reg_write(1 + p, addr, data);
      page_apply(p, !active[p], addr, data);
    endtask

    // Writes a standby register unless it already holds the value
    function int standby_value(int p, int addr);
      int index;
      page_t  copy;
      index = addr & 11'h7f;
      copy  = page[p][!active[p]];
      case (addr & 11'h780)
        REG_CAL:      return {copy.cal[index].valid, copy.cal[index].first, 7'd0, copy.cal[index].trib};
        REG_TX_SRC:   return {3'd0, copy.tx[index].port, 3'd0, copy.tx[index].trib};
        REG_TX_BASE:  return copy.tx[index].base;
        REG_TX_END:   return copy.tx[index].last;
        REG_TX_SLOTS: return copy.tx[index].slots;
        default:      return -1;
      endcase
    endfunction

    task standby_set(int p, int addr, int data);
      if (standby_value(p, addr) != data)
        standby_write(p, addr, data);
    endtask

    // Makes the standby page of port p equal to its active page
    task standby_copy(int p);
      cal_entry_t want_cal;
      tx_cfg_t    want_tx;
      tx_cfg_t    have_tx;
      for (int s = 0; s < T; s++) begin
        want_cal = page[p][active[p]].cal[s];
        if (page[p][!active[p]].cal[s] != want_cal)
          standby_write(p, REG_CAL + s, {want_cal.valid, want_cal.first, 7'd0, want_cal.trib});
      end
      for (int o = 0; o < T; o++) begin
        want_tx = page[p][active[p]].tx[o];
        have_tx = page[p][!active[p]].tx[o];
        if (have_tx.port != want_tx.port || have_tx.trib != want_tx.trib)
          standby_write(p, REG_TX_SRC + o, {3'd0, want_tx.port, 3'd0, want_tx.trib});
        if (have_tx.base != want_tx.base)
          standby_write(p, REG_TX_BASE + o, want_tx.base);
        if (have_tx.last != want_tx.last)
          standby_write(p, REG_TX_END + o, want_tx.last);
        if (have_tx.slots != want_tx.slots)
          standby_write(p, REG_TX_SLOTS + o, want_tx.slots);
      end
    endtask

    task set_ctrl(int p, bit rx, bit tx);
      bit tx_was;
      tx_was = tx_en[p];
      if (tx != tx_was)
        tx_expect[p] = TX_ANY;
      reg_write(1 + p, REG_CTRL, {tx, rx});
      rx_en[p] = rx;
      tx_en[p] = tx;
      if (tx && !tx_was) begin
        tx_wait_until[p] = cycle + MFRAME + 64;
        tx_expect[p]     = TX_WAIT;
      end else if (!tx && tx_was) begin
        wait_cycles(24);
        tx_expect[p] = TX_OFF;
      end
    endtask

    // Source side: the plan first, so that the line carries a valid JC before
    // the ingress owns the frame, then the region, then the slot map with the
    // first slot last
    task add_source(conn_t c);
      int first;
      int q;
      int t;
      bit fresh;
      q     = c.src_port;
      t     = c.src_trib;
      first = lowest(c.in_slots);
      fresh = src_slots[q][t] == 0;
      src_slots[q][t]   = count_slots(c.in_slots);
      src_cm_plan[q][t] = c.cm;
      src_first[q][t]   = first;
      for (int s = 0; s < T; s++)
        if (c.in_slots[s])
          src_slot_trib[q][s] = t;
      reg_write(1 + q, REG_RX_SLOTS + t, src_slots[q][t]);
      reg_write(1 + q, REG_RX_END + t, c.last);
      if (!fresh || c.base != 0)
        reg_write(1 + q, REG_RX_BASE + t, c.base);
      for (int s = 0; s < T; s++)
        if (c.in_slots[s] && s != first)
          reg_write(1 + q, REG_SLOT_MAP + s, 16'h8000 | t);
      reg_write(1 + q, REG_SLOT_MAP + first, 16'hc000 | t);
    endtask

    task add_output(conn_t c);
      int p;
      int o;
      int first;
      p     = c.dst_port;
      o     = c.dst_trib;
      first = lowest(c.out_slots);
      standby_set(p, REG_TX_SRC + o, {3'd0, 3'(c.src_port), 3'd0, 7'(c.src_trib)});
      standby_set(p, REG_TX_BASE + o, c.base);
      standby_set(p, REG_TX_END + o, c.last);
      standby_set(p, REG_TX_SLOTS + o, count_slots(c.out_slots));
      for (int s = 0; s < T; s++)
        if (c.out_slots[s])
          standby_set(p, REG_CAL + s, (s == first ? 16'hc000 : 16'h8000) | o);
    endtask

    task drop_output(conn_t c);
      for (int s = 0; s < T; s++)
        if (c.out_slots[s])
          standby_write(c.dst_port, REG_CAL + s, 0);
    endtask

    // Starts a check, waits for its end and compares it with the model
    task switch_pages(logic [PORTS-1:0] mask);
      check_t result;
      int     waited;
      int     toggles;
      logic [PORTS-1:0] prior;
      result  = cal_check(page, active, mask, rx_en);
      prior   = vif.oam_page;
      toggles = page_toggles;
      switch_mask    = mask;
      switch_pending = !result.reject;
      reg_write(STATION_TOP, REG_SWITCH, mask);
      waited = 0;
      while (!vif.oam_cal_busy && waited < 64 && vif.oam_page == prior) begin
        @(posedge vif.core_clk);
        waited++;
      end
      // The swap comes at the first or second boundary after the write
      waited = 0;
      while (vif.oam_cal_busy && waited < 2 * MFRAME + 64) begin
        if (vif.oam_cal_reject)
          fail("oam_cal_reject high while a check is pending");
        @(posedge vif.core_clk);
        waited++;
      end
      if (vif.oam_cal_busy)
        fail("oam_cal_busy still high two multiframes after a SWITCH");
      wait_cycles(4);
      switch_pending = 1'b0;
      reg_expect(STATION_TOP, REG_CAL_STATUS, cal_status(result), "after a SWITCH");
      if (vif.oam_cal_reject != result.reject)
        fail($sformatf("oam_cal_reject %0d after a SWITCH, expected %0d", vif.oam_cal_reject, result.reject));
      if (result.reject) begin
        if (vif.oam_page != prior)
          fail("oam_page changed after a rejected SWITCH");
        note($sformatf("SWITCH %b rejected, conflict %0d disabled %0d", mask, result.conflict,
                       result.disabled));
      end else begin
        if (vif.oam_page != (prior ^ mask) || page_toggles != toggles + 1)
          fail($sformatf("oam_page %b after a SWITCH of %b from %b", vif.oam_page, mask, prior));
        note($sformatf("SWITCH %b accepted, pages %b", mask, vif.oam_page));
      end
    endtask

    // ======================================================================
    // Start-up and run-level checks
    // ======================================================================
    task core_reset_assert();
      reset_window = 1'b1;
      rx_shadow.delete();
      for (int p = 0; p < PORTS; p++)
        tx_expect[p] = TX_ANY;
      @(negedge vif.core_clk);
      vif.rst_n = 1'b0;
    endtask

    // Returns the first edge at which the core is out of reset
    task core_reset_release(output longint first_edge);
      @(negedge vif.core_clk);
      #(core_period / 4.0);
      vif.rst_n      = 1'b1;
      first_edge = cycle + 4;
    endtask

    task clear_counts();
      for (int p = 0; p < PORTS; p++) begin
        slip_pulses[p] = 0;
        crc_pulses[p]  = 0;
        src_bad_sent[p] = 0;
      end
      mf_err_pulses = 0;
      mf_err_events = 0;
    endtask

    task bring_up(bit leading = 1'b0);
      longint first_edge;
      source_clear();
      page_clear();
      clear_counts();
      lead_output = leading;
      for (int p = 0; p < PORTS; p++) begin
        tx_expect[p]    = TX_ANY;
        slip_allowed[p] = 1'b0;
        crc_allowed[p]  = 1'b0;
      end
      vif.rst_n      = 1'b0;
      vif.ring_rst_n = 1'b0;
      reset_window = 1'b1;
      rx_shadow.delete();
      wait_cycles(12);
      wait_ring(4);
      @(negedge vif.ring_clk);
      vif.ring_rst_n = 1'b1;
      core_reset_release(first_edge);
      sync_at = first_edge + 16;
      wait_cycles(12);
      for (int p = 0; p < PORTS; p++)
        tx_expect[p] = TX_OFF;
      reset_window = 1'b0;
      line_checks  = 1'b1;
      wait_ring(8);
    endtask

    // Sources start at frame 0 once configured. Their multiframes begin at
    // spread phases within half a multiframe, or, with lead_output, two
    // frames ahead of the output multiframe, so that a change of a source's
    // Cm reaches the output within those frames.
    task start_sources();
      longint base;
      base = latest_pos0() + MFRAME + (mframe_delay < 0 ? D_INTERFACE : mframe_delay) + 1;
      while (base - 2 * FRAME - 7 * PORTS < cycle + 2)
        base = base + MFRAME;
      for (int q = 0; q < PORTS; q++) begin
        if (src_start[q] >= 0)
          continue;
        if (lead_output)
          src_start[q] = base - 2 * FRAME - 7 * q;
        else
          src_start[q] = cycle + 4 + (q * 1237 + 311) % (MFRAME / 4);
      end
    endtask

    // Configures the ports and both ends of every connection, starts the
    // sources and swaps pages once the sources have written half a region
    task launch(conn_t c [$], logic [PORTS-1:0] rx, logic [PORTS-1:0] tx);
      conn_t  sources [$];
      logic [PORTS-1:0] mask;
      longint ready;
      bit     running;
      running = 1'b1;
      for (int p = 0; p < PORTS; p++)
        if (src_start[p] < 0)
          running = 1'b0;
      for (int p = 0; p < PORTS; p++)
        if (rx[p] || tx[p])
          set_ctrl(p, rx[p], tx[p]);
      sources_of(c, sources);
      foreach (sources[i])
        add_source(sources[i]);
      mask = '0;
      foreach (c[i]) begin
        add_output(c[i]);
        mask[c[i].dst_port] = 1'b1;
      end
      if (running) begin
        ready = cycle + 3 * MFRAME / 2;
      end else begin
        start_sources();
        ready = 0;
        for (int q = 0; q < PORTS; q++)
          if (src_start[q] + MFRAME / 2 > ready)
            ready = src_start[q] + MFRAME / 2;
        if (ready < cycle)
          ready = cycle;
      end
      while (cycle < ready)
        @(posedge vif.core_clk);
      switch_pages(mask);
      wait_tracking(c);
    endtask

    task wait_tracking(conn_t c [$], real limit_mframes = 4.0);
      longint deadline;
      bit     done;
      deadline = cycle + longint'(limit_mframes * MFRAME);
      do begin
        wait_cycles(FRAME);
        done = 1'b1;
        foreach (c[i])
          if (!sink_started[c[i].dst_port][c[i].dst_trib] || sink_words[c[i].dst_port][c[i].dst_trib] < 4)
            done = 1'b0;
      end while (!done && cycle < deadline);
      foreach (c[i])
        if (!sink_started[c[i].dst_port][c[i].dst_trib])
          fail($sformatf("port %0d out_trib %0d does not carry data from port %0d trib %0d",
                         c[i].dst_port, c[i].dst_trib, c[i].src_port, c[i].src_trib));
    endtask

    // Words of every connection keep arriving
    task expect_progress(conn_t c [$], real mframes);
      int unsigned prior [$];
      foreach (c[i])
        prior.push_back(sink_words[c[i].dst_port][c[i].dst_trib]);
      wait_mframes(mframes);
      foreach (c[i])
        if (sink_words[c[i].dst_port][c[i].dst_trib] <= prior[i] + 2)
          fail($sformatf("port %0d out_trib %0d stopped (%0d words)", c[i].dst_port, c[i].dst_trib,
                         sink_words[c[i].dst_port][c[i].dst_trib] - prior[i]));
    endtask

    // Counters against the pulses seen and the events caused
    task check_counters(bit crc_exact = 1'b1);
      for (int p = 0; p < PORTS; p++) begin
        reg_expect(1 + p, REG_SLIP_COUNT, slip_pulses[p], "(SLIP_COUNT against oam_slip pulses)");
        reg_expect(1 + p, REG_CRC_COUNT, crc_pulses[p], "(CRC_COUNT against oam_crc_err pulses)");
        if (crc_exact && crc_pulses[p] != src_bad_sent[p])
          fail($sformatf("port %0d: %0d oam_crc_err pulses for %0d bad JCs", p, crc_pulses[p],
                         src_bad_sent[p]));
      end
      reg_expect(STATION_TOP, REG_MF_ERR, mf_err_pulses, "(MF_ERR_COUNT against oam_mf_err pulses)");
      if (mf_err_pulses != mf_err_events)
        fail($sformatf("%0d oam_mf_err pulses for %0d mf_sync errors", mf_err_pulses, mf_err_events));
    endtask

    // Every ingress register of port q against what was written since reset
    task ingress_readback(int q);
      int addr;
      int key;
      for (int i = 0; i < 4 * T; i++) begin
        addr = (i < T) ? REG_SLOT_MAP + i : REG_RX_BASE + ((i / T - 1) << 7) + i % T;
        key  = ((1 + q) << 11) | addr;
        reg_expect(1 + q, addr, rx_shadow.exists(key) ? reg_readback(1 + q, addr, rx_shadow[key]) : 0,
                   "(ingress read-back)");
      end
    endtask

    // Every entry of the standby page of port p against the page model
    task standby_readback(int p);
      int addr;
      for (int i = 0; i < 5 * T; i++) begin
        addr = REG_CAL + ((i / T) << 7) + i % T;
        reg_expect(1 + p, addr, standby_value(p, addr), "(standby read-back)");
      end
    endtask

    // ======================================================================
    // Test helpers
    // ======================================================================

    // Waits until `delay` cycles after the next position 0
    task wait_after_pos0(int delay);
      longint seen;
      seen = latest_pos0();
      while (latest_pos0() == seen)
        @(posedge vif.core_clk);
      wait_cycles(delay);
    endtask

    task inject_jc(int q, int t, int kind);
      src_bad_jc[q][t] = kind;
      while (src_bad_jc[q][t] != JC_GOOD)
        @(posedge vif.core_clk);
    endtask

    function void sources_of(conn_t c [$], output conn_t unique_sources [$]);
      bit seen;
      unique_sources.delete();
      foreach (c[i]) begin
        seen = 1'b0;
        foreach (unique_sources[k])
          if (unique_sources[k].src_port == c[i].src_port && unique_sources[k].src_trib == c[i].src_trib)
            seen = 1'b1;
        if (!seen)
          unique_sources.push_back(c[i]);
      end
    endfunction

    // Ring resets in the middle of an access
    task ring_reset_pulse(int length);
      ring_window = 1'b1;
      @(negedge vif.ring_clk);
      vif.ring_rst_n = 1'b0;
      wait_ring(length);
      @(negedge vif.ring_clk);
      vif.ring_rst_n = 1'b1;
    endtask

    // Ring clock for the steps that follow, changed at an idle ring. The
    // clock stops low and restarts at a fixed phase to the core clock.
    task ring_clock(real period, real phase);
      if (ring_expected != 0)
        fail("ring clock changed with an access outstanding");
      wait_ring(2);
      ring_phase  = phase;
      ring_period = period;
      ring_retime = 1'b1;
      while (ring_retime)
        @(posedge vif.core_clk);
    endtask

    // ======================================================================
    // workload: six ports at one word per cycle each way
    // ======================================================================
    task test_workload();
      conn_t  c [$];
      longint least;
      longint rate;
      bring_up();
      start_sources();
      // Every port receives one connection from the next port, an ODU0 on
      // even ports and a three-slot ODUflex on odd ones; the ring at 5 ns
      // makes each further connection cost about 1,800 cycles
      for (int p = 0; p < PORTS; p += 2) begin
        c.push_back(connection((p + 1) % PORTS, 2, slot(2), p, 3, slot(3), 0, 32, nominal_cm(1, p % 3)));
        c.push_back(connection((p + 2) % PORTS, 9, slot(8) | slot(9) | slot(13), p + 1, 10,
                               slot(10) | slot(12) | slot(20), 32, 48, nominal_cm(3, p)));
      end

      // Counting starts at the end of the first output multiframe
      fork
        begin
          while (tx_expect[0] != TX_ON)
            @(posedge vif.core_clk);
          wait_after_pos0(mframe_delay);
          wait_after_pos0(mframe_delay);
          counting = 1'b1;
          note("counting line words");
        end
      join_none
      launch(c, 6'h3f, 6'h3f);
      $display("FIGURE traffic_start_ns %0d", longint'($realtime));
      expect_progress(c, 1.5);
      counting = 1'b0;

      least = 1000000;
      for (int p = 0; p < PORTS; p++) begin
        rate = rx_count[p] * 1000 / count_cycles;
        if (rate < least)
          least = rate;
        rate = tx_count[p] * 1000 / count_cycles;
        if (rate < least)
          least = rate;
        note($sformatf("port %0d: %0d rx and %0d tx words in %0d cycles", p, rx_count[p], tx_count[p],
                       count_cycles));
      end
      $display("FIGURE port_words_per_kcycle %0d", least);
      if (least < 1000)
        fail($sformatf("port_words_per_kcycle %0d below 1000", least));
    endtask

    // ======================================================================
    // xconnect: ODU0, ODUflex, loopback and a bridge
    // ======================================================================
    task test_xconnect();
      conn_t  c [$];
      int     plan_a;
      int     plan_f;
      bring_up();
      src_gap_pm[4]   = 1500 / nominal_cm(1, 0);
      src_extra_pm[3] = 20;
      plan_a = nominal_cm(1, 0);
      plan_f = nominal_cm(2, 0);
      c.push_back(connection(0, 5, slot(5), 3, 7, slot(7), 0, 32, plan_a));
      c.push_back(connection(1, 12, slot(12) | slot(20) | slot(30), 2, 1, slot(1) | slot(4) | slot(29),
                             0, 48, nominal_cm(3, 1)));
      c.push_back(connection(2, 6, slot(6), 0, 9, slot(9), 0, 32, nominal_cm(1, 1)));
      c.push_back(connection(2, 6, slot(6), 4, 11, slot(11), 0, 32, nominal_cm(1, 1)));
      c.push_back(connection(5, 3, slot(3), 5, 3, slot(3), 0, 32, nominal_cm(1, 2)));
      c.push_back(connection(4, 2, slot(2), 1, 2, slot(2), 0, 32, nominal_cm(1, 0)));
      c.push_back(connection(3, 8, slot(8) | slot(9), 5, 14, slot(14) | slot(16), 0, 40, plan_f));
      launch(c, 6'h3f, 6'h3f);

      // Source Cm moves by one word per multiframe, and the source of port 1
      // out_trib 2 delivers about 1.5 words a multiframe less than its Cm
      for (int k = 0; k < 3; k++) begin
        src_cm_plan[0][5] = plan_a + (k % 3) - 1;
        src_cm_plan[3][8] = plan_f - (k % 2);
        expect_progress(c, 1.0);
      end
      check_counters();
    endtask

    // ======================================================================
    // swap: hitless switchover, source change, rejects and the lock
    // ======================================================================
    task test_swap();
      conn_t  a, b, cc, e, f, g, h, i2, j;
      conn_t  c [$];
      int     value;
      bring_up();
      a  = connection(0, 1, slot(1), 3, 1, slot(10), 0, 32, nominal_cm(1, 0));
      b  = connection(1, 2, slot(2), 3, 2, slot(11), 0, 32, nominal_cm(1, 1));
      cc = connection(2, 3, slot(3), 4, 3, slot(12), 0, 32, nominal_cm(1, 2));
      e  = connection(5, 4, slot(4), 3, 4, slot(13), 0, 32, nominal_cm(1, 0));
      f  = connection(4, 6, slot(6), 3, 1, slot(10), 0, 32, nominal_cm(1, 1));
      add_source(e);
      add_source(f);
      c = '{a, b, cc};
      launch(c, 6'b110111, 6'b011000);

      // Hitless swap that keeps three connections and adds one
      note("hitless swap");
      standby_copy(3);
      standby_copy(4);
      add_output(e);
      switch_pages(6'b011000);
      c = '{a, b, cc, e};
      wait_tracking(c);
      expect_progress(c, 0.5);

      // Swap that changes the source of port 3 out_trib 1
      note("swap to a new source");
      standby_copy(3);
      add_output(f);
      value = sink_starts[3][1];
      switch_pages(6'b001000);
      c = '{f, b, cc, e};
      wait_tracking(c);
      if (sink_starts[3][1] != value + 1)
        fail("port 3 out_trib 1 did not restart from its new source");

      // Conflict: port 4 would read port 1 in slot 11, as port 3 does
      note("conflicting page");
      standby_copy(4);
      g = connection(1, 2, slot(2), 4, 5, slot(11), 0, 32, nominal_cm(1, 1));
      add_output(g);
      switch_pages(6'b010000);
      drop_output(g);

      // Disabled sources: port 3 has rx_en = 0, and port 6 does not exist
      note("pages naming disabled sources");
      h = connection(3, 7, slot(7), 4, 6, slot(14), 0, 32, nominal_cm(1, 0));
      add_output(h);
      switch_pages(6'b010000);
      standby_write(4, REG_TX_SRC + 6, {3'd0, 3'd6, 3'd0, 7'd7});
      switch_pages(6'b010000);
      drop_output(h);

      // Everything is locked while a check or swap is pending
      note("writes while busy");
      i2 = connection(0, 1, slot(1), 4, 7, slot(15), 0, 32, nominal_cm(1, 0));
      add_output(i2);
      wait_after_pos0(40);
      fork
        switch_pages(6'b010000);
        begin
          wait_cycles(2);
          while (!vif.oam_cal_busy)
            @(posedge vif.core_clk);
          while (ring_expected != 0)
            @(posedge vif.ring_clk);
          reg_refused(1'b1, 1 + 2, REG_CAL + 20, 16'hc014);
          reg_refused(1'b1, STATION_TOP, REG_SWITCH, 6'b000100);
          reg_read(1 + 4, REG_STATUS, value);
          if (!value[1])
            fail($sformatf("port 4 STATUS %h not locked while busy", value));
          reg_read(1 + 0, REG_STATUS, value);
          if (!value[1])
            fail($sformatf("port 0 STATUS %h not locked while busy", value));
          reg_read(STATION_TOP, REG_CAL_STATUS, value);
          if (!value[0])
            fail($sformatf("CAL_STATUS %h not busy during a check", value));
          if (!vif.oam_cal_busy)
            fail("the check ended before the writes while busy were made");
        end
      join
      reg_expect(1 + 2, REG_CAL + 20, 0, "(a write refused while busy took effect)");
      reg_expect(1 + 4, REG_CAL + 12, {page[4][!active[4]].cal[12].valid,
                                       page[4][!active[4]].cal[12].first, 7'd0,
                                       page[4][!active[4]].cal[12].trib}, "(standby after a swap)");
      reg_expect(STATION_TOP, REG_SWITCH, 6'b010000);
      reg_expect(1 + 4, REG_STATUS, {1'b1, 1'b0, active[4]});
      c = '{f, b, cc, e, i2};
      wait_tracking(c);

      // A calendar write followed at once by SWITCH is seen by the check
      note("calendar write followed by SWITCH");
      standby_copy(3);
      j = connection(0, 1, slot(1), 3, 8, slot(15), 0, 32, nominal_cm(1, 0));
      add_output(j);
      switch_pages(6'b001000);
      drop_output(j);
      switch_pages(6'b001000);
      expect_progress(c, 0.5);
      check_counters();
    endtask

    // ======================================================================
    // crc: justification errors
    // ======================================================================
    task test_crc();
      conn_t  c [$];
      bring_up();
      src_gap_pm[0]   = 5;
      src_extra_pm[1] = 10;
      c.push_back(connection(0, 4, slot(4), 1, 4, slot(6), 0, 32, nominal_cm(1, 0)));
      c.push_back(connection(1, 7, slot(7) | slot(8), 0, 7, slot(7) | slot(9), 0, 48, nominal_cm(2, 1)));
      launch(c, 6'b000011, 6'b000011);

      crc_allowed[0] = 1'b1;
      crc_allowed[1] = 1'b1;
      inject_jc(0, 4, JC_BAD_CRC);
      inject_jc(1, 7, JC_BAD_CRC);
      inject_jc(0, 4, JC_CM_RANGE);
      fork
        inject_jc(1, 7, JC_CM_RANGE);
        inject_jc(0, 4, JC_BAD_CRC);
      join
      expect_progress(c, 1.0);
      if (crc_pulses[0] != 3 || crc_pulses[1] != 2)
        fail($sformatf("oam_crc_err pulses %0d and %0d, expected 3 and 2", crc_pulses[0], crc_pulses[1]));
      check_counters();

      reg_write(1 + 0, REG_CRC_COUNT, 16'h1234);
      reg_expect(1 + 0, REG_CRC_COUNT, 0, "(a write clears CRC_COUNT)");
      reg_expect(1 + 1, REG_CRC_COUNT, 2);
      crc_pulses[0]   = 0;
      src_bad_sent[0] = 0;
      expect_progress(c, 0.5);
      check_counters();
    endtask

    // ======================================================================
    // slip: underflow of a stopped source and an overflow past R
    // ======================================================================
    task test_slip();
      conn_t  a, b, o, r;
      conn_t  c [$];
      longint deadline;
      longint base;
      int     value;
      int     plan;
      int     prior;
      bring_up();
      plan = nominal_cm(3, 2);
      a = connection(0, 1, slot(1), 1, 1, slot(3), 0, 32, nominal_cm(1, 0));
      b = connection(3, 2, slot(2), 4, 2, slot(5), 0, 32, nominal_cm(1, 1));
      o = connection(4, 2, slot(5) | slot(6) | slot(7), 5, 6, slot(8) | slot(9) | slot(10), 0, 48, 0);
      add_source(o);

      // Pointer reloads of a new connection in a region of two words: port
      // 2 trib 10 at Cm = P, read in slots 20 and 25. The source's frames
      // lead the output's by 8 words, which puts the write of its slot 20
      // word between the lookups of the reader's two slots, so their
      // responses reload the pointer to different addresses. The second
      // reload must stand, so the first data read finds fill 2 = R and does
      // not slip. Only the leads from 6 to 10 words run without slips.
      r = connection(2, 10, slot(20) | slot(33), 1, 20, slot(20) | slot(25), 12, 2, 2 * T);
      base = latest_pos0() + MFRAME + D_INTERFACE + 1;
      while (base - 2 * FRAME - 20 < cycle)
        base = base + MFRAME;
      src_start[2] = base - 2 * FRAME - 8;
      c = '{a, b, r};
      launch(c, 6'b011101, 6'b110010);

      // The overflow source starts from Cm 0 with its writer where reset left
      // it, at address 0 and lap 0, so the bench knows wr_addr and the lap
      reg_read(1 + 4, REG_STATUS, value);
      if (!value[2])
        fail($sformatf("port 4 STATUS %h not aligned", value));
      src_written[4][2] = 0;
      src_cm_plan[4][2] = plan;
      o.cm = plan;
      wait_mframes(1.5);
      add_output(o);
      switch_pages(6'b100000);
      c = '{a, b, r, o};
      wait_tracking(c);

      // Underflow: port 3 stops, its reader on port 4 slips and recentres
      note("source stopped");
      slip_allowed[4] = 1'b1;
      src_stop[3] = 1'b1;
      deadline = cycle + 3 * 16 * FRAME;
      while (slip_pulses[4] == 0 && cycle < deadline)
        @(posedge vif.core_clk);
      if (slip_pulses[4] == 0)
        fail("no slip while the source of port 4 out_trib 2 is stopped");
      prior   = slip_pulses[4];
      deadline = cycle + 3 * 16 * FRAME;
      while (slip_pulses[4] == prior && cycle < deadline)
        @(posedge vif.core_clk);
      src_stop[3] = 1'b0;
      note($sformatf("source resumed after %0d slips", slip_pulses[4]));
      wait_mframes(1.5);
      slip_allowed[4] = 1'b0;
      expect_progress(c, 0.5);

      // Overflow: rewriting RX_BASE when the writer is R words in moves the
      // fill from half to 1.5 R at once, which only the lap bit reveals. The
      // reader has three consecutive slots, so the requests behind the one
      // that slips must be stale.
      note("overflow past R");
      while (src_written[4][2] % 96 != 48)
        @(posedge vif.core_clk);
      lenient[5][6]   = 1'b1;
      slip_allowed[5] = 1'b1;
      prior = slip_pulses[5];
      reg_write(1 + 4, REG_RX_BASE + 2, 0);
      wait_cycles(3 * FRAME);
      if (slip_pulses[5] != prior + 1)
        fail($sformatf("%0d slips on port 5 after the writer jumped past R, expected 1",
                       slip_pulses[5] - prior));
      wait_cycles(36 * FRAME);
      lenient[5][6] = 1'b0;
      wait_mframes(0.5);
      slip_allowed[5] = 1'b0;
      if (slip_pulses[5] != prior + 1)
        fail($sformatf("%0d slips on port 5 after the overflow, expected 1", slip_pulses[5] - prior));
      expect_progress(c, 0.5);
      check_counters();

      reg_write(1 + 4, REG_SLIP_COUNT, 0);
      reg_expect(1 + 4, REG_SLIP_COUNT, 0, "(a write clears SLIP_COUNT)");
      slip_pulses[4] = 0;
      check_counters();
    endtask

    // ======================================================================
    // mfsync: early, late and missing mf_sync
    // ======================================================================
    task test_mfsync();
      conn_t  c [$];
      bring_up();
      c.push_back(connection(0, 1, slot(1), 1, 1, slot(3), 0, 32, nominal_cm(1, 0)));
      c.push_back(connection(2, 2, slot(2) | slot(5), 3, 2, slot(6) | slot(7), 0, 48, nominal_cm(2, 1)));
      launch(c, 6'b000101, 6'b001010);

      // The early mf_sync comes one word after the justification of port 3
      // out_trib 2 (frame 6), the late one one word after that of port 1
      // out_trib 1 (frame 3), so that the Cm just announced must govern the
      // multiframe that the realignment starts
      note("early mf_sync");
      wait_after_pos0(2);
      sync_at = latest_pos0() + 6 * FRAME + 1;
      expect_progress(c, 1.0);
      note("late mf_sync");
      wait_after_pos0(2);
      sync_at = latest_pos0() + MFRAME + 3 * FRAME + 1;
      expect_progress(c, 1.5);
      note("missing mf_sync");
      wait_after_pos0(200);
      sync_at = sync_at + MFRAME;
      expect_progress(c, 1.5);
      if (mf_err_events != 4)
        fail($sformatf("the timing model counts %0d mf_sync errors, expected 4", mf_err_events));
      check_counters();

      reg_write(STATION_TOP, REG_MF_ERR, 0);
      reg_expect(STATION_TOP, REG_MF_ERR, 0, "(a write clears MF_ERR_COUNT)");
      mf_err_pulses = 0;
      mf_err_events = 0;
      check_counters();
    endtask

    // ======================================================================
    // core_reset: ring accesses across core resets
    // ======================================================================
    function string reply(int status, string result);
      if (status == RING_OK)
        return result;
      return "error";
    endfunction

    // An access of RX_END[8] of port 2 with a core reset asserted `delay`
    // core cycles after the request is presented and held for `length`
    // cycles, or with a length of 0 for four ring cycles at least and until
    // the reply is back. The ring restarts at 5 ns for each access, so the
    // crossing is real and every trial sees the same phase of the clocks.
    task access_across_reset(bit write, int value, int delay, int length, output int rdata,
                             output int status);
      longint first_edge;
      real    period;
      real    phase;
      bit     replied;
      period  = ring_period;
      phase   = ring_phase;
      replied = 1'b0;
      ring_clock(5.0, RING_PHASE);
      fork
        begin
          ring_access(write, 1 + 2, REG_RX_END + 8, write ? value : 16'hffff, 1'b0, rdata, status);
          replied = 1'b1;
        end
        begin
          while (!vif.ring_in_valid)
            @(posedge vif.core_clk);
          wait_cycles(delay);
          core_reset_assert();
          if (length > 0) begin
            wait_cycles(length - 1);
          end else begin
            wait_ring(4);
            while (!replied)
              @(posedge vif.core_clk);
          end
          core_reset_release(first_edge);
          wait_cycles(12);
          reset_window = 1'b0;
        end
      join
      ring_clock(period, phase);
    endtask

    task resets_across_accesses();
      int     value;
      int     rdata;
      int     status;
      int     after;
      int     lengths [$];
      int     read_lengths [$];
      int     read_delays [$];

      // Long resets around the acknowledge of a read. A reset asserted 78
      // core cycles after the request is presented meets the acknowledge
      // as it rises, and from 80 cycles on the acknowledge crosses to the
      // ring while the core side is in reset.
      note("core resets while a read's reply crosses to the ring");
      for (int delay = 76; delay <= 96; delay += 2) begin
        reg_write(1 + 2, REG_RX_END + 8, 16'h068);
        access_across_reset(1'b0, 0, delay, 0, rdata, status);
        note($sformatf("reset %0d cycles after the read: %s %h", delay, reply(status, "data"),
                       16'(rdata)));
        if (status == RING_OK && rdata != 16'h068)
          fail($sformatf("read of RX_END[8] across a core reset answered with %h, written 0068",
                         16'(rdata)));
      end

      // Short resets around the request's rise at the station. A reset
      // asserted 72 cycles after the request is presented reaches the
      // core side as the request rises. A write answered with an error must
      // leave the reset value, and one answered with its result either ran
      // after the reset or was cleared by it.
      note("short core resets around a write");
      lengths = '{1, 3, 6, 10, 20};
      value   = 16'h100;
      foreach (lengths[k]) begin
        for (int delay = 58; delay <= 74; delay += 2) begin
          value++;
          access_across_reset(1'b1, value, delay, lengths[k], rdata, status);
          reg_read(1 + 2, REG_RX_END + 8, after);
          note($sformatf("write, reset of %0d cycles %0d after: %s, reads %h", lengths[k], delay,
                         reply(status, "done"), 16'(after)));
          if (status == RING_ERR && after != 0)
            fail($sformatf("write of %h answered with an error took effect (reset of %0d at %0d)",
                           16'(value), lengths[k], delay));
          if (status == RING_OK && after != value && after != 0)
            fail($sformatf("RX_END[8] reads %h after a write of %h across a core reset",
                           16'(after), 16'(value)));
        end
      end

      // A read returns the value held before the reset, or 0 when it ran
      // after a reset that ended before the core side saw the request
      note("short core resets around a read");
      read_lengths = '{1, 6, 20};
      read_delays  = '{60, 72, 84};
      foreach (read_lengths[k]) begin
        foreach (read_delays[i]) begin
          value++;
          reg_write(1 + 2, REG_RX_END + 8, value);
          access_across_reset(1'b0, 0, read_delays[i], read_lengths[k], rdata, status);
          note($sformatf("read, reset of %0d cycles %0d after: %s %h", read_lengths[k],
                         read_delays[i], reply(status, "data"), 16'(rdata)));
          if (status == RING_OK && rdata != value && rdata != 0)
            fail($sformatf("read of RX_END[8] across a core reset answered with %h, holding %h",
                           16'(rdata), 16'(value)));
        end
      end
      for (int p = 0; p < PORTS; p++)
        tx_expect[p] = TX_OFF;
      page_clear();
      clear_counts();
    endtask

    // ======================================================================
    // core_reset: core reset alone in mid-traffic
    // ======================================================================
    task test_core_reset();
      conn_t  c [$];
      longint first_edge;
      int     rdata;
      int     status;
      int     tries;
      bring_up();
      resets_across_accesses();
      c.push_back(connection(0, 1, slot(1), 1, 1, slot(3), 0, 32, nominal_cm(1, 0)));
      c.push_back(connection(2, 2, slot(2) | slot(5), 3, 2, slot(6) | slot(7), 0, 48, nominal_cm(2, 1)));
      c.push_back(connection(4, 3, slot(3), 4, 3, slot(9), 0, 32, nominal_cm(1, 2)));
      launch(c, 6'b010101, 6'b011010);
      expect_progress(c, 0.3);

      // Reset in the middle of traffic
      note("core reset");
      core_reset_assert();
      wait_cycles(12);
      for (int p = 0; p < PORTS; p++)
        tx_expect[p] = TX_OFF;
      if (vif.oam_page != 0 || vif.oam_cal_busy || vif.oam_cal_reject)
        fail("OAM outputs not at their reset values during a core reset");
      wait_ring(24);
      reg_refused(1'b0, 1 + 0, REG_CTRL);
      reg_refused(1'b0, STATION_TOP, REG_CAL_STATUS);
      reg_refused(1'b1, 1 + 2, REG_CTRL, 3);
      reg_refused(1'b1, STATION_TOP, REG_SWITCH, 1);
      wait_cycles(100);

      // mf_sync in the first cycle out of reset locks the timing; the next one
      // is withheld, so only a locked counter reports it missing
      page_clear();
      clear_counts();
      core_reset_release(first_edge);
      sync_at = first_edge;
      fork
        begin
          while (cycle < first_edge + 1)
            @(posedge vif.core_clk);
          sync_at = first_edge + 2 * MFRAME;
        end
        begin
          tries = 0;
          do begin
            ring_access(1'b1, 1 + 0, REG_CTRL, 1, 1'b0, rdata, status);
            tries++;
          end while (status == RING_ERR && tries < 40);
          if (status != RING_OK)
            fail("no access succeeds after the core reset");
          note($sformatf("first access after the core reset took %0d tries", tries));
        end
      join
      rx_en[0] = 1'b1;
      wait_cycles(8);
      reset_window = 1'b0;

      // Reset values
      reg_expect(1 + 0, REG_CTRL, 1);
      for (int p = 1; p < PORTS; p++)
        reg_expect(1 + p, REG_CTRL, 0);
      reg_expect(1 + 2, REG_STATUS, 0);
      reg_expect(1 + 0, REG_SLOT_MAP + 1, 0);
      reg_expect(1 + 0, REG_RX_BASE + 1, 0);
      reg_expect(1 + 2, REG_RX_END + 2, 0);
      reg_expect(1 + 2, REG_RX_SLOTS + 2, 0);
      reg_expect(1 + 1, REG_CAL + 3, 0);
      reg_expect(1 + 1, REG_TX_SRC + 1, 0);
      reg_expect(1 + 3, REG_TX_BASE + 2, 0);
      reg_expect(1 + 3, REG_TX_END + 2, 0);
      reg_expect(1 + 3, REG_TX_SLOTS + 2, 0);
      reg_expect(STATION_TOP, REG_SWITCH, 0);
      reg_expect(STATION_TOP, REG_CAL_STATUS, 0);

      // Configuration again
      for (int p = 0; p < PORTS; p++)
        tx_expect[p] = TX_OFF;
      launch(c, 6'b010101, 6'b011010);
      while (cycle < first_edge + MFRAME + 20)
        @(posedge vif.core_clk);
      if (mf_err_events != 1)
        fail($sformatf("mf_sync in the first cycle after reset: %0d missing events, expected 1",
                       mf_err_events));
      expect_progress(c, 0.5);
      check_counters();
    endtask

    // ======================================================================
    // ring_reset: ring reset alone, also in the middle of accesses
    // ======================================================================
    task test_ring_reset();
      conn_t  c [$];
      longint event_at;
      int     rdata;
      int     status;
      int     count;
      int     toggles;
      int     delays [2];
      int     switch_delays [2];
      bring_up();
      delays        = '{2, 6};
      switch_delays = '{0, 6};
      c.push_back(connection(0, 1, slot(1), 1, 1, slot(3), 0, 32, nominal_cm(1, 0)));
      c.push_back(connection(2, 2, slot(2) | slot(5), 3, 2, slot(6) | slot(7), 0, 48, nominal_cm(2, 1)));
      launch(c, 6'b000101, 6'b001010);

      // Reset alone, then an access in the first cycle after it
      note("ring reset alone");
      ring_reset_pulse(8);
      wait_ring(3);
      ring_access(1'b0, 1 + 3, REG_CTRL, 0, 1'b0, rdata, status);
      if (status != RING_OK || rdata != 16'h0002)
        fail($sformatf("first access after a ring reset: status %0d data %h", status, rdata));
      ring_window = 1'b0;
      expect_progress(c, 0.3);

      // SWITCH cut by a ring reset takes effect at most once
      standby_copy(1);
      foreach (switch_delays[k]) begin
        note($sformatf("ring reset %0d ring cycles into a SWITCH", switch_delays[k]));
        wait_after_pos0(100);
        toggles = page_toggles;
        switch_mask    = 6'b000010;
        switch_pending = 1'b1;
        ring_send(1'b1, STATION_TOP, REG_SWITCH, 6'b000010);
        wait_ring(switch_delays[k]);
        ring_reset_pulse(6);
        wait_mframes(1.1);
        wait_ring(40);
        ring_expected = 0;
        responses.delete();
        ring_window = 1'b0;
        if (page_toggles - toggles > 1)
          fail($sformatf("a SWITCH cut by a ring reset swapped %0d times", page_toggles - toggles));
        switch_pending = 1'b0;
        if (page_toggles == toggles) begin
          note("the SWITCH was lost, sent again");
          switch_pages(6'b000010);
        end
        reg_expect(STATION_TOP, REG_CAL_STATUS, 0);
        expect_progress(c, 0.2);
      end

      // A counter clear cut by a ring reset takes effect at most once: the
      // missing mf_sync after it is counted unless the clear ran again, so
      // the count afterwards is 1, or one more than before when the clear
      // was lost
      note("MF_ERR_COUNT clear cut by a ring reset");
      foreach (delays[k]) begin
        reg_read(STATION_TOP, REG_MF_ERR, count);
        while (latest_pos0() + MFRAME - cycle != 400)
          @(posedge vif.core_clk);
        event_at = cycle + 400;
        sync_at  = sync_at + MFRAME;
        ring_send(1'b1, STATION_TOP, REG_MF_ERR, 0);
        wait_ring(delays[k]);
        ring_window = 1'b1;
        @(negedge vif.ring_clk);
        vif.ring_rst_n = 1'b0;
        while (cycle < event_at + 40)
          @(posedge vif.core_clk);
        @(negedge vif.ring_clk);
        vif.ring_rst_n = 1'b1;
        wait_ring(60);
        ring_expected = 0;
        responses.delete();
        ring_window = 1'b0;
        reg_read(STATION_TOP, REG_MF_ERR, rdata);
        note($sformatf("MF_ERR_COUNT %0d before, %0d after", count, rdata));
        if (rdata != 1 && rdata != count + 1)
          fail($sformatf("MF_ERR_COUNT %0d after a cut clear, expected 1 or %0d", rdata, count + 1));
        mf_err_pulses = rdata;
        mf_err_events = rdata;
      end
      expect_progress(c, 0.5);
      check_counters();
    endtask

    // ======================================================================
    // disable: one port off in mid-traffic
    // ======================================================================
    task test_disable();
      conn_t  c [$];
      conn_t  others [$];
      conn_t  feed;
      int     value;
      bring_up();
      c.push_back(connection(0, 1, slot(1), 1, 1, slot(3), 0, 32, nominal_cm(1, 0)));
      c.push_back(connection(2, 2, slot(2), 3, 2, slot(5), 0, 32, nominal_cm(1, 1)));
      c.push_back(connection(3, 3, slot(3), 2, 3, slot(6), 0, 32, nominal_cm(1, 2)));
      c.push_back(connection(4, 4, slot(4), 5, 4, slot(7), 0, 32, nominal_cm(1, 0)));
      c.push_back(connection(5, 5, slot(5), 4, 5, slot(8), 0, 32, nominal_cm(1, 1)));
      feed = connection(0, 2, slot(2) | slot(3), 1, 4, slot(16) | slot(17), 64, 48, nominal_cm(2, 0));
      c.push_back(feed);
      others = '{c[0], c[3], c[4], feed};

      // Port 2 trib 0 has no reader. Its JC is the overhead word of frame 0,
      // which carries rx_mframe.
      add_source(connection(2, 0, slot(0), 2, 0, '0, 64, 32, nominal_cm(1, 2)));
      launch(c, 6'h3f, 6'b111110);

      note("port 2 disabled");
      slip_allowed[3] = 1'b1;
      lenient[3][2]   = 1'b1;
      set_ctrl(2, 1'b0, 1'b0);
      expect_progress(others, 1.0);
      reg_read(1 + 2, REG_STATUS, value);
      if (value[2])
        fail($sformatf("port 2 STATUS %h aligned while rx_en = 0", value));
      standby_copy(3);
      switch_pages(6'b001000);

      note("port 2 enabled again");
      slip_allowed[2] = 1'b1;
      lenient[2][3]   = 1'b1;
      set_ctrl(2, 1'b1, 1'b1);
      expect_progress(others, 2.0);
      lenient[2][3] = 1'b0;
      lenient[3][2] = 1'b0;
      wait_mframes(0.5);
      slip_allowed[2] = 1'b0;
      slip_allowed[3] = 1'b0;
      expect_progress(c, 1.0);
      switch_pages(6'b001000);
      expect_progress(c, 0.3);
      check_counters();

      // Port 1's readers stay lenient through the second hold, which
      // spares a wait for their recovery
      output_hold(feed);
      ingress_hold();
      wait_mframes(1.5);
      lenient[1][1] = 1'b0;
      lenient[1][4] = 1'b0;
      lenient[2][3] = 1'b0;
      lenient[3][2] = 1'b0;
      wait_mframes(0.5);
      for (int p = 1; p <= 3; p++)
        slip_allowed[p] = 1'b0;
      expect_progress(c, 0.5);
      check_counters();
    endtask

    // Word of the output multiframe that a port sends at sample `at`. The
    // bench sees tx_mframe one cycle after the delay from position 0.
    function int output_word(longint at);
      longint word;
      word = (at - latest_pos0() - mframe_delay - 1) % MFRAME;
      if (word < 0)
        word = word + MFRAME;
      return int'(word);
    endfunction

    function int output_slot(longint at);
      return output_word(at) % FRAME - 1;
    endfunction

    function bit slot_of(int p, int o, int s);
      cal_entry_t entry;
      if (s < 0)
        return 1'b0;
      entry = page[p][active[p]].cal[s];
      return entry.valid && int'(entry.trib) == o;
    endfunction

    // Data decision of out_trib o of the watched port p at sample `at`, by
    // the GMP rule with the Cm of its last justification seen before that
    // multiframe. Valid only in a multiframe that started with tx_en set.
    function bit watched_data(int p, int o, longint at);
      longint start;
      int     word;
      int     index;
      int     cm;
      jc_t    jc;
      word  = output_word(at);
      start = at - word;
      index = 0;
      for (int w = 0; w <= word; w++)
        if (w % FRAME != 0 && slot_of(p, o, w % FRAME - 1))
          index++;
      cm = -1;
      foreach (watched[i]) begin
        word = output_word(watched[i].at);
        if (watched[i].at < start && watched[i].valid && word % FRAME == 0 &&
            slot_of(p, o, word / FRAME) && page[p][active[p]].cal[word / FRAME].first) begin
          jc = jc_unpack(watched[i].data);
          cm = jc.cm;
        end
      end
      if (cm < 0)
        fail($sformatf("port %0d out_trib %0d: no justification seen before %0d", p, o, start));
      return gmp_is_data(index, cm, page[p][active[p]].tx[o].slots * T);
    endfunction

    // Port 1 out_trib 4 in TRACK, reading a two-slot ODUflex of port 0, has
    // tx_en cleared and about 700 ns later set, four times. The first word
    // sent after the set must come from the address after the last one
    // read before the clear.
    task output_hold(conn_t feed);
      tag_t   sent_tag;
      tag_t   resumed_tag;
      longint sent;
      longint cleared;
      longint enabled;
      longint latency;
      int     offsets [$];
      int     last;
      int     first;
      int     dropped;
      int     size;
      int     step;
      int     s;
      note("port 1 output held by tx_en");
      size = feed.last - feed.base + 1;
      watch_port = 1;
      wait_after_pos0(0);

      // The resumed readers may slip once; out_trib 4 is judged here
      lenient[1][1]   = 1'b1;
      lenient[1][4]   = 1'b1;
      slip_allowed[1] = 1'b1;
      latency         = -1;

      // Each clear falls in a multiframe that started with the port enabled.
      // The first falls where the ring puts it, the others so that slot 16
      // reaches the port 6 to 8 words after tx_valid drops, next to the last
      // word whose read starts before the clear.
      offsets = '{-1, 7, 6, 8};
      foreach (offsets[k]) begin
        wait_after_pos0(mframe_delay + 1 + 2 * FRAME);
        if (offsets[k] >= 0)
          while (output_slot(cycle + latency + offsets[k]) != 16)
            @(posedge vif.core_clk);
        sent = cycle;
        set_ctrl(1, 1'b1, 1'b0);
        cleared = -1;
        foreach (watched[i])
          if (cleared < 0 && watched[i].at > sent && !watched[i].valid)
            cleared = watched[i].at;
        if (cleared < 0) begin
          fail("tx_valid of port 1 still high after tx_en was cleared");
          return;
        end
        if (latency < 0)
          latency = cleared - sent;
        while (cycle < cleared + 980)
          @(posedge vif.core_clk);
        enabled = cycle;
        set_ctrl(1, 1'b1, 1'b1);
        wait_cycles(4 * FRAME);

        // Words of out_trib 4: the last sent before the clear, the data
        // reads of the seven words whose read started before the clear, and
        // the first word sent after tx_en is set
        last    = -1;
        first   = -1;
        dropped = 0;
        foreach (watched[i]) begin
          if (watched[i].at < sent - 2 * FRAME || !slot_of(1, 4, output_slot(watched[i].at)))
            continue;
          if (watched[i].at < cleared && watched[i].valid && watched[i].data != 0)
            last = i;
          if (watched[i].at >= cleared && watched[i].at < cleared + 7)
            dropped += watched_data(1, 4, watched[i].at);
          if (first < 0 && watched[i].at > enabled && watched[i].valid && watched[i].data != 0)
            first = i;
        end
        if (last < 0 || first < 0) begin
          fail($sformatf("port 1 out_trib 4 sent no data word %s tx_en was cleared",
                         last < 0 ? "before" : "after"));
          return;
        end
        sent_tag    = data_decode(watched[last].data);
        resumed_tag = data_decode(watched[first].data);
        if (!sent_tag.ok || !resumed_tag.ok || sent_tag.port != 0 || sent_tag.trib != 2 ||
            resumed_tag.port != 0 || resumed_tag.trib != 2) begin
          fail($sformatf("port 1 out_trib 4 words %h and %h around tx_en not from port 0 trib 2",
                         watched[last].data, watched[first].data));
          return;
        end

        // Source word n sits at base + (n mod R), so the sequence numbers
        // give the distance in addresses even when the writer moved on
        step = int'(resumed_tag.seq - sent_tag.seq) - 1;
        s    = 0;
        while (output_slot(cleared + s) != 16)
          s++;
        note($sformatf("tx_en cleared at %0d, slot 16 %0d on, %0d reads dropped, seq %0d then %0d",
                       cleared, s, dropped, sent_tag.seq, resumed_tag.seq));
        if (step < 0 || step % size != dropped)
          fail($sformatf("port 1 out_trib 4 resumed at seq %0d after seq %0d: %0d addresses on, %s",
                         resumed_tag.seq, sent_tag.seq, step % size,
                         $sformatf("expected %0d of R = %0d", dropped, size)));
      end
      watch_port = -1;
      watched.delete();
    endtask

    // Cycle at which the ingress of port q samples word w of frame f of the
    // source's multiframe n, for a source without gaps or extra words
    function longint source_word_at(int q, longint n, int f, int w);
      return src_start[q] + n * MFRAME + f * FRAME + w + 1;
    endfunction

    // First source multiframe of port q whose rx_mframe is sampled after `at`
    function longint source_mframe_after(int q, longint at);
      return (at - src_start[q]) / MFRAME + 1;
    endfunction

    // CTRL of port 2 is cleared so that a word of trib 2 was sampled at the
    // port one to three edges before the write's edge C: its JC (frame 2)
    // three times and a data word of slot 2, behind the noise of slot 1,
    // once. Edge C is seen as the first sample with tx_valid low, C + 2. No
    // word still inside the ingress may count a JC error or write the
    // buffer with another word's data. The last set has its edge C where
    // the ingress samples rx_mframe, whose word carries the JC of trib 0.
    task ingress_hold();
      longint latency;
      longint sent;
      longint edge_c;
      longint target;
      longint n;
      int     frames [$];
      int     words [$];
      int     depths [$];
      int     acc;
      note("port 2 ingress cleared with words inside");
      if (src_gap_pm[2] != 0 || src_extra_pm[2] != 0) begin
        fail("ingress_hold needs a source without gaps or extra words");
        return;
      end

      // The payload word of slot 2 in frame 5 must be a data word
      acc = 0;
      for (int f = 0; f < 5; f++)
        acc = gmp_next(acc, src_cm_plan[2][2], T);
      if (!gmp_data(acc, src_cm_plan[2][2], T))
        fail("port 2 trib 2 has a stuff word in frame 5");

      watch_port = 2;
      slip_allowed[2] = 1'b1;
      slip_allowed[3] = 1'b1;
      lenient[2][3]   = 1'b1;
      lenient[3][2]   = 1'b1;
      // The first clear falls where the ring puts it and gives the latency
      frames  = '{-1, 2, 2, 2, 5};
      words   = '{0, 0, 0, 0, 3};
      depths  = '{0, 1, 2, 3, 2};
      latency = -1;
      foreach (frames[k]) begin
        if (latency >= 0) begin
          n      = source_mframe_after(2, cycle);
          target = source_word_at(2, n, frames[k], words[k]) + depths[k];
          while (cycle < target - latency)
            @(posedge vif.core_clk);
        end
        sent = cycle;
        set_ctrl(2, 1'b0, 1'b0);
        edge_c = -1;
        foreach (watched[i])
          if (edge_c < 0 && watched[i].at > sent && !watched[i].valid)
            edge_c = watched[i].at - 2;
        if (edge_c < 0) begin
          fail("tx_valid of port 2 still high after CTRL was cleared");
          return;
        end
        if (latency < 0) begin
          latency = edge_c - sent;
        end else begin
          note($sformatf("CTRL of port 2 cleared at edge %0d, %0d after frame %0d word %0d",
                         edge_c, depths[k], frames[k], words[k]));
          if (edge_c != target)
            fail($sformatf("CTRL of port 2 cleared at edge %0d, aimed at %0d", edge_c, target));
        end
        if (k < frames.size() - 1)
          set_ctrl(2, 1'b1, 1'b1);
      end
      watch_port = -1;
      watched.delete();

      // The last set meets rx_mframe at its edge C
      n      = source_mframe_after(2, cycle + latency);
      target = source_word_at(2, n, 0, 0);
      while (cycle < target - latency)
        @(posedge vif.core_clk);
      set_ctrl(2, 1'b1, 1'b1);
      note($sformatf("CTRL of port 2 set at edge %0d, rx_mframe sampled there", target));
    endtask

    // ======================================================================
    // cm_zero: a source at Cm 0 and new connections
    // ======================================================================
    task test_cm_zero();
      conn_t  c [$];
      conn_t  n;
      logic [1:0] restored;
      bring_up(1'b1);
      c.push_back(connection(0, 1, slot(1), 1, 4, slot(4), 0, 32, nominal_cm(1, 0)));
      c.push_back(connection(2, 2, slot(2) | slot(3), 3, 6, slot(6) | slot(7), 0, 48, nominal_cm(2, 0)));
      c.push_back(connection(1, 7, slot(7), 3, 12, slot(12), 1, T, T));
      n = connection(4, 5, slot(5), 5, 9, slot(9), 0, 32, nominal_cm(1, 2));
      add_source(n);
      launch(c, 6'b010111, 6'b101010);
      expect_progress(c, 0.3);

      // Both sources announce Cm 0 for one multiframe, each at its own time
      note("sources at Cm 0 for one multiframe");
      for (int k = 0; k < 2; k++) begin
        sink_cm_min[c[k].dst_port][c[k].dst_trib] = 1 << 20;
        src_cm_plan[c[k].src_port][c[k].src_trib] = 0;
      end
      restored = '0;
      while (restored != 2'b11) begin
        @(posedge vif.core_clk);
        for (int k = 0; k < 2; k++) begin
          if (!restored[k] && src_cm_hist[c[k].src_port][c[k].src_trib][0] == 0) begin
            src_cm_plan[c[k].src_port][c[k].src_trib] = c[k].cm;
            restored[k] = 1'b1;
          end
        end
      end
      wait_mframes(2.5);
      for (int k = 0; k < 2; k++)
        if (sink_cm_min[c[k].dst_port][c[k].dst_trib] > 2)
          fail($sformatf("port %0d out_trib %0d: least Cm %0d while its source paused", c[k].dst_port,
                         c[k].dst_trib, sink_cm_min[c[k].dst_port][c[k].dst_trib]));
      expect_progress(c, 0.3);

      // Reset leaves every writer at address 0, so port 1 trib 4 keeps to its
      // region of one word there. Port 1 trib 7 writes address 1 in frame 0 of
      // each multiframe, ahead of trib 4's slot, and its reader takes that word
      // about half a multiframe later.
      note("region of one word at address 0");
      add_source(connection(1, 4, slot(12), 1, 4, '0, 0, 1, T));

      note("new connection by a swap");
      add_output(n);
      switch_pages(6'b100000);
      c.push_back(n);
      wait_tracking(c);
      expect_progress(c, 0.5);
      check_counters();
    endtask

    // ======================================================================
    // ring: register map and protocol cases
    // ======================================================================
    task ring_gather(int count, int timeout, output response_t got [$]);
      int waited;
      got.delete();
      waited = 0;
      while (got.size() < count && waited < timeout) begin
        @(posedge vif.ring_clk);
        waited++;
        while (responses.size() > 0) begin
          got.push_back(responses.pop_front());
          ring_expected--;
        end
      end
    endtask

    function int find_response(response_t got [$], int addr, bit write);
      foreach (got[i])
        if (got[i].w0[10:0] == 11'(addr) && got[i].w0[14] == write)
          return i;
      return -1;
    endfunction

    task ring_send_pair(int station_b, int addr_b, int data_b, int station_c, int addr_c,
                                  int data_c);
      @(posedge vif.ring_clk);
      vif.ring_in_valid <= 1'b1;
      vif.ring_in_data  <= ring_request(1'b1, station_b, addr_b);
      @(posedge vif.ring_clk);
      vif.ring_in_data  <= 16'(data_b);
      @(posedge vif.ring_clk);
      vif.ring_in_data  <= ring_request(1'b1, station_c, addr_c);
      @(posedge vif.ring_clk);
      vif.ring_in_data  <= 16'(data_c);
      @(posedge vif.ring_clk);
      vif.ring_in_valid <= 1'b0;
      vif.ring_in_data  <= '0;
      ring_expected += 2;
      ring_accesses += 2;
    endtask

    task test_ring();
      int        addresses [$];
      int        rdata;
      int        status;
      int        value;
      int        latency;
      int        index;
      response_t got [$];
      bring_up();

      // Read-back with unused bits zero, at the first and last index of
      // every station
      addresses = '{REG_SLOT_MAP, REG_RX_BASE, REG_RX_END, REG_RX_SLOTS, REG_CAL, REG_TX_SRC,
                    REG_TX_BASE, REG_TX_END, REG_TX_SLOTS};
      value = 16'hff80 | (T - 1);
      foreach (addresses[i]) begin
        for (int station = 1; station <= PORTS; station++) begin
          for (int k = 0; k < 2; k++) begin
            index = k == 0 ? 0 : T - 1;
            reg_write(station, addresses[i] + index, value);
            reg_expect(station, addresses[i] + index,
                       reg_readback(station, addresses[i] + index, value));
            reg_write(station, addresses[i] + index, 0);
            reg_expect(station, addresses[i] + index, 0);
          end
        end
      end
      reg_write(1 + 2, REG_CTRL, 16'hfffc);
      reg_expect(1 + 2, REG_CTRL, 0);
      reg_expect(STATION_TOP, REG_SWITCH, 0);
      reg_write(STATION_TOP, REG_MF_ERR, 16'hffff);
      reg_expect(STATION_TOP, REG_MF_ERR, 0);

      // Unmapped and read-only addresses, and station 7
      addresses = '{11'h004, 11'h0ff, 11'h100 + T, 11'h17f, 11'h200 + T, 11'h280 + T, 11'h300 + T,
                    11'h380, 11'h400 + T, 11'h480 + T, 11'h500 + T, 11'h580 + T, 11'h600 + T, 11'h680,
                    11'h7ff};
      foreach (addresses[i]) begin
        for (int station = 1; station <= PORTS; station++) begin
          reg_refused(1'b1, station, addresses[i]);
          reg_refused(1'b0, station, addresses[i]);
        end
      end
      reg_refused(1'b1, STATION_TOP, 11'h003);
      reg_refused(1'b0, STATION_TOP, 11'h003);
      reg_refused(1'b1, STATION_TOP, 11'h7ff);
      reg_refused(1'b1, 1 + 1, REG_STATUS, 16'h0007);
      reg_expect(1 + 1, REG_STATUS, 0);
      reg_refused(1'b1, STATION_TOP, REG_CAL_STATUS, 16'h000f);
      reg_expect(STATION_TOP, REG_CAL_STATUS, 0);
      reg_refused(1'b0, STATION_NONE, REG_CTRL);
      reg_refused(1'b1, STATION_NONE, REG_CTRL, 3);
      for (int p = 0; p < PORTS; p++)
        reg_expect(1 + p, REG_CTRL, 0, "(after writes to station 7 and unmapped addresses)");

      // Round trip to the farthest station
      ring_send(1'b0, 1 + 5, REG_CTRL, 0);
      latency = 0;
      while (responses.size() == 0 && latency < RING_TIMEOUT) begin
        @(posedge vif.ring_clk);
        latency++;
      end
      ring_collect(1'b0, REG_CTRL, 0, 1'b0, rdata, status);
      note($sformatf("ring round trip to port 5: %0d ring cycles after the request", latency + 3));

      // A second request while one is outstanding is refused
      // A request arriving before the outstanding response's W1 has left is
      // refused; the last gaps make the refusal meet the returning response
      for (int gap = 0; gap <= latency - 3; gap += (gap < 4 || gap >= latency - 8) ? 1 : 4) begin
        ring_send(1'b0, 1 + 5, REG_RX_END + 3, 0);
        wait_ring(gap);
        ring_send(1'b1, 1 + 0, REG_SLOT_MAP + 1, 16'h8001);
        ring_gather(2, RING_TIMEOUT, got);
        index = find_response(got, REG_RX_END + 3, 1'b0);
        if (index < 0 || got[index].w0[13] || got[index].w1 != 0)
          fail($sformatf("gap %0d: outstanding read lost or wrong (%0d responses)", gap, got.size()));
        index = find_response(got, REG_SLOT_MAP + 1, 1'b1);
        if (index < 0 || !got[index].w0[13])
          fail($sformatf("gap %0d: a request while one is outstanding was not refused", gap));
        else if (got[index].w1 != 0)
          fail($sformatf("gap %0d: refusal carries %h", gap, got[index].w1));
      end

      // A further refusal while one is waiting is dropped, or refused too;
      // both requests arrive well before the outstanding response leaves
      for (int gap = latency - 12; gap <= latency - 8; gap++) begin
        ring_send(1'b0, 1 + 5, REG_RX_END + 3, 0);
        wait_ring(gap);
        ring_send_pair(1 + 0, REG_SLOT_MAP + 2, 16'h8002, 1 + 0, REG_SLOT_MAP + 3, 16'h8003);
        ring_gather(3, 200, got);
        ring_expected = 0;
        index = find_response(got, REG_RX_END + 3, 1'b0);
        if (index < 0 || got[index].w0[13])
          fail($sformatf("gap %0d: outstanding read lost beside two refusals", gap));
        index = find_response(got, REG_SLOT_MAP + 2, 1'b1);
        if (index < 0 || !got[index].w0[13])
          fail($sformatf("gap %0d: the first of two requests while busy was not refused", gap));
        index = find_response(got, REG_SLOT_MAP + 3, 1'b1);
        if (index >= 0 && !got[index].w0[13])
          fail($sformatf("gap %0d: the second of two requests while busy was executed", gap));
      end
      for (int s = 1; s <= 3; s++)
        reg_expect(1 + 0, REG_SLOT_MAP + s, 0, "(a refused request took effect)");
      check_counters();

      // A tributary number of T or more is refused and not stored
      addresses = '{REG_SLOT_MAP + 4, REG_CAL + 4, REG_TX_SRC + 4};
      foreach (addresses[i]) begin
        reg_write(1 + 1, addresses[i], 16'h8000 | (T - 1));
        reg_refused(1'b1, 1 + 1, addresses[i], 16'hc000 | T);
        reg_expect(1 + 1, addresses[i], reg_readback(1 + 1, addresses[i], 16'h8000 | (T - 1)),
                   "(after a refused tributary number of T)");
        reg_write(1 + 1, addresses[i], 0);
      end
    endtask


    // ======================================================================
    // entries: every tributary of one source and one output port
    // ======================================================================
    // Regions of 12 or 13 words share out the whole buffer. Every eighth
    // source runs at Cm = P, where a reader's correction upwards is clamped.
    function int entry_base(int t);
      return (512 * t) / T;
    endfunction

    function conn_t entry_connection(int q, int t, int p, int o, int out_slot);
      return connection(q, t, slot((t + 3) % T), p, o, slot(out_slot), entry_base(t),
                        entry_base(t + 1) - entry_base(t), t % 8 == 7 ? T : nominal_cm(1, t % 5));
    endfunction

    // An early mf_sync `words` after the next position 0 realigns the
    // multiframe right behind the justification of frame 0
    task realign_after_frame0(int words);
      while (latest_pos0() + MFRAME - cycle > 40)
        @(posedge vif.core_clk);
      sync_at = latest_pos0() + MFRAME + words;
      wait_cycles(60);
    endtask

    // The other five sources, each to the port three along (q to q + 3),
    // on both pages at once and with no read-back: with the pair above,
    // every ingress tributary and both pages of every egress entry of all
    // six ports carry a connection in one run
    task entries_other_pairs(int skip_q);
      conn_t  a [$];
      conn_t  b [$];
      logic [PORTS-1:0] rx;
      logic [PORTS-1:0] tx;
      int     p;
      int     others;
      // +others=MASK (hex) limits the sources of this half, for a level
      // that holds one port alone
      others = (1 << PORTS) - 1;
      void'($value$plusargs("others=%h", others));
      if (others == 0)
        return;
      note($sformatf("entries: the other sources of %0h, port q to port q + %0d", others, PORTS / 2));
      bring_up();
      start_sources();
      rx = '0;
      tx = '0;
      for (int q = 0; q < PORTS; q++)
        if (q != skip_q && others[q]) begin
          p     = (q + PORTS / 2) % PORTS;
          rx[q] = 1'b1;
          tx[p] = 1'b1;
          for (int o = 0; o < T; o++) begin
            a.push_back(entry_connection(q, T - 1 - o, p, o, (o + 7) % T));
            b.push_back(entry_connection(q, (o + 11) % T, p, o, T - 1 - o));
          end
        end
      for (int k = 0; k < PORTS; k++)
        if (rx[k] || tx[k])
          set_ctrl(k, rx[k], tx[k]);

      // Page A with the sources slower than their Cm, as above
      for (int q = 0; q < PORTS; q++)
        src_gap_pm[q] = rx[q] ? 15 : 0;
      foreach (a[i])
        add_source(a[i]);
      foreach (a[i])
        add_output(a[i]);
      switch_pages(tx);
      wait_tracking(a);
      note("other pairs: page A active");

      foreach (b[i])
        add_output(b[i]);
      for (int q = 0; q < PORTS; q++)
        src_gap_pm[q] = 0;
      switch_pages(tx);
      wait_tracking(b);
      note("other pairs: page B active");
      expect_progress(b, 0.5);
      check_counters();
    endtask

    task test_entries();
      conn_t  a [$];
      conn_t  b [$];
      longint first_edge;
      int     q;
      int     p;
      int     r;
      int     s;
      int     value;
      int     status;
      int     prior;
      // +source and +output choose the pair; r and s are the next two
      // other ports after q
      q = 1;
      p = 4;
      void'($value$plusargs("source=%d", q));
      void'($value$plusargs("output=%d", p));
      if (q < 0 || q >= PORTS || p < 0 || p >= PORTS || q == p)
        fail($sformatf("entries: source %0d and output %0d must be two ports", q, p));
      r = (q + 1) % PORTS;
      while (r == p)
        r = (r + 1) % PORTS;
      s = (r + 1) % PORTS;
      while (s == p || s == q)
        s = (s + 1) % PORTS;
      note($sformatf("entries: source port %0d, output port %0d, ports %0d and %0d", q, p, r, s));
      bring_up();
      start_sources();

      // Page A reads the source tributaries in reverse order and page B
      // rotated, so every output entry changes its source at the second swap
      for (int o = 0; o < T; o++) begin
        a.push_back(entry_connection(q, T - 1 - o, p, o, (o + 7) % T));
        b.push_back(entry_connection(q, (o + 11) % T, p, o, T - 1 - o));
      end

      // The ingress stays unaligned without an rx_mframe, here with its line
      // stopped
      src_stop[q] = 1'b1;
      set_ctrl(q, 1'b1, 1'b0);
      reg_expect(1 + q, REG_STATUS, 0, "(aligned with no rx_mframe)");
      src_stop[q] = 1'b0;
      set_ctrl(p, 1'b0, 1'b1);
      set_ctrl(s, 1'b1, 1'b0);

      // Gaps of 1.5% on page A make the source slower than its Cm, so the
      // fill errors of its readers turn negative
      src_gap_pm[q] = 15;
      foreach (a[i])
        add_source(a[i]);
      foreach (a[i])
        add_output(a[i]);

      // Read-back overlaps the swaps and the waits for tracking; reads of the
      // standby page stay valid until its swap
      fork
        switch_pages(6'(1 << p));
        ingress_readback(q);
      join
      note("page A active");
      fork
        wait_tracking(a);
        begin
          foreach (b[i])
            add_output(b[i]);
          standby_readback(p);
        end
      join
      reg_expect(1 + q, REG_STATUS, 3'b100, "(aligned)");
      src_gap_pm[q] = 0;
      switch_pages(6'(1 << p));
      note("page B active");

      // The check must read out_trib T - 1 in every slot of port r: one bit
      // less and the source is port 0 (disabled) or port q (a conflict)
      fork
        wait_tracking(b);
        begin
          standby_write(r, REG_TX_SRC + T - 1, {3'd0, 3'(s), 10'd0});
          standby_write(r, REG_TX_SRC + T - 33, {3'd0, 3'(q), 10'd0});
          for (int k = 0; k < T; k++)
            standby_write(r, REG_CAL + k, (k == 0 ? 16'hc000 : 16'h8000) | (T - 1));
          switch_pages(6'(1 << r));
        end
      join

      // Page A is read back while two realignments right behind the
      // justification of frame 0, a missing mf_sync and a bad JC leave the
      // counters other than 0
      note("realigned multiframes");
      crc_allowed[q] = 1'b1;
      fork
        standby_readback(p);
        begin
          realign_after_frame0(1);
          realign_after_frame0(2);
          expect_progress(b, 0.3);
          wait_after_pos0(200);
          sync_at = sync_at + MFRAME;
          inject_jc(q, 5, JC_BAD_CRC);
          expect_progress(b, 0.5);
        end
      join
      check_counters();

      // A page rejected for a conflict leaves CAL_STATUS other than 0
      standby_write(r, REG_TX_SRC, {3'd0, 3'(q), 10'd0});
      standby_write(r, REG_CAL, 16'hc000);
      switch_pages(6'(1 << r));

      // Core resets that meet an access of port q at each step of the
      // station's handshake; the first clears the state written above
      note("core resets during an access");
      for (int offset = 0; offset <= 6; offset++) begin
        prior = rx_en[q] | (tx_en[q] << 1);
        fork
          begin
            ring_access(1'b0, 1 + q, REG_CTRL, 16'hffff, 1'b0, value, status);
            if (status == RING_OK && value != prior && value != 0)
              fail($sformatf("CTRL reads %h across a core reset, expected %h or 0", value, prior));
          end
          begin
            wait_cycles(offset);
            core_reset_assert();
            wait_cycles(12);
            for (int k = 0; k < PORTS; k++)
              tx_expect[k] = TX_OFF;
            page_clear();
            clear_counts();
            core_reset_release(first_edge);
            wait_cycles(12);
            reset_window = 1'b0;
          end
        join
      end

      // A reset of one core cycle, shorter than the station's handshake,
      // leaves the request high: the core side refuses it unexecuted
      for (int offset = 6; offset <= 9; offset++) begin
        fork
          begin
            ring_access(1'b0, 1 + q, REG_CTRL, 16'hffff, 1'b0, value, status);
            if (status == RING_OK && value != 0)
              fail($sformatf("CTRL reads %h across a short core reset, expected 0", value));
          end
          begin
            wait_cycles(offset);
            core_reset_assert();
            core_reset_release(first_edge);
            wait_cycles(12);
            reset_window = 1'b0;
          end
        join
      end
      wait_ring(8);

      // Every register and entry written reads 0 after the reset
      reg_expect(STATION_TOP, REG_SWITCH, 0, "(after a core reset)");
      reg_expect(STATION_TOP, REG_CAL_STATUS, 0, "(after a core reset)");
      reg_expect(STATION_TOP, REG_MF_ERR, 0, "(after a core reset)");
      for (int k = 0; k < 4; k++) begin
        reg_expect(1 + q, k, 0, "(port register after a core reset)");
        reg_expect(1 + p, k, 0, "(port register after a core reset)");
        reg_expect(1 + r, k, 0, "(port register after a core reset)");
      end
      standby_readback(p);
      fork
        switch_pages(6'(1 << p));
        ingress_readback(q);
      join
      standby_readback(p);
      entries_other_pairs(q);
    endtask

    // ======================================================================
    // Run
    // ======================================================================
    task run(string name);
      case (name)
        "workload":   test_workload();
        "xconnect":   test_xconnect();
        "swap":       test_swap();
        "crc":        test_crc();
        "slip":       test_slip();
        "mfsync":     test_mfsync();
        "core_reset": test_core_reset();
        "ring_reset": test_ring_reset();
        "disable":    test_disable();
        "cm_zero":    test_cm_zero();
        "ring":       test_ring();
        "entries":    test_entries();
        default:      fail($sformatf("unknown test %s", name));
      endcase
    endtask

  endclass

endpackage
