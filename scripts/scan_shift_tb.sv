// ----------------------------------------------------------------------
// scan_shift_tb.sv            Shift-mode simulation of stitched chains
// ----------------------------------------------------------------------
`timescale 1ns/10ps

module scan_shift_bench #(
  parameter int PORTS = 11
) (
  output logic             core_clk,
  output logic             ring_clk,
  output logic             scan_en,
  output logic [PORTS-1:0] scan_in,
  input  logic [PORTS-1:0] scan_out
);

  // Pattern: alternating bits, a lone one, then a lone zero
  localparam int        PATTERN_BITS = 48;
  localparam bit [47:0] PATTERN      = 48'b1010101010101010_1000000000000000_0111111111111111;
  localparam real       PERIOD       = 10.0;
  localparam real       RING_PERIOD  = 16.0;

  int    length    [PORTS];
  bit    invert    [PORTS];
  bit    on_ring   [PORTS];
  bit    listed    [PORTS];
  int    errors    [PORTS];
  int    chains;
  int    flops;
  string record;

  // Shift clocks. ring_clk runs slower than the 100 MHz core_clk, so
  // that a flop clocked from the other domain shows as a wrong bit.
  initial begin
    core_clk = 1'b0;
    forever #(PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(PERIOD / 4);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Chain record
  task automatic read_record();
    int    file;
    int    number;
    int    count;
    int    inversions;
    int    fields;
    string line;
    string clock;

    if (!$value$plusargs("chains=%s", record)) begin
      $fatal(1, "FAIL scan shift: no +chains=FILE given");
    end
    file = $fopen(record, "r");
    if (file == 0) begin
      $fatal(1, "FAIL scan shift: cannot read %s", record);
    end
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line == "\n" || line.substr(0, 4) == "chain") begin
        continue;
      end
      fields = $sscanf(line, "%d %s %d %d", number, clock, count, inversions);
      if (fields != 4 || number < 0 || number >= PORTS || listed[number] || count < 1) begin
        $fatal(1, "FAIL scan shift: unparsed line in %s: %s", record, line);
      end
      if (clock != "core_clk" && clock != "ring_clk") begin
        $fatal(1, "FAIL scan shift: chain %0d names clock %s", number, clock);
      end
      listed[number]  = 1'b1;
      length[number]  = count;
      invert[number]  = inversions[0];
      on_ring[number] = (clock == "ring_clk");
      chains++;
      flops += count;
    end
    $fclose(file);
    if (chains == 0) begin
      $fatal(1, "FAIL scan shift: %s lists no chain", record);
    end
  endtask

  function automatic bit pattern_bit(int n);
    return (n < PATTERN_BITS) ? PATTERN[PATTERN_BITS - 1 - n] : 1'b0;
  endfunction

  // One chain: the bit presented before edge n must be seen at scan_out
  // after edge n + length - 1, and nothing known before that edge.
  task automatic shift_chain(int k);
    int   cycles;
    int   m;
    logic seen;
    logic expected;

    cycles = length[k] - 1 + PATTERN_BITS;
    scan_in[k] = pattern_bit(0);
    for (int n = 0; n < cycles; n++) begin
      if (on_ring[k]) begin
        @(posedge ring_clk);
        @(negedge ring_clk);
      end else begin
        @(posedge core_clk);
        @(negedge core_clk);
      end
      seen = scan_out[k];
      m    = n - (length[k] - 1);
      if (m < 0) begin
        if (!$isunknown(seen)) begin
          if (errors[k] < 3) begin
            $display("chain %0d: scan_out known (%b) after %0d shifts, before the chain length %0d", k, seen, n + 1, length[k]);
          end
          errors[k]++;
        end
      end else begin
        expected = pattern_bit(m) ^ invert[k];
        if (seen !== expected) begin
          if (errors[k] < 3) begin
            $display("chain %0d: pattern bit %0d seen as %b after %0d shifts, expected %b", k, m, seen, n + 1, expected);
          end
          errors[k]++;
        end
      end
      scan_in[k] = pattern_bit(n + 1);
    end
  endtask

  // Run every listed chain at once
  initial begin
    int failed;

    scan_en = 1'b1;
    scan_in = '0;
    read_record();
    for (int k = 0; k < PORTS; k++) begin
      if (listed[k]) begin
        automatic int chain = k;
        fork
          shift_chain(chain);
        join_none
      end
    end
    wait fork;

    failed = 0;
    for (int k = 0; k < PORTS; k++) begin
      if (listed[k]) begin
        $display("chain %3d %s %5d flops  parity %0d  %s", k, on_ring[k] ? "ring_clk" : "core_clk",
                 length[k], invert[k], errors[k] ? "FAIL" : "pass");
        failed += (errors[k] != 0);
      end
    end
    if (failed) begin
      $error("FAIL scan shift: %0d of %0d chains wrong (%0d flops listed in %s)", failed, chains, flops, record);
    end else begin
      $display("PASS scan shift: %0d chains, %0d flops, every pattern bit at scan_out after the chain length with its parity", chains, flops);
    end
    $finish;
  end

endmodule

// Partition level
module scan_shift_port_tb;

  logic        core_clk;
  logic        ring_clk;
  logic        scan_en;
  logic [10:0] scan_in;
  wire  [10:0] scan_out;

  scan_shift_bench #(.PORTS(11)) u_bench (.*);

  oduxc_port u_dut (
    .core_clk (core_clk),
    .ring_clk (ring_clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule

// Top level
module scan_shift_top_tb;

  logic        core_clk;
  logic        ring_clk;
  logic        scan_en;
  logic [68:0] scan_in;
  wire  [68:0] scan_out;

  scan_shift_bench #(.PORTS(69)) u_bench (.*);

  oduxc u_dut (
    .core_clk (core_clk),
    .ring_clk (ring_clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
