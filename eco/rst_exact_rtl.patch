diff -ru a/rtl/ct_lane_pkg.sv b/rtl/ct_lane_pkg.sv
--- a/rtl/ct_lane_pkg.sv
+++ b/rtl/ct_lane_pkg.sv
@@ -100,7 +100,9 @@
   // Results of the window rules for one record
   typedef struct packed {
     logic sequence_ok;
+    logic sequence_exact;
     logic acknowledgment_ok;
+    logic acknowledgment_exact;
     logic end_ahead;
   } window_result_t;
 
diff -ru a/rtl/ct_tcp_state.sv b/rtl/ct_tcp_state.sv
--- a/rtl/ct_tcp_state.sv
+++ b/rtl/ct_tcp_state.sv
@@ -42,6 +42,7 @@
   logic [3:0] next_state;
   logic       own_known;
   logic       other_known;
+  logic       reset_ok;
   logic       window_ok;
   logic       accept;
   logic       advance;
@@ -156,8 +157,14 @@
   assign own_known   = ~((check_record.state == S_SYN_SENT) & ~from_originator);
   assign other_known = ~((check_record.state == S_SYN_SENT) & from_originator);
 
+  // Take a reset only at the sender's next expected sequence. In SYN_SENT the responder's sequence
+  // is unknown, so its reset must acknowledge the SYN exactly instead.
+  assign reset_ok = own_known ? check_result.sequence_exact
+                              : check_control.ack & check_result.acknowledgment_exact;
+
   assign window_ok = (reopen | ~own_known | check_result.sequence_ok)
-                   & (~check_control.ack | ~other_known | check_result.acknowledgment_ok);
+                   & (~check_control.ack | ~other_known | check_result.acknowledgment_ok)
+                   & (~class_rst | reset_ok);
   assign accept    = allowed & window_ok;
   assign advance   = accept & (reopen | ~own_known | check_result.end_ahead);
 
diff -ru a/rtl/ct_window_check.sv b/rtl/ct_window_check.sv
--- a/rtl/ct_window_check.sv
+++ b/rtl/ct_window_check.sv
@@ -122,9 +122,11 @@
   assign check_result.sequence_ok       = ((magnitude & above) == '0)
                                        && (((magnitude | ~field) != '1)
                                            || (!check_differences.sequence_difference[31] && ((magnitude & below) == '0)));
-  assign check_result.acknowledgment_ok = check_differences.acknowledgment_difference[31]
-                                       || (check_differences.acknowledgment_difference == '0);
-  assign check_result.end_ahead         = !check_differences.end_difference[31]
-                                       && (check_differences.end_difference != '0);
+  assign check_result.sequence_exact       = check_differences.sequence_difference == '0;
+  assign check_result.acknowledgment_ok    = check_differences.acknowledgment_difference[31]
+                                          || (check_differences.acknowledgment_difference == '0);
+  assign check_result.acknowledgment_exact = check_differences.acknowledgment_difference == '0;
+  assign check_result.end_ahead            = !check_differences.end_difference[31]
+                                          && (check_differences.end_difference != '0);
 
 endmodule
