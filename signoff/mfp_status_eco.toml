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
  "_34538_", "_34540_", "_34547_", "_34548_", "_34549_", "_34592_", "_34610_", "_34611_", "_34614_",
  "_34619_", "_34621_", "_34622_", "_34641_", "_34643_", "_34644_", "_34651_", "_34652_", "_34653_",
  "_34655_", "_34660_", "_34661_", "_34662_", "_34664_", "_34665_", "_34666_", "_34667_", "_34668_",
  "_34678_", "_34679_", "_34680_", "_34681_", "_34690_", "_34691_", "_34710_", "_34711_", "_34712_",
  "_34713_", "_34714_", "_34715_", "_34716_", "_34717_", "_34718_", "_34725_", "_34726_", "_34727_",
  "_34728_", "_34729_", "_34731_", "_34737_", "_34745_", "_34746_", "_34750_", "_34752_", "_34753_",
  "_34757_", "_34760_", "_34761_", "_34763_", "_34766_", "_34770_", "_34771_", "_34772_", "_34773_",
  "_34774_", "_34775_", "_34779_", "_34783_", "_34784_", "_34785_", "_34786_", "_34787_", "_34788_",
  "_34789_", "_34790_", "_34791_", "_34792_", "_34793_", "_34794_", "_35338_", "_35339_", "_35340_",
  "_35341_", "_35342_", "_35343_", "_35344_", "_35345_", "_35346_", "_35347_", "_35348_", "_58288_",
  "_58289_", "_58290_"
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
