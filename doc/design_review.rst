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

Review of the compact outline
-----------------------------

The compact outline ``mfp_compact`` (specification, section Compact outline
``mfp_compact``) keeps release 1.0's RTL and changes its outline, the
positions of its macros and pins, and the placement density. The review of
its plan read the requirements, the plan with its section on the compact
outline, and release 1.0's specification, pin order, worst-path record,
floorplan, pin, grid and outline scripts and the register file's abstract.
It recomputed the core (2,363 sites by 315 rows, 127.602 x 85.050 um), the
die (129.762 x 87.210 um, 11,316.5 um2) and the gap between the macro rows
(17.808 um, 15.65 um inside the halos), and found that the macros with their
channels, the 57 east pins and the 148 west pins fit. It found five faults,
and the plan was corrected for each.

==== ======== ================================================================ ======================================================================== ====================================================
No.  Severity Failing case                                                     Fix                                                                      Covered by
==== ======== ================================================================ ======================================================================== ====================================================
FC-1 high     The macro columns, channels and halos take 2,652 um2 of the rows The level sets its own placement density of 0.70, and the floorplan      the level's placement, run P05, with its congestion
              and the taps about 35 um2, which leaves 8,165 um2 for 5,261 to   check and the start measurement hold it to bounds of its own (core 2,363 against release 1.0's 2 overflowed edges and the
              5,295 um2 of cells, a density of 0.644 to 0.649. Placement's     x 315, start 64% within one point). Release 1.0's and the speed grade's  speed grade's 15;
              target of 0.60 stops global placement before the chains are      bounds are unchanged                                                     ``make GRADE=mfp_compact check-floorplan-negative``
              stitched, and the floorplan check and the start measurement held                                                                          and ``measure-place-negative`` in CI, whose cases
              every level but ``mfp`` to release 1.0's core and at most 60%                                                                             include release 1.0's bounds failing on the compact
                                                                                                                                                        floorplan
FC-2 medium   Release 1.0's east pins span 18.7 um, more than the 17.8 um      The level's pin placement keeps release 1.0's order on each edge at      sign-off's ``[frozen]`` ports and pin order against
              between the compact's macro rows, and 23 of them still land      stated positions, with the east pins 0.096 um apart between the macro    release 1.0's final DEF in the level's sign-off (run
              beside the north macros when scaled to the new edge. Release     rows                                                                     R13); the pin order table of ``mfp_compact``
              1.0's pin positions put 20 west pins above the 87.21 um die and
              three south pins beside the macro columns. Without them the pin
              placement orders pins only within each bus
FC-3 medium   Release 1.0's layout constraints time ``ring_in_*`` on           The level's layout constraints time the ring node's ports on ``vclk``    hold in ``shift`` at FF in the level's sign-off,
              ``ring_clk`` only, so their hold in ``shift`` at FF rests on     too, as the speed grade's do                                             with the ring inputs' worst hold in its record (run
              clock skew alone. It was +9.3 ps in release 1.0 and +3.9 ps on                                                                            R13)
              the speed grade's first route, with the same floorplan. The
              compact level builds new trees
FC-4 medium   The die of 11,316.5 um2 was 33.5 um2 under a goal of 11,350 um2, The goal is a die of at most 11,400 um2. The level freezes its core at   sign-off's goals (``die_area_um2``); the start
              and one more row adds 35.0 um2. The outline rule gives 316 rows  2,363 sites by 315 rows in its settings and states its measured start    measurement's ``core_size`` target
              once the area reaches 6,966 um2, and release 1.0's start                                                                                  (``make GRADE=mfp_compact measure-place``, in CI)
              measurement reads 6,979.6 um2, which gives a die of 11,370.5 um2
FC-5 low      Sign-off's power check took release 1.0's feed points from the   The feed points move into each level's configuration, and the compact    the level's IR figure, with its feed points stated
              configuration that all levels share. On the compact die they     level's are computed from its die                                        in its sign-off configuration (run R13)
              still land on straps of the right net, so the check would pass
              with feed points about 3 um off the assumed bump array
==== ======== ================================================================ ======================================================================== ====================================================

The plan had also expected timing to gain from the shorter wires. That is
no fault, but the plan was corrected, because the limiting paths are logic
(the worst lane path has about 5.5 ps of wire in 902 ps, record R06), so no
gain is expected.

Fresh review of the compact outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A further review read only the requirements, this specification and the
plan, recomputed the outline, the macro and pin positions, the densities and
the feed points from them, and stopped at five findings. It confirmed the
core, the die, the row thresholds, the macro columns and channels, the pin
counts and spans and the feed points. Each finding was answered in the
specification or by a run.

==== ======== ================================================================ ======================================================================== ====================================================
No.  Severity Failing case                                                     Fix                                                                      Covered by
==== ======== ================================================================ ======================================================================== ====================================================
CR-1 high     Scaled by release 1.0's ratio between the two measures (0.606    None needed in the settings. The placer reads the cells' area over the   run P05 (0.648 at the first placement, 0.667 at the
              against 0.55), the placer's density of the compact outline would free area directly, and read 0.648 at the first global placement and     second)
              be about 0.72 to 0.74, above the target of 0.70, so global       0.667 at the timing-driven one, below the target of 0.70. The
              placement would stop before stitching. The specification also    specification now gives the rows' area as the core less 2,652 um2 and
              gave the rows left to the cells as about 9,600 and 8,100 um2,    the placer's own figures
              where the core less 2,652 um2 gives 9,750 and 8,200 um2
CR-2 medium   The congestion risk had no pass criterion and no fallback, and   The specification states the criterion (global route no worse than       run P05 and the level's sign-off, run R13 (1
              the largest 3:2 core under the goal (316 rows by 2,373 sites,    release 1.0's two overflowed edges, detailed routing without violations) overflowed edge, no router violation, DRC clean); no
              die 11,398.8 um2) still starts at 63.5%, so the outline cannot   and the fallbacks in order: padding or partial blockages over the array, fallback was needed
              absorb congestion                                                the channel width and the macro columns' order, then the 316-row core
CR-3 medium   The pins were given as a rule, not as positions, and the rule    The specification gives the east pins' positions (40.908 + 0.096 i um, i the pin order table of ``mfp_compact``; sign-off's
              left ties open: the middle of the gap (43.608 um) lies half way  = 0 to 56, in release 1.0's order) and the rounding (to the nearest      ``[frozen]`` pins and pin order of the ECO'd layout
              between two tracks, and the snapping of the scaled north and     track, halves away from zero). The pin order table, generated from the   against the routed layout
              south pins was not defined                                       final DEF, lists every position, and the integration notes point to it
CR-4 medium   The tree's limits (insertion delay at most 400 ps, port          The specification states that release 1.0's tree limits hold for the     ``make GRADE=mfp_compact measure-final`` (run R13);
              registers and register-file clock pins within 30 ps of their     level. The integration notes give its insertion delays                   sign-off's port skew
              mean) were not carried over, with release 1.0's port skew 6.1 ps
              inside its limit and the east port registers in a narrower gap
CR-5 low      The ECO's ``[frozen]`` table was not defined. Release 1.0's      The ECO's configuration freezes ports, logic, clock tree, placement,     the ECO'd layout's sign-off with ``--release``
              ports and pin order alone would pass an ECO that moved a pin or  pins, pin order, outline and every metal and via layer to the level's
              a macro                                                          own routed DEF, with the locked limits and its own leakage goal
==== ======== ================================================================ ======================================================================== ====================================================

The review also named a case it could not build from the documents: two
scaled north or south pins on the same or adjacent tracks. The level's first
placement had such a pair, two ``ring_*`` pins on adjacent M5 tracks
(0.048 um apart, where release 1.0's closest north pins stood 0.096 um
apart). It routed without violations, but the pin placement now keeps each
pair of an edge at least as far apart as release 1.0's closest pair on that
edge, and the layout of run R13 has it.

Review of the status clear ECO
------------------------------

The plan of release 1.3 was reviewed before the change was written. The
review worked writes, reads, events in the write's own cycle, a second write,
the count at 15, each reset alone and both together at every step of the
handshake, and scan shift, and found the handshake, the Gray-code bound, the
reset arguments and the chain balance sound. Its five findings were fixed in
the plan before the RTL was written.

==== ======== ================================================================ ======================================================================== ====================================================
No.  Severity Failing case                                                     Fix                                                                      Covered by
==== ======== ================================================================ ======================================================================== ====================================================
SC-1 medium   With a write-1-to-clear count, the host reads 3, a record is     A write takes the written number off the count, stopping at 0, so the    ``status_cycle`` (read 3, write 3, one drop at every
              dropped one cycle later and the clear arrives about ten ring     host writes back what it read; the order error stays write-1-to-clear    ``vclk`` edge from 25 before to 70 after the write)
              cycles later: the count goes to 0 and one drop is never seen
SC-2 medium   The new request synchronizer and the held bits' paths into the   A constraints patch bounds the request to one ``vclk`` period and the    the level's sign-off: ``exceptions`` and
              count and error registers match no exception, so they are hold   held bits to two, each without hold and with its reason; the ECO repairs ``crossings``, hold in ``func`` and ``shift`` at FF
              checked in ``func`` at FF on coincident edges and miss by about  setup and hold on its new cells
              30 ps
SC-3 medium   The nearest leaf to ``u_cfg_cdc`` can be a window group's gated  The new registers join the leaf of ``u_cfg_cdc``'s status registers or   the ECO'd netlist's equivalence proof; the ECO
              clock: the new registers then clock only while the group loads,  the ring node's own leaf behind the test clock mux; the netlist patch    script's failing case with a leaf behind a lane's
              a write with the stream idle never completes and every later     and the ECO script both fail on a leaf behind a clock gate               clock gate
              write is refused
SC-4 low      A copy by register name rebuilds the whole read mux (about 220   The patch is cut where both netlists share a register or a net that the  the ECO's record (cells and nets added, removed and
              register bits) and the ``ring_in_data`` path, a few hundred      netlist patch proves equal, and the ring inputs' hold in ``shift`` at FF rerouted, ring inputs' hold before routing)
              cells, and that path's hold in ``shift`` holds by skew (+9.2 ps) is checked before routing
SC-5 low      The leakage goal used release 1.0's 0.854 mW, which sign-off     The goal is release 1.0's ECO'd figure at full precision from its        the level's sign-off goals
              read as 0.8545 mW, so even a perfect ECO that adds 0.0001 mW     sign-off plus the added cells' leakage less the removed cells'
              fails it
==== ======== ================================================================ ======================================================================== ====================================================

Fresh review of the status clear ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A further review read only the requirements, the plan, the interface
specification and this specification, worked cases at both clocks and
stopped at five findings. Each is answered in the specification or by a test.

==== ======== ================================================================ ======================================================================== ====================================================
No.  Severity Failing case                                                     Fix                                                                      Covered by
==== ======== ================================================================ ======================================================================== ====================================================
SR-1 high     The host reads a count of 10, ``vrst_n`` clears the count, a     None in the design: the ring node cannot see a video reset without a     none: a rule for the host, in the interface
              malformed record counts 1, and the host's write of 10 takes that crossing of its own, and the plan keeps ``vrst_n`` clearing both fields. specification
              later drop off; two hosts writing back the same read lose drops  The interface specification states that one host writes
              the same way                                                     ``STREAM_STATUS``, and that it writes back only a value read since the
                                                                               last ``vrst_n`` reset
SR-2 medium   At a count of 15, drops after the host's read are not held, so   The interface specification states that a count read as 15 holds no drop ``status_write`` (count held at 15, drops between
              writing back 15 clears them, where the specification promised    after it, and that the promise holds below 15                            the read and the write, written back)
              that later drops stay counted
SR-3 medium   After a ``vrst_n`` reset, the written bits could apply after the The specification states that the synchronizers have no reset, so a      ``status_resets`` (``vrst_n`` at every ``vclk`` edge
              first record's drop and take it off the cleared count, if the    request held through the reset applies on the second ``vclk`` edge after from 3 before to 80 after the write, with a drop in
              request synchronizer were reset                                  the reset ends, before the first record can end                          the first record after the reset)
SR-4 medium   The reason given for the held bits' two-period bound claimed     The reason now counts from the launch edge: the bits apply on the fourth the level's sign-off (the bound timed in ``func`` at
              three cycles after they settle, which holds for neither reading  ``vclk`` edge after the request is captured, at least three periods      SS and FF)
              of the apply cycle                                               after the ring edge that launched them, so the bound leaves one period
SR-5 medium   Both new exceptions drop hold checks, and in ``shift`` the ring  None needed: the exceptions stand in the functional constraints only.    the level's sign-off, hold in ``shift`` at FF; the
              node runs on ``vclk``, so an unchecked short path would corrupt  The shift constraints time every path with hold, and the ECO repairs     ECO script's check of the ring inputs before routing
              scan capture                                                     hold in ``shift`` at both corners
==== ======== ================================================================ ======================================================================== ====================================================

The review also noted that the plan's "about ten flops" counts 13 of its own
list; the change has 14 with ``status_busy``. The chain balance is read as
the longest chain against the shortest.

SR-1 is fixed in release 1.5, whose video reset flag refuses a status write
carrying a value read before a ``vrst_n`` reset (section Review of the video
reset flag plan). In releases 1.3 and 1.4 it stays a rule for the host.

Review of the spare cell plan
-----------------------------

The plan of release 1.4 (specification, section Spare cells, release 1.4)
was reviewed before the insertion was written. The review read the
requirements, the plan, the sign-off command's notes on frozen layouts, ECOs
and spares, and the kit's LEF and Liberty with release 1.3's measured
figures. It recomputed a cluster (14 cells, 1.516 um2, about 12 nW at SS)
and the total (about 0.1% of release 1.3's leakage), found the grid's count
and reach, the spares' share of cells and area and the 0.5% budget sound,
and found four faults. The plan was corrected for each.

===== ======== ================================================================ ======================================================================== ====================================================
No.   Severity Failing case                                                     Fix                                                                      Covered by
===== ======== ================================================================ ======================================================================== ====================================================
SP-1  high     Fill and decap cells have no M2, so release 1.3's router ran     A site is taken only if no existing M1, M2 or V1 shape lies within the   the stage's site rule and router check; run R18's
               signal wires over the whitespace, while ``SDFHx1`` has M2 pins   end-of-line clearance of the cell's own shapes and every signal pin      ``routing``, ``drc`` and ``lvs`` checks and its
               or obstructions on five of the six M2 tracks of its row and the  keeps a landing track. A cluster that finds no such sites within 4 um    count of 132 nets rerouted, the tie nets alone
               B pins of ``AOI22xp5`` reach three M1 tracks only. A spare       moves. Every existing net is held while the tie nets are routed, and the
               placed by site occupancy alone lands under an existing wire and  router's check runs before fill
               shorts to it, and with no existing net rerouted the short stays
SP-2  medium   The strip between the macro rows is about 40 x 21 um inside the  Six clusters in the strip, in two rows of three                          the spare map's reach in run R18: 8.91 um in the
               halos. With one or two clusters on its centre line, a corner                                                                              west area (a register to cluster ``0_1``), 8.29 um
               register lies 15 to 23 um from a spare, beyond the plan's 9 um                                                                            in the strip (to ``s0_0``)
SP-3  medium   A change of this function lands in the ring node and the status  Four ring clusters, 4 um west and east of the ring node's and the status the spare map's counts in run R18: 12 flops and 6
               logic, as release 1.3's did, and only one or two grid clusters   logic's registers, each with two more flops, one more XNOR2 and one more XNOR2 within 10 um of the ring node, 10 and 5 of the
               lie within 9 um there, so such a change would draw flops and     AOI22                                                                    status logic
               XNOR2 from clusters 20 to 25 um away
SP-4  low      A goal of 1.005 times release 1.3's leakage allows 4.27 uW,      The goal is release 1.3's figure at full precision plus the spares'      the goal, 0.8555916 mW, met in run R18; the spare
               while the spares add 0.76 uW, so every input at its worst state  leakage at their tie states, rounded up at 1e-7 mW. The spare map states map's tie check (case ``spare_map_wrong_tie``)
               (1.47 uW) would still pass and a wrong tie would go unseen       each input's tie level and each cell's threshold, and checks both
===== ======== ================================================================ ======================================================================== ====================================================

Fresh review of the spare cell plan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A further review read only the requirements, the interface specification,
this specification and the plan, with the kit's LEF and Liberty at SS, TT
and FF, and stopped at five findings. It confirmed the grid, the strip, the
count of 940 cells, their area (103.9 um2) and the scan balance, and found
that the kit has no antenna rules, so a metal-only change never needs a
diode. Each finding is answered in the specification or by a check.

===== ======== ================================================================ ======================================================================== ====================================================
No.   Severity Failing case                                                     Fix                                                                      Covered by
===== ======== ================================================================ ======================================================================== ====================================================
SR4-1 high     A later change uses two spare flops by the ring node as new      Ring clusters are named ``ring_0`` to ``ring_3``, outside the grid's     cases ``spare_flop_renamed`` and
               registers. Exempted by name alone, a used spare left off its     indices, and the stage stops on a name already in the design. The spare  ``spare_clock_open`` in ``spare-scan-negative``,
               chain, with SE and SI still tied or no reset term, would still   map fails on a spare input off its own tie net or a connected output.    ``spare-fourstate-negative``,
               pass the checks, and constraints that find registers by name     The scan shift, four-state and layout checks take a ``spare_*`` flop as  ``spare-floorplan-negative`` and
               (the status request's crossing bound) would match nothing. Ring  a spare only while a tie-low cell alone drives each of CLK, D, SE and SI ``spare-measure-negative``; ``spare-map-negative``
               clusters named after the nearest grid position would clash       and QN is open. The integration notes say that a used spare is renamed
                                                                                to its register's name, after which every check treats it as a register
SR4-2 medium   The tie rule named no corner. For five of the nine cell types    The corner is SS, the sign-off's leakage corner, and                     run R18's power table: every spare at its planned
               the lowest-leakage state differs between TT and SS, and for      ``eco/spare/spare_cells.py`` takes every level from the SS Liberty. The  value
               ``SDFHx1`` CLK high leaks less at every corner                   flops stay low as the plan fixes them, which costs 69 nW at SS over the
                                                                                140 flops against CLK high (2,514.46 against 3,010.71 pW each)
SR4-3 medium   The goal is rounded up at 1e-7 mW (100 pW), more than a wrong    The rounding leaves 14.6 pW at SS, below the smallest change of one      run R18's leakage, 0.8555915853510314 against
               tie moves most cells at TT, and the unknown state of a flop that wrong tie (63.4 pW). The flops are counted in the state in which         0.8555916 mW; case ``spare_map_wrong_tie``
               never clocks moves its leakage by 984.6 pW at SS, so the flops'  sign-off's power analysis reads a register that never clocks, QN at 1.
               part of the goal was undefined                                   The spare map checks each input's tie level directly
SR4-4 medium   About 18 to 20 flops and 58 to 68 logic cells lie within 10 um   None in the mix, which is the plan's. Within 10 um of the ring node are  the spare map's counts in run R18; Known weaknesses
               of the ring node and ``u_cfg_cdc``, and a change the size of     12 flops and 6 XNOR2, and of the status logic 10 and 5. A change the     below
               release 1.3's needs about 60 cells and 14 flops, with 7 to 10    size of release 1.3's would use most of the logic in reach and take some
               XNOR2, so it would use all the logic in reach                    cells from clusters 10 to 20 um away. Kept as a known weakness
SR4-5 low      At 35% RVT, 940 RVT spares among about 41,000 cells would raise  None needed. The block is 99.42% RVT, so 940 RVT spares move the RVT     run R18: 99.43% RVT with the spares, 99.42% without,
               the RVT share by about 1.5 points, where the plan expected the   share by about 0.01 point. The record gives the mix with and without the as in release 1.3
               mix to stay within a hundredth of a percent                      spares
===== ======== ================================================================ ======================================================================== ====================================================

Review of the video reset flag plan
-----------------------------------

The plan of release 1.5 (specification, section Video reset flag, release
1.5) was reviewed before the RTL was written. The review read the
requirements, the plan and the sections it builds on, release 1.3's
interface specification, ring node, crossing and patch, the spare layout's
record and map, and the sign-off command's notes on frozen layouts,
equivalence and ECOs. It worked every step of the status write's handshake
under each reset alone and together, recomputed the spares in reach, the
chain lengths and the leakage, and found five faults. The plan was corrected
for each.

===== ======== ================================================================ ======================================================================== ====================================================
No.   Severity Failing case                                                     Fix                                                                      Covered by
===== ======== ================================================================ ======================================================================== ====================================================
RF-1  high     The first plan refused the first status write after a video      Bit 5 is carried with the written bits as a sixth held bit. A write is   ``flag_cases`` (write-back of a value read after the
               reset whatever it carried. After a reset the host reads 0x2A and refused only when the flag is set and its bit 5 is 0, a refused write    reset, of one read before it, power-up read of
               writes it back: nothing comes off, so eight more drops take the  leaves the flag set, and a write that takes effect clears it. Two resets 0x20); ``flag_host`` (a host of release 1.3 through
               count to 15 with three not held, and the host logs 25 for 18     between a read and its write-back stay a rule for the host               random resets and drops, scoreboard); unit bench
               drops                                                                                                                                     ``mfp_cfg_cdc_flag``
RF-2  medium   Sign-off counts cells by name, and constraints and crossing      Each used flop takes its register's name, the ``[frozen]`` except list   run R20: ``frozen`` (cells added 5, removed 5, none
               rules find registers by name, so a renamed spare flop counts as  names it by both names with the reason, and the spare map shows every    moved or resized), ``exceptions`` and ``crossings``;
               added and removed, and one left with its spare name matches no   used cell with release 1.4's master, place and orientation               ``resetflag-map`` and ``resetflag-map-negative``
               rule
RF-3  medium   One chain alternates between ring node and ``vclk`` registers    The flag goes between ``dropped_gray[2]`` and ``dropped_gray[0]`` on its ``resetflag-paths`` on run R20: every new hop's hold
               near the status logic, and a hop from a ring flop to a ``vclk``  own leaf, and each ring flop between two ring node registers on the ring in ``shift`` at FF; ``scan-shift-eco`` through every
               flop misses hold at FF in ``shift`` by up to about 100 ps, more  node's leaf. The ten new hops are timed in ``shift`` at FF before sign-  chain
               than a spare ``BUFx2`` gives                                     off
RF-4  low      A goal that adds each used spare's largest leakage less its tie  The goal is release 1.4's figure less the used spares' leakage at their  ``resetflag-goal`` and ``resetflag-goal-negative``
               state allows about 5 nW, fifty times the smallest wrong tie      tie states plus their leakage in the level's power table, rounded up at  on run R20; ``resetflag-map-negative``
               among the other spares (63.4 pW), so such a fault would pass     1e-7 mW, and the spare map keeps its tie check
RF-5  low      At a reset the Gray count jumps by several steps as the flag     The flag passes one more ``ring_clk`` stage before it is read; the       ``flag_timing`` (``vrst_n`` released at each ring
               rises. Bits launched up to a ``vclk`` period apart, each         interface specification derives that one is enough, and the fresh        phase, a read in each following ring cycle, each
               resolving a ring cycle late, let a read show bit 5 at 1 with a   review's SR5-1 adds a mask for the cycle between the two copies          written back); the equivalence proofs of the mapping
               count from before the reset, whose write-back would take effect
===== ======== ================================================================ ======================================================================== ====================================================

Fresh review of the video reset flag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A further review read only the requirements, the interface specification,
this specification and the plan, worked cases cycle by cycle at both clocks
and stopped at five findings. It could not break the one-stage argument in
the direction it was made, and found the handshake under each reset, a host
of release 1.3 and the events in a write's cycle sound. Each finding is
answered in the specifications, the RTL or a run.

===== ======== ================================================================ ======================================================================== ====================================================
No.   Severity Failing case                                                     Fix                                                                      Covered by
===== ======== ================================================================ ======================================================================== ====================================================
SR5-1 medium   With the delay stage alone, a drop counted eight ``vclk`` cycles The count and the error are masked while the synchronized flag and its   ``flag_timing``; the mutants
               after a reset reaches the synchronizer's output in the same ring delayed copy differ, with one ``XNOR2xp5`` and one ``NAND2xp5`` on the   ``mutant_flag_change_dropped`` and
               cycle as the flag, so one read shows it with bit 5 at 0. Its     busy term of the read. The RTL was changed before the layout             ``mutant_flag_read_from_sync`` against the patched
               write-back is refused, and the next read shows it again with bit                                                                          bench
               5 at 1: the host counts it twice
SR5-2 medium   While the flag is already set, a further reset does not change   None in the design: a mask on any change of the count takes four flops   none: a rule for the host; the bench's synchronizer
               it, so a read in the next two ring cycles can show a count       and four ``XNOR2xp5`` of the ten flops and five left by the ring node.   resolves every bit on time, so no run shows it
               mixing Gray bits from before and after the reset with bit 5 at   The interface specification states the case and the window, as for       (Known weaknesses)
               1, and its write-back takes effect                               release 1.3
SR5-3 low      A ``vrst_n`` reset during the handshake lets the write apply     The interface specification states the exception; the count shown is the ``flag_resets`` (``vrst_n`` at each cycle of the
               again after the reset, and its second clear of the flag can      one after the reset                                                      handshake)
               reach the delay stage after bit 3 has fallen, so bit 5 reads 1
               for up to two ring cycles after completion
SR5-4 low      Outcomes stated wrongly or not at all: the first read after both Each is stated in the interface specification: 0x20 plus the drops since ``flag_resets``; unit bench ``mfp_cfg_cdc_flag``
               resets, a refused write with an event in its cycle, the two      ``vclk`` left reset, the event counted, a refusal seen at the next read,
               meanings of refused, the read lag of bit 5 and the cycle in      five ring cycles, no later than the first transfer's cycle
               which a write applies again after a reset
SR5-5 medium   The specification had no section for release 1.5, so the         Section Video reset flag, release 1.5 of the specification names them,   run R20: ``crossings`` and ``slack`` (the bounds),
               premises of the delay stage's argument (the count read straight  with the registers, spares, mapping, ECO method and sign-off             ``equiv``
               from the synchronizer, the one-period bound on the flag's path,
               bit 3 as a register) were written nowhere
===== ======== ================================================================ ======================================================================== ====================================================

Faults found at the ports after release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three faults were found at the ports of release 1.5, of the speed grade and of
``LANES`` = 4. Their units are the same in every release, so each was mended in
``rtl/``, ``rtl/fast/`` and the patched copies of releases 1.3 and 1.5, and each
has a directed run of the patched bench that fails on the RTL before its mend.

===== ======== ================================================================ ======================================================================== ====================================================
No.   Severity Failing case                                                     Fix                                                                      Covered by
===== ======== ================================================================ ======================================================================== ====================================================
PF-1  high     A slot with ``CUR_DIST`` outside -31 to 31 (-51, 40, 127, -128)  Stage 1 of the lane marks an entry usable only with ``CUR_DIST`` in -31  ``distance`` (686 errors before); the locked run
               was projected with the numerator clipped to 31, where the        to 31 and takes ``n = CUR_DIST``. The reference model skips such a slot  ``values``; lane unit benches (directed cases at
               standard's projection test lands nothing                                                                                                  31, -31, 32, -32, 40, -51, 127, -128)
PF-2  high     Legal tiled orders ended with status 4: a one-column tile whose  With a needed record absent and all eight places complete, the search    ``tile_search`` (53 errors on the RTL before: unread
               unread later bands fill the ring before the next tile's records, retires the oldest record of the active frame that the request neither   later bands of a one-column tile, of a wide tile and
               a 128 x 128 frame whose superblocks get no request, a stream     needs nor keeps, wherever it stands, and otherwise waits for the stream  of a 128 x 128 superblock row, random tiled frames,
               error beside them, and a source that pauses at a full ring for   however long it pauses. A full ring whose every record is needed or      a 6,000-cycle pause); the locked run ``errors``
               more than 2,047 search steps                                     kept, which a legal order never reaches, ends on an offered record. The
                                                                                choice is registered in the evaluation step, so search and retire times
                                                                                are unchanged
PF-3  high     A ``vrst_n`` reset in the two to three ring cycles between the   The ``vclk`` half of the handshake is cleared by the ring reset alone;   ``commit_window`` (27 errors before: ``vrst_n``
               ring node dropping its request and the commit completing cleared ``RING_STATUS`` bit 0 crosses to ``vclk`` and ``vrst_n`` drops the       swept in ring cycles at two low times, three read
               the pending setup while the host saw the commit complete; the    pending setup only when no commit is in progress; a ring reset during    phases); the locked runs ``commit_reset``,
               frame start then waited for ever                                 ``vrst_n`` or before a met commit completes drops it                     ``resets`` and ``reset_min``; four-state runs
PF-4  medium   From a power-up state that looks like a commit that ``vrst_n``   A ring reset that reaches the ``vclk`` domain within 16 cycles after     ``make reset-min-starts`` (the locked run
               met, a ring reset that falls after ``vrst_n`` has risen (the     ``vrst_n``'s reset ends still drops the pending setup, as both resets    ``reset_min`` from 40 random start states: 1 failed
               locked run ``reset_min`` lets it fall up to 15 ns after          together would                                                           before on releases 1.0, 1.3 and 1.5, none after);
               ``vrst_n``) no longer dropped the setup that the power-up state                                                                           sign-off's gate-level ``reset_min`` (run R24)
               left, and the first frame start took it (run R23, gate level)
===== ======== ================================================================ ======================================================================== ====================================================

The locked run ``errors`` sends a frame without record (0, 7), whose band 0
has no record right of it. The search for column 6 retires band 1's records
as they fill the ring, as it would a tile's unread later bands, and ends with
status 4 when the next frame's first record is held; the rest of the frame
may get status 4 as well, and the next frame is answered in full.

Known weaknesses
----------------

The bench predicts status 4 only in directed cases, since it does not
model the record search. For a request that goes back to an earlier band
with the ring not full, it accepts either the model's answer or status 4 for
the requests that follow, as the interface specification allows. Two mutants
of release 1.0's last draw survive: the register file's write clock inverted, and one
bit of a lane's last-block compare held at 1, which no source position of the
bench's frames reaches.

From a power-up state, a request with ``req_first`` set that arrives after
the ``vrst_n`` reset and before a ring reset that follows it can still take
the setup that the power-up state left (PF-4); the locked runs send none
there. The ring reset also drops a commit that was acknowledged in that
gap, which the host cannot have seen complete.

A commit whose ``RING_STATUS`` bit 0 falls within two ``vclk`` cycles of the
fall of ``vrst_n`` can keep or lose its setup (PF-3), and a read of bit 0
cannot tell the host which.

A needed record that the stream never sends, or whose beats a malformed
record takes in (after a missing or early ``ms_tlast``), cannot be told from
a tile's unread later bands when no held record lies in its band right of
the needed and kept columns (PF-2): the search retires what follows until
the next frame's first record, so the rest of that frame's requests may get
status 4, as the interface specification states.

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

The status write's directed runs (``status_write``, ``status_cycle``,
``status_resets``) form an extra bench of the patched bench, since a bench
may have twelve runs and the locked bench fills them. Sign-off counts an
extra bench for coverage and mutants outside ``--release`` only, so at a
release the status logic's mutants rest on the twelve runs, whose only check
of the change is the ring test's write to a clear ``STREAM_STATUS``. In the
release run R16 one such mutant survived, ``status_bits[3:0] >
dropped_count`` stuck at 1 (a write clears the whole count), which the
directed runs catch (run R15). Of the mutants written for the directed runs,
one survives them: an order event lost in the write's own cycle when bit 4
clears the error. At the ports it cannot be told from an order event that
reaches the register one cycle later, since the specification gives neither
the write's cycle nor an event's latency from the ports. A unit bench of the
write's ``vclk`` side on the patched copy
(``tests/unit/mfp_cfg_cdc_status_tb.sv``, ``make GRADE=mfp_status
status-unit``) drives a drop and an order event into it in one cycle at each
offset of the handshake and checks that both meet the write in the same
cycle, writes every count with every number, and checks one write per
request and both resets. ``make GRADE=mfp_status status-unit-negative``
runs it on both mutants (``tests/cases/mutant_status_order_event_lost.sed``,
``mutant_status_count_taken_all.sed``), and both are caught (commit
371c16d; CI runs both targets). The release bar still counts only the
locked runs, so the compare mutant survives there. Writing the directed runs also
showed that the locked bench's ``reset_min`` start case begins the
``ring_rst_n`` pulse up to 15 ns after the 4 ns ``vrst_n`` pulse began, so
the two low times need not overlap, as the interface specification asks of
both resets together (section Resets); its runs pass, and the locked bench
is left as it is.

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

The spares in reach of the ring node and the status logic are the plan's
mix: 12 flops and 6 XNOR2 within 10 um of the ring node and 10 and 5 of the
status logic (run R18). A change the size of release 1.3's, about 60 cells
and 14 registers, would use most of the logic there and take some cells from
clusters 10 to 20 um away, with longer wires to time. The spare flops keep
CLK tied low as planned, although CLK high would leak 69 nW less at SS over
the 140 flops. Release 1.5's spare map takes a used spare as the mapping
states it and keeps it in its cluster's mix.

Sign-off's draw of mutants on release 1.5's RTL (run R20) holds 31, one of
them proved equivalent; of the other 30 the locked bench and the extra runs
catch 28, and the two survivors are release 1.0's register-file write clock and lane last-block
bit. At ``--release`` only the locked runs count, and they leave a third,
release 1.3's ``status_bits[3:0] > dropped_count`` stuck at 1, which
``status_write`` catches. The draw holds no mutant of the flag's own logic;
those are the 23 cases ``tests/cases/mutant_flag_*.sed``, of which the unit
bench and the flag runs catch all but the two below.

Release 1.5 leaves 10 spare flops and 5 ``XNOR2xp5`` within 10 um of the ring
node and 5 and 4 of the status logic, so a further change there of more than
a few registers would draw on clusters farther away (record R20). Two
mutants of the change survive every bench (``mutant_flag_held_bit_not_reset``
and ``mutant_flag_change_rise_only``): the sixth held bit is loaded with
every request and read only while the request is high, so its ring reset
cannot be seen at the ports, and the flag falls only while ``RING_STATUS``
bit 3 already masks the count, or after a reset during the handshake when
the count does not move. The bench checks the delay stage by the order in
which bit 5 and a new count first appear, since its synchronizers resolve
every bit on time; it would also accept two delay stages, and no run shows
the mixed count of SR5-2. The leakage goal follows the plan's formula, which
leaves out the existing cells whose pins the change moved; they leak
0.941 nW less than in release 1.4, so the layout lies 0.956 nW below the
goal, and a wrong tie among the unused spares (63 pW or more) is caught by
the spare map's tie check rather than by the goal.
