Integration of mfp
==================

``mfp`` is the projected motion field engine of the decoder, a flat hard
block on ASAP7 of 138.456 x 93.150 um with six register files inside. It
answers the motion vector predictor at the east edge, takes saved motion
from the fabric at the west edge and its frame setup from the register ring
at the north edge. Release 1.0 is the layout after the leakage recovery ECO
(commit 8c99ea2, run R09), whose cells and wires differ from the signed-off
routed layout only in the threshold flavour of 590 cells. Release 1.0.1
(commit b9ab820, run R10) has the same layout by checksum and new views: an
abstract without implant layers or obstructions over its pins, and timing
models of both modes with the reset pins left asynchronous. Integration
should take the views of 1.0.1 in place of those of 1.0. Release 1.1 adds
the speed grade ``mfp_fast`` at 1.1 GHz with the same pins and outline
(section Speed grade mfp_fast), and leaves release 1.0.1 as it was. Release
1.2 adds the compact outline ``mfp_compact``, release 1.0's design in a die
12.3% smaller with pins of its own positions (section Compact outline
mfp_compact; commit 3a8b451, run R14). Release 1.3 adds the status clear
change to release 1.0's layout as a functional ECO (section Status clear ECO
mfp-status; commit 5de7e4e, run R17); releases 1.1 and 1.2 keep release 1.0's registers.
Release 1.4 adds spare cells to release 1.3's base layers for later
metal-only changes (section Spare cells mfp-spare; commit 2e41f9b, run R19).
Release 1.5 adds the video reset flag to release 1.4's layout as a metal-only
change from 20 of its spares (section Video reset flag mfp-resetflag; commit
abefc5a, run R22); releases 1.4 and 1.5 have spares, and only release 1.5 has
the flag. Every figure below names its run. Power, IR drop and every path through a register file rest on
the register file's abstract model and are estimates.

Every release above carries faults at the ports that the design review
lists as PF-1 to PF-4. The RTL of every level is repaired, and ``make``
builds each level's layout from it, with the committed views written from
those layouts (record R26). These layouts keep the released outlines, pins
and pin order, since release 1.0's placement reads its released pin order
table, and they replace the released layouts at the same views' names. Run
R26 signed them off with ``--release``, as the README lists. Their clock
tree gives each register-file clock buffer a small stage in front of it
where that brings the pin nearer the registers' mean arrival (specification,
Clock tree), so their insertion delays and register-file clock arrivals
differ from the released layouts'. The sections below and the pin order
tables give the released layouts' figures, which the current layouts'
differ from by the few picoseconds and cells that records R25 and R26 give.

Views
-----

``make views`` writes the hand-off views from the ECO'd database into
``build/views``. The LEF abstract and the six Liberty models are also
committed under ``views/``, and sign-off holds the committed copies to the
rebuilt ones.

===================== ============================================================
View                  Contents
===================== ============================================================
``mfp.gds``           layout, with the register files as empty cells of their LEF
``mfp.lef``           abstract: outline, signal pins, the M8/M9 supply mesh as pins, obstructions
``mfp_func_SS.lib``   timing model of mode ``func`` at SS (0.63 V, 100 C)
``mfp_func_TT.lib``   timing model of mode ``func`` at TT
``mfp_func_FF.lib``   timing model of mode ``func`` at FF
``mfp_shift_SS.lib``  timing model of mode ``shift`` at SS
``mfp_shift_TT.lib``  timing model of mode ``shift`` at TT
``mfp_shift_FF.lib``  timing model of mode ``shift`` at FF
``mfp.v``             the final netlist that sign-off judged
``mfp_SS.spef``       parasitics of the final extraction (one RC model serves all three corners)
``mfp_func.sdc``      constraints of mode ``func``, standing alone
``mfp_shift.sdc``     constraints of mode ``shift``, standing alone
===================== ============================================================

Abstract
~~~~~~~~

The abstract holds obstructions on the routing layers M1 to M7 only. The
layout tool's abstract also lists the cells' threshold implant layers.
These are removed, as is any other layer that the kit's technology LEF
types as neither routing nor cut. Each pin is cleared of the obstructions of
its layer by the widest spacing that the layer's rules can ask beside it,
which is 72 nm on M4 and M5. The signal pins therefore lie bare on the
outline's edge and are reached from outside it on their own track. M8 and
M9 hold nothing but the supply straps, which are the pins, so these layers
need no obstruction and the abstract has none there. The top can land its
vias on every strap from above.

``make views`` reads the abstract with the kit's technology LEF and fails
on an obstruction on a base layer, an obstruction over a pin of its layer, a
signal pin off the outline's edge and a supply strap that cannot be reached
from above.

============ ======================= ====================
Layer        Obstruction rectangles  Pins
============ ======================= ====================
M1           8
M2           141
M3           1,987
M4           1,389                   205 signal
M5           2,465                   48 signal
M6           1,064
M7           982
M8, M9       none                    VDD, VSS straps
============ ======================= ====================

Timing models
~~~~~~~~~~~~~

Each Liberty model is written in a session with its own corner loaded,
from the mode's standalone constraints without a driving cell on the
inputs, so the clock port's driver is not counted into the arcs. The top
times the block with the models of the mode that it is timing: the ``func``
models in functional operation and the ``shift`` models while the chains
shift, at SS and FF for setup and hold and at TT for typical figures. In the
``shift`` models every port is timed against ``vclk``, the ring ports
included, and ``ring_clk`` has no arc, because the test clock mux then
clocks the ring domain from ``vclk``. Both modes hold ``scan_en`` and
``scan_mode`` constant, so neither model carries an arc on them.

The models' delay arcs carry no on-chip variation, while their setup and
hold arcs do. The top must therefore time the instance with a 5% cell
derate. With that derate the functional model's port slacks came within
0.5 ps of flat timing of the block's netlist (6.3 ps pessimistic at
``ms_tvalid``), in a one-off comparison that is not part of the build.

``vrst_n`` and ``ring_rst_n`` have no timing arc in any model. They are
asynchronous at the pin and bounded only by a maximum delay of one
``vclk`` period into their synchronizers, which Liberty cannot express.
The top must constrain its reset sources with that bound up to the
block's pin and leave room for the delay inside the block and the
synchronizer's setup time. These were measured on the views' netlist and
parasitics with the block's standalone ``func`` constraints, which include
the 5% derate and a BUFx2 driver at the pin, from the first pin after the
port (``make views``):

============== ========================= ========== ========== ==========
Reset          Part of the bound         SS         TT         FF
============== ========================= ========== ========== ==========
``vrst_n``     delay to synchronizer     67.3 ps    43.7 ps    30.3 ps
``vrst_n``     synchronizer setup        38.1 ps    24.3 ps    19.3 ps
``ring_rst_n`` delay to synchronizer     30.8 ps    20.9 ps    15.3 ps
``ring_rst_n`` synchronizer setup        34.3 ps    21.3 ps    17.5 ps
============== ========================= ========== ========== ==========

At SS the top thus has 894.7 ps of the 1 ns bound for ``vrst_n`` and
934.9 ps for ``ring_rst_n``, up to the pin. The path in mode ``shift`` is
the same, and its bound is the 10 ns shift period. The ``vrst_n`` pin
loads its driver with 11.0 fF, and that driver's delay falls in the top's
part.

Apart from the reset bounds, the models leave out the maximum delays of
the block's internal clock-domain crossings, which are closed inside the
block and reach no port.

The standalone constraints resolve the mean clock arrival that the block's
own constraints compute to the register whose clock pin lies nearest it.
That register differs by corner, so each file holds one for SS, TT and FF
and picks it from the cell libraries read. They time every port and
endpoint exactly as the block's own constraints do, in each mode and
corner.

Pins
----

Of the 253 signal pins, the 205 on the west and east edges are on M4 and
the 48 on the north and south edges on M5. The document Pin order of mfp, generated from the final DEF, lists
every pin by edge and in order, with its layer and position.

====== ===== ================================================================
Edge   Pins  Groups
====== ===== ================================================================
west   148   motion stream ``ms_*``
east   57    requests and responses ``req_*``, ``rsp_*``
north  20    register ring ``ring_*``
south  28    ``vclk``, ``vrst_n``, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
====== ===== ================================================================

The supply pins are the M8 and M9 mesh, straps of 1.6 um every 9.6 um for
each net, M8 running east-west and M9 north-south. The top's bumps or grid
connect to them on M9.

Requests and responses
----------------------

============================== ==============================================================
Property                       Value
============================== ==============================================================
latency                        ``rsp_valid`` rises 5 cycles after the request is accepted, without contention
throughput                     one request accepted per cycle while its records are in the window and ``rsp_ready`` is high
response queue                 8 responses held while ``rsp_ready`` is low, then ``req_ready`` falls
record load                    96 cycles (192 / ``LANES``, ``LANES`` = 2) plus a depth of 5, for each record loaded
search                         2 cycles a step, 3 for each record retired unread
frame start                    one ``req_first`` request for every committed setup, in order
============================== ==============================================================

The testbench measured 100% of the offered rate, a worst uncontended
latency of 5 cycles and a longest wait of 110 cycles for one record load
(run R09). A request meets the record-load wait when its column's records
are not yet in the window: the first request in a new column normally
waits for one load, and the first request of a band, a tile or a frame for
two or three. While a request waits in R0, the block takes one more request
into its spare register and then lowers ``req_ready``, and requests are
always answered in order. Backpressure comes only through ``rsp_ready``:
with it low, R0 stops issuing once the requests in the pipeline and the
queue reach eight, and ``req_ready`` falls when the spare register is full.

The predictor must send one request with ``req_first`` set for each
committed setup, in the order of the commits, even for a frame in which it
needs no vector. That request waits for the requests ahead of it and for a
committed setup, and then clears the window. The interface specification
(Frame setup and frame start, Latency and throughput) gives the rules in
full.

Clocks and budgets
------------------

Both clocks enter at the ports with no tree outside the block. The
insertion delay is the mean clock arrival at the block's registers, from
sign-off (run R09). Neighbours that share a budget with the block should
match it.

============ ============ ============ ============
Clock        SS           TT           FF
============ ============ ============ ============
``vclk``     252.2 ps     177.1 ps     135.0 ps
``ring_clk`` 134.7 ps     95.2 ps      73.0 ps
============ ============ ============ ============

The port registers arrive within 21.6 ps of their mean (sign-off, run R09),
and the register files' clock pins within 18.8 ps of the flops' mean at SS
(``scripts/measure.sh`` on the ECO'd layout, run R09). The port
budgets below count from the mean arrival, so the time outside the block is
counted from the clock at the registers, not at the port.

========================== ========== ========================= =====
Ports                      Clock      Budget outside the block  Edge
========================== ========== ========================= =====
``ms_*``                   vclk       500 ps in, 500 ps out     west
``req_*``, ``rsp_*``       vclk       400 ps in, 400 ps out     east
``ring_in_*``              ring_clk   4.5 ns in                 north
``ring_out_*``             ring_clk   4.5 ns out                north
``scan_in``, ``scan_out``  vclk       half the period           south
========================== ========== ========================= =====

Inputs are timed with a BUFx2 driver and outputs with 10 fF on the stream
and ring ports and 5 fF on the request ports. Every minimum input and
output delay is 0. ``vrst_n`` and ``ring_rst_n`` are asynchronous and are
bounded only by a maximum delay of one ``vclk`` period into their
synchronizers.

Resets
------

Each reset is asynchronous at its pin and synchronized into its own domain,
where it acts synchronously. The internal reset is active from the third
rising edge after the pin falls to the third after it rises.

============== ======================= ==========================================================================
Reset          Minimum low time        After the pin rises
============== ======================= ==========================================================================
``vrst_n``     4 ``vclk`` cycles       ``req_ready`` and ``ms_tready`` rise at the fourth edge, and the first transfer can take place at the fifth
``ring_rst_n`` 4 ``ring_clk`` cycles   the ring node takes a packet's first byte from the fourth ``ring_clk`` cycle
============== ======================= ==========================================================================

At power-up both resets are held low together for their minimum times; no
order between them is required. A commit request is ignored while
``ring_rst_n`` is low and for two ``vclk`` cycles after it rises. The
interface specification (Resets) gives the effect of each reset alone.

Scan
----

The block has 12 scan chains of 624 flops each, from ``scan_in[i]`` to
``scan_out[i]``, none of them inverting (``make scan-shift`` on the final
netlist). In mode ``shift`` both ``scan_mode`` and ``scan_en`` are 1, and
``vclk`` carries the 100 MHz shift clock, which also clocks the ring domain
through the block's test clock mux, so the chains need no lockup latch and
``ring_clk`` is ignored. A capture cycle has ``scan_en`` at 0 with
``scan_mode`` still 1. In functional mode both must be 0. The chains' order
is given by the layout, and ``scripts/scan_shift.py`` traces it from the
netlist.

Supplies
--------

VDD and VSS are the M8/M9 mesh. Sign-off fed it from an assumed flip-chip
bump array, described in the specification (Power grid), until the chip's
bump map is fixed.

=========================== ===================== ===========
Figure (SS, run R09)        Value                 Kind
=========================== ===================== ===========
power, workload at 1 GHz    16.2 mW               estimate
of which register files     9.8 mW (1.5 mW each)  estimate
leakage                     0.854 mW              estimate
static IR drop, worst rail  1.48% (9.3 mV)        estimate
=========================== ===================== ===========

The register files' power is the requirements' assumed 1.5 mW each, and
their leakage is the abstract Liberty's figure.

Timing of the release
---------------------

Slack of the ECO'd layout with extracted parasitics, 5% derate and the
specification's uncertainty, from sign-off (run R09):

====== ======== ============ ============
Mode   Corner   Setup        Hold
====== ======== ============ ============
func   SS       +26.6 ps     +37.7 ps
func   TT       +184.5 ps    +26.8 ps
func   FF       +263.1 ps    +16.1 ps
shift  SS       +4,299.3 ps  +37.5 ps
shift  TT       +4,527.5 ps  +20.3 ps
shift  FF       +4,649.8 ps  +9.2 ps
====== ======== ============ ============

Vt mix and leakage
------------------

============================= ========================= =========================
Figure                        signed-off layout (R07)   ECO'd layout (R09)
============================= ========================= =========================
RVT cells                     97.95%                    99.41%
LVT cells                     1.69%                     0.44%
SLVT cells                    0.36%                     0.14%
leakage at SS (estimate)      0.874 mW                  0.854 mW
============================= ========================= =========================

The specification asks for at most 25% SLVT and at least 35% RVT, counted
on the final netlist (``make vt-mix``). The register files hold 88.5% of
the leakage, so the swap of 590 standard cells recovers 2.3% of it.

Status clear ECO mfp-status
---------------------------

Release 1.3 changes two registers of release 1.0 (interface specification,
section Status write). A write to ``STREAM_STATUS`` takes the written number
off the dropped-record count, stopping at 0, and bit 4 clears the request
order error; ``RING_STATUS`` bit 3 shows a status write in progress and bit
4 a refused one. Only release 1.3 has the change: releases 1.0, 1.0.1, 1.1
(``mfp_fast``) and 1.2 (``mfp_compact``) keep ``STREAM_STATUS`` read only.
Ports, pins, outline, clocks, modes, budgets, latency, throughput, scan
ports and every other register are release 1.0's, so the block drops in for
release 1.0 with its views.

The change is a functional ECO on release 1.0's released layout: 14
registers and 200 gates were added as new cells in the base layers, 92 gates
that it left dead were removed, and 56 buffers were added by repair. A
metal-only form was not possible, since release 1.0's base layers hold no
spare cells. No other cell moved or changed size, the clock tree gained only
the new registers on two existing leaves, and the macros and the M8 and M9
grid are unchanged (sign-off's ``frozen`` check). The new registers joined
scan chain 9, which now has 638 flops against 624 in the other eleven.

Its views are in ``views/mfp_status/`` (the abstract and six timing
models), with the GDS, netlist, parasitics and standalone constraints in
``build/status/views`` from ``make GRADE=mfp_status views``, made as release
1.0's are and with the same limits. The figures below come from run R15, the
level's sign-off (``signoff/mfp_status_eco.toml``) on the ECO'd layout of
commit 750d2c1; run R16 gave the same layout SIGNOFF PASS with ``--release``
on commit c8e528c, and run R17, ``make signoff`` on a clean checkout of
commit 5de7e4e, built release 1.3's layout anew and gave it SIGNOFF PASS
with ``--release`` with the same figures. Release 1.3 is the layout of
commit 5de7e4e; commits after it change only records and documents.

============================== ========== ========== ==========
Figure                         SS         TT         FF
============================== ========== ========== ==========
``vclk`` insertion delay       252.2 ps   177.1 ps   135.0 ps
``ring_clk`` insertion delay   136.2 ps   96.2 ps    73.8 ps
============================== ========== ========== ==========

The insertion delays are sign-off's mean clock arrival at the registers;
the new registers moved the ``ring_clk`` mean by 1.5 ps at SS and left
``vclk``'s as it was. The port registers arrive within 21.6 ps of their mean
(sign-off), as in release 1.0. The reset pins' bounds are release 1.0's.

====== ======== ============ ============
Mode   Corner   Setup        Hold
====== ======== ============ ============
func   SS       +26.6 ps     +39.1 ps
func   TT       +184.9 ps    +27.3 ps
func   FF       +263.4 ps    +16.1 ps
shift  SS       +4,244.0 ps  +40.2 ps
shift  TT       +4,491.4 ps  +20.6 ps
shift  FF       +4,626.9 ps  +8.4 ps
====== ======== ============ ============

The worst hold in ``shift`` at FF fell from +9.2 to +8.4 ps, on release
1.0's ring-input paths; the ECO's own check before routing read the ring
inputs' worst hold in ``shift`` at FF as +9.1 ps.

============================== ==================== ====================
Figure (SS)                    Release 1.0 (R14)    Release 1.3 (R15)
============================== ==================== ====================
RVT cells                      99.41%               99.42%
LVT cells                      0.44%                0.44%
SLVT cells                     0.14%                0.14%
leakage (estimate)             0.8545 mW            0.8548 mW
power, workload (estimate)     16.20 mW             16.21 mW
static IR drop (estimate)      1.48%                1.48%
============================== ==================== ====================

The 270 new cells are RVT but one LVT buffer that hold repair chose
(``make GRADE=mfp_status vt-mix``). The leakage goal of the level is
release 1.0's ECO'd figure at full precision plus the new cells' leakage
less the removed cells', 0.8548294 mW, which the layout meets.

Spare cells mfp-spare
---------------------

Release 1.4 is release 1.3 with 940 spare cells in 66 clusters in its base
layers, so that a later change of a few tens of gates and a few registers
can be made in the metal and via layers alone (specification, section Spare
cells, release 1.4). Releases 1.0 to 1.3 have no spares and keep their
layouts. Function, ports, pins, outline, clocks, modes, budgets,
latency, scan chains and every cell and wire are release 1.3's, so the block
drops in for release 1.3 with its views. Every spare is RVT, each of its
inputs is tied through its own cluster's tie cell, and every output is open.

Its views are in ``views/mfp_spare/`` (the abstract, the six timing models
and the spare map), with the GDS, netlist, parasitics and standalone
constraints in ``build/spare/views`` from ``make GRADE=mfp_spare views``.
The spare map, ``views/mfp_spare/spare_map.csv``, is written from the final
DEF and lists every spare and tie cell, one a line after a comment line and
a header:

================ ======================================================================
Column           Contents
================ ======================================================================
``cluster``      the cluster's name: ``<row>_<column>`` in the west grid,
                 ``s<row>_<column>`` in the strip between the macro rows, ``ring_0`` to
                 ``ring_3`` by the ring node and the status logic
``cluster_x_um`` x of the centroid of the cluster's cells, um
``cluster_y_um`` y of the same centroid, um
``cell``         cell type, such as ``NAND2xp5``
``kind``         ``flop``, ``logic`` or ``tie``
``instance``     instance name, ``spare_<cluster>_<cell>_<n>``
``master``       library cell, such as ``NAND2xp5_ASAP7_75t_R``
``vt``           threshold flavour, ``R`` for every spare
``x_um``         x of the instance's origin, um
``y_um``         y of the instance's origin, um
``orient``       orientation in the DEF (``N`` or ``FS``)
``ties``         level of each input (``A=0 B=0``), empty for a tie cell
================ ======================================================================

The tie nets are ``spare_<cluster>_tielo`` and ``spare_<cluster>_tiehi``.
A metal-only change uses a spare as follows:

#. The inputs that the change uses are disconnected from the tie net. The
   tie cell stays and keeps the cluster's other spares tied.
#. The spare is connected by new wires and vias, and no base layer changes.
#. A spare flop's CLK goes onto an ungated leaf of its own clock, as release
   1.3's new registers did: for ``vclk`` the leaf that clocks ``u_cfg_cdc``'s
   status registers, for ``ring_clk`` the ring node's leaf after the test
   clock mux. A leaf behind a window or lane clock gate is never used, since
   the register would then clock only while that group loads.
#. A spare flop is stitched into the nearest chain, and the chains must
   stay within the 5% balance that the scan shift check holds them to
   (chain 9 holds 638 flops and the other eleven 624).
#. ``SDFHx1`` has no reset pin, and its only output is QN, the stored bit
   inverted, so any reset and the polarity go into the logic around it.
#. Each used spare is renamed to the register or cell name that the patched
   RTL and constraints use, so that exceptions, crossing rules and register
   matching by name find it. A rename changes no mask. Once renamed, the
   scan shift check and the four-state run treat it as a register, which must
   be in a chain, clocked and known after reset.
#. The spare map is rebuilt from the changed layout.

The change's sign-off then holds the base layers to release 1.4's final
layout, with ``base_layers`` among the kept items of its ``[frozen]`` table.


Video reset flag mfp-resetflag
------------------------------

Release 1.5 is release 1.4 with the video reset flag, ``STREAM_STATUS``
bit 5 (interface specification, section Video reset flag). It is a
metal-only change of release 1.4: every cell, its master, place and
orientation, the tie cells and the fill are release 1.4's, and only the
masks of M1 to M7 and of the vias V1 to V6 change. The base layers, M8, V8,
M9, the ports, pins, pin order, outline, clocks, modes and budgets are
release 1.4's, so the block drops in for release 1.4 with release 1.5's
views. Releases 1.0 to 1.4 keep their layouts and read bit 5 as 0. A host
written for release 1.3 works unchanged with release 1.5, since it writes
back the whole byte that it read.

Its views are in ``views/mfp_resetflag/`` (the abstract, the six timing
models and the spare map), with the GDS, netlist, parasitics and standalone
constraints in ``build/resetflag/views`` from ``make GRADE=mfp_resetflag
views``. The spare map has two more columns than release 1.4's: ``use``,
the function of a used spare or ``spare``, and ``name``, the instance's name
in the layout, which for a used flop is its register's. Every other column,
the master, place and orientation among them, is release 1.4's.

The change uses 20 spares: 5 ``SDFHx1``, 4 ``INVx1``, 3 ``NAND2xp5`` and 3
``NOR2xp33``, 2 ``OAI22xp5``, 1 ``AOI22xp5`` and 1 ``XNOR2xp5``, in the
clusters ``ring_0``, ``ring_2``, ``ring_3`` and ``6_6``
(``eco/resetflag/mapping.json``). Within 10 um of the ring node's register
centroid 10 spare flops and 5 ``XNOR2xp5`` remain, and within 10 um of the
status logic's 5 flops and 4 ``XNOR2xp5`` (release 1.4: 12 and 6, 10 and 5).
A later change of the status logic would take most of what remains there.

Release 1.5 is the layout of commit abefc5a, signed off with ``--release``
from a clean checkout in run R22; later commits change only records and
documents. The layout is the one of run R20 (final DEF checksum f291109a). Its sign-off figures equal release 1.4's within a picosecond
on every ``vclk`` path and in ``func`` at SS (record R20). The ring node's
clock leaf was rerouted to reach four new flops, so its registers are
clocked about 1.5 ps later at FF: hold in ``shift`` at FF fell from +8.2 to
+6.8 ps on the ring inputs, the ring port registers' skew rose from +5.7 to
+8.4 ps at SS and their mean insertion from 141.5 to 142.3 ps, and the ring
ports' arcs in the timing models moved with them. The worst ``shift`` setup
at SS is now the new read term from ``ring_in_valid`` into ``out_data[5]``,
+4.21 ns within the ring's 4.5 ns budget.


Speed grade mfp_fast
--------------------

Release 1.1 adds the speed grade ``mfp_fast``, which runs ``vclk`` at
1.1 GHz (0.909 ns) and replaces release 1.0 in the SoC without a change to
the top. Its die, core, pins, pin order and layers equal release 1.0's, and
sign-off holds its final layout to release 1.0's final DEF on ports, pins,
pin order and outline. Protocol, latency and ring are unchanged. A record
load takes one cycle more, ``192/LANES + 6`` cycles (102), since the lanes
have five stages (interface specification, Latency and throughput). The
grade has 12 scan chains of 655 or 656 flops, shifted as release 1.0's. Its figures below
come from ``make signoff`` on a clean checkout (run R12), where the ECO'd
layout gave SIGNOFF PASS with ``--release``.

Its views are in ``views/mfp_fast/`` (the abstract and six timing models);
the GDS, netlist, parasitics and standalone constraints are written by
``make GRADE=mfp_fast views`` in ``build/fast/views``. They are made the
same way as release 1.0's and carry the same limits: a 5% cell derate at
the top, and no arc on the reset pins.

========================== ========== ========================= =====
Ports                      Clock      Budget outside the block  Edge
========================== ========== ========================= =====
``ms_*``                   vclk       455 ps in, 455 ps out     west
``req_*``, ``rsp_*``       vclk       364 ps in, 364 ps out     east
``ring_in_*``              ring_clk   4.5 ns in                 north
``ring_out_*``             ring_clk   4.5 ns out                north
``scan_in``, ``scan_out``  vclk       500 ps                    south
========================== ========== ========================= =====

The budgets keep release 1.0's share of the period, counted from the
built tree's mean arrival. The scan ports keep 500 ps, because the tester
drives them at the shift clock. The reset pins are bounded by one period,
909 ps, into their synchronizers.

============================== ========== ========== ==========
Figure                         SS         TT         FF
============================== ========== ========== ==========
``vclk`` insertion delay       261.9 ps   185.5 ps   142.4 ps
``ring_clk`` insertion delay   145.5 ps   102.3 ps   78.1 ps
``vrst_n`` to synchronizer     56.2 ps    36.2 ps    25.0 ps
``vrst_n`` synchronizer setup  33.8 ps    21.1 ps    17.6 ps
``ring_rst_n`` to synchronizer 44.8 ps    30.2 ps    22.0 ps
``ring_rst_n`` synch. setup    37.7 ps    24.0 ps    18.9 ps
============================== ========== ========== ==========

The port registers arrive within 9.1 ps of their mean (sign-off) and the
register files' clock pins within 27.4 ps of the flops' mean at SS
(``scripts/measure.sh`` on the ECO'd layout). At SS the top has 818.9 ps of
the reset bound for ``vrst_n`` and 826.5 ps for ``ring_rst_n``.

====== ======== ============ ============
Mode   Corner   Setup        Hold
====== ======== ============ ============
func   SS       +22.7 ps     +32.1 ps
func   TT       +174.9 ps    +21.5 ps
func   FF       +242.5 ps    +14.1 ps
shift  SS       +4,253.0 ps  +31.8 ps
shift  TT       +4,495.5 ps  +21.6 ps
shift  FF       +4,627.4 ps  +11.4 ps
====== ======== ============ ============

============================== ========================= =========================
Figure (SS)                    signed-off layout         ECO'd layout
============================== ========================= =========================
RVT cells                      98.67%                    99.80%
LVT cells                      1.03%                     0.13%
SLVT cells                     0.30%                     0.07%
leakage (estimate)             0.862 mW                  0.851 mW
power, workload (estimate)     18.0 mW                   18.0 mW
of which register files        10.7 mW (1.65 mW each)    10.7 mW
static IR drop (estimate)      1.63% (10.3 mV)           1.63% (10.3 mV)
============================== ========================= =========================

The ECO swapped 367 LVT and 93 SLVT cells to RVT. The grade's worst setup
path is the register-file read of R4, an estimate, and the lanes' fourth
stage follows 9 ps behind it (record R11).

Compact outline mfp_compact
---------------------------

Release 1.2 adds the compact outline ``mfp_compact``, release 1.0's design
in a 3:2 die of 129.762 x 87.210 um (11,316.5 um2, 12.3% less), for SoCs
that give the block less room. Its netlist is release 1.0's by checksum, and
its protocol, latency, ring, port budgets, clocks, scan (12 chains of 624
flops) and layers are release 1.0's. The die, the core (127.602 x 85.050 um
at 1.08 um from the die edge) and every pin position differ, so the top
takes it as a block of its own, not in place of release 1.0. Its figures
below come from runs R13 (the routed and the ECO'd layout) and R14 (``make
signoff`` on a clean checkout), where the ECO'd layout gave SIGNOFF PASS with
``--release``.

Its views are in ``views/mfp_compact/`` (the abstract and six timing
models); the GDS, netlist, parasitics and standalone constraints are written
by ``make GRADE=mfp_compact views`` in ``build/compact/views``. They are made
as release 1.0's are and carry the same limits: a 5% cell derate at the top,
and no arc on the reset pins.

Every signal pin keeps its edge, its layer and its place in the order along
the edge that release 1.0 has, so the neighbours connect in the same
sequence. The positions are the level's own. The document Pin order of
mfp_compact, generated from the final DEF, lists every pin.

====== ===== ===== ================================================================
Edge   Pins  Layer Positions
====== ===== ===== ================================================================
west   148   M4    y 34.860 to 86.412 um, release 1.0's spacing 5.952 um lower
east   57    M4    y 40.908 to 46.284 um, 0.096 um apart, between the macro rows
north  20    M5    x 71.676 to 79.884 um
south  28    M5    x 4.380 to 90.588 um
====== ===== ===== ================================================================

The east edge, where the motion vector predictor abuts, carries the
request and response pins in 5.4 um at the middle of the edge (release 1.0:
18.7 um from y 39.660 um). The supply pins are the M8 and M9 mesh of release
1.0, straps of 1.6 um every 9.6 um for each net. Sign-off fed it at the
assumed bumps laid over this die (specification, Compact outline, Power
grid).

The budgets are release 1.0's (500 ps on ``ms_*``, 400 ps on ``req_*`` and
``rsp_*``, 4.5 ns on the ring, 500 ps on the scan ports), counted from the
built tree's mean arrival. The reset pins are bounded by one period, 1 ns,
into their synchronizers.

============================== ========== ========== ==========
Figure                         SS         TT         FF
============================== ========== ========== ==========
``vclk`` insertion delay       258.4 ps   181.0 ps   137.2 ps
``ring_clk`` insertion delay   147.9 ps   103.7 ps   78.8 ps
``vrst_n`` to synchronizer     42.2 ps    27.5 ps    18.8 ps
``vrst_n`` synchronizer setup  27.7 ps    18.0 ps    15.5 ps
``ring_rst_n`` to synchronizer 43.8 ps    28.3 ps    20.1 ps
``ring_rst_n`` synch. setup    31.9 ps    20.0 ps    16.9 ps
============================== ========== ========== ==========

The insertion delays are sign-off's mean clock arrival at the registers of
the ECO'd layout, and the reset figures come from the views (``make
GRADE=mfp_compact views``). The port registers arrive within 18.2 ps of
their mean (sign-off) and the register files' clock pins within 8.8 ps of
the flops' mean at SS (``make GRADE=mfp_compact measure-final``). At SS the
top has 930.2 ps of the reset bound for ``vrst_n`` and 924.3 ps for
``ring_rst_n``.

====== ======== ============ ============
Mode   Corner   Setup        Hold
====== ======== ============ ============
func   SS       +28.5 ps     +26.5 ps
func   TT       +193.9 ps    +21.0 ps
func   FF       +270.0 ps    +14.2 ps
shift  SS       +4,289.1 ps  +26.1 ps
shift  TT       +4,518.0 ps  +21.0 ps
shift  FF       +4,642.3 ps  +11.7 ps
====== ======== ============ ============

============================== ========================= =========================
Figure (SS)                    signed-off layout         ECO'd layout
============================== ========================= =========================
RVT cells                      98.14%                    99.77%
LVT cells                      1.20%                     0.18%
SLVT cells                     0.66%                     0.05%
leakage (estimate)             0.879 mW                  0.846 mW
power, workload (estimate)     16.0 mW                   16.0 mW
of which register files        9.8 mW (1.5 mW each)      9.8 mW
static IR drop (estimate)      1.56% (9.8 mV)            1.56% (9.8 mV)
============================== ========================= =========================

The ECO swapped 404 LVT and 243 SLVT cells to RVT. The level's worst setup
paths are the lanes' third and second stages and R0's compare, as in
release 1.0 (record R13).
