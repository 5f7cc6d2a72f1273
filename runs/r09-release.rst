R09: release 1.0 from a clean checkout
======================================

``make signoff`` ran on a clean checkout of commit 8c99ea2 with an empty
build folder. It rebuilt the signed-off layout (the same DEF and netlist as
runs R04 to R07, by checksum), the ECO and the hand-off views, and passed
all 17 of its steps in 49 minutes with eight jobs. Release 1.0 is the ECO'd
block of that commit.

::

    pass signoff-run
    SIGNOFF PASS mfp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    pass signoff-eco-run
    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  frozen       25 of 25 items passed, 132 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mfp-eco: 31 passed; not applicable: antenna, levels, faults
    pass signoff-eco-drc
    PASS  drc          3 of 3 items passed, 191 s
            note: 27102 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  drc          3 of 3 items passed, 183 s
            note: 26551 markers lie in 13 rules that stock blocks break too, and are not judged
    signoff: 17 passed, 0 failed

The ECO's configuration ran with ``--release``, so nothing could stand open,
and its ``rebuilt`` check held the committed LEF and Liberty views to the
ones just built. The two DRC runs (``--only drc``, seeds 3 and 4) each drew
36 other windows of the die's 140 from the ECO'd GDS; the overlap between
the three draws was not computed. Every figure of the ECO's run lies within
the record of run R08 (``runs/signoff.csv``), and equals it.

The project's own scripts passed on the ECO'd layout and netlist:

=============================== ===============================================
Script                          Result
=============================== ===============================================
scan shift                      12 chains of 624 flops, each shifted bit for bit
four-state run after reset      no control output unknown, in three reset orders
start utilization               56.28% against 56% +- 1 point
scan balance                    624 to 624 flops, spread 0%
insertion delay at SS           262.2 ps (vclk), 139.9 ps (ring_clk) against 400 ps
register-file clock pins        within 18.8 ps of the flops' mean at SS, 8.5 ps at FF
port registers                  within 23.3 ps of their mean at SS, 17.0 ps at FF
Vt mix                          99.41% RVT, 0.44% LVT, 0.14% SLVT of 40,166 cells
=============================== ===============================================

Each of the Vt mix, the standalone constraints and the views' sanity check
failed on its bad inputs in the same run, as did the scan shift, the
four-state and the measurement scripts of the signed-off layout. The
measurements of the ECO'd layout read its DEF without parasitics, and
those of the signed-off layout with the flow's final extraction, so their
clock figures differ by a few picoseconds for the same tree.

Power, leakage and IR drop rest on the abstract register file and on
assumed bump positions, and are estimates; so is every path through a
register file, whose timing view is typical only.
