diff -ru a/rtl/top/iwc_output_queue.v b/rtl/top/iwc_output_queue.v
--- a/rtl/top/iwc_output_queue.v
+++ b/rtl/top/iwc_output_queue.v
@@ -17,7 +17,8 @@
   input  wire             port_ready,
   output reg  [WIDTH-1:0] port_payload,
   output wire             accept,
-  output reg  [7:0]       accept_return  // one-hot slice, to the stations
+  output reg  [7:0]       accept_return, // one-hot slice, to the stations
+  output reg              stall          // valid and not ready one cycle ago
 );
 
   // CHECKS ARMED
@@ -106,6 +107,7 @@
       stored <= 4'd0;
       port_valid <= 1'b0;
       accept_return <= 8'h00;
+      stall <= 1'b0;
     end else begin
       if (store_write)
         write_ptr <= {write_ptr[STORE-2:0], write_ptr[STORE-1]};
@@ -114,6 +116,7 @@
       stored <= stored + {3'b000, store_write} - {3'b000, store_read};
       port_valid <= load | (port_valid & ~port_ready);
       accept_return <= {8{accept}} & (8'h01 << port_slice);
+      stall <= port_valid & ~port_ready;
     end
   end
 
diff -ru a/rtl/top/iwc_reg_core.v b/rtl/top/iwc_reg_core.v
--- a/rtl/top/iwc_reg_core.v
+++ b/rtl/top/iwc_reg_core.v
@@ -24,7 +24,11 @@
   input  wire        lines_in1,
   input  wire        drain_llc,
   input  wire        drain_mem,
-  input  wire        feedback
+  input  wire        feedback,
+
+  // drain port stalls, registered beside the port registers
+  input  wire        stall_llc,
+  input  wire        stall_mem
 );
 
   // REQUEST
@@ -52,6 +56,8 @@
   wire [31:0] drains_llc;
   wire [31:0] drains_mem;
   wire [31:0] feedback_count;
+  wire [31:0] stalls_llc;
+  wire [31:0] stalls_mem;
 
   always @(posedge clk) begin
     if (!rst_n) begin
@@ -95,6 +101,21 @@
     .count (feedback_count)
   );
 
+  // The stall inputs are registers already, so they are counted as they come.
+  iwc_event_counter u_stalls_llc (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .step  ({1'b0, stall_llc}),
+    .count (stalls_llc)
+  );
+
+  iwc_event_counter u_stalls_mem (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .step  ({1'b0, stall_mem}),
+    .count (stalls_mem)
+  );
+
   // DECODE
   localparam [3:0] CONTROL = 4'h4;
   localparam [3:0] FLUSH = 4'h5;
@@ -102,6 +123,8 @@
   localparam [3:0] DRAINS_LLC = 4'h9;
   localparam [3:0] DRAINS_MEM = 4'ha;
   localparam [3:0] FEEDBACK = 4'hb;
+  localparam [3:0] LLC_STALLS = 4'hc;
+  localparam [3:0] MEM_STALLS = 4'hd;
   reg  [31:0] value;
   reg         known;
   reg         writable;
@@ -124,6 +147,8 @@
       DRAINS_LLC: value = drains_llc;
       DRAINS_MEM: value = drains_mem;
       FEEDBACK: value = feedback_count;
+      LLC_STALLS: value = stalls_llc;
+      MEM_STALLS: value = stalls_mem;
       default: known = 1'b0;
     endcase
   end
diff -ru a/rtl/top/iwc_reg_port.v b/rtl/top/iwc_reg_port.v
--- a/rtl/top/iwc_reg_port.v
+++ b/rtl/top/iwc_reg_port.v
@@ -50,7 +50,8 @@
 
   assign is_id = reg_addr == 8'h00;
   assign is_status = reg_addr == 8'h04;
-  assign is_core = (reg_addr == 8'h10) | (reg_addr == 8'h14) | (reg_addr == 8'h20) | (reg_addr == 8'h24) | (reg_addr == 8'h28) | (reg_addr == 8'h2c);
+  assign is_core = (reg_addr == 8'h10) | (reg_addr == 8'h14) | (reg_addr == 8'h20) | (reg_addr == 8'h24) | (reg_addr == 8'h28) | (reg_addr == 8'h2c) |
+                   (reg_addr == 8'h30) | (reg_addr == 8'h34);
   assign port_rdata = is_id ? ID_VALUE : {31'd0, ~busy_seen};
 
   // HANDSHAKE
diff -ru a/rtl/top/iwc_top.v b/rtl/top/iwc_top.v
--- a/rtl/top/iwc_top.v
+++ b/rtl/top/iwc_top.v
@@ -765,6 +765,8 @@
   // DRAIN SCHEDULER
   wire       port_accept_llc;
   wire       port_accept_mem;
+  wire       port_stall_llc;
+  wire       port_stall_mem;
   wire       arrive_llc;
   wire [2:0] arrive_llc_slice;
   wire       arrive_mem;
@@ -801,7 +803,8 @@
     .port_ready    (llc_ready),
     .port_payload  ({llc_sig, llc_addr, llc_data}),
     .accept        (port_accept_llc),
-    .accept_return (accept_llc)
+    .accept_return (accept_llc),
+    .stall         (port_stall_llc)
   );
 
   iwc_output_queue #(
@@ -818,7 +821,8 @@
     .port_ready    (mem_ready),
     .port_payload  ({mem_addr, mem_data}),
     .accept        (port_accept_mem),
-    .accept_return (accept_mem)
+    .accept_return (accept_mem),
+    .stall         (port_stall_mem)
   );
 
   // FEEDBACK
@@ -889,6 +893,8 @@
     .lines_in1       (push1),
     .drain_llc       (port_accept_llc),
     .drain_mem       (port_accept_mem),
+    .stall_llc       (port_stall_llc),
+    .stall_mem       (port_stall_mem),
     .feedback        (fb_push)
   );
 
