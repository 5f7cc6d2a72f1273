R25: the record search for every legal order, and make signoff of all six levels
================================================================================

Run R24 left two things open: the record search still ended with status 4
in legal tiled orders whose tile had unread later bands, and the layouts
had not been through ``make signoff``, so the project's own scan shift,
four-state, scan balance and port-register skew checks had not run on
them, and the compact outline had no release run.

The search
----------

On the RTL of R24, a full ring retired only a record in an earlier band,
left in the request's band, or passed by the stream's return to a lower
band. A tile of one superblock column and six bands (interface
specification input E) filled the ring with its unread bands 1 to 3 before
the next tile sent the record that the next tile's first request needed;
none of them qualified, and the offered record of band 4 ended the search
with status 4. A source pause of more than 2,047 search steps at a full
ring ended it the same way.

In a legal order a needed record that has not arrived comes before every
record that only later requests read, so any held record of the active
frame that the request neither needs nor keeps is read by no later request.
The search now retires the oldest such record, wherever it stands, and
waits for the stream however long it pauses; a full ring whose every record
is needed or kept still ends on an offered record. The ingest's return
mark, the places' passed bits and the 11-bit wait counter are gone. A band's
last record that the stream never sends now lets the rest of its frame get
status 4, as the locked run ``errors`` allows, and the next frame is
answered in full.

The run ``tile_search`` gained four cases and a longer pause:

==================================== ============================================================
Case                                 Frame and order
==================================== ============================================================
``tile-search-unread-bands``         64 x 64, 24 x 48 units, tile columns {0} and {1, 2}; tile 0
                                     read in band 0 alone, tile 1 in every band
``tile-search-unread-wide``          64 x 64, 64 x 24 units, tile columns {0 to 5} and {6, 7};
                                     tile 0 read in band 0 alone
``tile-search-sb128-rows``           128 x 128, 48 x 32 units, a tile column per superblock; of
                                     tile 0 only superblock (0, 0) read
``tile-search-random``               three batches of two random frames with two to four tile
                                     columns and half their superblocks unread
``tile-search-pause``,               the stream held for 6,000 cycles (was 2,000) at a full ring
``tile-search-sb128-pause``
==================================== ============================================================

On the RTL before the change the run gives 53 errors (status 4 for the
first request of the next tile and the rest of its band, in each of the
new cases, and both pauses); after it, none, on release 1.0's and the speed
grade's RTL. With ``LANES`` at 4 the values all match after the change (71
errors before); the eight misses left are the bench's load time check,
which counts on two lanes. The twelve locked runs pass on both RTLs with the
locked bench, whose case ``errors-order-missing`` now allows status 4 for
the rest of the frame and sends another frame after it.

The layouts
-----------

Every level was laid out again on a clean clone of commit 4d18b3d, with the
flow at ``make signoff``'s four threads. Release 1.5's mapping onto release
1.4's spares failed at first: the template's clusters 3_6 and 4_6 lay 33 to
38 um from the status registers of the rebuilt layout, beyond the mapping's
32 um. The template now takes the held bit, the delay stage and their gates
from cluster 6_6 and the inverted take term from 5_6. The ECO then left
three end-of-line violations on M2 between the flag and the write-taken net
at the A pins of the flag's next-state ``OAI22xp5``, after 46 rounds of the
router; with those two nets on the B pins and the reset on both A pins it
routes clean. The held bit's path from ``ring_in_data[5]`` then missed hold at FF, and a spare ``BUFx2`` of cluster 6_6 now delays it. The derived mapping uses 22 spares, moves 17 pins, and the
mapped netlist equals the synthesized patched RTL (16,485 endpoints in
simulation, the 106 that the change reaches proved).

Leakage goals and the figures of ``runs/signoff.csv`` were set from
partial runs (``--only power,design,size,placement,routing,slack,
constrained,exceptions --record``) of each hand-off layout, one clone per
level, before ``make signoff``. The rows of the layouts before their
leakage ECOs (``mfp``, ``mfp_fast``, ``mfp_compact``), which ``make
signoff`` no longer signs off, are R24's.

================== ============= ================= =======================================================
Level              Leakage (mW)  Goal (mW)         Source of the goal
================== ============= ================= =======================================================
1.0, mfp-eco       0.8539253     at most 0.874     outline goal, unchanged
1.3, mfp-status    0.8543242     at most 0.8543242 release 1.0's 0.8539253 and the ECO's cells
1.4, mfp-spare     0.8550864     at most 0.8550864 release 1.3's 0.8543242 and the spares' planned leakage
1.5, mfp-resetflag not kept      at most 0.8550943 release 1.4's 0.8550864 and the 22 used spares
1.1, mfp_fast-eco  0.8628760     at most 0.908     the grade's routed layout, 0.9072499
1.2, mfp_compact   0.8482047     at most 0.879     outline goal, unchanged
================== ============= ================= =======================================================

make signoff
------------

``make signoff`` ran on a clean clone of commit e4ae3ac from 10:27 to
12:52, on the layouts built in that clone (make's stamps held them). Each
level signed off its hand-off layout with ``--release``, the sign-offs
taking turns:

================== ============== ========= ============ ========= =========== ========== ======== =====================================
Level              Sign-off       Setup SS  Hold FF      Port skew Insertion   Leakage    IR drop  Level's steps (own checks)
                                                         SS        SS, FF      (mW, est.) (est.)
================== ============== ========= ============ ========= =========== ========== ======== =====================================
1.0, mfp-eco       PASS, 31       +22.0 ps  +9.6, +4.8   23.4 ps   256.1/137.9 0.8539253  1.47%    15 passed, 2 failed (measure-final,
                                                                                                   measure-eco)
1.1, mfp_fast-eco  PASS, 31       +21.5 ps  +13.3, +13.4 24.3 ps   246.6/144.4 0.8628760  1.63%    16 passed
1.2, mfp_compact   PASS, 31       +17.2 ps  +12.2, +12.6 37.4 ps   240.4/144.2 0.8482047  1.57%    15 passed, 2 failed (measure-final,
                                                                                                   measure-eco)
1.3, mfp-status    PASS, 31       +22.3 ps  +10.0, +2.7  (as 1.0)  (as 1.0)    0.8543242  (as 1.0) 14 passed, 2 failed
                                                                                                   (equiv-eco-negative, measure-eco)
1.4, mfp-spare     PASS, 31       +24.2 ps  +9.6, +2.9   (as 1.0)  (as 1.0)    0.8550864  (as 1.0) 16 passed, 2 failed
                                                                                                   (equiv-eco-negative, measure-eco)
1.5, mfp-resetflag FAIL           not read  not read     not read  not read    not read   not read 26 passed, 3 failed
================== ============== ========= ============ ========= =========== ========== ======== =====================================

Hold is given for ``func`` and ``shift``. The failed steps:

* ``measure-final`` and ``measure-eco`` (the project's clock measurement):
  the register-file clock pins must arrive within 30 ps of the flops' mean
  arrival (specification, Clock tree). On release 1.0's layout and every ECO
  level built on it, the write clock of ``sram[0]`` arrives 38.2 ps before
  that mean at SS (10.3 ps at FF); on the compact outline the worst pin is
  75.6 ps early at SS and 39.8 ps at FF, and its port registers spread
  40.9 ps from their mean at SS (19.0 ps at FF). The speed grade meets both.
  All twelve register-file buffers of release 1.0's layout hang on the net
  of one leaf buffer, ``clknet_leaf_1_vclk``, whose other loads are clock
  gates and the test clock mux, so they start from an early point of the
  tree. Sign-off's timing, which counts the real arrivals, is met.
* ``equiv-eco-negative`` of releases 1.3 and 1.4: the failing case edited a
  gate, ``eco_c_159``, that the ECO built on the current layout no longer
  has, so the edit changed nothing and the check stopped. The case now
  names ``eco_c_122``, the gate that drives the order error register in
  this ECO, and fails the proof as it should on both levels.
* release 1.5: ``resetflag-mapping-negative`` (the case without spare
  inverters expected a split gate, which the derived mapping does not make),
  the sign-off run, whose coverage build of the bench failed in the
  simulator's C++ compile (duplicate symbols in the assembler, the initial
  block's function holding 44,354 lambdas), and ``measure-eco`` as above.

The scan shift simulation through all twelve chains, the four-state runs,
the scan balance (628 to 629 flops a chain, 0.16%, on releases 1.0 and the
compact outline; up to 646, 2.79%, on the ECO levels), the start
utilization (56.87%, 58.51% and 64.98%) and the Vt mix passed on every
level where they ran.

Release 1.5's bench then took its aiming helpers into a class (43,228
lambdas, below release 1.3's 43,944, which builds), and its mapping cases
apply only where they can fail. The partial run's leakage of release 1.5
set its goal and was not kept in this record. Record R26 follows.
