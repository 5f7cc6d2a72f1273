R22: release 1.5 from a clean checkout
======================================

Release 1.5's level alone, ``make GRADE=mfp_resetflag FLOW_THREADS=8
signoff-grade``, ran on a clean checkout of commit abefc5a with an empty
build folder and an empty home directory, from 09:21 to 10:20 UTC (3,543 s). It built release
1.0's layout and its ECO, release 1.3's ECO, release 1.4's spare layout and
release 1.5's metal-only change, then took every step of the level in order.
Release 1.5's sign-off with ``--release``, which compares its figures with
those recorded by run R20, passed::

    SIGNOFF PASS mfp-resetflag: 31 passed; not applicable: antenna, levels, faults

The netlists and layouts that it rebuilt have the checksums of runs R19 and
R20, and its own synthesized netlist that of the working build::

    02ca06a4  build/synth/mfp.v
    cf7dc0ba  build/flow/final/6_final.def
    32fbad92  build/eco/6_final.def
    03811416  build/status/synth/mfp.v
    1aab9da2  build/status/eco/6_final.def
    aa063a60  build/spare/eco/6_final.def
    97de4f7f  build/resetflag/synth/mfp.v
    f291109a  build/resetflag/eco/6_final.def

Its figures equal R20's, but coverage and mutants, which at a release count
the twelve locked runs alone: lines 99.3% and branches 98.8% (99.8% and
99.7% with the extra runs), mutants 90.0%, 27 of 30 (93.3% with them; the
survivors are in the design review, Known weaknesses).

================================ ====================================
Figure                           R22
================================ ====================================
setup, func at SS                +26.6 ps
hold, func at FF                 +16.1 ps
hold, shift at FF                +6.8 ps
cells added, removed             5, 5 (the renamed flops)
cells moved, resized             0, 0
nets rerouted                    51, the touched nets
leakage at SS (estimate)         0.8555990 mW, goal 0.8556000 mW
IR drop at SS (estimate)         1.48%
================================ ====================================

Every one of the level's 29 steps passed (``signoff mfp_resetflag: 29
passed, 0 failed``): the sign-off above, the leakage ceiling and its failing
case, the two further DRC draws (seeds 3 and 4), both equivalence proofs and
their failing cases (the one against the RTL undecided after 5 minutes, which
counts as a failed proof), the seven extra runs, the nine ring node mutants,
the random start states and their failing case, the unit bench and its 13
mutants, the scan shift, the four-state runs and their failing case, the
four-state netlist run, the measurements, the Vt mix and its cases, the
views' failing cases, the spare map's failing cases, and release 1.4's
failing cases of the floorplan, scan shift, four-state and measurement
scripts. The ECO stage's check before routing read the ten new scan hops'
hold in ``shift`` at FF at 23.6 to 35.9 ps.

Releases 1.0 to 1.4 were not signed off again in this run; their last
sign-offs from a clean checkout are run R19's, and run R21 gave six of them
SIGNOFF PASS again on the same checksums before it was stopped
(``r21-release.rst``). ``make signoff`` of all six levels in one run is left
for a later session.
