Branch wake lead of the sequencer and store branches (release 1.2)

--- a/rtl/ipr.v
+++ b/rtl/ipr.v
@@ -95,6 +95,7 @@
   wire [1:0]   coef_htype;
   wire [1:0]   coef_vtype;
   wire         coef_busy;
+  wire         coef_body;
 
   ipr_parse u_parse (
     .clk        (clk_core),
@@ -115,7 +116,8 @@
     .coef_log2n (coef_log2n),
     .coef_htype (coef_htype),
     .coef_vtype (coef_vtype),
-    .coef_busy  (coef_busy)
+    .coef_busy  (coef_busy),
+    .coef_body  (coef_body)
   );
 
   // branch clock gates
@@ -130,8 +132,11 @@
 
   // Wake the sequencer and the stores from a beat on the FIFO read side, because the
   // command that it carries can start a tail read in the stores on the edge after the
-  // sequencer takes it.
-  wire front_busy = fifo_busy | cmd_valid;
+  // sequencer takes it. No beat in the body of a coefficient packet yields a command,
+  // so the FIFO term is masked there and the two branches close while the transform
+  // takes the body.
+  wire fifo_wake  = fifo_busy & ~coef_body;
+  wire front_busy = fifo_wake | cmd_valid;
   wire seq_wake   = seq_busy | front_busy;
 
   wire seq_clk;
--- a/rtl/ipr_parse.v
+++ b/rtl/ipr_parse.v
@@ -19,7 +19,8 @@
   output wire [2:0]   coef_log2n,
   output wire [1:0]   coef_htype,
   output wire [1:0]   coef_vtype,
-  output wire         coef_busy
+  output wire         coef_busy,
+  output wire         coef_body
 );
 
   localparam KIND_CONFIG = 2'd0;
@@ -180,4 +181,9 @@
   assign coef_vtype = held_data[56:55];
   assign coef_busy  = forward & ~header;
 
+  // The body of a forwarded coefficient packet ends while two payload beats
+  // remain, two cycles before the decoder can take the last beat, because the
+  // sequencer's branch needs that lead before the command transfers.
+  assign coef_body  = forward & (remaining > 8'd2);
+
 endmodule
