// ----------------------------------------------------------------------
// ring_head.sv                Register ring entry and exit
// ----------------------------------------------------------------------
module ring_head
  import oduxc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic [RING_BITS-1:0]  host_in_data,
  input  logic                  host_in_valid,
  output logic [RING_BITS-1:0]  host_out_data,
  output logic                  host_out_valid,

  output logic [RING_BITS-1:0]  ring_out_data,
  output logic                  ring_out_valid,
  input  logic [RING_BITS-1:0]  ring_in_data,
  input  logic                  ring_in_valid
);

  // ====================================================================
  // Host side
  // ====================================================================
  logic [RING_BITS-1:0] host_data;
  logic                 host_valid;
  logic                 host_previous_header;
  logic                 host_header;
  logic                 outstanding;
  logic                 forward_data;
  logic                 reply_pending;
  logic                 reply_write;
  logic [REG_BITS-1:0]  reply_addr;
  logic                 reply_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      host_valid <= 1'b0;
    end else begin
      host_valid <= host_in_valid;
    end
    host_data <= host_in_data;
  end

  assign host_header = host_valid & ~host_previous_header;

  // ====================================================================
  // Return side
  // ====================================================================
  logic                 return_previous_header;
  logic                 return_header;
  logic                 return_unanswered;
  logic                 convert_data;
  logic [RING_BITS-1:0] return_word;
  logic                 delay_valid [2];
  logic                 delay_last  [2];
  logic [RING_BITS-1:0] delay_data  [2];
  logic [1:0]           response_sent;

  assign return_header     = ring_in_valid & ~return_previous_header;
  assign return_unanswered = return_header & ~ring_in_data[15];

  always_comb begin
    return_word = ring_in_data;
    if (return_unanswered) begin
      return_word = {1'b1, ring_in_data[14], 1'b1, 2'b00, ring_in_data[REG_BITS-1:0]};
    end else if (convert_data) begin
      return_word = '0;
    end
  end

  // ====================================================================
  // Sequencing
  // ====================================================================
  // One access may be outstanding. A request that arrives behind it is
  // answered with an error so that it can never overtake the first.
  always_ff @(posedge clk) begin
    if (rst) begin
      host_previous_header   <= 1'b0;
      return_previous_header <= 1'b0;
      outstanding            <= 1'b0;
      forward_data           <= 1'b0;
      convert_data           <= 1'b0;
      reply_pending          <= 1'b0;
      reply_write            <= 1'b0;
      reply_addr             <= '0;
      reply_second           <= 1'b0;
      ring_out_valid         <= 1'b0;
      ring_out_data          <= '0;
      delay_valid[0]         <= 1'b0;
      delay_valid[1]         <= 1'b0;
      delay_last[0]          <= 1'b0;
      delay_last[1]          <= 1'b0;
      response_sent          <= '0;
      delay_data[0]          <= '0;
      delay_data[1]          <= '0;
      host_out_valid         <= 1'b0;
      host_out_data          <= '0;
    end else begin
      host_previous_header   <= host_header;
      return_previous_header <= return_header;
      forward_data           <= 1'b0;
      convert_data           <= return_unanswered;

      // The access ends once the host has had a cycle to take its second
      // response word, so a request sampled with that word is refused.
      response_sent <= {response_sent[0], delay_valid[1] & delay_last[1]};
      if (response_sent[1]) begin
        outstanding <= 1'b0;
      end

      // requests into the ring
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
      if (host_header) begin
        if (!outstanding) begin
          outstanding    <= 1'b1;
          forward_data   <= 1'b1;
          ring_out_valid <= 1'b1;
          ring_out_data  <= {1'b0, host_data[14:0]};
        end else begin
          if (!reply_pending) begin
            reply_pending <= 1'b1;
            reply_write   <= host_data[14];
            reply_addr    <= host_data[REG_BITS-1:0];
          end
        end
      end else if (host_valid && forward_data) begin
        ring_out_valid <= 1'b1;
        ring_out_data  <= host_data;
      end

      // responses out of the ring, through two stages
      delay_valid[0] <= ring_in_valid;
      delay_last[0]  <= ring_in_valid & ~return_header;
      delay_data[0]  <= return_word;
      delay_valid[1] <= delay_valid[0];
      delay_last[1]  <= delay_last[0];
      delay_data[1]  <= delay_data[0];

      // refusal replies fill the gaps
      if (delay_valid[1]) begin
        host_out_valid <= 1'b1;
        host_out_data  <= delay_data[1];
      end else if (reply_second) begin
        host_out_valid <= 1'b1;
        host_out_data  <= '0;
        reply_second   <= 1'b0;
        reply_pending  <= 1'b0;
      end else if (reply_pending && !delay_valid[0]) begin
        host_out_valid <= 1'b1;
        host_out_data  <= {1'b1, reply_write, 1'b1, 2'b00, reply_addr};
        reply_second   <= 1'b1;
      end else begin
        host_out_valid <= 1'b0;
        host_out_data  <= '0;
      end
    end
  end

endmodule
