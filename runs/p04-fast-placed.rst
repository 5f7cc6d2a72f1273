P04: the speed grade placed
===========================

The speed grade ``mfp_fast`` was synthesized and placed with
``make GRADE=mfp_fast place`` on a working tree before commit d52f5b9, with
``rtl/fast/`` as it stood then (the lane's final cut and the ring control's
later edits came after, and the bench passed on those). Timing is the
flow's placement estimate of ``func`` at SS with scan flops, clock gates, 5%
derate and 30 ps uncertainty in, and ideal clocks before the tree, at
0.909 ns.

The grade gave 34,817 cells after synthesis with 7,800 registers, and 12
chains of 650 flops. Its core is release 1.0's, so it starts at 57.9%
utilization after scan replacement (release 1.0: 56.3%). With the pins of
release 1.0's placement, sign-off's ``[frozen]`` check (``--only frozen``
against release 1.0's final DEF) passed on ports, pins, pin order and
outline. Placing its own pins, it had failed with 223 pins moved.

============================== ========== ===================== ================================================
Class                          Grade (ps) Release 1.0, same     Worst path
                                          stage (ps)
============================== ========== ===================== ================================================
lane stage 4 (new)             +25.9                            ``lane[1].s3_row_digits[1]`` to ``s4_row_generate``
lane stage 3                   +46.9      +42.8                 ``lane[1].s2_reciprocal[7]`` to ``s3_factor[17]``
lane stage 2                   +221.9     +98.4                 ``lane[0].s1_row_mv[13]`` to ``s2_row_mag[11]``
ring control                   +43.4      +80.3                 ``u_ring_ctrl.state[2]`` to ``head_col_up[6]``
R4, register-file read         +74.5      +167.9                ``sram[2]`` read data to ``u_read.rsp_data[26]``
request inputs                 +112.8     +70.6                 ``req_col[1]`` to ``u_ring_ctrl.r0_col_check[0]``
R2                             +113.2     +139.0                ``u_window.grp_hit[23]`` to ``u_pick`` ``r3_x[1]``
R0                             +115.1     +80.3                 ``u_ring_ctrl.r0_row[4]`` to ``r0_row_check[1]``
stream handshake               +115.9     +172.3                ``ms_tlast`` to ``u_ingest.ms_tready``
response queue                 +122.1     +143.8                ``rsp_ready`` to ``u_read.rsp_data[22]``
record search                  +126.1     +110.9                ``u_ring_ctrl.r0_row[4]`` to ``eval_held_bad[1]``
R1                             +137.3     +160.6                ``u_ring_ctrl.tgt_code[57]`` to ``u_window.grp_hit[62]``
slot enables                   +337.4     +374.9                ``lane[0].out_valid`` to a window clock gate
scan hops into ``ring_clk``    +722.1                           ``u_ingest.w2_addr[4]`` to ``ring_reset`` scan input
============================== ========== ===================== ================================================

Every class is positive at placement, within the 5% of the period that
the tree may take. The port classes lost most between placement and
sign-off in release 1.0 (the stream handshake went from +172.3 to +41.7 ps,
mostly to hold buffers), so the tree, routing and sign-off of the grade
decide. Without the bound on the scan hops between the clocks those hops
read -485.9 ps here. Not run: the clock tree, routing, sign-off, the ECO
and the views of the grade.
