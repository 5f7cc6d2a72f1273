include = ["signoff/mfp_fast.limits.toml", "signoff/mfp_fast_common.toml"]
name = "mfp_fast"

# -D layout=... takes the DEF of an earlier stage, -D release=... release 1.0's final DEF from elsewhere
[vars]
layout = "build/fast/flow/final/6_final.def"
release = "build/flow/final/6_final.def"

[files]
synth = "build/fast/synth/mfp.v"
def = "$layout"
gds = "build/fast/flow/final/mfp.gds"

# the grade drops into the SoC in place of release 1.0
[frozen]
start = "$release"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade replaces release 1.0 in the SoC, so its ports, the shape, edge, layer and order of every pin, and the die and core stay those of release 1.0"
