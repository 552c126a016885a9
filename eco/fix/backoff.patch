--- rtl/cdu_mshr.sv
+++ rtl/cdu_mshr.sv
@@ -176,6 +176,7 @@
   logic [31:0]                   f2_ts;
   logic [6:0]                    f2_core;
   logic [3:0]                    f2_retry;
+  logic [3:0]                    f2_count;
   logic [4:0]                    exponent_sum;
   logic [3:0]                    exponent;
   logic [WAKE_BITS-1:0]          delay_mask;
@@ -619,8 +620,10 @@
     end
   end
 
-  // the r-th nack waits below 2^min(init + r - 1, max); a saturated count still reaches max
-  assign exponent_sum = {1'b0, backoff_init} + {1'b0, f2_retry};
+  // the r-th nack waits below 2^min(init + r - 1, max), with r the count after the nack
+  // A count that is already saturated stays at 15 after the nack, so it takes the place of 14.
+  assign f2_count = (f2_retry == 4'hf) ? 4'he : f2_retry;
+  assign exponent_sum = {1'b0, backoff_init} + {1'b0, f2_count};
   assign exponent = (exponent_sum > {1'b0, backoff_max}) ? backoff_max : exponent_sum[3:0];
 
   always_comb begin
