include = ["signoff/mfp.limits.toml", "signoff/mfp_resetflag_common.toml"]
name = "mfp-resetflag"

[files]
synth = "build/resetflag/synth/mfp.v"
def = "build/resetflag/eco/6_final.def"
gds = "build/resetflag/eco/mfp.gds"

# a metal-only change of release 1.4's final layout: every cell keeps its master, place and orientation, the
# fill stays, and only wires and vias of M1 to M7 change
[frozen]
start = "build/spare/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M8", "V8", "M9"]
except = [
  "spare_ring_2_SDFHx1_2", "u_cfg_cdc.status_flag*",
  "spare_6_6_SDFHx1_0", "u_cfg_node.status_bits*5*",
  "spare_ring_2_SDFHx1_0", "u_cfg_node.u_status_sync.capture*7*",
  "spare_ring_2_SDFHx1_1", "u_cfg_node.u_status_sync.q*7*",
  "spare_6_6_SDFHx1_1", "u_cfg_node.flag_delayed*"
]
reason = "the five spare flops that the change uses take their registers' names and join the clock tree's leaves, so each counts once as removed under its spare name and once as added under its register's name, in the same place with the same master"

# release 1.4's leakage at full precision (run R26, 0.8482753424868569 mW), less the 22 used spares' leakage
# at their planned tie states (0.000022449430 mW), plus their leakage in this layout's power table (0.000030360802 mW),
# rounded up at 1e-7 mW (eco/resetflag/leakage_goal.py, which make GRADE=mfp_resetflag resetflag-goal runs on the
# level's sign-off)
[[goal]]
figure = "leakage_power_mw"
max = 0.8482833

# hand-off views, written by make GRADE=mfp_resetflag views and spare-map from this layout
[[rebuilt]]
committed = "views/mfp_resetflag/spare_map.csv"
built = "build/resetflag/views/spare_map.csv"

[[rebuilt]]
committed = "views/mfp_resetflag/mfp.lef"
built = "build/resetflag/views/mfp.lef"

[[rebuilt]]
committed = "views/mfp_resetflag/mfp_func_SS.lib"
built = "build/resetflag/views/mfp_func_SS.lib"

[[rebuilt]]
committed = "views/mfp_resetflag/mfp_func_TT.lib"
built = "build/resetflag/views/mfp_func_TT.lib"

[[rebuilt]]
committed = "views/mfp_resetflag/mfp_func_FF.lib"
built = "build/resetflag/views/mfp_func_FF.lib"

[[rebuilt]]
committed = "views/mfp_resetflag/mfp_shift_SS.lib"
built = "build/resetflag/views/mfp_shift_SS.lib"

[[rebuilt]]
committed = "views/mfp_resetflag/mfp_shift_TT.lib"
built = "build/resetflag/views/mfp_shift_TT.lib"

[[rebuilt]]
committed = "views/mfp_resetflag/mfp_shift_FF.lib"
built = "build/resetflag/views/mfp_shift_FF.lib"
