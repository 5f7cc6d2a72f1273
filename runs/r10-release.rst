R10: release 1.0.1 from a clean checkout
========================================

Release 1.0.1 changes only the hand-off views: the LEF abstract keeps
obstructions on routing layers alone and clear of every pin of their layer,
and the Liberty models cover mode ``shift`` as well as ``func``, with the
reset pins left asynchronous. ``make signoff`` ran on a clean checkout of
commit b9ab820 with an empty build folder and passed all 18 of its steps
in 62 minutes with eight jobs, while other work shared the machine.

The layout is release 1.0's. The rebuilt synthesized netlist, the final DEF
before the ECO and the ECO'd DEF have the same checksums as in run R09:

::

    02ca06a49851613d333b353aeb9f03ace7a125f63abb940d7f9c2c52c3024c8b  build/synth/mfp.v
    cf7dc0ba60b7f1301b2d6e6a9cb3ac5d85b6c3875364fd2ada22c33e5eb8dc9f  build/flow/final/6_final.def
    32fbad929fc0da8edaaa124ea92fbd4498a9e5a59ed2e57accc8a965287a236b  build/eco/6_final.def

Every sign-off figure therefore equals R09's, and the record check of the
ECO's configuration found all 18 recorded figures unchanged.

::

    pass signoff-run
    SIGNOFF PASS mfp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    pass signoff-eco-run
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  frozen       25 of 25 items passed, 147 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mfp-eco: 31 passed; not applicable: antenna, levels, faults
    pass views-abstract-negative
    signoff: 18 passed, 0 failed

The ECO's configuration ran with ``--release``. Its ``rebuilt`` check held
the committed abstract and the six committed Liberty models to the ones
just built, one entry for each file. The two further DRC draws (seeds 3 and
4) passed again.

The project's view checks ran in the same build and passed:

=============================== ================================================================
Check                           Result
=============================== ================================================================
abstract                        passes; release 1.0's abstract fails on 6 base layers, 255 pins under obstructions and 47 covered straps
abstract, edited cases          an implant obstruction, an obstruction over ``ms_tdata[0]``, that pin 12 nm off the edge and a covered M8 strap each fail alone
Liberty models                  six models, both modes, no arc on ``vrst_n`` or ``ring_rst_n``; four edited cases fail for their reasons
standalone constraints          equal to the project's at every port and endpoint, both modes, each corner and all at once
=============================== ================================================================

Not run again: the DRC overlap between the draws of R09 and R10 was not
computed. The views' timing rests on the abstract register file, whose
view is typical only, so the models' figures through it are estimates.
