include = ["signoff/mfp_block.toml", "signoff/mfp_supply.toml"]

design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/mfp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mfp_shift.sdc"]

# the repairs' directed runs, in the patched bench; the design description's twelve runs are the most that a bench
# may have, and the locked bench fills them
[[extra_bench]]
top = "mfp_tb"
files = ["build/bench/src/tb/mfp_model_pkg.sv", "build/bench/src/tb/mfp_tb_pkg.sv", "build/bench/src/tb/mfp_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=distance +seed=20", "+test=tile_search +seed=21", "+test=commit_window +seed=22"]
