// ----------------------------------------------------------------------
// oduxc_line_source.sv        HO line source with tagged GMP tributaries
// ----------------------------------------------------------------------
module oduxc_line_source
  import oduxc_model_pkg::*;
  import oduxc_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk,
  output logic [127:0] rx_data,
  output logic         rx_valid,
  output logic         rx_frame,
  output logic         rx_mframe
);

  int  word_index;
  int  frame_index;
  bit  extra_due;
  int  acc     [T];
  int  cm_cur  [T];
  int  cm_next [T];

  function automatic logic [127:0] noise();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  initial begin
    rx_data   = '0;
    rx_valid  = 1'b0;
    rx_frame  = 1'b0;
    rx_mframe = 1'b0;
    word_index  = 0;
    frame_index = 0;
    extra_due   = 1'b0;
    for (int t = 0; t < T; t++) begin
      acc[t]     = 0;
      cm_cur[t]  = 0;
      cm_next[t] = 0;
    end
  end

  // ======================================================================
  // Overhead word of frame f
  // ======================================================================
  function automatic logic [127:0] overhead_word(int f);
    int          t;
    int          period;
    int          cm;
    logic [127:0] word;
    t = src_slot_trib[PORT][f];
    if (t < 0 || src_first[PORT][t] != f)
      return noise();
    period = src_slots[PORT][t] * T;
    cm     = src_cm_plan[PORT][t];
    case (src_bad_jc[PORT][t])
      JC_BAD_CRC: begin
        word       = jc_pack((cm + 5) % (period + 1), $urandom_range(0, 255));
        word[31:24] = ~word[31:24];
        cm_next[t] = cm_cur[t];
        src_bad_sent[PORT]++;
      end
      JC_CM_RANGE: begin
        word       = jc_pack(period + 1 + $urandom_range(0, 20), $urandom_range(0, 255));
        cm_next[t] = cm_cur[t];
        src_bad_sent[PORT]++;
      end
      default: begin
        word       = jc_pack(cm, $urandom_range(0, 255));
        cm_next[t] = cm;
      end
    endcase
    src_bad_jc[PORT][t] = JC_GOOD;
    src_cm_hist[PORT][t][2] = src_cm_hist[PORT][t][1];
    src_cm_hist[PORT][t][1] = src_cm_hist[PORT][t][0];
    src_cm_hist[PORT][t][0] = cm_next[t];
    word[127:32] = noise();
    return word;
  endfunction

  // ======================================================================
  // Payload word of slot s
  // ======================================================================
  function automatic logic [127:0] payload_word(int s);
    int t;
    int period;
    bit data;
    t = src_slot_trib[PORT][s];
    if (t < 0)
      return noise();
    period = src_slots[PORT][t] * T;
    data   = gmp_data(acc[t], cm_cur[t], period);
    acc[t] = gmp_next(acc[t], cm_cur[t], period);
    if (!data)
      return '0;
    src_written[PORT][t]++;
    src_record(PORT, t, src_seq[PORT][t]);
    src_seq[PORT][t]++;
    return data_word(PORT, t, src_seq[PORT][t] - 1);
  endfunction

  // ======================================================================
  // Word stream
  // ======================================================================
  always @(posedge clk) begin
    logic [127:0] word;
    bit           gap;
    gap = src_start[PORT] < 0 || cycle < src_start[PORT] || src_stop[PORT] ||
          (src_gap_pm[PORT] > 0 && $urandom_range(0, 999) < src_gap_pm[PORT]);
    if (gap) begin
      rx_valid  <= 1'b0;
      rx_data   <= noise();
      rx_frame  <= $urandom_range(0, 1);
      rx_mframe <= $urandom_range(0, 1);
    end else if (extra_due) begin
      extra_due <= 1'b0;
      rx_valid  <= 1'b1;
      rx_data   <= noise();
      rx_frame  <= 1'b0;
      rx_mframe <= 1'b0;
    end else begin
      if (word_index == 0) begin
        if (frame_index == 0) begin
          for (int t = 0; t < T; t++) begin
            cm_cur[t] = cm_next[t];
            acc[t]    = 0;
          end
        end
        word = overhead_word(frame_index);
      end else begin
        word = payload_word(word_index - 1);
      end
      rx_valid  <= 1'b1;
      rx_data   <= word;
      rx_frame  <= word_index == 0;
      rx_mframe <= word_index == 0 && frame_index == 0;
      if (word_index == T) begin
        word_index  <= 0;
        frame_index <= (frame_index + 1) % T;
        extra_due   <= src_extra_pm[PORT] > 0 && $urandom_range(0, 999) < src_extra_pm[PORT];
      end else begin
        word_index <= word_index + 1;
      end
    end
  end

endmodule
