Design review
=============

The plan was reviewed against the requirements before design work began,
and again later from the plan and the requirements alone. Each finding below
gives the failing case, its severity, the fix that the specification now
contains or the reason for none, and the bench run or flow run that covers it.
Bench runs are named by their ``+test`` argument.

First review
------------

===== ======== ================================================================ ========================================================================= ===============================
ID    Severity Failing case                                                     Fix                                                                       Covered by
===== ======== ================================================================ ========================================================================= ===============================
DR-1  high     An all-intra column gets no request, so the next request is for  Records carry band and column; a request that the window cannot serve       ``order``
               column c+2 and the window locked                                  searches the ring, loading what it needs and retiring the rest unread
DR-2  high     Two tile columns and 128 x 128 superblocks leave band order, so  Records are streamed in request order, columns either side of a tile edge  ``order``, ``sb128``
               band 1, column 0 after band 0, column 59 deadlocked              sent twice; the window follows record tags
DR-3  high     A registered ``req_ready`` accepted a second request behind a    Two-entry input buffer ahead of R0, ``req_ready`` registered from its      ``backpressure``
               request that waits for a column change                           occupancy
DR-4  high     The first request of a column waits about 55 cycles for its load None in structure: the window of three columns is fixed by the             ``workload`` (figures)
                                                                                requirements. The wait counts as contention and is stated in cycles
DR-5  high     A frame with no enabled slot has no records and its frame start  No records for such a frame; its requests are answered from the empty     ``frames``
               waited forever; a one-column frame loaded band 1 as a neighbour   window; window roles are enabled by tag
DR-6  high     A ring reset during a commit copied a partial setup              Capture into a pending setup, confirmed four cycles later                 ``commit_reset``
DR-7  medium   At a band's last column the retired column c-2 took the right     Each role is enabled only by a matching tag                              ``order``, ``frames``
               role and matched
DR-8  medium   The ingest checked beats against the active setup while the      Records are checked against their own tags; pending and active setups     ``frames``
               stream carried the next frame                                    in the ``vclk`` domain
DR-9  low      A load cannot take exactly 192/LANES cycles                      The load is 192/LANES lane cycles plus a stated depth                     ``workload`` (``load_cycles``)
DR-10 medium   Scan registers raise utilization above 56% after the outline     Utilization is counted after scan replacement                             floorplan check in CI
               was sized
DR-11 low      The stated outline gave 51%, not 56%                             The core is derived from the netlist's area                               floorplan check in CI
===== ======== ================================================================ ========================================================================= ===============================

Second review
-------------

=== ======== ================================================================ ========================================================================= ===============================
No. Severity Failing case                                                     Fix                                                                       Covered by
=== ======== ================================================================ ========================================================================= ===============================
1   high     With 128 x 128 superblocks, PARTITION_VERT_A decodes top left,   Records of the superblock region are kept until requests leave it, and     ``sb128``
             bottom left, then the right half; the bottom-left request        the window loads them by tag in any order
             retired band 0's records that the right half still needed
2   high     Columns 2 to 8 skipped: the write pointer wrapped onto a window  Record places come from a free list; records left of the needed columns    ``order``
             place, and the ring and the stream waited for each other         in the request's band are retired
3   medium   A committed frame without requests left its setup pending, and   The predictor sends one ``req_first`` request for every committed setup    ``frames``
             later frames used the setup and records one frame behind         (interface specification, section Frame setup and frame start)
4   medium   A dropped record at a band's end made the search retire the rest A malformed record keeps its place with an error mark and is answered      ``errors``
             of the frame                                                     with status 3
5   medium   The tail of a record cut by ``vrst_n`` passed the record check   Each record stores its slot set; a set that differs from the active        ``resets``
             as a record with fewer slots                                     setup's enables counts as dropped
6   medium   A ring reset right after a ``vclk`` reset changed the setup      Capture is confirmed only if the request is still high four cycles later  ``commit_reset``
             during the capture and left a mixed pending setup
=== ======== ================================================================ ========================================================================= ===============================

Findings from simulation and layout
-----------------------------------

=== ======== ================================================================ ========================================================================== ==========================
No. Severity Failing case                                                     Fix                                                                        Covered by
=== ======== ================================================================ ========================================================================== ==========================
L-1 medium   Both resets together, ``vrst_n`` released first: the ``vclk``    The ``vclk`` side ignores the commit request while ``ring_rst_n`` is low,  ``make fourstate-netlist``
             side left reset while the ring node's request register was still through a synchronizer of its own                                          (three reset orders)
             unknown, and the four-state netlist run captured a setup from it
L-2 high     The register file's abstract starts its M4 supply stripes 24 nm  The layout and sign-off read a copy whose stripes start at the M4          sign-off ``routing``
             from the signal pins, against 72 nm to wide metal, so 133 of its obstruction's edge (``scripts/regfile_lef.py``); the memory's own abstract
             210 pins could not be reached cleanly (1,056 router markers)     must keep that spacing
=== ======== ================================================================ ========================================================================== ==========================

Review of the speed grade
-------------------------

The speed grade ``mfp_fast`` (specification, section Speed grade
``mfp_fast``) changes the lanes, R0, the ingest and the record search, so its
plan was reviewed twice: once with the worst-path record of release 1.0, and
once more by a reviewer who read only the requirements, both specifications
and the grade's plan, and stopped at five findings (G-1 to G-5).

==== ======== ================================================================ ======================================================================== ==================================
No.  Severity Failing case                                                     Fix                                                                      Covered by
==== ======== ================================================================ ======================================================================== ==================================
FG-1 high     In ``func`` the scan hops between ``vclk`` and ``ring_clk``      Exactly these scan-input hops are bounded by one ``vclk`` period without the grade's ``--early`` run in CI
              registers are timed on the nearest edges, 1 ps apart at 0.909    clock latency and have no hold check against the other clock, both ways; (``constrained``, ``exceptions``),
              ns, and fail by about 665 ps                                     sign-off wants a bound on every path between the clocks, so no false     110 pins; run R11 (``slack``)
                                                                               path or clock groups. The hold exception names ``ring_clk`` as capture
                                                                               clock, since the layout's constraints clock the ring domain by
                                                                               ``vclk_test`` too, where shift needs these hops repaired (six shift FF
                                                                               misses of up to 2.8 ps while it named the pins alone)
FG-2 medium   A frame start clears the window without a load, so results       The clear resets the prepared results in the same cycle                  ``frames``; ``mfp_ring_ctrl_fast``
              prepared at a tag write stay valid, and back-to-back one-band                                                                             unit bench
              frames of two columns skip their loads
G-1  high     Ready from occupancy alone: the last beat of the eighth record   ``ms_tlast`` still reaches the ready register and ``ms_tvalid`` does     ``errors``; ``mfp_ingest_fast``
              is taken, ready rises, and the ninth record's first beat is      not; while ready is high the beat on offer counts as taken               unit bench
              accepted with all eight places taken
G-2  high     A retire frees a window position's record; with results prepared The retire of a record held in the window drops that position's prepared ``order``, ``random``
              only at loads and clears, a request that goes back to it is      results in the same cycle as its tag
              answered from a place that now holds another record
G-3  high     The retimed search sees a record's arrival one cycle late while  The search reads a registered copy of the head's tag, written with it    ``sb128``, ``order``;
              the count of complete places already includes it, and answers                                                                             ``mfp_ring_ctrl_fast`` unit bench
              status 4 instead of loading                                                                                                               (last beat at offsets -6 to +13 of
                                                                                                                                                        the request, and in a full sb128
                                                                                                                                                        ring); ``make unit-negative``
G-4  medium   One register between the products and the carry-save tree leaves The table and the first carry-save level move into stage 2 and the       ``mfp_lane_fast`` unit bench
              the factor stage failing, and gate enables with the release's    recoding into stage 3; the lane's gate stays open while any stage holds
              timing corrupt the last pair of each load                        an entry
G-5  medium   ``LOAD_DEPTH`` 6 changes a figure that the interface             The interface specification gives the depth of each grade; the bench     ``workload`` (``load_cycles``);
              specification gives                                              checks the load as a lower bound, which holds for both                   ``mfp_lane_fast`` (depth 5)
==== ======== ================================================================ ======================================================================== ==================================

Known weaknesses
----------------

The bench predicts status 4 only in directed cases, since it does not
model the record search. For a request that goes back to an earlier band
with the ring not full, it accepts either the model's answer or status 4 for
the requests that follow, as the interface specification allows. Two mutants
of release 1.0's last draw survive: the register file's write clock inverted, and one
bit of a lane's last-block compare held at 1, which no source position of the
bench's frames reaches.

On the speed grade's RTL, four mutants survive the locked bench: the register
file's write clock inverted, the same last-block bit in the grade's lane, a
load at window position 0 that also drops position 1, and the inside-frame
flag of position 1 never updated. Each has a case in ``tests/cases`` that a
unit bench catches (``make unit-negative``). The first two cannot be seen at
the block's ports, since the block never reads a word in the cycle it writes
it and the extra landings fall outside the frame. The window drop costs only
an extra load, which the locked bench's frames of at most three columns never
show. The inside-frame flag has no reset and every legal load writes 1 to it,
so its mutant shows only from a power-up with that bit at 0: the unit bench
catches it from the simulator's default start of zeros, and passes it from a
start of all ones, which sign-off's mutant runs use.

The hand-off views have limits of their own. The Liberty models' delay arcs
carry no on-chip variation, so the top must derate the instance by 5%. The
reset pins carry no arc in the models, because Liberty cannot hold their
maximum delay into the synchronizers; the integration notes give that delay
at each corner, and the top must apply the bound itself. The models leave
out the block's internal crossings, which reach no port. Since release
1.0.1 the abstract holds obstructions on routing layers only, clear of every
pin of their layer, and the models cover both modes. The standalone constraints pick
the reference register of each corner from the names of the cell libraries
read, which holds for ASAP7's naming only. The layout tool's extraction reads
about 11% more net capacitance than sign-off's with the same rules, so the
ECO's timer and the views' timing sessions read setup 6 to 10 ps below
sign-off; the ECO keeps a 20 ps guard for that reason.
