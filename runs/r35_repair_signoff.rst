.. ============================================================================
.. r35_repair_signoff.rst  Sign-off groups of releases 1.6 and 1.7
.. ============================================================================

===============================================
Run 35: Sign-off Groups of Releases 1.6 and 1.7
===============================================

Run 35 is the layout of both products on the repaired RTL at commit
07743b9, with every reset synchronizer moved to its pin before the tree:
release 1.6 closed at 888.9 ps (``make final``) and release 1.7 at 800 ps
(``make GRADE=1250 final``), each with FLOW_CORES=8. Each layout was built
twice, once in a folder of its own and once in build/, and the two DEFs were
equal. Sign-off ran in groups, since the testbench of the repair was not
yet committed: every group that does not run the testbench on each layout,
and the power check alone, with the repaired testbench, on the equal
layouts of the other folders. The project's target checks ran on both.

1 Sign-off Groups
=================

The verdict lines of the groups are given below. ``ir`` needs the
workload, which the committed testbench of that commit refused (its old
check of a DOWN with fields set), so it is left to the whole run::

  release 1.6 (signoff/tif.toml)
  PASS  placement    4 of 4      PASS  equiv        6 of 6
  PASS  size         2 of 2      PASS  crossings    8 of 8
  PASS  structure    7 of 7      PASS  rtl          7 of 7
  PASS  electrical  13 of 13     PASS  slack       36 of 36
  PASS  exceptions   3 of 3      PASS  clocks      13 of 13
  PASS  constrained 19 of 19     PASS  sdc         22 of 22
  PASS  rebuilt      2 of 2      PASS  grid         7 of 7
  PASS  lvs          7 of 7      PASS  parasitics   3 of 3
  PASS  corners     11 of 11     PASS  routing      5 of 5
  PASS  macros      15 of 15     PASS  drc          3 of 3
  antenna not applicable
  power (alone): power_mw=47.635, stdcell 10.030 mW, clock 3.042 mW

  release 1.7 (signoff/tif_1250.toml)
  PASS  rebuilt      2 of 2      PASS  placement    4 of 4
  PASS  size         2 of 2      PASS  structure    7 of 7
  PASS  grid         7 of 7      PASS  crossings    8 of 8
  PASS  lvs          7 of 7      PASS  equiv        6 of 6
  PASS  parasitics   3 of 3      PASS  macros      15 of 15
  PASS  electrical  13 of 13     PASS  slack       36 of 36
  PASS  corners     11 of 11     PASS  routing      5 of 5
  PASS  rtl          7 of 7      PASS  drc          3 of 3
  PASS  constrained 19 of 19     PASS  clocks      13 of 13
  PASS  exceptions   3 of 3      PASS  sdc         22 of 22
  ERROR ir (the workload of the old testbench), antenna not applicable
  power (alone): power_mw=52.040, stdcell 11.427 mW, clock 3.443 mW

2 Figures
=========

The figures of both layouts are given in the table below.

=================================  ==================  ==================  ==================
Figure                             1.6                 1.7                 Limit or goal
=================================  ==================  ==================  ==================
setup, SS / TT / FF (S)            +68.8 / +188.1 /    +37.0 / +137.1 /    0 ps
                                   +241.0 ps           +191.4 ps
hold, func, SS / TT / FF (S)       +41.2 / +29.2 /     +36.5 / +24.6 /     0 ps
                                   +13.9 ps            +8.5 ps
hold, shift, SS / TT / FF (S)      +32.7 / +22.5 /     +32.2 / +20.4 /     0 ps
                                   +12.3 ps            +8.5 ps
standard-cell power, TT (S)        10.030 mW           11.427 mW           10.24 / 11.40 mW
clock power, TT (S)                3.042 mW            3.443 mW            1.7: 3.38 mW
standard-cell area (S)             8,168.6 um2         8,239.2 um2         8,199.9 / 8,390
hold buffers (P)                   1.80%, 1,745        2.16%, 2,152        8%, goal 3.5%
clk_core skew / insertion, SS (P)  47.7 / 291.4 ps     61.0 / 306.8 ps     80 / 350 ps
clk_d2d skew / insertion, SS (P)   14.5 / 257.4 ps     10.1 / 250.8 ps     80 / 350 ps
SRAM input hold, FF (P)            +13.9 ps            +8.8 ps             0 ps
SLVT share (P)                     7.19%               21.26%              28%
=================================  ==================  ==================  ==================

Release 1.7 misses both of its power goals. Its tree has the same settings
as release 1.6's, and its placement spread the gated register groups as in
run 34: the lookup's result group spans 191 um and the tree carries 44.0 mm
of wire. The tree builder's gate cloning (-clone_clock_gates) left the
same tree on the same placement, so the cause is the placement, as for the
1.125 GHz layout of run 34c.

3 Not Checked
=============

The function groups (lock, design, bench, coverage, mutants, gatesim), IR
drop, goals, faults and record did not run on these layouts, so neither
release is signed off. The scan shift simulation, the four-state check,
the idle read data runs and the mutant proofs ran in neither.
