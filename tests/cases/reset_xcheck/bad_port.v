// ----------------------------------------------------------------------
// bad_port.v                  Partition netlist with unreset controls
// ----------------------------------------------------------------------
module oduxc_port (core_clk, ring_clk, core_rst, ring_rst, tx_valid, tx_frame, tx_mframe,
    rdq_out_valid, rdd_out_valid, cal_valid, stat_slip, stat_crc_err, stat_rx_en, stat_tx_en,
    stat_page, ring_out_valid);
 input core_clk;
 input ring_clk;
 input core_rst;
 input ring_rst;
 output tx_valid;
 output tx_frame;
 output tx_mframe;
 output rdq_out_valid;
 output rdd_out_valid;
 output cal_valid;
 output stat_slip;
 output stat_crc_err;
 output stat_rx_en;
 output stat_tx_en;
 output stat_page;
 output ring_out_valid;
 wire low;
 wire page_n;
 wire ring_n;

 TIELOx1_ASAP7_75t_R tie (.L(low));
 BUFx2_ASAP7_75t_R b0 (.A(low), .Y(tx_valid));
 BUFx2_ASAP7_75t_R b1 (.A(low), .Y(tx_frame));
 BUFx2_ASAP7_75t_R b2 (.A(low), .Y(tx_mframe));
 BUFx2_ASAP7_75t_R b3 (.A(low), .Y(rdq_out_valid));
 BUFx2_ASAP7_75t_R b4 (.A(low), .Y(rdd_out_valid));
 BUFx2_ASAP7_75t_R b5 (.A(low), .Y(stat_slip));
 BUFx2_ASAP7_75t_R b6 (.A(low), .Y(stat_crc_err));
 BUFx2_ASAP7_75t_R b7 (.A(low), .Y(stat_rx_en));
 BUFx2_ASAP7_75t_R b8 (.A(low), .Y(stat_tx_en));

 // stat_page toggles from an unknown start; cal_valid is not driven
 DFFHQNx1_ASAP7_75t_R page (.CLK(core_clk), .D(stat_page), .QN(page_n));
 INVx1_ASAP7_75t_R page_out (.A(page_n), .Y(stat_page));

 // ring_out_valid toggles from an unknown start
 DFFHQNx1_ASAP7_75t_R ring (.CLK(ring_clk), .D(ring_n), .QN(ring_n));
 BUFx2_ASAP7_75t_R ring_out (.A(ring_n), .Y(ring_out_valid));
endmodule
