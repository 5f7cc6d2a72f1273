include = ["signoff/mfp_compact.limits.toml", "signoff/mfp_compact_common.toml"]
name = "mfp_compact-eco"

[files]
synth = "build/compact/synth/mfp.v"
def = "build/compact/eco/6_final.def"
gds = "build/compact/eco/mfp.gds"

# the leakage recovery swaps threshold flavours, which share footprint and pins, on the compact outline's
# routed layout, whose ports and pin order its own sign-off holds to release 1.0's
[frozen]
start = "build/compact/flow/final/6_final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
# netlist and base_layers are left out because every swapped cell changes its master, and so its implant layers
reason = "an ECO on the compact outline's routed database that only swaps LVT and SLVT cells to RVT of the same footprint, so ports, logic, the clock tree, placement, pins and every metal and via layer stay as they are"

# the closed level's leakage at SS, 0.879 mW (run R13), is the ceiling
[[goal]]
figure = "leakage_power_mw"
max = 0.879

# hand-off views, written by make GRADE=mfp_compact views from this layout
[[rebuilt]]
committed = "views/mfp_compact/mfp.lef"
built = "build/compact/views/mfp.lef"

[[rebuilt]]
committed = "views/mfp_compact/mfp_func_SS.lib"
built = "build/compact/views/mfp_func_SS.lib"

[[rebuilt]]
committed = "views/mfp_compact/mfp_func_TT.lib"
built = "build/compact/views/mfp_func_TT.lib"

[[rebuilt]]
committed = "views/mfp_compact/mfp_func_FF.lib"
built = "build/compact/views/mfp_func_FF.lib"

[[rebuilt]]
committed = "views/mfp_compact/mfp_shift_SS.lib"
built = "build/compact/views/mfp_shift_SS.lib"

[[rebuilt]]
committed = "views/mfp_compact/mfp_shift_TT.lib"
built = "build/compact/views/mfp_shift_TT.lib"

[[rebuilt]]
committed = "views/mfp_compact/mfp_shift_FF.lib"
built = "build/compact/views/mfp_shift_FF.lib"
