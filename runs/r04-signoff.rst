R04: full sign-off of the routed GDS
====================================

The layout of commit a6cafad, with the grid of run R03 and each
register-file clock pin on a buffer of its own, went through the whole
sign-off in both modes (``make signoff-run`` with ``--record``). It took
22 minutes with eight jobs.

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed
    PASS  crossings    8 of 8 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 36 of the die's 140 windows; --seed draws others
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS mfp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================== ======================================
Figure (run R04)                    value
=================================== ======================================
setup slack, func                   +36.0 ps SS, +184.4 ps TT, +263.0 ps FF
hold slack, func                    +16.1 ps FF, +26.8 ps TT, +37.7 ps SS
hold slack, shift                   +9.3 ps FF
setup slack, shift                  +4.30 ns SS
clock latency / skew / slew         252 ps (SS) / 32 ps / 27 ps
skew at port registers              22 ps
power at SS (workload)              16.2 mW, of which register files 9.8 mW
IR drop, worst rail                 1.48% (9.3 mV)
placed cells, utilization           40,166 and 6 macros, 61.1%
router markers, DRC beyond stock    0, 0
wire length, vias                   213,829 um, 375,596
coverage, mutants                   99.8% lines, 99.7% branches; 93.3% and 100% in control
=================================== ======================================

The project's own scripts on the same layout (``scripts/measure.sh final``,
``make scan-shift-final``, ``make fourstate-netlist-final``) passed: start
utilization 56.28%, twelve chains of 624 flops, mean insertion 263.9 ps
(vclk) and 141.5 ps (ring_clk) at SS, register-file clock pins within
19.7 ps of the flops' mean, port registers within 23.9 ps of theirs, all
twelve chains shifted bit for bit, and no control output unknown after
reset in three reset orders.

Power and IR drop rest on the abstract register file (1.5 mW each, as the
requirements assume) and on assumed bump positions, and are estimates; so
is every path that touches a register file, whose timing view is typical
only. The DRC deck runs on a sample of 36 of the die's 140 windows; a
second draw (``--only drc --seed 2``, on the same layout rebuilt from commit
f452c22) passed as well, with 28,816 markers in the 13 rules that stock
blocks break too. Two
mutants survive and are listed in the design review. The Vt mix was not
recovered: cells are 97.9% RVT, 1.7% LVT and 0.4% SLVT, which already meets
the sign-off mix.

.. image:: r04-final.png
