include = ["signoff/mfp.limits.toml", "signoff/mfp_common.toml"]
name = "mfp-eco"

[files]
synth = "build/synth/mfp.v"
def = "build/eco/6_final.def"
gds = "build/eco/mfp.gds"

# the leakage recovery swaps threshold flavours, which share footprint and pins, on the routed layout
[frozen]
start = "build/flow/final/6_final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
# netlist and base_layers are left out because every swapped cell changes its master, and so its implant layers
reason = "an ECO on the routed database that only swaps LVT and SLVT cells to RVT of the same footprint, so ports, logic, the clock tree, placement, pins and every metal and via layer stay as they are"

# the frozen layout's leakage at SS, 0.874 mW (runs R04 and R05), is the ceiling;
# the Vt mix has no sign-off figure and is counted on the final netlist by scripts/vt_mix.py
[[goal]]
figure = "leakage_power_mw"
max = 0.874

# hand-off views, written by make views from this layout
[[rebuilt]]
committed = "views/mfp.lef"
built = "build/views/mfp.lef"

[[rebuilt]]
committed = "views/mfp_func_SS.lib"
built = "build/views/mfp_func_SS.lib"

[[rebuilt]]
committed = "views/mfp_func_TT.lib"
built = "build/views/mfp_func_TT.lib"

[[rebuilt]]
committed = "views/mfp_func_FF.lib"
built = "build/views/mfp_func_FF.lib"

[[rebuilt]]
committed = "views/mfp_shift_SS.lib"
built = "build/views/mfp_shift_SS.lib"

[[rebuilt]]
committed = "views/mfp_shift_TT.lib"
built = "build/views/mfp_shift_TT.lib"

[[rebuilt]]
committed = "views/mfp_shift_FF.lib"
built = "build/views/mfp_shift_FF.lib"
