mfp specification
=================

``mfp`` is the projected motion field engine of a low-latency AV1 decoder
for one 8K120 stream. It answers the motion vector predictor's questions in
gather form: for each 8x8 block that the predictor asks about, it returns the
saved motion vector that the sequential projection of the AV1 Bitstream and
Decoding Process Specification (section 7.9) would leave there last, over up to
three references. A scatter pass would need the whole reference field before
the first superblock decodes, which costs a frame of latency.

The block is implemented flat on ASAP7 at a 1.0 GHz video clock (``vclk``).
What is seen at its ports is specified in the interface specification; this
document describes how the block meets it, and derives its sizes and margins.

Operation
---------

A frame is processed in 64-row bands and, within a band, in superblock
columns of 64 x 64 pixels. The standard limits projection to the source's own
band vertically and to one superblock column either side horizontally, so a
destination in column ``c`` can only be reached from source columns ``c-1``,
``c`` and ``c+1`` of the same band. The block keeps a window of three source
columns for each reference.

The motion-fetch DMA streams saved motion as column records. The ingest
checks each record and writes it into a ring of eight record places, held in
six SRAMs. When a request needs a column that the window lacks, the block
reads the record from the ring, the projection lanes project every entry once
and write an 8-bit landing code into the window. Each request is then
compared against all 576 landing codes at once, the last writer is picked by
priority, and its saved vector is read from the ring.

================================ ====================================================
Quantity                         Value
================================ ====================================================
References                       3 slots, in projection order (slot 2 wins)
Window                           3 positions x 3 references x 64 entries = 576 codes, 4,608 registers
Ring                             8 record places; 2 SRAMs for each reference
Lanes                            ``LANES`` = 2 (legal 2 and 4)
Load of one record               ``192/LANES`` lane cycles plus ``LOAD_DEPTH``
Request rate                     one per cycle while the window holds the records
Latency                          5 cycles from acceptance to ``rsp_valid``, without contention
Largest frame                    8192 x 4352 pixels: 1024 x 544 units, 128 columns, 68 bands
================================ ====================================================

Landing codes
~~~~~~~~~~~~~

A landing code gives where a source entry lands, relative to the source's own
record: the destination row within the band in bits 7:5, and the destination
unit column relative to the record's left edge plus 8 in bits 4:0 (0 to 23).
Codes with bits 4:0 above 23 mean that nothing lands (the lanes write 0xFF).

For a request at row ``r`` and column ``x`` within band ``b`` and column
``c``, the window record of column ``c-1`` matches code ``(r, x+16)``, that of
``c`` matches ``(r, x+8)`` and that of ``c+1`` matches ``(r, x)``. Each window
position takes its role from its tag, so a record that the request does not
need never matches.

Priority
~~~~~~~~

The last writer of the sequential projection is the match with the highest
reference slot, then the highest source row, then the rightmost source column
(role right, centre, left, then the highest column within the record). The
order holds because every source that can reach a destination lies in the
destination's own band.

Units
-----

================== ========= ============================================================
Unit               Clock     Function
================== ========= ============================================================
``mfp_ingest``     vclk      skid buffer, record check, frame numbering, SRAM write path in two register stages
``mfp_ring_ctrl``  vclk      record places and tags, arrival order, window tags, input buffer and R0, frame start, search, retire, load sequencing
``mfp_lane``       vclk      projection of one entry per cycle to a landing code (``LANES`` copies)
``mfp_window``     vclk      landing-code registers, one clock gate per group of four entries, comparators, priority in each group of eight
``mfp_pick``       vclk      priority over rows, columns and references, SRAM read address
``mfp_read``       vclk      SRAM read-port select, half select, reference offset, response register and queue
``mfp_cfg_node``   ring_clk  ring node, setup and status registers, commit request
``mfp_cfg_cdc``    both      commit handshake, pending and active setup, status crossing
``mfp_sram``       vclk      wrapper of one ``fakeregfile_128x64``
``mfp_clock_gate``           wrapper of the kit's integrated clock gate
``mfp_sync``                 two-register synchronizer
``mfp_clock_mux``            test clock mux of the ring domain
================== ========= ============================================================

Request pipeline
----------------

Stages are counted from the edge that accepts the request.

===== ===============================================================================
Stage Work
===== ===============================================================================
R0    input buffer head: band and columns compared with the three window tags, target code and role for each window position
R1    targets broadcast to 576 comparators, priority inside each group of eight, 72 group results registered
R2    priority over 24 groups for each reference, three results registered
R3    priority over references, SRAM select, word address and half presented to the macro
R4    SRAM access (218 ps) and 12-to-1 half select, reference offset, response register
===== ===============================================================================

The response register is the head of an eight-entry queue, so ``rsp_valid``
rises five cycles after acceptance when the queue is empty. R0 issues a request
only while the requests in R1 to R4 and the queue's contents are fewer than
eight, so the pipeline never stalls behind ``rsp_ready``. ``req_ready`` is
registered from the input buffer's occupancy.

A request that needs a load waits in R0 until R1 to R4 are empty, because a
load rewrites window codes that R1 compares and a retire frees record places
whose words R3 may still read.

The search registers, for each place, whether its record may be retired when
all eight places are complete: a superseded copy, or a record of the active
frame that the request neither needs nor keeps, wherever it stands. The
oldest such record goes, so the stream moves on past a tile's unread later
bands however long the source pauses. A full ring in which every record is
needed or kept ends the search once a first beat that cannot enter has been
on offer for two cycles (interface specification, Window and record search).

Memories
--------

Each reference has a pair of ``fakeregfile_128x64`` macros (1R1W, 128 words of
64 bits, 218 ps access, 50 ps setup and hold). Entry ``e`` of a record in ring
place ``s`` lies in macro ``e[1]`` of the pair, word ``{s, e[5:2]}``, half
``e[0]``. A stream beat of four entries is therefore one word in each macro of
the slot's pair. The ingest writes only free places, and a place is freed only
when no request is in flight, so a word is never read and written in the same
cycle.

The kit's model of this macro has other ports than its LEF, so the project has
its own model with the LEF's pins (``macros/fakeregfile_128x64.sv``).

Clocks, resets and test
-----------------------

``vclk`` and ``ring_clk`` are asynchronous. The only crossings are the commit
handshake, the setup that the ``vclk`` side captures, the status bits back to
the ring domain, and the two reset pins.

========== ========== ===================================================================
Clock      Period     Registers
========== ========== ===================================================================
vclk       1.0 ns     everything but the ring node; the shift clock (10 ns) in mode ``shift``
ring_clk   10 ns      ring node; clocked from ``vclk`` through the test clock mux in mode ``shift``
========== ========== ===================================================================

Commit crossing
~~~~~~~~~~~~~~~

The commit is a four-phase request and acknowledge, each through a
two-register synchronizer. The ring node holds the setup stable while the
request is high. The ``vclk`` side captures the setup into the pending
setup once it sees the request high and the pending setup is empty, and
confirms the capture four cycles later only if the synchronized request is
still high. A ring reset clears the setup and the request on the same ring
edge, and the fall of the request reaches the ``vclk`` side within three
cycles, so a capture that overlapped the reset is discarded and a confirmed
one holds the whole setup. The setup bits themselves are captured without a
synchronizer, since they are stable from at least three ``vclk`` cycles before
the capture until the acknowledge has been seen in the ring domain.
``RING_STATUS`` bit 0 (``commit_busy``) enters the ``vclk`` domain through a
synchronizer of its own, which tells a ``vrst_n`` reset whether the pending
setup's commit has completed. It falls only after the ring node has seen the
acknowledge fall, some ring cycles after the ``vclk`` side has returned to
idle, and a flag (``completing``) holds the commit in progress until then.

The dropped-record count crosses to the ring domain in Gray code, one
synchronizer for each bit, and the request order error is a sticky bit with its
own synchronizer.

Resets
~~~~~~

Each reset pin drives a two-register synchronizer in its own domain,
followed by one distribution register, and then resets its domain
synchronously, because ASAP7 has no scan register with an asynchronous reset.
The internal reset is active from the third edge after the pin falls to the
third edge after it rises. A low time of four cycles is therefore always
seen by the synchronizer whatever the phase of the pin, and four cycles clear
every pipeline stage, because every register of the domain takes its reset
value on the first active edge.

Neither reset needs cycles of the other clock. The ``vclk`` half of the commit
handshake takes its clear from the synchronized ``ring_rst_n`` alone, so a
commit runs on through a ``vrst_n`` reset, and ``vrst_n`` drops the pending
setup only when no commit is in progress. A register (``commit_met``) holds a
commit that the reset met until the reset has ended, so its setup stays
pending even if the commit completes during the reset. A second register
(``reset_seen``) marks a ``vrst_n`` reset until it has ended and its commit has
completed, and a ring reset in that time drops the pending setup, as both
resets together do. It also clears the setup that the power-up state leaves
when the two resets do not overlap. A ``ring_rst_n`` reset clears the request,
which the ``vclk`` side sees fall within three ``vclk`` cycles, well inside
the four ``ring_clk`` cycles of the shortest ring reset.

Test
~~~~

In mode ``shift`` both ``scan_mode`` and ``scan_en`` are 1. The test clock
mux then clocks the ring domain from ``vclk``, so every register is on one
clock and the chains need no lockup latch. Registers are replaced by
scan registers (SDFH) after the floorplan and stitched by location into twelve
chains after the first global placement. Clock gates sit on each group of four
window entries, on each lane and on the SRAM write path, with ``scan_en`` as
their test enable.

Size and lane count
-------------------

The block holds about 7,500 registers, of which the window's landing codes
are 4,608. Synthesis at the slow corner gives about 33,700 cells for
``LANES`` = 2 and 30,300 for ``LANES`` = 4. With two lanes a lane write covers
half of a group of four entries, so each landing-code register needs a hold
multiplexer, which adds cells but takes less area than two more lanes.
Placement, taps and port buffers add about 3,600 cells to either, and the
clock tree, hold repair and routing repair add the same to both alike. Two
lanes therefore come nearest the estimate of 52,000 placed cells at every
stage, and ``LANES`` is 2 (run P02).

The planned size is 40,166 placed cells and six macros, as the routed layout
of run R04 has them, counted without fill, decap and taps. That layout adds
1,267 taps. The estimate of about 52,000 came before the RTL. With ``LANES``
at 2, the legal value nearest it, the block's function takes 33,354 cells
after synthesis and 36,934 placed instances with taps and macros (run P02).
The RTL freeze brought 33,704 cells after synthesis, and the clock tree, the
hold buffers on the register files' inputs and timing repair at both corners
took the layout to 40,166 cells (run R04). Nothing was padded or cut to meet
the estimate. The specification's cell setting of 104,000 is a ceiling on
synthesis, set at twice the estimate because synthesis settings alone can
move the count by half, and the netlist stays far below it.

A record load then takes 96 lane cycles plus a depth of 5. A frame of 8K120
lasts 8.3 million cycles. With 64 x 64 superblocks its at most 557,000
requests and 8,704 column loads take about 1.44 million, a margin of more
than five. With 128 x 128 superblocks a column is loaded more than once,
because the window stays one band deep: the testbench's superblock run
loaded 44 records for 24 distinct ones in quadrant order and 67 in
PARTITION_VERT_A order, which leaves a margin of about 2.7 to 3.8.

Floorplan
---------

The outline is a rectangle of 3:2 whose core gives 56% utilization, counted
as cell area plus macro area over core area on the netlist that placement
starts from, with every register counted at the area of its scan flop. With
that area ``A`` the core is ``sqrt(1.5 A / 0.56)`` wide and two thirds of that
high, rounded to whole rows and sites. The outline was computed so on the
netlist of the RTL freeze and is now fixed in the flow's settings
(``MFP_CORE_SITES``, ``MFP_CORE_ROWS``), so the clock tree, hold buffers and
repair fit in the remaining 44%.

=============================== =================================
Quantity (RTL freeze, run R04)  Value
=============================== =================================
cell and macro area ``A``       6,946 um2, with 7,488 scan flops
macro area                      1,685 um2 (six macros of 8.36 x 33.6 um)
core                            136.296 x 90.990 um (2,524 sites, 337 rows)
core margin                     1.08 um (four rows) on each side
die                             138.456 x 93.150 um, 12,897 um2
utilization at the start        56.0%
utilization after routing       61.1% (no fill or decap)
=============================== =================================

Data flows from west to east. The stream pins and the ingest's skid buffer
are at the west edge, and the window array fills the centre. The six
register files stand at the east end in three columns, one for each
reference's pair, with the pair's first macro flush with the south core edge
and its second flush with the north edge. Their pins face west, into a
4.32 um channel in front of each column that placement blockages keep free of
cells, with a 1.08 um halo towards the middle. The request and response pins
use the middle of the east edge between the two macro rows, where the pick,
the read select and the response queue sit. The ring pins are on the north
edge and the clock, reset and scan pins on the south edge, both west of the
macro columns.

Macros are placed on the site grid, with their pins on the M4 tracks. The
channel width follows from the 212 signal pins of each macro, which escape on
M3, M5 and M7.

Power grid
----------

=========== ============================================================
Layer       Use
=========== ============================================================
M1, M2      cell rails, following the rows
M5          straps, 0.12 um wide every 5.4 um, and every 2.7 um over the register files, whose M4 supply pins they join
M6          straps, 0.288 um wide every 5.4 um
M7          straps, 0.544 um wide every 10.8 um
M8, M9      mesh, 1.6 um wide every 9.6 um, the block's supply pins
M1 to M7    signals
=========== ============================================================

Each layer from M5 up carries straps, so that every via joins two adjacent
layers. M6 and M7 straps stay within the widest wire that those layers allow
(0.64 um across), and the vias from M6 to M7 and from M8 to M9 use the cut
pitches that the kit's rules need (0.078 um and 0.114 um). The register files
draw their current through M4 stripes, so they get M5 straps at twice the
core's density.

The static drop is budgeted at 3% of the supply on each rail at SS, with
1.5 mW assumed for each register file. The kit's Liberty view of the register
file charges about 5.6 mW per instance at 1 GHz from placeholder energy
tables, so sign-off reads a copy without them and adds the assumed 1.5 mW.
The chip's bump map is not fixed yet. Sign-off feeds the mesh from an assumed
flip-chip array: bump rows 25 um apart alternate between VDD and VSS, bumps
are 50 um apart in a row and staggered by 25 um, and a VDD bump sits at the
block's centre. Each 16 um pad feeds the M9 strap of its net below it at five
points. The drop figures rest on the abstract register file and on these
feed points, and are estimates.

The kit's abstract of the register file starts its M4 supply stripes 24 nm
from the signal pins, closer than the 72 nm that M4 needs next to wide metal,
so no route to two thirds of its pins can be clean. The layout and sign-off
read a copy whose stripes start at the M4 obstruction's edge, 0.1 um from the
macro's west side. The memory's own abstract must keep that spacing.

Clock tree
----------

Each clock gets one tree from its port, built with the clock wires priced on
M5. The ring domain's registers hang below the test clock mux, so the tree
from ``vclk`` also reaches them in ``shift``. The register files' twelve
clock pins leave ``vclk`` before the tree, because the tree builder would give
them a separate tree, clocked apart from the flops. After the tree each pin
gets a BUFx12f of its own in front of the macro, fed from two levels above
the nearest leaf buffer (a leaf drives registers and no tree cell). That tap
alone brings a pin up to a stage ahead of the registers' mean arrival, so
the BUFx12f may get a BUFx2, BUFx3 or BUFx4f in front of it: of these and no
stage, the one whose arrival at the pin, estimated on the placed tree, lies
nearest the mean arrival at the registers of ``vclk``. The small stage also
loads the tap less than the BUFx12f would, so the tap's other branches keep
their arrival. The pins then arrive within 30 ps of the registers' mean at
both corners. The constraints are then read again, so that port
budgets count from the built tree, and timing is repaired at both corners
with 20 ps of hold margin.

============================================= ========== =============================
Target                                        Limit      Run R26 (SS / FF)
============================================= ========== =============================
mean insertion delay of ``vclk``, SS          400 ps     263.8 ps / 143.2 ps
mean insertion delay of ``ring_clk``, SS      400 ps     143.5 ps / 77.7 ps
register-file clock pins from the flops' mean 30 ps      -17.9 ps / -5.5 ps
port registers from their mean                30 ps      -11.6 ps / +14.4 ps
============================================= ========== =============================

The figures are release 1.0's ECO'd layout's, the worst register-file pin
and port register of ``vclk`` by the project's measurement
(``scripts/measure.sh``) in run R26.

The insertion limit keeps the tree short enough for the neighbouring blocks
to match at the request interface. The port-register limit is the tighter of
the kit's sign-off rule (5% of the period or 30 ps). The project's own
scripts measure these figures (``scripts/measure.sh``).

Timing budgets
--------------

Setup is closed at SS (0.63 V, 100 C) and hold at FF, both with 5% derate on
cells and nets, and 10% on the register files, whose Liberty view is typical
only.

============================= ====== ======================= =============================
Clock or interface            Period Uncertainty             Budget outside the block
============================= ====== ======================= =============================
vclk                          1.0 ns 30 ps setup, 8 ps hold
ring_clk                      10 ns  300 ps setup, 8 ps hold
vclk in ``shift``             10 ns  30 ps setup, 8 ps hold  half the period on every port
``ms_*``                                                     500 ps in, 500 ps out
``req_*``, ``rsp_*``                                         400 ps in, 400 ps out
``ring_in_*``, ``ring_out_*``                                4.5 ns in, 4.5 ns out
============================= ====== ======================= =============================

Port delays count from the mean clock arrival at the registers, so the
budgets follow the clock tree. The constraints take that arrival from the
sign-off installation's helper (``at_mean_arrival``), which is right for the
block's own timing but ties the file to that installation. The constraints
that integration receives are written from the built tree for each mode, with
the arrivals resolved, so that they read nothing outside themselves. Each stage of the request pipeline has about
800 ps of logic and wire after clock-to-output, setup, uncertainty and derate.
R1 carries the widest wire convergence: each copy of a target drives the 64
comparators of one reference in one window position, and each group result
leaves its row of eight entries.

The crossings between ``vclk`` and ``ring_clk`` are bounded by a maximum
delay of one ``vclk`` period without clock latency (two for the setup that
the ``vclk`` side captures) and have no hold check. The reset pins are
bounded in the same way into their synchronizers.

Speed grade ``mfp_fast``
------------------------

The speed grade is the same block with ``vclk`` at 1.1 GHz (0.909 ns), made to
replace release 1.0 in the SoC. The outline, every signal pin, the six
register files, ``LANES``, the protocol, one request per cycle and the
uncontended latency of 5 cycles stay as they are. Its RTL is selected by its
own design description (``designs/mfp_fast.json``), which takes the grade's
lane, ring control and ingest from ``rtl/fast/`` and every other unit from
``rtl/``. It is built with ``make GRADE=mfp_fast`` in ``build/fast``, through
the same scripts, and signed off with ``signoff/mfp_fast.toml``.

================================ ============== ===================================
Item                             Release 1.0    ``mfp_fast``
================================ ============== ===================================
``vclk`` in ``func``             1.000 ns       0.909 ns
``ms_*`` budget, in and out      500 ps         455 ps (half the period, rounded up)
``req_*``, ``rsp_*`` budget      400 ps         364 ps (40% of the period, rounded up)
``LOAD_DEPTH``                   5              6
register-file power (estimate)   1.5 mW each    1.65 mW each, scaled with the clock
================================ ============== ===================================

The port budgets keep their share of the period, because the neighbours run
on the same clock. The ring clock, scan shift, uncertainty, derates, IR drop,
Vt mix and layers are those of release 1.0. The constraints take the period
from ``MFP_VCLK_PERIOD`` (ps) and derive the budgets from it.

Each internal path loses 91 ps at the faster clock, and the port paths also
lose what the smaller budgets take (45 ps on the stream, 36 ps on requests
and responses). From the worst slack of each class at 1.0 GHz (record R06)
the lanes' stages 2 and 3 (-52 and -55 ps), R0's tag compare (-44 ps), the
record search (-22 ps), the request inputs (-7 ps) and the stream handshake
(-4 ps) fail. The compare tree, the pick, the register-file read and the
slot enables keep 57 to 118 ps, so the request pipeline keeps its stages.

Lanes. The lane has five register stages instead of four, so a record load
takes ``192/LANES + 6`` cycles (102). Stage 1 is release 1.0's. Stage 2 reads
the reciprocal from the table and adds the partial products of numerator
bits 2 to 0 into one carry-save pair, and forms both magnitudes and the
landing limits. Stage 3 adds the partial products of bits 3 and 4, resolves
the factor and recodes both magnitudes into radix-4 digits. Stage 4 selects
the multiples of the factor by the registered digits and reduces each
product in carry-save form. Stage 5 resolves the offsets, checks the landing
limits and forms the codes. The lane's clock gate stays open while any stage
holds an entry. Two lanes take 266 more registers than in release 1.0.

R0 and the record search. The window tags change only on a load, a retire
and a window clear. The neighbour columns that each window position can
serve, and whether its record completes a window, are registered with the
tags, so R0 compares the request's band and column with registered results
only. A frame start clears them in the same cycle as the window (design
review, FG-2). The request inputs pass only half of the frame check before
their register, and R0 finishes it. The search works from a registered copy
of the ring head's tag.

Ingest. The ``ms_tready`` register no longer depends on ``ms_tvalid``. While
``ms_tready`` is high the beat on offer counts as taken, and the ``ms_tlast``
shown with it decides whether the next beat could start a record that finds
no free place (interface specification, Ring capacity). A record's place is
claimed in the cycle after its first beat. SRAM writes and record reports
follow three cycles after each beat, as in release 1.0.

Scan hops between the clocks. In ``func`` the scan inputs are timed as well,
and at 0.909 ns eleven ``vclk`` periods end 1 ps before a ``ring_clk`` edge,
so the hops of the chains between ``vclk`` and ``ring_clk`` registers would
fail by about 665 ps. Where the ring period is no whole multiple of the
``vclk`` period, the constraints bound exactly these scan-input hops, in both
directions, by one ``vclk`` period without clock latency and drop their hold
check, because ``scan_en`` is 0 in ``func`` and ``shift`` times them on one
clock (design review, FG-1). Sign-off requires a bound on every path between
the two clocks, so a false path is not used. Release 1.0 gets no such
exception. In the layout's own constraints, which clock the ring domain by
``vclk_test`` as well, the hold exception names ``ring_clk`` as the capture
clock, so that the flow repairs the hops' hold for ``shift``. For the same
reason a grade's layout constraints also time the ring node's ports against
``vclk``. Release 1.0's layout was closed without both and is held to its
checksum.

The outline is fixed, so the added registers come out of the spare area: the
grade starts at 57.9% utilization after scan replacement against release
1.0's 56.3%. The floorplan check holds the grade to release 1.0's core and
to at most 60% at the start, the density that placement aims at. Its pins
are placed where release 1.0's placement put them, and sign-off's
``[frozen]`` table holds ports, pins, pin order and outline to release 1.0's
final DEF.

Compact outline ``mfp_compact``
-------------------------------

The compact outline is release 1.0's design in a smaller 3:2 outline, for
SoCs that give the block less room. Its RTL and netlist are release 1.0's,
selected by the same design description (``design.json``) with ``LANES`` = 2.
Clocks (``vclk`` at 1.0 GHz), modes, port budgets, protocol, latency, scan,
the IR drop limit, layers, the clock tree's limits and the Vt mix are
release 1.0's as well. The outline, the macro and pin positions and the
placement density change. The level is built with ``make GRADE=mfp_compact`` in ``build/compact``,
through the same scripts, and signed off with ``signoff/mfp_compact.toml``,
and after the leakage-recovery ECO with ``signoff/mfp_compact_eco.toml``. Its
settings are in ``flow/levels/mfp_compact.mk``, which the flow reads after
its common settings. Release 1.0 and the speed grade read none of them.

Outline
~~~~~~~

The outline is derived as release 1.0's is (section Floorplan), at 64%
starting utilization instead of 56%. With release 1.0's area at RTL freeze,
6,946 um2, ``sqrt(1.5 A / 0.64)`` gives a core 127.59 um wide. Two thirds of
that rounds to 315 rows of 0.270 um, and the width that then holds 64% rounds
to 2,363 sites of 0.054 um. The core is 127.602 x 85.050 um, and the die,
with release 1.0's margin of 1.08 um, is 129.762 x 87.210 um or 11,316.5 um2.
That is 12.3% less than release 1.0's 12,897 um2, and inside the level's goal
of a die of at most 11,400 um2.

The core is frozen in the level's settings (``MFP_CORE_SITES`` = 2363,
``MFP_CORE_ROWS`` = 315, with ``MFP_UTILIZATION`` = 0.64), because the
rounding sits close to a row. One more row adds 35.0 um2 to the die, and the
rule gives 316 rows once the area reaches 6,966 um2. Release 1.0's start
measurement reads 6,979.6 um2 (run R04), which would give 316 rows by 2,367
sites and a die of 11,370.5 um2. On that area the frozen core starts at 64.3%.

======================================================== ====================== ======================
Quantity                                                 Release 1.0            ``mfp_compact``
======================================================== ====================== ======================
starting utilization                                     56%                    64%
core                                                     136.296 x 90.990 um    127.602 x 85.050 um
sites by rows                                            2,524 x 337            2,363 x 315
die                                                      138.456 x 93.150 um    129.762 x 87.210 um
die area                                                 12,897 um2             11,316.5 um2
rows outside the macros, channels and halos              9,750 um2              8,200 um2
placer's density, first and timing-driven placement      0.545, 0.561           0.648, 0.667
placement's target density                               0.60                   0.70
======================================================== ====================== ======================

Densities
~~~~~~~~~

The macro columns with their channels and halos take 2,652 um2 of the rows
in either outline, so the compact's cells take about 0.65 of the rows left
to them. The placer reads its own density as the cells' area over the free
area: 0.648 at the first global placement and 0.667 at the timing-driven one,
after scan replacement and port buffering (run P05). Placement's target of
0.60, the flow's default that release 1.0 uses, lies below that, and global
placement would stop on it before the scan chains are stitched. The level
therefore sets ``PLACE_DENSITY`` to 0.70.

The floorplan check and the start measurement hold each level to its own
bounds on the netlist after scan replacement, before the tree and repair.

================ ================================ ============================
Level            Core                             Utilization at the start
================ ================================ ============================
``mfp``          fixed in the flow's settings     56% within 1 point
``mfp_fast``     release 1.0's, 2,524 x 337       at most 60%
``mfp_compact``  2,363 x 315                      64% within 1 point
================ ================================ ============================

Floorplan
~~~~~~~~~

The floorplan is built by release 1.0's scripts for the outline, macro
placement, power grid, scan, clock tree and repair, which find the macros,
rows and pins by query. The data flow is release 1.0's. The macro columns
stand flush with the east core edge, on the site grid, with their pins facing
west, a 4.32 um channel west of each macro and a 1.08 um halo. The window
array loses about 8.7 um of width and 5.9 um of height. The logic area ends
at the west macro column less its channel, and the pick, the read select and
the response queue between the macro rows have 15.65 um inside the halos
where release 1.0 had 21.6 um.

================================ ============================== ==============================
Item                             Release 1.0                    ``mfp_compact``
================================ ============================== ==============================
macro columns, x                 103.626, 116.316, 129.006 um   94.932, 107.622, 120.312 um
south macro row, y (top edge)    1.104 um (34.704 um)           1.104 um (34.704 um)
north macro row, y               58.464 um                      52.512 um
gap between the rows             23.760 um                      17.808 um
east end of the logic area       99.306 um                      90.612 um
================================ ============================== ==============================

Pins
~~~~

Every signal pin keeps the edge, layer and order along the edge that release
1.0's placement gave it, so the neighbours connect in the same sequence.
Release 1.0's positions cannot be reused. Its east pins span 18.7 um, more
than the gap between the compact's macro rows, 20 of its west pins lie above
the compact die, and three of its south pins would sit beside the macro
columns. The level's pin placement (``flow/pin_order_place.tcl``) reads
release 1.0's pin file from the same checkout and places each edge as below,
with every position on a track of the pin's layer.

====== ====================================== ====== ==================================================================
Edge   Pins                                   Layer  Position
====== ====================================== ====== ==================================================================
west   ``ms_*`` (148)                         M4     release 1.0's spacing, moved down by the difference of the die
                                                     heights in whole M4 tracks (5.952 um): 34.860 to 86.412 um
east   ``req_*``, ``rsp_*`` (57)              M4     release 1.0's closest spacing (0.096 um, every second M4 track),
                                                     centred between the macro rows: 40.908 + 0.096 i um for the i-th
                                                     pin from the south, 40.908 to 46.284 um
north  ``ring_*`` (20)                        M5     release 1.0's x scaled by 90.612 / 99.306, no closer than release
                                                     1.0's closest pair (0.096 um): 71.676 to 79.884 um
south  ``vclk``, ``vrst_n``, ``scan_*`` (28)  M5     release 1.0's x scaled by 90.612 / 99.306, no closer than release
                                                     1.0's closest pair (0.288 um): 4.380 to 90.588 um
====== ====================================== ====== ==================================================================

A scaled position is rounded to the nearest track of its layer, a half track
away from zero, and a pin that would then stand closer to its neighbour than
release 1.0's closest pair on the edge moves on by whole tracks. The scale is
the ratio of the logic areas' east ends, which stand 39.15 um from the die's
east edge in both outlines, so the north and south pins keep their place
relative to the logic below them and stay clear of the macro columns. The
script stops with an error if an edge would lose its order, if the east pins
would leave the gap between the macro rows, if a north or south pin would
reach the macro channels, or if a west pin would fall off the die.
Sign-off's ``[frozen]`` table holds the ports and the pin order to release
1.0's final DEF. The pin order of ``mfp_compact`` (``doc/pin_order_mfp_compact.rst``,
generated by ``make GRADE=mfp_compact pin-table`` from the ECO'd DEF) lists the
position of every pin.

Power grid
~~~~~~~~~~

The grid has release 1.0's layers, widths and pitches. The M9 straps of VDD
stand at 6.68 + 9.6k um and those of VSS at 3.48 + 9.6k um in both outlines.
The feed points of sign-off's power check stand in each level's own
configuration, and release 1.0 and the speed grade keep theirs. The compact's
come from the same assumed bump array laid over its die and centred on its
middle (64.881, 43.605 um). Each 16 um pad feeds the M9 strap of its net
nearest to the pad's centre, at five points 4 um apart along the strap.

==== ==================== ====================== ========================== ==================================
Net  Bump rows, y         Bumps, x               M9 straps fed, x           Feed points, y
==== ==================== ====================== ========================== ==================================
VDD  43.6 um              14.9, 64.9, 114.9 um   16.28, 64.28, 112.28 um    35.6 to 51.6 um
VSS  18.6 and 68.6 um     39.9, 89.9 um          41.88, 89.88 um            10.6 to 26.6 and 60.6 to 76.6 um
==== ==================== ====================== ========================== ==================================

The drop figures rest on the abstract register file and on these assumed
feed points, and are estimates.

Constraints
~~~~~~~~~~~

The constraints are release 1.0's. As in the speed grade, the layout's
constraints also time the ring node's ports on ``vclk``
(``MFP_LAYOUT_SHIFT_RING_PORTS``), so that the flow repairs their hold in
``shift``. The level builds new clock trees, and the hold of ``ring_in_*`` in
``shift`` would otherwise rest on clock skew alone, which left +9.3 ps in
release 1.0 (run R04).

Release 1.0's limits on the clock tree hold for the level: a mean insertion
delay of at most 400 ps at SS on each clock, and the port registers and the
register files' clock pins within 30 ps of their mean at SS and FF. The
leakage-recovery ECO runs with release 1.0's script and guard on the level's
routed database, and its configuration freezes ports, logic, clock tree,
placement, pins, pin order, outline and every metal and via layer to that
database.

Congestion and timing
~~~~~~~~~~~~~~~~~~~~~

The risk of the level is congestion, not cell area. The 576 window entries
converge on the pick, and the lane write data and the slot enables fan out to
every group. The east end between the macro rows is also narrower. If the
tree and repair add what they added in release 1.0, the standard cells reach
about 73% of the rows left to them after routing, against 61% in release 1.0
(run R04). The floorplan is therefore judged at placement and global route
first, from the congestion map and the layout picture, against the 2
overflowed edges of release 1.0's global route (run R04) and the speed
grade's 15 (run R11), and only then on timing. The floorplan passes when its
global route overflows no more edges than release 1.0's and detailed routing
ends without violations. Otherwise the fixes are tried in this order: cell
padding or partial blockages over the array, a wider or narrower channel, the
macro columns' order, and last a core of 316 rows by 2,373 sites, the largest
3:2 core under the goal (die 11,398.8 um2, start 63.5%).

Timing is not expected to gain from the shorter wires, because the worst
classes at 1.0 GHz are limited by logic. The worst lane path has about
5.5 ps of wire in 902 ps. Release 1.0 kept +36 to +48 ps on the lane stages,
R0's tag compare and the request inputs, and +181.5 ps on the register-file
read (record R06).

Status clear ECO ``mfp-status``
-------------------------------

Release 1.3 lets the host take drops off the dropped-record count and clear
the request order error from the ring (interface specification, section
Status write). The change is made as an ECO on release 1.0's released layout,
the Vt-recovered routed database, and builds in ``build/status``. The speed
grade and the compact outline keep their releases without it. Ports, pins,
clocks, modes, budgets, latency, throughput, the outline and every register
but ``STREAM_STATUS`` and ``RING_STATUS`` keep release 1.0's definition.

Status crossing
~~~~~~~~~~~~~~~

The write is a second four-phase handshake beside the commit's:

=============================== ======== ==================================================================================
Register                        Clock    Role
=============================== ======== ==================================================================================
``u_cfg_node.status_req``       ring_clk request, set by a ``STREAM_STATUS`` write, dropped on the synchronized acknowledge
``u_cfg_node.status_bits[4:0]`` ring_clk written count and clear bit, loaded with the request and held until bit 3 falls
``u_cfg_node.status_busy``      ring_clk ``RING_STATUS`` bit 3, from the write until the acknowledge has fallen
``u_cfg_node.status_refused``   ring_clk ``RING_STATUS`` bit 4, a write while bit 3 is high
``u_status_request_sync``       vclk     two-register synchronizer of the request, gated by the ring reset watch
``u_cfg_cdc.status_seen``       vclk     the synchronized request one cycle later
``u_cfg_cdc.status_ack``        vclk     acknowledge, set where the bits apply, cleared when the request is low
``u_status_sync`` bit 6         ring_clk the acknowledge's synchronizer, a seventh bit of the status synchronizer
=============================== ======== ==================================================================================

The held bits apply in the cycle after the ``vclk`` side first sees the
synchronized request: the count takes the written number off, stopping at 0,
then counts a drop of the same cycle, and an order event of that cycle sets
the error again after a clear. The count is Gray coded towards the ring, but a
write can move it by several steps in one cycle, so the ring node reads the
count as 0 while bit 3 is high. The acknowledge rises on the same edge as the
new count, and bit 3 falls only after the ring node has seen the acknowledge
rise and fall, so the synchronizer has held the new count for at least two
``ring_clk`` cycles by then.

The request is captured on the first ``vclk`` edge after it arrives, reaches
the synchronizer's output on the second, the edge register on the third, and
the held bits apply on the fourth. The bits are launched on the same ring
edge as the request, so they have at least three ``vclk`` periods to arrive.

A ``vrst_n`` reset clears the count, the error, the edge register and the
acknowledge. The synchronizers have no reset, so a request still high when
the ``vclk`` domain leaves reset is seen on the first edge after the reset
and applies again to the cleared fields on the second, before the first
record after the reset can end, and the write then completes. A ``ring_rst_n``
reset clears the request, the held bits and bits 3 and 4. The ring reset
watch gates the request off two ``vclk`` cycles after the pin falls, long
before the ring node's own reset reaches its registers two ``ring_clk`` edges
later, so the ``vclk`` side never applies bits that are changing; an
acknowledge still high then falls, and the ring node ignores it since it has
no request.

Constraints of the crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A patch of the constraints (``eco/status/constraints.patch``) adds two
exceptions to release 1.0's, each as for the commit:

========================================================= ============================== ============================================================
Path                                                      Exception                      Reason
========================================================= ============================== ============================================================
``status_req`` into ``u_status_request_sync.capture``     one ``vclk`` period, no hold   the request enters ``vclk`` through a two-register
                                                                                         synchronizer
``status_bits`` into ``dropped_gray`` and ``order_error`` two ``vclk`` periods, no hold  the bits are held from the request until the acknowledge,
                                                                                         and apply three ``vclk`` periods after their launch at the
                                                                                         earliest, so the bound leaves one period
========================================================= ============================== ============================================================

The acknowledge enters the existing status synchronizer, whose exception
covers every bit. The scan hops between the ring node and the new ``vclk``
registers fall under release 1.0's rules by their names. Every other new
path is timed in both modes at both corners.

ECO method
~~~~~~~~~~

``make GRADE=mfp_status`` builds the level from committed files:

#. A copy of release 1.0's RTL, bench and constraints is patched with
   ``eco/status/rtl.patch``, ``tb.patch`` and ``constraints.patch``, and the
   copy is synthesized with an unchanged copy of release 1.0's synthesis
   script and settings.
#. ``eco/status/netlist_patch.py`` compares every register's next state,
   every macro input and every output of the patched netlist with release
   1.0's ECO'd netlist, over the registers, macro outputs and ports that both
   share. The changed ends' fan-in cones are copied, cut where both netlists
   have the same register or a net that the script proves equal, and the
   gates that the change leaves without a load are removed.
#. ``eco/status/apply_patch.tcl`` opens release 1.0's ECO'd database,
   removes the fill, adds the copied cells as ``eco_*``, makes the new
   registers scan registers stitched into the nearest chain, hangs their
   clock pins on an ungated leaf of their own clock (the leaf of
   ``u_cfg_cdc``'s status registers for ``vclk``, the ring node's own leaf
   behind the test clock mux for ``ring_clk``), places the new cells with
   every other cell locked, repairs setup, hold, slew and load on new cells
   and nets only, checks the ring inputs' hold in ``shift`` at FF, reroutes
   only the nets whose pins changed, and fills again. The flow's own final
   report and GDS merge follow.

The level's sign-off configuration holds ports, pins, pin order, outline,
placement, clock tree and the layers M8, V8 and M9 to release 1.0's ECO'd
layout, except the ``eco_*`` cells and the removed ones, and proves the ECO'd
netlist equal to the patched synthesized netlist; the equivalence tool proves
it equal to the patched RTL. Its leakage goal is release 1.0's ECO'd figure
at full precision from its sign-off plus the added cells' leakage less the
removed cells'. A metal-only form of the change is not possible, since
release 1.0's base layers hold no spare cells.

Spare cells, release 1.4 (``mfp-spare``)
-----------------------------------------

Release 1.4 is release 1.3 with spare cells in its base layers, so that a
later change of a few tens of gates and a few registers can be made in the
metal and via layers alone. Function, ports, pins, clocks, modes, budgets,
latency and outline are release 1.3's, every cell and wire of release 1.3
keeps its place, and releases 1.0 to 1.3 keep their layouts. The spares
are added as an ECO on release 1.3's ECO'd routed database.
``make GRADE=mfp_spare`` builds the level in ``build/spare`` from the plan
``eco/spare/plan.json``, and it is signed off with
``signoff/mfp_spare_eco.toml``.

Clusters
~~~~~~~~

The spares stand in clusters, whose points the insertion finds by query.
The west area runs from the core's west edge to the first macro keep-out (a
placement blockage, or a macro with its halo), and the strip lies between
the keep-outs below and above the core's middle. The west area is split
into as many columns and rows as whole pitches of 12 um fit, evenly spaced,
and the strip into the plan's two rows of three. A cluster's point is the
middle of its rectangle.

The ring node and the status logic of ``u_cfg_cdc`` are where a register
change of this function lands, as release 1.3's did, and only one or two
grid clusters reach them. Four ring clusters therefore stand 4 um west and
east of the centroid of ``u_cfg_node``'s 266 registers (82.42, 75.47 um) and
of the 8 registers of ``u_cfg_cdc``'s status logic (``status_*``,
``dropped_*`` and the request synchronizer, 80.87, 88.16 um).

========== ====== ============================================== ================ =====
Group      Count  Area or point                                  Pitch            Mix
========== ====== ============================================== ================ =====
west       56     x 1.08 to 99.306 um, y 1.08 to 92.07 um, 7     12.28 x 12.99 um grid
                  rows by 8 columns
strip      6      x 99.306 to 137.376 um, y 35.784 to 57.384 um, 12.69 x 10.80 um grid
                  2 rows by 3 columns
ring       4      4 um west and east of the two centroids above                   ring
========== ====== ============================================== ================ =====

That gives 66 clusters and 940 cells (62 x 14 + 4 x 18). Each cluster holds
the cells that a small control fix uses:

============= =============== ===== ============================================================
Cell          Grid and strip  Ring  Use
============= =============== ===== ============================================================
``SDFHx1``    2               4     a new register, stitched into the nearest chain when used
``NAND2xp5``  2               2     general logic
``NOR2xp33``  2               2     general logic
``AOI22xp5``  1               2     a multiplexer or an enable term
``OAI22xp5``  1               1     a multiplexer or an enable term
``XNOR2xp5``  1               2     a compare or a counter bit
``INVx1``     2               2     polarity
``BUFx2``     1               1     a long wire or a hold fix
``TIELOx1``   1               1     the cluster's low tie
``TIEHIx1``   1               1     the cluster's high tie
all           14              18
============= =============== ===== ============================================================

Every spare is RVT, since a metal-only change cannot change a cell's
threshold and the spares leak for the life of the product.

Tie levels and leakage
~~~~~~~~~~~~~~~~~~~~~~

Every spare input is tied through its own cluster's tie cells, never to a
rail, and every output is open. Each input is tied at the level that gives
the lowest leakage in the SS Liberty (0.63 V, 100 C), the corner at which
sign-off reports leakage. ``eco/spare/spare_cells.py`` evaluates every input
state of each cell from the Liberty's state tables and writes the levels into
the plan that the insertion reads (``make spare-plan``). The flop's CLK, D,
SE and SI are tied low, as the plan fixes them. A spare flop never clocks and
holds no defined state. Sign-off's power analysis reads its open QN at 1, so
the plan counts it in that state (3,010.71 pW); with QN at 0 it would leak
3,995.35 pW.

============= ====================== =============== ==============================
Cell          Inputs tied            Leakage at SS   Leakage at the worst state
============= ====================== =============== ==============================
``SDFHx1``    CLK, D, SE, SI low     3,010.71 pW     3,995.35 pW (QN at 0)
``NAND2xp5``  A, B low               180.76 pW       1,282.48 pW
``NOR2xp33``  A, B high              239.19 pW       640.45 pW
``AOI22xp5``  A1, A2, B1, B2 low     362.31 pW       1,923.52 pW
``OAI22xp5``  A1, A2, B1, B2 low     362.31 pW       1,922.93 pW
``XNOR2xp5``  A, B low               1,054.84 pW     2,364.84 pW
``INVx1``     A low                  453.24 pW       961.07 pW
``BUFx2``     A high                 1,547.32 pW     2,224.49 pW
``TIELOx1``                          1.79 pW
``TIEHIx1``                          1.13 pW
============= ====================== =============== ==============================

A grid or strip cluster leaks 11.10 nW and a ring cluster 18.54 nW, 54% and
65% of it in the flops. The 66 clusters leak 0.762 uW in all, 0.089% of
release 1.3's 0.8548 mW, against a budget of 0.5%.

Names
~~~~~

A spare is named ``spare_<cluster>_<cell>_<n>``, where the cell is the
library cell without its threshold suffix and ``n`` counts from 0 within the
cluster (``spare_2_3_NAND2xp5_0``, ``spare_s1_2_SDFHx1_1``,
``spare_ring_0_XNOR2xp5_1``). The tie cells are named in the same way
(``spare_2_3_TIELOx1_0``), and the tie nets ``spare_<cluster>_tielo`` and
``spare_<cluster>_tiehi``.

======= ========================= ==================================================
Group   Clusters                  Order
======= ========================= ==================================================
west    ``<row>_<column>``        rows 0 to 6 and columns 0 to 7 from the south-west
                                  corner
strip   ``s<row>_<column>``       rows ``s0`` and ``s1`` and columns 0 to 2 from the
                                  south-west corner
ring    ``ring_0`` to ``ring_3``  west and east of the ring node, then west and east
                                  of the status logic
======= ========================= ==================================================

The ring clusters' names lie outside the grid's indices, and the insertion
stops on a spare name that the design already holds.

Sites
~~~~~

Fill and decap cells have no M2, so release 1.3's router ran signal wires
and vias freely over the whitespace, while ``SDFHx1`` carries M2 pins or
obstructions on five of the six M2 tracks of its row and the B pins of
``AOI22xp5`` are reachable from three M1 tracks only. A spare placed by site
occupancy alone would short to an existing wire, which may not be rerouted.

A site is taken only if it is free in its row, lies outside every keep-out,
and no existing M1, M2 or V1 shape, and no shape of a spare already placed,
lies within 36 nm along the track and 19 nm across it of the cell's own M1
and M2 shapes, or within 18 nm of its V1 shapes. M2 runs horizontally and
M1 vertically, so M1's clearance is the transpose of M2's. The clearance
follows M2's end-of-line rules, which ask 31 nm from a line end to the next
and 20 nm corner to corner. Every signal pin must also keep a landing for
its tie wire and for a later change's wire: an M2 track over an M1 pin, or
an M3 track over an M2 pin, clear of existing wires and vias and of the
cell's other shapes.

Each cluster's cells are placed largest first, each at the nearest such
site within 4 um of the cluster's point. A cluster that cannot place all its
cells there moves to the nearest point where it can, searched in steps of
0.5 um up to 12 um, and the stage stops if none is found. The spare map gives
each cluster's real position.

Insertion
~~~~~~~~~

``eco/spare/insert_spares.tcl`` runs on release 1.3's ECO'd database, built
from the same checkout:

#. Fill and decap cells are removed.
#. The areas, the ring node's and the status logic's registers and the
   existing wires on M1 to M3 are found by query, and the clusters are placed
   as above. The spares and tie cells are RVT, LOCKED and dont_touch, and
   every input is connected to its cluster's tie net at its level.
#. Only the tie nets are routed. Every existing net is held as special wiring
   during the route and put back unchanged afterwards, because the router
   moves neighbours of a new wire even under dont_touch.
#. The router's check runs before fill. The router does not check line ends
   against special wiring, so a spot where a tie wire breaks a rule of an
   existing wire is blocked on its layer and that tie net routed again, for
   up to three rounds. Any other violation stops the stage.
#. The stage fails if any existing wire, cell, place, orientation or master
   changed, or if a tie net has no wire.
#. The layout is filled again, and the router's check must find nothing.
#. The flow's own final report and GDS merge follow.

Spare map
~~~~~~~~~

``scripts/spare_map.py`` reads the final DEF and writes the spare map, a
hand-off view whose columns the integration notes give, and sign-off holds
the committed map to the rebuilt one. It fails on a cluster that is missing
or not in the plan, a cell missing from its cluster's mix or beyond it, a
master or threshold other than the plan's, a spare input off its own
cluster's tie net or at another level than the plan's, a tie net that
another cell drives or that reaches a cell of another cluster or a port, a
spare output connected, a cluster more than 17 um from its planned point,
spare leakage above 0.5% of release 1.3's, and a leakage goal in the sign-off
configuration other than the one that it computes.
``make GRADE=mfp_spare spare-map-negative`` shows it failing on a layout
without cluster ``2_3`` and on one with a NAND2 input moved to the high tie
net.

The scan shift check, the four-state netlist run and the layout's scan and
clock figures take a flop as a spare only while its name is a spare's and a
tie-low cell alone drives each of its CLK, D, SE and SI, with QN open. Such a
flop belongs to no chain and no clock tree, and its QN may stay unknown in
the four-state run. Every other flop must be in a chain and clocked.

============================================================== ====================================
Figure (spare map, run R18)                                    Value
============================================================== ====================================
clusters, cells                                                66, 940
largest distance from a register to its nearest cluster        8.91 um (to cluster ``0_1``)
the same in the strip                                          8.29 um (to cluster ``s0_0``)
flops and XNOR2 within 10 um of the ring node's centroid       12 and 6
flops and XNOR2 within 10 um of the status logic's centroid    10 and 5
spare leakage at SS                                            0.762 uW, 0.089% of release 1.3's
============================================================== ====================================

Sign-off
~~~~~~~~

The level's ``[frozen]`` table holds ports, pins, pin order, outline,
placement, clock tree and netlist, with M8, V8 and M9, to release 1.3's
ECO'd layout, except the ``spare_*`` cells and nets. Sign-off proves the
final netlist equal to release 1.3's synthesized netlist and matches it to
the patched RTL, and the equivalence tool proves it equal to the patched
RTL (``make GRADE=mfp_spare equiv-eco``). The leakage goal is 0.8555916 mW,
release 1.3's ECO'd figure at full precision from its sign-off
(0.8548293972752062 mW) plus the spares' leakage at their tie states
(0.000762188094 mW), rounded up at 1e-7 mW, 15 pW above the sum. A wrong
tie changes a cell's leakage by 63 pW or more at SS, and a spare of another
threshold by far more, so either fails the goal.


Video reset flag, release 1.5 (``mfp-resetflag``)
-------------------------------------------------

Release 1.5 adds the video reset flag, ``STREAM_STATUS`` bit 5 (interface
specification, section Video reset flag), so that the block refuses a status
write whose value was read before a ``vrst_n`` reset. It is the first
metal-only change: it is built from release 1.4's spare cells, every cell
keeps release 1.4's master, place and orientation, the fill and the tie
cells stay, and only wires and vias of M1 to M7 change. Release 1.4's final
layout is the start, and the level builds in ``build/resetflag``.

Registers
~~~~~~~~~

========================================= ======== ================== ================================================================
Register                                  Clock    Spare              Role
========================================= ======== ================== ================================================================
``u_cfg_cdc.status_flag``                 vclk     ``ring_2`` flop 2  the flag: set in reset, cleared by a write that takes effect
``u_cfg_node.status_bits[5]``             ring_clk ``6_6`` flop 0     sixth held bit, loaded with bits 4:0 and cleared in ring reset
``u_cfg_node.u_status_sync`` bit 7        ring_clk ``ring_2`` flops   the flag's two-register synchronizer, beside the count's
                                                   0 and 1
``u_cfg_node.flag_delayed``               ring_clk ``6_6`` flop 1     one more stage, which bit 5 reads
========================================= ======== ================== ================================================================

The ``vclk`` side gates the apply term in front of the count and the error:
a write takes effect when it applies and its bit 5 is 1 or the flag is
clear. The acknowledge keeps the ungated term, so a refused write completes
its handshake. The flag's next state is set in reset, cleared where a write
takes effect, and held otherwise. The ring node reads bit 5 of 0x0A from the
delay stage, and masks the count and the error while bit 3 is high or while
the synchronized flag and its delayed copy differ.

The flag and the count's Gray bits reach the synchronizer within about 2 ns
of each other at a reset (interface specification), inside one 10 ns ring
period, so the flag leads the latest count bit by at most one ring cycle and
one delay stage is enough. The mask covers the cycle in which the flag has
passed the synchronizer but not the delay stage, when a drop counted after
the reset could otherwise show without the flag. The derivation rests on
four properties of the layout, each held by a constraint or by the netlist:
the count is read straight from the synchronizer's second stage; the flag is
launched by a ``vclk`` register on the status registers' clock leaf, as the
count's Gray register is; every path into the synchronizer's first stage,
the flag's among them, is bounded by one ``vclk`` period; and ``RING_STATUS``
bit 3 is a register that falls only after the synchronized acknowledge has
fallen.

Logic and spares
~~~~~~~~~~~~~~~~

On the layout of record R20 the change was 5 flops and 15 gates, all spares
within 10 um of the ring node's and the status logic's register centroids,
and the rewiring of 12 existing pins and 5 scan links. The mapping is now
derived for the release 1.4 at hand (``eco/resetflag/derive_mapping.py``
from ``eco/resetflag/mapping_template.json``): each existing signal is found
by its function of named registers, each new flop's leaf and chain link by
its neighbours, and the result is checked against the synthesized patched
RTL. A pin moves only if the registers outside the change keep their values
when it carries the new net. Where release 1.3's ECO lets one gate serve both
the change's registers and others, a free spare within reach that computes
the gate's function on the new net takes the change's loads, and the gate
keeps the others. The template offers two forms of the read of bit 5 and
takes the first whose nets the layout has. On the layout of record R26 the
mapping uses 22 spares within 32 um of what they join, in the clusters
``ring_0`` to ``ring_3``, ``5_6`` and ``6_6``, splits no gate, and moves 17
pins. The flag's next-state
``OAI22xp5`` takes the flag and the write on its B pins and the reset on
both A pins, since the other way round the router leaves end-of-line
violations between the two new nets at the A pins. The held bit's ring data
passes a spare ``BUFx2`` before its load gate, which holds the path from
``ring_in_data[5]`` in ``shift`` at FF.
``eco/resetflag/mapping.json``, which make writes,
names each used spare, its function, the register name that a flop takes
and the net of every pin, and each existing pin that moves with its old and
new net. On the layout of record R20:

============================ ============================================================================
Function                     Cells
============================ ============================================================================
flag, ``vclk``               ``INVx1`` (true flag), ``AOI22xp5`` (write takes effect, on the flag, the
                             held bit 5 and release 1.3's inverted apply term), ``OAI22xp5`` (next state
                             on the flop's QN and the reset's QN)
apply term                   release 1.3's inverter ``eco_c_157`` takes the new term, so its output feeds
                             the count's inverted loads, and the term itself its true loads
sixth held bit               ``INVx1``, ``OAI22xp5`` (load on release 1.3's load terms and
                             ``ring_in_data[5]``), ``NOR2xp33`` (ring reset)
synchronizer and delay       two ``INVx1`` between the stages, as in the other status bits
read of bit 5 at 0x0A        ``NAND2xp5`` and ``NOR2xp33`` on the read access and the existing address
                             decode nets (0x00 to 0x0F, bits 3:2 at 2, bits 1:0 at 2), ``NOR2xp33`` with
                             the delayed flag, ``NAND2xp5`` twice into ``out_data[5]``
mask                         ``XNOR2xp5`` of the two flag copies and ``NAND2xp5`` with ``status_busy``,
                             which replaces the busy term at the two gates of the 0x0A count and error read
============================ ============================================================================

The read term leaves release 1.0's inverter in front of ``out_data[5]``
(``_34809_``) without a load, since the new ``NAND2xp5`` takes the
inverter's input directly. Synthesis of the patched RTL builds the same
function with other cells; the mapping is proved equal to it, not copied
from it.

Each new flop is stitched into a chain between two registers of its own
clock and leaf: the flag between ``dropped_gray[2]`` and ``dropped_gray[0]``,
the ring flops between ring node registers on the ring node's leaf behind the
test clock mux (design review, finding RF-3). All five join chain 9, which
grows from 638 to 643 registers.

ECO method
~~~~~~~~~~

``make GRADE=mfp_resetflag`` builds the level from committed files:

#. Release 1.3's patched copy is patched again with ``eco/resetflag``'s RTL,
   constraints, bench and four-state bench patches, and synthesized as
   release 1.3's copy is. That netlist is the equivalence reference and is
   not placed.
#. ``eco/resetflag/hop_timing.tcl`` connects the change on release 1.4's
   final database without routing it and times each new scan hop's hold in
   ``shift`` at FF with placement estimates; the stage stops if one misses.
#. ``eco/resetflag/apply_mapping.tcl`` opens release 1.4's final database,
   takes the used spares' inputs off their tie nets, renames the used flops
   to their registers' names, connects every pin by the mapping, and moves
   the existing pins. Every net whose pins changed is a touched net: its
   wiring is removed and routed again, while every other net is held as
   special wiring. The script then checks that no held wire and no cell
   moved, runs the router's check and the antenna check, and writes the
   table of touched nets. No cell is added, removed, moved or resized, and
   the fill is not touched. The flow's own final report and GDS merge
   follow.

Antenna faults could only be mended by changing layers, since no diode can
be added; the kit has no antenna rules, and the layout tool's check found
none.

Sign-off
~~~~~~~~

The level's ``[frozen]`` table holds ports, pins, pin order, outline, base
layers and clock tree to release 1.4's final layout, with M8, V8 and M9,
except the five used flops under both their spare and their register names.
Sign-off proves the final netlist equal to the patched synthesized netlist
and matches it to the patched RTL; the equivalence tool proves it equal to
both (``make GRADE=mfp_resetflag equiv-eco equiv-eco-synth``), and each proof
fails on a copy with the take gate changed. The leakage goal is release 1.4's
figure at full precision (0.8555915853510314 mW), less the used spares'
leakage at their planned tie states, plus their leakage in this layout's
power table, rounded up at 1e-7 mW (``eco/resetflag/leakage_goal.py``):
0.8556000 mW. The existing cells whose pins the change moved leak 0.941 nW
less than before, so the layout lies 0.956 nW below the goal (record R20),
and a wrong tie among the unused spares is caught by the spare map's tie
check rather than by the goal.


RTL freeze
----------

The RTL is frozen with the first layout that passed the whole sign-off (run
R04). Its last change made the ``vclk`` side ignore the commit request while
``ring_rst_n`` is low, which the four-state netlist simulation called for
(design review, finding L-1). The outline above is fixed with it. Every later
RTL change needs a reason from a report, a review or a failing test, and is
recorded with it.
