include = ["signoff/mfp_block.toml", "signoff/mfp_supply.toml"]

# release 1.0's design with the status clear change, from the patched copy that make writes
design = "designs/mfp_status.json"

[[mode]]
name = "func"
sdc = ["build/status/src/constraints/mfp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/status/src/constraints/mfp_shift.sdc"]

# the status write's directed cases, in the patched bench; the design description's twelve runs are the most
# that a bench may have, and the locked bench fills them
[[extra_bench]]
top = "mfp_tb"
files = ["build/status/src/tb/mfp_model_pkg.sv", "build/status/src/tb/mfp_tb_pkg.sv", "build/status/src/tb/mfp_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=status_write +seed=13", "+test=status_cycle +seed=14", "+test=status_resets +seed=15",
  "+test=distance +seed=20", "+test=tile_search +seed=21", "+test=commit_window +seed=22"]

# stream status write
[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["u_cfg_node.status_req"]
to = ["u_cfg_cdc.u_status_request_sync.capture"]
stages = 2
reason = "the status write request is held until its acknowledge returns and enters vclk through a two-register synchronizer, as the commit request does"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["u_cfg_cdc.status_ack"]
to = ["u_cfg_node.u_status_sync.capture"]
stages = 2
reason = "the status write's acknowledge is a level and returns through the ring node's status synchronizer beside the commit acknowledge"

[[crossing]]
scheme = "qualified"
modes = ["func"]
from = ["u_cfg_node.status_bits"]
to = ["u_cfg_cdc.dropped_gray", "u_cfg_cdc.order_error"]
gated_by = ["u_cfg_cdc.u_status_request_sync.q"]
reason = "the ring node holds the written bits from the request until the acknowledge has fallen, and vclk applies them only in the cycle after it first sees the synchronized request"
