--- a/rtl/ct_pkg.sv
+++ b/rtl/ct_pkg.sv
@@ -51,6 +51,7 @@
   localparam logic [3:0] R_MISS        = 4'd2;
   localparam logic [3:0] R_DROP_WINDOW = 4'd3;
   localparam logic [3:0] R_DROP_STATE  = 4'd4;
+  localparam logic [3:0] R_CHALLENGE   = 4'd5;
 
   // Connection states (code bits 7:4 and record)
   localparam logic [3:0] S_NONE        = 4'd0;
--- a/rtl/ct_tcp_state.sv
+++ b/rtl/ct_tcp_state.sv
@@ -45,6 +45,7 @@
   logic       reset_ok;
   logic       window_ok;
   logic       accept;
+  logic       challenge;
   logic       advance;
   logic [3:0] result;
   logic [3:0] code_state;
@@ -168,13 +169,19 @@
   assign accept    = allowed & window_ok;
   assign advance   = accept & (reopen | ~own_known | check_result.end_ahead);
 
+  // A SYN or SYN-ACK in a synchronized state (ESTABLISHED to LAST_ACK), which none of them takes,
+  // gets a challenge verdict in place of DROP_STATE (RFC 5961, section 4). The record, the age
+  // stamp and the state drop count stay those of DROP_STATE.
+  assign challenge = ~check_control.rst & check_control.syn
+                   & check_record.state >= S_ESTABLISHED & check_record.state <= S_LAST_ACK;
+
   // Form the verdict code
   always_comb begin
     if (!check_hit) begin
       result     = R_MISS;
       code_state = S_NONE;
     end else if (!allowed) begin
-      result     = R_DROP_STATE;
+      result     = challenge ? R_CHALLENGE : R_DROP_STATE;
       code_state = check_record.state;
     end else if (!window_ok) begin
       result     = R_DROP_WINDOW;
