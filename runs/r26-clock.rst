R26: the register-file clock stage, every level laid out again, make signoff
============================================================================

Run R25's ``make signoff`` left the project's clock measurement failing on
release 1.0's layout, every ECO level built on it and the compact outline
(record R25), and release 1.5's sign-off had not run. R26 mends the clock
tree's register-file taps, lays every level out again and runs ``make
signoff`` on a clean clone.

The register-file clock pins
----------------------------

The specification (Clock tree) asks that the twelve register-file clock pins
arrive within 30 ps of the registers' mean arrival, and the port registers
within 30 ps of theirs, at SS and FF. After the tree each pin gets a BUFx12f
of its own. On release 1.0's layout its tap, two levels above the nearest
leaf buffer, is the net ``clknet_leaf_1_vclk`` for all twelve pins, and the
pins arrived 226.0 to 232.6 ps after the port against a mean of 265.7 ps at
the registers: 36 to 40 ps early at SS. One level further down the tree they
came 31 to 33 ps late in the flow's estimate. The compact outline chose its
tap by timing among the leaf's net and the two above it; its nearest "leaf"
for ``sram[0]`` was a buffer that also drives tree buffers, so that pin came
76.3 ps early, and the tap of ``sram[2]`` loaded a BUFx2 of the tree
(``clkbuf_6_61__f_vclk``), whose other branch clocks the east port registers
``rsp_data``: they came 40.5 ps after the port registers' mean.

Three other rules were tried on working trees of commit 2b6df67, each judged
on the final layout by ``scripts/measure.sh final`` (SS / FF):

=============================================== ======================== ========================
Rule                                            Release 1.0              Compact outline
=============================================== ======================== ========================
as run R25: tap two levels above the nearest    pins -39.7 / -11.1 ps,   pins -76.3 / -40.0 ps,
leaf (compact: by timing, three nets)           ports +24.9 / +27.1 ps   ports +40.5 / +18.9 ps
tap by timing among the free tree's nets within pins +40.2 / +22.0 ps,   pins +52.3 / +24.6 ps,
40 um, sparing nets whose sinks the buffer      ports +36.9 / +16.0 ps   ports +49.4 / +20.5 ps
moves by more than 3 ps (none qualified)
tap by timing, one or two levels above the      pins +52.5 / +41.2 ps,   pins -20.5 / -11.7 ps,
nearest true leaf                               ports +53.8 / +36.7 ps   ports +17.3 / +10.3 ps
tap two levels above the nearest true leaf,     pins -19.5 / -6.3 ps,    pins -9.9 / -6.5 ps,
a BUFx2, BUFx3 or BUFx4f stage or none before   ports +12.2 / +13.9 ps   ports +17.8 / +8.3 ps
the BUFx12f, chosen by the estimated arrival
=============================================== ======================== ========================

A BUFx12f hung on a net of the tree moves that net's other sinks by 4 to 25
ps in the flow's estimate, and the port registers below them with them; the
last rule loads the tap with a small buffer only. On release 1.0 the flow
estimated the pins at 34 to 46 ps ahead of the mean without a stage and from
12 ps ahead to 1 ps behind with a BUFx2; the final layout put them 12 to 20
ps ahead. The last rule is the flow's (``flow/cts_post.tcl``); a leaf is now a buffer that
drives registers and no tree cell. Release 1.0 gets a BUFx2 in front of each
of its twelve buffers, the compact outline a BUFx4f in front of six, and the
speed grade none, whose layout comes out as run R25's (the same sign-off
figures to the last digit).

The levels built on release 1.0 follow: the status clear ECO, the spares and
release 1.5's mapping, derived again from the new release 1.4, which uses the
same 22 spares and moves the same 17 pins and routed without a violation.
The status clear ECO's gate that drives the order error register's data is
now ``eco_c_121``, and equivalence's failing case names it. The leakage goals
come from partial sign-off runs of each hand-off layout (``--only
power,design,size,placement,routing,slack,constrained,exceptions --record``,
one clone a level, before ``make signoff``), each the previous level's
leakage at full precision and the ECO's cells:

================== =============== ================= =======================================================
Level              Leakage (mW)    Goal (mW)         Source of the goal
================== =============== ================= =======================================================
1.0, mfp-eco       0.8469830       at most 0.874     outline goal, unchanged
1.3, mfp-status    0.8475132       at most 0.8475132 release 1.0's 0.8469830 and the ECO's cells
1.4, mfp-spare     0.8482753       at most 0.8482754 release 1.3's 0.8475132 and the spares' planned leakage
1.5, mfp-resetflag 0.8482828       at most 0.8482833 release 1.4's 0.8482753 and the 22 used spares
1.1, mfp_fast-eco  0.8628760       at most 0.908     the grade's routed layout, 0.9072499 (run R25)
1.2, mfp_compact   0.8549613       at most 0.879     outline goal, unchanged
================== =============== ================= =======================================================

The rows of the layouts before their leakage ECOs in ``runs/signoff.csv``
(``mfp``, ``mfp_fast``, ``mfp_compact``), which ``make signoff`` does not sign
off, are still run R24's.

make signoff
------------

``make signoff`` ran on a clean clone of commit a7ea86a for releases 1.0
to 1.4 and both grades (``make signoff SIGNOFF_GRADES="mfp mfp_fast
mfp_compact mfp_status mfp_spare"``), from 14:50 to 17:10. Release 1.5's
goal needed its layout's power table, so its level (``make
GRADE=mfp_resetflag signoff-grade``) ran in the same clone from commit
906cf78, which also holds its bench's split, beside the others, its
sign-off taking its turn. The status clear level's sign-off failed
``frozen`` alone: its exceptions still named five cells that R25's ECO had
removed and missed the five that this one removes. Commit 71a4b21 lists the
ECO's removed cells of the new layout, and the level ran again in the same
clone. The layouts of each level were built in that clone at four threads
and equal those that the partial runs read (release 1.0's and release 1.5's
ECO'd DEF compared byte for byte).

================== ======== ======== ============ ========= =========== ========== ======= ====== ===================
Level              Sign-off Setup SS Hold FF      Port skew Insertion   Leakage    IR drop Cells  Own steps
                                                  SS        SS (ps)     (mW, est.) (est.)
================== ======== ======== ============ ========= =========== ========== ======= ====== ===================
1.0, mfp-eco       PASS, 31 +25.9 ps +11.0, +6.8  16.3 ps   254.6/138.0 0.8469830  1.47%   40,300 17 passed, 0 failed
1.1, mfp_fast-eco  PASS, 31 +21.5 ps +13.3, +13.4 24.3 ps   246.6/144.4 0.8628760  1.63%   47,131 16 passed, 0 failed
1.2, mfp_compact   PASS, 31 +20.9 ps +12.8, +12.7 15.0 ps   240.1/145.3 0.8549613  1.57%   40,226 17 passed, 0 failed
1.3, mfp-status    PASS, 31 +25.9 ps +11.2, +4.2  16.4 ps   254.6/138.9 0.8475132  1.47%   40,490 16 passed, 0 failed
1.4, mfp-spare     PASS, 31 +25.8 ps +11.0, +4.4  16.4 ps   254.6/138.9 0.8482753  1.47%   41,430 18 passed, 0 failed
1.5, mfp-resetflag PASS, 31 +25.8 ps +11.2, +4.5  16.4 ps   254.6/140.0 0.8482828  1.47%   41,430 29 passed, 0 failed
================== ======== ======== ============ ========= =========== ========== ======= ====== ===================

Hold is given for ``func`` and ``shift``, insertion for ``vclk`` and
``ring_clk``. Every level's steps passed, the project's own among them:

================== ============== ================== ================= ================= =============
Level              Port registers Register-file pins Scan chains       Start utilization SLVT, RVT
                   SS, FF (ps)    SS, FF (ps)
================== ============== ================== ================= ================= =============
1.0, mfp-eco       -11.6, +14.4   -17.9, -5.5        628 to 629, 0.16% 56.87%            0.04%, 99.83%
1.1, mfp_fast-eco  +24.5, +11.9   -10.4, +5.9        658 to 659, 0.15% 58.51%            0.10%, 99.65%
1.2, mfp_compact   +17.2, +8.6    -9.8, -6.4         628 to 629, 0.16% 64.98%            0.24%, 99.43%
1.3, mfp-status    -11.6, +14.5   -17.8, -5.5        628 to 642, 2.18% 56.87%            0.04%, 99.80%
1.4, mfp-spare     -11.6, +14.5   -17.8, -5.5        628 to 642, 2.18% 56.87%            0.04%, 99.81%
1.5, mfp-resetflag -11.7, +14.5   -17.9, -5.5        628 to 646, 2.79% 56.87%            0.04%, 99.81%
================== ============== ================== ================= ================= =============

The port registers are ``vclk``'s (the ring clock's lie within 6 ps of
theirs), each figure the worst register's or pin's offset from its mean.
The scan shift simulation passed through all twelve chains of each netlist,
and the four-state runs left no control output unknown after reset.

The last lines of each sign-off run and of each level, as printed (the
make's summary names the status clear level's first run, which failed
``frozen``; its second run is the last level line):

::

   SIGNOFF PASS mfp-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS mfp_fast-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS mfp_compact-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS mfp-status: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS mfp-spare: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS mfp-resetflag: 31 passed; not applicable: antenna, levels, faults
   signoff mfp: 17 passed, 0 failed
   signoff mfp_fast: 16 passed, 0 failed
   signoff mfp_compact: 17 passed, 0 failed
   signoff mfp_spare: 18 passed, 0 failed
   signoff mfp_resetflag: 29 passed, 0 failed
   signoff mfp_status: 16 passed, 0 failed
   signoff: passed: mfp mfp_fast mfp_compact mfp_spare, failed: mfp_status
