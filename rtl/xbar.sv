// ----------------------------------------------------------------------
// xbar.sv                     6x6 read crossbar at the spine centre
// ----------------------------------------------------------------------
module xbar
  import oduxc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  rdq_out_valid [NUM_PORTS],
  input  logic                  rdq_out_data  [NUM_PORTS],
  input  logic [2:0]            rdq_out_port  [NUM_PORTS],
  input  logic [TRIB_BITS-1:0]  rdq_out_trib  [NUM_PORTS],
  input  logic [ADDR_BITS-1:0]  rdq_out_addr  [NUM_PORTS],

  output logic                  rdq_in_valid  [NUM_PORTS],
  output logic                  rdq_in_data   [NUM_PORTS],
  output logic [TRIB_BITS-1:0]  rdq_in_trib   [NUM_PORTS],
  output logic [ADDR_BITS-1:0]  rdq_in_addr   [NUM_PORTS],

  input  logic                  rdd_out_valid [NUM_PORTS],
  input  logic [127:0]          rdd_out_data  [NUM_PORTS],
  input  logic [INFO_BITS-1:0]  rdd_out_info  [NUM_PORTS],

  output logic                  rdd_in_valid  [NUM_PORTS],
  output logic [127:0]          rdd_in_data   [NUM_PORTS],
  output logic [INFO_BITS-1:0]  rdd_in_info   [NUM_PORTS]
);

  // cycles from the request register to the source's response register
  localparam int TURN = 3;

  // ====================================================================
  // Request routing, lowest requester wins a source
  // ====================================================================
  // One-hot decode and priority keep the path from the far partitions
  // short; the page check makes a lost request a configuration fault.
  logic [NUM_PORTS-1:0] hit   [NUM_PORTS];
  logic [NUM_PORTS-1:0] first [NUM_PORTS];
  logic                 granted [NUM_PORTS];
  logic                 won     [NUM_PORTS];

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int source = 0; source < NUM_PORTS; source++) begin
        hit[port][source] = rdq_out_valid[port] && rdq_out_port[port] == 3'(source);
      end
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int source = 0; source < NUM_PORTS; source++) begin
        first[port][source] = hit[port][source];
        for (int lower = 0; lower < port; lower++) begin
          first[port][source] = first[port][source] & ~hit[lower][source];
        end
      end
      won[port] = |first[port];
    end
    for (int source = 0; source < NUM_PORTS; source++) begin
      granted[source] = 1'b0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        granted[source] = granted[source] | hit[port][source];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int source = 0; source < NUM_PORTS; source++) begin
      logic                 data;
      logic [TRIB_BITS-1:0] trib;
      logic [ADDR_BITS-1:0] addr;
      data = 1'b0;
      trib = '0;
      addr = '0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        data = data | (first[port][source] & rdq_out_data[port]);
        trib = trib | ({TRIB_BITS{first[port][source]}} & rdq_out_trib[port]);
        addr = addr | ({ADDR_BITS{first[port][source]}} & rdq_out_addr[port]);
      end
      if (rst) begin
        rdq_in_valid[source] <= 1'b0;
      end else begin
        rdq_in_valid[source] <= granted[source];
      end
      rdq_in_data[source] <= data;
      rdq_in_trib[source] <= trib;
      rdq_in_addr[source] <= addr;
    end
  end

  // ====================================================================
  // Response routing, source remembered per requester
  // ====================================================================
  logic       pending_valid  [TURN+1][NUM_PORTS];
  logic [2:0] pending_source [TURN+1][NUM_PORTS];

  always_ff @(posedge clk) begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (rst) begin
        for (int stage = 0; stage <= TURN; stage++) begin
          pending_valid[stage][port] <= 1'b0;
        end
      end else begin
        pending_valid[0][port] <= won[port];
        for (int stage = 1; stage <= TURN; stage++) begin
          pending_valid[stage][port] <= pending_valid[stage-1][port];
        end
      end
      pending_source[0][port] <= rdq_out_port[port];
      for (int stage = 1; stage <= TURN; stage++) begin
        pending_source[stage][port] <= pending_source[stage-1][port];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (rst) begin
        rdd_in_valid[port] <= 1'b0;
      end else begin
        rdd_in_valid[port] <= pending_valid[TURN][port] & rdd_out_valid[pending_source[TURN][port]];
      end
      rdd_in_data[port] <= rdd_out_data[pending_source[TURN][port]];
      rdd_in_info[port] <= rdd_out_info[pending_source[TURN][port]];
    end
  end

endmodule
