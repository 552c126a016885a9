--- tb/cdu_ref_pkg.sv
+++ tb/cdu_ref_pkg.sv
@@ -56,6 +56,8 @@
   // cycles from ready to issue to the l2 request pins, with the bus idle
   localparam int ISSUE_LATENCY = 3;
   localparam int HISTORY = 1024;
+  // STATUS bit 15 is judged only where the pins held it for this many cycles on either side
+  localparam int WAIT_SPAN = 4;
   // backoff source x^16 + x^14 + x^13 + x^11 + 1, seeded in the mesh reset
   localparam bit [15:0] LFSR_SEED = 16'hACE1;
 
@@ -260,6 +262,9 @@
 
     // register history
     snapshot_t     history[HISTORY];
+    longint        wait_cycle[HISTORY];
+    bit            wait_seen[HISTORY];
+    longint        wait_last = -1;
 
     // a request of the bench that breaks the core's promise on the way's line
     string         bench_fault = "";
@@ -292,8 +297,10 @@
         tag_known[b][s][w] = 1'b0;
         tag_bad[b][s][w] = 1'b0;
       end
-      for (int i = 0; i < HISTORY; i++)
+      for (int i = 0; i < HISTORY; i++) begin
         history[i].cycle = -1;
+        wait_cycle[i] = -1;
+      end
       foreach (stat_aborts[i])
         stat_aborts[i] = 0;
       stat_nacks = 0;
@@ -1138,7 +1145,7 @@
     // registers
     function bit [31:0] read_value(bit [11:0] addr);
       case (addr)
-        REG_ID:      return {8'hCD, 8'h01, 8'(entries), 1'b0, core_id};
+        REG_ID:      return {8'hCD, 8'h02, 8'(entries), 1'b0, core_id};
         REG_CTRL:    return {29'd0, parity_inject, backoff_enable, nack_enable};
         REG_BACKOFF: return {20'd0, backoff_max, 4'd0, backoff_init};
         REG_STATUS: begin
@@ -1185,6 +1192,35 @@
       take_snapshot();
     endfunction
 
+    // l2_req_valid held by l2_req_ready low, by cycle
+    function void record_wait(longint n, bit waiting);
+      wait_cycle[int'(n % HISTORY)] = n;
+      wait_seen[int'(n % HISTORY)] = waiting;
+      wait_last = n;
+    endfunction
+
+    // STATUS bit 15 near cycle n, or -1 where the pins changed
+    // Cycles after the last one seen are left out, because every read has sampled the register by then.
+    function int wait_bit(longint n);
+      int ones;
+      int zeros;
+      ones = 0;
+      zeros = 0;
+      for (longint c = n - WAIT_SPAN; c <= n + WAIT_SPAN && c <= wait_last; c++) begin
+        if (c < 0 || wait_cycle[int'(c % HISTORY)] != c)
+          return -1;
+        if (wait_seen[int'(c % HISTORY)])
+          ones++;
+        else
+          zeros++;
+      end
+      if (zeros == 0)
+        return 1;
+      if (ones == 0)
+        return 0;
+      return -1;
+    endfunction
+
     // value of a register at any resolve cycle in the window
     function bit reg_match(bit [11:0] addr, bit [31:0] value, longint from_cycle, longint to_cycle,
                            output bit [31:0] nearest);
@@ -1203,7 +1239,12 @@
         case (addr)
           REG_CTRL:    v = h.ctrl;
           REG_BACKOFF: v = h.backoff;
-          REG_STATUS:  v = h.status;
+          REG_STATUS: begin
+            int held;
+            held = wait_bit(c);
+            v = h.status;
+            v[15] = (held < 0) ? value[15] : held[0];
+          end
           REG_ID:      v = read_value(REG_ID);
           default:     v = {16'd0, h.counter[addr[5:2]][15:0]};
         endcase
@@ -1211,8 +1252,12 @@
         if (v == value)
           return 1'b1;
       end
-      if (!seen)
-        return read_value(addr) == value;
+      if (!seen) begin
+        nearest = read_value(addr);
+        if (addr == REG_STATUS)
+          nearest[15] = value[15];
+        return nearest == value;
+      end
       return 1'b0;
     endfunction
 
--- tb/cdu_checker.sv
+++ tb/cdu_checker.sv
@@ -416,6 +416,7 @@
   always @(negedge clk_mesh) begin
     cycle++;
     model.core_id = strap_core_id;
+    model.record_wait(cycle, l2_req_valid === 1'b1 && l2_req_ready === 1'b0);
 
     // the pin fell in this cycle: the third edge after it resets the logic
     if (rst_mesh_n !== 1'b1 && rst_prev) begin
--- tb/cdu_tb.sv
+++ tb/cdu_tb.sv
@@ -541,7 +541,7 @@
     int response;
     u_ahb.transfer(1'b0, REG_ID, 32'd0, 3'd2, 2'b10, id, response);
     step();
-    if (response == 0 && id[31:16] == 16'hCD01 && id[15:8] >= 32 && id[15:8] <= 64) begin
+    if (response == 0 && id[31:16] == 16'hCD02 && id[15:8] >= 32 && id[15:8] <= 64) begin
       u_chk.set_entries(int'(id[15:8]));
       u_l2.entries = int'(id[15:8]);
       entries_known = 1'b1;
@@ -2613,6 +2613,47 @@
     end
   endtask
 
+  // STATUS bit 15 while the slice holds l2_req_ready low with a request waiting, and after it takes it
+  task automatic case_l2_wait_status();
+    bit [39:0] x;
+    bit [31:0] value;
+    int entry;
+    int guard;
+    u_chk.begin_case("l2_wait_status");
+    reset_all();
+    reg_read(REG_STATUS, value);
+    if (value[15])
+      u_chk.fail("STATUS bit 15 is 1 with no L2 request waiting");
+    u_l2.ready_percent = 0;
+    command(OP_BEGIN, 0, 32'd100);
+    x = fresh_line(0);
+    miss(0, x, 1, 1'b0, 1'b1, !tag_is(0, x[5:1], 1, x));
+    guard = 0;
+    while (l2_req_valid !== 1'b1 && guard < 50) begin
+      step();
+      guard++;
+    end
+    if (l2_req_valid !== 1'b1)
+      u_chk.fail("scenario: no L2 request at the pins within 50 cycles");
+    step(8);
+    reg_read(REG_STATUS, value);
+    if (!value[15])
+      u_chk.fail("STATUS bit 15 is 0 while an L2 request waits on l2_req_ready");
+    if (l2_req_valid !== 1'b1 || l2_req_ready !== 1'b0)
+      u_chk.fail("scenario: the L2 request did not wait through the read");
+
+    u_l2.ready_percent = 100;
+    wait_issue(x, entry);
+    step(8);
+    reg_read(REG_STATUS, value);
+    if (value[15])
+      u_chk.fail("STATUS bit 15 is 1 after the L2 took the request");
+    l2_reply(x, FILL_EXCLUSIVE);
+    command(OP_COMMIT, 0);
+    settle();
+    u_chk.end_case();
+  endtask
+
   // mesh reset table
   // An access gets OKAY, ERROR in its address phase (refused), or ERROR after waiting for the mesh side
   // (abandoned), told apart by the wait states before the ERROR.
@@ -3140,7 +3181,7 @@
 
     test_known = test_name inside {"workload", "directed", "ordering", "mshr", "regs", "reset_mesh",
                                    "reset_fabric", "reset_both", "random", "backoff", "reset_table",
-                                   "known_misses"};
+                                   "l2_wait_status", "known_misses"};
     if (!test_known) begin
       $display("ERROR unknown test %s", test_name);
       u_chk.total_errors++;
@@ -3161,6 +3202,7 @@
   initial begin wait (started); if (test_name == "random") begin run_random(); finish_run(); end end
   initial begin wait (started); if (test_name == "backoff") begin case_backoff_saturated_max(); finish_run(); end end
   initial begin wait (started); if (test_name == "reset_table") begin case_reset_table(); finish_run(); end end
+  initial begin wait (started); if (test_name == "l2_wait_status") begin case_l2_wait_status(); finish_run(); end end
   initial begin wait (started); if (test_name == "known_misses") begin case_backoff_saturated_max(); finish_run(); end end
 
 endmodule
