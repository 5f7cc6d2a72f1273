include = ["signoff/mfp_block.toml", "signoff/mfp_supply.toml"]

# release 1.0's design with the status clear change, from the patched copy that make writes
design = "designs/mfp_status.json"

[[mode]]
name = "func"
sdc = ["build/status/src/constraints/mfp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/status/src/constraints/mfp_shift.sdc"]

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
