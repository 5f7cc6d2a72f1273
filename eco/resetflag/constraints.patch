diff -ruN a/constraints/mfp_func.sdc b/constraints/mfp_func.sdc
--- a/constraints/mfp_func.sdc
+++ b/constraints/mfp_func.sdc
@@ -105,7 +105,7 @@
 
 # stream status write, the commit's handshake again
 set status_request_sync [get_pins {u_cfg_cdc.u_status_request_sync.capture*/D}]
-set status_apply [get_pins {u_cfg_cdc.dropped_gray*/D u_cfg_cdc.order_error*/D}]
+set status_apply [get_pins {u_cfg_cdc.dropped_gray*/D u_cfg_cdc.order_error*/D u_cfg_cdc.status_flag*/D}]
 
 # the status request enters vclk through a two-flop synchronizer like the commit request; one vclk period bounds its latency
 set_max_delay -ignore_clock_latency $vclk_period -to $status_request_sync
