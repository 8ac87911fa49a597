diff -ruN a/rtl/timing_recovery.sv b/rtl/timing_recovery.sv
--- a/rtl/timing_recovery.sv
+++ b/rtl/timing_recovery.sv
@@ -109,9 +109,11 @@
   // the loop keeps its length.
   // The magnitude is taken in one's complement with the sign below it as a half bit, which
   // compares exactly like the true magnitude and needs no incrementer.
+  // The rule drops a phase error only while the timing is locked, so a retrain pulls in on every
+  // phase error whatever SKIP holds. The compare and its kept result run as before.
   assign error_magnitude = error_now ^ {12{error_now[11]}};
   assign error_over = ({error_magnitude, error_now[11]} > {skip_threshold, 1'b0});
-  assign skip = error_over | error_over_last;
+  assign skip = locked & (error_over | error_over_last);
   assign skip_drop = (sym_phase == 3'd4) && loop_enable && sample_valid && skip;
 
   always_ff @(posedge clk or negedge rst_n) begin
