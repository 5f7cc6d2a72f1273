include = ["signoff/mfp_fast.limits.toml", "signoff/mfp_fast_common.toml"]
name = "mfp_fast-eco"

[files]
synth = "build/fast/synth/mfp.v"
def = "build/fast/eco/6_final.def"
gds = "build/fast/eco/mfp.gds"

# the leakage recovery swaps threshold flavours, which share footprint and pins, on the grade's routed layout,
# whose pins and outline its own sign-off holds to release 1.0's
[frozen]
start = "build/fast/flow/final/6_final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
# netlist and base_layers are left out because every swapped cell changes its master, and so its implant layers
reason = "an ECO on the grade's routed database that only swaps LVT and SLVT cells to RVT of the same footprint, so ports, logic, the clock tree, placement, pins and every metal and via layer stay as they are"

# the closed grade's leakage at SS, 0.908 mW (run R25, 0.9072499 mW), is the ceiling
[[goal]]
figure = "leakage_power_mw"
max = 0.908

# hand-off views, written by make GRADE=mfp_fast views from this layout
[[rebuilt]]
committed = "views/mfp_fast/mfp.lef"
built = "build/fast/views/mfp.lef"

[[rebuilt]]
committed = "views/mfp_fast/mfp_func_SS.lib"
built = "build/fast/views/mfp_func_SS.lib"

[[rebuilt]]
committed = "views/mfp_fast/mfp_func_TT.lib"
built = "build/fast/views/mfp_func_TT.lib"

[[rebuilt]]
committed = "views/mfp_fast/mfp_func_FF.lib"
built = "build/fast/views/mfp_func_FF.lib"

[[rebuilt]]
committed = "views/mfp_fast/mfp_shift_SS.lib"
built = "build/fast/views/mfp_shift_SS.lib"

[[rebuilt]]
committed = "views/mfp_fast/mfp_shift_TT.lib"
built = "build/fast/views/mfp_shift_TT.lib"

[[rebuilt]]
committed = "views/mfp_fast/mfp_shift_FF.lib"
built = "build/fast/views/mfp_shift_FF.lib"
