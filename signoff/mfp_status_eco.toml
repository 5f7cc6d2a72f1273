include = ["signoff/mfp.limits.toml", "signoff/mfp_status_common.toml"]
name = "mfp-status"

[files]
synth = "build/status/synth/mfp.v"
def = "build/status/eco/6_final.def"
gds = "build/status/eco/mfp.gds"

# a functional ECO on release 1.0's released layout: the changed cones are copied in as new cells,
# so logic and netlist change, and only the cells that the ECO adds, removes or resizes may differ
[frozen]
start = "build/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V8", "M9"]
# the new registers, which join the clock tree, and the gates that the change left dead, which leave the
# placement (written from build/status/patch/patch.json, cells_remove); added cells count for neither
except = [
  "u_cfg_node.status_*", "u_cfg_cdc.status_*", "u_cfg_cdc.u_status_request_sync.*",
  "u_cfg_node.u_status_sync.capture*6*", "u_cfg_node.u_status_sync.q*6*",
  "_34843_", "_35316_", "_35317_", "_35322_", "_35323_", "_35324_", "_35329_", "_35330_", "_35335_", "_35336_",
  "_35337_", "_35492_", "_35494_", "_35495_", "_35499_", "_35500_", "_35501_", "_35502_", "_35503_", "_35504_",
  "_35505_", "_35506_", "_35507_", "_35509_", "_35514_", "_35515_", "_35522_", "_35524_", "_35525_", "_35526_",
  "_35531_", "_35532_", "_35540_", "_35544_", "_35551_", "_35554_", "_35555_", "_35556_", "_35557_", "_35561_",
  "_35562_", "_35567_", "_35568_", "_35569_", "_35570_", "_35571_", "_35572_", "_35573_", "_35578_", "_35579_",
  "_35580_", "_35581_", "_35582_", "_35583_", "_35584_", "_35597_", "_35598_", "_35600_", "_35601_", "_35602_",
  "_35606_", "_35609_", "_35613_", "_35622_", "_35625_", "_35628_", "_35629_", "_35630_", "_35633_", "_35635_",
  "_35638_", "_35639_", "_35640_", "_35641_", "_35642_", "_35643_", "_35644_", "_35645_", "_35646_", "_35647_",
  "_35648_", "_35649_", "_35650_", "_35651_", "_35652_", "_35653_", "_35654_", "_35655_", "_35656_", "_36231_",
  "_36232_", "_36233_", "_36234_", "_36235_", "_36236_", "_36237_", "_36238_", "_36239_", "_36254_", "_36255_",
  "_60032_", "_60033_", "rebuffer2753"
]
reason = "the status clear change is copied into release 1.0's ECO'd layout as new cells, with the cells that it leaves dead removed; every other cell keeps its place, the clock tree keeps its buffers and gains only the new registers, and the macros and the power grid above M7 stay as they are"

# release 1.0's ECO'd leakage at full precision from its sign-off (run R26, 0.8469830363787408 mW), plus the added
# cells' less the removed cells', counting the registers whose pins the ECO connected anew as removed and added
# again (eco/status/leakage_goal.py on the power tables of run R26: 0.8475131544110317 mW), rounded up at 1e-7 mW
[[goal]]
figure = "leakage_power_mw"
max = 0.8475132

# hand-off views, written by make GRADE=mfp_status views from this layout
[[rebuilt]]
committed = "views/mfp_status/mfp.lef"
built = "build/status/views/mfp.lef"

[[rebuilt]]
committed = "views/mfp_status/mfp_func_SS.lib"
built = "build/status/views/mfp_func_SS.lib"

[[rebuilt]]
committed = "views/mfp_status/mfp_func_TT.lib"
built = "build/status/views/mfp_func_TT.lib"

[[rebuilt]]
committed = "views/mfp_status/mfp_func_FF.lib"
built = "build/status/views/mfp_func_FF.lib"

[[rebuilt]]
committed = "views/mfp_status/mfp_shift_SS.lib"
built = "build/status/views/mfp_shift_SS.lib"

[[rebuilt]]
committed = "views/mfp_status/mfp_shift_TT.lib"
built = "build/status/views/mfp_shift_TT.lib"

[[rebuilt]]
committed = "views/mfp_status/mfp_shift_FF.lib"
built = "build/status/views/mfp_shift_FF.lib"
