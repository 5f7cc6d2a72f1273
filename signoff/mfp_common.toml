include = "signoff/mfp_block.toml"

design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/mfp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mfp_shift.sdc"]

# the requirements' estimate for each register file
[power]
macro_mw.fakeregfile_128x64 = 1.5
