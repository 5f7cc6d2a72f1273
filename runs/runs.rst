Runs
====

One row for each run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) with 5% derate and the specification's uncertainty.
Placement figures use placement parasitics and ideal clocks; overflow is from
a trial global route of the placed database. Cells count every placed
instance, taps and macros included.

====== =========== ========= ========= ======= ======== ============ ========= ======== ==========================
Run    Commit      Stage     WNS (ps)  TNS     Hold     Overflow     DRC       Cells    Area (um2, cells+macros)
====== =========== ========= ========= ======= ======== ============ ========= ======== ==========================
P01    (working)   placement -6.2      -0.36   not run  5 edges +1   0         32,372   6,919
P02-4  87ccbb5     placement 0 (+33.6) 0       not run  3 edges +1   not run   33,758   7,348
P02-2  87ccbb5     placement 0 (+45.6) 0       not run  8 edges +1   not run   36,934   7,124
P03    12fab12     placement 0 (+53.1) 0       not run  6 edges +1   not run   37,325   7,176
====== =========== ========= ========= ======= ======== ============ ========= ======== ==========================

Records: ``p01-first-placement.rst``, ``p02-lane-count.rst``,
``p03-placed-two-lanes.rst``.
