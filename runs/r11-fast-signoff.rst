R11: the speed grade signed off, and its worst paths
====================================================

The speed grade ``mfp_fast`` went through the clock tree, routing and the
whole sign-off with ``make GRADE=mfp_fast signoff-grade`` on a clean working
tree of commit 9583eb5, in ``build/fast``. Its layout keeps release 1.0's
pins and outline (sign-off's ``[frozen]`` check against release 1.0's final
DEF passed on ports, pins, pin order and outline). Sign-off of the routed
GDS gave::

    SIGNOFF PASS mfp_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.024645 hold_slack_ns=0.011408 ...

The scan shift, the four-state runs, the floorplan, utilization, skew and
insertion measurements, the ECO, the Vt mix and the views' checks passed
in the same run. Three steps failed there, each on a check of the project's
own and not on the layout. The utilization case of ``make measure-negative``
set a start target of 60%, which is the grade's own ceiling, and now sets a
ceiling of 55% for a grade (commit 5c3b0f3). The ECO's sign-off refused
``--release`` together with ``--record``, so the record was written in runs
of its own. The views' tighter-budget case edited a literal that the
constraints no longer hold, since the budgets are derived from the period
(commit 85382c6).

Two fixes came before this run. The first sign-off of the grade's routed
layout (commit 4da4d90) failed ``slack`` with six hold misses in ``shift``
at FF, the worst -2.8 ps, all on scan hops from ``vclk`` registers into
ring-domain scan inputs. The layout's constraints read the hops' false hold
of ``func`` with the pins alone, so it also hid the hops from ``vclk`` into
``vclk_test``, the clock that reaches the ring domain in ``shift``, and the
flow repaired none of them. The layout's constraints now name ``ring_clk``
as the capture clock (sign-off's ``func`` keeps the pin form, which its
exception check matches against paths). The next worst hold, +3.9 ps on
``ring_in_data`` at ``shift`` FF, came from the ring node's inputs, which
the layout timed on ``ring_clk`` only. A grade's layout constraints now
time them on ``vclk`` too, and hold at ``shift`` FF rose to +11.4 ps.
Release 1.0's layout is held to its checksum and keeps its constraints.

================ ================= ================ ================
Layout           func SS setup     func FF hold     shift FF hold
================ ================= ================ ================
first route      +36.9 ps          not kept         -2.8 ps
hops repaired    +30.3 ps          +19.8 ps         +3.9 ps
ring ports       +24.6 ps          +14.1 ps         +11.4 ps
================ ================= ================ ================

The first row comes from a full sign-off of commit 4da4d90's layout, whose
reports a later run replaced, and the second from a run of ``slack`` and
``frozen`` on commit a2c3e64's.

What limits the clock
---------------------

``make path-classes`` (``scripts/path_classes.tcl``) ran on this run's
netlist, parasitics and constraints in ``func`` at SS, and gives the worst
setup endpoint of each class of path. Its worst path, +24.6 ps, equals
sign-off's.

=============================== =========== ========= ===================================================================
Class                           Worst (ps)  Endpoints Worst path
=============================== =========== ========= ===================================================================
register-file read (R4)         +24.6       40        ``sram[1]`` read data to ``u_read.rsp_data[28]``
lane stage 4                    +34.1       158       ``lane[1].s3_col_digits[8]`` to ``s4_col_generate``
stream inputs                   +51.2       149       ``ms_tvalid`` to the clock gate of ``u_ingest``'s first stage
R2 and R3, pick                 +60.9       27        ``u_window.grp_hit[39]`` to ``u_pick.reference[1].r3_x[1]``
ring control                    +61.3       592       ``u_ring_ctrl.r0_col[8]`` to ``win_complete[1]``
R0                              +64.6       29        ``u_ring_ctrl.r0_col[8]`` to ``r0_row_check[0]``
record search                   +81.8       71        ``u_ring_ctrl.state[2]`` to ``head_col_up[3]``
request inputs                  +85.0       25        ``req_row[8]`` to ``u_ring_ctrl.r0_row_check[1]``
response queue                  +95.3       266       ``rsp_ready`` to ``u_read.read_index[1]``
lane stage 3                    +101.6      194       ``lane[1].s2_numerator_high[1]`` to ``s3_factor[18]``
lane stage 2                    +103.7      198       ``lane[1].s1_distance[1]`` to ``s2_partial_sum[8]``
R1, window match                +104.3      5,040     ``lane[0].out_index[1]`` to a window entry
stream handshake                +174.0      1         ``ms_tlast`` to ``u_ingest.ms_tready``
lane stage 5                    +175.6      27        ``lane[1].s4_col_carry[0]`` to ``out_code[3]``
=============================== =========== ========= ===================================================================

The grade is now limited by the register-file read of R4, an estimate,
since the register file has a typical view only and is derated by 10%:
the macro's clock-to-output takes 239.8 ps, and the read select and
response mux after it 12 cells and 590.7 ps. The macro's clock arrives
24.5 ps after the capture register's, of which 18.0 ps come back as
reconvergence credit. The lane's fourth stage follows at +34.1 ps, the carry
generate of the product in carry-save form. The new fifth stage, the
stream handshake and the record search, which the grade retimed, all keep
more than 80 ps.

The ``ring_clk`` group's five worst endpoints lie between +718.8 and
+737.4 ps. They are the scan hop from ``u_ring_ctrl.outstanding[0]`` into
``u_cfg_node.out_data[2]`` and the bounded status crossings from
``u_cfg_cdc.dropped_gray`` into ``u_cfg_node.u_status_sync``, each against
one ``vclk`` period without clock latency.

Hold is closest in ``shift`` at FF (+11.4 ps, ``ring_in_data[6]`` into
``u_cfg_node.frame_h8_m1[6]``) and in ``func`` at FF (+14.1 ps).

Own figures of the run
----------------------

``scripts/measure.sh`` on the final layout: start utilization 57.91% after
scan replacement (ceiling 60%) in release 1.0's core of 2524 sites by 337
rows, 62.23% after routing, 12 chains of 655 or 656 flops (0.15%), vclk
insertion 273.2 ps mean at SS (147.2 ps at FF), ring_clk 151.6 ps, port
registers within 10.1 ps of their mean, and the register files' clock pins
within 28.0 ps of the flops' mean. Sign-off read 18.0 mW at SS with
10.7 mW in the register files (1.65 mW each, an estimate), 0.862 mW of
leakage and 1.63% static IR drop, both estimates.

Not run in this record: the ECO's sign-off with ``--release``, which ran in
the release run, and a second draw of the DRC deck on the layout before the
ECO.
