.. ============================================================================
.. r02_first_placement.rst  First placement of the full netlist
.. ============================================================================

==============================
Run 02: First Placement
==============================

The first full netlist (TRACKER_DEPTH 32, 24 scan ports) was synthesized,
floorplanned and placed at the SS corner, with the scan swap on and the
stitch left out. Synthesis gave 50,629 cells, 10,571 registers and 11,634
um2 with the macros. The core was sized for 52.0% at 346.6 by 69.4 um.

The stitch stopped the first attempt with "chains would exceed 400 flops;
set SCAN_CHAINS to at least 32", since 9,824 clk_core and 739 clk_d2d flops
need 29 and 3 chains of at most 350. The top was given 32 scan ports.

Timing before repair is given in the table below, against the budget lines
of the plan.

=============================  ===========
Path                           Slack (ps)
=============================  ===========
clk_core worst                 -161.8
clk_d2d worst                  +121.4
IN: register to SRAM input     +19.8
RD: SRAM to merge register     -24.3
IN: in-flight CAM              +32.1
TGT: merge to tracker          -51.0
ISS: tracker to INV register   +231
=============================  ===========

The worst paths ran through the tracker's per-entry error logic, a depth
problem of the RTL rather than of placement, and the tracker was reworked
(issue from a queue of entry indices, allocation state written one cycle
after TGT). The next placement (RTL of 04:31, depth 30) missed by 34.6 ps
before repair. Density was 42% in the west end, 47% in the west band, 48%
in the gap, 52% in the east band and 37% in the east end; the trial route
was clean with a peak of 111%. The bands are above the planned 40%, which
routed without overflow.
