include = "signoff/mfp_block.toml"

design = "designs/mfp_fast.json"

# the constraints take the grade's vclk period in ps
[[mode]]
name = "func"
sdc = ["constraints/mfp_func.sdc"]
vars = { MFP_VCLK_PERIOD = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/mfp_shift.sdc"]

# release 1.0's 1.5 mW for each register file, scaled with the clock, an estimate
[power]
macro_mw.fakeregfile_128x64 = 1.65
