Interface of mfp
================

The block answers gather requests for the AV1 projected motion field. For
each 8x8 block that the motion vector predictor asks about, it returns the
saved motion vector that the sequential projection of the AV1 Bitstream and
Decoding Process Specification (section 7.9, motion field estimation process)
leaves at that position last. Saved motion arrives on a stream, one column
record at a time, and the frame setup arrives on a register ring.

Everything in this document is seen at the ports. Cycle counts are in
``vclk`` cycles unless a ``ring_clk`` cycle is named.

Ports
-----

All ports except the ring ports are sampled and driven on the rising edge of
``vclk``. Ring ports use the rising edge of ``ring_clk``.

================== ===== ===== ===== ==================================================
Port               Dir   Width Edge  Function
================== ===== ===== ===== ==================================================
``vclk``           in    1     south video clock, 1.0 GHz, 1.1 GHz in ``mfp_fast`` (scan shift clock in mode ``shift``)
``vrst_n``         in    1     south ``vclk`` domain reset, active low, asynchronous at the pin
``ms_tdata``       in    128   west  four saved-motion entries, entry 0 in bits 31:0
``ms_tvalid``      in    1     west  stream beat valid
``ms_tready``      out   1     west  stream beat ready
``ms_tlast``       in    1     west  last beat of a record
``ms_tuser``       in    17    west  record tag, on every beat
``req_valid``      in    1     east  request valid
``req_ready``      out   1     east  request ready
``req_row``        in    10    east  destination row in 8x8 units
``req_col``        in    10    east  destination column in 8x8 units
``req_first``      in    1     east  first request of a frame
``rsp_valid``      out   1     east  response valid
``rsp_ready``      in    1     east  response ready
``rsp_data``       out   32    east  response word
``ring_clk``       in    1     north ring clock, 100 MHz, asynchronous to ``vclk``
``ring_rst_n``     in    1     north ring domain reset, active low, asynchronous at the pin
``ring_in_valid``  in    1     north ring byte valid from the previous node
``ring_in_data``   in    8     north ring byte from the previous node
``ring_out_valid`` out   1     north ring byte valid to the next node
``ring_out_data``  out   8     north ring byte to the next node
``scan_en``        in    1     south scan shift enable
``scan_mode``      in    1     south test mode, selects ``vclk`` for the ring domain
``scan_in``        in    12    south scan chain inputs
``scan_out``       out   12    south scan chain outputs
================== ===== ===== ===== ==================================================

Every handshake follows AXI4-Stream rules. A transfer takes place on a rising
edge at which valid and ready are both high. A source must hold valid and its
data until the transfer. ``req_ready`` and ``ms_tready`` are register outputs
and never depend combinationally on an input. ``rsp_valid`` and ``rsp_data``
are register outputs.

In functional mode ``scan_en`` and ``scan_mode`` must be 0 and ``scan_in`` is
ignored. The ``scan_out`` values are not specified in functional mode.

Geometry
--------

Positions are in 8x8 units. A frame is ``W8`` units wide and ``H8`` units high
(1 to 1024 and 1 to 544). A band is eight rows of units (64 pixels), and a
column is eight columns of units (one 64 x 64 superblock column). Band ``b``
holds rows ``8b`` to ``8b+7``, and column ``c`` holds unit columns ``8c`` to
``8c+7``. The frame has ``NB = ceil(H8/8)`` bands and ``NC = ceil(W8/8)``
columns.

Saved-motion entries
--------------------

=========== ===========================================================
Bits        Field
=========== ===========================================================
31:29       reference frame of the saved vector (0: not saved, 1 to 7: LAST to ALTREF)
28          reserved, ignored
27:14       row component, signed, 1/8 pel
13:0        column component, signed, 1/8 pel
=========== ===========================================================

An entry is treated as not saved when its reference frame is 0, or when either
component lies outside -4095 to 4095. The standard's storage process never
saves such a vector (REFMVS_LIMIT), so this changes no result for a legal
stream.

Stream records
--------------

Saved motion is sent as column records. A record holds one column of one band
of the reference frames' saved motion, for every reference slot that the
frame's setup enables.

The tag on ``ms_tuser`` is carried on every beat of a record:

======= ==============================================================
Bits    Field
======= ==============================================================
1:0     reference slot of this beat (0 to 2)
8:2     column ``c`` (0 to 127)
15:9    band ``b`` (0 to 67)
16      set on every beat of the first record of a frame
======= ==============================================================

A record carries, for each enabled slot in ascending order, 16 beats. Beat
``k`` of a slot holds the entries of rows ``8b + k/2``, columns
``8c + 4(k mod 2)`` to ``8c + 4(k mod 2) + 3``, entry 0 of the beat in bits
31:0. In other words, entry ``e`` (0 to 63) of a slot is unit row ``8b + e/8``
and unit column ``8c + (e mod 8)``, and beat ``k`` holds entries ``4k`` to
``4k+3``. ``ms_tlast`` is set on the last beat of the record. Positions outside
the frame are sent as entries with reference frame 0. A frame with no enabled
slot has no records.

Record order
~~~~~~~~~~~~

Records are sent in the order in which the requests will need them, and the
block serves any order that keeps these rules:

* The records needed by a request arrive before records that only later
  requests need.
* With one tile column and 64 x 64 superblocks, records go band by band,
  left to right. With several tile columns, each band of a tile is sent from
  the column left of the tile to the column right of it, so the columns on
  either side of a tile edge are sent twice.
* With 128 x 128 superblocks, each superblock's records are sent together:
  for its upper band and then its lower band, the columns from one left of the
  superblock to one right of it (up to eight records).
* Columns that no request will touch (all intra, say) are still sent. The
  block retires them unread.
* Every frame's first record has ``ms_tuser[16]`` set, and the frame's other
  records have it clear.

Record check
~~~~~~~~~~~~

A record ends at the beat with ``ms_tlast`` set. The block checks each record
against its own tags only, never against a setup, because the stream may
already carry the next frame. A record is well formed when all of these hold:

* every beat has the band, column and bit 16 of the record's first beat;
* the beats form runs of exactly 16 beats of one slot, the slots of the runs
  are strictly ascending and none is 3;
* ``ms_tlast`` is set on the last beat of the last run and on no other beat.

A malformed record still takes a place in the ring, with the tag of its first
beat and an error mark, so that a request that needs it is answered with
status 3. A record whose beats a malformed record takes in (after a missing or
early ``ms_tlast``) counts as never sent (section Window and record search).
Each malformed record
increments the dropped-record count in the ``STREAM_STATUS`` register. A
record whose slot set differs from the active setup is not counted there.
A malformed record that adds or removes a frame's first record (an extra
``ms_tlast`` in it, or a missing one before it) shifts the matching of records
to frames until the next ``vrst_n`` reset.

The slots that a well-formed record carries are stored with it. When a
request needs the record, a slot set that differs from the enables of the
active setup counts as a dropped record (status 3). This catches the tail of a
record that was cut by a ``vrst_n`` reset and passes the record check.

Ring capacity
~~~~~~~~~~~~~

The block holds eight records. ``ms_tready`` is low at the start of a record
while all eight places are taken, and within a record it may be low for any
number of cycles. A record's place is freed when the block retires the record.

In the speed grade ``mfp_fast`` the ready register does not see
``ms_tvalid``. After a cycle with ``ms_tready`` high, ``ms_tvalid`` low and
``ms_tlast`` high, ``ms_tready`` can also be low for one cycle at the start
of a record while exactly one place is free. A source that offers a beat in
every cycle sees the same ``ms_tready`` as in release 1.0.

Requests
--------

A request names a destination unit by ``req_row`` and ``req_col``. With
``req_first`` set it also starts a frame.

The response word:

======= =================== =====================================================
Bits    Field (hit = 1)     Field (hit = 0)
======= =================== =====================================================
31      1                   0
30:26   reference offset    status code
25:13   row component       0
12:0    column component    0
======= =================== =====================================================

On a hit, the components are those of the saved vector of the winning source
entry, as 13-bit signed values (exact, because the magnitude is at most 4095).
The reference offset is the setup's distance from the winning slot's reference
to the reference frame of that saved vector (``REF_DIST`` below), 1 to 31.

=========== ===========================================================
Status      Meaning
=========== ===========================================================
0           no vector is projected to this position
1           no frame is active (no frame start since ``vrst_n``)
2           the position lies outside the frame (``req_row >= H8`` or ``req_col >= W8``)
3           a needed record was dropped by the record check, or carries other slots than the active setup enables
4           a needed record is not in the ring when the search ends
=========== ===========================================================

Where several apply, the lowest code from 1 to 4 is given. Status 2 and 4 set
the request order error bit of ``STREAM_STATUS``.

Responses are returned in request order.

Projection
----------

For each enabled slot ``s`` the setup gives the projection sign ``SIGN`` (+1
or -1), the signed distance ``CUR_DIST`` from the slot's reference to the
current frame, and the signed distances ``REF_DIST[1..7]`` from the slot's
reference to each of its own reference frames. These are the standard's
``dstSign``, ``dstOffset`` and ``refOffset`` of section 7.9.2.

A slot is projected only when ``CUR_DIST`` lies in -31 to 31, the standard's
``MAX_FRAME_DISTANCE``. A source entry of such a slot at unit row ``y`` and
unit column ``x``, with reference frame ``f`` and components ``(mvr, mvc)``, is
projected when it is saved (see above) and ``1 <= REF_DIST[f] <= 31``. Then,
with ``d = REF_DIST[f]`` and ``n = CUR_DIST``:

* ``p = Clip3(-16383, 16383, Round2Signed(mv * n * Div_Mult[d], 14))`` for
  each component, with ``Div_Mult`` the reciprocal table of section 7.9.3;
* ``o = p >= 0 ? p >> 6 : -((-p) >> 6)``;
* the landing row is ``y + SIGN * o_r``, valid when it lies in ``0 .. H8-1``
  and in the source's own band;
* the landing column is ``x + SIGN * o_c``, valid when it lies in
  ``0 .. W8-1`` and in ``8(x/8) - 8 .. 8(x/8) + 15``.

An entry lands when both are valid. The response to a request at a position is
the last entry to land there in this order: slots 0, 1, 2; within a slot,
source rows in ascending order; within a row, source columns in ascending
order. This is the order of the standard's sequential projection.

Frame setup and frame start
---------------------------

The ring node holds one setup that the host writes. Writing ``COMMIT`` hands
the setup to the ``vclk`` domain, which holds one pending and one active
setup:

#. The ring node raises its commit request. While it is high, the setup
   registers hold their values and further writes to them are ignored.
#. When the pending setup is empty, the ``vclk`` domain captures the setup.
   Four cycles later it checks that the request is still high. If so, the
   pending setup becomes valid and the commit is acknowledged; if not, the
   capture is discarded and the commit is lost.
#. The ring node drops the request once it sees the acknowledge, and the
   commit is complete when the acknowledge has fallen again. ``RING_STATUS``
   bit 0 is high from the ``COMMIT`` write until then.

A ``COMMIT`` write while bit 0 is high is refused and sets ``RING_STATUS`` bit
1. The setup for a frame is therefore committed while the previous frame runs,
and a second commit waits until the first has become active.

A request with ``req_first`` set starts a frame. It waits until the requests
ahead of it have left the pipeline and a pending setup is valid, makes that setup
active, and empties the window. If the setup enables any slot, the block then
retires records until the first record of the next frame (``ms_tuser[16]``
set) is at the head of the ring, waiting for it if necessary. The request is
then served like any other. With no slot enabled, the ring is left alone and
every request inside the frame is answered with status 0.

The predictor must send one ``req_first`` request for every committed setup,
in the same order, even for a frame in which it needs no vector; it may
discard that response. A frame whose setup is committed but never started
would otherwise leave later frames one setup and one record set behind.

Records are matched to a frame by count: the block numbers frames by their
first records, and a frame start takes the frame after the last one started
(after ``vrst_n``, the first that arrives). A malformed record whose first
beat has ``ms_tuser[16]`` set still counts as its frame's first record. A
frame with no enabled slot takes no number.

Window and record search
------------------------

The block serves a request from a window of three records, projected into
landing codes. A request at unit row ``y`` and unit column ``x`` lies in band
``b = y/8`` and column ``c = x/8``, and needs the records ``(b, c-1)``,
``(b, c)`` and ``(b, c+1)`` of the active frame that lie inside the frame.
With no slot enabled it needs none, and a request outside the frame needs
none either: it is answered with status 2 without a search. A request is never
answered from a window that lacks one of the records that it needs.

When the window lacks a needed record, the request waits until the requests
ahead of it have left the pipeline (their responses may still wait in the
response queue). The block then repeats these steps, in this order, until the
window holds every needed record or the search ends:

#. If the latest held copy of a needed record has an error mark, or another
   slot set than the active setup enables, the search ends with status 3.
#. If a needed record is held nowhere (neither in the window nor in the
   ring), and a held record of the active frame lies
   in the request's band (band pair, with 128 x 128 superblocks) right of the
   needed and kept columns, or the first record of a later frame is held, the
   search ends with status 4. In a legal record order such a record arrives
   only after the needed one.
#. If a needed record that is not in the window is held in the ring, its
   latest held copy is loaded into the window, in place of a window record
   that the request does not need. Loading takes ``192/LANES + LOAD_DEPTH``
   cycles.
#. Otherwise the record at the head of the ring (the oldest held) is retired
   when any of these holds:

   * a later-arrived record of the active frame has the same band and column;
   * it is not needed and not kept (below), and a needed record has arrived
     after it;
   * it is not needed and not kept, lies in the request's band (band pair),
     and lies left of the needed and kept columns;
   * it is not needed and not kept, and all eight places hold complete
     records.

#. Otherwise, if all eight places hold complete records, the oldest held
   record of the active frame that the request neither needs nor keeps is
   retired, wherever it stands in the ring. A record whose band and column a
   later-arrived record of the active frame has is retired here as well. If
   every held record is needed or kept, the search ends with status 4 once
   the stream offers the first beat of a record that cannot enter.
#. Otherwise the block waits for the next record to arrive, however long the
   stream pauses.

A record counts as held, and as arrived, once its last beat has been written.
A place counts as taken from its record's first beat (section Ring capacity),
but steps 4 and 5 wait for complete records, so a record still being written
is never passed over.

In a legal record order a needed record that has not arrived yet comes before
every record that only later requests need, so a held record of the active
frame that the request neither needs nor keeps is read by no later request.
Such records lie in a region that gets no request: in an earlier band, left
of the request, or in the later bands of a tile whose requests have ended,
which the stream sends before the next tile's records. Step 5 retires them
one at a time while the needed record has not arrived, so a legal stream
always finds a place, and the source may pause for any number of cycles. A
full ring in which every record is needed or kept is never reached in a legal
order.
Records of an earlier frame, and records ahead of a frame's first record, are
retired at the frame start (section Frame setup and frame start), so a search
never meets them. An error-marked or mismatched record is never loaded into
the window, so every request that needs it searches again and gets status 3.

A request that goes back to a band that the stream has left breaks the record
order. It is answered with status 4 once the first record of a later frame is
held, and the records retired on the way are lost to the rest of the frame,
whose requests may then get status 4 as well. A needed record that the stream
never sends ends its search with status 4 once a held record of the active
frame lies in its band right of the needed and kept columns (step 2), and
otherwise once the first record of a later frame is held. Until then step 5
retires the records that follow, which the block cannot tell from a tile's
unread later bands, so the rest of the frame's requests may get status 4 as
well. A request that goes back within its band meets rule 2 and leaves the
ring as it is.

With 128 x 128 superblocks (``FRAME_CTRL`` bit 0), the records of the
request's superblock region are kept: both bands of the superblock pair, and
the columns from one left of the superblock to one right of it. This serves
any decode order inside the superblock.

Latency and throughput
----------------------

A request whose records are all in the window is answered five cycles after
it is accepted: ``rsp_valid`` rises at the fifth rising edge after the edge at
which the request was accepted, when ``rsp_ready`` has been high. Requests are
accepted at one per cycle while their records are in the window and
``rsp_ready`` is high. The block holds up to eight responses when
``rsp_ready`` is low, and ``req_ready`` falls when no more can be taken.

A request that needs a load waits for the requests ahead to drain, for the
search, and for each load of ``192/LANES + LOAD_DEPTH`` cycles, where
``LOAD_DEPTH`` is 5 in release 1.0 and 6 in the speed grade ``mfp_fast``. Each search step takes two cycles and each retired record
three. The first
request in a new column normally needs one load, and the first request of a
band, a tile or a frame two or three.

Register ring
-------------

The register ring carries 3-byte packets on ``ring_in_valid`` and
``ring_in_data``. A packet is three bytes on consecutive valid cycles. A cycle
with valid low ends a packet early, and the next valid byte starts a new one.

===== ====================================================================
Byte  Contents
===== ====================================================================
0     bit 7: 1 for a write, 0 for a read; bits 6:0: node identifier
1     register address
2     data: the value to write, or for a read the value returned
===== ====================================================================

Packets may follow each other with no idle cycle between them. The node
passes every byte to ``ring_out_valid`` and ``ring_out_data`` one
``ring_clk`` cycle after it arrives. For a packet that names its identifier
(``NODE_ID``, 0x15), a write updates the register, and a read replaces byte 2
with the register's value. Addresses that hold no register read as 0, and
writes to them are ignored.

============== ============== ==== =======================================================================================================================
Address        Register       Type Contents
============== ============== ==== =======================================================================================================================
0x00           FRAME_W_LO     RW   ``W8 - 1``, bits 7:0
0x01           FRAME_W_HI     RW   ``W8 - 1``, bits 9:8 in bits 1:0
0x02           FRAME_H_LO     RW   ``H8 - 1``, bits 7:0
0x03           FRAME_H_HI     RW   ``H8 - 1``, bits 9:8 in bits 1:0
0x04           FRAME_CTRL     RW   bit 0: 128 x 128 superblocks
0x08           COMMIT         W    any write commits the setup
0x09           RING_STATUS    RW   releases 1.0 to 1.2: bit 0: commit in progress (read only); bit 1: commit refused; bit 2: setup write ignored; writing 1 to bit 1 or 2 clears that bit
0x09           RING_STATUS    RW   release 1.3: bits 0 to 2 as above; bit 3: status write in progress (read only); bit 4: status write refused; writing 1 to bit 1, 2 or 4 clears that bit
0x0A           STREAM_STATUS  R    releases 1.0 to 1.2: bits 3:0: dropped records, held at 15; bit 4: request order error; writes are ignored
0x0A           STREAM_STATUS  RW   releases 1.3 and 1.4: read as in releases 1.0 to 1.2; a write takes bits 3:0 off the count and clears the error with bit 4 (section Status write)
0x0A           STREAM_STATUS  RW   release 1.5: as in release 1.3; bit 5: video reset flag, read and written with bits 4:0 (section Video reset flag)
0x10 + 16s     SLOT_CTRL[s]   RW   bit 0: slot enabled; bit 1: projection sign is -1
0x11 + 16s     CUR_DIST[s]    RW   signed distance to the current frame
0x11 + 16s + f REF_DIST[s][f] RW   signed distance to reference frame ``f`` (1 to 7)
============== ============== ==== =======================================================================================================================

``s`` is the slot, 0 to 2, so slot 1's registers start at 0x20. Register bits
that are not named read as 0. All setup registers reset to 0. ``STREAM_STATUS``
is kept in the ``vclk`` domain, cleared by ``vrst_n``, and read through
synchronizers, so a read can lag an event by up to four ``ring_clk`` cycles,
and bit 5 of release 1.5 by up to five.
Release 1.0 is the block without the status write, and releases 1.1 (the
speed grade ``mfp_fast``) and 1.2 (the compact outline ``mfp_compact``) keep
its registers. Release 1.3 adds the status write below, release 1.4 (spare
cells) keeps release 1.3's registers, and release 1.5 adds the video reset
flag.

Status write
------------

In release 1.3 the host takes dropped records off the ``STREAM_STATUS`` count
and clears the request order error by writing ``STREAM_STATUS``:

===== =================================================================
Bits  Effect of a write
===== =================================================================
3:0   the number is taken off the count, which stops at 0
4     1 clears the request order error, 0 leaves it as it is
===== =================================================================

The host reads ``STREAM_STATUS`` and writes back the value that it read.
Drops that arrive after its read stay counted, however late
the write reaches the ``vclk`` domain, as long as the count read was below 15.
Drops beyond a count of 15 are not held, so a count read as 15 can stand for
more, and drops after such a read are lost when 15 is written back.

One host writes ``STREAM_STATUS``. In releases 1.3 and 1.4 it writes back
only a value read since the last ``vrst_n`` reset. A value read before that
reset would take drops counted after the reset off the count, since the ring
node does not see the reset. Release 1.5 refuses such a write in the block
(section Video reset flag).

The write crosses to the ``vclk`` domain with a four-phase handshake of its
own, built like the commit's. ``RING_STATUS`` bit 3 is high from the ring
cycle that takes the write's data byte until the handshake has completed,
which takes at least four ``ring_clk`` cycles. The ``vclk`` domain applies
both fields together, in one ``vclk`` cycle (the write's cycle). An event in
the write's cycle is counted after the write, so no event is lost:

=========================== ================== ==================
Drop                        count 5, write 5   count 0, write 1
=========================== ================== ==================
in a cycle before the write count 1            count 0
in the write's cycle        count 1            count 1
in a later cycle            count 1            count 1
=========================== ================== ==================

In the same way, with the error set and a write of 0x10, an order event
before the write's cycle is cleared, and one in the write's cycle or later
leaves the error set.

While bit 3 is high, ``STREAM_STATUS`` reads with the count as 0, and with the
error as 0 if the write clears it. The count crosses to the ring domain as a
Gray code, and a write can move it by several steps at once, so its
synchronized copy can hold a mix of old and new bits for two ``ring_clk``
cycles. Once bit 3 has fallen, a read gives the value after the write.

A ``STREAM_STATUS`` write while bit 3 is high is ignored and sets
``RING_STATUS`` bit 4. The write in progress is not affected. Writing 1 to bit
4 clears it. The commit and the status write have handshakes of their own, so
either can start while the other is in progress.

The host re-arms the status as follows:

#. Read ``STREAM_STATUS``. If it reads 0, stop.
#. Write the value read back to ``STREAM_STATUS``.
#. Read ``RING_STATUS`` until bit 3 is 0. If bit 4 is 1, another write was in
   progress: write 0x10 to ``RING_STATUS`` and start again.

Each reset alone and both together act on a status write in progress as
follows:

========== ================================================================================================
Reset      Effect on a status write in progress
========== ================================================================================================
vrst_n     Both fields are cleared. A write whose request is still high when the ``vclk`` domain leaves
           reset takes effect again on the cleared fields, leaving the count at 0, no later than the cycle
           of the first stream transfer, and then completes. A drop in that first transfer is counted, since
           a record's report follows its last beat by three cycles.
ring_rst_n The write, its held bits and ``RING_STATUS`` bits 3 and 4 are cleared. A write that has taken
           effect stands, and one that has not is lost, both fields together. The ``vclk`` domain ignores
           the write's request as it does the commit request (section Resets). An acknowledge still high
           after the reset is ignored, so the next write can start in the first ring cycle in which the
           node takes a packet.
both       Everything is cleared, and no part of the write remains.
========== ================================================================================================

The minimum reset lengths stay those of section Resets.

Video reset flag
----------------

Release 1.5 adds bit 5 of ``STREAM_STATUS``, the video reset flag. The
``vclk`` domain's reset sets it, so it reads 1 after power-up and after every
``vrst_n`` reset until a status write takes effect. A status write carries
bit 5 with bits 4:0, and the ``vclk`` domain decides in the write's cycle:

================================== ===================================================================
Flag in the write's cycle, bit 5   Effect of the status write
================================== ===================================================================
set, bit 5 written as 0            refused: the count and the order error are left as they are and
                                   the flag stays set
set, bit 5 written as 1            takes effect as in release 1.3 and clears the flag
clear, bit 5 written as 0 or 1     takes effect as in release 1.3, and the flag stays clear
================================== ===================================================================

A refused write completes its handshake as any write does, so ``RING_STATUS``
bit 3 falls, and bit 4 is not set, since that bit reports only a write
ignored while bit 3 was high. The host sees a refusal at its next read, which
still shows bit 5 at 1. A drop or an order event in a refused write's cycle is
counted as in any other cycle. The host procedure of section Status write
is unchanged: it writes back the whole byte that it read, bit 5 included, so
a host written for release 1.3 works with release 1.5. While ``RING_STATUS``
bit 3 is high, bit 5 reads the flag as it is, while the count and the error
are masked as in release 1.3. The same mask applies for one ``ring_clk`` cycle
whenever the flag's copy in the ring node changes (see below): the count reads
as 0, and the error as 0 if the last status write carried bit 4 as 1.

=========================================================== ========================================================================
Case                                                        Outcome
=========================================================== ========================================================================
power-up, read 0x20, write back 0x20                        nothing taken off, flag cleared
read 0x0A (count 10), ``vrst_n`` reset, one drop,           refused: count 1, flag set; the next read gives 0x21, and its
write back 0x0A                                             write-back takes 1 off and clears the flag
``vrst_n`` reset, ten drops, read 0x2A, write back 0x2A     count 0, flag cleared; drops after the read stay counted
read 0x05, no reset, write back 0x05                        as in release 1.3
read 0x05, write in flight across a ``vrst_n`` reset        refused if it takes effect after the reset (reset table below)
read 0x23 after one reset, a second reset, write back 0x23  takes effect on the count of the second reset (host rule below)
=========================================================== ========================================================================

One case stays a rule for the host. A value read after one ``vrst_n`` reset
and written back after a second one, with no status write that took effect
between them, carries bit 5 as 1, so it takes effect on the count that
followed the second reset. A host that must count across closely spaced
resets writes back within one reset interval.

The flag crosses to the ``ring_clk`` domain in the status synchronizer with
the count and the acknowledge, and is then delayed by one ``ring_clk`` stage
before it is read. At a reset the count can jump by several Gray steps in one
``vclk`` cycle, so the count's bits and the flag reach the synchronizer in a
window of at most about 2 ns: up to one ``vclk`` period between their launches
(the last drop before the reset and the reset itself), and the one ``vclk``
period that bounds each path to the first stage. The ring period is 10 ns, so
at most one ring edge falls inside the window. A bit that arrives before that
edge is taken at it, or at the next edge if it resolves late, and a bit that
arrives after it is taken at the next edge. The flag therefore reaches the
synchronizer's output at most one ring cycle ahead of the latest count bit,
and with the one delay stage a read that shows bit 5 at 1 shows the settled
count from after the reset.

The delay also works the other way. A drop counted after the reset, at least
eight ``vclk`` cycles after the flag was set, can reach the synchronizer's
output in the same ring cycle as the flag, and so one cycle before the delay
stage shows the flag. In that cycle the synchronized flag and its delayed
copy differ, and the count and the error are masked as while bit 3 is high.
A read then returns 0 or the error alone, with bit 5 at 0, and a host that
writes it back takes nothing off. Without the mask it would count that drop
once from a read with bit 5 at 0, whose write-back is refused, and once more
from the next read. A read that shows bit 5 at 0 outside that cycle returns a
count from before the reset or a partly reset one, and its write-back is
refused. A second delay stage would widen the masked window to two cycles
and take one more spare register near the ring node, for no gain.

A write that takes effect clears the flag in the ``vclk`` cycle that raises the
acknowledge. The flag passes the synchronizer with the acknowledge, so its
delay stage holds the cleared flag at most one ring cycle after the ring node
drops the request. ``RING_STATUS`` bit 3 falls at least three ring cycles
after that drop, because the acknowledge must first fall in the ``vclk``
domain and cross back. A read after bit 3 has fallen therefore shows the flag
clear, except after a ``vrst_n`` reset during the handshake: the write is then
applied again after the reset (table below) and its second clear of the flag
can reach the delay stage up to two ring cycles after bit 3 has fallen, so
bit 5 can read 1 for those cycles. The count that such a read shows is the
one after the reset.

The flag protects the reset that sets it. While the flag is already set,
after power-up or after a reset with no status write taken since, a further
``vrst_n`` reset does not change it, so nothing masks the count as it jumps
to 0. As in release 1.3, a read in the two ring cycles after such a reset can
then return a count whose Gray bits mix values from before and after the
reset, with bit 5 at 1, and its write-back takes effect on the count after
the reset. The flag stays set only until the next write that takes effect,
so a host that writes back each read promptly keeps this case rare.

Each reset alone and both together act on the flag as follows:

========== ======================================================================================================
Reset      Effect on the flag
========== ======================================================================================================
vrst_n     The flag is set. A write whose request is still high when the ``vclk`` domain leaves reset carries
           bit 5 of its read: with bit 5 at 0 it is refused and completes, with bit 5 at 1 it takes effect on
           the cleared count and clears the flag.
ring_rst_n The flag is kept. The ring node's copy of bit 5 of a write in progress is cleared with the write, and
           the synchronizer and the delay stage have no reset, so a read in the first cycle in which the node
           takes a packet shows the flag as it was in the ``vclk`` domain up to five ring cycles earlier.
both       The flag is set, and no part of a write remains. The first read after both resets gives 0x20 plus the
           drops counted since the ``vclk`` domain left reset.
========== ======================================================================================================

Releases 1.0 to 1.4 read bit 5 as 0 and ignore it on a write.

Resets
------

Each reset is synchronized into its own domain and then acts synchronously.

========== ============================= ==============================================
Reset      Minimum low time              Effect
========== ============================= ==============================================
vrst_n     4 ``vclk`` cycles             empties the window, the ring, the input buffer and the response queue; drops the active setup, and the pending setup unless its commit is in progress; clears ``STREAM_STATUS``
ring_rst_n 4 ``ring_clk`` cycles         clears the ring node: setup, ``RING_STATUS``, the commit request and the status write
========== ============================= ==============================================

While a domain's internal reset is active its ready and valid outputs are
low, so no port accepts a transfer while the logic behind it is in reset. The
internal reset follows the pin through a two-stage synchronizer and one
distribution register: it is active from the third rising edge after the pin
falls to the third rising edge after the pin rises. ``req_ready`` and
``ms_tready`` rise at the fourth rising edge after the pin rises, so the first
transfer can take place at the fifth. The ring node takes a packet's first
byte from the fourth ``ring_clk`` cycle after ``ring_rst_n`` rises.

A ``vrst_n`` reset alone leaves the ring node's registers and the commit
handshake as they are. A commit in progress, with ``RING_STATUS`` bit 0 high
when ``vrst_n`` falls, completes and its setup becomes or stays pending, also
when it completes during the reset. The pending setup of a commit that had
completed when ``vrst_n`` fell is dropped. Bit 0 reaches the ``vclk`` domain
through a synchronizer of its own, so a commit whose bit 0 falls within two
``vclk`` cycles of the fall of ``vrst_n`` can end either way.
A request or stream beat that was accepted before the reset is lost, as is the
record in progress; the rest of a cut record that arrives afterwards is
checked like any record (see the record check). The stream may go on where it
was cut or start again at a frame's first record. The frame start after the
reset takes the first frame whose first record, or the rest of one, arrives
after the reset, and the host commits that frame's setup first.

A ``ring_rst_n`` reset alone clears the ring node. A commit whose capture has
not been acknowledged is lost completely; one that was acknowledged stands, and
the frame in progress continues. ``RING_STATUS`` does not show which, so a
host that resets the ring during a commit resets ``vrst_n`` with it and
commits again. A ``ring_rst_n`` reset that falls while ``vrst_n`` is low,
within 15 ``vclk`` cycles after ``vrst_n`` rises, or before a commit that a
``vrst_n`` reset met has completed, drops the pending setup, as both resets
together would. The ``vclk`` side takes ``ring_rst_n``
through a two-stage synchronizer of its own. While the synchronized pin is low
it returns the commit handshake to idle, and it ignores the commit request
until two ``vclk`` cycles after the pin rises, because the ring node's request
register is unknown until the ring reset has reached it.

Both resets together clear everything. Their low times must overlap, or
``ring_rst_n`` must fall within 15 ``vclk`` cycles after ``vrst_n`` rises, and
no order between them is required. This holds from any power-up state, as
long as no request with ``req_first`` set arrives between the two resets. The ``vclk`` domain can then leave reset
before the ring node does without seeing a commit request.

Test mode
---------

In mode ``shift`` both ``scan_mode`` and ``scan_en`` are 1 and ``vclk``
carries the 100 MHz shift clock, which also clocks the ring domain. With
``scan_mode`` at 1 the ring domain runs on ``vclk`` whatever ``scan_en`` is,
so a capture cycle (``scan_en`` at 0) also clocks every register from
``vclk``, and ``ring_clk`` is ignored. The
twelve scan chains run from ``scan_in[i]`` to ``scan_out[i]``. Their order and
length are given by the layout (see the scan report of the flow).
