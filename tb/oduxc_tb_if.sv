// ----------------------------------------------------------------------
// oduxc_tb_if.sv              Clocks, resets, ring and OAM of the bench
// ----------------------------------------------------------------------
interface oduxc_tb_if;
  logic        core_clk;
  logic        ring_clk;
  logic        rst_n;
  logic        ring_rst_n;
  logic [15:0] ring_in_data;
  logic        ring_in_valid;
  logic        oam_cal_busy;
  logic        oam_cal_reject;
  logic [5:0]  oam_page;
endinterface
