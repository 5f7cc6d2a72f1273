R03: power grid and register-file power
=======================================

The grid of run R02 was replaced as ``doc/mfp.rst`` (Power grid) states:
M5 straps as before plus every 2.7 um over the register files, M6 straps
0.288 um wide every 5.4 um, M7 straps 0.544 um wide every 10.8 um, and the
M8/M9 mesh every 9.6 um instead of 19.2, so that every via joins adjacent
layers and no pad is wider than its layer allows. Sign-off reads the
register file's Liberty without its placeholder energy tables
(``scripts/regfile_lib.py``) and adds 1.5 mW per instance. The design was
routed again with no router marker, and sign-off's grid, routing, DRC,
power and IR checks were run on it alone:

::

    PASS  grid         7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    figures: wire_length_um=2.1221e+05 power_mw=16.155

=============================== ========== ==========
Figure                          R02        R03
=============================== ========== ==========
power at SS                     48.4 mW    16.2 mW
IR drop, worst rail             14.6%      within 3%
DRC rules beyond a stock block  2          0
router markers                  0          0
=============================== ========== ==========

The IR figures rest on the abstract register file and on assumed bump
positions, and are estimates. The DRC deck ran on 36 of the die's 140
windows, as sign-off draws them.
