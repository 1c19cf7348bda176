// ----------------------------------------------------------------------
// reset_xcheck_tb.sv          Control outputs of the top after reset
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD  = 0.714;
  localparam real RING_PERIOD  = 5.0;
  localparam real RESET_NS     = 40.0;
  localparam int  CORE_CYCLES  = 300;
  localparam int  RING_CYCLES  = 40;
  localparam int  CONTROLS     = 39;

  logic         core_clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;

  logic [127:0] rx0_data;
  logic         rx0_valid;
  logic         rx0_frame;
  logic         rx0_mframe;
  wire  [127:0] tx0_data;
  wire          tx0_valid;
  wire          tx0_frame;
  wire          tx0_mframe;

  logic [127:0] rx1_data;
  logic         rx1_valid;
  logic         rx1_frame;
  logic         rx1_mframe;
  wire  [127:0] tx1_data;
  wire          tx1_valid;
  wire          tx1_frame;
  wire          tx1_mframe;

  logic [127:0] rx2_data;
  logic         rx2_valid;
  logic         rx2_frame;
  logic         rx2_mframe;
  wire  [127:0] tx2_data;
  wire          tx2_valid;
  wire          tx2_frame;
  wire          tx2_mframe;

  logic [127:0] rx3_data;
  logic         rx3_valid;
  logic         rx3_frame;
  logic         rx3_mframe;
  wire  [127:0] tx3_data;
  wire          tx3_valid;
  wire          tx3_frame;
  wire          tx3_mframe;

  logic [127:0] rx4_data;
  logic         rx4_valid;
  logic         rx4_frame;
  logic         rx4_mframe;
  wire  [127:0] tx4_data;
  wire          tx4_valid;
  wire          tx4_frame;
  wire          tx4_mframe;

  logic [127:0] rx5_data;
  logic         rx5_valid;
  logic         rx5_frame;
  logic         rx5_mframe;
  wire  [127:0] tx5_data;
  wire          tx5_valid;
  wire          tx5_frame;
  wire          tx5_mframe;

  logic         mf_sync;
  wire          oam_cal_busy;
  wire          oam_cal_reject;
  wire          oam_mf_err;
  wire  [5:0]   oam_slip;
  wire  [5:0]   oam_crc_err;
  wire  [5:0]   oam_page;

  logic [15:0]  ring_in_data;
  logic         ring_in_valid;
  wire  [15:0]  ring_out_data;
  wire          ring_out_valid;

  logic         scan_en;
  logic [68:0]  scan_in;
  wire  [68:0]  scan_out;

  oduxc u_dut (.*);

  // Control outputs of the core domain, named for the report
  wire [CONTROLS-1:0] controls = {
    tx0_valid, tx0_frame, tx0_mframe, tx1_valid, tx1_frame, tx1_mframe,
    tx2_valid, tx2_frame, tx2_mframe, tx3_valid, tx3_frame, tx3_mframe,
    tx4_valid, tx4_frame, tx4_mframe, tx5_valid, tx5_frame, tx5_mframe,
    oam_cal_busy, oam_cal_reject, oam_mf_err, oam_slip, oam_crc_err, oam_page
  };

  function automatic string control_name(int bit_index);
    int k;
    k = CONTROLS - 1 - bit_index;
    if (k < 18) begin
      return $sformatf("tx%0d_%s", k / 3, k % 3 == 0 ? "valid" : k % 3 == 1 ? "frame" : "mframe");
    end
    if (k < 21) begin
      return k == 18 ? "oam_cal_busy" : k == 19 ? "oam_cal_reject" : "oam_mf_err";
    end
    return $sformatf("%s[%0d]", k < 27 ? "oam_slip" : k < 33 ? "oam_crc_err" : "oam_page", 5 - (k - 21) % 6);
  endfunction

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

  // Idle inputs, both resets for a short time
  initial begin
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    {rx0_data, rx0_valid, rx0_frame, rx0_mframe} = '0;
    {rx1_data, rx1_valid, rx1_frame, rx1_mframe} = '0;
    {rx2_data, rx2_valid, rx2_frame, rx2_mframe} = '0;
    {rx3_data, rx3_valid, rx3_frame, rx3_mframe} = '0;
    {rx4_data, rx4_valid, rx4_frame, rx4_mframe} = '0;
    {rx5_data, rx5_valid, rx5_frame, rx5_mframe} = '0;
    mf_sync       = 1'b0;
    ring_in_data  = '0;
    ring_in_valid = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    #(RESET_NS);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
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
    wait (rst_n === 1'b1);
    repeat (CORE_CYCLES) begin
      @(negedge core_clk);
      core_samples++;
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(controls[i])) begin
          core_bad++;
          if (!reported[i]) begin
            reported[i] = 1'b1;
            $display("%s is %b at %0.3f ns, %0d core cycles after the release", control_name(i), controls[i], $realtime, core_samples);
          end
        end
      end
    end
    core_done = 1'b1;
  end

  initial begin
    wait (ring_rst_n === 1'b1);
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
      $display("PASS reset X check: %0d control outputs known on every sample, %0d core and %0d ring cycles after a %0.0f ns reset",
               CONTROLS + 1, core_samples, ring_samples, RESET_NS);
    end
    $finish;
  end

endmodule
