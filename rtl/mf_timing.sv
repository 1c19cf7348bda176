// ----------------------------------------------------------------------
// mf_timing.sv                Multiframe counter locked to mf_sync
// ----------------------------------------------------------------------
module mf_timing
  import oduxc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 mf_sync,
  output logic                 mf_start,
  output logic                 mf_error,

  input  logic                 cfg_valid,
  input  logic                 cfg_write,
  input  logic [REG_BITS-1:0]  cfg_addr,
  output logic                 cfg_hit,
  output logic [15:0]          cfg_rdata
);

  localparam int LAST = MF_WORDS - 1;

  logic                sync_in;
  logic [POS_BITS-1:0] position;
  logic                locked;
  logic                at_start;
  logic                misplaced;
  logic                missing;
  logic [15:0]         error_count;
  logic                count_sel;

  always_ff @(posedge clk) begin
    if (rst) begin
      sync_in <= 1'b0;
    end else begin
      sync_in <= mf_sync;
    end
  end

  // a pulse away from position 0 realigns; a missing one is flywheeled
  assign at_start  = sync_in | (position == '0);
  assign misplaced = locked & sync_in & (position != '0);
  assign missing   = locked & ~sync_in & (position == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
      locked   <= 1'b0;
      mf_start <= 1'b0;
      mf_error <= 1'b0;
    end else begin
      if (at_start) begin
        position <= POS_BITS'(1);
      end else if (position == POS_BITS'(LAST)) begin
        position <= '0;
      end else begin
        position <= position + 1'b1;
      end
      if (sync_in) begin
        locked <= 1'b1;
      end
      mf_start <= at_start;
      mf_error <= misplaced | missing;
    end
  end

  // error counter register
  assign count_sel = cfg_addr == REG_BITS'(2);

  always_ff @(posedge clk) begin
    if (rst) begin
      error_count <= '0;
      cfg_hit     <= 1'b0;
      cfg_rdata   <= '0;
    end else begin
      if (cfg_valid && cfg_write && count_sel) begin
        error_count <= '0;
      end else if ((misplaced || missing) && error_count != 16'hFFFF) begin
        error_count <= error_count + 1'b1;
      end
      cfg_hit   <= cfg_valid & count_sel;
      cfg_rdata <= count_sel ? error_count : 16'd0;
    end
  end

endmodule
