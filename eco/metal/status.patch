--- rtl/cdu.sv
+++ rtl/cdu.sv
@@ -458,6 +458,14 @@
     .fill_ready    (mshr_fill_ready)
   );
 
+  // a request held by l2_req_ready, for STATUS
+  // The register has no reset, because the spare scan flop that takes it in the layout has none.
+  logic l2_req_wait;
+
+  always_ff @(posedge clk_mesh) begin
+    l2_req_wait <= l2_req_valid && !l2_req_ready;
+  end
+
   // conflict resolver
   logic [1:0] ev_snoop_nack;
   logic [1:0] ev_abort;
@@ -557,6 +565,7 @@
     .thread_active   (thread_active),
     .pcycle          (thread_pcycle),
     .mshr_used       (mshr_used),
+    .l2_req_wait     (l2_req_wait),
     .core_id         (core_id)
   );
 
--- rtl/cdu_regs.sv
+++ rtl/cdu_regs.sv
@@ -34,6 +34,7 @@
   input  logic [1:0]  thread_active,
   input  logic [1:0]  pcycle,
   input  logic [6:0]  mshr_used,
+  input  logic        l2_req_wait,
   input  logic [6:0]  core_id
 );
 
@@ -143,7 +144,7 @@
   // The revision field comes from a tie cell a bit, on nets that keep their names, so that a
   // metal-only change can set each bit.
   cdu_revision_field #(
-    .VALUE (8'h01)
+    .VALUE (8'h02)
   ) u_revision (
     .revision (revision)
   );
@@ -156,7 +157,7 @@
   for (genvar i = 0; i < COUNTERS; i++) begin : g_counter_word
     assign words[FIRST_COUNTER + i] = {16'd0, count[i]};
   end
-  assign words[12] = {17'd0, used_status, 4'd0, pcycle_status, active_status};
+  assign words[12] = {16'd0, l2_req_wait, used_status, 4'd0, pcycle_status, active_status};
   assign words[13] = '0;
   assign words[14] = '0;
   assign words[15] = '0;
