// ----------------------------------------------------------------------
// bad_oduxc.sv                Top with unreset and undriven controls
// ----------------------------------------------------------------------
module oduxc (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic [127:0] rx0_data,
  input  logic         rx0_valid,
  input  logic         rx0_frame,
  input  logic         rx0_mframe,
  output logic [127:0] tx0_data,
  output logic         tx0_valid,
  output logic         tx0_frame,
  output logic         tx0_mframe,
  input  logic [127:0] rx1_data,
  input  logic         rx1_valid,
  input  logic         rx1_frame,
  input  logic         rx1_mframe,
  output logic [127:0] tx1_data,
  output logic         tx1_valid,
  output logic         tx1_frame,
  output logic         tx1_mframe,
  input  logic [127:0] rx2_data,
  input  logic         rx2_valid,
  input  logic         rx2_frame,
  input  logic         rx2_mframe,
  output logic [127:0] tx2_data,
  output logic         tx2_valid,
  output logic         tx2_frame,
  output logic         tx2_mframe,
  input  logic [127:0] rx3_data,
  input  logic         rx3_valid,
  input  logic         rx3_frame,
  input  logic         rx3_mframe,
  output logic [127:0] tx3_data,
  output logic         tx3_valid,
  output logic         tx3_frame,
  output logic         tx3_mframe,
  input  logic [127:0] rx4_data,
  input  logic         rx4_valid,
  input  logic         rx4_frame,
  input  logic         rx4_mframe,
  output logic [127:0] tx4_data,
  output logic         tx4_valid,
  output logic         tx4_frame,
  output logic         tx4_mframe,
  input  logic [127:0] rx5_data,
  input  logic         rx5_valid,
  input  logic         rx5_frame,
  input  logic         rx5_mframe,
  output logic [127:0] tx5_data,
  output logic         tx5_valid,
  output logic         tx5_frame,
  output logic         tx5_mframe,
  input  logic         mf_sync,
  output logic         oam_cal_busy,
  output logic         oam_cal_reject,
  output logic         oam_mf_err,
  output logic [5:0]   oam_slip,
  output logic [5:0]   oam_crc_err,
  output logic [5:0]   oam_page,
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_valid,
  input  logic         scan_en,
  input  logic [68:0]  scan_in,
  output logic [68:0]  scan_out
);

  assign tx0_data   = '0;
  assign tx0_valid  = 1'b0;
  assign tx0_mframe = 1'b0;
  assign tx0_frame  = 1'b0;

  assign tx1_data   = '0;
  assign tx1_valid  = 1'b0;
  assign tx1_mframe = 1'b0;
  assign tx1_frame  = 1'b0;

  assign tx2_data   = '0;
  assign tx2_valid  = 1'b0;
  assign tx2_mframe = 1'b0;

  assign tx3_data   = '0;
  assign tx3_valid  = 1'b0;
  assign tx3_mframe = 1'b0;
  assign tx3_frame  = 1'b0;

  assign tx4_data   = '0;
  assign tx4_valid  = 1'b0;
  assign tx4_mframe = 1'b0;
  assign tx4_frame  = 1'b0;

  assign tx5_data   = '0;
  assign tx5_valid  = 1'b0;
  assign tx5_mframe = 1'b0;
  assign tx5_frame  = 1'b0;

  // tx2_frame from a register that no reset reaches
  always_ff @(posedge core_clk) begin
    tx2_frame <= tx2_frame;
  end

  assign oam_cal_busy   = 1'b0;
  assign oam_cal_reject = 1'b0;
  assign oam_mf_err     = 1'b0;
  assign oam_slip       = '0;
  assign oam_crc_err    = '0;

  // oam_page[3] left undriven
  assign oam_page[5:4]  = '0;
  assign oam_page[2:0]  = '0;

  // ring_out_valid from a register without reset that holds itself
  always_ff @(posedge ring_clk) begin
    ring_out_valid <= ring_in_valid | ring_out_valid;
  end

  assign ring_out_data  = '0;
  assign scan_out       = '0;

endmodule
