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

Run 37 is the whole sign-off of release 1.6 on this layout, at commit
17b2887 (``signoff run signoff/tif.toml -j 6``, 47 minutes)::

  PASS  bench       17 of 17     PASS  coverage     3 of 3
  PASS  mutants      2 of 2      PASS  gatesim     24 of 24
  PASS  ir           2 of 2      PASS  drc          3 of 3
  OPEN  goals        5 of 7 items passed
  FAIL  record      16 of 19 items passed
  SIGNOFF FAIL tif (not signed off): 28 passed; failed: record; open: goals

The goals that are open are stdcell_power_mw, 10.312 (at most 10.24), and
cell_area_um2, 8,317.9 (at most 8,199.9). The record check compares with
the row named tif in runs/signoff.csv, which is still release 1.3's
(8,154.8 um2), since no run with ``--record`` has been made on the
repaired RTL. Setup at SS is +48.9 ps, hold +11.3 ps and the static IR
drop 0.91%. The whole sign-off of release 1.7 and the project's own checks
did not run on these layouts.
