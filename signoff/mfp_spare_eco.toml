include = ["signoff/mfp.limits.toml", "signoff/mfp_status_common.toml"]
name = "mfp-spare"

[files]
synth = "build/status/synth/mfp.v"
def = "build/spare/eco/6_final.def"
gds = "build/spare/eco/mfp.gds"

# spare clusters added to release 1.3's ECO'd layout: the spares and their tie cells are the only new cells and
# their tie nets the only new wires, so every other cell, net, wire and the clock tree must be as released
[frozen]
start = "build/status/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "netlist"]
layers = ["M8", "V8", "M9"]
except = ["spare_*"]
reason = "the spare cells, their tie cells and tie nets are added to release 1.3's routed layout, all named spare_*, with every existing cell, net and wire held; M1 to M7 gain only the tie wires and the base layers only the spares and the fill around them"

# release 1.3's ECO'd leakage at full precision from its sign-off (run R26, 0.8475131544110317 mW), plus
# the spares' and tie cells' leakage at their planned tie states from the Liberty at SS, the spare flops at QN = 1
# (scripts/spare_map.py on the final layout: 940 cells, 0.000762188094 mW), rounded up at 1e-7 mW
[[goal]]
figure = "leakage_power_mw"
max = 0.8482754

# hand-off views, written by make GRADE=mfp_spare views and spare-map from this layout
[[rebuilt]]
committed = "views/mfp_spare/spare_map.csv"
built = "build/spare/views/spare_map.csv"

[[rebuilt]]
committed = "views/mfp_spare/mfp.lef"
built = "build/spare/views/mfp.lef"

[[rebuilt]]
committed = "views/mfp_spare/mfp_func_SS.lib"
built = "build/spare/views/mfp_func_SS.lib"

[[rebuilt]]
committed = "views/mfp_spare/mfp_func_TT.lib"
built = "build/spare/views/mfp_func_TT.lib"

[[rebuilt]]
committed = "views/mfp_spare/mfp_func_FF.lib"
built = "build/spare/views/mfp_func_FF.lib"

[[rebuilt]]
committed = "views/mfp_spare/mfp_shift_SS.lib"
built = "build/spare/views/mfp_shift_SS.lib"

[[rebuilt]]
committed = "views/mfp_spare/mfp_shift_TT.lib"
built = "build/spare/views/mfp_shift_TT.lib"

[[rebuilt]]
committed = "views/mfp_spare/mfp_shift_FF.lib"
built = "build/spare/views/mfp_shift_FF.lib"
