--- a/rtl/end_discard.sv
+++ b/rtl/end_discard.sv
@@ -12,12 +12,13 @@
   output logic        acq_valid
 );
 
-  logic kept;
+  logic        kept;
+  logic [23:0] sample;
 
   assign kept = in_index >= 6'(DISCARD) && in_index <= 6'(POINTS - DISCARD - 1);
 
   always_ff @(posedge clk)
-    acq_data <= in_data;
+    sample <= in_data;
 
   // on the ungated clock, so that it falls while the back end is gated
   always_ff @(posedge free_clk) begin
@@ -27,4 +28,7 @@
       acq_valid <= active && in_valid && kept;
   end
 
+  // zero whenever no valid sample is shown, so the acquisition bus stays still between blocks
+  assign acq_data = acq_valid ? sample : 24'd0;
+
 endmodule
