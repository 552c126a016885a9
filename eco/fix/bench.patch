--- tb/cdu_ref_pkg.sv
+++ tb/cdu_ref_pkg.sv
@@ -236,6 +236,8 @@
     longint        m_ready_cycle[64];
     longint        m_bound[64];
     longint        m_idle[64];
+    longint        m_due[64];
+    longint        m_overdue[64];
     bit            m_late_reported[64];
     longint        m_draw[64];
     int            m_dut_entry[64];
@@ -520,6 +522,8 @@
       m_bound[i] = bound;
       m_draw[i] = draw;
       m_idle[i] = 0;
+      m_due[i] = now + draw + ISSUE_LATENCY;
+      m_overdue[i] = 0;
       m_late_reported[i] = 1'b0;
     endfunction
 
@@ -1088,10 +1092,12 @@
         if (delay < m_draw[e] + ISSUE_LATENCY)
           return $sformatf("line %h reissued %0d cycles after nack %0d, sooner than its drawn delay of %0d and the issue latency",
                            line, delay, m_retry[e], m_draw[e]);
-        // the delay is below the bound; the design's own issue latency and busy bus cycles come on top
-        if (stat_issue_latency > 0 && m_idle[e] > stat_issue_latency + m_bound[e] - 2)
-          return $sformatf("line %h reissued after %0d idle cycles following nack %0d: bound %0d, issue latency %0d",
-                           line, m_idle[e], m_retry[e], m_bound[e], stat_issue_latency);
+        // from its first cycle at the pins on, the entry may wait only while the bus carries another request
+        if (m_overdue[e] > 0) begin
+          m_late_reported[e] = 1'b1;
+          return $sformatf("line %h reissued %0d cycles after nack %0d, later than its drawn delay of %0d and the issue latency, with %0d idle cycles between",
+                           line, delay, m_retry[e], m_draw[e], m_overdue[e]);
+        end
       end else if (q - m_ready_cycle[e] > stat_issue_latency && m_idle[e] == q - m_ready_cycle[e] - 1) begin
         stat_issue_latency = q - m_ready_cycle[e];
       end
@@ -1108,8 +1114,18 @@
       for (int i = 0; i < entries; i++) begin
         if (!m_valid[i] || m_state[i] != ENTRY_READY || n <= m_ready_cycle[i])
           continue;
-        if (!bus_valid)
+        // An idle cycle is judged one cycle later, after its resolve cycle, because a fill that resolves on the
+        // entry in that cycle withdraws the request from the last issue stage.
+        if (m_retry[i] > 0 && m_overdue[i] > 0 && !m_late_reported[i]) begin
+          m_late_reported[i] = 1'b1;
+          message = $sformatf("line %h due at the pins from cycle %0d after nack %0d (draw %0d) not issued in an idle bus cycle",
+                              m_line[i], m_due[i], m_retry[i], m_draw[i]);
+        end
+        if (!bus_valid) begin
           m_idle[i]++;
+          if (n >= m_due[i])
+            m_overdue[i]++;
+        end
         if (m_idle[i] > m_bound[i] + ISSUE_SLACK && !m_late_reported[i]) begin
           m_late_reported[i] = 1'b1;
           message = $sformatf("line %h ready to issue since cycle %0d (bound %0d cycles) not issued after %0d idle cycles",
--- tb/cdu_tb.sv
+++ tb/cdu_tb.sv
@@ -2232,9 +2232,9 @@
     u_chk.end_case();
   endtask
 
-  // This case is a known miss and stays out of the sign-off runs. With INIT 0 and MAX 15 the interface bounds
-  // every nack after the count saturates by 2^14, and the design draws below 2^15. The sixteenth nack waits for
-  // a state with bit 14 set, so that the difference shows on its reissue.
+  // With INIT 0 and MAX 15 the interface bounds every nack after the count saturates by 2^14. The 1.0 design
+  // draws below 2^15 there, so its runs keep this case under known_misses. The sixteenth nack waits for a state
+  // with bit 14 set, so that the difference shows on its reissue.
   task automatic case_backoff_saturated_max();
     bit [39:0] x;
     int entry;
@@ -2920,7 +2920,7 @@
     $display("cdu_tb: test %s seed %0d mesh period %.4f ns core id %0d", test_name, seed, mesh_period, core_strap);
 
     test_known = test_name inside {"workload", "directed", "ordering", "mshr", "regs", "reset_mesh",
-                                   "reset_fabric", "reset_both", "random", "known_misses"};
+                                   "reset_fabric", "reset_both", "random", "backoff", "known_misses"};
     if (!test_known) begin
       $display("ERROR unknown test %s", test_name);
       u_chk.total_errors++;
@@ -2939,6 +2939,7 @@
   initial begin wait (started); if (test_name == "reset_fabric") begin case_reset_fabric(); finish_run(); end end
   initial begin wait (started); if (test_name == "reset_both") begin case_reset_both(); finish_run(); end end
   initial begin wait (started); if (test_name == "random") begin run_random(); finish_run(); end end
+  initial begin wait (started); if (test_name == "backoff") begin case_backoff_saturated_max(); finish_run(); end end
   initial begin wait (started); if (test_name == "known_misses") begin case_backoff_saturated_max(); finish_run(); end end
 
 endmodule
