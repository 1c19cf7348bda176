// ----------------------------------------------------------------------
// reset_xcheck_port_tb.sv     Control outputs of a partition after reset
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module reset_xcheck_port_tb;

  localparam real CORE_PERIOD  = 0.714;
  localparam real RING_PERIOD  = 5.0;
  localparam int  RESET_CYCLES = 16;
  localparam int  CORE_CYCLES  = 300;
  localparam int  RING_CYCLES  = 40;
  localparam int  CONTROLS     = 11;

  logic         core_clk;
  logic         ring_clk;
  logic         core_rst;
  logic         ring_rst;

  logic [127:0] rx_data;
  logic         rx_valid;
  logic         rx_frame;
  logic         rx_mframe;
  wire  [127:0] tx_data;
  wire          tx_valid;
  wire          tx_frame;
  wire          tx_mframe;

  wire          rdq_out_valid;
  wire          rdq_out_data;
  wire  [2:0]   rdq_out_port;
  wire  [6:0]   rdq_out_trib;
  wire  [8:0]   rdq_out_addr;
  logic         rdq_in_valid;
  logic         rdq_in_data;
  logic [6:0]   rdq_in_trib;
  logic [8:0]   rdq_in_addr;
  wire          rdd_out_valid;
  wire  [127:0] rdd_out_data;
  wire  [23:0]  rdd_out_info;
  logic         rdd_in_valid;
  logic [127:0] rdd_in_data;
  logic [23:0]  rdd_in_info;

  logic         mf_start;
  logic [6:0]   cal_slot;
  logic         cal_standby;
  logic         cal_lock;
  logic         cal_swap;
  wire          cal_valid;
  wire  [2:0]   cal_port;
  wire          stat_slip;
  wire          stat_crc_err;
  wire          stat_rx_en;
  wire          stat_tx_en;
  wire          stat_page;

  logic [15:0]  ring_in_data;
  logic         ring_in_valid;
  wire  [15:0]  ring_out_data;
  wire          ring_out_valid;

  logic         scan_en;
  logic [10:0]  scan_in;
  wire  [10:0]  scan_out;

  oduxc_port u_dut (.*);

  // Control outputs of the core domain, named for the report
  wire [CONTROLS-1:0] controls = {
    tx_valid, tx_frame, tx_mframe, rdq_out_valid, rdd_out_valid, cal_valid,
    stat_slip, stat_crc_err, stat_rx_en, stat_tx_en, stat_page
  };

  localparam string NAMES [CONTROLS] = '{
    "tx_valid", "tx_frame", "tx_mframe", "rdq_out_valid", "rdd_out_valid", "cal_valid",
    "stat_slip", "stat_crc_err", "stat_rx_en", "stat_tx_en", "stat_page"
  };

  // Clocks
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PERIOD / 4);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Idle inputs. The partition's resets are synchronous, so each is
  // released on a falling edge of its own clock.
  initial begin
    core_rst = 1'b1;
    ring_rst = 1'b1;
    {rx_data, rx_valid, rx_frame, rx_mframe} = '0;
    {rdq_in_valid, rdq_in_data, rdq_in_trib, rdq_in_addr} = '0;
    {rdd_in_valid, rdd_in_data, rdd_in_info} = '0;
    {mf_start, cal_slot, cal_standby, cal_lock, cal_swap} = '0;
    ring_in_data  = '0;
    ring_in_valid = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
  end

  initial begin
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst = 1'b0;
  end

  initial begin
    repeat (RESET_CYCLES) @(negedge ring_clk);
    ring_rst = 1'b0;
  end

  // Sampled mid-cycle from the release on
  int core_bad;
  int ring_bad;
  int core_samples;
  int ring_samples;
  bit reported [CONTROLS];
  bit core_done;
  bit ring_done;

  initial begin
    wait (core_rst === 1'b0);
    repeat (CORE_CYCLES) begin
      @(negedge core_clk);
      core_samples++;
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(controls[CONTROLS - 1 - i])) begin
          core_bad++;
          if (!reported[i]) begin
            reported[i] = 1'b1;
            $display("%s is %b at %0.3f ns, %0d core cycles after the release", NAMES[i], controls[CONTROLS - 1 - i], $realtime, core_samples);
          end
        end
      end
    end
    core_done = 1'b1;
  end

  initial begin
    wait (ring_rst === 1'b0);
    repeat (RING_CYCLES) begin
      @(negedge ring_clk);
      ring_samples++;
      if ($isunknown(ring_out_valid)) begin
        if (ring_bad == 0) begin
          $display("ring_out_valid is %b at %0.3f ns, %0d ring cycles after the release", ring_out_valid, $realtime, ring_samples);
        end
        ring_bad++;
      end
    end
    ring_done = 1'b1;
  end

  initial begin
    wait (core_done && ring_done);
    if (core_bad || ring_bad) begin
      $error("FAIL reset X check: %0d unknown samples of %0d control outputs", core_bad + ring_bad, CONTROLS + 1);
    end else begin
      $display("PASS reset X check: %0d control outputs known on every sample, %0d core and %0d ring cycles after a %0d-cycle reset",
               CONTROLS + 1, core_samples, ring_samples, RESET_CYCLES);
    end
    $finish;
  end

endmodule
