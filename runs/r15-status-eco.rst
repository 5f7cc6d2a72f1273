R15: the status clear ECO on release 1.0's layout
=================================================

Release 1.3 (``mfp-status``) adds the status write to release 1.0 as a
functional ECO on its released, Vt-recovered routed database
(``build/eco/6_final.odb``, final DEF 32fbad92). ``make GRADE=mfp_status
eco`` built the level at commit 750d2c1 in ``build/status``: the patched
copy of the sources, its synthesis with release 1.0's script, the netlist
patch and the ECO script, then the flow's final report and GDS merge.
``signoff run signoff/mfp_status_eco.toml --record`` then gave::

    SIGNOFF FAIL mfp-status (not signed off): 29 passed; failed: design; not applicable: antenna, levels, faults, record
    design: fail bench/runs: 15 runs (at most 12)

The design description then held the locked bench's twelve runs and the
status write's three directed runs (``+test=status_write``,
``status_cycle``, ``status_resets``). Sign-off allows twelve runs a bench, so
the three moved into an extra bench of the same top (commit bb79277), and
``signoff run ... --only design,bench`` then passed (``design`` 14 of 14).
Run R16 then took the same layout through the whole sign-off with
``--release`` on commit c8e528c::

    SIGNOFF PASS mfp-status: 31 passed; not applicable: antenna, levels, faults

At a release the extra bench does not count, so coverage fell to 99.3% of
lines and 98.8% of branches and mutants to 27 of 30 (90.0%; control 20 of
20). The three survivors are release 1.0's two and one of the change,
``status_bits[3:0] > dropped_count`` stuck at 1 in ``u_cfg_cdc`` (a write
would always clear the count), which the twelve locked runs cannot see,
since their only status write meets a clear count. The directed runs catch
it: in R15, which counted them, it was caught and only release 1.0's two
survived. ``make GRADE=mfp_status equiv-eco``, the equivalence tool's proof of
the ECO'd netlist against the patched RTL, ended undecided after 8 minutes
(no relation found between the registers, with the patched synthesis's
stages as hints, which differ from release 1.0's in lanes 0 and 1), so that
proof stands open. Every other check passed on the layout as it stands, the
``frozen``, ``equiv`` and ``rtl`` checks among them: the ECO'd netlist is
proved equal to the patched synthesized netlist and matches the patched RTL.
The run's leakage goal then held a placeholder of 0.9 mW; the level's
ceiling, 0.8548294 mW, comes from this run's power table (below).

.. image:: r15-status-final.png
   :width: 480

The ECO'd layout (``make GRADE=mfp_status build/status/eco/mfp_eco.png``);
the new cells sit in the ring node's area at the north of the logic.

Netlist patch
-------------

``eco/status/netlist_patch.py`` compared the patched netlist with release
1.0's ECO'd one over 16,343 ends (registers' next state, macro inputs,
outputs), 14,023 equal by structure and 2,302 by proof. Ten ends changed:
``u_cfg_cdc.dropped_gray[3:0]`` and ``order_error`` (the count and the
error), and ``u_cfg_node.out_data[4:0]`` (the read mux and the forwarding
path), and 14 registers are new. The copied cones were cut at 190 nets: 63
shared registers, 6 buffered input ports and 121 nets proved equal to one of
release 1.0's (16 candidates failed their proof and were copied). The patch
adds 200 gates and 214 nets, removes 92 gates and 92 nets that it left dead,
and moves 10 register pins. Eight ends of lanes 0 and 1 (``s3_*_generate``,
``s3_*_propagate``), which synthesis built differently though their RTL is
unchanged, were equal over 8,192 random vectors but the solver gave up on
them, so the patch takes them as unchanged; sign-off's ``equiv`` and
``rtl`` checks then proved the whole ECO'd netlist. The plan's "about ten
flops" counted 13 of its list; the change has 14 with ``status_busy``.

ECO on the layout
-----------------

``eco/status/apply_patch.tcl`` removed the 39,458 fill and decap cells,
added the patch, made the 14 registers scan registers and stitched them next
to their nearest chain neighbours (all in chain 9, now 638 flops against 624,
2.2%), hung the four ``vclk`` registers on ``clknet_leaf_130_vclk``, the leaf
of ``u_cfg_cdc``'s status registers, and the ten ring registers on
``clknet_leaf_2__07873_``, the ring node's leaf behind the test clock mux,
and placed the new cells with every other cell locked (largest move 8.4 um).
Before repair, new ``vclk`` registers fed from ring-clocked nets missed hold
by up to 103 ps in ``func``; repair on new cells and nets only added 53 hold
buffers and moved 3 new-cell pins behind buffers of their own (56 cells,
named ``eco_*``), with one LVT buffer and the rest RVT. Before routing the
ring inputs' worst hold in ``shift`` at FF read +9.05 ps. It then routed the
294 changed and 270 new nets, with no router violation and no antenna
repair, and filled again. The script took 42 s, the final report and GDS
about a minute.

Sign-off counted 270 cells added, 92 removed, none moved or resized and 677
nets rerouted; ``frozen`` held ports, pins, pin order, outline, placement,
clock tree and M8, V8 and M9 to release 1.0's ECO'd layout with the 92
removed gates and 14 new registers listed.

Paths through the change
------------------------

Worst paths through the new cells, and from the ring inputs, on R15's
netlist, parasitics and constraints (``make GRADE=mfp_status eco-paths``):

===== ====== ================= =========== ==================================================== ==============================================
Mode  Corner Check             Slack       From                                                 To
===== ====== ================= =========== ==================================================== ==============================================
func  SS     setup, new cells  +175.7 ps   ``u_cfg_cdc.dropped_gray[3]$_SDFFE_PP0P_/QN``        ``u_cfg_cdc.dropped_gray[2]$_SDFFE_PP0P_/D``
func  SS     hold, new cells   +74.5 ps    ``u_cfg_node.u_status_sync.q[6]$_DFF_P_/QN``         ``u_cfg_node.status_bits[3]$_SDFFE_PP0P_/SI``
func  SS     hold, ring inputs +59.8 ps    ``ring_in_data[1]``                                  ``u_cfg_node.cur_dist[0][1]$_SDFFE_PP0P_/D``
func  FF     setup, new cells  +515.2 ps   ``u_cfg_cdc.status_ack$_SDFFE_PP0P_/QN``             ``u_cfg_node.u_status_sync.q[2]$_DFF_P_/SI``
func  FF     hold, new cells   +29.6 ps    ``u_cfg_node.u_status_sync.capture[6]$_DFF_P_/QN``   ``u_cfg_node.commit_req$_SDFFE_PP0P_/SI``
func  FF     hold, ring inputs +21.8 ps    ``ring_in_data[1]``                                  ``u_cfg_node.cur_dist[0][1]$_SDFFE_PP0P_/D``
shift SS     setup, new cells  +4,244.0 ps ``ring_in_valid``                                    ``u_cfg_node.out_data[3]$_DFF_P_/D``
shift SS     hold, new cells   +57.3 ps    ``ring_in_data[1]``                                  ``u_cfg_node.status_bits[1]$_SDFFE_PP0P_/D``
shift SS     hold, ring inputs +41.7 ps    ``ring_in_data[1]``                                  ``u_cfg_node.cur_dist[0][1]$_SDFFE_PP0P_/D``
shift FF     setup, new cells  +4,626.9 ps ``ring_in_valid``                                    ``u_cfg_node.out_data[3]$_DFF_P_/D``
shift FF     hold, new cells   +17.5 ps    ``ring_in_data[1]``                                  ``u_cfg_node.status_bits[1]$_SDFFE_PP0P_/D``
shift FF     hold, ring inputs +8.4 ps     ``ring_in_data[1]``                                  ``u_cfg_node.cur_dist[0][1]$_SDFFE_PP0P_/D``
===== ====== ================= =========== ==================================================== ==============================================

The ring inputs' worst hold in ``shift`` at FF, +8.4 ps, is release 1.0's
path into ``cur_dist[0][1]``, which holds by skew: the ten new ring
registers on its leaf moved the ring clock's mean arrival by 1.5 ps at SS
and took 0.8 ps of its +9.2 ps. The rebuilt ring-input paths through new
cells keep +17.5 ps.

Before and after
----------------

================================ ========================== ==========================
Figure                           Release 1.0 (R14)          Release 1.3 (R15)
================================ ========================== ==========================
setup at SS, func                +26.6 ps                   +26.6 ps
hold at FF, func / shift         +16.1 / +9.2 ps            +16.1 / +8.4 ps
vclk / ring_clk insertion at SS  252.2 / 134.7 ps           252.2 / 136.2 ps
port-register skew               21.6 ps                    21.6 ps
placed cells, registers          40,166, 7,488              40,344, 7,502
cell area                        5,856.7 um2                5,877.4 um2
utilization after routing        61.11%                     61.28%
wire length                      213,829 um                 214,921 um
scan chains                      12 x 624                   11 x 624, 1 x 638
leakage at SS (estimate)         0.8544804 mW               0.8548294 mW
power, workload (estimate)       16.20 mW                   16.21 mW
IR drop (estimate)               1.48%                      1.48%
RVT / LVT / SLVT                 99.41 / 0.44 / 0.14%       99.42 / 0.44 / 0.14%
coverage; mutants                99.8%, 99.7%; 93.3%, 100%  99.8%, 99.7%; 93.3%, 100%
DRC, router violations           0, 0                       0, 0
================================ ========================== ==========================

Leakage goal
------------

``eco/status/leakage_goal.py`` on the power tables of R14 (release 1.0's
ECO'd sign-off, 0.8544803953465856 mW) and R15 gives the ceiling: the 270
added cells' leakage less the 92 removed ones', with the 19 registers whose
pins the ECO connected anew (ten on the new cones, nine scan neighbours of
the new registers) counted as removed and added again, since their leakage
follows their pins' states. Without them the ceiling would sit 1.2e-7 mW
under the layout, all of it in three scan neighbours. The ceiling,
0.8548293972752062 mW rounded up at 1e-7 mW to 0.8548294 mW, is the level's
goal.
