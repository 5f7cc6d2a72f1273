include = ["signoff/mfp.limits.toml", "signoff/mfp_common.toml"]

# -D layout=... takes the DEF of an earlier stage
[vars]
layout = "build/flow/final/6_final.def"

[files]
synth = "build/synth/mfp.v"
def = "$layout"
gds = "build/flow/final/mfp.gds"
