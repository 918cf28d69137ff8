diff -ru a/rtl/top/iwc_reg_core.v b/rtl/top/iwc_reg_core.v
--- a/rtl/top/iwc_reg_core.v
+++ b/rtl/top/iwc_reg_core.v
@@ -162,8 +162,6 @@
     if (!rst_n) begin
       armed <= 1'b0;
       core_ack <= 1'b0;
-      core_err <= 1'b0;
-      core_rdata <= 32'd0;
       flush_start <= 1'b0;
       cfg_predict_en <= 1'b1;
       cfg_dead_thresh <= THRESH_RESET;
@@ -172,8 +170,6 @@
       flush_start <= 1'b0;
       if (serve) begin
         core_ack <= 1'b1;
-        core_err <= refuse;
-        core_rdata <= (refuse | port_write) ? 32'd0 : value;
         if (~refuse & port_write & (port_index == CONTROL)) begin
           cfg_predict_en <= port_wdata[0];
           cfg_dead_thresh <= port_wdata[4:1];
@@ -186,4 +182,15 @@
     end
   end
 
+  // SERVED ERROR AND DATA
+  // These have no reset and change only when a request is served, so that
+  // they hold from one serve to the next: the register side may still take
+  // them after a core reset has cleared the acknowledge behind its
+  // synchronizer.
+  always @(posedge clk)
+    if (rst_n && serve) begin
+      core_err <= refuse;
+      core_rdata <= (refuse | port_write) ? 32'd0 : value;
+    end
+
 endmodule
