R12: release 1.1 from a clean checkout
======================================

Release 1.1 adds the speed grade ``mfp_fast`` at 1.1 GHz beside release
1.0. ``make signoff`` ran on a clean checkout of commit aa0dd6d with an
empty build folder and an empty home directory. It built and signed off
release 1.0 first and the grade after it, one sign-off at a time with
eight jobs, in 147 minutes, while other work shared the machine.

Release 1.0 passed all 19 of its steps. Its synthesized netlist, its final
DEF before the ECO and its ECO'd DEF have the same checksums as in runs R09
and R10, so every figure of release 1.0 equals theirs:

::

    02ca06a49851613d333b353aeb9f03ace7a125f63abb940d7f9c2c52c3024c8b  build/synth/mfp.v
    cf7dc0ba60b7f1301b2d6e6a9cb3ac5d85b6c3875364fd2ada22c33e5eb8dc9f  build/flow/final/6_final.def
    32fbad929fc0da8edaaa124ea92fbd4498a9e5a59ed2e57accc8a965287a236b  build/eco/6_final.def

::

    ##### mfp
    SIGNOFF PASS mfp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS release build/flow/final/6_final.def: build/flow/final/6_final.def equals release 1.0's, sha256 cf7dc0ba...
    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mfp-eco: 31 passed; not applicable: antenna, levels, faults
    signoff mfp: 19 passed, 0 failed

The grade passed all 18 of its steps. Its layouts equal those of the
record runs after R11 by checksum (final DEF 07313128..., ECO'd DEF
783a478c...), and its sign-off figures equal R11's.

::

    ##### mfp_fast
    SIGNOFF PASS mfp_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  frozen       25 of 25 items passed, 153 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mfp_fast-eco: 31 passed; not applicable: antenna, levels, faults
    signoff mfp_fast: 18 passed, 0 failed
    signoff: passed: mfp mfp_fast, failed: none

The grade's sign-off before the ECO held its ports, pins, pin order and
outline to release 1.0's final DEF of the same run. The ECO's sign-off ran
with ``--release``: its ``[frozen]`` table held ports, logic, clock tree,
placement, pins, pin order, outline and every metal and via layer to the
grade's final layout, its goals held leakage to at most 0.862 mW, and its
``rebuilt`` check held the seven committed views in ``views/mfp_fast/`` to
the rebuilt ones.

=============================== ===================== =====================
Figure                          before the ECO        ECO'd layout
=============================== ===================== =====================
setup at SS (func)              +24.6 ps              +22.7 ps
hold at FF (shift)              +11.4 ps              +11.4 ps
leakage at SS (estimate)        0.862 mW              0.851 mW
power at SS (estimate)          18.0 mW               18.0 mW
static IR drop (estimate)       1.63%                 1.63%
port-register skew (sign-off)   9.1 ps                9.1 ps
Vt mix                          not counted           99.80% RVT, 0.07% SLVT
=============================== ===================== =====================

The scan shift, the four-state runs, the measurements, the Vt mix, the two
further DRC draws (seeds 3 and 4) and the views' checks passed on the
grade, each with its failing cases.

Not run: the overlap of the DRC draws was not computed. Every figure through
the register files rests on their abstract model and is an estimate.
