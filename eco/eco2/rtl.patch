--- a/rtl/top/top_register_file.sv
+++ b/rtl/top/top_register_file.sv
@@ -83,6 +83,7 @@
   logic       core_reset_flag;
   logic       error_flag;
   logic       error_count;
+  logic       overrun_flag;
   logic [3:0] diff_shift;
   logic [3:0] written_dwell;
 
@@ -203,6 +204,17 @@
     end
   end
 
+  // Sticky overrun, set by the same step as OVERRUNS and ahead of a clear
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      overrun_flag <= 1'b0;
+    end else if (overrun) begin
+      overrun_flag <= 1'b1;
+    end else if (strobe && (word[7:0] == 8'h02) && data[7]) begin
+      overrun_flag <= 1'b0;
+    end
+  end
+
   // Local read data
   logic [31:0] local_data;
 
@@ -212,7 +224,7 @@
       case (word[7:0])
         8'h00:   local_data = ID_VALUE;
         8'h01:   local_data = {12'd0, diff_shift, 4'd0, dwell_shift, 7'd0, enable};
-        8'h02:   local_data = {25'd0, error_flag, half_draining, half_open, sweeping, core_reset_flag};
+        8'h02:   local_data = {24'd0, overrun_flag, error_flag, half_draining, half_open, sweeping, core_reset_flag};
         8'h03:   local_data = {16'd0, line_number};
         8'h04:   local_data = counter[0];
         8'h05:   local_data = counter[1];
