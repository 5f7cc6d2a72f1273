diff -ruN a/rtl/mfp.sv b/rtl/mfp.sv
--- a/rtl/mfp.sv
+++ b/rtl/mfp.sv
@@ -99,6 +99,9 @@
   logic [167:0] slot_ref_dist;
   logic         drop_event;
   logic         order_event;
+  logic         status_req;
+  logic [4:0]   status_bits;
+  logic         status_ack;
 
   mfp_cfg_node #(
     .NODE_ID (NODE_ID)
@@ -115,6 +118,9 @@
     .commit_ack    (commit_ack),
     .dropped_gray  (dropped_gray),
     .order_error   (order_error),
+    .status_req    (status_req),
+    .status_bits   (status_bits),
+    .status_ack    (status_ack),
     .frame_w8_m1   (node_w8_m1),
     .frame_h8_m1   (node_h8_m1),
     .frame_sb128   (node_sb128),
@@ -150,7 +156,10 @@
     .drop_event    (drop_event),
     .order_event   (order_event),
     .dropped_gray  (dropped_gray),
-    .order_error   (order_error)
+    .order_error   (order_error),
+    .status_req    (status_req),
+    .status_bits   (status_bits),
+    .status_ack    (status_ack)
   );
 
   // stream ingest
diff -ruN a/rtl/mfp_cfg_cdc.sv b/rtl/mfp_cfg_cdc.sv
--- a/rtl/mfp_cfg_cdc.sv
+++ b/rtl/mfp_cfg_cdc.sv
@@ -30,7 +30,12 @@
   input  logic         drop_event,
   input  logic         order_event,
   output logic [3:0]   dropped_gray,
-  output logic         order_error
+  output logic         order_error,
+
+  // stream status write from the ring node
+  input  logic         status_req,
+  input  logic [4:0]   status_bits,
+  output logic         status_ack
 );
 
   logic request_synced;
@@ -181,27 +186,56 @@
     end
   end
 
-  // dropped records, gray coded and held at 15
+  // stream status write: the held bits apply one cycle after the request is seen
+  logic status_request_synced;
+  logic status_request;
+  logic status_seen;
+  logic status_apply;
+
+  mfp_sync u_status_request_sync (
+    .clk (clk),
+    .d   (status_req),
+    .q   (status_request_synced)
+  );
+
+  assign status_request = status_request_synced & ring_running;
+  assign status_apply = status_request & status_seen & ~status_ack;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      status_seen <= 1'b0;
+      status_ack <= 1'b0;
+    end else begin
+      status_seen <= status_request;
+      if (status_apply) begin
+        status_ack <= 1'b1;
+      end else if (~status_request) begin
+        status_ack <= 1'b0;
+      end
+    end
+  end
+
+  // dropped records, gray coded and held at 15; a write takes its number off first, stopping at 0
   logic [3:0] dropped_count;
+  logic [3:0] dropped_left;
   logic [3:0] dropped_next;
 
   assign dropped_count[3] = dropped_gray[3];
   assign dropped_count[2] = dropped_count[3] ^ dropped_gray[2];
   assign dropped_count[1] = dropped_count[2] ^ dropped_gray[1];
   assign dropped_count[0] = dropped_count[1] ^ dropped_gray[0];
-  assign dropped_next = dropped_count + 4'd1;
+  assign dropped_left = ~status_apply ? dropped_count :
+                        (status_bits[3:0] > dropped_count) ? 4'd0 : dropped_count - status_bits[3:0];
+  assign dropped_next = dropped_left + {3'd0, drop_event & (dropped_left != 4'd15)};
 
+  // an event in the write's own cycle counts after it
   always_ff @(posedge clk) begin
     if (reset) begin
       dropped_gray <= 4'd0;
       order_error <= 1'b0;
     end else begin
-      if (drop_event & (dropped_count != 4'd15)) begin
-        dropped_gray <= dropped_next ^ (dropped_next >> 1);
-      end
-      if (order_event) begin
-        order_error <= 1'b1;
-      end
+      dropped_gray <= dropped_next ^ (dropped_next >> 1);
+      order_error <= order_event | (order_error & ~(status_apply & status_bits[4]));
     end
   end
 
diff -ruN a/rtl/mfp_cfg_node.sv b/rtl/mfp_cfg_node.sv
--- a/rtl/mfp_cfg_node.sv
+++ b/rtl/mfp_cfg_node.sv
@@ -16,6 +16,10 @@
   input  logic [3:0]   dropped_gray,
   input  logic         order_error,
 
+  output logic         status_req,
+  output logic [4:0]   status_bits,
+  input  logic         status_ack,
+
   output logic [9:0]   frame_w8_m1,
   output logic [9:0]   frame_h8_m1,
   output logic         frame_sb128,
@@ -29,13 +33,14 @@
   logic       ack_sync;
   logic [3:0] dropped_sync;
   logic       order_sync;
+  logic       status_ack_sync;
 
   mfp_sync #(
-    .WIDTH (6)
+    .WIDTH (7)
   ) u_status_sync (
     .clk (clk),
-    .d   ({commit_ack, order_error, dropped_gray}),
-    .q   ({ack_sync, order_sync, dropped_sync})
+    .d   ({status_ack, commit_ack, order_error, dropped_gray}),
+    .q   ({status_ack_sync, ack_sync, order_sync, dropped_sync})
   );
 
   logic [3:0] dropped_count;
@@ -86,6 +91,7 @@
   logic       setup_write;
   logic       commit_write;
   logic       status_write;
+  logic       stream_write;
 
   assign frame_address = (address <= 8'h04);
   assign slot_address = (address[7:6] == 2'd0) & (address[5:4] != 2'd0) & (address[3:0] <= 4'd8);
@@ -95,6 +101,7 @@
   assign setup_write = write_access & setup_address & ~commit_req;
   assign commit_write = write_access & (address == 8'h08);
   assign status_write = write_access & (address == 8'h09);
+  assign stream_write = write_access & (address == 8'h0A);
 
   // setup registers
   logic [1:0] slot_ctrl [3];
@@ -185,6 +192,35 @@
     end
   end
 
+  // stream status write, held until vclk acknowledges it
+  logic status_busy;
+  logic status_refused;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      status_req <= 1'b0;
+      status_busy <= 1'b0;
+      status_refused <= 1'b0;
+      status_bits <= 5'd0;
+    end else begin
+      if (stream_write & ~status_busy) begin
+        status_req <= 1'b1;
+        status_busy <= 1'b1;
+        status_bits <= in_data[4:0];
+      end else if (status_req & status_ack_sync) begin
+        status_req <= 1'b0;
+      end else if (status_busy & ~status_req & ~status_ack_sync) begin
+        status_busy <= 1'b0;
+      end
+
+      if (stream_write & status_busy) begin
+        status_refused <= 1'b1;
+      end else if (status_write & in_data[4]) begin
+        status_refused <= 1'b0;
+      end
+    end
+  end
+
   // read data
   logic [7:0] read_value;
 
@@ -196,8 +232,9 @@
       8'h02: read_value = frame_h8_m1[7:0];
       8'h03: read_value = {6'd0, frame_h8_m1[9:8]};
       8'h04: read_value = {7'd0, frame_sb128};
-      8'h09: read_value = {5'd0, write_ignored, commit_refused, commit_busy};
-      8'h0A: read_value = {3'd0, order_sync, dropped_count};
+      8'h09: read_value = {3'd0, status_refused, status_busy, write_ignored, commit_refused, commit_busy};
+      // the synchronized count can mix old and new bits until the write completes
+      8'h0A: read_value = status_busy ? {3'd0, order_sync & ~status_bits[4], 4'd0} : {3'd0, order_sync, dropped_count};
       default: ;
     endcase
     for (int s = 0; s < 3; s++) begin
