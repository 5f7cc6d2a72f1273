include = ["signoff/mfp_compact.limits.toml", "signoff/mfp_compact_common.toml"]
name = "mfp_compact"

# -D layout=... takes the DEF of an earlier stage, -D release=... release 1.0's final DEF from elsewhere
[vars]
layout = "build/compact/flow/final/6_final.def"
release = "build/flow/final/6_final.def"

[files]
synth = "build/compact/synth/mfp.v"
def = "$layout"
gds = "build/compact/flow/final/mfp.gds"

# the compact outline takes release 1.0's place in SoCs with less room
[frozen]
start = "$release"
keep = ["ports", "pin_order"]
reason = "the compact outline is release 1.0 in a smaller die, so its ports stay release 1.0's and every signal pin keeps its edge and its order along that edge, for neighbours that connect in the same sequence; pin positions and the outline are its own"
