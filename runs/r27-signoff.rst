R27: make signoff of all six levels at one commit, the layouts before their ECOs, the DRC draws
==============================================================================================

Run R26 signed off every level, but not in one ``make signoff`` call at one
commit, and it left the layouts before their leakage ECOs and the ECO'd
layouts' further DRC draws unrun (record R26). R27 runs all three on one
clean clone of commit 85a3192, whose bench pending list is the locked one,
now empty, so that nothing may stand open. The layouts are those of run
R26: no design, constraint or flow file changed since.

make signoff
------------

``make signoff`` ran from 18:53 to 21:27 UTC (2 h 34 min) and built every
level from the committed files: release 1.0's flow and leakage ECO, the
status clear ECO, the spares and release 1.5's metal-only change, the two
grades and their ECOs, each level's views, then each level's steps with the
sign-off runs taking turns. Its summary:

::

   signoff mfp: 17 passed, 0 failed
   signoff mfp_fast: 16 passed, 0 failed
   signoff mfp_compact: 17 passed, 0 failed
   signoff mfp_status: 16 passed, 0 failed
   signoff mfp_spare: 18 passed, 0 failed
   signoff mfp_resetflag: 29 passed, 0 failed
   signoff: passed: mfp mfp_fast mfp_compact mfp_status mfp_spare mfp_resetflag, failed: none

and the last line of each level's sign-off run, all with ``--release``:

::

   SIGNOFF PASS mfp-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS mfp_fast-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS mfp_compact-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS mfp-status: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS mfp-spare: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS mfp-resetflag: 31 passed; not applicable: antenna, levels, faults

Each of the six reports holds 99 figures, and every one equals run R26's
for the same level but the simulator's run time (``rtl_simulation_s``),
and the project's own measurements (port registers, register-file pins, scan
chains, start utilization, Vt mix) equal R26's too, so record R26's two
tables of figures hold for R27 as they stand.

The layouts before their leakage ECOs
-------------------------------------

``make signoff-run SIGNOFF_ARGS=--record`` ran in the same clone for release
1.0 and both grades after their levels' steps, each waiting its turn for the
sign-off lock. These runs use the sign-off's default bars, not the release
bars, and their rows in ``runs/signoff.csv`` replace run R24's:

=========== ==================================================== ========= ======== =========== ========
Layout      Verdict                                              Setup, SS Hold, FF Cell area   Power
=========== ==================================================== ========= ======== =========== ========
mfp         SIGNOFF PASS, 28 passed; not applicable: frozen,     +34.5 ps  +6.8 ps  5,881.3 um2 16.16 mW
            antenna, rebuilt, levels, faults, record
mfp_fast    SIGNOFF PASS, 29 passed; not applicable: antenna,    +31.1 ps  +13.8 ps 6,558.2 um2 18.03 mW
            rebuilt, levels, faults, record
mfp_compact SIGNOFF PASS, 29 passed; not applicable: antenna,    +32.7 ps  +12.4 ps 5,869.6 um2 16.23 mW
            rebuilt, levels, faults, record
=========== ==================================================== ========= ======== =========== ========

The leakage ECO costs release 1.0 8.6 ps of setup slack (+34.5 to +25.9),
the speed grade 9.6 ps and the compact outline 11.8 ps, and keeps cell area.
The power figures are the sign-off's total at its power corner with the
register files' abstract model, so they are estimates.

The DRC draws
-------------

The deck checks 36 windows of the die in each run, drawn by a seed. ``make
signoff-eco-drc`` ran two more draws (seeds 3 and 4) on each level's
hand-off layout in the same clone, with 14 jobs, one run at a time:

=============== ========================= ========================= ========================= =============
Layout          Sign-off's run, no seed   Seed 3                    Seed 4                    Windows read
=============== ========================= ========================= ========================= =============
mfp-eco         pass, 0 (27,156 stock)    pass, 0 (26,894 stock)    pass, 0 (26,043 stock)    77 of 140
mfp_fast-eco    pass, 0 (27,530 stock)    pass, 0 (27,286 stock)    pass, 0 (26,763 stock)    76 of 140
mfp_compact-eco pass, 0 (30,684 stock)    pass, 0 (29,208 stock)    pass, 0 (30,204 stock)    76 of 117
mfp-status      pass, 0 (27,248 stock)    pass, 0 (26,930 stock)    pass, 0 (26,239 stock)    77 of 140
mfp-spare       pass, 0 (27,552 stock)    pass, 0 (27,237 stock)    pass, 0 (26,536 stock)    77 of 140
mfp-resetflag   pass, 0 (27,547 stock)    pass, 0 (27,242 stock)    pass, 0 (26,531 stock)    77 of 140
=============== ========================= ========================= ========================= =============

Each entry gives the check's verdict, its judged markers and, in brackets,
the markers of stock rules that are not judged. The first draw is the
level's sign-off run in ``make signoff``, which gives no ``--seed``. The two further draws ran from
22:11 to 22:39 UTC.

The window count is the number of distinct windows that the three draws
read, each window known by the bounding box of every layer in the window's
GDS that the deck read; the same window of the same layout has the same
boxes in every draw. A level's three draws leave the rest of its windows
unchecked. Markers of the rules that stock blocks break too (13 rules in
each draw, 14 in the speed grade's draws 3 and 4) are not judged; every
judged rule had no marker in any draw.

Release 1.5's layout then got 21 more draws, seeds 5 to 25, run outside make
in the same clone one after another with 14 jobs from 22:40 to 23:33 UTC,
when the time set for them ran out. Every draw's DRC check passed with no
judged marker. The 24 draws together read 122 of the die's 140 windows; the
last ten draws added 4. Placing each read window by the centre of its shapes
on a grid of 14 by 10, every window left unread lies east of x = 98.9 um,
where the six register files stand (from x = 103.6 um), black boxes that the
deck reads as their LEF pins only.
