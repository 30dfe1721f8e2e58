.. ============================================================================
.. r01_tracker_depth.rst  Tracker depth from trial synthesis
.. ============================================================================

=====================================
Run 01: Tracker Depth from Synthesis
=====================================

The whole block was synthesized at the SS corner with the functional
constraints and the registers kept by name, once for each tracker depth
below. The RTL was the tracker and pipeline of commit 4e8d34e, with only the
TRACKER_DEPTH default changed. The cell count includes the nine macros.

=====  ======  =========  ==========  ====================
Depth  Cells   Registers  Area (um2)  Worst slack (ps)
=====  ======  =========  ==========  ====================
24     43,612  9,094      10,620      -128
28     47,662  9,898      11,185      -133
29     47,765  10,104     11,278      -76
30     50,103  10,312     11,526      -219
32     52,879  10,734     11,872      -333
=====  ======  =========  ==========  ====================

The slack is synthesis's own estimate with ideal clocks and fan-out wire
loads, before any repair, and moves by 100 ps or more between runs of
similar logic. The worst paths at 30 and 32 lie in the in-flight grant
selection and the tracker's issue queue, not in logic that grows with the
depth.

Depth 30 comes nearest to the planned 49,000 cells (1,103 over, against
1,235 under at 29), so TRACKER_DEPTH is set to 30. An entry costs about
1,100 to 1,400 cells, which is why the count is far from linear near the
plan. The tracker alone is about 30% over its planned share of 22,000
cells at depth 32, because every stored bit takes a flop, an inverter for
the kept polarity and a hold multiplexer.

The register count at depth 30 needs 28 clk_core chains and 3 clk_d2d
chains of at most 350 flops. The 32 scan ports fixed at the first scan
insertion remain, giving chains of about 330 flops.
