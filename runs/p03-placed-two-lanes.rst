P03: placement of the two-lane RTL
==================================

Commit 12fab12 set ``LANES`` to 2, ran the record search in the
specification's order, and shortened three paths that an unrepaired
placement estimate had shown short: the response queue (``rsp_ready`` now
only moves a read pointer), the R1 targets (one registered copy per window
position and reference, so each drives 64 comparators instead of 192), and
R0 (neighbour columns and frame checks computed at acceptance). The lane's
stages had been rebalanced in commit 2cad70e, from 30 cells at worst to 17.

================================== ============== ==============
Figure                             P02-2          P03
================================== ============== ==============
synthesized cells                  33,354         33,686
scan flops                         7,521          7,486
core (um)                          135.70 x 90.72 136.24 x 90.99
placed instances                   36,934         37,325
worst setup slack, placement (SS)  +45.6 ps       +53.1 ps
trial global route                 8 edges +1     6 edges +1
================================== ============== ==============

The worst path is now inside a lane, from a stage-2 magnitude register
through the Booth tree of stage 3 (19 cells, 899 ps arrival against 952 ps
required). The scan chains are 623 or 624 flops long. Cells are 95.6% RVT,
2.7% LVT and 1.8% SLVT, counting taps.

The synthesized and the placed netlist were both proved equal to the RTL,
the placed design passed the floorplan check, and the early sign-off on the
placed DEF passed its constraint and tap checks. Hold was not judged: the
clocks are ideal until the tree is built.

.. image:: p03-placed.png
