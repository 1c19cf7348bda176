// ----------------------------------------------------------------------
// oduxc_pkg.sv                Sizes shared by every level
// ----------------------------------------------------------------------
package oduxc_pkg;

  // sizing
  localparam int NUM_TRIB    = 40;
  localparam int NUM_PORTS   = 6;
  localparam int TRIB_BITS   = 7;
  localparam int ADDR_BITS   = 9;
  localparam int CM_BITS     = 14;
  localparam int SLOT_BITS   = 7;
  localparam int POS_BITS    = 13;
  localparam int MF_WORDS    = NUM_TRIB * (NUM_TRIB + 1);

  // scan chains per level
  localparam int CORE_CHAINS = 10;
  localparam int RING_CHAINS = 1;
  localparam int PORT_CHAINS = CORE_CHAINS + RING_CHAINS;
  localparam int TOP_CHAINS  = 3;
  localparam int ALL_CHAINS  = TOP_CHAINS + NUM_PORTS * PORT_CHAINS;

  // read response information
  localparam int INFO_BITS   = CM_BITS + 1 + ADDR_BITS;

  // register ring
  localparam int RING_BITS   = 16;
  localparam int REG_BITS    = 11;

  // justification CRC-8, x^8 + x^2 + x + 1, bit 23 first
  function automatic logic [7:0] jc_crc(input logic [23:0] data);
    logic [7:0] crc;
    logic       feedback;
    crc = 8'h00;
    for (int bit_index = 23; bit_index >= 0; bit_index--) begin
      feedback = crc[7] ^ data[bit_index];
      crc      = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

endpackage
