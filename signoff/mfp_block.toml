[[macro]]
name = "fakeregfile_128x64"
# the kit's abstract with its M4 supply stripes clear of the signal pins (scripts/regfile_lef.py)
lef = "build/macros/fakeregfile_128x64.lef"
# its Liberty without the placeholder energy tables, since [power] adds each grade's assumed power (scripts/regfile_lib.py)
lib = { typical = "build/macros/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.sv"]

# ports outside the specification's budgets
[[timing.port]]
name = "vclk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# commit handshake and status
[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["u_cfg_node.commit_req"]
to = ["u_cfg_cdc.u_request_sync.capture"]
stages = 2
reason = "the commit request is held until the acknowledge returns and enters vclk through a two-register synchronizer"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["u_cfg_node.commit_busy"]
to = ["u_cfg_cdc.u_busy_sync.capture"]
stages = 2
reason = "RING_STATUS bit 0 is a level that changes once per commit and enters vclk through a two-register synchronizer of its own, which tells a vrst_n reset whether the pending setup's commit has completed"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["u_cfg_cdc.commit_ack", "u_cfg_cdc.order_error", "u_cfg_cdc.dropped_gray"]
to = ["u_cfg_node.u_status_sync.capture"]
stages = 2
reason = "the acknowledge and the sticky order error are levels, and the dropped-record count is Gray coded, so each bit takes its own two-register synchronizer into the ring domain"

[[crossing]]
scheme = "qualified"
modes = ["func"]
from = ["u_cfg_node.frame_w8_m1", "u_cfg_node.frame_h8_m1", "u_cfg_node.frame_sb128", "u_cfg_node.slot_ctrl", "u_cfg_node.cur_dist", "u_cfg_node.ref_dist"]
to = ["u_cfg_cdc.pending_w8_m1", "u_cfg_cdc.pending_h8_m1", "u_cfg_cdc.pending_sb128", "u_cfg_cdc.pending_en", "u_cfg_cdc.pending_sign", "u_cfg_cdc.pending_cur_dist", "u_cfg_cdc.pending_ref_dist"]
gated_by = ["u_cfg_cdc.u_request_sync.q"]
reason = "the ring node blocks setup writes and holds the setup stable while the commit request is high, and the pending setup loads only on the synchronized request, several vclk cycles after the data settled"

# reset pins
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["vrst_n"]
to = ["u_vclk_reset_sync.capture"]
stages = 2
reason = "vrst_n is asynchronous at the pin and feeds only its two-register synchronizer, which resets the vclk domain synchronously through one distribution register"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.capture"]
stages = 2
reason = "ring_rst_n is asynchronous at the pin, and its two-register synchronizer resets the ring domain synchronously through one distribution register"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_cfg_cdc.u_ring_reset_watch.capture"]
stages = 2
reason = "the vclk side takes ring_rst_n through a two-register synchronizer of its own and ignores the commit request while the ring node is in reset, since the request register is unknown until the ring reset reaches it"

# scan flops and chains are added in the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "synthesis leaves scan_in unread and scan_out tied low; flops are swapped for scan flops on scan_en after the floorplan and stitched into twelve chains after the first global placement, and scan_en and scan_mode are 0 in functional mode"

[routing]
top_supply_layer = "M9"

[power]
mode = "func"
# the drop is a share of the supply, and switching current over supply is about equal at every corner,
# so SS with its leakage at 100 C and the fixed register file power gives the largest share
corner = "SS"
workload = "test=workload,seed=1"
