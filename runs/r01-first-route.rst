R01: first route, and the register file's abstract
===================================================

The first pass took the placed two-lane design through the clock tree,
timing repair at both corners, global and detailed routing. The tree, global
route and repair were clean (setup +16.9 ps and hold +19.8 ps at global
route, four gcell edges over their adjusted capacity, each with free
tracks), but detailed routing stopped after six rounds with 1,056 markers:

::

    Violations left: 508 Metal Spacing on M4, 218 Short on M4, 127 Lef58EolKeepOut on M4,
    105 Lef58SpacingEndOfLine on M4, 36 Lef58EolKeepOut on M5, 21 Cut Spacing on V4, ...
    [WARNING DRT-9910] 1056 violations are left after 6 rounds; this layout does not close.

All but a handful lie within 1.5 um of the register files' west edges. The
shorts are to the macros' own VDD and VSS pins, which the abstract draws on
M4 from x = 0.048 um, 24 nm east of the 24 x 24 nm signal pins. M4 needs
72 nm next to metal wider than 25 nm, and 133 of the 210 signal pins lie
within that distance of a supply stripe, so no wire or via on those pins can
be clean. A router run with vias kept out of the pins gave 1,058 markers,
and all but two of them lay at those 133 pins.

The layout and sign-off now read a copy of the abstract whose supply
stripes start at the M4 obstruction's edge (0.1 um), written by
``scripts/regfile_lef.py``, which also checks that every signal pin then
keeps the spacing. The register file has no layout of its own, so the GDS
is unchanged.

The tree also needed a second try. With the six register files' twelve
clock pins taken off vclk before the tree and hung on their nearest leaf
after it, three macros shared one leaf 42 um away and were clocked 464 ps
from the port, against 230 to 280 ps for the flops. Each register file then
got a buffer of its own beside its nearest leaf.

=============================== =============== ===============
Figure                          first route     abstract fixed
=============================== =============== ===============
router markers                  1,056           0
setup slack, SS (flow estimate) +16.9 ps (GRT)  +43.4 ps (routed)
hold slack, FF (flow estimate)  +19.8 ps (GRT)  +19.7 ps (routed)
=============================== =============== ===============

The second column is the routed run of commit 1f448d9, which also carried
the reset fix that the four-state netlist run called for (design review,
finding L-1). Sign-off's own figures of that layout are run R02's.
