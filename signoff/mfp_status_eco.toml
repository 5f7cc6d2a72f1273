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
  "_35043_", "_35672_", "_35673_", "_35678_", "_35679_", "_35684_", "_35685_", "_35710_", "_35711_", "_35715_",
  "_35716_", "_35723_", "_35725_", "_35727_", "_35729_", "_35736_", "_35738_", "_35739_", "_35740_", "_35774_",
  "_35775_", "_35776_", "_35778_", "_35779_", "_35784_", "_35785_", "_35790_", "_35791_", "_35819_", "_35820_",
  "_35821_", "_35822_", "_35823_", "_35838_", "_35839_", "_35840_", "_35841_", "_35846_", "_35847_", "_35851_",
  "_35855_", "_35856_", "_35857_", "_35858_", "_35859_", "_35862_", "_35863_", "_35864_", "_35865_", "_35870_",
  "_35871_", "_35872_", "_35873_", "_35874_", "_35875_", "_35879_", "_35880_", "_35881_", "_35891_", "_35895_",
  "_35899_", "_35903_", "_35905_", "_35907_", "_35910_", "_35912_", "_35914_", "_35915_", "_35916_", "_35917_",
  "_35918_", "_35919_", "_35920_", "_35921_", "_35922_", "_35923_", "_35924_", "_35925_", "_35926_", "_35927_",
  "_35929_", "_36490_", "_36491_", "_36492_", "_36493_", "_36494_", "_36495_", "_36545_", "_36546_", "_36547_",
  "_36548_", "_36549_", "_53771_", "_60381_", "remap3014", "remap3015", "remap3016", "remap3017", "remap3031",
  "remap3032"
]
reason = "the status clear change is copied into release 1.0's ECO'd layout as new cells, with the cells that it leaves dead removed; every other cell keeps its place, the clock tree keeps its buffers and gains only the new registers, and the macros and the power grid above M7 stay as they are"

# release 1.0's ECO'd leakage at full precision from its sign-off (run R24, 0.8577867077974568 mW), plus the added
# cells' less the removed cells', counting the registers whose pins the ECO connected anew as removed and added
# again (eco/status/leakage_goal.py on the power tables of run R24: 0.8581829935699594 mW), rounded up at 1e-7 mW
[[goal]]
figure = "leakage_power_mw"
max = 0.8581830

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
