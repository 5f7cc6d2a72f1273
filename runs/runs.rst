Runs
====

One row for each run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) for setup and at the fast corner (FF) for hold, with 5%
derate and the specification's uncertainty. Placement figures use placement
parasitics and ideal clocks; overflow at placement is from a trial global
route of the placed database, later ones from the flow's global route.
Sign-off figures use extracted parasitics, the worst mode and corner. The
placement runs counted every placed instance but fill (taps and macros
included, *instances* below); sign-off counts placed cells without fill,
decap, taps or macros (*cells*). R04's layout has 40,166 cells, 1,267 taps
and 6 macros, so 41,439 instances.

====== =========== ============= ========= ======= ======== ============ ========= ================ ==========================
Run    Commit      Stage         WNS (ps)  TNS     Hold     Overflow     DRC       Count            Area (um2, cells+macros)
====== =========== ============= ========= ======= ======== ============ ========= ================ ==========================
P01    (working)   placement     -6.2      -0.36   not run  5 edges +1   0         32,372 instances 6,919
P02-4  87ccbb5     placement     0 (+33.6) 0       not run  3 edges +1   not run   33,758 instances 7,348
P02-2  87ccbb5     placement     0 (+45.6) 0       not run  8 edges +1   not run   36,934 instances 7,124
P03    12fab12     placement     0 (+53.1) 0       not run  6 edges +1   not run   37,325 instances 7,176
R01    88b91bf+    detail route  0 (+16.9) 0       +19.8    4 edges      1,056     not read         not read
R02    1f448d9+    sign-off      0 (+54.6) 0       +10.9    not read     79 (2)    not read         7,510
R03    3ce4683+    sign-off part not run   not run not run  not read     0         not read         not read
R04    a6cafad     sign-off      0 (+36.0) 0       +9.3     2 edges      0         40,166 cells     7,542
R05    2b54987     make signoff  0 (+36.0) 0       +9.3     2 edges      0         40,166 cells     7,542
R07    367c051+    sign-off      0 (+36.0) 0       +9.3     2 edges      0         40,166 cells     7,542
R08    39eb649+    ECO sign-off  0 (+26.6) 0       +9.2     2 edges      0         40,166 cells     7,542
R09    8c99ea2     make signoff  0 (+26.6) 0       +9.2     2 edges      0         40,166 cells     7,542
R10    b9ab820     make signoff  0 (+26.6) 0       +9.2     2 edges      0         40,166 cells     7,542
P04    d52f5b9-    placement     0 (+25.9) 0       not run  not read     not run   34,817 cells     not read
R11    9583eb5     sign-off      0 (+24.6) 0       +11.4    15 edges     0         40,793 cells     7,717
R12    aa0dd6d     make signoff  0 (+22.7) 0       +11.4    15 edges     0         40,793 cells     7,717
P05    4169ed9     placement     0 (+46.8) 0       not run  1 edge       not run   33,704 cells     7,167
R13    d7a510a     sign-off      0 (+64.3) 0       +11.7    1 edge       0         39,781 cells     7,507
R14    43fee5b     make signoff  0 (+28.5) 0       +11.7    1 edge       0         39,781 cells     7,507
R15    750d2c1     ECO sign-off  0 (+26.6) 0       +8.4     not run      0         40,344 cells     7,563
R16    c8e528c     ECO release   0 (+26.6) 0       +8.4     not run      0         40,344 cells     7,563
R17    5de7e4e     make signoff  0 (+26.6) 0       +8.4     not run      0         40,344 cells     7,563
R18    a3e8e4c     ECO sign-off  0 (+26.6) 0       +8.2     not run      0         41,284 cells     7,667
R19    2e41f9b     make signoff  0 (+26.6) 0       +8.2     not run      0         41,284 cells     7,667
R20    ee54235     ECO sign-off  0 (+26.6) 0       +6.8     not run      0         41,284 cells     7,667
R21    ee54235     make signoff  0 (+26.6) 0       +8.2     not run      0         41,284 cells     7,667
R22    abefc5a     ECO release   0 (+26.6) 0       +6.8     not run      0         41,284 cells     7,667
R23    4ae1252     ECO release   0 (+26.1) 0       +3.5     not run      0         41,212 cells     7,680
R24    118b83b     ECO release   0 (+24.5) 0       +3.0     not run      0         41,464 cells     7,720
R25    e4ae3ac     make signoff  0 (+22.0) 0       +4.8     not run      0         40,373 cells     7,562
R26    906cf78     make signoff  0 (+25.8) 0       +4.5     not run      0         41,430 cells     7,693
R27    85a3192     make signoff  0 (+25.8) 0       +4.5     not run      0         41,430 cells     7,693
====== =========== ============= ========= ======= ======== ============ ========= ================ ==========================

R01 counts router markers, and its slack is the flow's estimate at global
route; the later runs count the kit's deck beyond a stock block's rules (R02:
two rules). R01 to R03 ran on working trees after the commit named, with the
sign-off configuration that a6cafad committed, and so did R07 (with the
outline goal) and R08 (the ECO). R06 is no run: its record reads the worst
paths of R04's sign-off. P04 is the speed grade at 0.909 ns, placed on a
working tree before commit d52f5b9, and counts cells after synthesis.
R11 is the speed grade's sign-off at 0.909 ns, before its ECO, and R12 the
release of both grades from a clean checkout; their rows give the grade's
figures (R12's slack is the ECO'd layout's), and R12 rebuilt release 1.0
with R10's figures and checksums. P05 and R13 are the compact outline
``mfp_compact``: P05 counts cells after synthesis and gives the final global
route's overflow, and R13 is the sign-off of its routed layout before the
ECO (its ECO'd layout kept +28.5 ps). R14 is release 1.2, the three levels
from a clean checkout; its row gives the compact's ECO'd layout, and it
rebuilt release 1.0 and the speed grade with R12's checksums. R15 is the
status clear ECO on release 1.0's ECO'd layout (``mfp-status``), whose row
gives its sign-off; the ECO routed only changed nets, so no global route ran.
R16 is the same layout's whole sign-off with ``--release`` (SIGNOFF PASS).
R17 is release 1.3, the four levels from a clean checkout; its row gives the
status clear level, and it rebuilt releases 1.0 to 1.2 with R14's checksums
(``r17-release.rst``). R18 is the spare cells on release 1.3's ECO'd layout
(``mfp-spare``), its sign-off with ``--record``; the insertion routed only the
132 tie nets with every existing wire held, so no global route ran
(``r18-spare-eco.rst``). R19 is release 1.4, the five levels from a clean
checkout; its row gives the spare level, and it rebuilt releases 1.0 to 1.3
with R17's checksums (``r19-release.rst``). R20 is the video reset flag, a metal-only
change of release 1.4's final layout from its spares (``mfp-resetflag``), its
sign-off with ``--record``; only the 51 nets whose pins changed were routed,
with every other wire held, so no global route ran (``r20-resetflag-eco.rst``). R21 is ``make signoff`` of the six levels from a
clean checkout, stopped after six of its nine sign-offs had passed and release
1.5's had failed on a missing dependency; its row gives the spare level
(``r21-release.rst``). R22 is release 1.5's level alone from a clean checkout,
with ``--release`` (``r22-resetflag.rst``).
R23 lays out every level again with the three repairs of the design review
(PF-1 to PF-3); its row gives release 1.5, whose sign-off with ``--release``
fails on the locked run ``errors`` (``r23-repairs.rst``). R24 lays out every
level again with the record search's full-ring rule narrowed and the
power-up reset mended (PF-4), and signs the levels off with ``--release``
one at a time; its row gives release 1.5 (``r24-repairs.rst``). R25 mends
the record search for every legal order and runs ``make signoff`` of the six
levels from a clean checkout; its row gives release 1.0's ECO'd layout, and
release 1.5's sign-off failed on its bench's C++ build (``r25-search.rst``).
R26 mends the register-file clock taps of the clock tree, lays every level
out again and runs ``make signoff``; its row gives release 1.5
(``r26-clock.rst``). R27 runs ``make signoff`` of all six levels in one call
at one commit, the sign-off of the layouts before their leakage ECOs and
two further DRC draws of each hand-off layout, on run R26's layouts; its
row gives release 1.5 (``r27-signoff.rst``).

Closure from R01 to R04
-----------------------

Three classes of fault were burned down between the first route and the
first clean sign-off.

Router markers at the register files' pins (R01). Detailed routing stopped
with 1,056 markers, nearly all within 1.5 um of the register files' west
edges. The kit's abstract draws the macro's M4 supply stripes 24 nm from its
signal pins, where M4 needs 72 nm next to wide metal. The layout and
sign-off read a corrected copy of the abstract, and the next route had no
marker (``r01-first-route.rst``).

IR drop and grid DRC (R02, R03). The first sign-off read 14.6% drop on VSS
and 79 DRC markers of two rules. The drop came from the register file's
placeholder energy tables (about 5.6 mW each instead of the assumed 1.5 mW)
and from thin M5 straps feeding the east macros. The markers were via-stack
landing pads wider than M6 and M7 allow. Sign-off now reads the macro's
Liberty without the energy tables, and the grid got legal M6 and M7 straps,
a denser M8/M9 mesh and M5 straps every 2.7 um over the register files. The
drop fell to 1.48% and the deck found nothing beyond a stock block's rules
(``r02-first-signoff.rst``, ``r03-grid.rst``, ``r04-signoff.rst``).

Register-file clock skew (R01). With the twelve register-file clock pins
hung on their nearest leaf after the tree, three macros shared one leaf
42 um away and were clocked 464 ps from the port, against 230 to 280 ps for
the flops. Each clock pin now gets a buffer of its own fed from one level
above its nearest leaves, and the pins arrive within 19.7 ps of the flops'
mean at SS (``r01-first-route.rst``, ``r04-signoff.rst``).

Records: ``p01-first-placement.rst``, ``p02-lane-count.rst``,
``p03-placed-two-lanes.rst``, ``r01-first-route.rst``,
``r02-first-signoff.rst``, ``r03-grid.rst``, ``r04-signoff.rst``,
``r05-clean-signoff.rst``, ``r06-paths.rst`` (the worst paths of R04's
layout and what limits the clock), ``r07-outline-goal.rst``,
``r08-eco.rst``, ``r09-release.rst`` (release 1.0), ``r10-release.rst``
(release 1.0.1), ``p04-fast-placed.rst`` (the speed grade placed, at 0.909 ns),
``r11-fast-signoff.rst`` (the speed grade signed off, its worst paths by
class), ``r12-release.rst`` (release 1.1), ``r13-compact-signoff.rst`` (the
compact outline signed off), ``r14-release.rst`` (release 1.2),
``r15-status-eco.rst`` (the status clear ECO), ``r17-release.rst`` (release
1.3), ``r18-spare-eco.rst`` (the spare cells), ``r19-release.rst`` (release 1.4),
``r20-resetflag-eco.rst`` to ``r27-signoff.rst`` (release 1.5 and the repairs).
