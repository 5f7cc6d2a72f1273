diff -ruN a/tb/mfp_fourstate_tb.sv b/tb/mfp_fourstate_tb.sv
--- a/tb/mfp_fourstate_tb.sv
+++ b/tb/mfp_fourstate_tb.sv
@@ -266,6 +266,16 @@
     ring_packet(1'b1, NODE_ID, 8'h08, 8'h00);
     sent = 8 * 3;
 
+    // both status registers straight from reset, and a status write read during and after its crossing
+    ring_packet(1'b0, NODE_ID, 8'h09, 8'h00);
+    ring_packet(1'b0, NODE_ID, 8'h0A, 8'h00);
+    ring_packet(1'b1, NODE_ID, 8'h0A, 8'h1f);
+    ring_packet(1'b0, NODE_ID, 8'h09, 8'h00);
+    ring_packet(1'b0, NODE_ID, 8'h0A, 8'h00);
+    ring_packet(1'b1, NODE_ID, 8'h0A, 8'h1f);
+    ring_packet(1'b0, NODE_ID, 8'h09, 8'h00);
+    sent += 7 * 3;
+
     // the frame's one record (band 0, column 0, slot 0)
     @(negedge vclk);
     for (int k = 0; k < 16; k++) begin
