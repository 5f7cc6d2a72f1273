R05: make signoff from a clean checkout
=======================================

``make signoff`` ran in a fresh clone of commit 2b54987 with an empty build
folder: synthesis, the layout to GDS, the whole sign-off and the project's
own checks, in 35 minutes with eight threads. The rebuilt final DEF and
netlist are byte for byte those of run R04, and the sign-off's figures equal
R04's, so the record check passed against ``runs/signoff.csv``.

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mfp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    pass scan-shift-final
    pass scan-shift-negative
    pass fourstate
    pass fourstate-negative
    pass fourstate-netlist-final
    pass measure-final
    pass measure-negative
    signoff: 8 passed, 0 failed

The figures are those of the table in ``r04-signoff.rst``: setup
+36.0 ps, hold +9.3 ps, power 16.2 mW, IR drop 1.48%, 40,166 placed cells.
