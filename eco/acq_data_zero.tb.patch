--- a/tb/brc_tb.sv
+++ b/tb/brc_tb.sv
@@ -528,6 +528,16 @@
         fail("acq_valid high during core reset");
       end
 
+      // acq_data is 0, never unknown, in every cycle without a sample
+      for (int lane = 0; lane < BANDS; lane++) begin
+        if ($isunknown(acq_valid[lane])) begin
+          fail($sformatf("acq%0d_valid unknown at cycle %0d", lane, cycle));
+        end else if (!acq_valid[lane] && acq_data[lane] !== '0) begin
+          fail($sformatf("acq%0d_data %h at cycle %0d with acq%0d_valid low, expected 0",
+                         lane, acq_data[lane], cycle, lane));
+        end
+      end
+
       // once the last block has left, the gated back end holds acq_data
       if ({acq_data[3], acq_data[2], acq_data[1], acq_data[0]} != previous_data) begin
         data_change_cycle = cycle;
