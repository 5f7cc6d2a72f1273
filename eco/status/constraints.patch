diff -ruN a/constraints/mfp_func.sdc b/constraints/mfp_func.sdc
--- a/constraints/mfp_func.sdc
+++ b/constraints/mfp_func.sdc
@@ -103,6 +103,19 @@
 # the captured setup cannot change near the capturing edge, so there is no hold requirement
 set_false_path -hold -from [get_clocks ring_clk] -to $pending_setup
 
+# stream status write, the commit's handshake again
+set status_request_sync [get_pins {u_cfg_cdc.u_status_request_sync.capture*/D}]
+set status_apply [get_pins {u_cfg_cdc.dropped_gray*/D u_cfg_cdc.order_error*/D}]
+
+# the status request enters vclk through a two-flop synchronizer like the commit request; one vclk period bounds its latency
+set_max_delay -ignore_clock_latency $vclk_period -to $status_request_sync
+# it samples an unrelated clock, so there is no hold requirement
+set_false_path -hold -to $status_request_sync
+# the written bits are held from the request until the acknowledge and apply on the fourth vclk edge after the request is captured, three periods after their launch at the earliest; two vclk periods leaves one
+set_max_delay -ignore_clock_latency [expr {2 * $vclk_period}] -from [get_clocks ring_clk] -to $status_apply
+# they cannot change near the applying edge, so there is no hold requirement
+set_false_path -hold -from [get_clocks ring_clk] -to $status_apply
+
 # scan hops between the two clocks, on scan inputs that exist from the scan swap on
 set ring_scan_inputs {}
 set vclk_scan_inputs {}
