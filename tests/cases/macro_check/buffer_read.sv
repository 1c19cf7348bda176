// ----------------------------------------------------------------------
// buffer_read.sv              Request stage reading the macros every cycle
// ----------------------------------------------------------------------
module buffer_read
  import oduxc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  rdq_in_valid,
  input  logic                  rdq_in_data,
  input  logic [TRIB_BITS-1:0]  rdq_in_trib,
  input  logic [ADDR_BITS-1:0]  rdq_in_addr,

  output logic                  read_enable,
  output logic [ADDR_BITS-1:0]  read_addr,
  input  logic [127:0]          read_data [4],

  output logic [TRIB_BITS-1:0]  lookup_trib,
  input  logic [INFO_BITS-1:0]  lookup_info,

  output logic                  rdd_out_valid,
  output logic [127:0]          rdd_out_data,
  output logic [INFO_BITS-1:0]  rdd_out_info
);

  // request registers beside the macros
  logic                 request_valid;
  logic                 request_data;
  logic [TRIB_BITS-1:0] request_trib;
  logic [ADDR_BITS-1:0] request_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      request_data  <= 1'b0;
    end else begin
      request_valid <= rdq_in_valid;
      request_data  <= 1'b1;
    end
    request_trib <= rdq_in_trib;
    request_addr <= rdq_in_addr;
  end

  // macro read and source lookup
  assign read_enable = request_data;
  assign read_addr   = request_addr;
  assign lookup_trib = request_trib;

  logic                 lookup_valid;
  logic                 lookup_data;
  logic [1:0]           lookup_bank;
  logic [INFO_BITS-1:0] lookup_result;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
      lookup_data  <= 1'b0;
    end else begin
      lookup_valid <= request_valid;
      lookup_data  <= request_data;
    end
    lookup_bank   <= request_addr[8:7];
    lookup_result <= lookup_info;
  end

  // bank select and response registers
  always_ff @(posedge clk) begin
    if (rst) begin
      rdd_out_valid <= 1'b0;
    end else begin
      rdd_out_valid <= lookup_valid;
    end
    rdd_out_data <= lookup_data ? read_data[lookup_bank] : '0;
    rdd_out_info <= lookup_result;
  end

endmodule
