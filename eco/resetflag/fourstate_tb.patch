diff -ruN a/tb/mfp_fourstate_tb.sv b/tb/mfp_fourstate_tb.sv
--- a/tb/mfp_fourstate_tb.sv
+++ b/tb/mfp_fourstate_tb.sv
@@ -75,6 +75,12 @@
 
   int responses = 0;
   int ring_bytes = 0;
+
+  // bytes returned by reads of STREAM_STATUS, taken from the packets that leave the node
+  int          out_position = 0;
+  logic [7:0]  out_header;
+  logic [7:0]  out_address;
+  logic [7:0]  stream_reads [$];
   logic [31:0] first_response;
 
   // scan_out is left unchecked because it is unspecified in functional mode, and the RTL ties it off
@@ -118,6 +124,14 @@
         expect_that(!$isunknown(ring_out_data), $sformatf("ring edge %0d: ring_out_data %h while ring_out_valid",
                                                           ring_edges, ring_out_data));
         ring_bytes++;
+        if (out_position == 0) out_header = ring_out_data;
+        if (out_position == 1) out_address = ring_out_data;
+        if (out_position == 2 && out_header === {1'b0, NODE_ID} && out_address === 8'h0A) begin
+          stream_reads.push_back(ring_out_data);
+        end
+        out_position = out_position == 2 ? 0 : out_position + 1;
+      end else begin
+        out_position = 0;
       end
     end
   end
@@ -276,6 +290,16 @@
     ring_packet(1'b0, NODE_ID, 8'h09, 8'h00);
     sent += 7 * 3;
 
+    // the flag read while a refused write crosses, then cleared by writing back the value read after the resets
+    repeat (16) ring_byte(1'b0, 8'hxx);
+    ring_packet(1'b1, NODE_ID, 8'h0A, 8'h0f);
+    ring_packet(1'b0, NODE_ID, 8'h0A, 8'h00);
+    repeat (16) ring_byte(1'b0, 8'hxx);
+    ring_packet(1'b1, NODE_ID, 8'h0A, 8'h20);
+    repeat (16) ring_byte(1'b0, 8'hxx);
+    ring_packet(1'b0, NODE_ID, 8'h0A, 8'h00);
+    sent += 4 * 3;
+
     // the frame's one record (band 0, column 0, slot 0)
     @(negedge vclk);
     for (int k = 0; k < 16; k++) begin
@@ -309,6 +333,14 @@
     repeat (50) @(negedge vclk);
     expect_that(ring_bytes >= sent, $sformatf("%0d of %0d ring bytes passed", ring_bytes, sent));
 
+    // every write before 0x20 carries bit 5 at 0 while the flag is set, so it is refused
+    expect_that(stream_reads.size() == 4, $sformatf("%0d reads of STREAM_STATUS returned, 4 expected",
+                                                    stream_reads.size()));
+    for (int r = 0; r < stream_reads.size(); r++) begin
+      expect_that(stream_reads[r] === (r < 3 ? 8'h20 : 8'h00),
+                  $sformatf("STREAM_STATUS read %0d gives %h, %h expected", r, stream_reads[r], r < 3 ? 8'h20 : 8'h00));
+    end
+
     $display("fourstate %s: %0d responses, %0d ring bytes", order, responses, ring_bytes);
     $display("fourstate %s: %0d passed, %0d failed", order, checks - failures, failures);
     if (failures != 0) begin
