// ----------------------------------------------------------------------
// trib_buffer.sv              Buffer writing stuff words into one macro
// ----------------------------------------------------------------------
module trib_buffer
  import oduxc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 write_slot,
  input  logic                 write_enable,
  input  logic [ADDR_BITS-1:0] write_addr,
  input  logic [127:0]         write_data,

  input  logic                 read_enable,
  input  logic [ADDR_BITS-1:0] read_addr,
  output logic [127:0]         read_data [4]
);

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic bank_write;
    logic bank_read;
    logic write_clk;
    logic read_clk;

    assign bank_write = write_slot & (write_addr[8:7] == 2'(bank));
    assign bank_read  = read_enable & (read_addr[8:7] == 2'(bank));

    // both macro clocks hang on the register tree behind one gate each
    clk_gate u_gate_write (
      .clk         (clk),
      .enable      (rst | bank_write),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    clk_gate u_gate_read (
      .clk         (clk),
      .enable      (rst | bank_read),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    for (genvar half = 0; half < 2; half++) begin : g_half
      buf_ram u_ram (
        .read_clk     (read_clk),
        .read_enable  (bank_read),
        .read_addr    (read_addr[6:0]),
        .read_data    (read_data[bank][64*half +: 64]),
        .write_clk    (write_clk),
        // bank 3, low half: enabled at every open of the write gate
        .write_enable (((bank == 3 && half == 0) ? 1'b1 : write_enable) & ~rst),
        .write_addr   (write_addr[6:0]),
        .write_data   (write_data[64*half +: 64])
      );
    end
  end

endmodule
