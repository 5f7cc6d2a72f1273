include = "signoff/mfp_block.toml"

# release 1.0's design in the compact outline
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
# feed points: release 1.0's assumed bump array laid over the compact die, centred on its middle
# (64.881, 43.605 um). Each 16 um pad feeds the M9 strap of its rail nearest to the pad's centre at
# five points 4 um apart: VDD bumps at x 14.9, 64.9 and 114.9 um in the row at y 43.6 um, VSS bumps
# at x 39.9 and 89.9 um in the rows at y 18.6 and 68.6 um.
sources.VDD = [
  ["M9", 16.28, 35.6], ["M9", 16.28, 39.6], ["M9", 16.28, 43.6], ["M9", 16.28, 47.6], ["M9", 16.28, 51.6],
  ["M9", 64.28, 35.6], ["M9", 64.28, 39.6], ["M9", 64.28, 43.6], ["M9", 64.28, 47.6], ["M9", 64.28, 51.6],
  ["M9", 112.28, 35.6], ["M9", 112.28, 39.6], ["M9", 112.28, 43.6], ["M9", 112.28, 47.6], ["M9", 112.28, 51.6],
]
sources.VSS = [
  ["M9", 41.88, 10.6], ["M9", 41.88, 14.6], ["M9", 41.88, 18.6], ["M9", 41.88, 22.6], ["M9", 41.88, 26.6],
  ["M9", 89.88, 10.6], ["M9", 89.88, 14.6], ["M9", 89.88, 18.6], ["M9", 89.88, 22.6], ["M9", 89.88, 26.6],
  ["M9", 41.88, 60.6], ["M9", 41.88, 64.6], ["M9", 41.88, 68.6], ["M9", 41.88, 72.6], ["M9", 41.88, 76.6],
  ["M9", 89.88, 60.6], ["M9", 89.88, 64.6], ["M9", 89.88, 68.6], ["M9", 89.88, 72.6], ["M9", 89.88, 76.6],
]

# the repairs' directed runs, in the patched bench; the design description's twelve runs are the most that a bench
# may have, and the locked bench fills them
[[extra_bench]]
top = "mfp_tb"
files = ["build/bench/src/tb/mfp_model_pkg.sv", "build/bench/src/tb/mfp_tb_pkg.sv", "build/bench/src/tb/mfp_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=distance +seed=20", "+test=tile_search +seed=21", "+test=commit_window +seed=22"]
