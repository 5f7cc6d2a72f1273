R08: leakage recovery by Vt swap
================================

The routed layout of run R07 was the start of the ECO (``make eco``,
``eco/vt_recover.tcl``). Its leakage at SS is 0.874 mW, and 88.5% of it is
the six register files' own figure, which no change of the standard cells
can reach:

=========================== ====== ============= ======= ================
Class (run R07, SS)         Cells  Leakage (mW)  Share   LVT and SLVT
=========================== ====== ============= ======= ================
register files              6      0.7734        88.5%   none
buffers and inverters       13,578 0.0391        4.5%    500, 0.0257 mW
flops                       7,488  0.0298        3.4%    38, 0.0010 mW
logic                       18,473 0.0283        3.2%    286, 0.0047 mW
clock tree                  627    0.0035        0.4%    1, 0.0001 mW
=========================== ====== ============= ======= ================

By unit the window codes take 0.053 mW, the lanes 0.013 mW and every other
unit less. The LVT and SLVT cells are 2.1% of the cells and 31% of the
standard cells' leakage, most of it in the repair buffers, so swapping them
to RVT is where the recovery lies. ``make leakage`` gives the
whole table (``scripts/leakage_report.py``).

The ECO times one scene for each of SS and FF in ``func``, in ``shift`` and
under the layout's own constraints, which time the scan enable tree at the
functional clock where both sign-off modes hold ``scan_en`` constant. LVT and
SLVT cells off the clock network go to the RVT cell of the same outline and
pin shapes, in batches from the most slack down, while every end keeps 20 ps
of setup and 5 ps of hold in its extraction, which reads the worst path 6 to
10 ps below sign-off's. The flavours share their footprint, so no cell moves
and no wire changes. 590 cells were swapped (502 LVT, 88 SLVT), and 233 were
kept for timing (177 LVT, 56 SLVT), most of them in the lanes and at the
stream and request inputs. Two SLVT cells were never candidates: the ring
clock mux, which is part of the clock network, and a buffer on a scan port. Downsizing was left out: the standard cells leak
0.081 mW after the swap, and moving every one to the smallest drive of its
family, timing aside, would save at most 0.0045 mW (0.5% of the block, an
estimate from the SS Liberty tables by a one-off script) for 3,479 footprint
changes, each needing legalization and a reroute.

The ECO'd layout went through the whole sign-off with its own configuration
(``signoff/mfp_eco.toml``), from the working tree after commit 39eb649,
with ``--record``:

::

    PASS  frozen       25 of 25 items passed, 97 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... power_mw=16.205 period_ns=1 setup_slack_ns=0.026611 hold_slack_ns=0.009245 ...
    SIGNOFF PASS mfp-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=================================== ================== ==================
Figure                              before (R07)       after (R08)
=================================== ================== ==================
leakage at SS                       0.8742 mW          0.8545 mW
total power at SS (workload)        16.229 mW          16.205 mW
cells RVT / LVT / SLVT              97.95 / 1.69 /     99.41 / 0.44 /
                                    0.36%              0.14%
setup, func, SS / TT / FF           +36.0 / +184.4 /   +26.6 / +184.5 /
                                    +263.0 ps          +263.1 ps
hold, func, SS / TT / FF            +37.7 / +26.8 /    +37.7 / +26.8 /
                                    +16.1 ps           +16.1 ps
setup, shift, SS / TT / FF          +4,298.7 /         +4,299.3 /
                                    +4,528.7 /         +4,527.5 /
                                    +4,649.4 ps        +4,649.8 ps
hold, shift, SS / TT / FF           +37.5 / +20.4 /    +37.5 / +20.3 /
                                    +9.3 ps            +9.2 ps
cells resized / moved / added       none               590 / 0 / 0
nets rerouted                       none               0
wire length, vias                   213,829 um,        213,829 um,
                                    375,596            375,596
IR drop, worst rail                 1.48%              1.48%
=================================== ================== ==================

The mix is counted on the final netlist by ``scripts/vt_mix.py`` (``make
vt-mix``), since sign-off gives no figure for it, and that script fails on
three bad netlists (``make vt-mix-negative``). The worst setup paths are now
five lane paths between +26.6 and +27.8 ps, where the swaps stopped at the
guard. The clock tree, its arrivals and the hold paths are those of R07.
Leakage, power and IR drop rest on the abstract register file and are
estimates. The views of ``make views`` were not yet named in this run's
configuration, so ``rebuilt`` was not applicable.
