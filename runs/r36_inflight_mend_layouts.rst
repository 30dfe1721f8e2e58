.. ============================================================================
.. r36_inflight_mend_layouts.rst  Layouts after the in-flight table's mend
.. ============================================================================

============================================
Run 36: Layouts After the In-flight Mend
============================================

Run 36 is both products built again at commit 2dd8898, whose in-flight
table counts a leg error for ERROR bit 0 only in an announcing entry. The
change is one gate an entry, and it re-drew both layouts. Sign-off's
placement and power checks ran alone on each, with the committed
testbench of the repair.

=================================  ==================  ==================  ==================
Figure                             1.6                 1.7                 Goal
=================================  ==================  ==================  ==================
standard-cell power, TT (S)        10.312 mW           11.482 mW           10.24 / 11.40 mW
clock power, TT (S)                2.979 mW            3.403 mW            1.7: 3.38 mW
standard-cell area (S)             8,317.9 um2         8,363.9 um2         8,199.9 / 8,390
flow's worst setup, final stage    +41.2 ps            +4.2 ps             0 ps
clk_core tree wire (tree stage)    46.4 mm             44.3 mm             .
=================================  ==================  ==================  ==================

Release 1.6 now misses both of its goals and release 1.7 both of its power
goals. The clk_core tree of 1.6 took 46.4 mm of wire against 37.6 mm in
run 35. The draw of placement and repair moves these figures by more than
the goals' margins, as in runs 34 and 35. The idle read data runs pass at
this commit (CI), since the in-flight mend removed the unknown leg error.

The other sign-off groups, the whole runs and the project's own checks did
not run on these layouts.
