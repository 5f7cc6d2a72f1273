R13: the compact outline signed off, its worst paths and its ECO
================================================================

The compact outline ``mfp_compact`` went through the clock tree, routing and
the whole sign-off with ``make GRADE=mfp_compact signoff-run`` with
``--record`` on the layout of commit 4169ed9 (record committed in d7a510a),
and its ECO'd layout with ``make GRADE=mfp_compact signoff-eco-run`` with
``--record`` (commit 150abd4), in ``build/compact``. Sign-off of the routed
GDS gave::

    SIGNOFF PASS mfp_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... die_area_um2=11317 core_area_um2=10853 cell_area_um2=5821.8 wire_length_um=2.0078e+05
             power_mw=15.995 period_ns=1 setup_slack_ns=0.064288 hold_slack_ns=0.011659 ...
    SIGNOFF PASS mfp_compact-eco: 30 passed; not applicable: antenna, levels, faults, record

.. image:: r13-compact-final.png
   :width: 480

The ECO'd layout (``make GRADE=mfp_compact image``): the window array and
the lanes west, the six register files east in two rows of three with the
request and response pins between them. Its ``[frozen]`` table held the
ports and the pin order of every edge to
release 1.0's final DEF (``frozen``: 2 of 2 items), on a fresh layout with
pins at the level's own positions. The die is 129.762 x 87.210 um, 11,316.5
um2, under the goal of 11,400 um2.

Three layouts
-------------

The level's first routed layout (commit af21e40) passed every check but the
record, with the figures in the first row below. The fresh review of the
specification then found that rounding the scaled north pins could put two
pins on adjacent tracks, which had happened (two ``ring_*`` pins 0.048 um
apart). The pin placement now keeps release 1.0's closest spacing on each
edge (commit 9b91fba). That moved the placement slightly, and on the new
tree the fixed tap of the register files' clock buffers, one level above the
nearest leaf, put ``sram[0]``'s read clock 55.8 ps ahead of the flops' mean
at SS, against the 30 ps limit that the project's measurement holds
(sign-off itself passed). The level now picks each buffer's tap by timing,
from the leaf's net and the two above it (commit 4169ed9), and its pins lie
within 8.8 ps of the mean at SS. Release 1.0 and the speed grade keep the
fixed tap and rebuild to the same final DEFs.

=================== ========== ========== ============ ================== =======================
Layout              func setup hold at FF leakage (SS) overflow, wire     register-file clocks
=================== ========== ========== ============ ================== =======================
first route         +48.6 ps   +11.4 ps   0.912 mW     1 edge, 200,884 um -20.6 ps (SS)
pins 0.096 um apart +35.4 ps   +9.9 ps    0.857 mW     1 edge, 200,861 um -55.8 ps (SS), fails
taps by timing      +64.3 ps   +11.7 ps   0.879 mW     1 edge, 200,781 um -8.8 ps (SS), +8.0 (FF)
=================== ========== ========== ============ ================== =======================

Setup moved by up to 29 ps between the three layouts, through placement, the
tree and repair, and each kept more than 3% of the period. The final global
route overflowed one gcell edge by one track each time, and the routed wire
stayed within 0.1%. The leakage moves
with the number of LVT and SLVT cells that repair took.

What limits the clock
---------------------

``make GRADE=mfp_compact path-classes`` on this run's netlist, parasitics and
constraints in ``func`` at SS gives the worst setup endpoint of each class.
Its worst path equals sign-off's. Release 1.0's column comes from the same
script on release 1.0's sign-off in run R14, whose layout is R04's by
checksum, and its worst paths equal record R06's.

=============================== ============ ================ ===================================================================
Class                           Compact (ps) Release 1.0 (ps) Compact's worst path
=============================== ============ ================ ===================================================================
lane stage 3                    +64.3        +36.0            ``lane[0].s2_col_mag[3]`` to ``s3_col_generate``
R0                              +67.2        +46.7            ``u_ring_ctrl.r0_row[4]`` to ``r0_outside``
lane stage 2                    +68.7        +39.5            ``lane[1].s1_distance[1]`` to ``s2_factor[16]``
record search                   +87.7        +68.7            ``u_ring_ctrl.arrival[0][0]`` to ``eval_head_left``
ring control                    +90.5        +108.9           ``u_ring_ctrl.arrival[0][0]`` to ``win_band[0][0]``
lane stage 1                    +128.7       +132.8           ``u_ring_ctrl.lane_index[7]`` to ``lane[0].s1_distance[2]``
lane stage 5                    +130.5       +94.1            ``lane[1].s3_row_propagate`` to ``out_code[5]``
stream handshake                +135.6       +41.7            ``ms_tvalid`` to ``u_ingest.ms_tready``
stream inputs                   +138.3       +82.8            ``ms_tvalid`` to ``u_ring_ctrl.slot_busy[6]``
response queue                  +139.0       +137.4           ``rsp_ready`` to ``u_read.rsp_valid``
R2 and R3, pick                 +161.2       +147.7           ``u_window.grp_hit[47]`` to ``u_pick.reference[1].r3_x[1]``
R1, window match                +167.3       +164.3           ``u_ring_ctrl.tgt_code[14]`` to ``u_window.grp_hit[15]``
request inputs                  +187.3       +48.5            ``req_valid`` to ``u_ring_ctrl.spare_valid``
register-file address and data  +201.7       +217.0           ``u_pick.reference[2].r3_hit`` to ``sram[5]`` read address
register-file read (R4)         at least     +181.5           no endpoint's worst path starts at a register file
                                +139.0
=============================== ============ ================ ===================================================================

As in release 1.0, the clock is limited by logic: the lanes' third and
second stages and R0's compare, all within 5 ps of each other. The denser
placement did not make a wire-limited class of the array or the east end:
the window match, the pick and the register files' address and data keep
+161 to +202 ps, and no endpoint's worst path starts at a register file,
so the register-file read keeps at least the response queue's +139.0 ps.
Release 1.0's worst classes were +36.0 ps (lane stage 3), +39.5 ps (lane
stage 2) and +41.7 ps (stream handshake), as in record R06. The compact
keeps more on most classes, the most on the request inputs (+138.8 ps) and
the stream handshake (+93.9 ps), and less on the ring control and the
lanes' fifth stage. These differences come from placement and repair; their
paths were not traced further. The
``ring_clk`` group's worst endpoints (+372.6 to +399.8 ps) are scan hops
from ``vclk`` registers into ring-domain scan inputs, as in release 1.0.

Hold is closest in ``shift`` at FF (+11.7 ps), on the scan hop from
``u_cfg_cdc.pending_ref_dist[49]`` into ``u_cfg_node.ref_dist[1][3][4]``.
The ring inputs' worst hold in ``shift`` at FF is +13.4 ps
(``ring_in_data[2]`` into ``u_cfg_node.frame_w8_m1[2]``, ``make port-paths``),
against +9.3 ps in release 1.0, whose layout times them on ``ring_clk``
alone. In ``func`` at FF it is +25.2 ps.

Own figures of the run
----------------------

``make GRADE=mfp_compact measure-final``: start utilization 64.32% in the
core of 2,363 sites by 315 rows, 69.17% after routing, 12 chains of 624
flops, ``vclk`` insertion 267.2 ps mean at SS (140.8 ps at FF), ``ring_clk``
153.9 ps (81.4 ps), port registers within 22.2 ps of their mean at SS
(17.3 ps at FF; sign-off's port skew 18.2 ps), and the register files' clock
pins within 8.8 ps of the flops' mean at SS (8.0 ps at FF). The scan shift
through every chain and the four-state run of the final netlist passed.
Sign-off read 16.0 mW at SS with 9.8 mW in the register files (1.5 mW
each), 0.879 mW of leakage and 1.56% static IR drop from the level's own
feed points, all estimates.

The ECO
-------

The leakage recovery ran with release 1.0's script and guard (20 ps of setup,
5 ps of hold) on the routed database and swapped 404 LVT and 243 SLVT cells
to RVT. Its sign-off held ports, logic, clock tree, placement, pins, pin
order, outline and every metal and via layer to the routed layout
(``frozen``: 25 of 25), its leakage goal (at most 0.879 mW) and the seven
committed views (``rebuilt``: 7 of 7).

============================== ========================= =========================
Figure (SS)                    routed layout             ECO'd layout
============================== ========================= =========================
setup, ``func``                +64.3 ps                  +28.5 ps
hold, ``shift`` FF             +11.7 ps                  +11.7 ps
RVT, LVT, SLVT cells           98.14%, 1.20%, 0.66%      99.77%, 0.18%, 0.05%
leakage (estimate)             0.879 mW                  0.846 mW
power, workload (estimate)     16.0 mW                   16.0 mW
static IR drop (estimate)      1.56% (9.8 mV)            1.56% (9.8 mV)
============================== ========================= =========================

Not run in this record: the ECO'd layout's sign-off with ``--release``, the
two further DRC draws, and the own scripts on the ECO'd netlist, which run in
the release run.
