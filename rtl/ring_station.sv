// ----------------------------------------------------------------------
// ring_station.sv             Register ring stop and core handshake
// ----------------------------------------------------------------------
module ring_station
  import oduxc_pkg::*;
(
  input  logic                  ring_clk,
  input  logic                  ring_rst,
  input  logic                  core_clk,
  input  logic                  core_rst,

  input  logic [RING_BITS-1:0]  ring_in_data,
  input  logic                  ring_in_valid,
  output logic [RING_BITS-1:0]  ring_out_data,
  output logic                  ring_out_valid,

  output logic                  cfg_valid,
  output logic                  cfg_write,
  output logic [REG_BITS-1:0]   cfg_addr,
  output logic [15:0]           cfg_wdata,
  input  logic                  cfg_hit,
  input  logic                  cfg_refused,
  input  logic [15:0]           cfg_rdata
);

  // ====================================================================
  // Ring side
  // ====================================================================
  typedef enum logic [2:0] {
    IDLE,
    TAKE_DATA,
    PENDING,
    WAIT_ACK,
    SEND_HEADER,
    SEND_DATA
  } ring_state_t;

  ring_state_t          ring_state;
  logic                 request_level;
  logic                 ack_seen;
  logic                 core_ready;
  logic [1:0]           wait_count;
  logic                 previous_header;
  logic                 reply_error;
  logic [15:0]          reply_data;

  // held for the core side, never reset
  logic                 hold_write;
  logic [REG_BITS-1:0]  hold_addr;
  logic [15:0]          hold_wdata;

  // Core side results. They are not reset and change only with a rising
  // acknowledge, so the ring side can take them whenever it sees the
  // acknowledge, also while or after the core side is reset.
  logic                 ack_level;
  logic                 armed;
  logic                 core_error;
  logic [15:0]          core_rdata;

  sync_bit u_sync_ack (
    .clk      (ring_clk),
    .data_in  (ack_level),
    .data_out (ack_seen)
  );

  sync_bit u_sync_core_ready (
    .clk      (ring_clk),
    .data_in  (armed),
    .data_out (core_ready)
  );

  // word classification
  logic in_header;
  logic in_request;
  logic for_station;

  assign in_header   = ring_in_valid & ~previous_header;
  assign in_request  = in_header & ~ring_in_data[15];
  assign for_station = in_request & (ring_in_data[13:11] == 3'd0) & (ring_state == IDLE);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      previous_header <= 1'b0;
    end else begin
      previous_header <= in_header;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (for_station) begin
      hold_write <= ring_in_data[14];
      hold_addr  <= ring_in_data[REG_BITS-1:0];
    end
    if (ring_state == TAKE_DATA) begin
      hold_wdata <= ring_in_data;
    end
  end

  // access sequence
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_state    <= IDLE;
      request_level <= 1'b0;
      reply_error   <= 1'b0;
      reply_data    <= '0;
    end else begin
      case (ring_state)
        IDLE: begin
          if (for_station) begin
            ring_state <= TAKE_DATA;
          end
        end
        TAKE_DATA: begin
          if (!core_ready) begin
            reply_error <= 1'b1;
            reply_data  <= '0;
            ring_state  <= SEND_HEADER;
          end else begin
            ring_state <= PENDING;
          end
        end
        PENDING: begin
          if (!core_ready) begin
            reply_error <= 1'b1;
            reply_data  <= '0;
            ring_state  <= SEND_HEADER;
          end else if (!ack_seen) begin
            request_level <= 1'b1;
            wait_count    <= 2'd0;
            ring_state    <= WAIT_ACK;
          end
        end
        // The armed level seen in the first three cycles may predate the
        // request, and a core side re-armed before it saw the request still
        // executes it. From the fourth cycle an unarmed core side has seen
        // the request and stays unarmed until it falls, so the error is safe.
        WAIT_ACK: begin
          if (wait_count != 2'd3) begin
            wait_count <= wait_count + 2'd1;
          end
          if (ack_seen) begin
            request_level <= 1'b0;
            reply_error   <= core_error;
            reply_data    <= core_error ? 16'd0 : (hold_write ? hold_wdata : core_rdata);
            ring_state    <= SEND_HEADER;
          end else if (!core_ready && wait_count == 2'd3) begin
            request_level <= 1'b0;
            reply_error   <= 1'b1;
            reply_data    <= '0;
            ring_state    <= SEND_HEADER;
          end
        end
        SEND_HEADER: begin
          ring_state <= SEND_DATA;
        end
        default: begin
          ring_state <= IDLE;
        end
      endcase
    end
  end

  // ring output, one register per stop
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else if (ring_state == SEND_HEADER) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= {1'b1, hold_write, reply_error, 2'b00, hold_addr};
    end else if (ring_state == SEND_DATA) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= reply_data;
    end else if (for_station || ring_state == TAKE_DATA) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else if (in_request) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= {ring_in_data[15:14], ring_in_data[13:11] - 3'd1, ring_in_data[REG_BITS-1:0]};
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data  <= ring_in_data;
    end
  end

  // ====================================================================
  // Core side
  // ====================================================================
  logic request_seen;
  logic [1:0] exec_step;

  sync_bit u_sync_request (
    .clk      (core_clk),
    .data_in  (request_level),
    .data_out (request_seen)
  );

  // An access runs once per request level. After its own reset the core
  // side stays unarmed until it has seen the level low, so a level left
  // high from before the reset is never executed again. The ring side
  // sees the core side unarmed and answers that access with an error.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ack_level <= 1'b0;
      armed     <= 1'b0;
      exec_step <= 2'd0;
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= 1'b0;
      case (exec_step)
        2'd0: begin
          if (!request_seen) begin
            armed     <= 1'b1;
            ack_level <= 1'b0;
          end else if (!ack_level && armed) begin
            exec_step <= 2'd1;
          end
        end
        2'd1: begin
          cfg_valid <= 1'b1;
          exec_step <= 2'd2;
        end
        2'd2: begin
          exec_step <= 2'd3;
        end
        default: begin
          ack_level <= 1'b1;
          exec_step <= 2'd0;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (exec_step == 2'd3) begin
      core_error <= ~cfg_hit | cfg_refused;
      core_rdata <= cfg_rdata;
    end
  end

  // held access, copied into the core domain while the request is high
  always_ff @(posedge core_clk) begin
    if (exec_step == 2'd0 && request_seen && !ack_level && armed) begin
      cfg_write <= hold_write;
      cfg_addr  <= hold_addr;
      cfg_wdata <= hold_wdata;
    end
  end

endmodule
