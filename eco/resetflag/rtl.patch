diff -ruN a/rtl/mfp.sv b/rtl/mfp.sv
--- a/rtl/mfp.sv
+++ b/rtl/mfp.sv
@@ -100,8 +100,9 @@
   logic         drop_event;
   logic         order_event;
   logic         status_req;
-  logic [4:0]   status_bits;
+  logic [5:0]   status_bits;
   logic         status_ack;
+  logic         status_flag;
 
   mfp_cfg_node #(
     .NODE_ID (NODE_ID)
@@ -121,6 +122,7 @@
     .status_req    (status_req),
     .status_bits   (status_bits),
     .status_ack    (status_ack),
+    .status_flag   (status_flag),
     .frame_w8_m1   (node_w8_m1),
     .frame_h8_m1   (node_h8_m1),
     .frame_sb128   (node_sb128),
@@ -159,7 +161,8 @@
     .order_error   (order_error),
     .status_req    (status_req),
     .status_bits   (status_bits),
-    .status_ack    (status_ack)
+    .status_ack    (status_ack),
+    .status_flag   (status_flag)
   );
 
   // stream ingest
diff -ruN a/rtl/mfp_cfg_cdc.sv b/rtl/mfp_cfg_cdc.sv
--- a/rtl/mfp_cfg_cdc.sv
+++ b/rtl/mfp_cfg_cdc.sv
@@ -34,8 +34,9 @@
 
   // stream status write from the ring node
   input  logic         status_req,
-  input  logic [4:0]   status_bits,
-  output logic         status_ack
+  input  logic [5:0]   status_bits,
+  output logic         status_ack,
+  output logic         status_flag
 );
 
   logic request_synced;
@@ -215,6 +216,19 @@
     end
   end
 
+  // video reset flag: a write that reads it clear while it is set is refused, but still acknowledged
+  logic status_take;
+
+  assign status_take = status_apply & (status_bits[5] | ~status_flag);
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      status_flag <= 1'b1;
+    end else if (status_take) begin
+      status_flag <= 1'b0;
+    end
+  end
+
   // dropped records, gray coded and held at 15; a write takes its number off first, stopping at 0
   logic [3:0] dropped_count;
   logic [3:0] dropped_left;
@@ -224,7 +238,7 @@
   assign dropped_count[2] = dropped_count[3] ^ dropped_gray[2];
   assign dropped_count[1] = dropped_count[2] ^ dropped_gray[1];
   assign dropped_count[0] = dropped_count[1] ^ dropped_gray[0];
-  assign dropped_left = ~status_apply ? dropped_count :
+  assign dropped_left = ~status_take ? dropped_count :
                         (status_bits[3:0] > dropped_count) ? 4'd0 : dropped_count - status_bits[3:0];
   assign dropped_next = dropped_left + {3'd0, drop_event & (dropped_left != 4'd15)};
 
@@ -235,7 +249,7 @@
       order_error <= 1'b0;
     end else begin
       dropped_gray <= dropped_next ^ (dropped_next >> 1);
-      order_error <= order_event | (order_error & ~(status_apply & status_bits[4]));
+      order_error <= order_event | (order_error & ~(status_take & status_bits[4]));
     end
   end
 
diff -ruN a/rtl/mfp_cfg_node.sv b/rtl/mfp_cfg_node.sv
--- a/rtl/mfp_cfg_node.sv
+++ b/rtl/mfp_cfg_node.sv
@@ -17,8 +17,9 @@
   input  logic         order_error,
 
   output logic         status_req,
-  output logic [4:0]   status_bits,
+  output logic [5:0]   status_bits,
   input  logic         status_ack,
+  input  logic         status_flag,
 
   output logic [9:0]   frame_w8_m1,
   output logic [9:0]   frame_h8_m1,
@@ -34,15 +35,28 @@
   logic [3:0] dropped_sync;
   logic       order_sync;
   logic       status_ack_sync;
+  logic       flag_sync;
 
   mfp_sync #(
-    .WIDTH (7)
+    .WIDTH (8)
   ) u_status_sync (
     .clk (clk),
-    .d   ({status_ack, commit_ack, order_error, dropped_gray}),
-    .q   ({status_ack_sync, ack_sync, order_sync, dropped_sync})
+    .d   ({status_flag, status_ack, commit_ack, order_error, dropped_gray}),
+    .q   ({flag_sync, status_ack_sync, ack_sync, order_sync, dropped_sync})
   );
 
+  // the flag can resolve one ring cycle ahead of a count bit that changed with it, so it is read one cycle
+  // later, and the count is masked in the cycle between, when a count change made after a reset can show
+  // without the flag
+  logic flag_delayed;
+  logic flag_change;
+
+  always_ff @(posedge clk) begin
+    flag_delayed <= flag_sync;
+  end
+
+  assign flag_change = flag_sync ^ flag_delayed;
+
   logic [3:0] dropped_count;
 
   assign dropped_count[3] = dropped_sync[3];
@@ -201,12 +215,12 @@
       status_req <= 1'b0;
       status_busy <= 1'b0;
       status_refused <= 1'b0;
-      status_bits <= 5'd0;
+      status_bits <= 6'd0;
     end else begin
       if (stream_write & ~status_busy) begin
         status_req <= 1'b1;
         status_busy <= 1'b1;
-        status_bits <= in_data[4:0];
+        status_bits <= in_data[5:0];
       end else if (status_req & status_ack_sync) begin
         status_req <= 1'b0;
       end else if (status_busy & ~status_req & ~status_ack_sync) begin
@@ -234,7 +248,7 @@
       8'h04: read_value = {7'd0, frame_sb128};
       8'h09: read_value = {3'd0, status_refused, status_busy, write_ignored, commit_refused, commit_busy};
       // the synchronized count can mix old and new bits until the write completes
-      8'h0A: read_value = status_busy ? {3'd0, order_sync & ~status_bits[4], 4'd0} : {3'd0, order_sync, dropped_count};
+      8'h0A: read_value = (status_busy | flag_change) ? {2'd0, flag_delayed, order_sync & ~status_bits[4], 4'd0} : {2'd0, flag_delayed, order_sync, dropped_count};
       default: ;
     endcase
     for (int s = 0; s < 3; s++) begin
