R21: six levels from a clean checkout, stopped
==============================================

``make signoff`` started at 06:58 UTC on a clean checkout of commit ee54235
with an empty build folder and an empty home directory, to build the six
levels and sign off releases 1.0 to 1.5. It was stopped by hand at 09:21,
after 143 minutes, with six of its nine sign-offs passed and release 1.5's
failed. Release 1.5 was then signed off by run R22 (``r22-resetflag.rst``).

The checkout was moved forward three times while the run went on, each time
by ``git merge --ff-only`` of main:

========= ============ ================================================================
Time      Commit       Change
========= ============ ================================================================
07:12     2228619      release 1.5's recorded figures (run R20), read only by its
                       ``--release`` sign-off
07:15     25358e6      the leakage ceiling's failing case, before its step ran
09:18     abefc5a      the sign-off's dependency on the synthesized netlist (below),
                       with a changed ``Makefile``
========= ============ ================================================================

What it built
-------------

Before the levels started, the run built release 1.0's layout and its ECO,
release 1.3's ECO and release 1.4's spare layout, and the level of release
1.5 built its metal-only change. Every netlist and layout came out with run
R19's checksums, and release 1.5's with run R20's::

    02ca06a4  build/synth/mfp.v
    cf7dc0ba  build/flow/final/6_final.def
    32fbad92  build/eco/6_final.def
    07313128  build/fast/flow/final/6_final.def
    783a478c  build/fast/eco/6_final.def
    e295ffdf  build/compact/flow/final/6_final.def
    afffa502  build/compact/eco/6_final.def
    03811416  build/status/synth/mfp.v
    1aab9da2  build/status/eco/6_final.def
    aa063a60  build/spare/eco/6_final.def
    f291109a  build/resetflag/eco/6_final.def

Sign-offs
---------

::

    SIGNOFF PASS mfp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mfp-eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS mfp_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mfp_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mfp-status: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS mfp-spare: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF FAIL mfp-resetflag (not signed off): 27 passed; failed: gatesim, size, equiv, record

The levels' own steps that ran passed: nine of release 1.0's, eight of the
speed grade's and of the compact outline's, and the leakage ceiling and its
failing case of release 1.5. The sign-offs of ``mfp_fast-eco`` and
``mfp_compact-eco`` and every further DRC draw had not run when the run was
stopped.

Release 1.5's sign-off found no synthesized netlist
(``build/resetflag/synth/mfp.v``), so ``size``, ``equiv`` and ``gatesim``
could not run and the recorded ``synth_cells`` was not measured. On the
working build the netlist had been made by hand before the sign-off, and the
level's first step that builds it, ``equiv-eco``, comes after
``signoff-eco-run``. Commit abefc5a makes the sign-off depend on it.

Why it was stopped
------------------

Release 1.5's level was stopped by hand at 09:17, while it waited for its
DRC draws, so that it could be run again with the fix. Commit abefc5a also
holds a changed ``Makefile`` (the level's CI steps).
``Makefile`` is an input of release 1.0's floorplan stage, so every step that
started after the checkout moved saw release 1.0's layout as out of date:
release 1.0's next step, ``signoff-eco-drc``, began to rebuild it, and so
did a re-run of release 1.5's level started by hand in the same build. Both
would have rebuilt the same layout, but they wrote into folders that the
queued sign-offs of the speed grade and the compact outline read, so the run
was stopped. A release run's checkout is not moved again; the run of all six
levels is left for a later session.
