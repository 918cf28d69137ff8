diff -ru a/tb/iwc_tb.sv b/tb/iwc_tb.sv
--- a/tb/iwc_tb.sv
+++ b/tb/iwc_tb.sv
@@ -1443,10 +1443,108 @@
       expect_read(REG_CONTROL, CONTROL_RESET, 1'b0, "CONTROL after a short core reset");
     end
 
+    // core resets swept over the acknowledge of a core access
+    core_reset_ack_sweep();
+
     // traffic after the short resets
     for (int n = 0; n < 200; n++) send(n % 2, line_addr(pick(SLICES), pick(4), 32'h00F3_0000 + pick(12)), SIG_LIVE);
   endtask
 
+  // CORE RESET OVER AN ACKNOWLEDGE
+  // A three-edge core reset lands before the core serves the access, after it served
+  // it with the acknowledge still in the clk_reg synchronizer, or after reg_ack. The
+  // access ends refused (reg_err 1, data 0) or as the core served it. The access
+  // before each is a CONTROL write (reg_err 0, data 0), so stale values show too.
+  localparam bit [31:0] CONTROL_HELD = 32'h0000_00F1;
+  localparam int ACK_RESET_FIRST = 4;    // before the port passes the request on
+  localparam int ACK_RESET_LAST = 36;    // after reg_ack
+
+  task automatic core_reset_ack_access(input bit write, input int start, output bit [31:0] value,
+                                       output bit err, output bit before_ack);
+    bit     aborted;
+    longint request_cycle, ack_cycle;
+    fork
+      reg_access(write, write ? REG_LINES_IN : REG_CONTROL, write ? 32'hFFFF_FFFF : 32'h0, value, err, aborted,
+                 request_cycle, ack_cycle);
+      begin
+        wait (reg_req);
+        repeat (start) @(posedge clk_core);
+        #(period_ns / 4.0);
+        rst_core_n = 1'b0;
+        repeat (3) @(posedge clk_core);
+        // the core's registers take the reset here
+        before_ack = reg_req && !reg_ack;
+        #(period_ns / 4.0);
+        rst_core_n = 1'b1;
+      end
+    join
+    if (aborted) fail($sformatf("core reset %0d cycles after the request: the access was cut", start));
+    repeat (3) @(posedge clk_reg);  // the core's busy flag reaches PORT_STATUS
+    wait_core_ready();
+    expect_read(REG_CONTROL, CONTROL_RESET, 1'b0, "CONTROL after a core reset around an acknowledge");
+    expect_write(REG_CONTROL, CONTROL_HELD, 1'b0, "CONTROL after a core reset around an acknowledge");
+  endtask
+
+  // Outcomes by start: r refused, w reg_err 0 after a reset before reg_ack (the
+  // window), a acknowledged before the reset; upper case for a wrong end.
+  task automatic core_reset_ack_sweep();
+    int        read_refused = 0, read_window = 0, read_acked = 0, read_wrong = 0;
+    int        write_window = 0, write_acked = 0, write_taken = 0;
+    string     reads = "", writes = "", summary;
+    bit [31:0] value;
+    bit        err, before_ack;
+
+    expect_write(REG_CONTROL, CONTROL_HELD, 1'b0, "CONTROL before the core resets");
+    for (int start = ACK_RESET_FIRST; start <= ACK_RESET_LAST; start++) begin
+      string at = $sformatf("core reset %0d cycles after the request", start);
+      string outcome;
+      core_reset_ack_access(1'b0, start, value, err, before_ack);
+      if (err) begin
+        read_refused++;
+        outcome = (value != 32'h0 || !before_ack) ? "R" : "r";
+        if (value != 32'h0) fail($sformatf("%s: refused CONTROL read returned %h", at, value));
+        if (!before_ack)
+          fail($sformatf("%s: CONTROL read acknowledged before the reset took effect ended with reg_err 1", at));
+      end else begin
+        if (before_ack) read_window++;
+        else read_acked++;
+        outcome = before_ack ? "w" : "a";
+        if (value != CONTROL_HELD) begin
+          read_wrong++;
+          outcome = outcome.toupper();
+          fail($sformatf("%s: CONTROL read ended with reg_err 0 and data %h, CONTROL held %h", at, value,
+                         CONTROL_HELD));
+        end
+      end
+      reads = {reads, outcome};
+
+      core_reset_ack_access(1'b1, start, value, err, before_ack);
+      if (!err) begin
+        write_taken++;
+        outcome = "W";
+        fail($sformatf("%s: write to read-only LINES_IN ended with reg_err 0", at));
+      end else begin
+        if (before_ack) write_window++;
+        else write_acked++;
+        outcome = before_ack ? "r" : "a";
+      end
+      writes = {writes, outcome};
+    end
+    summary = $sformatf("%s: core resets %0d to %0d cycles after the request; CONTROL reads %0d refused, ", test_name,
+                        ACK_RESET_FIRST, ACK_RESET_LAST, read_refused);
+    summary = {summary, $sformatf("%0d reg_err 0 after a reset before reg_ack, %0d acknowledged before it, ",
+                                  read_window, read_acked)};
+    summary = {summary, $sformatf("%0d with wrong data; LINES_IN writes %0d refused after a reset before reg_ack, ",
+                                  read_wrong, write_window)};
+    summary = {summary, $sformatf("%0d acknowledged before it, %0d not refused", write_acked, write_taken)};
+    $display("%s", summary);
+    $display("%s: outcomes by start, reads %s, writes %s", test_name, reads, writes);
+    if (read_window == 0)
+      fail("no CONTROL read ended with reg_err 0 after a core reset that took effect before reg_ack rose");
+    if (read_refused == 0 || read_acked == 0)
+      fail("the sweep of core resets did not reach both sides of the acknowledge window");
+  endtask
+
   task automatic test_registers();
     bit [31:0] value;
     bit        err;
