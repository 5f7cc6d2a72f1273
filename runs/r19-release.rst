R19: release 1.4 from a clean checkout
======================================

Release 1.4 adds the spare level ``mfp-spare`` beside releases 1.0 to 1.3.
``make signoff`` ran on a clean checkout of commit 2e41f9b with an empty
build folder and an empty home directory. It built release 1.0's layout and
its ECO and release 1.3's ECO first, then took the five levels side by side,
each level's steps in order, with every run of the sign-off command waiting
for one lock. It took 232 minutes (13,927 s, from 00:17 to 04:10 UTC), with
eight jobs for each sign-off and four threads for each flow; in its first
half hour a CI run of commit bba65ea shared the machine (below). Run R17 took
214 minutes for four levels. The five ECO'd layouts' sign-offs and their ten
further DRC draws waited for one another at the lock.

Every sign-off passed, each ECO'd configuration with ``--release``::

    SIGNOFF PASS mfp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mfp-eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS mfp_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mfp_fast-eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS mfp_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mfp_compact-eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS mfp-status: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS mfp-spare: 31 passed; not applicable: antenna, levels, faults
    signoff mfp: 19 passed, 0 failed
    signoff mfp_fast: 18 passed, 0 failed
    signoff mfp_compact: 19 passed, 0 failed
    signoff mfp_status: 17 passed, 0 failed
    signoff mfp_spare: 19 passed, 0 failed
    signoff: passed: mfp mfp_fast mfp_compact mfp_status mfp_spare, failed: none

The two further DRC draws of each ECO'd layout (seeds 3 and 4, ``--only
drc``) passed their one check each.

The netlists and layouts of releases 1.0 to 1.3 came out with the checksums
of run R17, so their figures equal R17's, and the spare level's final DEF
has the checksum of the layout of record R18::

    02ca06a4...  build/synth/mfp.v and build/compact/synth/mfp.v
    cf7dc0ba...  build/flow/final/6_final.def
    32fbad92...  build/eco/6_final.def
    07313128...  build/fast/flow/final/6_final.def
    783a478c...  build/fast/eco/6_final.def
    e295ffdf...  build/compact/flow/final/6_final.def
    afffa502...  build/compact/eco/6_final.def
    03811416...  build/status/synth/mfp.v
    1aab9da2...  build/status/eco/6_final.def
    aa063a60...  build/spare/eco/6_final.def

Spare level
-----------

``mfp-spare`` passed 31 checks with ``--release``, ``frozen``, ``equiv``,
``rtl``, ``routing``, ``drc``, ``lvs``, ``goals``, ``record`` and
``rebuilt`` (the views and the spare map) among them. Its figures equal
R18's, but coverage and mutants, which at a release count the twelve locked
runs alone:

================================ ====================================
Figure                           R19
================================ ====================================
setup, func at SS                +26.6 ps
hold, func at FF                 +16.1 ps
hold, shift at FF                +8.2 ps
cells added, removed, moved      940, 0, 0 (none resized)
nets rerouted                    132, the tie nets
placed cells                     41,284, 62.1% routed
leakage at SS (estimate)         0.8555916 mW, goal 0.8555916 mW
power, IR drop (estimates)       16.21 mW, 1.48%
coverage, lines and branches     99.3%, 98.8%
mutants, control                 90.0% (27 of 30), 100%
================================ ====================================

The level's own steps all passed: both sign-off runs' checks, the
equivalence tool's proof against the patched RTL and its failing case, the
scan shift, the four-state netlist run, the measurements, the Vt mix and
its cases, the views' cases, the spare plan's and the spare map's failing
cases, the floorplan check of the spare layout and the spare-flop cases of
the scan, four-state, floorplan and measurement checks.

CI
--

CI of commit bba65ea, which adds documents and records to 2e41f9b, passed
51 steps in 1,311 s on a clean clone with an empty home, beside this run's
first half hour; it adds the spare plan and its failing cases to the list.
