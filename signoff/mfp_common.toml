include = ["signoff/mfp_block.toml", "signoff/mfp_supply.toml"]

design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/mfp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mfp_shift.sdc"]
