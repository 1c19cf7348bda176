// ----------------------------------------------------------------------
// oduxc_macro_check.sv        Buffer macro writes and reads checker
// ----------------------------------------------------------------------
package oduxc_macro_pkg;
  import oduxc_model_pkg::*;
  import oduxc_tb_pkg::*;

  // The bench sees a line word at the edge that samples it into the port,
  // and an output word one edge after the port drives it
  localparam int DEPTH       = 8;
  localparam int WRITE_DELAY = 4;
  localparam int READ_DELAY  = 5;

  typedef struct {
    longint      at;
    logic [63:0] data;
  } read_t;

  logic [127:0] line_word [PORTS][DEPTH];
  longint       line_at   [PORTS][DEPTH];
  read_t        reads [$];
  int           macros_bound   = 0;
  longint       writes_checked = 0;
  longint       reads_checked  = 0;

  // Half of a data word that some line carried WRITE_DELAY edges ago
  function automatic bit line_carried(logic [63:0] data);
    longint at;
    int     index;
    at    = cycle - WRITE_DELAY;
    index = int'(at % DEPTH);
    writes_checked++;
    for (int q = 0; q < PORTS; q++)
      if (line_at[q][index] == at && (line_word[q][index][63:0] === data ||
                                      line_word[q][index][127:64] === data))
        return 1'b1;
    return 1'b0;
  endfunction

endpackage

// ======================================================================
// Pins of one macro
// ======================================================================
module oduxc_macro_pins
  import oduxc_tb_pkg::*;
  import oduxc_macro_pkg::*;
(
  input logic        rclk,
  input logic        ren_in,
  input logic [63:0] rdata_out,
  input logic        wclk,
  input logic        wen_in,
  input logic [63:0] wdata_in
);

  longint read_at = -1;

  initial
    macros_bound++;

  always @(posedge wclk)
    if (line_checks && wen_in === 1'b1 && !line_carried(wdata_in))
      fail($sformatf("%m: macro write of %h with no data word taken from a line 4 cycles before",
                     wdata_in));

  // The word read is taken once the macro drives it
  always @(posedge rclk)
    read_at = line_checks && ren_in === 1'b1 ? cycle : -1;

  always @(negedge rclk)
    if (read_at >= 0)
      reads.push_back('{read_at, rdata_out});

endmodule

// ======================================================================
// Line words in, output words out
// ======================================================================
module oduxc_macro_lines
  import oduxc_model_pkg::*;
  import oduxc_tb_pkg::*;
  import oduxc_macro_pkg::*;
(
  input logic         core_clk,
  input int           core_high,
  input logic [127:0] rx_data  [PORTS],
  input logic         rx_valid [PORTS],
  input logic [127:0] tx_data  [PORTS],
  input logic         tx_valid [PORTS]
);

  initial
    for (int q = 0; q < PORTS; q++)
      for (int i = 0; i < DEPTH; i++)
        line_at[q][i] = -1;

  // Data words by their tags
  always @(posedge core_clk) begin
    tag_t tag;
    for (int q = 0; q < PORTS; q++) begin
      tag = data_decode(rx_data[q]);
      if (rx_valid[q] === 1'b1 && tag.ok) begin
        line_word[q][cycle % DEPTH] = rx_data[q];
        line_at[q][cycle % DEPTH]   = cycle;
      end
    end
  end

  // Each word read leaves on some port. Reads around a core reset or a
  // change of tx_en are not judged, because the requesting port may drop
  // their words.
  always @(posedge core_clk) begin
    read_t read;
    bit    judged;
    bit    found;
    judged = line_checks && core_high >= 16;
    for (int p = 0; p < PORTS; p++)
      if (tx_expect[p] == TX_ANY)
        judged = 1'b0;
    while (reads.size() > 0 && reads[0].at + READ_DELAY <= cycle) begin
      read = reads.pop_front();
      if (!judged || read.at + READ_DELAY != cycle)
        continue;
      reads_checked++;
      found = 1'b0;
      for (int p = 0; p < PORTS; p++)
        if (tx_valid[p] === 1'b1 && (tx_data[p][63:0] === read.data || tx_data[p][127:64] === read.data))
          found = 1'b1;
      if (!found)
        fail($sformatf("macro read of %h at cycle %0d, which no port sends 4 cycles later",
                       read.data, read.at));
    end
  end

  final
    $display("[%0d] %0d macros bound, %0d macro writes and %0d macro reads checked", cycle,
             macros_bound, writes_checked, reads_checked);

endmodule

bind fakeregfile_128x64 oduxc_macro_pins u_macro_pins (
  .rclk      (rclk),
  .ren_in    (ren_in),
  .rdata_out (rdata_out),
  .wclk      (wclk),
  .wen_in    (wen_in),
  .wdata_in  (wdata_in)
);

bind oduxc_tb oduxc_macro_lines u_macro_lines (
  .core_clk  (core_clk),
  .core_high (core_high),
  .rx_data   (rx_data),
  .rx_valid  (rx_valid),
  .tx_data   (tx_data),
  .tx_valid  (tx_valid)
);
