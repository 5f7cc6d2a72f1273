R17: release 1.3 from a clean checkout
======================================

Release 1.3 adds the status clear level ``mfp-status`` beside release 1.0,
the speed grade and the compact outline. ``make signoff`` ran on a clean
checkout of commit 5de7e4e with an empty build folder and an empty home
directory. It built release 1.0's layout and its ECO first, then took the
four levels side by side, each level's steps in order, with every run of
the sign-off command waiting for one lock, so that one sign-off ran at a
time. It took 214 minutes (12,823 s, from 18:07 to 21:41 UTC), with eight jobs
for each sign-off and four threads for each flow; from its 127th to its
148th minute a CI run of the same commit shared the machine (below). Run R14
took 143 minutes for three levels. The four ECO'd layouts' sign-offs and
their eight further DRC draws waited for one another at the lock, and the
compact outline's ECO'd sign-off came last.

Every sign-off passed, each ECO'd configuration with ``--release``::

    SIGNOFF PASS mfp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mfp-eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS mfp_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mfp_fast-eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS mfp_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mfp_compact-eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS mfp-status: 31 passed; not applicable: antenna, levels, faults
    signoff mfp: 19 passed, 0 failed
    signoff mfp_fast: 18 passed, 0 failed
    signoff mfp_compact: 19 passed, 0 failed
    signoff mfp_status: 17 passed, 0 failed
    signoff: passed: mfp mfp_fast mfp_compact mfp_status, failed: none

The two further DRC draws of each ECO'd layout (seeds 3 and 4, ``--only
drc``) passed their one check each.

The netlists and layouts of releases 1.0, 1.1 and 1.2 came out with the
checksums of run R14, so their figures equal R14's. The status clear
level's synthesized netlist has the checksum of run R15's, and its ECO'd
layout's figures equal run R16's to the last digit reported.

::

    02ca06a4...  build/synth/mfp.v and build/compact/synth/mfp.v
    cf7dc0ba...  build/flow/final/6_final.def
    32fbad92...  build/eco/6_final.def
    07313128...  build/fast/flow/final/6_final.def
    783a478c...  build/fast/eco/6_final.def
    e295ffdf...  build/compact/flow/final/6_final.def
    afffa502...  build/compact/eco/6_final.def
    03811416...  build/status/synth/mfp.v
    1aab9da2...  build/status/eco/6_final.def

Status clear level
------------------

``mfp-status`` passed 31 checks with ``--release``, ``frozen``, ``equiv``,
``rtl``, ``crossings``, ``exceptions``, ``goals`` and ``rebuilt`` among
them. Its figures, from this run's report:

================================ ====================================
Figure                           R17
================================ ====================================
setup, func at SS                +26.6 ps (TT +184.9, FF +263.4)
hold, func at FF                 +16.1 ps
hold, shift at FF                +8.4 ps
port-register skew               21.6 ps
cells added, removed, moved      270, 92, 0 (none resized)
placed cells                     40,344, 61.3% routed
leakage at SS (estimate)         0.8548294 mW, goal 0.8548294 mW
power, IR drop (estimates)       16.21 mW, 1.48%
coverage, lines and branches     99.3%, 98.8%
mutants, control                 90.0% (27 of 30), 100%
================================ ====================================

At ``--release`` the extra bench does not count, so coverage and mutants
are the twelve locked runs' alone, as in R16; the surviving mutant of the
change (``status_bits[3:0] > dropped_count`` stuck at 1) is caught by the
directed runs and by the unit bench below, which the release bar does not
count.

The level's own steps, each with its failing case where it has one:

::

    pass signoff-eco-run          SIGNOFF PASS mfp-status, standalone constraints 10 passed,
                                  views check 6308 passed, abstract check 563 passed
    pass signoff-eco-drc          seeds 3 and 4
    pass equiv-eco                EQUIVALENT (exit 0), certificate checked
    pass equiv-eco-negative       eco_order_error_gate: failed as expected
    pass extra-bench              status_write, status_cycle, status_resets
    pass status-unit              2068 passed, 0 failed
    pass status-unit-negative     mutant_status_order_event_lost: caught (3 failed)
                                  mutant_status_count_taken_all: caught (163 failed)
    pass scan-shift-eco           scan shift: 12 passed, 0 failed
    pass fourstate                overlap, vclk_first, ring_first passed
    pass fourstate-status-negative status_refused_reset_removed: failed as expected
    pass fourstate-netlist-eco    overlap, vclk_first, ring_first passed
    pass measure-eco
    pass vt-mix, vt-mix-negative  three failing cases failed as expected
    pass views-sdc-negative, views-check-negative, views-abstract-negative

Three steps are new in this run:

* ``equiv-eco``: the equivalence tool proved the ECO'd netlist equal to the
  patched RTL (mode ``replace``, ``scan_en`` held at 0, the register files
  compared at their pins, the certificate checked). The synthesis stages,
  which guide the tool from the RTL to the level's own netlist, are no
  longer given as hints: the ECO'd netlist follows that netlist only in the
  patched cones, and with them the search had ended undecided after 8
  minutes (record R15). Without them the proof took about 15 seconds.
* ``equiv-eco-negative``: the same proof on a copy with one gate of the
  order error's clear changed (``tests/cases/eco_order_error_gate.sed``)
  ended without a proof (exit 2, the registers left unpaired), which fails
  the proof as it must.
* ``status-unit`` and ``status-unit-negative``: the unit bench of the
  write's ``vclk`` side (``tests/unit/mfp_cfg_cdc_status_tb.sv``, 2,068
  checks) passed on the patched copy and failed on both mutants of the
  change that the block's ports cannot show (``tests/cases/mutant_status_*``).

CI
--

CI of commit 5de7e4e on a clean clone with an empty home passed 49 steps in
1,221 s, beside this run's last sign-offs; its longest step was the status
clear level's function checks with coverage and mutants (1,112 s at eight
jobs). The CI of commit b7f049f, on the machine alone, passed 49 steps in
1,242 s with that step at six jobs (1,165 s). The CI of commit d85d2c3, which
adds only this record and documents to 5de7e4e, passed 49 steps in 1,118 s
on the machine alone, that step taking 942 s, within the 20-minute aim.
