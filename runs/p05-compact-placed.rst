P05: the compact outline placed and routed
==========================================

The compact outline ``mfp_compact`` was placed and routed with
``make GRADE=mfp_compact final`` and ``make GRADE=mfp_compact layout-map`` at
commit 4169ed9, in ``build/compact``. Its netlist is release 1.0's (the same
checksum, 02ca06a4...), swapped to 7,488 scan flops in 12 chains of 624. The
core of 2,363 sites by 315 rows starts at 64.32% on release 1.0's measure
(6,980.2 of 10,852.6 um2), against the specification's 64% within a point.

The floorplan was judged at placement and global route first. Placement ran
at the level's target density of 0.70. The placer's own density, the cells'
area over the free area, was 0.648 at the first global placement and 0.667
at the timing-driven one, so the target left it room. The global route after
the tree and repair overflowed one gcell edge by one track, against two for
release 1.0 and 15 for the speed grade, and detailed routing ended without a
violation. No fallback of the specification was needed.

============================== ================ ================ ================
Figure                         Release 1.0      ``mfp_fast``     ``mfp_compact``
============================== ================ ================ ================
core                           2,524 x 337      2,524 x 337      2,363 x 315
start utilization              56.28%           57.91%           64.32%
placer's density, two passes   0.545, 0.561     0.566, 0.582     0.648, 0.667
placed setup slack at SS       +41.5 ps         +20.6 ps         +46.8 ps
first global route             1,494 edges      1,414 edges      1,429 edges
global route, final            2 edges          15 edges         1 edge
cell density per bin, mean     0.551            0.574            0.650
cell density per bin, p95      0.700            0.694            0.780
track usage, M3, M4, M5        0.17, 0.19, 0.12 0.18, 0.20, 0.11 0.19, 0.22, 0.13
busiest bin (layer)            0.77 (M7)        0.86 (M7)        0.83 (M7)
wire length                    213,829 um       217,746 um       200,781 um
============================== ================ ================ ================

Placed slack is the flow's estimate at placement, with placement parasitics,
ideal clocks, scan flops, clock gates, 5% derate and 30 ps uncertainty in
(``vclk`` at 1.0 GHz, the speed grade at 0.909 ns). Overflow counts gcell
edges over their capacity in the flow's global route. The bin figures come
from ``scripts/layout_map.py`` in 2.7 um bins (ten rows): the share of a bin's
row area under standard cells in the placed DEF, and the routed length on a
layer over the bin's track capacity in the final DEF, with macro obstructions
taken out of the capacity and the supply straps left in. The compact's wire
is 6% shorter than release 1.0's.

.. image:: p05-compact-placement.png
   :width: 480

.. image:: p05-compact-routing.png
   :width: 480

The cell density (first picture, blue 0 to red 1) is even over the array at
about 0.65, with the narrow channel between the macro rows filled as densely.
The two red bins at the foot of the channels hold one free row filled with
tie cells, not crowding. In the routing map (second picture, the busiest
layer of each bin) the array stays between 0.2 and 0.5. The busiest bins lie
in the pin channel of the second column's south register file, near its
north end where the channel opens into the gap between the macro rows, on M7
(0.83) and M4 (0.74). Release 1.0 and the speed grade have their busiest bin
at the same place in front of their own second column, so the smaller
outline made no new hot spot, and no bin reaches 0.9.

The layout tools' and the placement's figures above are from the run named;
the clock tree, the timing and the sign-off of this layout are in run R13.
