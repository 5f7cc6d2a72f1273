Runs
====

One row for each run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) for setup and at the fast corner (FF) for hold, with 5%
derate and the specification's uncertainty. Placement figures use placement
parasitics and ideal clocks; overflow at placement is from a trial global
route of the placed database, later ones from the flow's global route.
Sign-off figures use extracted parasitics, the worst mode and corner. Cells
count every placed instance but fill, taps included up to P03 and left out
from R02 on.

====== =========== ============= ========= ======= ======== ============ ========= ======== ==========================
Run    Commit      Stage         WNS (ps)  TNS     Hold     Overflow     DRC       Cells    Area (um2, cells+macros)
====== =========== ============= ========= ======= ======== ============ ========= ======== ==========================
P01    (working)   placement     -6.2      -0.36   not run  5 edges +1   0         32,372   6,919
P02-4  87ccbb5     placement     0 (+33.6) 0       not run  3 edges +1   not run   33,758   7,348
P02-2  87ccbb5     placement     0 (+45.6) 0       not run  8 edges +1   not run   36,934   7,124
P03    12fab12     placement     0 (+53.1) 0       not run  6 edges +1   not run   37,325   7,176
R01    88b91bf+    detail route  0 (+16.9) 0       +19.8    4 edges      1,056     not read not read
R02    1f448d9+    sign-off      0 (+54.6) 0       +10.9    not read     79 (2)    not read 7,510
R03    3ce4683+    sign-off part not run   not run not run  not read     0         not read not read
R04    a6cafad     sign-off      0 (+36.0) 0       +9.3     2 edges      0         40,166   7,542
R05    2b54987     make signoff  0 (+36.0) 0       +9.3     2 edges      0         40,166   7,542
====== =========== ============= ========= ======= ======== ============ ========= ======== ==========================

R01 counts router markers, and its slack is the flow's estimate at global
route; the later runs count the kit's deck beyond a stock block's rules (R02:
two rules). R01 to R03 ran on working trees after the commit named, with the
sign-off configuration that a6cafad committed.

Records: ``p01-first-placement.rst``, ``p02-lane-count.rst``,
``p03-placed-two-lanes.rst``, ``r01-first-route.rst``,
``r02-first-signoff.rst``, ``r03-grid.rst``, ``r04-signoff.rst``,
``r05-clean-signoff.rst``.
