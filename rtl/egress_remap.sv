// ----------------------------------------------------------------------
// egress_remap.sv             Two-page calendar and GMP remapper
// ----------------------------------------------------------------------
module egress_remap
  import oduxc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  tx_enable,

  input  logic                  mf_start,
  input  logic                  cal_swap,
  input  logic                  cal_lock,
  input  logic [SLOT_BITS-1:0]  cal_slot,
  input  logic                  cal_standby,
  output logic                  cal_valid,
  output logic [2:0]            cal_port,
  output logic                  active_page,

  output logic                  rdq_out_valid,
  output logic                  rdq_out_data,
  output logic [2:0]            rdq_out_port,
  output logic [TRIB_BITS-1:0]  rdq_out_trib,
  output logic [ADDR_BITS-1:0]  rdq_out_addr,

  input  logic                  rdd_in_valid,
  input  logic [127:0]          rdd_in_data,
  input  logic [INFO_BITS-1:0]  rdd_in_info,

  output logic [127:0]          tx_data,
  output logic                  tx_valid,
  output logic                  tx_frame,
  output logic                  tx_mframe,

  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [REG_BITS-1:0]   cfg_addr,
  input  logic [15:0]           cfg_wdata,
  output logic                  cfg_hit,
  output logic                  cfg_refused,
  output logic [15:0]           cfg_rdata,

  output logic                  slip
);

  localparam int T          = NUM_TRIB;
  localparam int LINE_DEPTH = 7;

  typedef enum logic [1:0] {
    ACQUIRE = 2'd0,
    ARMED   = 2'd1,
    TRACK   = 2'd2,
    READY   = 2'd3
  } mode_t;

  // ====================================================================
  // Timing and calendar inputs
  // ====================================================================
  logic                 start_in;
  logic                 swap_in;
  logic                 lock_in;
  logic [SLOT_BITS-1:0] check_slot;
  logic                 check_standby;
  logic [ADDR_BITS-1:0] response_addr;
  logic                 response_lap;
  logic [CM_BITS-1:0]   response_cm;
  logic                 response_valid;
  logic [127:0]         response_data;
  logic                 data_clk;

  // the read data register stops while the egress is disabled
  clk_gate u_gate_data (
    .clk         (clk),
    .enable      (rst | tx_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      start_in       <= 1'b0;
      swap_in        <= 1'b0;
      lock_in        <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      start_in       <= mf_start;
      swap_in        <= cal_swap;
      lock_in        <= cal_lock;
      response_valid <= rdd_in_valid;
    end
    check_slot    <= cal_slot;
    check_standby <= cal_standby;
    response_addr <= rdd_in_info[ADDR_BITS-1:0];
    response_lap  <= rdd_in_info[ADDR_BITS];
    response_cm   <= rdd_in_info[INFO_BITS-1:ADDR_BITS+1];
  end

  always_ff @(posedge data_clk) begin
    response_data <= rdd_in_data;
  end

  // ====================================================================
  // Register decode
  // ====================================================================
  logic [TRIB_BITS-1:0] cfg_index;
  logic                 cfg_index_ok;
  logic                 cal_sel;
  logic                 src_sel;
  logic                 base_sel;
  logic                 end_sel;
  logic                 slots_sel;
  logic                 standby_sel;
  logic                 standby_write;
  logic                 standby_page;

  // a tributary number of T or more is refused, so every index stays in range
  assign cfg_index     = cfg_addr[TRIB_BITS-1:0];
  assign cfg_index_ok  = cfg_index < TRIB_BITS'(T);
  assign cal_sel       = cfg_index_ok && cfg_addr[REG_BITS-1:7] == 4'h8 && (!cfg_write || cfg_wdata[TRIB_BITS-1:0] < TRIB_BITS'(T));
  assign src_sel       = cfg_index_ok && cfg_addr[REG_BITS-1:7] == 4'h9 && (!cfg_write || cfg_wdata[TRIB_BITS-1:0] < TRIB_BITS'(T));
  assign base_sel      = cfg_index_ok && cfg_addr[REG_BITS-1:7] == 4'hA;
  assign end_sel       = cfg_index_ok && cfg_addr[REG_BITS-1:7] == 4'hB;
  assign slots_sel     = cfg_index_ok && cfg_addr[REG_BITS-1:7] == 4'hC;
  assign standby_sel   = cal_sel | src_sel | base_sel | end_sel | slots_sel;
  assign standby_write = cfg_valid & cfg_write & standby_sel & ~lock_in;
  assign standby_page  = ~active_page;

  // ====================================================================
  // Calendar and connection pages
  // ====================================================================
  logic                 cal_entry_valid [2][T];
  logic                 cal_entry_first [2][T];
  logic [TRIB_BITS-1:0] cal_entry_trib  [2][T];
  logic [2:0]           conn_port       [2][T];
  logic [TRIB_BITS-1:0] conn_trib       [2][T];
  logic [ADDR_BITS-1:0] conn_base       [2][T];
  logic [ADDR_BITS-1:0] conn_end        [2][T];
  logic [SLOT_BITS-1:0] conn_slots      [2][T];

  for (genvar page = 0; page < 2; page++) begin : g_page
    for (genvar index = 0; index < T; index++) begin : g_entry
    logic                 cal_entry_valid_entry;
    logic                 cal_entry_first_entry;
    logic [TRIB_BITS-1:0] cal_entry_trib_entry;
    logic [2:0]           conn_port_entry;
    logic [TRIB_BITS-1:0] conn_trib_entry;
    logic [ADDR_BITS-1:0] conn_base_entry;
    logic [ADDR_BITS-1:0] conn_end_entry;
    logic [SLOT_BITS-1:0] conn_slots_entry;

    assign cal_entry_valid[page][index] = cal_entry_valid_entry;
    assign cal_entry_first[page][index] = cal_entry_first_entry;
    assign cal_entry_trib[page][index]  = cal_entry_trib_entry;
    assign conn_port[page][index]       = conn_port_entry;
    assign conn_trib[page][index]       = conn_trib_entry;
    assign conn_base[page][index]       = conn_base_entry;
    assign conn_end[page][index]        = conn_end_entry;
    assign conn_slots[page][index]      = conn_slots_entry;

      logic entry_hit;
      logic cal_clk;
      logic src_clk;
      logic region_clk;
      logic slots_clk;

      assign entry_hit = standby_write & (standby_page == 1'(page)) & (cfg_index == TRIB_BITS'(index));

      clk_gate u_gate_cal (
        .clk         (clk),
        .enable      (rst | (entry_hit & cal_sel)),
        .test_enable (scan_en),
        .gated_clk   (cal_clk)
      );

      clk_gate u_gate_src (
        .clk         (clk),
        .enable      (rst | (entry_hit & src_sel)),
        .test_enable (scan_en),
        .gated_clk   (src_clk)
      );

      clk_gate u_gate_region (
        .clk         (clk),
        .enable      (rst | (entry_hit & (base_sel | end_sel))),
        .test_enable (scan_en),
        .gated_clk   (region_clk)
      );

      clk_gate u_gate_slots (
        .clk         (clk),
        .enable      (rst | (entry_hit & slots_sel)),
        .test_enable (scan_en),
        .gated_clk   (slots_clk)
      );

      always_ff @(posedge cal_clk) begin
        if (rst) begin
          cal_entry_valid_entry <= 1'b0;
          cal_entry_first_entry <= 1'b0;
          cal_entry_trib_entry  <= '0;
        end else begin
          cal_entry_valid_entry <= cfg_wdata[15];
          cal_entry_first_entry <= cfg_wdata[14];
          cal_entry_trib_entry  <= cfg_wdata[TRIB_BITS-1:0];
        end
      end

      always_ff @(posedge src_clk) begin
        if (rst) begin
          conn_port_entry <= '0;
          conn_trib_entry <= '0;
        end else begin
          conn_port_entry <= cfg_wdata[12:10];
          conn_trib_entry <= cfg_wdata[TRIB_BITS-1:0];
        end
      end

      always_ff @(posedge region_clk) begin
        if (rst) begin
          conn_base_entry <= '0;
          conn_end_entry  <= '0;
        end else begin
          if (base_sel) begin
            conn_base_entry <= cfg_wdata[ADDR_BITS-1:0];
          end
          if (end_sel) begin
            conn_end_entry <= cfg_wdata[ADDR_BITS-1:0];
          end
        end
      end

      always_ff @(posedge slots_clk) begin
        if (rst) begin
          conn_slots_entry <= '0;
        end else begin
          conn_slots_entry <= cfg_wdata[SLOT_BITS-1:0];
        end
      end
    end
  end

  // ====================================================================
  // Slot counter and page swap
  // ====================================================================
  logic                 started;
  logic [SLOT_BITS:0]   word_count;
  logic [SLOT_BITS-1:0] frame_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      started     <= 1'b0;
      active_page <= 1'b0;
      word_count  <= '0;
      frame_count <= '0;
    end else if (start_in) begin
      started     <= 1'b1;
      active_page <= active_page ^ swap_in;
      word_count  <= '0;
      frame_count <= '0;
    end else if (word_count == (SLOT_BITS + 1)'(T)) begin
      word_count  <= '0;
      frame_count <= (frame_count == SLOT_BITS'(T - 1)) ? '0 : frame_count + 1'b1;
    end else begin
      word_count <= word_count + 1'b1;
    end
  end

  // stage 1: calendar entry
  logic                 word_overhead;
  logic [SLOT_BITS-1:0] word_index;

  assign word_overhead = word_count == '0;
  assign word_index    = word_overhead ? frame_count : SLOT_BITS'(word_count - 1'b1);

  logic                 s1_word;
  logic                 s1_overhead;
  logic                 s1_mframe;
  logic                 s1_page;
  logic                 s1_request;
  logic                 s1_justify;
  logic                 s1_restart;
  logic [TRIB_BITS-1:0] s1_trib;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_word    <= 1'b0;
      s1_request <= 1'b0;
      s1_justify <= 1'b0;
      s1_mframe  <= 1'b0;
    end else begin
      s1_word    <= started & tx_enable;
      s1_request <= started & tx_enable & ~word_overhead & cal_entry_valid[active_page][word_index];
      s1_justify <= started & tx_enable & word_overhead & cal_entry_valid[active_page][word_index] & cal_entry_first[active_page][word_index];
      s1_mframe  <= started & tx_enable & word_overhead & (frame_count == '0);
    end
    s1_overhead <= word_overhead;
    s1_page     <= active_page;
    s1_restart  <= (frame_count == '0) & cal_entry_first[active_page][word_index];
    s1_trib     <= cal_entry_trib[active_page][word_index];
  end

  // ====================================================================
  // Per-tributary state
  // ====================================================================
  logic [CM_BITS-1:0]   cm_current  [T];
  logic [CM_BITS-1:0]   cm_next     [T];
  logic [POS_BITS-1:0]  acc         [T];
  logic [ADDR_BITS-1:0] rd_addr     [T];
  logic                 rd_lap      [T];
  mode_t                mode        [T];
  logic                 tracked     [T];
  logic [2:0]           tracked_port[T];
  logic [TRIB_BITS-1:0] tracked_trib[T];
  logic [CM_BITS-1:0]   source_cm   [T];
  logic [1:0]           residue     [T];
  logic signed [10:0]   fill_error  [T];

  // stage 2 registers, declared ahead of the kernel
  logic                 s2_word;
  logic                 s2_overhead;
  logic                 s2_mframe;
  logic                 s2_request;
  logic                 s2_justify;
  logic                 s2_restart;
  logic [TRIB_BITS-1:0] s2_trib;
  logic [CM_BITS-1:0]   s2_cm;
  logic [POS_BITS-1:0]  s2_acc;
  logic [ADDR_BITS-1:0] s2_rd_addr;
  logic                 s2_rd_lap;
  mode_t                s2_mode;
  logic                 s2_tracked;
  logic [2:0]           s2_tracked_port;
  logic [TRIB_BITS-1:0] s2_tracked_trib;
  logic [CM_BITS-1:0]   s2_source_cm;
  logic [1:0]           s2_residue;
  logic signed [10:0]   s2_fill_error;
  logic [2:0]           s2_port;
  logic [TRIB_BITS-1:0] s2_src_trib;
  logic [ADDR_BITS-1:0] s2_base;
  logic [ADDR_BITS-1:0] s2_end;
  logic [POS_BITS-1:0]  s2_period;

  // kernel results
  logic                 kernel_active;
  logic                 connect;
  mode_t                mode_now;
  logic [POS_BITS:0]    acc_sum;
  logic                 gmp_data;
  logic [POS_BITS-1:0]  acc_new;
  logic                 kernel_read;
  logic                 first_read;
  logic                 rd_wrap;
  logic [ADDR_BITS-1:0] rd_addr_new;
  logic                 rd_lap_new;
  logic signed [11:0]   sigma;
  logic signed [2:0]    correction;
  logic signed [11:0]   residue_wide;
  logic [1:0]           residue_new;
  logic [1:0]           kernel_residue;
  mode_t                kernel_mode;
  logic [CM_BITS-1:0]   kernel_source_cm;
  logic                 kernel_mode_write;

  // response results
  logic                 response_write;
  logic                 response_move;
  logic                 response_slip;
  logic                 response_track;
  logic [TRIB_BITS-1:0] p2_trib;
  logic [ADDR_BITS-1:0] response_rd_addr;
  logic                 response_rd_lap;
  logic [CM_BITS-1:0]   p2_cm;
  logic signed [10:0]   response_fill_error;

  // justification results
  logic                 j1_valid;
  logic                 j1_late;
  logic [TRIB_BITS-1:0] j1_trib;
  logic [CM_BITS-1:0]   justified_cm;

  // multiframe boundary
  logic                 boundary;

  // Output tributary state is frozen while the egress is disabled: no
  // word, response or justification in flight updates it.
  assign boundary = s1_mframe & tx_enable;

  for (genvar trib = 0; trib < T; trib++) begin : g_trib
    logic [CM_BITS-1:0]   cm_current_entry;
    logic [CM_BITS-1:0]   cm_next_entry;
    logic [POS_BITS-1:0]  acc_entry;
    logic [ADDR_BITS-1:0] rd_addr_entry;
    logic                 rd_lap_entry;
    mode_t                mode_entry;
    logic                 tracked_entry;
    logic [2:0]           tracked_port_entry;
    logic [TRIB_BITS-1:0] tracked_trib_entry;
    logic [CM_BITS-1:0]   source_cm_entry;
    logic [1:0]           residue_entry;
    logic signed [10:0]   fill_error_entry;

    assign cm_current[trib]   = cm_current_entry;
    assign cm_next[trib]      = cm_next_entry;
    assign acc[trib]          = acc_entry;
    assign rd_addr[trib]      = rd_addr_entry;
    assign rd_lap[trib]       = rd_lap_entry;
    assign mode[trib]         = mode_entry;
    assign tracked[trib]      = tracked_entry;
    assign tracked_port[trib] = tracked_port_entry;
    assign tracked_trib[trib] = tracked_trib_entry;
    assign source_cm[trib]    = source_cm_entry;
    assign residue[trib]      = residue_entry;
    assign fill_error[trib]   = fill_error_entry;

    logic kernel_hit;
    logic response_hit;
    logic justify_hit;
    logic late_hit;
    logic state_clk;
    logic cm_clk;

    assign kernel_hit   = kernel_active & (s2_trib == TRIB_BITS'(trib));
    assign response_hit = response_write & (p2_trib == TRIB_BITS'(trib));
    assign justify_hit  = j1_valid & tx_enable & (j1_trib == TRIB_BITS'(trib));
    assign late_hit     = justify_hit & j1_late;

    clk_gate u_gate_state (
      .clk         (clk),
      .enable      (rst | kernel_hit | response_hit | boundary | late_hit),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    clk_gate u_gate_cm (
      .clk         (clk),
      .enable      (rst | justify_hit),
      .test_enable (scan_en),
      .gated_clk   (cm_clk)
    );

    always_ff @(posedge state_clk) begin
      if (rst) begin
        acc_entry          <= '0;
        rd_addr_entry      <= '0;
        rd_lap_entry       <= 1'b0;
        mode_entry         <= ACQUIRE;
        tracked_entry      <= 1'b0;
        tracked_port_entry <= '0;
        tracked_trib_entry <= '0;
        source_cm_entry    <= '0;
        residue_entry      <= '0;
        fill_error_entry   <= '0;
        cm_current_entry   <= '0;
      end else begin
        // A multiframe that starts right after a justification, as after a
        // realigned mf_sync, takes the Cm just announced, not the older one.
        if (boundary) begin
          cm_current_entry <= justify_hit ? justified_cm : cm_next_entry;
        end else if (late_hit) begin
          cm_current_entry <= justified_cm;
        end
        if (kernel_hit && kernel_mode_write) begin
          mode_entry <= kernel_mode;
        end else if (boundary && mode_entry == ARMED) begin
          mode_entry <= READY;
        end
        if (kernel_hit) begin
          acc_entry          <= acc_new;
          tracked_entry      <= 1'b1;
          tracked_port_entry <= s2_port;
          tracked_trib_entry <= s2_src_trib;
          residue_entry      <= kernel_residue;
        end
        if (response_hit && response_move) begin
          rd_addr_entry <= response_rd_addr;
          rd_lap_entry  <= response_rd_lap;
        end else if (kernel_hit && kernel_read) begin
          rd_addr_entry <= rd_addr_new;
          rd_lap_entry  <= rd_lap_new;
        end
        if (kernel_hit && connect) begin
          source_cm_entry <= '0;
        end else if (response_hit) begin
          source_cm_entry <= p2_cm;
        end
        if (kernel_hit && connect) begin
          fill_error_entry <= '0;
        end else if (response_hit && response_track) begin
          fill_error_entry <= response_fill_error;
        end
      end
    end

    always_ff @(posedge cm_clk) begin
      if (rst) begin
        cm_next_entry <= '0;
      end else begin
        cm_next_entry <= justified_cm;
      end
    end
  end

  // ====================================================================
  // State read with forwarding
  // ====================================================================
  logic [CM_BITS-1:0]   read_cm;
  logic [POS_BITS-1:0]  read_acc;
  logic [ADDR_BITS-1:0] read_rd_addr;
  logic                 read_rd_lap;
  mode_t                read_mode;
  logic                 read_tracked;
  logic [2:0]           read_tracked_port;
  logic [TRIB_BITS-1:0] read_tracked_trib;
  logic [CM_BITS-1:0]   read_source_cm;
  logic [1:0]           read_residue;
  logic signed [10:0]   read_fill_error;
  logic                 forward_kernel;
  logic                 forward_response;

  assign forward_kernel   = kernel_active & (s2_trib == s1_trib);
  assign forward_response = response_write & (p2_trib == s1_trib);

  always_comb begin
    read_cm           = cm_current[s1_trib];
    if (boundary) begin
      read_cm = (j1_valid && j1_trib == s1_trib) ? justified_cm : cm_next[s1_trib];
    end else if (j1_valid && j1_late && j1_trib == s1_trib) begin
      read_cm = justified_cm;
    end
    read_acc          = acc[s1_trib];
    read_rd_addr      = rd_addr[s1_trib];
    read_rd_lap       = rd_lap[s1_trib];
    read_mode         = mode[s1_trib];
    read_tracked      = tracked[s1_trib];
    read_tracked_port = tracked_port[s1_trib];
    read_tracked_trib = tracked_trib[s1_trib];
    read_source_cm    = source_cm[s1_trib];
    read_residue      = residue[s1_trib];
    read_fill_error   = fill_error[s1_trib];

    if (forward_kernel) begin
      read_acc          = acc_new;
      read_tracked      = 1'b1;
      read_tracked_port = s2_port;
      read_tracked_trib = s2_src_trib;
      read_residue      = kernel_residue;
      if (kernel_mode_write) begin
        read_mode = kernel_mode;
      end
      if (kernel_read) begin
        read_rd_addr = rd_addr_new;
        read_rd_lap  = rd_lap_new;
      end
      if (connect) begin
        read_source_cm  = '0;
        read_fill_error = '0;
      end
    end

    if (forward_response) begin
      if (response_move) begin
        read_rd_addr = response_rd_addr;
        read_rd_lap  = response_rd_lap;
      end
      if (!(forward_kernel && connect)) begin
        read_source_cm = p2_cm;
      end
      if (response_track && !(forward_kernel && connect)) begin
        read_fill_error = response_fill_error;
      end
    end

    if (boundary && read_mode == ARMED && !(forward_kernel && kernel_mode_write)) begin
      read_mode = READY;
    end

    if (s1_restart) begin
      read_acc = '0;
    end
  end

  // stage 2: state and connection registered
  logic [SLOT_BITS-1:0] read_slots;

  assign read_slots = conn_slots[s1_page][s1_trib];

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_word    <= 1'b0;
      s2_request <= 1'b0;
      s2_justify <= 1'b0;
      s2_mframe  <= 1'b0;
    end else begin
      s2_word    <= s1_word;
      s2_request <= s1_request;
      s2_justify <= s1_justify;
      s2_mframe  <= s1_mframe;
    end
    s2_overhead     <= s1_overhead;
    s2_restart      <= s1_restart;
    s2_trib         <= s1_trib;
    s2_cm           <= read_cm;
    s2_acc          <= read_acc;
    s2_rd_addr      <= read_rd_addr;
    s2_rd_lap       <= read_rd_lap;
    s2_mode         <= read_mode;
    s2_tracked      <= read_tracked;
    s2_tracked_port <= read_tracked_port;
    s2_tracked_trib <= read_tracked_trib;
    s2_source_cm    <= read_source_cm;
    s2_residue      <= read_residue;
    s2_fill_error   <= read_fill_error;
    s2_port         <= conn_port[s1_page][s1_trib];
    s2_src_trib     <= conn_trib[s1_page][s1_trib];
    s2_base         <= conn_base[s1_page][s1_trib];
    s2_end          <= conn_end[s1_page][s1_trib];
    s2_period       <= POS_BITS'(read_slots) * POS_BITS'(T);
  end

  // ====================================================================
  // GMP kernel, connection and justification
  // ====================================================================
  assign kernel_active = (s2_request | s2_justify) & tx_enable;
  assign connect       = kernel_active & (~s2_tracked | (s2_tracked_port != s2_port) | (s2_tracked_trib != s2_src_trib));
  assign mode_now      = connect ? ACQUIRE : s2_mode;

  assign acc_sum     = {1'b0, s2_acc} + (POS_BITS + 1)'(s2_cm);
  assign gmp_data    = acc_sum >= {1'b0, s2_period};
  assign acc_new     = s2_justify ? s2_acc : (gmp_data ? POS_BITS'(acc_sum - {1'b0, s2_period}) : POS_BITS'(acc_sum));
  assign kernel_read = s2_request & gmp_data & ((mode_now == TRACK) | (mode_now == READY));
  assign first_read  = s2_request & gmp_data & (mode_now == READY);
  assign rd_wrap     = s2_rd_addr >= s2_end;
  assign rd_addr_new = rd_wrap ? s2_base : s2_rd_addr + 1'b1;
  assign rd_lap_new  = s2_rd_lap ^ rd_wrap;

  // sigma-delta on the fill error, four error words per Cm step
  assign sigma        = 12'(s2_fill_error) + 12'(s2_residue);
  assign correction   = (sigma >= 12'sd8) ? 3'sd2 : (sigma < -12'sd8) ? -3'sd2 : 3'(sigma >>> 2);
  assign residue_wide = sigma - 12'(correction) * 12'sd4;
  assign residue_new  = (residue_wide < 12'sd0) ? 2'd0 : (residue_wide > 12'sd3) ? 2'd3 : residue_wide[1:0];

  // the first data read of a new connection starts tracking
  always_comb begin
    kernel_mode       = mode_now;
    kernel_mode_write = connect | first_read;
    kernel_residue    = connect ? 2'd0 : s2_residue;
    if (first_read) begin
      kernel_mode = TRACK;
    end
    if (s2_justify) begin
      kernel_mode_write = 1'b1;
      if (mode_now == TRACK) begin
        kernel_residue = residue_new;
      end else if (mode_now == ACQUIRE) begin
        kernel_mode    = ARMED;
        kernel_residue = 2'd0;
      end else begin
        kernel_residue = 2'd0;
      end
    end
  end

  assign kernel_source_cm = connect ? '0 : s2_source_cm;

  // request registers at the north edge
  always_ff @(posedge clk) begin
    if (rst) begin
      rdq_out_valid <= 1'b0;
      rdq_out_data  <= 1'b0;
    end else begin
      rdq_out_valid <= s2_request & tx_enable;
      rdq_out_data  <= kernel_read & tx_enable;
    end
    rdq_out_port <= s2_port;
    rdq_out_trib <= s2_src_trib;
    rdq_out_addr <= s2_rd_addr;
  end

  // justification, second cycle
  logic signed [2:0]    j1_correction;
  logic [CM_BITS-1:0]   j1_source_cm;
  logic [POS_BITS-1:0]  j1_period;
  logic [1:0]           j1_residue;
  logic                 j1_track;
  logic signed [15:0]   cm_wide;
  logic [23:0]          jc_body;

  always_ff @(posedge clk) begin
    if (rst) begin
      j1_valid <= 1'b0;
      j1_late  <= 1'b0;
    end else begin
      j1_valid <= s2_justify;
      j1_late  <= s2_justify & boundary;
    end
    j1_trib       <= s2_trib;
    j1_correction <= correction;
    j1_source_cm  <= kernel_source_cm;
    j1_period     <= s2_period;
    j1_residue    <= kernel_residue;
    j1_track      <= mode_now == TRACK;
  end

  assign cm_wide      = 16'(j1_source_cm) + (j1_track ? 16'(j1_correction) : 16'sd0);
  assign justified_cm = (cm_wide < 16'sd0) ? '0 : (cm_wide > 16'(j1_period)) ? CM_BITS'(j1_period) : CM_BITS'(cm_wide);
  assign jc_body      = {6'd0, j1_residue, 2'b00, justified_cm};

  // ====================================================================
  // Request line, issue to response
  // ====================================================================
  logic                 line_word    [LINE_DEPTH];
  logic                 line_overhead[LINE_DEPTH];
  logic                 line_mframe  [LINE_DEPTH];
  logic                 line_request [LINE_DEPTH];
  logic                 line_read    [LINE_DEPTH];
  logic                 line_stale   [LINE_DEPTH];
  mode_t                line_mode    [LINE_DEPTH];
  logic [TRIB_BITS-1:0] line_trib    [LINE_DEPTH];
  logic [ADDR_BITS-1:0] line_addr    [LINE_DEPTH];
  logic                 line_lap     [LINE_DEPTH];
  logic [ADDR_BITS-1:0] line_base    [LINE_DEPTH];
  logic [ADDR_BITS-1:0] line_end     [LINE_DEPTH];
  logic [ADDR_BITS:0]   line_size    [LINE_DEPTH];
  logic [31:0]          line_jc      [LINE_DEPTH];

  logic [ADDR_BITS:0]   region_size;
  logic [ADDR_BITS-1:0] region_half;
  logic [ADDR_BITS:0]   p1_size;
  logic [ADDR_BITS-1:0] p1_half;
  logic                 p1_valid;
  logic                 p1_stale;

  // a slip or a restart makes the tributary's requests in flight stale
  logic                 moved;
  logic [TRIB_BITS-1:0] moved_trib;
  logic                 restarted;
  logic [TRIB_BITS-1:0] restarted_trib;

  assign moved          = response_slip;
  assign moved_trib     = p2_trib;
  assign restarted      = kernel_active & (connect | first_read);
  assign restarted_trib = s2_trib;

  function automatic logic made_stale(input logic [TRIB_BITS-1:0] trib, input logic move_valid,
                                      input logic [TRIB_BITS-1:0] move_trib, input logic restart_valid,
                                      input logic [TRIB_BITS-1:0] restart_trib);
    return (move_valid && move_trib == trib) || (restart_valid && restart_trib == trib);
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < LINE_DEPTH; stage++) begin
        line_word[stage]    <= 1'b0;
        line_request[stage] <= 1'b0;
        line_stale[stage]   <= 1'b0;
      end
    end else begin
      line_word[0]    <= s2_word;
      line_request[0] <= s2_request & tx_enable;
      line_stale[0]   <= response_move && p2_trib == s2_trib;
      for (int stage = 1; stage < LINE_DEPTH; stage++) begin
        line_word[stage]    <= line_word[stage-1];
        line_request[stage] <= line_request[stage-1];
        line_stale[stage]   <= line_stale[stage-1] | made_stale(line_trib[stage-1], moved, moved_trib, restarted, restarted_trib);
      end
    end
    line_overhead[0] <= s2_overhead;
    line_mframe[0]   <= s2_mframe;
    line_read[0]     <= kernel_read;
    line_mode[0]     <= kernel_mode_write ? kernel_mode : mode_now;
    line_trib[0]     <= s2_trib;
    line_addr[0]     <= s2_rd_addr;
    line_lap[0]      <= s2_rd_lap;
    line_base[0]     <= s2_base;
    line_end[0]      <= s2_end;
    line_jc[0]       <= '0;
    for (int stage = 1; stage < LINE_DEPTH; stage++) begin
      line_overhead[stage] <= line_overhead[stage-1];
      line_mframe[stage]   <= line_mframe[stage-1];
      line_read[stage]     <= line_read[stage-1];
      line_mode[stage]     <= line_mode[stage-1];
      line_trib[stage]     <= line_trib[stage-1];
      line_addr[stage]     <= line_addr[stage-1];
      line_lap[stage]      <= line_lap[stage-1];
      line_base[stage]     <= line_base[stage-1];
      line_end[stage]      <= line_end[stage-1];
      line_size[stage]     <= line_size[stage-1];
      line_jc[stage]       <= line_jc[stage-1];
    end
    if (j1_valid) begin
      line_jc[1] <= {jc_crc(jc_body), jc_body};
    end
    line_size[0] <= '0;
    line_size[1] <= (ADDR_BITS + 1)'(line_end[0]) - (ADDR_BITS + 1)'(line_base[0]) + 1'b1;
  end

  assign region_size = line_size[LINE_DEPTH-1];
  assign region_half = region_size[ADDR_BITS:1];

  // ====================================================================
  // Output word
  // ====================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_valid  <= 1'b0;
      tx_frame  <= 1'b0;
      tx_mframe <= 1'b0;
      tx_data   <= '0;
    end else begin
      tx_valid  <= line_word[LINE_DEPTH-1] & tx_enable;
      tx_frame  <= line_word[LINE_DEPTH-1] & tx_enable & line_overhead[LINE_DEPTH-1];
      tx_mframe <= line_word[LINE_DEPTH-1] & tx_enable & line_mframe[LINE_DEPTH-1];
      if (!(line_word[LINE_DEPTH-1] && tx_enable)) begin
        tx_data <= '0;
      end else if (line_overhead[LINE_DEPTH-1]) begin
        tx_data <= {96'd0, line_jc[LINE_DEPTH-1]};
      end else if (line_read[LINE_DEPTH-1] && response_valid) begin
        tx_data <= response_data;
      end else begin
        tx_data <= '0;
      end
    end
  end

  // ====================================================================
  // Fill, first step
  // ====================================================================
  logic signed [11:0]   distance;
  logic signed [11:0]   lap_distance;
  logic signed [11:0]   centre_addr;
  logic                 centre_wrap;

  logic                 p1_read;
  mode_t                p1_mode;
  logic [TRIB_BITS-1:0] p1_trib;
  logic signed [11:0]   p1_distance;
  logic [ADDR_BITS-1:0] p1_centre_addr;
  logic                 p1_centre_lap;
  logic [CM_BITS-1:0]   p1_cm;

  assign distance     = 12'(response_addr) - 12'(line_addr[LINE_DEPTH-1]);
  assign lap_distance = (response_lap == line_lap[LINE_DEPTH-1]) ? distance :
                        response_lap ? distance + 12'(region_size) : distance - 12'(region_size);
  assign centre_addr  = 12'(response_addr) - 12'(region_half);
  assign centre_wrap  = centre_addr < $signed({3'd0, line_base[LINE_DEPTH-1]});

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid <= 1'b0;
      p1_stale <= 1'b0;
    end else begin
      p1_valid <= line_request[LINE_DEPTH-1] & response_valid;
      p1_stale <= line_stale[LINE_DEPTH-1] | made_stale(line_trib[LINE_DEPTH-1], moved, moved_trib, restarted, restarted_trib);
    end
    p1_read        <= line_read[LINE_DEPTH-1];
    p1_mode        <= line_mode[LINE_DEPTH-1];
    p1_trib        <= line_trib[LINE_DEPTH-1];
    p1_distance    <= lap_distance;
    p1_size        <= region_size;
    p1_half        <= region_half;
    p1_centre_addr <= centre_wrap ? ADDR_BITS'(centre_addr + 12'(region_size)) : ADDR_BITS'(centre_addr);
    p1_centre_lap  <= centre_wrap ? ~response_lap : response_lap;
    p1_cm          <= response_cm;
  end

  // ====================================================================
  // Fill, second step: slip or update
  // ====================================================================
  logic signed [11:0]   fill;
  logic                 p1_current;
  logic                 slip_now;


  assign fill       = (p1_distance < 12'sd0) ? p1_distance + 12'(p1_size) * 12'sd2 : p1_distance;
  assign p1_current = p1_valid & tx_enable & ~p1_stale & ~(restarted & (restarted_trib == p1_trib));
  assign slip_now   = p1_current & (p1_mode == TRACK) & ((p1_read & (fill == 12'sd0)) | (fill > 12'(p1_size)));

  assign p2_trib             = p1_trib;
  assign p2_cm               = p1_cm;
  assign response_track      = (p1_mode == TRACK) & ~slip_now;
  assign response_write      = p1_current;
  assign response_move       = p1_current & ((p1_mode != TRACK) | slip_now);
  assign response_slip       = slip_now;
  assign response_fill_error = 11'(fill - 12'(p1_half));

  assign response_rd_addr = p1_centre_addr;
  assign response_rd_lap  = p1_centre_lap;

  always_ff @(posedge clk) begin
    if (rst) begin
      slip <= 1'b0;
    end else begin
      slip <= slip_now;
    end
  end

  // ====================================================================
  // Calendar check read port
  // ====================================================================
  logic                 check_valid;
  logic                 check_page;
  logic [TRIB_BITS-1:0] check_trib;
  logic                 check_read_page;

  assign check_read_page = check_standby ? ~active_page : active_page;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
      cal_valid   <= 1'b0;
      cal_port    <= '0;
    end else begin
      check_valid <= (check_slot < SLOT_BITS'(T)) && cal_entry_valid[check_read_page][check_slot];
      cal_valid   <= check_valid;
      cal_port    <= conn_port[check_page][check_trib];
    end
    check_page <= check_read_page;
    check_trib <= cal_entry_trib[check_read_page][check_slot];
  end

  // ====================================================================
  // Register read
  // ====================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_hit     <= 1'b0;
      cfg_refused <= 1'b0;
      cfg_rdata   <= '0;
    end else begin
      cfg_hit     <= cfg_valid & standby_sel;
      cfg_refused <= cfg_valid & cfg_write & standby_sel & lock_in;
      cfg_rdata   <= '0;
      if (cal_sel) begin
        cfg_rdata <= {cal_entry_valid[standby_page][cfg_index], cal_entry_first[standby_page][cfg_index], 7'd0, cal_entry_trib[standby_page][cfg_index]};
      end
      if (src_sel) begin
        cfg_rdata <= {3'd0, conn_port[standby_page][cfg_index], 3'd0, conn_trib[standby_page][cfg_index]};
      end
      if (base_sel) begin
        cfg_rdata <= 16'(conn_base[standby_page][cfg_index]);
      end
      if (end_sel) begin
        cfg_rdata <= 16'(conn_end[standby_page][cfg_index]);
      end
      if (slots_sel) begin
        cfg_rdata <= 16'(conn_slots[standby_page][cfg_index]);
      end
    end
  end

endmodule
