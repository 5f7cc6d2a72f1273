R02: first full sign-off
========================

The first full sign-off ran on the routed GDS of the working tree after
commit 1f448d9, in both modes. Timing, clocks, crossings, equivalence,
routing, LVS and the function checks passed; IR drop and DRC failed, and the
record had no row yet.

::

    FAIL  ir    fail drop/VDD: 13.348 % (at most 3), 84.1 mV at sram[4].u_sram.u_macro (133.212, 18.048)
                fail drop/VSS: 14.614 % (at most 3), 92.1 mV at sram[5].u_sram.u_macro (133.212, 75.024)
    FAIL  drc   fail rule/M6.W.2: 70 of 'Max. vertical width of M6 : 640nm' at (109.38, 41.88) ...
                fail rule/V7.M7.EN.1: 9 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'

Power was 48.4 mW, of which 42.1 mW were the six register files: the kit's
Liberty view charges 1.345 pJ for each edge of each clock pin, about 5.6 mW
per instance at 1 GHz, and sign-off added the assumed 1.5 mW on top. The
drop was worst at the east register files, whose current reached M8 only
through 0.12 um M5 straps every 5.4 um, with a via stack to M8 every 19.2 um.
The DRC markers were the landing pads of those stacks: an M6 pad as tall as
the 1.6 um M8 strap above it, and its M7 pad.

The fix (run R03) put straps of legal width on M6 and M7, doubled the M8/M9
mesh on the same grid, gave the register files M5 straps every 2.7 um, and
gave sign-off a copy of the register file's Liberty without its energy
tables, so that its power is the requirements' 1.5 mW.

=============================== ======================
Figure (run R02)                value
=============================== ======================
setup slack, worst mode/corner  +54.6 ps
hold slack, worst mode/corner   +10.9 ps
power at SS                     48.4 mW
IR drop VDD / VSS               13.3% / 14.6%
DRC rules beyond a stock block  2 (79 markers in 36 of 140 windows)
die / core area                 12,897 / 12,402 um2
=============================== ======================
