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
# feed points: the chip's flip-chip bumps over the die that the grade shares with release 1.0, assumed until the bump map is fixed.
# Bump rows stand 25 um apart and alternate VDD and VSS, bumps stand 50 um apart in a row, staggered by 25 um,
# with a VDD bump at the block's centre. M9 is thin, so each 16 um pad feeds the strap of its rail below it at
# five points.
sources.VDD = [
  ["M9", 25.88, 38.6], ["M9", 25.88, 42.6], ["M9", 25.88, 46.6], ["M9", 25.88, 50.6], ["M9", 25.88, 54.6],
  ["M9", 64.28, 38.6], ["M9", 64.28, 42.6], ["M9", 64.28, 46.6], ["M9", 64.28, 50.6], ["M9", 64.28, 54.6],
  ["M9", 121.88, 38.6], ["M9", 121.88, 42.6], ["M9", 121.88, 46.6], ["M9", 121.88, 50.6], ["M9", 121.88, 54.6],
]
sources.VSS = [
  ["M9", 41.88, 13.6], ["M9", 41.88, 17.6], ["M9", 41.88, 21.6], ["M9", 41.88, 25.6], ["M9", 41.88, 29.6],
  ["M9", 99.48, 13.6], ["M9", 99.48, 17.6], ["M9", 99.48, 21.6], ["M9", 99.48, 25.6], ["M9", 99.48, 29.6],
  ["M9", 41.88, 63.6], ["M9", 41.88, 67.6], ["M9", 41.88, 71.6], ["M9", 41.88, 75.6], ["M9", 41.88, 79.6],
  ["M9", 99.48, 63.6], ["M9", 99.48, 67.6], ["M9", 99.48, 71.6], ["M9", 99.48, 75.6], ["M9", 99.48, 79.6],
]

# the repairs' directed runs, in the patched bench; the design description's twelve runs are the most that a bench
# may have, and the locked bench fills them
[[extra_bench]]
top = "mfp_tb"
files = ["build/bench/src/tb/mfp_model_pkg.sv", "build/bench/src/tb/mfp_tb_pkg.sv", "build/bench/src/tb/mfp_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=distance +seed=20", "+test=tile_search +seed=21", "+test=commit_window +seed=22"]
