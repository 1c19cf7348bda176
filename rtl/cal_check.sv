// ----------------------------------------------------------------------
// cal_check.sv                Page set check and switchover control
// ----------------------------------------------------------------------
module cal_check
  import oduxc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  mf_start,

  output logic [SLOT_BITS-1:0]  cal_slot,
  output logic [NUM_PORTS-1:0]  cal_standby,
  output logic                  cal_lock,
  output logic [NUM_PORTS-1:0]  cal_swap,
  input  logic                  cal_valid [NUM_PORTS],
  input  logic [2:0]            cal_port  [NUM_PORTS],
  input  logic [NUM_PORTS-1:0]  rx_enabled,

  output logic                  busy,
  output logic                  rejected,

  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [REG_BITS-1:0]   cfg_addr,
  input  logic [15:0]           cfg_wdata,
  output logic                  cfg_hit,
  output logic                  cfg_refused,
  output logic [15:0]           cfg_rdata
);

  localparam int T = NUM_TRIB;

  // three register stages in the partition, one here
  localparam int READ_DELAY = 4;

  typedef enum logic [1:0] {
    IDLE,
    CHECK,
    SWAP
  } check_state_t;

  check_state_t            state;
  logic [NUM_PORTS-1:0]    mask;
  logic [SLOT_BITS-1:0]    issue_slot;
  logic                    issuing;
  logic [READ_DELAY-1:0]   in_flight;
  logic [SLOT_BITS:0]      collected;
  logic                    found_conflict;
  logic                    found_disabled;
  logic                    entry_valid [NUM_PORTS];
  logic [2:0]              entry_port  [NUM_PORTS];
  logic                    entry_ready;
  logic                    slot_conflict;
  logic                    slot_disabled;

  logic switch_sel;
  logic status_sel;
  logic switch_request;
  logic switch_accept;

  assign switch_sel     = cfg_addr == REG_BITS'(0);
  assign status_sel     = cfg_addr == REG_BITS'(1);
  assign switch_request = cfg_valid & cfg_write & switch_sel;
  assign switch_accept  = switch_request & (state == IDLE) & (cfg_wdata[NUM_PORTS-1:0] != '0);

  // ====================================================================
  // Entries read from the six ports
  // ====================================================================
  always_ff @(posedge clk) begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      entry_valid[port] <= cal_valid[port];
      entry_port[port]  <= cal_port[port];
    end
  end

  always_comb begin
    slot_conflict = 1'b0;
    slot_disabled = 1'b0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (entry_valid[port]) begin
        if (entry_port[port] >= 3'(NUM_PORTS) || !rx_enabled[entry_port[port]]) begin
          slot_disabled = 1'b1;
        end
        for (int other = port + 1; other < NUM_PORTS; other++) begin
          if (entry_valid[other] && entry_port[other] == entry_port[port]) begin
            slot_conflict = 1'b1;
          end
        end
      end
    end
  end

  assign entry_ready = in_flight[READ_DELAY-1];

  // ====================================================================
  // Check sequence
  // ====================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= IDLE;
      mask           <= '0;
      issue_slot     <= '0;
      issuing        <= 1'b0;
      in_flight      <= '0;
      collected      <= '0;
      found_conflict <= 1'b0;
      found_disabled <= 1'b0;
      rejected       <= 1'b0;
      cal_lock       <= 1'b0;
      cal_swap       <= '0;
    end else begin
      in_flight <= {in_flight[READ_DELAY-2:0], issuing};
      cal_swap  <= '0;
      case (state)
        IDLE: begin
          if (switch_accept) begin
            state          <= CHECK;
            mask           <= cfg_wdata[NUM_PORTS-1:0];
            issue_slot     <= '0;
            issuing        <= 1'b1;
            collected      <= '0;
            found_conflict <= 1'b0;
            found_disabled <= 1'b0;
            rejected       <= 1'b0;
            cal_lock       <= 1'b1;
          end
        end
        CHECK: begin
          if (issuing) begin
            if (issue_slot == SLOT_BITS'(T - 1)) begin
              issuing <= 1'b0;
            end else begin
              issue_slot <= issue_slot + 1'b1;
            end
          end
          if (entry_ready) begin
            collected      <= collected + 1'b1;
            found_conflict <= found_conflict | slot_conflict;
            found_disabled <= found_disabled | slot_disabled;
          end
          if (collected == (SLOT_BITS + 1)'(T)) begin
            if (found_conflict || found_disabled) begin
              rejected <= 1'b1;
              cal_lock <= 1'b0;
              state    <= IDLE;
            end else begin
              state <= SWAP;
            end
          end
        end
        default: begin
          if (mf_start) begin
            cal_swap <= mask;
            cal_lock <= 1'b0;
            state    <= IDLE;
          end
        end
      endcase
    end
  end

  assign busy        = state != IDLE;
  assign cal_slot    = issue_slot;
  assign cal_standby = mask;

  // ====================================================================
  // Register read
  // ====================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_hit     <= 1'b0;
      cfg_refused <= 1'b0;
      cfg_rdata   <= '0;
    end else begin
      cfg_hit     <= cfg_valid & (switch_sel | (status_sel & ~cfg_write));
      cfg_refused <= switch_request & ~switch_accept;
      cfg_rdata   <= '0;
      if (switch_sel) begin
        cfg_rdata <= {10'd0, mask};
      end
      if (status_sel) begin
        cfg_rdata <= {12'd0, found_disabled, found_conflict, rejected, busy};
      end
    end
  end

endmodule
