// ----------------------------------------------------------------------
// oduxc.sv                    Cross-connect slice top level
// ----------------------------------------------------------------------
module oduxc
  import oduxc_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    ring_clk,
  input  logic                    rst_n,
  input  logic                    ring_rst_n,

  input  logic [127:0]            rx0_data,
  input  logic                    rx0_valid,
  input  logic                    rx0_frame,
  input  logic                    rx0_mframe,
  output logic [127:0]            tx0_data,
  output logic                    tx0_valid,
  output logic                    tx0_frame,
  output logic                    tx0_mframe,

  input  logic [127:0]            rx1_data,
  input  logic                    rx1_valid,
  input  logic                    rx1_frame,
  input  logic                    rx1_mframe,
  output logic [127:0]            tx1_data,
  output logic                    tx1_valid,
  output logic                    tx1_frame,
  output logic                    tx1_mframe,

  input  logic [127:0]            rx2_data,
  input  logic                    rx2_valid,
  input  logic                    rx2_frame,
  input  logic                    rx2_mframe,
  output logic [127:0]            tx2_data,
  output logic                    tx2_valid,
  output logic                    tx2_frame,
  output logic                    tx2_mframe,

  input  logic [127:0]            rx3_data,
  input  logic                    rx3_valid,
  input  logic                    rx3_frame,
  input  logic                    rx3_mframe,
  output logic [127:0]            tx3_data,
  output logic                    tx3_valid,
  output logic                    tx3_frame,
  output logic                    tx3_mframe,

  input  logic [127:0]            rx4_data,
  input  logic                    rx4_valid,
  input  logic                    rx4_frame,
  input  logic                    rx4_mframe,
  output logic [127:0]            tx4_data,
  output logic                    tx4_valid,
  output logic                    tx4_frame,
  output logic                    tx4_mframe,

  input  logic [127:0]            rx5_data,
  input  logic                    rx5_valid,
  input  logic                    rx5_frame,
  input  logic                    rx5_mframe,
  output logic [127:0]            tx5_data,
  output logic                    tx5_valid,
  output logic                    tx5_frame,
  output logic                    tx5_mframe,

  input  logic                    mf_sync,
  output logic                    oam_cal_busy,
  output logic                    oam_cal_reject,
  output logic                    oam_mf_err,
  output logic [NUM_PORTS-1:0]    oam_slip,
  output logic [NUM_PORTS-1:0]    oam_crc_err,
  output logic [NUM_PORTS-1:0]    oam_page,

  input  logic [RING_BITS-1:0]    ring_in_data,
  input  logic                    ring_in_valid,
  output logic [RING_BITS-1:0]    ring_out_data,
  output logic                    ring_out_valid,

  input  logic                    scan_en,
  input  logic [ALL_CHAINS-1:0]   scan_in,
  output logic [ALL_CHAINS-1:0]   scan_out
);

  // top chains are stitched in the layout
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // ====================================================================
  // Reset synchronizers and distribution
  // ====================================================================
  // Each reset passes the synchronizer, one register here and one in the
  // partition, so the top and all partitions leave reset together.
  logic core_rst_n_sync;
  logic ring_rst_n_sync;
  logic core_rst_spine;
  logic ring_rst_spine;
  logic rst;
  logic ring_reset;

  sync_bit u_core_reset_sync (
    .clk      (core_clk),
    .data_in  (rst_n),
    .data_out (core_rst_n_sync)
  );

  sync_bit u_ring_reset_sync (
    .clk      (ring_clk),
    .data_in  (ring_rst_n),
    .data_out (ring_rst_n_sync)
  );

  always_ff @(posedge core_clk) begin
    core_rst_spine <= ~core_rst_n_sync;
    rst            <= core_rst_spine;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_spine <= ~ring_rst_n_sync;
    ring_reset     <= ring_rst_spine;
  end

  // ====================================================================
  // Partition wiring
  // ====================================================================
  logic [127:0]          rx_data        [NUM_PORTS];
  logic                  rx_valid       [NUM_PORTS];
  logic                  rx_frame       [NUM_PORTS];
  logic                  rx_mframe      [NUM_PORTS];
  logic [127:0]          tx_data        [NUM_PORTS];
  logic                  tx_valid       [NUM_PORTS];
  logic                  tx_frame       [NUM_PORTS];
  logic                  tx_mframe      [NUM_PORTS];
  logic                  rdq_out_valid  [NUM_PORTS];
  logic                  rdq_out_data   [NUM_PORTS];
  logic [2:0]            rdq_out_port   [NUM_PORTS];
  logic [TRIB_BITS-1:0]  rdq_out_trib   [NUM_PORTS];
  logic [ADDR_BITS-1:0]  rdq_out_addr   [NUM_PORTS];
  logic                  rdq_in_valid   [NUM_PORTS];
  logic                  rdq_in_data    [NUM_PORTS];
  logic [TRIB_BITS-1:0]  rdq_in_trib    [NUM_PORTS];
  logic [ADDR_BITS-1:0]  rdq_in_addr    [NUM_PORTS];
  logic                  rdd_out_valid  [NUM_PORTS];
  logic [127:0]          rdd_out_data   [NUM_PORTS];
  logic [INFO_BITS-1:0]  rdd_out_info   [NUM_PORTS];
  logic                  rdd_in_valid   [NUM_PORTS];
  logic [127:0]          rdd_in_data    [NUM_PORTS];
  logic [INFO_BITS-1:0]  rdd_in_info    [NUM_PORTS];
  logic                  cal_valid      [NUM_PORTS];
  logic [2:0]            cal_port       [NUM_PORTS];
  logic [NUM_PORTS-1:0]  stat_slip;
  logic [NUM_PORTS-1:0]  stat_crc_err;
  logic [NUM_PORTS-1:0]  stat_rx_en;
  logic [NUM_PORTS-1:0]  stat_tx_en;
  logic [NUM_PORTS-1:0]  stat_page;
  logic [RING_BITS-1:0]  ring_chain_data  [NUM_PORTS+1];
  logic                  ring_chain_valid [NUM_PORTS+1];

  assign rx_data[0]   = rx0_data;
  assign rx_valid[0]  = rx0_valid;
  assign rx_frame[0]  = rx0_frame;
  assign rx_mframe[0] = rx0_mframe;
  assign tx0_data     = tx_data[0];
  assign tx0_valid    = tx_valid[0];
  assign tx0_frame    = tx_frame[0];
  assign tx0_mframe   = tx_mframe[0];

  assign rx_data[1]   = rx1_data;
  assign rx_valid[1]  = rx1_valid;
  assign rx_frame[1]  = rx1_frame;
  assign rx_mframe[1] = rx1_mframe;
  assign tx1_data     = tx_data[1];
  assign tx1_valid    = tx_valid[1];
  assign tx1_frame    = tx_frame[1];
  assign tx1_mframe   = tx_mframe[1];

  assign rx_data[2]   = rx2_data;
  assign rx_valid[2]  = rx2_valid;
  assign rx_frame[2]  = rx2_frame;
  assign rx_mframe[2] = rx2_mframe;
  assign tx2_data     = tx_data[2];
  assign tx2_valid    = tx_valid[2];
  assign tx2_frame    = tx_frame[2];
  assign tx2_mframe   = tx_mframe[2];

  assign rx_data[3]   = rx3_data;
  assign rx_valid[3]  = rx3_valid;
  assign rx_frame[3]  = rx3_frame;
  assign rx_mframe[3] = rx3_mframe;
  assign tx3_data     = tx_data[3];
  assign tx3_valid    = tx_valid[3];
  assign tx3_frame    = tx_frame[3];
  assign tx3_mframe   = tx_mframe[3];

  assign rx_data[4]   = rx4_data;
  assign rx_valid[4]  = rx4_valid;
  assign rx_frame[4]  = rx4_frame;
  assign rx_mframe[4] = rx4_mframe;
  assign tx4_data     = tx_data[4];
  assign tx4_valid    = tx_valid[4];
  assign tx4_frame    = tx_frame[4];
  assign tx4_mframe   = tx_mframe[4];

  assign rx_data[5]   = rx5_data;
  assign rx_valid[5]  = rx5_valid;
  assign rx_frame[5]  = rx5_frame;
  assign rx_mframe[5] = rx5_mframe;
  assign tx5_data     = tx_data[5];
  assign tx5_valid    = tx_valid[5];
  assign tx5_frame    = tx_frame[5];
  assign tx5_mframe   = tx_mframe[5];

  // ====================================================================
  // Timing and calendar check
  // ====================================================================
  logic                 mf_start;
  logic                 mf_start_spine;
  logic                 mf_error;
  logic [SLOT_BITS-1:0] cal_slot;
  logic [NUM_PORTS-1:0] cal_standby;
  logic                 cal_lock;
  logic [NUM_PORTS-1:0] cal_swap;
  logic                 cal_busy;
  logic                 cal_rejected;
  logic [NUM_PORTS-1:0] rx_enabled;

  logic                 cfg_valid;
  logic                 cfg_write;
  logic [REG_BITS-1:0]  cfg_addr;
  logic [15:0]          cfg_wdata;
  logic                 timing_hit;
  logic [15:0]          timing_rdata;
  logic                 check_hit;
  logic                 check_refused;
  logic [15:0]          check_rdata;

  mf_timing u_mf_timing (
    .clk       (core_clk),
    .rst       (rst),
    .mf_sync   (mf_sync),
    .mf_start  (mf_start),
    .mf_error  (mf_error),
    .cfg_valid (cfg_valid),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_hit   (timing_hit),
    .cfg_rdata (timing_rdata)
  );

  // the swap is registered in cal_check, so the start takes one register too
  always_ff @(posedge core_clk) begin
    if (rst) begin
      mf_start_spine <= 1'b0;
      rx_enabled     <= '0;
    end else begin
      mf_start_spine <= mf_start;
      rx_enabled     <= stat_rx_en;
    end
  end

  cal_check u_cal_check (
    .clk         (core_clk),
    .rst         (rst),
    .mf_start    (mf_start),
    .cal_slot    (cal_slot),
    .cal_standby (cal_standby),
    .cal_lock    (cal_lock),
    .cal_swap    (cal_swap),
    .cal_valid   (cal_valid),
    .cal_port    (cal_port),
    .rx_enabled  (rx_enabled),
    .busy        (cal_busy),
    .rejected    (cal_rejected),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_hit     (check_hit),
    .cfg_refused (check_refused),
    .cfg_rdata   (check_rdata)
  );

  // ====================================================================
  // Register ring head and top station
  // ====================================================================
  ring_head u_ring_head (
    .clk            (ring_clk),
    .rst            (ring_reset),
    .host_in_data   (ring_in_data),
    .host_in_valid  (ring_in_valid),
    .host_out_data  (ring_out_data),
    .host_out_valid (ring_out_valid),
    .ring_out_data  (ring_chain_data[0]),
    .ring_out_valid (ring_chain_valid[0]),
    .ring_in_data   (ring_chain_data[NUM_PORTS]),
    .ring_in_valid  (ring_chain_valid[NUM_PORTS])
  );

  logic [RING_BITS-1:0] station_out_data;
  logic                 station_out_valid;

  ring_station u_top_station (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_reset),
    .core_clk       (core_clk),
    .core_rst       (rst),
    .ring_in_data   (ring_chain_data[0]),
    .ring_in_valid  (ring_chain_valid[0]),
    .ring_out_data  (station_out_data),
    .ring_out_valid (station_out_valid),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_hit        (timing_hit | check_hit),
    .cfg_refused    (check_refused),
    .cfg_rdata      (timing_rdata | check_rdata)
  );

  // ====================================================================
  // Crossbar
  // ====================================================================
  xbar u_xbar (
    .clk           (core_clk),
    .rst           (rst),
    .rdq_out_valid (rdq_out_valid),
    .rdq_out_data  (rdq_out_data),
    .rdq_out_port  (rdq_out_port),
    .rdq_out_trib  (rdq_out_trib),
    .rdq_out_addr  (rdq_out_addr),
    .rdq_in_valid  (rdq_in_valid),
    .rdq_in_data   (rdq_in_data),
    .rdq_in_trib   (rdq_in_trib),
    .rdq_in_addr   (rdq_in_addr),
    .rdd_out_valid (rdd_out_valid),
    .rdd_out_data  (rdd_out_data),
    .rdd_out_info  (rdd_out_info),
    .rdd_in_valid  (rdd_in_valid),
    .rdd_in_data   (rdd_in_data),
    .rdd_in_info   (rdd_in_info)
  );

  // ====================================================================
  // Port partitions
  // ====================================================================
  oduxc_port u_port0 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst       (core_rst_spine),
    .ring_rst       (ring_rst_spine),
    .rx_data        (rx_data[0]),
    .rx_valid       (rx_valid[0]),
    .rx_frame       (rx_frame[0]),
    .rx_mframe      (rx_mframe[0]),
    .tx_data        (tx_data[0]),
    .tx_valid       (tx_valid[0]),
    .tx_frame       (tx_frame[0]),
    .tx_mframe      (tx_mframe[0]),
    .rdq_out_valid  (rdq_out_valid[0]),
    .rdq_out_data   (rdq_out_data[0]),
    .rdq_out_port   (rdq_out_port[0]),
    .rdq_out_trib   (rdq_out_trib[0]),
    .rdq_out_addr   (rdq_out_addr[0]),
    .rdq_in_valid   (rdq_in_valid[0]),
    .rdq_in_data    (rdq_in_data[0]),
    .rdq_in_trib    (rdq_in_trib[0]),
    .rdq_in_addr    (rdq_in_addr[0]),
    .rdd_out_valid  (rdd_out_valid[0]),
    .rdd_out_data   (rdd_out_data[0]),
    .rdd_out_info   (rdd_out_info[0]),
    .rdd_in_valid   (rdd_in_valid[0]),
    .rdd_in_data    (rdd_in_data[0]),
    .rdd_in_info    (rdd_in_info[0]),
    .mf_start       (mf_start_spine),
    .cal_slot       (cal_slot),
    .cal_standby    (cal_standby[0]),
    .cal_lock       (cal_lock),
    .cal_swap       (cal_swap[0]),
    .cal_valid      (cal_valid[0]),
    .cal_port       (cal_port[0]),
    .stat_slip      (stat_slip[0]),
    .stat_crc_err   (stat_crc_err[0]),
    .stat_rx_en     (stat_rx_en[0]),
    .stat_tx_en     (stat_tx_en[0]),
    .stat_page      (stat_page[0]),
    .ring_in_data   (station_out_data),
    .ring_in_valid  (station_out_valid),
    .ring_out_data  (ring_chain_data[1]),
    .ring_out_valid (ring_chain_valid[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_CHAINS + 0 * PORT_CHAINS +: PORT_CHAINS]),
    .scan_out       (scan_out[TOP_CHAINS + 0 * PORT_CHAINS +: PORT_CHAINS])
  );

  oduxc_port u_port1 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst       (core_rst_spine),
    .ring_rst       (ring_rst_spine),
    .rx_data        (rx_data[1]),
    .rx_valid       (rx_valid[1]),
    .rx_frame       (rx_frame[1]),
    .rx_mframe      (rx_mframe[1]),
    .tx_data        (tx_data[1]),
    .tx_valid       (tx_valid[1]),
    .tx_frame       (tx_frame[1]),
    .tx_mframe      (tx_mframe[1]),
    .rdq_out_valid  (rdq_out_valid[1]),
    .rdq_out_data   (rdq_out_data[1]),
    .rdq_out_port   (rdq_out_port[1]),
    .rdq_out_trib   (rdq_out_trib[1]),
    .rdq_out_addr   (rdq_out_addr[1]),
    .rdq_in_valid   (rdq_in_valid[1]),
    .rdq_in_data    (rdq_in_data[1]),
    .rdq_in_trib    (rdq_in_trib[1]),
    .rdq_in_addr    (rdq_in_addr[1]),
    .rdd_out_valid  (rdd_out_valid[1]),
    .rdd_out_data   (rdd_out_data[1]),
    .rdd_out_info   (rdd_out_info[1]),
    .rdd_in_valid   (rdd_in_valid[1]),
    .rdd_in_data    (rdd_in_data[1]),
    .rdd_in_info    (rdd_in_info[1]),
    .mf_start       (mf_start_spine),
    .cal_slot       (cal_slot),
    .cal_standby    (cal_standby[1]),
    .cal_lock       (cal_lock),
    .cal_swap       (cal_swap[1]),
    .cal_valid      (cal_valid[1]),
    .cal_port       (cal_port[1]),
    .stat_slip      (stat_slip[1]),
    .stat_crc_err   (stat_crc_err[1]),
    .stat_rx_en     (stat_rx_en[1]),
    .stat_tx_en     (stat_tx_en[1]),
    .stat_page      (stat_page[1]),
    .ring_in_data   (ring_chain_data[1]),
    .ring_in_valid  (ring_chain_valid[1]),
    .ring_out_data  (ring_chain_data[2]),
    .ring_out_valid (ring_chain_valid[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_CHAINS + 1 * PORT_CHAINS +: PORT_CHAINS]),
    .scan_out       (scan_out[TOP_CHAINS + 1 * PORT_CHAINS +: PORT_CHAINS])
  );

  oduxc_port u_port2 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst       (core_rst_spine),
    .ring_rst       (ring_rst_spine),
    .rx_data        (rx_data[2]),
    .rx_valid       (rx_valid[2]),
    .rx_frame       (rx_frame[2]),
    .rx_mframe      (rx_mframe[2]),
    .tx_data        (tx_data[2]),
    .tx_valid       (tx_valid[2]),
    .tx_frame       (tx_frame[2]),
    .tx_mframe      (tx_mframe[2]),
    .rdq_out_valid  (rdq_out_valid[2]),
    .rdq_out_data   (rdq_out_data[2]),
    .rdq_out_port   (rdq_out_port[2]),
    .rdq_out_trib   (rdq_out_trib[2]),
    .rdq_out_addr   (rdq_out_addr[2]),
    .rdq_in_valid   (rdq_in_valid[2]),
    .rdq_in_data    (rdq_in_data[2]),
    .rdq_in_trib    (rdq_in_trib[2]),
    .rdq_in_addr    (rdq_in_addr[2]),
    .rdd_out_valid  (rdd_out_valid[2]),
    .rdd_out_data   (rdd_out_data[2]),
    .rdd_out_info   (rdd_out_info[2]),
    .rdd_in_valid   (rdd_in_valid[2]),
    .rdd_in_data    (rdd_in_data[2]),
    .rdd_in_info    (rdd_in_info[2]),
    .mf_start       (mf_start_spine),
    .cal_slot       (cal_slot),
    .cal_standby    (cal_standby[2]),
    .cal_lock       (cal_lock),
    .cal_swap       (cal_swap[2]),
    .cal_valid      (cal_valid[2]),
    .cal_port       (cal_port[2]),
    .stat_slip      (stat_slip[2]),
    .stat_crc_err   (stat_crc_err[2]),
    .stat_rx_en     (stat_rx_en[2]),
    .stat_tx_en     (stat_tx_en[2]),
    .stat_page      (stat_page[2]),
    .ring_in_data   (ring_chain_data[2]),
    .ring_in_valid  (ring_chain_valid[2]),
    .ring_out_data  (ring_chain_data[3]),
    .ring_out_valid (ring_chain_valid[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_CHAINS + 2 * PORT_CHAINS +: PORT_CHAINS]),
    .scan_out       (scan_out[TOP_CHAINS + 2 * PORT_CHAINS +: PORT_CHAINS])
  );

  oduxc_port u_port3 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst       (core_rst_spine),
    .ring_rst       (ring_rst_spine),
    .rx_data        (rx_data[3]),
    .rx_valid       (rx_valid[3]),
    .rx_frame       (rx_frame[3]),
    .rx_mframe      (rx_mframe[3]),
    .tx_data        (tx_data[3]),
    .tx_valid       (tx_valid[3]),
    .tx_frame       (tx_frame[3]),
    .tx_mframe      (tx_mframe[3]),
    .rdq_out_valid  (rdq_out_valid[3]),
    .rdq_out_data   (rdq_out_data[3]),
    .rdq_out_port   (rdq_out_port[3]),
    .rdq_out_trib   (rdq_out_trib[3]),
    .rdq_out_addr   (rdq_out_addr[3]),
    .rdq_in_valid   (rdq_in_valid[3]),
    .rdq_in_data    (rdq_in_data[3]),
    .rdq_in_trib    (rdq_in_trib[3]),
    .rdq_in_addr    (rdq_in_addr[3]),
    .rdd_out_valid  (rdd_out_valid[3]),
    .rdd_out_data   (rdd_out_data[3]),
    .rdd_out_info   (rdd_out_info[3]),
    .rdd_in_valid   (rdd_in_valid[3]),
    .rdd_in_data    (rdd_in_data[3]),
    .rdd_in_info    (rdd_in_info[3]),
    .mf_start       (mf_start_spine),
    .cal_slot       (cal_slot),
    .cal_standby    (cal_standby[3]),
    .cal_lock       (cal_lock),
    .cal_swap       (cal_swap[3]),
    .cal_valid      (cal_valid[3]),
    .cal_port       (cal_port[3]),
    .stat_slip      (stat_slip[3]),
    .stat_crc_err   (stat_crc_err[3]),
    .stat_rx_en     (stat_rx_en[3]),
    .stat_tx_en     (stat_tx_en[3]),
    .stat_page      (stat_page[3]),
    .ring_in_data   (ring_chain_data[3]),
    .ring_in_valid  (ring_chain_valid[3]),
    .ring_out_data  (ring_chain_data[4]),
    .ring_out_valid (ring_chain_valid[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_CHAINS + 3 * PORT_CHAINS +: PORT_CHAINS]),
    .scan_out       (scan_out[TOP_CHAINS + 3 * PORT_CHAINS +: PORT_CHAINS])
  );

  oduxc_port u_port4 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst       (core_rst_spine),
    .ring_rst       (ring_rst_spine),
    .rx_data        (rx_data[4]),
    .rx_valid       (rx_valid[4]),
    .rx_frame       (rx_frame[4]),
    .rx_mframe      (rx_mframe[4]),
    .tx_data        (tx_data[4]),
    .tx_valid       (tx_valid[4]),
    .tx_frame       (tx_frame[4]),
    .tx_mframe      (tx_mframe[4]),
    .rdq_out_valid  (rdq_out_valid[4]),
    .rdq_out_data   (rdq_out_data[4]),
    .rdq_out_port   (rdq_out_port[4]),
    .rdq_out_trib   (rdq_out_trib[4]),
    .rdq_out_addr   (rdq_out_addr[4]),
    .rdq_in_valid   (rdq_in_valid[4]),
    .rdq_in_data    (rdq_in_data[4]),
    .rdq_in_trib    (rdq_in_trib[4]),
    .rdq_in_addr    (rdq_in_addr[4]),
    .rdd_out_valid  (rdd_out_valid[4]),
    .rdd_out_data   (rdd_out_data[4]),
    .rdd_out_info   (rdd_out_info[4]),
    .rdd_in_valid   (rdd_in_valid[4]),
    .rdd_in_data    (rdd_in_data[4]),
    .rdd_in_info    (rdd_in_info[4]),
    .mf_start       (mf_start_spine),
    .cal_slot       (cal_slot),
    .cal_standby    (cal_standby[4]),
    .cal_lock       (cal_lock),
    .cal_swap       (cal_swap[4]),
    .cal_valid      (cal_valid[4]),
    .cal_port       (cal_port[4]),
    .stat_slip      (stat_slip[4]),
    .stat_crc_err   (stat_crc_err[4]),
    .stat_rx_en     (stat_rx_en[4]),
    .stat_tx_en     (stat_tx_en[4]),
    .stat_page      (stat_page[4]),
    .ring_in_data   (ring_chain_data[4]),
    .ring_in_valid  (ring_chain_valid[4]),
    .ring_out_data  (ring_chain_data[5]),
    .ring_out_valid (ring_chain_valid[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_CHAINS + 4 * PORT_CHAINS +: PORT_CHAINS]),
    .scan_out       (scan_out[TOP_CHAINS + 4 * PORT_CHAINS +: PORT_CHAINS])
  );

  oduxc_port u_port5 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst       (core_rst_spine),
    .ring_rst       (ring_rst_spine),
    .rx_data        (rx_data[5]),
    .rx_valid       (rx_valid[5]),
    .rx_frame       (rx_frame[5]),
    .rx_mframe      (rx_mframe[5]),
    .tx_data        (tx_data[5]),
    .tx_valid       (tx_valid[5]),
    .tx_frame       (tx_frame[5]),
    .tx_mframe      (tx_mframe[5]),
    .rdq_out_valid  (rdq_out_valid[5]),
    .rdq_out_data   (rdq_out_data[5]),
    .rdq_out_port   (rdq_out_port[5]),
    .rdq_out_trib   (rdq_out_trib[5]),
    .rdq_out_addr   (rdq_out_addr[5]),
    .rdq_in_valid   (rdq_in_valid[5]),
    .rdq_in_data    (rdq_in_data[5]),
    .rdq_in_trib    (rdq_in_trib[5]),
    .rdq_in_addr    (rdq_in_addr[5]),
    .rdd_out_valid  (rdd_out_valid[5]),
    .rdd_out_data   (rdd_out_data[5]),
    .rdd_out_info   (rdd_out_info[5]),
    .rdd_in_valid   (rdd_in_valid[5]),
    .rdd_in_data    (rdd_in_data[5]),
    .rdd_in_info    (rdd_in_info[5]),
    .mf_start       (mf_start_spine),
    .cal_slot       (cal_slot),
    .cal_standby    (cal_standby[5]),
    .cal_lock       (cal_lock),
    .cal_swap       (cal_swap[5]),
    .cal_valid      (cal_valid[5]),
    .cal_port       (cal_port[5]),
    .stat_slip      (stat_slip[5]),
    .stat_crc_err   (stat_crc_err[5]),
    .stat_rx_en     (stat_rx_en[5]),
    .stat_tx_en     (stat_tx_en[5]),
    .stat_page      (stat_page[5]),
    .ring_in_data   (ring_chain_data[5]),
    .ring_in_valid  (ring_chain_valid[5]),
    .ring_out_data  (ring_chain_data[6]),
    .ring_out_valid (ring_chain_valid[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_CHAINS + 5 * PORT_CHAINS +: PORT_CHAINS]),
    .scan_out       (scan_out[TOP_CHAINS + 5 * PORT_CHAINS +: PORT_CHAINS])
  );

  // ====================================================================
  // OAM status
  // ====================================================================
  always_ff @(posedge core_clk) begin
    if (rst) begin
      oam_cal_busy   <= 1'b0;
      oam_cal_reject <= 1'b0;
      oam_mf_err     <= 1'b0;
      oam_slip       <= '0;
      oam_crc_err    <= '0;
      oam_page       <= '0;
    end else begin
      oam_cal_busy   <= cal_busy;
      oam_cal_reject <= cal_rejected;
      oam_mf_err     <= mf_error;
      oam_slip       <= stat_slip;
      oam_crc_err    <= stat_crc_err;
      oam_page       <= stat_page;
    end
  end

endmodule
