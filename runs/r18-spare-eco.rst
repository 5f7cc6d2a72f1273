R18: spare cells in release 1.3's layout
=========================================

Release 1.4 (``mfp-spare``) adds 66 clusters of spare cells to release 1.3's
released, ECO'd routed database (``build/status/eco/6_final.odb``, final
DEF 1aab9da2). ``make GRADE=mfp_spare eco`` built the level in
``build/spare``: the spare plan from the SS Liberty
(``eco/spare/spare_cells.py``), the insertion stage
(``eco/spare/insert_spares.tcl``), then the flow's final report and GDS
merge. ``signoff run signoff/mfp_spare_eco.toml --record`` on the layout of
commit a3e8e4c (final DEF aa063a60) then gave::

    SIGNOFF PASS mfp-spare: 30 passed; not applicable: antenna, levels, faults, record

and wrote the level's figures into ``runs/signoff.csv`` (commit 2e41f9b),
against which the release run compares. Every project step of the level
passed on the same layout: the equivalence tool's proof and its failing
case, the scan shift, the four-state netlist run, the measurements, the Vt
mix, the views' failing cases, the spare map and its failing cases, and the
spare-flop cases of the scan, four-state, floorplan and measurement checks.

.. image:: r18-spare-clusters.png
   :width: 480

The placement with the spares in red (``make GRADE=mfp_spare spare-image``):
56 clusters west of the macros, six in the strip between the macro rows and
four at the north by the ring node and the status logic.

Insertion
---------

The stage removed the 39,315 fill and decap cells, found the west area
(1.08 to 99.31 um by 1.08 to 92.07 um) and the strip (99.31 to 137.38 um by
35.78 to 57.38 um) from the rows, the six macros with their halos and the
placement blockages, and planned 7 x 8 clusters west, 2 x 3 in the strip and
four ring clusters, 66 in all. Against 1,234,758 existing shapes on M1 to M3
it rejected 26,119 candidate sites under or beside existing wiring and 17
that left a pin without a landing. Six clusters had to move to place every
cell within 4 um: ``2_6`` by 0.5 um, ``6_6`` by 1.5 um, ``s0_0`` by
1.0 um, ``ring_0`` by 1.0 um, ``ring_1`` by 6.5 um and ``ring_2`` by
0.5 um. The 940 cells (140 flops, 668 logic cells, 132 tie cells) cover
103.868 um2, 1.74% of the cell area. Their 132 tie nets took 726.8 um of
wire, and no existing net, cell, place or master changed. The router's check
found no violation before fill or after it, and the stage took 11 s.

Two earlier tries on the same database did not hold. With the existing nets
marked dont_touch instead of held as special wiring, the router moved the
wires of 19 existing nets. With sites cleared by the plain 18 nm spacing, the
tie nets routed but the check found 42 violations on M2 (24 end-of-line
keep-out, 14 end-of-line spacing, 4 corner spacing) between spare cells or
tie wires and existing wires. Clearing 36 nm along the track and 19 nm
across removed them all.

Spare map
---------

``make GRADE=mfp_spare spare-map`` on the final DEF:

=========================================================== ============================================
Figure                                                      Value
=========================================================== ============================================
clusters, cells                                             66 (56 west, 6 strip, 4 ring), 940
largest distance from a register to its nearest cluster     8.91 um (a window register to ``0_1``)
the same in the strip                                       8.29 um (``u_read.queue[2][12]`` to ``s0_0``)
flops and XNOR2 within 10 um of the ring node               12 and 6
flops and XNOR2 within 10 um of the status logic            10 and 5
spares' leakage at their tie states (SS)                    0.762188 uW, 0.089% of release 1.3's
=========================================================== ============================================

The ring node's point is the centroid of ``u_cfg_node``'s 266 registers
(82.42, 75.47 um), the status logic's that of ``u_cfg_cdc``'s eight status
registers (80.87, 88.16 um).

Leakage goal
------------

Sign-off's power table gives every combinational spare and tie cell exactly
its planned value, and every spare flop 3,010.71 pW, the Liberty's value
with CLK, D, SE and SI low and QN at 1. The first plan counted the flops at
the cell's state-independent value, 3,712.85 pW, which put the goal 98.3 nW
above the layout, looser than any wrong tie; the plan now takes QN at 1. The
layout's leakage, 0.8555915853510314 mW, is release 1.3's
0.8548293972752062 mW plus 0.00076218808 mW, the planned sum to 2e-11 mW.
The goal, 0.8555916 mW, lies 14.6 pW above it, and the spares' share is
0.089% against the plan's budget of 0.5%.

Before and after
----------------

================================ ========================== ==========================
Figure                           Release 1.3 (R17)          Release 1.4 (R18)
================================ ========================== ==========================
setup at SS, func                +26.61 ps                  +26.57 ps
hold at FF, func / shift         +16.09 / +8.40 ps          +16.14 / +8.21 ps
hold at SS, func / shift         +39.14 / +40.24 ps         +40.04 / +36.95 ps
vclk / ring_clk insertion at SS  252.20 / 136.24 ps         252.23 / 136.25 ps
port-register skew               21.56 ps                   21.54 ps
placed cells                     40,344                     41,284 (940 spares)
cell area                        5,877.4 um2                5,981.3 um2
utilization after routing        61.28%                     62.12%
wire length                      214,921 um                 215,647 um
cells added, removed, moved      270, 92, 0                 940, 0, 0
nets rerouted                    677 (on release 1.0)       132, the tie nets
leakage at SS (estimate)         0.8548294 mW               0.8555916 mW
IR drop (estimate)               1.48%                      1.48%
RVT / LVT / SLVT                 99.42 / 0.44 / 0.14%       99.43 / 0.43 / 0.14%
DRC, router violations           0, 0                       0, 0
================================ ========================== ==========================

Every figure but one stayed within a picosecond and a hundredth of a
percent. Hold in ``shift`` at SS fell by 3.3 ps, on the path from
``ms_tdata[38]`` into ``u_ingest.s1_data[38]``. Its data path and capture
clock are unchanged to 0.2 ps. The port delays are taken from the register
whose clock arrives nearest the mean at every corner, and the tie wires'
coupling moved the clock arrivals by a few hundredths of a picosecond, which
was enough to make another register of nearly the same arrival the
reference in both modes. In ``shift`` that register's arrival at SS is
3.1 ps earlier, so every input delay moved by as much. The worst hold of
the block, at FF in ``shift``, moved by 0.19 ps. Without the 940 spares,
which are all RVT, the Vt mix is release 1.3's.

Not checked here: the DRC deck ran on 36 of the die's 140 windows in this
run, and the two further draws of the level come with the release run. The
spares in reach of the ring node remain a known weakness (design review,
Known weaknesses).
