R20: the video reset flag as a metal-only change (``mfp-resetflag``)
====================================================================

Release 1.5 adds ``STREAM_STATUS`` bit 5, the video reset flag, to release
1.4's final layout from its spare cells (specification, section Video reset
flag, release 1.5). ``make GRADE=mfp_resetflag eco`` ran
``eco/resetflag/apply_mapping.tcl`` on release 1.4's final database, and
``make GRADE=mfp_resetflag signoff-eco-run SIGNOFF_ECO_ARGS=--record`` on
commit ee54235 took the layout through the whole sign-off in 32 minutes
(06:36 to 07:08 UTC, eight jobs) and wrote its figures to
``runs/signoff.csv``::

    SIGNOFF PASS mfp-resetflag: 30 passed; not applicable: antenna, levels, faults, record

The kit has no antenna rules, so the change needed no layer change for
antennas. The level's other steps ran one by one on the same build between
05:30 and 07:20 UTC (below); the two further DRC draws ran in the release
run R22 only.

.. image:: r20-resetflag-spares.png
   :width: 450

The ring node's area, 66 to 94 um in x and 66 um to the die's top in y:
cells grey, unused spares red, used spares green, the wires of the new nets
black and those of the rerouted existing nets blue, M1 to M7 alike. It was
drawn by ``eco/resetflag/resetflag_picture.py`` from the final DEF and the
table of touched nets (``--window 66 66 94 93.15 --scale 16``). The whole
layout is ``r20-resetflag-final.png``.

The change
----------

The stage reported::

    release 1.4: 81392 cells, 41057 signal nets
    used 20 spare cells, renamed 5 flops, moved 17 pins
    nets left with one pin: _08756_
    touched nets: 51
    router check: 0 violations after 0 spots blocked
    antenna check: 0 nets
    rerouted 51 nets, wire length +222.1 um, no held net or cell changed
    the change took 6 s

========== ===== ============================================================================
Cluster    Cells Used
========== ===== ============================================================================
``ring_2`` 8     3 ``SDFHx1`` (the flag, both synchronizer stages), 2 ``INVx1``, ``AOI22xp5``,
                 ``OAI22xp5``, ``NAND2xp5``
``6_6``    10    2 ``SDFHx1`` (sixth held bit, delay stage), 2 ``INVx1``, 2 ``NAND2xp5``,
                 2 ``NOR2xp33``, ``OAI22xp5``, ``XNOR2xp5``
``ring_0`` 1     ``NAND2xp5`` (the mask)
``ring_3`` 1     ``NOR2xp33`` (delayed flag at address bits 1:0)
========== ===== ============================================================================

The mapping (``eco/resetflag/mapping.json``), spare by spare:

=========================== ================================================ ==================================== ================================================================
Spare                       Register                                         Function                             Pins
=========================== ================================================ ==================================== ================================================================
``spare_ring_2_SDFHx1_2``   ``u_cfg_cdc.status_flag$_SDFFE_PP1P_``           video reset flag                     ``CLK=clknet_leaf_130_vclk`` ``D=status_flag_next``
                                                                                                                  ``SE=net2551`` ``SI=_00249_`` ``QN=status_flag_n``
``spare_ring_2_INVx1_1``                                                     flag, true polarity                  ``A=status_flag_n`` ``Y=status_flag``
``spare_ring_2_AOI22xp5_0``                                                  status write takes effect            ``A1=status_bits5_n`` ``A2=status_flag`` ``B1=eco_n_133``
                                                                                                                  ``B2=eco_n_133`` ``Y=status_take``
``spare_ring_2_OAI22xp5_0``                                                  flag next state: set in reset,       ``A1=status_flag_n`` ``A2=status_take`` ``B1=_07345_``
                                                                             cleared by a write that takes effect ``B2=_07345_`` ``Y=status_flag_next``
``spare_6_6_SDFHx1_0``      ``u_cfg_node.status_bits[5]$_SDFFE_PP0P_``       sixth held bit                       ``CLK=clknet_leaf_2__07873_`` ``D=status_bits5_next``
                                                                                                                  ``SE=net2381`` ``SI=_00142_`` ``QN=status_bits5_n``
``spare_6_6_INVx1_1``                                                        held bit, true polarity              ``A=status_bits5_n`` ``Y=status_bits5``
``spare_6_6_OAI22xp5_0``                                                     held bit load, inverted              ``A1=eco_n_58`` ``A2=status_bits5`` ``B1=eco_n_56``
                                                                                                                  ``B2=net634`` ``Y=status_bits5_load_n``
``spare_6_6_NOR2xp33_0``                                                     held bit next state, cleared in ring ``A=eco_n_63`` ``B=status_bits5_load_n`` ``Y=status_bits5_next``
                                                                             reset
``spare_ring_2_SDFHx1_0``   ``u_cfg_node.u_status_sync.capture[7]$_DFF_P_``  flag synchronizer, first stage       ``CLK=clknet_leaf_2__07873_`` ``D=status_flag`` ``SE=net2552``
                                                                                                                  ``SI=_00148_`` ``QN=flag_capture_n``
``spare_ring_2_INVx1_0``                                                     synchronizer stage link              ``A=flag_capture_n`` ``Y=flag_capture``
``spare_ring_2_SDFHx1_1``   ``u_cfg_node.u_status_sync.q[7]$_DFF_P_``        flag synchronizer, second stage      ``CLK=clknet_leaf_2__07873_`` ``D=flag_capture`` ``SE=net2380``
                                                                                                                  ``SI=_00242_`` ``QN=flag_sync_n``
``spare_6_6_INVx1_0``                                                        delay stage link                     ``A=flag_sync_n`` ``Y=flag_sync``
``spare_6_6_SDFHx1_1``      ``u_cfg_node.flag_delayed$_DFF_P_``              flag delay stage                     ``CLK=clknet_leaf_2__07873_`` ``D=flag_sync`` ``SE=net2381``
                                                                                                                  ``SI=_07338_`` ``QN=flag_delayed_n``
``spare_6_6_NAND2xp5_0``                                                     read access below 0x10, inverted     ``A=_08583_`` ``B=net2620`` ``Y=read_low_n``
``spare_6_6_XNOR2xp5_0``                                                     flag copies agree                    ``A=flag_sync_n`` ``B=flag_delayed_n`` ``Y=flag_steady``
``spare_ring_0_NAND2xp5_1``                                                  count and error masked while a       ``A=eco_n_10`` ``B=flag_steady`` ``Y=status_mask``
                                                                             status write is in progress or the
                                                                             flag changes
``spare_6_6_NOR2xp33_1``                                                     read access at 0x08 to 0x0B          ``A=read_low_n`` ``B=eco_n_141`` ``Y=read_status``
``spare_ring_3_NOR2xp33_0``                                                  delayed flag at address bits 1:0 = 2 ``A=_08479_`` ``B=flag_delayed_n`` ``Y=flag_read``
``spare_6_6_NAND2xp5_1``                                                     bit 5 of a STREAM_STATUS read,       ``A=read_status`` ``B=flag_read`` ``Y=flag_read_n``
                                                                             inverted
``spare_ring_2_NAND2xp5_0``                                                  ring output bit 5 next state         ``A=_08755_`` ``B=flag_read_n`` ``Y=out_data5_next``
=========================== ================================================ ==================================== ================================================================

The 51 touched nets are the 18 new nets, the 5 scan links that the new
flops break, the two clock leaves and four scan enable nets that gain a
flop, the apply term's two nets (``eco_n_133``, ``eco_n_92``), the busy term
(``eco_n_10``, ``eco_n_99``), the held bits' load, reset and data nets
(``eco_n_56``, ``eco_n_58``, ``eco_n_63``, ``net634``), the read term's
decode nets (``_08583_``, ``net2620``, ``eco_n_141``, ``_08479_``), the
``vclk`` reset's QN (``_07345_``), ``out_data[5]``'s old and new data nets
(``_08755_``, ``_08756_``) and five tie nets that lost loads. Their pins and
lengths before and after are in the stage's ``resetflag_nets.tsv``. The
largest growth is on ``_08479_`` (+11.2 um), ``status_take`` (30.1 um, to
the order error's gate 19 um south) and the ring node's clock leaf
(+8.5 um). ``_08756_``, the output of release 1.0's inverter in front of
``out_data[5]``, is left without a load.

Sign-off counted what the plan expects (RF-2)::

    cells_added 5, cells_removed 5, cells_resized 0, cells_moved 0, nets_rerouted 51

The five are the used flops under their spare and register names, listed
under ``[frozen]`` ``except``. The base layers, M8, V8, M9, ports, pins, pin
order and outline passed unchanged, and the DEF's components equal release
1.4's but for the five names.

New paths
---------

``make GRADE=mfp_resetflag resetflag-paths`` on the sign-off's own netlist,
parasitics and constraints (slack in ps; *through* counts paths through the
used spares and the rewired cells, *from* those that start there):

====== ====== ============= ============ ============= ============
Mode   Corner Setup through Hold through Setup from    Hold from
====== ====== ============= ============ ============= ============
func   SS     +166.8        +63.0        +251.7        +63.0
func   FF     +550.6        +23.3        +550.6        +23.3
shift  SS     +4,210.8      +41.9        +4,767.8      +41.9
shift  FF     +4,611.2      +11.9        +4,873.8      +11.9
====== ====== ============= ============ ============= ============

The worst setup through the change in ``func`` is the status apply term
into ``dropped_gray[1]`` (+166.8 ps at SS), with the take gate and
release 1.3's inverter in front of the count. The flag's own paths have
+251.7 ps. The worst hold through it in ``shift`` at FF, +11.9 ps, is an
existing hop from ``dropped_gray[0]`` to ``out_data[7]``, whose cell the
change rewired at its scan input.

Each new scan hop, timed in ``shift`` at FF (RF-3):

============================================= ========================================== ========
From                                          To                                         Hold
============================================= ========================================== ========
``u_cfg_cdc.dropped_gray[2]``                 ``u_cfg_cdc.status_flag``                  +30.5 ps
``u_cfg_cdc.status_flag``                     ``u_cfg_cdc.dropped_gray[0]``              +32.5 ps
``u_cfg_node.slot_ctrl[0][1]``                ``u_cfg_node.status_bits[5]``              +23.7 ps
``u_cfg_node.status_bits[5]``                 ``u_cfg_node.slot_ctrl[0][0]``             +36.9 ps
``u_cfg_node.cur_dist[0][5]``                 ``u_status_sync.capture[7]``               +32.8 ps
``u_status_sync.capture[7]``                  ``u_status_sync.capture[6]``               +23.9 ps
``u_status_sync.capture[1]``                  ``u_status_sync.q[7]``                     +25.6 ps
``u_status_sync.q[7]``                        ``u_status_sync.capture[3]``               +34.7 ps
``u_cfg_node.commit_refused``                 ``u_cfg_node.flag_delayed``                +30.2 ps
``u_cfg_node.flag_delayed``                   ``u_cfg_node.slot_ctrl[2][0]``             +34.1 ps
============================================= ========================================== ========

The hops' setup in ``shift`` at FF is +9.90 ns or more. Commit 7a25188
added the same check before routing to the stage
(``eco/resetflag/hop_timing.tcl``, placement estimates on release 1.4's
database with the change connected): it reads 23.6 to 35.9 ps for the ten
hops, within 2 ps of the routed figures, and the stage then routed the same
layout (final DEF checksum f291109a).

Against release 1.4
-------------------

Release 1.4's figures are those of runs R18 and R19, the same layout:

================================= ======================== ========================
Figure                            Release 1.4 (R19)        Release 1.5 (R20)
================================= ======================== ========================
setup, func SS                    +26.566 ps               +26.566 ps
hold, func SS, TT, FF             +40.0, +27.2, +16.1 ps   +40.1, +27.2, +16.1 ps
hold, shift SS, TT, FF            +37.0, +20.7, +8.2 ps    +35.8, +19.6, +6.8 ps
setup, shift SS                   +4,240.8 ps              +4,210.8 ps
ring_clk insertion at SS, mean    141.5 ps                 142.3 ps
ring port skew, SS and FF         +5.7 ps, +3.7 ps         +8.4 ps, +5.1 ps
vclk insertion, port skew at SS   262.3 ps, +23.2 ps       262.3 ps, +23.2 ps
clock slew, worst                 30.6 ps                  34.9 ps
IR drop at SS (estimate)          1.4789% (9.317 mV)       1.4790% (9.318 mV)
Vt mix                            99.43% RVT, 0.14% SLVT   99.43% RVT, 0.14% SLVT
leakage at SS (estimate)          0.8555916 mW             0.8555990 mW
wire length                       215,647 um               215,869 um
================================= ======================== ========================

Every ``vclk`` figure, setup in ``func`` and the IR drop are equal within a
picosecond and a hundredth of a percent. The figures that moved by more all
follow from the ring node's clock leaf, ``clknet_leaf_2__07873_``, which the
change had to reroute, since four new flops hang on it. Its wire grew from
45.5 to 54.0 um and its load by four clock pins, so its buffer's delay rose
from 29.4 to 30.7 ps and every register on the leaf is clocked about 1.5 ps
later at FF. The worst hold in ``shift`` at FF is the same untouched path in
both releases, ``ring_in_data[1]`` into ``u_cfg_node.cur_dist[0][1]``, whose
capture clock is on that leaf: its data arrival is 0.3 ps later, its
required time 1.8 ps later, so its slack fell from +8.2 to +6.8 ps. The ring
registers' insertion and port skew rose for the same reason, and the worst
clock slew (34.9 ps) is on that leaf. The worst setup in ``shift`` at SS is
now a new path, ``ring_in_valid`` through the read access and the new read
term into ``out_data[5]``, at +4.21 ns against the ring's 4.5 ns budget.

Leakage
-------

``make GRADE=mfp_resetflag resetflag-goal`` on R20's power table (RF-4)::

    release 1.4                0.8555915853510314 mW
    used spares at tie states  0.000020448867 mW (20 cells)
    used spares in the layout  0.00002884903665956173325 mW
    ceiling                    0.85559998552069096173325 mW, rounded up 0.8556000 mW
    layout's leakage           0.8555990443714604556959911 mW

The used flops leak 4.02 nW each with a clock (3.01 at their tie state).
The 17 existing cells whose pins the change moved leak 0.941 nW less in all
than in release 1.4, since their input states moved, and every other cell
leaks exactly as before (both power tables compared cell by cell), so the
layout is 0.956 nW below the goal. That is more than a wrong tie among the
920 unused spares would add (63 pW or more), so the goal alone would not
catch one. The spare map's tie check catches it by connection
(``resetflag-map``, and ``resetflag-map-negative`` with an unused spare's
input moved). ``resetflag-goal-negative`` fails on a configuration whose
goal is 1e-7 mW looser.

Spare map and checks
--------------------

``make GRADE=mfp_resetflag resetflag-map`` writes
``views/mfp_resetflag/spare_map.csv``: every cluster's full mix with the 20
used spares at release 1.4's master, place and orientation, marked with
their function and layout name, and every unused spare at its tie level. It
reports 10 spare flops and 5 ``XNOR2xp5`` left within 10 um of the ring
node's register centroid and 5 and 4 of the status logic's.
``resetflag-map-negative`` fails on an unused spare's input moved onto a
design net and on the flag flop's data pin moved to another net than the
mapping's.

The other steps of the level passed on the same build: the equivalence
tool proved the ECO'd netlist equal to the patched RTL (``equiv-eco``) and
to the patched synthesized netlist (``equiv-eco-synth``), and both proofs
failed on a copy with the take gate made an OAI22 (undecided and not
equivalent); the seven extra runs; the nine ring node mutants of
``resetflag-bench-negative``, each failed by at least one flag run; the unit
bench and its 13 mutants; the four-state runs and their failing case; the
scan shift through every chain (chain 9 now 643 flops); the measurements
(scan spread 2.95%); the Vt mix; the views' failing cases; and release 1.4's
failing cases of the floorplan, scan shift, four-state and measurement
scripts, which still fail on a spare renamed or with an open clock. Sign-off
counted 93.3% of mutants killed and 99.8% of lines and 99.7% of branches
covered with the extra bench.

Not done
--------

Two mutants of the change survive every bench: the sixth held bit without
its ring reset, which is loaded with every request and read only while the
request is high, and the mask taken only on the flag's rise, whose fall
comes only while bit 3 already masks the count or, after a reset during the
handshake, when the count does not move. A read that mixes Gray bits from
before and after a second reset while the flag is set (design review,
SR5-2) is not shown by any run, because the bench's synchronizer resolves
every bit on time.
