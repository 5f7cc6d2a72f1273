R07: the frozen layout under the outline goal
=============================================

The specification's limits now carry the frozen die area as a goal, from
12,890 to 12,905 um2. The frozen layout (the DEF and GDS that ``make final``
rebuilds unchanged since commit a6cafad) went through the whole sign-off
again with those limits, from the working tree after commit 367c051, in
35 minutes with six jobs:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 24 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... die_area_um2=12897 core_area_um2=12402 cell_area_um2=5856.7 ...
    SIGNOFF PASS mfp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals run R04's, so ``runs/signoff.csv`` was not renewed. The
same run's lock and goals checks alone (with the bench and placement that
give their figures) passed as well. ``signoff/pending`` no longer exists,
since the cell setting of 104,000 is a ceiling on synthesis and nothing
fails against it.
