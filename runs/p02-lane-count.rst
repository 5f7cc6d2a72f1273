P02: lane count
===============

The lane count moves the area most, and was to be set between 2 and 4 to come
nearest 52,000 placed cells. Both legal values (3 cannot split a macro pair's
word of four entries evenly) were synthesized and placed from commit 87ccbb5
with the same flow.

===================================== ============== ==============
Figure                                LANES = 4      LANES = 2
===================================== ============== ==============
synthesized cells                     30,293         33,354
synthesized cell area (um2)           6,506          6,313
scan flops                            8,007          7,521
core (um)                             138.19 x 92.07 135.70 x 90.72
placed instances (taps, macros incl.) 33,758         36,934
worst setup slack, placement          +33.6 ps       +45.6 ps
trial global route                    3 edges +1     8 edges +1
===================================== ============== ==============

Two lanes give more cells in less area: each landing-code register then
needs a hold multiplexer, since a lane write covers half of a group of four,
while two lanes take 486 fewer registers. The clock tree, hold repair and
routing repair add about the same number of cells to both, so ``LANES`` = 2
stays nearest 52,000 at every later stage, and it is chosen.

A record load then takes 96 lane cycles plus the load depth instead of 48.
At 8K120 a frame lasts 8.3 ms, or 8.3 million cycles. At most 557,000 requests
(one per 8x8 block) and 8,704 column loads of about 101 cycles each take
about 1.44 million cycles, so the block keeps a margin of more than five.
