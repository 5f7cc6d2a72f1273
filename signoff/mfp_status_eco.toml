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
  "_34571_", "_35061_", "_35062_", "_35068_", "_35069_", "_35113_", "_35120_", "_35123_", "_35127_",
  "_35136_", "_35137_", "_35144_", "_35145_", "_35146_", "_35147_", "_35153_", "_35154_", "_35155_",
  "_35156_", "_35157_", "_35158_", "_35164_", "_35271_", "_35272_", "_35273_", "_35274_", "_35275_",
  "_35276_", "_35277_", "_35278_", "_35279_", "_35298_", "_35303_", "_35304_", "_35305_", "_35313_",
  "_35320_", "_35321_", "_35322_", "_35324_", "_35325_", "_35327_", "_35328_", "_35335_", "_35336_",
  "_35337_", "_35338_", "_35339_", "_35340_", "_35342_", "_35343_", "_35345_", "_35346_", "_35347_",
  "_35348_", "_35349_", "_35353_", "_35355_", "_35360_", "_35364_", "_35368_", "_35371_", "_35372_",
  "_35373_", "_35376_", "_35378_", "_35381_", "_35382_", "_35383_", "_35384_", "_35385_", "_35386_",
  "_35387_", "_35388_", "_35389_", "_35391_", "_35392_", "_35393_", "_35394_", "_35395_", "_35396_",
  "_35397_", "_35398_", "_35399_", "_36140_", "_36141_", "_36142_", "_36143_", "_36144_", "_36145_",
  "_36146_", "_36147_", "_36148_", "_36149_", "_39090_", "_59359_"
]
reason = "the status clear change is copied into release 1.0's ECO'd layout as new cells, with the cells that it leaves dead removed; every other cell keeps its place, the clock tree keeps its buffers and gains only the new registers, and the macros and the power grid above M7 stay as they are"

# release 1.0's ECO'd leakage at full precision from its sign-off (run R23, 0.8545967544270735 mW), plus the added
# cells' less the removed cells', counting the registers whose pins the ECO connected anew as removed and added
# again (eco/status/leakage_goal.py on the power tables of run R23: 0.8550308824266225 mW), rounded up at 1e-7 mW
[[goal]]
figure = "leakage_power_mw"
max = 0.8550309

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
