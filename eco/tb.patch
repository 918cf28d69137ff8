diff -ruN a/tb/iwc_tb.sv b/tb/iwc_tb.sv
--- a/tb/iwc_tb.sv
+++ b/tb/iwc_tb.sv
@@ -12,6 +12,8 @@
   localparam bit [7:0]  REG_DRAINS_LLC  = 8'h24;
   localparam bit [7:0]  REG_DRAINS_MEM  = 8'h28;
   localparam bit [7:0]  REG_FEEDBACK    = 8'h2C;
+  localparam bit [7:0]  REG_LLC_STALLS  = 8'h30;
+  localparam bit [7:0]  REG_MEM_STALLS  = 8'h34;
   localparam bit [31:0] ID_VALUE        = 32'h4957_4301;
   localparam bit [31:0] CONTROL_RESET   = 32'h0000_0081;
 
@@ -175,6 +177,7 @@
   longint in_wait [2] = '{0, 0};  // valid and not ready
   longint channel_lines [2] = '{0, 0};
   longint out_wait [2] = '{0, 0};
+  longint drain_stalls [2] = '{0, 0};  // as out_wait, but cleared by a core reset
   longint fb_handshakes_total = 0;
   longint core_resets_seen = 0;
 
@@ -265,8 +268,14 @@
     end
 
     // outbound
-    if (llc_valid && !llc_ready) out_wait[PORT_LLC]++;
-    if (mem_valid && !mem_ready) out_wait[PORT_MEM]++;
+    if (llc_valid && !llc_ready) begin
+      out_wait[PORT_LLC]++;
+      drain_stalls[PORT_LLC]++;
+    end
+    if (mem_valid && !mem_ready) begin
+      out_wait[PORT_MEM]++;
+      drain_stalls[PORT_MEM]++;
+    end
     if (llc_valid && llc_ready) begin
       model.drain(PORT_LLC, llc_addr, llc_data, llc_sig);
       drains_llc++;
@@ -302,6 +311,8 @@
       drains_llc = 0;
       drains_mem = 0;
       feedback_in = 0;
+      drain_stalls[PORT_LLC] = 0;
+      drain_stalls[PORT_MEM] = 0;
       core_resets_seen++;
       ready_rise_cycle[0] = -1;
       ready_rise_cycle[1] = -1;
@@ -676,12 +687,14 @@
   endtask
 
   // A count read must fall between the bench's counts at the request and at the acknowledge.
+  // The stall counters count a registered copy of the port pins, so they may lag by one cycle.
   task automatic check_count(input bit [7:0] addr, input string name);
     bit [31:0] value;
     bit        err, aborted;
     longint    request_cycle, ack_cycle;
     longint    low, high;
     low = count_of(addr);
+    if ((addr == REG_LLC_STALLS || addr == REG_MEM_STALLS) && low > 0) low--;
     reg_access(1'b0, addr, 32'h0, value, err, aborted, request_cycle, ack_cycle);
     high = count_of(addr);
     if (err || aborted)
@@ -695,6 +708,8 @@
       REG_LINES_IN:   return lines_in;
       REG_DRAINS_LLC: return drains_llc;
       REG_DRAINS_MEM: return drains_mem;
+      REG_LLC_STALLS: return drain_stalls[PORT_LLC];
+      REG_MEM_STALLS: return drain_stalls[PORT_MEM];
       default:        return feedback_in;
     endcase
   endfunction
@@ -706,6 +721,38 @@
     check_count(REG_FEEDBACK, "FEEDBACK");
   endtask
 
+  // Once neither drain port stalls, both stall counters read the bench's counts exactly.
+  task automatic check_stalls(input string when);
+    core_cycles(2);
+    for (int port = 0; port < 2; port++) begin
+      bit [7:0]  addr = port == PORT_LLC ? REG_LLC_STALLS : REG_MEM_STALLS;
+      string     name = port == PORT_LLC ? "LLC_STALLS" : "MEM_STALLS";
+      longint    counted = drain_stalls[port];
+      bit [31:0] value;
+      bit        err;
+      reg_read(addr, value, err);
+      if (drain_stalls[port] != counted)
+        fail($sformatf("%s: %s still counting during its read (%0d to %0d)", when, name, counted,
+                       drain_stalls[port]));
+      else if (err || value != 32'(counted))
+        fail($sformatf("%s: %s reads %0d with reg_err %b, the bench counted %0d stalled cycles", when, name,
+                       value, err, counted));
+    end
+  endtask
+
+  // Waits until both drain ports have stalled for a number of cycles since the last core reset
+  task automatic wait_stalls(longint cycles, int limit = 4000);
+    int waited = 0;
+    while (drain_stalls[PORT_LLC] < cycles || drain_stalls[PORT_MEM] < cycles) begin
+      @(negedge clk_core);
+      if (++waited == limit) begin
+        fail($sformatf("only %0d llc and %0d mem stalled cycles after %0d cycles", drain_stalls[PORT_LLC],
+                       drain_stalls[PORT_MEM], limit));
+        finish_run();
+      end
+    end
+  endtask
+
   // CORE-SIDE TASKS
   task automatic core_cycles(int count);
     repeat (count) @(negedge clk_core);
@@ -860,6 +907,7 @@
     wait_idle();
     flush_and_check("final flush");
     check_counts();
+    check_stalls("at the end");
     expect_read(REG_ID, ID_VALUE, 1'b0, "ID at the end");
   endtask
 
@@ -1330,6 +1378,34 @@
     wait_idle();
     flush_and_check("flush after the core reset");
 
+    // stall counters with both drain ports stalled, across a register reset and then a core reset
+    train_dead_everywhere();
+    out_block[PORT_LLC] = 1'b1;
+    out_block[PORT_MEM] = 1'b1;
+    stalls_traffic(600, 2);
+    wait_stalls(256);
+    check_count(REG_LLC_STALLS, "LLC_STALLS with both ports stalled");
+    for (int delay = 0; delay < 2; delay++) begin
+      reg_reset_during(1'b0, delay ? REG_LLC_STALLS : REG_MEM_STALLS, 32'h0, delay);
+      check_count(REG_LLC_STALLS, "LLC_STALLS in the first cycle after a register reset");
+    end
+    check_count(REG_MEM_STALLS, "MEM_STALLS after the register resets");
+
+    // The init sweep outlasts the first read after the core reset, so that read is refused.
+    core_cycles(1);
+    rst_core_n = 1'b0;
+    core_cycles(4);
+    rst_core_n = 1'b1;
+    expect_read(REG_LLC_STALLS, 32'h0, 1'b1, "LLC_STALLS in the first cycle after a core reset");
+    out_block[PORT_LLC] = 1'b0;
+    out_block[PORT_MEM] = 1'b0;
+    set_outbound(50, 50);
+    wait_core_ready();
+    wait_idle();
+    set_outbound(100, 100);
+    if (drain_stalls[PORT_LLC] == 0) fail("the llc never stalled after the core reset");
+    check_stalls("after a core reset in mid-count");
+
     // register reset alone in mid-access, at odd and even access counts, with traffic on
     for (int n = 0; n < 600; n++) send(0, line_addr(pick(SLICES), pick(4), 32'h00F0_0000 + pick(10)), SIG_LIVE);
     expect_read(REG_ID, ID_VALUE, 1'b0, "access 1");
@@ -1376,8 +1452,9 @@
     bit        err;
     bit        busy;
     int        accepted_before;
-    bit [7:0]  unmapped [8] = '{8'h08, 8'h0C, 8'h18, 8'h1C, 8'h30, 8'h3C, 8'h80, 8'hFC};
-    bit [7:0]  read_only [6] = '{REG_ID, REG_PORT_STATUS, REG_LINES_IN, REG_DRAINS_LLC, REG_DRAINS_MEM, REG_FEEDBACK};
+    bit [7:0]  unmapped [11] = '{8'h08, 8'h0C, 8'h18, 8'h1C, 8'h33, 8'h38, 8'h3C, 8'h70, 8'h80, 8'hB4, 8'hFC};
+    bit [7:0]  read_only [8] = '{REG_ID, REG_PORT_STATUS, REG_LINES_IN, REG_DRAINS_LLC, REG_DRAINS_MEM, REG_FEEDBACK,
+                                 REG_LLC_STALLS, REG_MEM_STALLS};
 
     expect_read(REG_ID, ID_VALUE, 1'b0, "ID");
     reg_read(REG_PORT_STATUS, value, err);
@@ -1389,6 +1466,7 @@
     expect_read(REG_CONTROL, 32'h0000_00A1, 1'b0, "CONTROL fields");
     expect_write(REG_CONTROL, CONTROL_RESET, 1'b0, "CONTROL restore");
     expect_read(REG_FLUSH, 32'h0, 1'b0, "FLUSH idle");
+    check_stalls("before any traffic");
     foreach (unmapped[n]) begin
       expect_read(unmapped[n], 32'h0, 1'b1, "unmapped read");
       expect_write(unmapped[n], 32'hFFFF_FFFF, 1'b1, "unmapped write");
@@ -1402,8 +1480,14 @@
     core_cycles(200);
     foreach (read_only[n]) expect_write(read_only[n], 32'h0000_0000, 1'b1, "read-only write");
     check_counts();
+    check_count(REG_LLC_STALLS, "LLC_STALLS after a refused write of 0");
+    check_count(REG_MEM_STALLS, "MEM_STALLS after a refused write of 0");
+    expect_write(REG_LLC_STALLS, 32'hFFFF_FFFF, 1'b1, "LLC_STALLS write");
+    expect_write(REG_MEM_STALLS, 32'hFFFF_FFFF, 1'b1, "MEM_STALLS write");
     expect_read(REG_ID, ID_VALUE, 1'b0, "ID after a refused write");
     check_counts();
+    check_count(REG_LLC_STALLS, "LLC_STALLS after a refused write of ones");
+    check_count(REG_MEM_STALLS, "MEM_STALLS after a refused write of ones");
     wait_idle();
     set_outbound(100, 100);
     flush_and_check("flush of random traffic");
@@ -1439,11 +1523,11 @@
 
   // Channel 0 writes live lines to slices 0 to 3 and channel 1 dead lines to slices
   // 4 to 7, so every victim of the first group goes to the llc and of the second to memory.
-  task automatic stalls_traffic(int count);
+  task automatic stalls_traffic(int count, int sets = 8);
     for (int n = 0; n < count; n++) begin
       int channel = n % 2;
       int slice = 4 * channel + pick(4);
-      send(channel, line_addr(slice, pick(8), 32'h00A8_0000 + pick(40)),
+      send(channel, line_addr(slice, pick(sets), 32'h00A8_0000 + pick(40)),
            channel ? (chance(50) ? SIG_DEAD : SIG_DEAD2) : (chance(50) ? SIG_LIVE : SIG_LIVE2));
     end
   endtask
@@ -1457,7 +1541,14 @@
     core_cycles(100);
     accepted_before = channel_lines[flowing];
     drains_before = flowing == PORT_LLC ? drains_llc : drains_mem;
-    core_cycles(1000);
+    fork
+      core_cycles(1000);
+      begin
+        core_cycles(500);
+        check_count(stalled == PORT_LLC ? REG_LLC_STALLS : REG_MEM_STALLS, {stalled_name, " stalls while stalled"});
+        check_count(flowing == PORT_LLC ? REG_LLC_STALLS : REG_MEM_STALLS, {flowing_name, " stalls while flowing"});
+      end
+    join
     $display("%s: %0d lines on in%0d and %0d %s drains in 1000 cycles with the %s port stalled", test_name,
              channel_lines[flowing] - accepted_before, flowing,
              (flowing == PORT_LLC ? drains_llc : drains_mem) - drains_before, flowing_name, stalled_name);
@@ -1489,6 +1580,10 @@
     wait_idle();
     for (int s = 0; s < SLICES; s++)
       if (!model.exact[s]) fail($sformatf("slice %0d lost its exact reference state", s));
+    $display("%s: %0d llc and %0d mem stalled cycles", test_name, drain_stalls[PORT_LLC], drain_stalls[PORT_MEM]);
+    if (drain_stalls[PORT_LLC] < 1000 || drain_stalls[PORT_MEM] < 1000)
+      fail("fewer than 1000 stalled cycles at a drain port");
+    check_stalls("after the stalled windows");
   endtask
 
   // FLUSH CASES
@@ -1524,6 +1619,10 @@
         in_pause[channel] = 1'b0;
       end
     join
+    if (delay % 8 == 0) begin
+      check_count(REG_LLC_STALLS, "LLC_STALLS during a flush");
+      check_count(REG_MEM_STALLS, "MEM_STALLS during a flush");
+    end
     flush_poll("flush against a stopped slice", busy);
     if (!busy) fail("FLUSH.busy fell with the llc stalled and lines to drain");
     late = !mark_cycle.exists(mark);
