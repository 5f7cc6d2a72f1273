R06: worst paths and what limits the clock
==========================================

This record reads the timing of the frozen layout as sign-off saw it in run
R04, the full sign-off of the routed GDS of commit a6cafad. Run R05 rebuilt
the same DEF and netlist from a clean checkout of commit 2b54987 and gave the
same sign-off figures, so every slack below holds for both runs. Lines quoted
from sign-off come from its timing reports of run R04, which give five paths
for each path group. Figures marked as own STA come from OpenSTA on
sign-off's own inputs of that run: the final netlist, the extracted
parasitics of the corner, the constraints as sign-off read them back, the
kit's libraries of the corner in the copies that sign-off used, and the
project's register-file Liberty. ``make port-paths`` runs
``scripts/port_paths.tcl`` on them for both modes at SS and FF and writes a
summary and the full paths to ``build/paths`` in about 80 s with four
threads. On the same inputs, the report command with sign-off's options gave
setup and hold reports byte for byte equal to sign-off's in both modes at SS
and FF, and the script's worst slack of every port group equals the worst
endpoint slack that sign-off recorded for that group, in both modes and at
both corners.

Worst setup paths
-----------------

The worst setup paths of ``func`` at SS lie in the projection lanes and at
the stream handshake. None of them is in the request pipeline.

::

    Startpoint: lane[1].u_lane.s2_row_mag[7]$_DFF_P_
    Endpoint: lane[1].u_lane.s3_row_propagate$_DFF_P_
    Path Group: vclk
                        0.0311    0.0014    0.2785 ^ lane[1].u_lane.s2_row_mag[7]$_DFF_P_/CLK (SDFHx3_ASAP7_75t_L)
        22   19.8007    0.1044    0.1215    0.4000 ^ lane[1].u_lane.s2_row_mag[7]$_DFF_P_/QN (SDFHx3_ASAP7_75t_L)
        15   11.7614    0.0741    0.0540    0.4540 v _37934_/Y (INVx2_ASAP7_75t_L)
        23   11.2959    0.0628    0.0896    0.5436 v _37936_/Y (AO33x2_ASAP7_75t_L)
                        0.0164    0.0001    1.1807 ^ lane[1].u_lane.s3_row_propagate$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                  0.0448    1.2488   clock reconvergence pessimism
                                 -0.0321    1.2167   library setup time
                                            0.0360   slack (MET)

========== ================================= =================================== ==============================================
Slack (ps) Startpoint                        Endpoint                            Stage
========== ================================= =================================== ==============================================
+36.0      ``lane[1].u_lane.s2_row_mag[7]``  ``lane[1].u_lane.s3_row_propagate`` lane stage 3, product in carry-save form
+39.5      ``lane[0].u_lane.s1_distance[1]`` ``lane[0].u_lane.s2_factor[9]``     lane stage 2, factor from the reciprocal table
+41.7      ``ms_tvalid`` (port)              ``u_ingest.ms_tready``              ingest, stream handshake
+42.6      ``lane[1].u_lane.s2_row_mag[7]``  ``lane[1].u_lane.s3_row_generate``  lane stage 3
+45.8      ``lane[1].u_lane.s2_col_mag[7]``  ``lane[1].u_lane.s3_col_generate``  lane stage 3
========== ================================= =================================== ==============================================

Register names are given without the netlist's cell suffix (``$_DFF_P_``).
The other path groups of ``func`` at SS keep far more. The bounded crossings
(path group "path delay") start at +755.5 ps, on the commit request into
``u_cfg_cdc.u_request_sync``, followed by the status bits into
``u_cfg_node.u_status_sync`` at +817.3 to +823.7 ps. The five worst paths of
``ring_clk`` (+333.5 to +386.7 ps) are all scan-chain hops from ``vclk``
registers into the scan inputs of ring-domain registers, such as
``u_ingest.w2_tag[2]`` to ``u_ring_reset_sync.capture``, timed on the nearest
edges of the two clocks. In ``shift`` at SS the worst setup path is
``ring_in_valid`` into ``u_cfg_node.out_data[3]`` at +4,298.7 ps, the ring
node's input against half of the 10 ns shift period.

The worst path takes 902.2 ps from the launch clock pin (278.5 ps) to the D
pin (1,180.7 ps). Of these, 896.7 ps are the delays of 17 cells, the
clock-to-output time of 121.5 ps included, and 5.5 ps are wire delays (own
STA, from the input-pin lines of a report with ``-fields {net cap slew fanout
input_pins}``). The path crosses three nets of high fanout at its start,
where the radix-4 digits that use bit 7 of the vector magnitude select the
multiple of the factor along their partial-product rows. They are the register output (22 loads,
20.1 fF), an inverter (15 loads, 11.8 fF) and an AO33 (23 loads, 11.3 fF), of
whose load the wire makes up 4.0, 1.4 and 1.8 fF. The remaining 14 cells form
the carry-save adder tree with one or two loads each. The capture register
hangs on the same leaf buffer of the lane's gated clock, so the 44.5 ps by
which its clock arrives earlier is returned by 44.8 ps of reconvergence
credit.

Worst hold paths
----------------

The worst hold paths of ``func`` at FF are scan-chain hops into the scan input
(SI) of the next register of a chain. In ``shift`` at FF they are the
register ring's inputs into the ring node.

::

    Startpoint: ring_in_data[2] (input port clocked by vclk)
    Endpoint: u_cfg_node.cur_dist[2][2]$_SDFFE_PP0P_
                        0.0164    0.0022    0.1230 ^ u_window.position[0].reference[0].block[4].entry[1].value[6]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0000    0.1230 v input external delay
        30   22.7925    0.0266    0.0144    0.1508 v input631/Y (BUFx6f_ASAP7_75t_R)
                        0.0072    0.0000    0.1731 v u_cfg_node.cur_dist[2][2]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
         1    4.0116    0.0147    0.0182    0.1015 ^ u_ring_clock.u_mux/Y (AO22x2_ASAP7_75t_SL)
                        0.0183    0.0010    0.1494 ^ u_cfg_node.cur_dist[2][2]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0064    0.1638   library hold time
                                            0.0093   slack (MET)

===== ========== ================================================================ ================================================================= =========================
Mode  Slack (ps) Startpoint                                                       Endpoint                                                          Kind
===== ========== ================================================================ ================================================================= =========================
func  +16.1      ``lane[0].u_lane.s3_col_propagate``                              ``u_window.position[0].reference[1].block[7].entry[0].value[6]``  scan, lane to window
func  +18.4      ``u_window.position[0].reference[0].block[3].entry[3].value[5]`` ``u_window.position[0].reference[0].block[6].entry[1].value[2]``  scan, window
func  +18.5      ``u_window.grp_x[145]``                                          ``u_window.position[0].reference[2].block[2].entry[3].value[2]``  scan, R1 result to window
func  +18.6      ``u_window.grp_hit[62]``                                         ``u_window.position[1].reference[2].block[14].entry[1].value[0]`` scan, R1 result to window
func  +18.6      ``lane[0].u_lane.s3_col_max[2]``                                 ``lane[0].u_lane.s2_row_base[1]``                                 scan, lane
shift +9.3       ``ring_in_data[2]`` (port)                                       ``u_cfg_node.cur_dist[2][2]``                                     ring node input
shift +9.3       ``ring_in_valid`` (port)                                         ``u_cfg_node.byte_index[0]``                                      ring node input
shift +9.9       ``ring_in_data[1]`` (port)                                       ``u_cfg_node.cur_dist[2][1]``                                     ring node input
shift +10.0      ``ring_in_data[1]`` (port)                                       ``u_cfg_node.cur_dist[0][1]``                                     ring node input
shift +10.3      ``ring_in_data[2]`` (port)                                       ``u_cfg_node.cur_dist[0][2]``                                     ring node input
===== ========== ================================================================ ================================================================= =========================

The ``func`` rows are sign-off's path group ``vclk``. Its group ``ring_clk``
holds five more scan hops between ring-node registers at +20.6 and +20.7 ps,
such as ``u_cfg_node.ref_dist[2][4][2]`` to ``u_cfg_node.ref_dist[2][5][2]``.

Port paths
----------

The port paths below are own STA on sign-off's netlist, parasitics and
constraints, in mode ``func``. The budgets are the specification's and count
from the clock's mean arrival at the registers, which the constraints resolve
to the clock pin of one register. The reference column gives that pin's
clock arrival as the timer uses it, late for setup at SS and early for hold at
FF. Sign-off's mean arrivals are 252.2 ps (vclk) and 134.7 ps (ring_clk) at
SS, and 135.0 and 73.0 ps at FF. Every minimum input and output delay is 0.

============== =========== ================ ============== ========================== ==========================
Group          Budget (ps) Reference (ps)   Setup, SS (ps) Startpoint                 Endpoint
============== =========== ================ ============== ========================== ==========================
``ms_*`` in    500 in      276.7 (vclk)     +41.7          ``ms_tvalid``              ``u_ingest.ms_tready``
``ms_tready``  500 out     276.7 (vclk)     +203.6         ``u_ingest.ms_tready``     ``ms_tready``
requests in    400 in      276.7 (vclk)     +48.5          ``req_col[2]``             ``u_ring_ctrl.r0_outside``
responses out  400 out     276.7 (vclk)     +256.9         ``u_read.rsp_valid``       ``rsp_valid``
``ring_in_*``  4,500 in    146.9 (ring_clk) +4,552.4       ``ring_in_valid``          ``u_cfg_node.out_data[3]``
``ring_out_*`` 4,500 out   146.9 (ring_clk) +5,009.9       ``u_cfg_node.out_data[6]`` ``ring_out_data[6]``
============== =========== ================ ============== ========================== ==========================

============== =============== ============= ======================== =============================
Group          Reference (ps)  Hold, FF (ps) Startpoint               Endpoint
============== =============== ============= ======================== =============================
``ms_*`` in    123.5 (vclk)    +19.3         ``ms_tdata[38]``         ``u_ingest.s1_data[38]``
``ms_tready``  123.5 (vclk)    +98.2         ``u_ingest.ms_tready``   ``ms_tready``
requests in    123.5 (vclk)    +35.7         ``req_row[5]``           ``u_ring_ctrl.spare_row[5]``
responses out  123.5 (vclk)    +65.9         ``u_read.rsp_data[7]``   ``rsp_data[7]``
``ring_in_*``  67.0 (ring_clk) +22.8         ``ring_in_data[2]``      ``u_cfg_node.cur_dist[2][2]``
``ring_out_*`` 67.0 (ring_clk) +61.9         ``u_cfg_node.out_valid`` ``ring_out_valid``
============== =============== ============= ======================== =============================

Requests in are ``req_valid``, ``req_row``, ``req_col``, ``req_first`` and
``rsp_ready``, and responses out are ``req_ready``, ``rsp_valid`` and
``rsp_data``. The stream input reaches ``u_ingest.ms_tready`` through nine
cells after its 500 ps outside, and a request input reaches R0's frame check
(``u_ring_ctrl.r0_outside``) through ten after 400 ps. The two registers
are clocked 37.8 and 45.6 ps before the reference. Five of those cells are
hold buffers on the inputs (``hold6718``, ``hold6251`` and ``hold6728`` with
109.1 ps at SS, ``hold6337`` and ``hold6338`` with 80.4 ps), and at FF the
two registers keep +64.1 and +47.4 ps of hold (own STA), more than the 20 ps
margin of the flow's hold repair.

What limits the clock
---------------------

The clock is limited by the lanes' arithmetic, the stream and request inputs
and R0's tag check, not by the window's convergence, the SRAM read or the slot
enables.
The table gives the worst setup slack of each class of path at SS (own STA,
from ``report_checks`` with ``-from``, ``-through`` or ``-to`` on the
registers or macro pins named).

================================== ============================================================================================ ==========
Class                              Worst path                                                                                   Slack (ps)
================================== ============================================================================================ ==========
lane stage 3, product              ``lane[1].u_lane.s2_row_mag[7]`` to ``s3_row_propagate``                                     +36.0
stream handshake                   ``ms_tvalid`` to ``u_ingest.ms_tready``                                                      +41.7
R0, window tags                    ``u_ring_ctrl.r0_column_right[1]`` to ``r0_need_right``                                      +46.7
request acceptance                 ``req_col[2]`` to ``u_ring_ctrl.r0_outside``                                                 +48.5
ring control, record search        ``u_ring_ctrl.arrival[0][0]`` to ``u_ring_ctrl.eval_head_kept``                              +68.7
response queue                     ``rsp_ready`` to ``u_read.queue_count[2]``                                                   +137.4
R2, priority over 24 groups        ``u_window.grp_hit[31]`` to ``u_pick.reference[1].r3_x[1]``                                  +147.7
R1, targets to group results       ``u_ring_ctrl.tgt_code[42]`` to ``u_window.grp_hit[41]``                                     +164.3
R4, SRAM read and half select      ``sram[3]`` ``rdata_out[29]`` to ``u_read.rsp_data[26]``                                     +181.5
SRAM read of a record load         ``sram[5]`` ``rdata_out[61]`` to ``lane[1].u_lane.s1_distance[4]``                           +194.9
slot enables of the window         ``lane[0].u_lane.out_index[2]`` to a block clock gate ``ENA``                                +208.7
landing-code writes                ``lane[0].u_lane.out_index[1]`` to a landing-code ``D``                                      +214.2
R3, SRAM read address              ``u_pick.reference[2].r3_hit`` to ``sram[5]`` ``raddr_in[6]``                                +217.0
R1, landing codes to group results ``u_window.position[2].reference[1].block[1].entry[0].value[5]`` to ``u_window.grp_hit[40]`` +338.9
SRAM write                         ``u_ingest.w2_data[96]`` to ``sram[5]`` ``wdata_in[32]``                                     +447.7
================================== ============================================================================================ ==========

The requirements' first risk, the convergence of all 576 landing codes onto
one priority tree, leaves R2 and R1 at +147.7 and +164.3 ps. The R1 path
spends 762.1 ps, of which 22.9 ps are wire, and its target code passes a
buffer tree of five stages, four of which drive 28 to 34 loads, on its way to
the 64 comparators of one window position and reference. The SRAM read keeps
+181.5 ps in R4. The macro's clock pin sees the edge at 262.5 ps, its access
takes 239.8 ps (218 ps with the 10% derate of its typical-only view), the
half select four cells and 168.0 ps, and the reference offset that the
entry's frame bits select the remaining 355.4 ps. The slot enables of the
group load keep +208.7 ps at the block clock gates. The select of the two-lane
hold multiplexer reaches the 4,608 landing-code registers through nine cells,
seven of them buffers or inverters with up to 22 loads, and keeps +214.2 ps
with the largest wire share of these paths (52.7 of 686.7 ps). The worst
path, in contrast, is 17 cells of logic with 5.5 ps of wire. The lanes work
only during a record load. The request pipeline from R1 to R4 keeps at least
+147.7 ps at the specification's clock, and the response queue +137.4 ps.

The +9.3 ps of hold in ``shift`` at FF lie on ``ring_in_*`` into the ring
node, as quoted above. In ``shift`` every port is timed against the reference
register of ``vclk``, clocked at 123.0 ps at FF, with a minimum input delay of
0. The ring node's registers take ``vclk`` through the test clock mux and the
ring domain's own tree and are clocked at 149.4 ps, 26.4 ps later. The
50.1 ps of the input path (a hold buffer, the input buffer with 30 loads and
one AO32) then leave 9.3 ps after 8 ps of uncertainty and 6.4 ps of hold
time. In ``func`` the same path counts from the reference register of
``ring_clk`` (67.0 ps) to a clock 12.8 ps later and keeps +22.8 ps (own STA).

The +16.1 ps of ``func`` at FF lie on the scan hop from
``lane[0].u_lane.s3_col_propagate`` into a window register's SI. The lane's
register is clocked at 119.5 ps and the window register, behind its block
clock gate, at 143.7 ps. The 52.0 ps of the hop, its hold buffer included,
leave 16.1 ps after the uncertainty, 5.7 ps of reconvergence credit and
9.4 ps of hold time. Both margins are timed on an input that the mode does
not select (SI while ``scan_en`` is 0, D while it is 1). The worst hold path
on functional data in ``func`` at FF is ``ms_tdata[38]`` into
``u_ingest.s1_data[38]`` at +19.3 ps, and the register-file inputs keep at
least +21.9 ps beyond their 50 ps hold requirement (own STA).

Every path that touches a register file rests on its typical-only abstract
model, so those slacks are estimates. The TT corner was not examined, and the
classes above cover the registers and pins they name, not every path of the
block.
