// ----------------------------------------------------------------------
// oduxc_port.sv               Port partition, hardened once
// ----------------------------------------------------------------------
module oduxc_port
  import oduxc_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    ring_clk,
  input  logic                    core_rst,
  input  logic                    ring_rst,

  input  logic [127:0]            rx_data,
  input  logic                    rx_valid,
  input  logic                    rx_frame,
  input  logic                    rx_mframe,
  output logic [127:0]            tx_data,
  output logic                    tx_valid,
  output logic                    tx_frame,
  output logic                    tx_mframe,

  output logic                    rdq_out_valid,
  output logic                    rdq_out_data,
  output logic [2:0]              rdq_out_port,
  output logic [TRIB_BITS-1:0]    rdq_out_trib,
  output logic [ADDR_BITS-1:0]    rdq_out_addr,
  input  logic                    rdq_in_valid,
  input  logic                    rdq_in_data,
  input  logic [TRIB_BITS-1:0]    rdq_in_trib,
  input  logic [ADDR_BITS-1:0]    rdq_in_addr,
  output logic                    rdd_out_valid,
  output logic [127:0]            rdd_out_data,
  output logic [INFO_BITS-1:0]    rdd_out_info,
  input  logic                    rdd_in_valid,
  input  logic [127:0]            rdd_in_data,
  input  logic [INFO_BITS-1:0]    rdd_in_info,

  input  logic                    mf_start,
  input  logic [SLOT_BITS-1:0]    cal_slot,
  input  logic                    cal_standby,
  input  logic                    cal_lock,
  input  logic                    cal_swap,
  output logic                    cal_valid,
  output logic [2:0]              cal_port,
  output logic                    stat_slip,
  output logic                    stat_crc_err,
  output logic                    stat_rx_en,
  output logic                    stat_tx_en,
  output logic                    stat_page,

  input  logic [RING_BITS-1:0]    ring_in_data,
  input  logic                    ring_in_valid,
  output logic [RING_BITS-1:0]    ring_out_data,
  output logic                    ring_out_valid,

  input  logic                    scan_en,
  input  logic [PORT_CHAINS-1:0]  scan_in,
  output logic [PORT_CHAINS-1:0]  scan_out
);

  // chains are stitched in the layout
  assign scan_out = '0;

  // ====================================================================
  // Local resets
  // ====================================================================
  logic rst;
  logic ring_reset;

  always_ff @(posedge core_clk) begin
    rst <= core_rst;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset <= ring_rst;
  end

  // ====================================================================
  // Register ring stop
  // ====================================================================
  logic                cfg_valid;
  logic                cfg_write;
  logic [REG_BITS-1:0] cfg_addr;
  logic [15:0]         cfg_wdata;
  logic                cfg_hit;
  logic                cfg_refused;
  logic [15:0]         cfg_rdata;

  logic                ring_in_valid_q;
  logic [RING_BITS-1:0] ring_in_data_q;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_in_valid_q <= 1'b0;
    end else begin
      ring_in_valid_q <= ring_in_valid;
    end
    ring_in_data_q <= ring_in_data;
  end

  ring_station u_station (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_reset),
    .core_clk       (core_clk),
    .core_rst       (rst),
    .ring_in_data   (ring_in_data_q),
    .ring_in_valid  (ring_in_valid_q),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_hit        (cfg_hit),
    .cfg_refused    (cfg_refused),
    .cfg_rdata      (cfg_rdata)
  );

  // ====================================================================
  // Port registers
  // ====================================================================
  logic        rx_enable;
  logic        tx_enable;
  logic        aligned;
  logic        slip;
  logic        crc_error;
  logic        active_page;
  logic        lock_seen;
  logic [15:0] slip_count;
  logic [15:0] crc_count;
  logic        own_hit;
  logic [15:0] own_rdata;
  logic        own_sel;
  logic        ctrl_sel;
  logic        status_sel;
  logic        slip_sel;
  logic        crc_sel;

  assign ctrl_sel   = cfg_addr == REG_BITS'(0);
  assign status_sel = cfg_addr == REG_BITS'(1);
  assign slip_sel   = cfg_addr == REG_BITS'(2);
  assign crc_sel    = cfg_addr == REG_BITS'(3);
  assign own_sel    = ctrl_sel | slip_sel | crc_sel | (status_sel & ~cfg_write);

  always_ff @(posedge core_clk) begin
    if (rst) begin
      rx_enable  <= 1'b0;
      tx_enable  <= 1'b0;
      slip_count <= '0;
      crc_count  <= '0;
      own_hit    <= 1'b0;
      own_rdata  <= '0;
      lock_seen  <= 1'b0;
    end else begin
      lock_seen <= cal_lock;
      if (cfg_valid && cfg_write && ctrl_sel) begin
        rx_enable <= cfg_wdata[0];
        tx_enable <= cfg_wdata[1];
      end

      if (cfg_valid && cfg_write && slip_sel) begin
        slip_count <= '0;
      end else if (slip && slip_count != 16'hFFFF) begin
        slip_count <= slip_count + 1'b1;
      end

      if (cfg_valid && cfg_write && crc_sel) begin
        crc_count <= '0;
      end else if (crc_error && crc_count != 16'hFFFF) begin
        crc_count <= crc_count + 1'b1;
      end

      own_hit   <= cfg_valid & own_sel;
      own_rdata <= '0;
      if (ctrl_sel) begin
        own_rdata <= {14'd0, tx_enable, rx_enable};
      end
      if (status_sel) begin
        own_rdata <= {13'd0, aligned, lock_seen, active_page};
      end
      if (slip_sel) begin
        own_rdata <= slip_count;
      end
      if (crc_sel) begin
        own_rdata <= crc_count;
      end
    end
  end

  // ====================================================================
  // Datapath
  // ====================================================================
  logic                 buf_write;
  logic                 buf_write_slot;
  logic [ADDR_BITS-1:0] buf_write_addr;
  logic [127:0]         buf_write_data;
  logic [TRIB_BITS-1:0] lookup_trib;
  logic [INFO_BITS-1:0] lookup_info;
  logic                 read_enable;
  logic [ADDR_BITS-1:0] read_addr;
  logic [127:0]         read_data [4];
  logic                 ingress_hit;
  logic [15:0]          ingress_rdata;
  logic                 egress_hit;
  logic                 egress_refused;
  logic [15:0]          egress_rdata;

  ingress_demap u_ingress (
    .clk            (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .rx_enable      (rx_enable),
    .rx_data        (rx_data),
    .rx_valid       (rx_valid),
    .rx_frame       (rx_frame),
    .rx_mframe      (rx_mframe),
    .buf_write      (buf_write),
    .buf_write_slot (buf_write_slot),
    .buf_write_addr (buf_write_addr),
    .buf_write_data (buf_write_data),
    .lookup_trib    (lookup_trib),
    .lookup_info    (lookup_info),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_hit        (ingress_hit),
    .cfg_rdata      (ingress_rdata),
    .aligned        (aligned),
    .crc_error      (crc_error)
  );

  trib_buffer u_buffer (
    .clk          (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .write_slot   (buf_write_slot),
    .write_enable (buf_write),
    .write_addr   (buf_write_addr),
    .write_data   (buf_write_data),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data)
  );

  buffer_read u_read (
    .clk           (core_clk),
    .rst           (rst),
    .rdq_in_valid  (rdq_in_valid),
    .rdq_in_data   (rdq_in_data),
    .rdq_in_trib   (rdq_in_trib),
    .rdq_in_addr   (rdq_in_addr),
    .read_enable   (read_enable),
    .read_addr     (read_addr),
    .read_data     (read_data),
    .lookup_trib   (lookup_trib),
    .lookup_info   (lookup_info),
    .rdd_out_valid (rdd_out_valid),
    .rdd_out_data  (rdd_out_data),
    .rdd_out_info  (rdd_out_info)
  );

  egress_remap u_egress (
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .tx_enable     (tx_enable),
    .mf_start      (mf_start),
    .cal_swap      (cal_swap),
    .cal_lock      (cal_lock),
    .cal_slot      (cal_slot),
    .cal_standby   (cal_standby),
    .cal_valid     (cal_valid),
    .cal_port      (cal_port),
    .active_page   (active_page),
    .rdq_out_valid (rdq_out_valid),
    .rdq_out_data  (rdq_out_data),
    .rdq_out_port  (rdq_out_port),
    .rdq_out_trib  (rdq_out_trib),
    .rdq_out_addr  (rdq_out_addr),
    .rdd_in_valid  (rdd_in_valid),
    .rdd_in_data   (rdd_in_data),
    .rdd_in_info   (rdd_in_info),
    .tx_data       (tx_data),
    .tx_valid      (tx_valid),
    .tx_frame      (tx_frame),
    .tx_mframe     (tx_mframe),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_hit       (egress_hit),
    .cfg_refused   (egress_refused),
    .cfg_rdata     (egress_rdata),
    .slip          (slip)
  );

  assign cfg_hit     = own_hit | ingress_hit | egress_hit;
  assign cfg_refused = egress_refused;
  assign cfg_rdata   = own_rdata | ingress_rdata | egress_rdata;

  // ====================================================================
  // Status to the top
  // ====================================================================
  always_ff @(posedge core_clk) begin
    if (rst) begin
      stat_slip    <= 1'b0;
      stat_crc_err <= 1'b0;
      stat_rx_en   <= 1'b0;
      stat_tx_en   <= 1'b0;
      stat_page    <= 1'b0;
    end else begin
      stat_slip    <= slip;
      stat_crc_err <= crc_error;
      stat_rx_en   <= rx_enable;
      stat_tx_en   <= tx_enable;
      stat_page    <= active_page;
    end
  end

endmodule
