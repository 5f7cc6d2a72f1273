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
except = ["eco_*"]
reason = "the status clear change is copied into release 1.0's ECO'd layout as new cells named eco_*, with the cells it leaves dead removed; every other cell keeps its place, the clock tree keeps its buffers, and the macros and power grid above M7 stay as they are"

# release 1.0's ECO'd leakage at full precision from its sign-off (run R14), plus the added cells' less the removed cells'
[[goal]]
figure = "leakage_power_mw"
max = 0.9
