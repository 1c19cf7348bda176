// ----------------------------------------------------------------------
// ingress_demap.sv            Frame counter, CRC check and GMP demapper
// ----------------------------------------------------------------------
module ingress_demap
  import oduxc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  rx_enable,

  input  logic [127:0]          rx_data,
  input  logic                  rx_valid,
  input  logic                  rx_frame,
  input  logic                  rx_mframe,

  output logic                  buf_write,
  output logic                  buf_write_slot,
  output logic [ADDR_BITS-1:0]  buf_write_addr,
  output logic [127:0]          buf_write_data,

  input  logic [TRIB_BITS-1:0]  lookup_trib,
  output logic [INFO_BITS-1:0]  lookup_info,

  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [REG_BITS-1:0]   cfg_addr,
  input  logic [15:0]           cfg_wdata,
  output logic                  cfg_hit,
  output logic [15:0]           cfg_rdata,

  output logic                  aligned,
  output logic                  crc_error
);

  localparam int T = NUM_TRIB;

  // ====================================================================
  // Line input registers
  // ====================================================================
  logic [127:0] in_data;
  logic         in_valid;
  logic         in_frame;
  logic         in_mframe;
  logic         data_clk;

  // The word registers stop while the ingress is disabled, so the input's
  // valid bit and every state update are qualified by rx_enable as well:
  // no word in flight at a clear or a set meets a stale data register.
  clk_gate u_gate_data (
    .clk         (clk),
    .enable      (rst | rx_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rx_valid & rx_enable;
    end
    in_frame  <= rx_frame;
    in_mframe <= rx_mframe;
  end

  always_ff @(posedge data_clk) begin
    in_data <= rx_data;
  end

  // ====================================================================
  // Frame and slot counters
  // ====================================================================
  logic [SLOT_BITS:0]   word_count;
  logic [SLOT_BITS-1:0] frame_count;
  logic [SLOT_BITS-1:0] next_frame;
  logic                 take;
  logic                 aligned_next;

  assign take         = in_valid & rx_enable;
  assign next_frame   = (in_mframe || frame_count == SLOT_BITS'(T - 1)) ? '0 : frame_count + 1'b1;
  assign aligned_next = aligned | (take & in_frame & in_mframe);

  always_ff @(posedge clk) begin
    if (rst || !rx_enable) begin
      aligned     <= 1'b0;
      word_count  <= (SLOT_BITS + 1)'(T);
      frame_count <= '0;
    end else if (take) begin
      aligned <= aligned_next;
      if (in_frame) begin
        word_count  <= '0;
        frame_count <= next_frame;
      end else if (word_count < (SLOT_BITS + 1)'(T)) begin
        word_count <= word_count + 1'b1;
      end
    end
  end

  // stage 1: word classified
  logic                 s1_valid;
  logic                 s1_overhead;
  logic                 s1_mframe;
  logic                 s1_frame0;
  logic [SLOT_BITS-1:0] s1_index;
  logic [127:0]         s1_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= take & aligned_next & (in_frame | (word_count < (SLOT_BITS + 1)'(T)));
    end
    s1_overhead <= in_frame;
    s1_mframe   <= in_frame & in_mframe;
    s1_frame0   <= in_frame ? (next_frame == '0) : (frame_count == '0);
    s1_index    <= in_frame ? next_frame : word_count[SLOT_BITS-1:0];
  end

  always_ff @(posedge data_clk) begin
    s1_data <= in_data;
  end

  // ====================================================================
  // Register decode
  // ====================================================================
  logic                 cfg_index_ok;
  logic [TRIB_BITS-1:0] cfg_index;

  // a tributary number of T or more is refused, so every index stays in range
  logic                 slot_map_sel;
  logic                 base_sel;
  logic                 end_sel;
  logic                 slots_sel;

  assign cfg_index    = cfg_addr[TRIB_BITS-1:0];
  assign cfg_index_ok = cfg_index < TRIB_BITS'(T);
  assign slot_map_sel = cfg_index_ok && cfg_addr[REG_BITS-1:7] == 4'h2 && (!cfg_write || cfg_wdata[TRIB_BITS-1:0] < TRIB_BITS'(T));
  assign base_sel     = cfg_index_ok && cfg_addr[REG_BITS-1:7] == 4'h4;
  assign end_sel      = cfg_index_ok && cfg_addr[REG_BITS-1:7] == 4'h5;
  assign slots_sel    = cfg_index_ok && cfg_addr[REG_BITS-1:7] == 4'h6;

  logic slot_map_write;
  logic base_write;
  logic end_write;
  logic slots_write;

  assign slot_map_write = cfg_valid & cfg_write & slot_map_sel;
  assign base_write     = cfg_valid & cfg_write & base_sel;
  assign end_write      = cfg_valid & cfg_write & end_sel;
  assign slots_write    = cfg_valid & cfg_write & slots_sel;

  // ====================================================================
  // Slot map
  // ====================================================================
  logic                 map_valid [T];
  logic                 map_first [T];
  logic [TRIB_BITS-1:0] map_trib  [T];

  for (genvar slot = 0; slot < T; slot++) begin : g_slot
    logic                 map_valid_entry;
    logic                 map_first_entry;
    logic [TRIB_BITS-1:0] map_trib_entry;

    assign map_valid[slot] = map_valid_entry;
    assign map_first[slot] = map_first_entry;
    assign map_trib[slot]  = map_trib_entry;

    logic map_clk;

    clk_gate u_gate (
      .clk         (clk),
      .enable      (rst | (slot_map_write & (cfg_index == TRIB_BITS'(slot)))),
      .test_enable (scan_en),
      .gated_clk   (map_clk)
    );

    always_ff @(posedge map_clk) begin
      if (rst) begin
        map_valid_entry <= 1'b0;
        map_first_entry <= 1'b0;
        map_trib_entry  <= '0;
      end else begin
        map_valid_entry <= cfg_wdata[15];
        map_first_entry <= cfg_wdata[14];
        map_trib_entry  <= cfg_wdata[TRIB_BITS-1:0];
      end
    end
  end

  // stage 2: tributary named
  logic                 s2_valid;
  logic                 s2_overhead;
  logic                 s2_mframe;
  logic                 s2_restart;
  logic [TRIB_BITS-1:0] s2_trib;
  logic [127:0]         s2_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid  <= 1'b0;
      s2_mframe <= 1'b0;
    end else begin
      s2_valid  <= s1_valid & map_valid[s1_index] & (map_first[s1_index] | ~s1_overhead);
      s2_mframe <= s1_valid & s1_mframe;
    end
    s2_overhead <= s1_overhead;
    s2_restart  <= s1_frame0 & map_first[s1_index];
    s2_trib     <= map_trib[s1_index];
  end

  always_ff @(posedge data_clk) begin
    s2_data <= s1_data;
  end

  // ====================================================================
  // Per-tributary state
  // ====================================================================
  logic [CM_BITS-1:0]   cm_current [T];
  logic [CM_BITS-1:0]   cm_next    [T];
  logic [POS_BITS-1:0]  acc        [T];
  logic [ADDR_BITS-1:0] wr_addr    [T];
  logic                 wr_lap     [T];
  logic [ADDR_BITS-1:0] region_base[T];
  logic [ADDR_BITS-1:0] region_end [T];
  logic [SLOT_BITS-1:0] trib_slots [T];

  // kernel stage signals, declared ahead of the state writes
  logic                 s3_valid;
  logic                 s3_overhead;
  logic [TRIB_BITS-1:0] s3_trib;
  logic [127:0]         s3_data;
  logic [CM_BITS-1:0]   s3_cm;
  logic [POS_BITS-1:0]  s3_acc;
  logic [POS_BITS-1:0]  s3_period;
  logic [ADDR_BITS-1:0] s3_wr_addr;
  logic                 s3_wr_lap;
  logic [ADDR_BITS-1:0] s3_base;
  logic [ADDR_BITS-1:0] s3_end;

  logic                 kernel_step;
  logic                 kernel_data;
  logic [POS_BITS:0]    acc_sum;
  logic [POS_BITS-1:0]  acc_new;
  logic                 wr_wrap;
  logic [ADDR_BITS-1:0] wr_addr_new;
  logic                 wr_lap_new;
  logic                 jc_accept;
  logic                 jc_update;

  // cm for the next multiframe, copied at its first overhead word
  logic cm_copy;
  logic cm_copy_clk;

  assign cm_copy = s2_mframe & rx_enable;

  clk_gate u_gate_copy (
    .clk         (clk),
    .enable      (rst | cm_copy),
    .test_enable (scan_en),
    .gated_clk   (cm_copy_clk)
  );

  for (genvar trib = 0; trib < T; trib++) begin : g_trib
    logic [CM_BITS-1:0]   cm_current_entry;
    logic [CM_BITS-1:0]   cm_next_entry;
    logic [POS_BITS-1:0]  acc_entry;
    logic [ADDR_BITS-1:0] wr_addr_entry;
    logic                 wr_lap_entry;
    logic [ADDR_BITS-1:0] region_base_entry;
    logic [ADDR_BITS-1:0] region_end_entry;
    logic [SLOT_BITS-1:0] trib_slots_entry;

    assign cm_current[trib]  = cm_current_entry;
    assign cm_next[trib]     = cm_next_entry;
    assign acc[trib]         = acc_entry;
    assign wr_addr[trib]     = wr_addr_entry;
    assign wr_lap[trib]      = wr_lap_entry;
    assign region_base[trib] = region_base_entry;
    assign region_end[trib]  = region_end_entry;
    assign trib_slots[trib]  = trib_slots_entry;

    logic hit_kernel;
    logic hit_cfg;
    logic acc_write;
    logic wr_write;
    logic cm_write;
    logic base_hit;
    logic end_hit;
    logic slots_hit;
    logic state_clk;
    logic config_clk;

    assign hit_kernel = s3_trib == TRIB_BITS'(trib);
    assign hit_cfg    = cfg_index == TRIB_BITS'(trib);
    assign base_hit   = base_write & hit_cfg;
    assign end_hit    = end_write & hit_cfg;
    assign slots_hit  = slots_write & hit_cfg;
    assign acc_write  = kernel_step & hit_kernel;
    assign wr_write   = (kernel_data & hit_kernel) | base_hit;
    assign cm_write   = jc_update & hit_kernel;

    clk_gate u_gate_state (
      .clk         (clk),
      .enable      (rst | acc_write | wr_write | cm_write),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    clk_gate u_gate_config (
      .clk         (clk),
      .enable      (rst | base_hit | end_hit | slots_hit),
      .test_enable (scan_en),
      .gated_clk   (config_clk)
    );

    // GMP state
    always_ff @(posedge state_clk) begin
      if (rst) begin
        acc_entry     <= '0;
        wr_addr_entry <= '0;
        wr_lap_entry  <= 1'b0;
        cm_next_entry <= '0;
      end else begin
        if (acc_write) begin
          acc_entry <= acc_new;
        end
        if (base_hit) begin
          wr_addr_entry <= cfg_wdata[ADDR_BITS-1:0];
          wr_lap_entry  <= 1'b0;
        end else if (wr_write) begin
          wr_addr_entry <= wr_addr_new;
          wr_lap_entry  <= wr_lap_new;
        end
        if (cm_write) begin
          cm_next_entry <= s3_data[CM_BITS-1:0];
        end
      end
    end

    always_ff @(posedge cm_copy_clk) begin
      if (rst) begin
        cm_current_entry <= '0;
      end else begin
        cm_current_entry <= cm_next_entry;
      end
    end

    // region and rate
    always_ff @(posedge config_clk) begin
      if (rst) begin
        region_base_entry <= '0;
        region_end_entry  <= '0;
        trib_slots_entry  <= '0;
      end else begin
        if (base_hit) begin
          region_base_entry <= cfg_wdata[ADDR_BITS-1:0];
        end
        if (end_hit) begin
          region_end_entry <= cfg_wdata[ADDR_BITS-1:0];
        end
        if (slots_hit) begin
          trib_slots_entry <= cfg_wdata[SLOT_BITS-1:0];
        end
      end
    end
  end

  // ====================================================================
  // State read with forwarding
  // ====================================================================
  logic                 forward_kernel;
  logic                 forward_base;
  logic                 forward_end;
  logic                 forward_slots;
  logic [ADDR_BITS-1:0] read_base;
  logic [ADDR_BITS-1:0] read_end;
  logic [SLOT_BITS-1:0] read_slots;
  logic [ADDR_BITS-1:0] read_wr_addr;
  logic                 read_wr_lap;
  logic [POS_BITS-1:0]  read_acc;

  assign forward_kernel = kernel_step & (s3_trib == s2_trib);
  assign forward_base   = base_write & (cfg_index == s2_trib);
  assign forward_end    = end_write & (cfg_index == s2_trib);
  assign forward_slots  = slots_write & (cfg_index == s2_trib);

  assign read_base  = forward_base ? cfg_wdata[ADDR_BITS-1:0] : region_base[s2_trib];
  assign read_end   = forward_end ? cfg_wdata[ADDR_BITS-1:0] : region_end[s2_trib];
  assign read_slots = forward_slots ? cfg_wdata[SLOT_BITS-1:0] : trib_slots[s2_trib];

  always_comb begin
    read_wr_addr = wr_addr[s2_trib];
    read_wr_lap  = wr_lap[s2_trib];
    read_acc     = acc[s2_trib];
    if (forward_kernel) begin
      read_acc = acc_new;
    end
    if (forward_base) begin
      read_wr_addr = cfg_wdata[ADDR_BITS-1:0];
      read_wr_lap  = 1'b0;
    end else if (forward_kernel && kernel_data) begin
      read_wr_addr = wr_addr_new;
      read_wr_lap  = wr_lap_new;
    end
    if (s2_restart) begin
      read_acc = '0;
    end
  end

  // stage 3: state registered for the kernel
  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
    s3_overhead <= s2_overhead;
    s3_trib     <= s2_trib;
    s3_cm       <= cm_current[s2_trib];
    s3_acc      <= read_acc;
    s3_period   <= POS_BITS'(read_slots) * POS_BITS'(T);
    s3_wr_addr  <= read_wr_addr;
    s3_wr_lap   <= read_wr_lap;
    s3_base     <= read_base;
    s3_end      <= read_end;
  end

  always_ff @(posedge data_clk) begin
    s3_data <= s2_data;
  end

  // ====================================================================
  // GMP kernel and justification check
  // ====================================================================
  assign kernel_step = s3_valid & rx_enable & ~s3_overhead;
  assign acc_sum     = {1'b0, s3_acc} + (POS_BITS + 1)'(s3_cm);
  assign kernel_data = kernel_step & (acc_sum >= {1'b0, s3_period});
  assign acc_new     = (acc_sum >= {1'b0, s3_period}) ? POS_BITS'(acc_sum - {1'b0, s3_period}) : POS_BITS'(acc_sum);
  assign wr_wrap     = s3_wr_addr >= s3_end;
  assign wr_addr_new = wr_wrap ? s3_base : s3_wr_addr + 1'b1;
  assign wr_lap_new  = s3_wr_lap ^ wr_wrap;

  assign jc_accept = (jc_crc(s3_data[23:0]) == s3_data[31:24]) && ({1'b0, s3_data[CM_BITS-1:0]} <= (CM_BITS + 1)'(s3_period));
  assign jc_update = s3_valid & rx_enable & s3_overhead & jc_accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      crc_error <= 1'b0;
    end else begin
      crc_error <= s3_valid & rx_enable & s3_overhead & ~jc_accept;
    end
  end

  // buffer write, captured by the macros at the same edge as the state
  assign buf_write      = kernel_data;
  assign buf_write_slot = kernel_step;
  assign buf_write_addr = s3_wr_addr;
  assign buf_write_data = s3_data;

  // ====================================================================
  // Source lookup for the read side
  // ====================================================================
  always_comb begin
    lookup_info = '0;
    if (lookup_trib < TRIB_BITS'(T)) begin
      lookup_info = {cm_next[lookup_trib], wr_lap[lookup_trib], wr_addr[lookup_trib]};
    end
  end

  // ====================================================================
  // Register read
  // ====================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_hit   <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_hit   <= cfg_valid & (slot_map_sel | base_sel | end_sel | slots_sel);
      cfg_rdata <= '0;
      if (slot_map_sel) begin
        cfg_rdata <= {map_valid[cfg_index], map_first[cfg_index], 7'd0, map_trib[cfg_index]};
      end
      if (base_sel) begin
        cfg_rdata <= 16'(region_base[cfg_index]);
      end
      if (end_sel) begin
        cfg_rdata <= 16'(region_end[cfg_index]);
      end
      if (slots_sel) begin
        cfg_rdata <= 16'(trib_slots[cfg_index]);
      end
    end
  end

endmodule
