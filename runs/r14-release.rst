R14: release 1.2 from a clean checkout
======================================

Release 1.2 adds the compact outline ``mfp_compact`` beside release 1.0 and
the speed grade. ``make signoff`` ran on a clean checkout of commit 43fee5b
with an empty build folder and an empty home directory. It built release
1.0's layout first, then took the three levels side by side, each level's
steps in order, with every run of the sign-off command waiting for one lock,
so that one sign-off ran at a time. It took 143 minutes on the machine
alone, with eight jobs for each sign-off and four threads for each flow
(release 1.1's run took 147 minutes for two levels, one after the other).

The first attempt, on commit d267a2c, let the
levels' parallel make jobs reach the flow's own make calls. The ECO's final
report and GDS merge of release 1.0, given to one call, then ran together,
and the merge found no DEF. That attempt was stopped, each level's steps now
run without those jobs (commit 43fee5b), and the run was started again.

Every sign-off passed, each ECO'd configuration with ``--release``::

    SIGNOFF PASS mfp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mfp-eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS mfp_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mfp_fast-eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS mfp_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mfp_compact-eco: 31 passed; not applicable: antenna, levels, faults
    signoff mfp: 19 passed, 0 failed
    signoff mfp_fast: 18 passed, 0 failed
    signoff mfp_compact: 18 passed, 1 failed

The failed step of the compact outline was ``views-abstract-negative``, the
failing cases of the project's abstract check. Its edit for a pin off the
die's edge held release 1.0's coordinates and changed nothing in the
compact's abstract, so the case stopped before the check ran. The other
six cases failed for their reasons. The same run's summary also reported all
three levels as failed, because it looked for each level's log under the
level's name and not its build folder. Commit 3a8b451 gives the compact
outline its own two cases (``tests/cases/views_compact_*.sed``) and mends
the summary. On R14's build, the compact's abstract check then failed for
each of its seven reasons; nothing in the layouts, views or sign-off
configurations changed.

Release 1.0's synthesized netlist, final DEF and ECO'd DEF, and the speed
grade's final and ECO'd DEF, came out with the checksums of run R12, so
their figures equal R12's. The compact outline's layouts equal those of
record R13 by checksum, and so do its figures.

::

    02ca06a4...  build/synth/mfp.v and build/compact/synth/mfp.v
    cf7dc0ba...  build/flow/final/6_final.def
    32fbad92...  build/eco/6_final.def
    07313128...  build/fast/flow/final/6_final.def
    783a478c...  build/fast/eco/6_final.def
    e295ffdf...  build/compact/flow/final/6_final.def
    afffa502...  build/compact/eco/6_final.def

The compact outline's ECO'd configuration held ports, logic, clock tree,
placement, pins, pin order, outline and every metal and via layer to its
routed layout, its leakage to at most 0.879 mW and the seven views in
``views/mfp_compact/`` to the rebuilt ones. The scan shift, the four-state
runs, the measurements, the Vt mix, the two further DRC draws and the views'
checks passed on each level.

Not run: the overlap of the DRC draws was not computed. Every figure
through the register files rests on their abstract model and is an
estimate.
