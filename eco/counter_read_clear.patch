--- a/rtl/mf_timing.sv
+++ b/rtl/mf_timing.sv
@@ -72,8 +72,8 @@
       cfg_hit     <= 1'b0;
       cfg_rdata   <= '0;
     end else begin
-      if (cfg_valid && cfg_write && count_sel) begin
-        error_count <= '0;
+      if (cfg_valid && count_sel) begin
+        error_count <= {15'd0, misplaced | missing};
       end else if ((misplaced || missing) && error_count != 16'hFFFF) begin
         error_count <= error_count + 1'b1;
       end
--- a/rtl/oduxc_port.sv
+++ b/rtl/oduxc_port.sv
@@ -157,14 +157,14 @@
         tx_enable <= cfg_wdata[1];
       end
 
-      if (cfg_valid && cfg_write && slip_sel) begin
-        slip_count <= '0;
+      if (cfg_valid && slip_sel) begin
+        slip_count <= {15'd0, slip};
       end else if (slip && slip_count != 16'hFFFF) begin
         slip_count <= slip_count + 1'b1;
       end
 
-      if (cfg_valid && cfg_write && crc_sel) begin
-        crc_count <= '0;
+      if (cfg_valid && crc_sel) begin
+        crc_count <= {15'd0, crc_error};
       end else if (crc_error && crc_count != 16'hFFFF) begin
         crc_count <= crc_count + 1'b1;
       end
