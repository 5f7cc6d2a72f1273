P01: first placement of the full-size netlist
=============================================

The first netlist of the whole RTL (``LANES`` = 4, 28,779 synthesized cells)
was taken through floorplan, scan replacement, global placement, scan
stitching and detailed placement, from a working tree before the first
commit of the flow.

The outline step sized the core at 136.19 x 90.72 um (aspect 1.501) for 56%
utilization of the netlist's area with scan flops. After placement the design
held 31,104 standard cells, 1,262 taps and six macros, 7,941 scan flops in
twelve chains of 661 or 662, and 151 clock gates.

================================ ==========
Figure                           Value
================================ ==========
WNS / TNS (placement)            -6.2 ps / -361 ps
worst slack on vclk paths        +25.8 ps
trial global route overflow      5 gcell edges over by one track
================================ ==========

The only failing path ran from ``scan_en`` into the scan-enable pins of the
ring-domain registers, captured by ``ring_clk``. In the flow's constraints
both test inputs are free, but ``scan_en`` is 0 whenever ``ring_clk`` clocks
those registers, so the path never switches. The flow's constraints now keep
``scan_en`` off ``ring_clk`` with a written reason (commit 87ccbb5).

The check of each stage also stopped the flow on two unconstrained endpoints,
the data inputs of the two reset synchronizers, whose only bound was a
maximum delay from an unclocked port. Both reset pins now have a zero input
delay, so the timer counts the endpoints, and the maximum delay still bounds
them.

By stage, the lanes had the least slack (+23 to +26 ps), then R0 (+85 ps),
the ingest (+90 ps), R4 (+157 ps), R1 (+181 ps) and R2/R3 (+228 ps).
